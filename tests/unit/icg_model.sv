// ============================================================================
// icg_model.sv : simulation model of ICGx1_ASAP7_75t_L
// ============================================================================
// Unit-test stand-in for the kit's integrated clock gate: the enable is
// latched while CLK is low and gates CLK while it is high.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
