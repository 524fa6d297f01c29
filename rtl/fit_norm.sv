// ============================================================================
// fit_norm.sv : leading-zero count for solver normalisation
// ============================================================================
// Counts the zeros above the leading one of value, or WIDTH when value is 0.
// Combinational. Bytes are counted first and the highest non-zero byte is
// picked by a prefix OR, so the depth grows with log2(WIDTH), not WIDTH.

module fit_norm #(
  parameter int WIDTH   = 32,
  parameter int COUNT_W = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] zeros
);

  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int PADDED = GROUPS * 8;

  function automatic logic [2:0] byte_zeros(input logic [7:0] bits);
    logic [2:0] count;
    count = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        count = 3'(7 - i);
      end
    end
    return count;
  endfunction

  logic [PADDED-1:0] padded;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] above_any;

  // Bytes, most significant first
  assign padded = PADDED'(value) << (PADDED - WIDTH);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[PADDED-1-8*g -: 8];
    end
  end

  // First non-zero byte
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      above_any[g] = 1'b0;
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g) begin
          above_any[g] = above_any[g] | group_any[h];
        end
      end
    end
    group_first = group_any & ~above_any;
  end

  // Count from the selected byte
  always_comb begin
    zeros = COUNT_W'(WIDTH);
    if (|group_any) begin
      zeros = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[g]) begin
          zeros = zeros | COUNT_W'(8 * g + 32'(byte_zeros(padded[PADDED-1-8*g -: 8])));
        end
      end
    end
  end

endmodule
