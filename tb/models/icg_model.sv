// ============================================================================
// icg_model.sv : behavioural model of the ICGx1_ASAP7_75t_L clock gate
// ============================================================================
// The enable latch is transparent while CLK is low, so GCLK has no glitch
// when ENA or SE changes while CLK is high.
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
