// ============================================================================
// corr_lane.sv : phase correction of one receive chain
// ============================================================================
// Multiplies a sample by the conjugate phasor, rounds each sum of two
// products half away from zero and saturates to 16 bits. Latency 4 cycles.
// TAG_EN = 0 leaves out the tag pipeline of a lane whose tag nobody reads.

module corr_lane #(
  parameter int PHASOR_W = 14,
  parameter int TAG_W    = 5,
  parameter bit TAG_EN   = 1'b1
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,

  // sample and phasor in
  input  logic                       in_valid,
  input  logic [31:0]                in_sample,
  input  logic signed [PHASOR_W-1:0] in_cos,
  input  logic signed [PHASOR_W-1:0] in_sin,
  input  logic [TAG_W-1:0]           in_tag,

  // corrected sample out
  output logic                       out_valid,
  output logic [31:0]                out_sample,
  output logic [TAG_W-1:0]           out_tag
);

  localparam int DEPTH     = 4;
  localparam int PRODUCT_W = 16 + PHASOR_W;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int SHIFT     = PHASOR_W - 1;
  localparam int HALF      = 1 << (SHIFT - 1);

  // Valid pipeline, free clock
  logic [DEPTH-1:0] valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[DEPTH-1];

  // Datapath clock gate
  // Open on every advance while a tone is entering or inside the lane, so
  // a stall holds the datapath registers without enable muxes.
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = advance & (in_valid | (|valid_q[DEPTH-2:0]));

  clock_gate u_clock_gate (
    .clk_in      (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  if (TAG_EN) begin : g_tag
    logic [TAG_W-1:0] tag_q [DEPTH];

    always_ff @(posedge lane_clk) begin
      tag_q[0] <= in_tag;

      for (int s = 1; s < DEPTH; s++) begin
        tag_q[s] <= tag_q[s-1];
      end
    end

    assign out_tag = tag_q[DEPTH-1];
  end else begin : g_no_tag
    assign out_tag = '0;
  end

  // Stage 0: operands at the lane
  logic signed [15:0]         i_q;
  logic signed [15:0]         q_q;
  logic signed [PHASOR_W-1:0] cos_q;
  logic signed [PHASOR_W-1:0] sin_q;

  always_ff @(posedge lane_clk) begin
    i_q   <= in_sample[15:0];
    q_q   <= in_sample[31:16];
    cos_q <= in_cos;
    sin_q <= in_sin;
  end

  // Stage 1: products
  logic signed [PRODUCT_W-1:0] i_cos_q;
  logic signed [PRODUCT_W-1:0] q_sin_q;
  logic signed [PRODUCT_W-1:0] q_cos_q;
  logic signed [PRODUCT_W-1:0] i_sin_q;

  always_ff @(posedge lane_clk) begin
    i_cos_q <= i_q * cos_q;
    q_sin_q <= q_q * sin_q;
    q_cos_q <= q_q * cos_q;
    i_sin_q <= i_q * sin_q;
  end

  // Stage 2: sums
  logic signed [SUM_W-1:0] i_sum_q;
  logic signed [SUM_W-1:0] q_sum_q;

  always_ff @(posedge lane_clk) begin
    i_sum_q <= SUM_W'(i_cos_q) + SUM_W'(q_sin_q);
    q_sum_q <= SUM_W'(q_cos_q) - SUM_W'(i_sin_q);
  end

  // Stage 3: round half away from zero, saturate
  // A negative sum takes half minus one before the floor shift, which
  // rounds its magnitude half up.
  function automatic logic [15:0] round_saturate(input logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W:0]       biased;
    logic signed [SUM_W-SHIFT:0] rounded;

    biased  = sum + (sum[SUM_W-1] ? (SUM_W+1)'(HALF - 1) : (SUM_W+1)'(HALF));
    rounded = (SUM_W-SHIFT+1)'(biased >>> SHIFT);

    if (rounded > 32767) begin
      return 16'h7fff;
    end else if (rounded < -32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge lane_clk) begin
    out_sample <= {round_saturate(q_sum_q), round_saturate(i_sum_q)};
  end

endmodule
