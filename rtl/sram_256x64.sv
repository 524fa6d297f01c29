// ============================================================================
// sram_256x64.sv : 256 x 64 single-port SRAM wrapper
// ============================================================================
// Wraps the kit's fakeram_256x64. Read data is valid only in the cycle after
// a read. Scan shift holds the macro disabled.

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,

  // access port
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
