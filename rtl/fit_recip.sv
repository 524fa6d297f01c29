// ============================================================================
// fit_recip.sv : reciprocal seed table and seed square
// ============================================================================
// Looks up the seed and its square for a mantissa m in [2^23, 2^24), addressed
// by the eight bits below the leading one. Combinational.
//
// Seed table from "A Newton Raphson Divider Based on Improved Reciprocal
// Approximation Algorithm", sections 3.2.2 and 3.3.2: SEED(i) is the
// reciprocal of the interval's midpoint, round(2^21 / (513 + 2i)), 12 bits.
// The square table holds SEED(i)^2 (24 bits), so the solver forms the one
// Newton-Raphson step r = (SEED 2^36 - m SEED^2) >> 24 with a single product.
// This equals SEED 2^11 + ((SEED (2^35 - m SEED)) >> 24) exactly.

module fit_recip (
  input  logic [7:0]  index,
  output logic [11:0] seed,
  output logic [23:0] seed_square
);

  // Both tables are built at elaboration; there are no ties to round
  function automatic logic [256*12-1:0] build_seed_table();
    logic [256*12-1:0] table_bits;
    int                divisor;
    for (int i = 0; i < 256; i++) begin
      divisor = 513 + 2 * i;
      table_bits[12*i +: 12] = 12'(((1 << 22) + divisor) / (2 * divisor));
    end
    return table_bits;
  endfunction

  function automatic logic [256*24-1:0] build_square_table();
    logic [256*24-1:0] table_bits;
    int                divisor;
    int                entry;
    for (int i = 0; i < 256; i++) begin
      divisor = 513 + 2 * i;
      entry = ((1 << 22) + divisor) / (2 * divisor);
      table_bits[24*i +: 24] = 24'(entry * entry);
    end
    return table_bits;
  endfunction

  localparam logic [256*12-1:0] SEED_TABLE   = build_seed_table();
  localparam logic [256*24-1:0] SQUARE_TABLE = build_square_table();

  assign seed        = SEED_TABLE[12*index +: 12];
  assign seed_square = SQUARE_TABLE[24*index +: 24];

endmodule
