// ============================================================================
// session_state.sv : fitted line of 16 sessions
// ============================================================================
// Holds each session's valid bit, slope and unwrapped intercept in flops.
// Reads are combinational; a write lands at the next edge.

module session_state (
  input  logic               core_clk,
  input  logic               rst_n,

  // read port of the tracker seed and the solver
  input  logic [3:0]         rd_session,
  output logic               rd_valid,
  output logic signed [26:0] rd_slope,
  output logic [29:0]        rd_intercept,

  // write port of the solver
  input  logic               wr_en,
  input  logic [3:0]         wr_session,
  input  logic signed [26:0] wr_slope,
  input  logic [29:0]        wr_intercept,

  // clear of every session, wins over a write in the same cycle
  input  logic               clear,

  // read port of the register file
  input  logic [3:0]         csr_session,
  output logic               csr_valid,
  output logic signed [26:0] csr_slope,
  output logic [29:0]        csr_intercept
);

  logic        [15:0] valid;
  logic signed [26:0] slope     [16];
  logic        [29:0] intercept [16];

  // Valid bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (wr_en) begin
      valid[wr_session] <= 1'b1;
    end
  end

  // Lines, not reset: a line is read only while its valid bit is set
  always_ff @(posedge core_clk) begin
    if (wr_en && !clear) begin
      slope[wr_session]     <= wr_slope;
      intercept[wr_session] <= wr_intercept;
    end
  end

  // Reads
  assign rd_valid      = valid[rd_session];
  assign rd_slope      = slope[rd_session];
  assign rd_intercept  = intercept[rd_session];
  assign csr_valid     = valid[csr_session];
  assign csr_slope     = slope[csr_session];
  assign csr_intercept = intercept[csr_session];

endmodule
