// ============================================================================
// session_state.sv : fitted line of 16 sessions
// ============================================================================
// Holds each session's valid bit, slope and unwrapped intercept in flops.
// Reads are combinational; a write lands at the next edge.

module session_state (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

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
  // Every entry has its own clock gate, open only on the edge that writes the
  // entry, so the lines carry no hold mux. The enable is the write condition
  // from flops and never a registered copy, which would close one edge late.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic               entry_clk;
    logic               entry_write;
    logic signed [26:0] slope_q;
    logic        [29:0] intercept_q;

    assign entry_write = wr_en & ~clear & (wr_session == 4'(i));

    clock_gate u_clock_gate (
      .clk_in      (core_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slope_q     <= wr_slope;
      intercept_q <= wr_intercept;
    end

    assign slope[i]     = slope_q;
    assign intercept[i] = intercept_q;
  end

  // Reads
  assign rd_valid      = valid[rd_session];
  assign rd_slope      = slope[rd_session];
  assign rd_intercept  = intercept[rd_session];
  assign csr_valid     = valid[csr_session];
  assign csr_slope     = slope[csr_session];
  assign csr_intercept = intercept[csr_session];

endmodule
