// ============================================================================
// angle_lane_tb.sv : angle_lane against model vectors
// ============================================================================

module angle_lane_tb;

  localparam int TAG_W = 12;

  logic             core_clk = 1'b0;
  logic             rst_n;
  logic             scan_en;
  logic             in_valid;
  logic [15:0]      in_i;
  logic [15:0]      in_q;
  logic [3:0]       in_weight_shift;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [15:0]      out_angle;
  logic [5:0]       out_weight;
  logic [TAG_W-1:0] out_tag;

  always #0.5 core_clk = ~core_clk;

  angle_lane #(
    .TAG_W (TAG_W)
  ) u_dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_weight_shift (in_weight_shift),
    .in_tag          (in_tag),
    .out_valid       (out_valid),
    .out_angle       (out_angle),
    .out_weight      (out_weight),
    .out_tag         (out_tag)
  );

  // Vector fields
  logic             stim_valid;
  logic [15:0]      stim_i;
  logic [15:0]      stim_q;
  logic [3:0]       stim_shift;
  logic [TAG_W-1:0] stim_tag;
  logic             stim_scan;
  logic             want_valid;
  logic [15:0]      want_angle;
  logic [5:0]       want_weight;
  logic [TAG_W-1:0] want_tag;

  string path;
  string line;
  int    file;
  int    cycle;
  int    checked;
  int    errors;

  task automatic report_error(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // Reset
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    in_valid        = 1'b0;
    in_i            = '0;
    in_q            = '0;
    in_weight_shift = '0;
    in_tag          = '0;
    repeat (4) @(negedge core_clk);
    if (out_valid !== 1'b0) begin
      report_error("out_valid not low in reset");
    end
    rst_n = 1'b1;

    // One vector line per cycle: check the outputs, then drive the inputs
    cycle   = 0;
    checked = 0;
    errors  = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == 8'h23) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", stim_valid, stim_i, stim_q,
                  stim_shift, stim_tag, stim_scan, want_valid, want_angle, want_weight,
                  want_tag) != 10) begin
        $fatal(1, "bad vector line: %s", line);
      end

      @(negedge core_clk);
      if (out_valid !== want_valid) begin
        report_error($sformatf("out_valid %b, expected %b", out_valid, want_valid));
      end else if (want_valid) begin
        checked++;
        if (out_angle !== want_angle || out_weight !== want_weight || out_tag !== want_tag) begin
          report_error($sformatf("angle %h weight %0d tag %h, expected %h %0d %h",
                                 out_angle, out_weight, out_tag, want_angle, want_weight,
                                 want_tag));
        end
      end

      in_valid        = stim_valid;
      in_i            = stim_i;
      in_q            = stim_q;
      in_weight_shift = stim_shift;
      in_tag          = stim_tag;
      scan_en         = stim_scan;
      cycle++;
    end
    $fclose(file);

    $display("angle_lane: %0d cycles, %0d samples checked, %0d errors", cycle, checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "UNIT FAIL");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
