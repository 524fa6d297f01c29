// ============================================================================
// angle_lane.sv : CORDIC vectoring to angle and weight
// ============================================================================
// Converts one chain's I/Q sample to a 16-bit binary angle and a 6-bit weight.
// Latency 10 cycles: pre-rotation, eight stages of two micro-rotations, rounding.
// TAG_EN = 0 leaves out the tag pipeline of a lane whose tag nobody reads.

module angle_lane #(
  parameter int TAG_W  = 12,
  parameter bit TAG_EN = 1'b1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sample in
  input  logic             in_valid,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic [3:0]       in_weight_shift,
  input  logic [TAG_W-1:0] in_tag,

  // angle and weight out
  output logic             out_valid,
  output logic [15:0]      out_angle,
  output logic [5:0]       out_weight,
  output logic [TAG_W-1:0] out_tag
);

  localparam int STAGES = 8;
  localparam int DEPTH  = STAGES + 2;

  // Arctangent of 2^-i in units of 2^-18 turn
  function automatic logic [17:0] atan_of(input int i);
    case (i)
      0:       return 18'd32768;
      1:       return 18'd19344;
      2:       return 18'd10221;
      3:       return 18'd5188;
      4:       return 18'd2604;
      5:       return 18'd1303;
      6:       return 18'd652;
      7:       return 18'd326;
      8:       return 18'd163;
      9:       return 18'd81;
      10:      return 18'd41;
      11:      return 18'd20;
      12:      return 18'd10;
      13:      return 18'd5;
      14:      return 18'd3;
      15:      return 18'd1;
      default: return 18'd0;
    endcase
  endfunction

  // Valid pipeline, free clock
  logic [DEPTH-1:0] valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[DEPTH-1];

  // Datapath clock gate
  // The gate stays open while a sample is entering or in any stage before
  // the output register, so the last sample always reaches the output.
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = in_valid | (|valid_q[DEPTH-2:0]);

  clock_gate u_clock_gate (
    .clk_in      (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  // Quadrant pre-rotation
  // A sample with negative I is turned by half a turn, so x starts at or
  // above zero and the micro-rotations cover the remaining half plane.
  logic signed [17:0] i_wide;
  logic signed [17:0] q_wide;
  logic signed [17:0] i_turned;
  logic signed [17:0] q_turned;

  always_comb begin
    i_wide = 18'(signed'(in_i));
    q_wide = 18'(signed'(in_q));

    if (in_i[15]) begin
      i_turned = -i_wide;
      q_turned = -q_wide;
    end else begin
      i_turned = i_wide;
      q_turned = q_wide;
    end
  end

  // Pre-rotation registers
  // Each stage owns plain vectors in its own block, so every register bit
  // keeps one name through synthesis. z is stored without its constant
  // bits: after the pre-rotation only the half-turn bit varies, and the LSB
  // after each stage is the parity of the arctangents added so far (-a and
  // a share it).
  if (1) begin : g_pre
    logic signed [19:0] x_q;
    logic signed [19:0] y_q;
    logic               turn_q;
    logic [3:0]         shift_q;
    logic [TAG_W-1:0]   tag_q;

    always_ff @(posedge lane_clk) begin
      x_q     <= {i_turned, 2'b00};
      y_q     <= {q_turned, 2'b00};
      turn_q  <= in_i[15];
      shift_q <= in_weight_shift;
    end

    if (TAG_EN) begin : g_tag
      always_ff @(posedge lane_clk) begin
        tag_q <= in_tag;
      end
    end else begin : g_no_tag
      assign tag_q = '0;
    end
  end

  // Parity of the arctangents added through micro-rotation n - 1
  function automatic logic z_parity(input int n);
    logic parity;
    parity = 1'b0;
    for (int i = 0; i < n; i++) begin
      parity = parity ^ (atan_of(i) % 18'd2 != 18'd0);
    end
    return parity;
  endfunction

  // Micro-rotations, two per stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST  = 2 * s;
    localparam int SECOND = 2 * s + 1;
    // Stage 0 adds 32768 and 19344, whose low four bits are zero and bit 4
    // is one, so bits [4:0] of its result are constant; later stages vary
    // in every bit but the LSB.
    localparam int Z_LOW  = (s == 0) ? 5 : 1;
    localparam logic [4:0] Z_CONST = (s == 0) ? 5'b10000 : {4'b0000, z_parity(2 * s + 2)};

    // Previous stage
    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic [17:0]        z_in;
    logic [3:0]         shift_in;
    logic [TAG_W-1:0]   tag_in;

    // This stage's registers
    logic signed [19:0]  x_q;
    logic signed [19:0]  y_q;
    logic [17:Z_LOW]     z_q;
    logic [3:0]          shift_q;
    logic [TAG_W-1:0]    tag_q;

    if (s == 0) begin : g_from_pre
      assign x_in     = g_pre.x_q;
      assign y_in     = g_pre.y_q;
      assign z_in     = {g_pre.turn_q, 17'd0};
      assign shift_in = g_pre.shift_q;
      assign tag_in   = g_pre.tag_q;
    end else begin : g_from_stage
      assign x_in     = g_stage[s-1].x_q;
      assign y_in     = g_stage[s-1].y_q;
      assign z_in     = g_stage[s-1].z_out;
      assign shift_in = g_stage[s-1].shift_q;
      assign tag_in   = g_stage[s-1].tag_q;
    end

    logic               first_neg;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic [20:0]        x_first_sum;
    logic [20:0]        y_first_sum;
    logic signed [19:0] x_first;
    logic signed [19:0] y_first;
    logic [17:0]        z_step;
    logic [17:0]        z_first;

    // First rotation
    // The direction comes from a flop, so it only conditions the operands;
    // the appended LSB pair carries the +1 of the two's complement.
    always_comb begin
      first_neg   = y_in[19];
      x_shifted   = x_in >>> FIRST;
      y_shifted   = y_in >>> FIRST;
      x_first_sum = {x_in, 1'b1} + {y_shifted ^ {20{first_neg}}, first_neg};
      y_first_sum = {y_in, 1'b1} + {x_shifted ^ {20{~first_neg}}, ~first_neg};
      x_first     = x_first_sum[20:1];
      y_first     = y_first_sum[20:1];
      z_step      = first_neg ? -atan_of(FIRST) : atan_of(FIRST);
      z_first     = z_in + z_step;
    end

    logic               second_neg;
    logic signed [19:0] x_first_shifted;
    logic signed [19:0] y_first_shifted;
    logic signed [19:0] x_up;
    logic signed [19:0] y_up;
    logic signed [19:0] x_down;
    logic signed [19:0] y_down;
    logic [17:0]        z_up;
    logic [17:0]        z_down;

    // Second rotation
    // Both directions are computed from the first rotation's result and
    // chosen at the end, so the sign of y_first only drives the final mux.
    always_comb begin
      second_neg      = y_first[19];
      x_first_shifted = x_first >>> SECOND;
      y_first_shifted = y_first >>> SECOND;
      x_up            = x_first + y_first_shifted;
      y_up            = y_first - x_first_shifted;
      x_down          = x_first - y_first_shifted;
      y_down          = y_first + x_first_shifted;
      z_up            = z_first + atan_of(SECOND);
      z_down          = z_first - atan_of(SECOND);
    end

    logic [17:0] z_next;
    logic [17:0] z_out;

    assign z_next = second_neg ? z_down : z_up;
    assign z_out  = {z_q, Z_CONST[Z_LOW-1:0]};

    always_ff @(posedge lane_clk) begin
      x_q     <= second_neg ? x_down : x_up;
      y_q     <= second_neg ? y_down : y_up;
      z_q     <= z_next[17:Z_LOW];
      shift_q <= shift_in;
    end

    if (TAG_EN) begin : g_tag
      always_ff @(posedge lane_clk) begin
        tag_q <= tag_in;
      end
    end else begin : g_no_tag
      assign tag_q = '0;
    end
  end

  // Rounding and weight
  // x stays below 2^19 (gain 1.647 on at most 2^17 * sqrt(2)), so the
  // magnitude x >> 2 is bits [18:2].
  logic [17:0] z_rounded;
  logic [16:0] magnitude;
  logic [16:0] magnitude_scaled;
  logic [5:0]  weight;

  always_comb begin
    z_rounded        = g_stage[STAGES-1].z_out + 18'd2;
    magnitude        = g_stage[STAGES-1].x_q[18:2];
    magnitude_scaled = magnitude >> g_stage[STAGES-1].shift_q;

    if (|magnitude_scaled[16:6]) begin
      weight = 6'd63;
    end else begin
      weight = magnitude_scaled[5:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    out_angle  <= z_rounded[17:2];
    out_weight <= weight;
  end

  if (TAG_EN) begin : g_out_tag
    always_ff @(posedge lane_clk) begin
      out_tag <= g_stage[STAGES-1].tag_q;
    end
  end else begin : g_no_out_tag
    assign out_tag = '0;
  end

endmodule
