// ============================================================================
// event_counters.sv : status counters on core_clk
// ============================================================================
// Counts completed fits, degenerate fits and overlength measurements,
// modulo 2^32, in the clock domain where each event lasts one cycle.

module event_counters (
  input  logic        core_clk,
  input  logic        rst_n,

  // events
  input  logic        fit_event,
  input  logic        degenerate_event,
  input  logic        overlength_event,

  // counts
  output logic [31:0] meas_count,
  output logic [31:0] degenerate_count,
  output logic [31:0] overlength_count
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      meas_count       <= '0;
      degenerate_count <= '0;
      overlength_count <= '0;
    end else begin
      if (fit_event) begin
        meas_count <= meas_count + 32'd1;
      end

      if (fit_event & degenerate_event) begin
        degenerate_count <= degenerate_count + 32'd1;
      end

      if (overlength_event) begin
        overlength_count <= overlength_count + 32'd1;
      end
    end
  end

endmodule
