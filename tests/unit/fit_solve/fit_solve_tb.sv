// ============================================================================
// fit_solve_tb.sv : fit_solve against model vectors
// ============================================================================
// Reads the vectors of gen_vectors.py (+vectors=FILE), runs each through
// fit_solve with random idle gaps, and checks the result, the 30-cycle
// latency, the one-cycle done pulse and that the outputs hold until the next
// start while the inputs change.

`timescale 1ns / 1ps

module fit_solve_tb;

  localparam int LATENCY = 30;

  logic                core_clk = 1'b0;
  logic                rst_n;
  logic                start;
  logic [59:0]         s0;
  logic [91:0]         s1;
  logic [171:0]        p0;
  logic [187:0]        d;
  logic [271:0]        nc;
  logic [35:0]         start_k;
  logic [63:0]         start_angle;
  logic [1:0]          ref_chain;
  logic                seed_known;
  logic signed [16:0]  seed_int;
  logic                prev_valid;
  logic signed [26:0]  prev_slope;
  logic [29:0]         prev_intercept;
  logic                done;
  logic                degenerate;
  logic signed [26:0]  line_slope;
  logic [29:0]         line_intercept;

  logic                expect_degenerate;
  logic [26:0]         expect_slope;
  logic [29:0]         expect_intercept;

  always #0.5 core_clk = ~core_clk;

  fit_solve u_dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .s0             (s0),
    .s1             (s1),
    .p0             (p0),
    .d              (d),
    .nc             (nc),
    .start_k        (start_k),
    .start_angle    (start_angle),
    .ref_chain      (ref_chain),
    .seed_known     (seed_known),
    .seed_int       (seed_int),
    .prev_valid     (prev_valid),
    .prev_slope     (prev_slope),
    .prev_intercept (prev_intercept),
    .done           (done),
    .degenerate     (degenerate),
    .line_slope     (line_slope),
    .line_intercept (line_intercept)
  );

  // Inputs are free between done and the next start
  task automatic scramble_inputs();
    s0             = {$urandom, $urandom};
    s1             = {$urandom, $urandom, $urandom};
    p0             = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    d              = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    nc             = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    start_k        = {$urandom, $urandom};
    start_angle    = {$urandom, $urandom};
    ref_chain      = 2'($urandom);
    seed_known     = 1'($urandom);
    seed_int       = 17'($urandom);
    prev_valid     = 1'($urandom);
    prev_slope     = 27'($urandom);
    prev_intercept = 30'($urandom);
  endtask

  task automatic check_result(input int index);
    if (degenerate !== expect_degenerate || line_slope !== expect_slope
        || line_intercept !== expect_intercept) begin
      $display("MISMATCH vector %0d: got degenerate %0d slope %h intercept %h, expected %0d %h %h",
               index, degenerate, line_slope, line_intercept,
               expect_degenerate, expect_slope, expect_intercept);
      $fatal(1, "fit_solve_tb: result mismatch");
    end
  endtask

  initial begin
    string file_name;
    int    fd;
    int    fields;
    int    index;
    int    cycles;
    int    gap;

    if (!$value$plusargs("vectors=%s", file_name)) begin
      $fatal(1, "fit_solve_tb: +vectors=FILE missing");
    end
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      $fatal(1, "fit_solve_tb: cannot open %s", file_name);
    end

    // Reset
    rst_n = 1'b0;
    start = 1'b0;
    scramble_inputs();
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
    if (done !== 1'b0) begin
      $fatal(1, "fit_solve_tb: done not low after reset");
    end

    index = 0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       s0, s1, p0, d, nc, start_k, start_angle, ref_chain, seed_known,
                       seed_int, prev_valid, prev_slope, prev_intercept,
                       expect_degenerate, expect_slope, expect_intercept);
      if (fields != 16) begin
        break;
      end

      // Start pulse
      start = 1'b1;
      @(negedge core_clk);
      start = 1'b0;

      // Latency
      cycles = 1;
      while (!done) begin
        if (cycles > LATENCY) begin
          $fatal(1, "fit_solve_tb: no done within %0d cycles, vector %0d", LATENCY, index);
        end
        @(negedge core_clk);
        cycles++;
      end
      if (cycles != LATENCY) begin
        $fatal(1, "fit_solve_tb: latency %0d cycles, expected %0d, vector %0d", cycles, LATENCY, index);
      end
      check_result(index);

      // Pulse ends, outputs hold while the inputs change
      gap = int'($urandom_range(1, 4));
      repeat (gap) begin
        scramble_inputs();
        @(negedge core_clk);
        if (done !== 1'b0) begin
          $fatal(1, "fit_solve_tb: done longer than one cycle, vector %0d", index);
        end
        check_result(index);
      end
      index++;
    end
    $fclose(fd);

    if (index == 0) begin
      $fatal(1, "fit_solve_tb: no vectors read");
    end
    $display("fit_solve_tb: %0d vectors passed, latency %0d cycles", index, LATENCY);
    $finish;
  end

endmodule
