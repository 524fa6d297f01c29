// ============================================================================
// event_counters.sv : status counters on core_clk
// ============================================================================
// Counts completed fits, degenerate fits and overlength measurements,
// modulo 2^32, in the clock domain where each event lasts one cycle.

module event_counters (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // events
  input  logic        fit_event,
  input  logic        degenerate_event,
  input  logic        overlength_event,

  // counts
  output logic [31:0] meas_count,
  output logic [31:0] degenerate_count,
  output logic [31:0] overlength_count
);

  // Clock gates
  // Each counter is clocked only on its own events and while reset. The
  // registered reset drives both the enable and the reset term, so a gate
  // is open on exactly the edges that load the reset value.
  logic meas_clk;
  logic degenerate_clk;
  logic overlength_clk;
  logic degenerate_fit;

  assign degenerate_fit = fit_event & degenerate_event;

  clock_gate u_meas_gate (
    .clk_in      (core_clk),
    .enable      (~rst_n | fit_event),
    .test_enable (scan_en),
    .clk_out     (meas_clk)
  );

  clock_gate u_degenerate_gate (
    .clk_in      (core_clk),
    .enable      (~rst_n | degenerate_fit),
    .test_enable (scan_en),
    .clk_out     (degenerate_clk)
  );

  clock_gate u_overlength_gate (
    .clk_in      (core_clk),
    .enable      (~rst_n | overlength_event),
    .test_enable (scan_en),
    .clk_out     (overlength_clk)
  );

  // Counts
  always_ff @(posedge meas_clk) begin
    if (!rst_n) begin
      meas_count <= '0;
    end else begin
      meas_count <= meas_count + 32'd1;
    end
  end

  always_ff @(posedge degenerate_clk) begin
    if (!rst_n) begin
      degenerate_count <= '0;
    end else begin
      degenerate_count <= degenerate_count + 32'd1;
    end
  end

  always_ff @(posedge overlength_clk) begin
    if (!rst_n) begin
      overlength_count <= '0;
    end else begin
      overlength_count <= overlength_count + 32'd1;
    end
  end

endmodule
