// ============================================================================
// fit_acc_tb.sv : fit_acc against model sums and cross products
// ============================================================================

module fit_acc_tb;

  localparam int DONE_CYCLES = 13;

  logic               core_clk = 1'b0;
  logic               rst_n;
  logic               scan_en;
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [8:0]         in_k;
  logic [5:0]         in_weight;
  logic signed [27:0] in_phi;
  logic               done;
  logic [14:0]        s0;
  logic [22:0]        s1;
  logic signed [42:0] p0;
  logic [46:0]        d;
  logic signed [67:0] nc;

  always #0.5 core_clk = ~core_clk;

  fit_acc u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_k      (in_k),
    .in_weight (in_weight),
    .in_phi    (in_phi),
    .done      (done),
    .s0        (s0),
    .s1        (s1),
    .p0        (p0),
    .d         (d),
    .nc        (nc)
  );

  // Expected results, one line per measurement
  logic [14:0] want_s0 [$];
  logic [22:0] want_s1 [$];
  logic [42:0] want_p0 [$];
  logic [46:0] want_d  [$];
  logic [67:0] want_nc [$];

  task automatic load_expected(input string path);
    int          file;
    string       line;
    logic [14:0] value_s0;
    logic [22:0] value_s1;
    logic [42:0] value_p0;
    logic [46:0] value_d;
    logic [67:0] value_nc;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == 8'h23) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h", value_s0, value_s1, value_p0, value_d,
                  value_nc) != 5) begin
        $fatal(1, "bad expected line: %s", line);
      end
      want_s0.push_back(value_s0);
      want_s1.push_back(value_s1);
      want_p0.push_back(value_p0);
      want_d.push_back(value_d);
      want_nc.push_back(value_nc);
    end
    $fclose(file);
  endtask

  int cycle;
  int errors;
  int finished;
  int last_cycle;
  int holding;

  task automatic report_error(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_results(input string when);
    int m;
    m = finished - 1;
    if (s0 !== want_s0[m] || s1 !== want_s1[m] || p0 !== want_p0[m]) begin
      report_error($sformatf("%s measurement %0d: s0 %h s1 %h p0 %h, expected %h %h %h",
                             when, m, s0, s1, p0, want_s0[m], want_s1[m], want_p0[m]));
    end
    if (d !== want_d[m] || nc !== want_nc[m]) begin
      report_error($sformatf("%s measurement %0d: d %h nc %h, expected %h %h", when, m, d, nc,
                             want_d[m], want_nc[m]));
    end
  endtask

  // Main loop
  string              dir;
  string              line;
  int                 file;
  logic               stim_valid;
  logic               stim_first;
  logic               stim_last;
  logic [8:0]         stim_k;
  logic [5:0]         stim_weight;
  logic signed [27:0] stim_phi;
  logic               stim_scan;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "missing +vectors=DIR");
    end
    load_expected({dir, "/expected.txt"});
    file = $fopen({dir, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open stimulus");
    end

    // Reset
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_last   = 1'b0;
    in_k      = '0;
    in_weight = '0;
    in_phi    = '0;
    repeat (4) @(negedge core_clk);
    if (done !== 1'b0) begin
      report_error("done not low in reset");
    end
    rst_n = 1'b1;

    cycle      = 0;
    errors     = 0;
    finished   = 0;
    last_cycle = -1;
    holding    = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == 8'h23) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h", stim_valid, stim_first, stim_last, stim_k,
                  stim_weight, stim_phi, stim_scan) != 7) begin
        $fatal(1, "bad stimulus line: %s", line);
      end

      @(negedge core_clk);

      // done exactly DONE_CYCLES after the last tone, then results held
      if (last_cycle >= 0 && cycle == last_cycle + DONE_CYCLES) begin
        if (done !== 1'b1) begin
          report_error("done missing");
        end
        if (finished >= want_d.size()) begin
          $fatal(1, "more measurements than expected results");
        end
        finished++;
        check_results("done");
        holding    = 1;
        last_cycle = -1;
      end else begin
        if (done !== 1'b0) begin
          report_error("done out of place");
        end
        if (holding != 0) begin
          check_results("hold");
        end
      end

      if (stim_valid && stim_first) begin
        holding = 0;
      end
      if (stim_valid && stim_last) begin
        last_cycle = cycle;
      end
      in_valid  = stim_valid;
      in_first  = stim_first;
      in_last   = stim_last;
      in_k      = stim_k;
      in_weight = stim_weight;
      in_phi    = stim_phi;
      scan_en   = stim_scan;
      cycle++;
    end
    $fclose(file);

    if (finished != want_d.size()) begin
      report_error($sformatf("%0d measurements finished out of %0d", finished, want_d.size()));
    end
    $display("fit_acc: %0d cycles, %0d measurements, %0d errors", cycle, finished, errors);
    if (errors != 0 || finished == 0) begin
      $fatal(1, "UNIT FAIL");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
