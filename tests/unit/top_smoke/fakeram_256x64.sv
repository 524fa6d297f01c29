// ============================================================================
// fakeram_256x64.sv : simulation model of the kit's 256 x 64 SRAM
// ============================================================================
// A write replaces the word; a read returns the old word after the edge.
// Read data is poisoned after an edge with ce_in low, as on the macro.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];

      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'hdead_beef_dead_beef;
    end
  end

endmodule
