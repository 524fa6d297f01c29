// ============================================================================
// session_state_tb.sv : directed test of session_state
// ============================================================================
// Covers reset, writes seen on both read ports, a clear that meets a write
// in the same cycle, and a write after the clear.

`timescale 1ns / 1ps

module session_state_tb;

  logic               core_clk = 1'b0;
  logic               rst_n;
  logic [3:0]         rd_session;
  logic               rd_valid;
  logic signed [26:0] rd_slope;
  logic [29:0]        rd_intercept;
  logic               wr_en;
  logic [3:0]         wr_session;
  logic signed [26:0] wr_slope;
  logic [29:0]        wr_intercept;
  logic               clear;
  logic [3:0]         csr_session;
  logic               csr_valid;
  logic signed [26:0] csr_slope;
  logic [29:0]        csr_intercept;

  always #0.5 core_clk = ~core_clk;

  session_state u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_session    (rd_session),
    .rd_valid      (rd_valid),
    .rd_slope      (rd_slope),
    .rd_intercept  (rd_intercept),
    .wr_en         (wr_en),
    .wr_session    (wr_session),
    .wr_slope      (wr_slope),
    .wr_intercept  (wr_intercept),
    .clear         (clear),
    .csr_session   (csr_session),
    .csr_valid     (csr_valid),
    .csr_slope     (csr_slope),
    .csr_intercept (csr_intercept)
  );

  function automatic logic [26:0] slope_of(input int session);
    return 27'(32'h0123_4567 * (session + 1));
  endfunction

  function automatic logic [29:0] intercept_of(input int session);
    return 30'(32'h3bad_cafe ^ (session * 32'h0101_0101));
  endfunction

  task automatic write(input int session);
    wr_en        = 1'b1;
    wr_session   = 4'(session);
    wr_slope     = slope_of(session);
    wr_intercept = intercept_of(session);
    @(negedge core_clk);
    wr_en        = 1'b0;
  endtask

  // Both ports read session s and compare with the expected entry
  task automatic expect_entry(input int session, input logic valid, input logic check_line);
    rd_session  = 4'(session);
    csr_session = 4'(15 - session);
    #0.1;
    if (rd_valid !== valid || (check_line && (rd_slope !== slope_of(session)
        || rd_intercept !== intercept_of(session)))) begin
      $fatal(1, "session_state_tb: rd port, session %0d", session);
    end
    csr_session = 4'(session);
    #0.1;
    if (csr_valid !== valid || (check_line && (csr_slope !== slope_of(session)
        || csr_intercept !== intercept_of(session)))) begin
      $fatal(1, "session_state_tb: csr port, session %0d", session);
    end
  endtask

  initial begin
    rst_n        = 1'b0;
    wr_en        = 1'b0;
    clear        = 1'b0;
    wr_session   = '0;
    wr_slope     = '0;
    wr_intercept = '0;
    rd_session   = '0;
    csr_session  = '0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    // Reset leaves every session empty
    for (int s = 0; s < 16; s++) begin
      expect_entry(s, 1'b0, 1'b0);
    end

    // Writes
    for (int s = 0; s < 16; s += 3) begin
      write(s);
    end
    for (int s = 0; s < 16; s++) begin
      expect_entry(s, s % 3 == 0, s % 3 == 0);
    end

    // Clear meets a write of session 5: the clear wins
    clear = 1'b1;
    write(5);
    clear = 1'b0;
    for (int s = 0; s < 16; s++) begin
      expect_entry(s, 1'b0, 1'b0);
    end

    // Write after the clear
    write(7);
    expect_entry(7, 1'b1, 1'b1);
    expect_entry(6, 1'b0, 1'b0);

    // Reset clears the valid bits again
    rst_n = 1'b0;
    @(negedge core_clk);
    rst_n = 1'b1;
    expect_entry(7, 1'b0, 1'b0);

    $display("session_state_tb: directed checks passed");
    $finish;
  end

endmodule
