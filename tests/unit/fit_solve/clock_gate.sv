// ============================================================================
// clock_gate.sv : behavioural clock gate for the solver unit test
// ============================================================================
// Stands in for rtl/clock_gate.sv, whose kit cell has no simulation model
// here. The enable is latched while clk_in is low.

module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  always_latch begin
    if (!clk_in) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_out = clk_in & enable_latched;

endmodule
