// ============================================================================
// reset_stage.sv : reset register of one clock domain
// ============================================================================
// Registers the block's synchronous reset once in the domain of clk.
// Latency 1 cycle.

module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
