// ============================================================================
// fit_acc.sv : per-chain fit sums and cross products
// ============================================================================
// Accumulates S0, S1, S2, P0, P1 at one tone a cycle, then forms D and Nc on
// the same multipliers. Latency: done 13 cycles after the last tone's in_valid.

module fit_acc (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // tone in, one chain
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [8:0]         in_k,
  input  logic [5:0]         in_weight,
  input  logic signed [27:0] in_phi,

  // sums and cross products, held until the next measurement's first tone
  output logic               done,
  output logic [14:0]        s0,
  output logic [22:0]        s1,
  output logic signed [42:0] p0,
  output logic [46:0]        d,
  output logic signed [67:0] nc
);

  // Cross-product schedule
  // D = S0 S2 - S1 S1 and Nc = S0 P1 - S1 P0 are split into partial products
  // that fit the tone multipliers: wide s16 x s28, narrow s9 x s28 and short
  // u15 x u9. S1 = S1[14:0] + S1[22:15] 2^15; S2, P0 and P1 are split at bit
  // 27. A subtracted product takes the negated S1 part as its first operand,
  // so every product is added. Step, multiplier, operands, accumulation:
  //   0  wide    S0         x S2[26:0]   D  =  p
  //      narrow  -S1[22:15] x P0[26:0]   Nc =  p 2^15
  //   1  wide    S0         x P1[26:0]   Nc += p
  //      short   S0         x S2[31:27]  D  += p 2^27
  //   2  wide    -S1[14:0]  x P0[26:0]   Nc += p
  //      narrow  -S1[22:15] x S1         D  += p 2^15
  //   3  wide    -S1[14:0]  x S1         D  += p
  //      narrow  -S1[22:15] x P0[42:27]  Nc += p 2^42
  //   4  wide    S0         x P1[51:27]  Nc += p 2^27
  //   5  wide    -S1[14:0]  x P0[42:27]  Nc += p 2^27
  localparam logic [2:0] LAST_STEP = 3'd5;

  // Every sum wider than 27 bits is kept as a 27-bit low part and a high
  // part that takes the low part's carry one clock edge later. The order
  // above ends each sum's low-part terms early (D at step 3, Nc at step 2),
  // so the last carry is taken before done. The per-tone sums take theirs in
  // the first post step, which reads only their low parts.
  localparam int LOW_W = 27;

  // ==========================================================================
  // Control, free clock
  // ==========================================================================
  logic       tone_operand_q;
  logic       first_operand_q;
  logic       last_operand_q;
  logic       tone_partial_q;
  logic       first_partial_q;
  logic       last_partial_q;
  logic       tone_product_q;
  logic       first_product_q;
  logic       last_product_q;
  logic       issue_q;
  logic [2:0] issue_step_q;
  logic       post_operand_q;
  logic [2:0] step_operand_q;
  logic       post_partial_q;
  logic [2:0] step_partial_q;
  logic       post_product_q;
  logic [2:0] step_product_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tone_operand_q  <= 1'b0;
      first_operand_q <= 1'b0;
      last_operand_q  <= 1'b0;
      tone_partial_q  <= 1'b0;
      first_partial_q <= 1'b0;
      last_partial_q  <= 1'b0;
      tone_product_q  <= 1'b0;
      first_product_q <= 1'b0;
      last_product_q  <= 1'b0;
      issue_q         <= 1'b0;
      issue_step_q    <= '0;
      post_operand_q  <= 1'b0;
      step_operand_q  <= '0;
      post_partial_q  <= 1'b0;
      step_partial_q  <= '0;
      post_product_q  <= 1'b0;
      step_product_q  <= '0;
      done            <= 1'b0;
    end else begin
      tone_operand_q  <= in_valid;
      first_operand_q <= in_valid & in_first;
      last_operand_q  <= in_valid & in_last;
      tone_partial_q  <= tone_operand_q;
      first_partial_q <= first_operand_q;
      last_partial_q  <= last_operand_q;
      tone_product_q  <= tone_partial_q;
      first_product_q <= first_partial_q;
      last_product_q  <= last_partial_q;

      if (tone_product_q && last_product_q) begin
        issue_q      <= 1'b1;
        issue_step_q <= '0;
      end else if (issue_q) begin
        issue_q      <= issue_step_q != LAST_STEP;
        issue_step_q <= issue_step_q + 3'd1;
      end

      post_operand_q <= issue_q;
      step_operand_q <= issue_step_q;
      post_partial_q <= post_operand_q;
      step_partial_q <= step_operand_q;
      post_product_q <= post_partial_q;
      step_product_q <= step_partial_q;
      done           <= post_product_q && step_product_q == LAST_STEP;
    end
  end

  // The post steps share the operand and product registers, so the next
  // measurement's first tone must come at least 10 cycles after in_last.
  // The check is a simulation process, not a register.
  logic tone_blocked;

  assign tone_blocked = last_operand_q | last_partial_q | last_product_q | issue_q;

  always @(posedge core_clk) begin
    if (rst_n) begin
      tones_wait_for_post: assert (!(in_valid && tone_blocked));
    end
  end

  // Clock gate for every datapath register below
  logic acc_clk;
  logic acc_enable;
  logic tones_in_flight;
  logic posts_in_flight;

  assign tones_in_flight = in_valid | tone_operand_q | tone_partial_q | tone_product_q;
  assign posts_in_flight = issue_q | post_operand_q | post_partial_q | post_product_q;
  assign acc_enable      = tones_in_flight | posts_in_flight;

  clock_gate u_clock_gate (
    .clk_in      (core_clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .clk_out     (acc_clk)
  );

  // ==========================================================================
  // Operand stage
  // ==========================================================================
  logic [31:0]        s2;
  logic signed [51:0] p1;

  logic signed [15:0] s1_low_negated;
  logic signed [8:0]  s1_high_negated;
  logic signed [27:0] s2_low;
  logic signed [27:0] p0_low;
  logic signed [27:0] p0_high;
  logic signed [27:0] p1_low;
  logic signed [27:0] p1_high;
  logic signed [27:0] s1_whole;

  logic signed [15:0] wide_multiplicand;
  logic signed [27:0] wide_multiplier;
  logic signed [8:0]  narrow_multiplicand;
  logic signed [27:0] narrow_multiplier;
  logic [8:0]         short_multiplier;

  always_comb begin
    s1_low_negated  = -$signed({1'b0, s1[14:0]});
    s1_high_negated = -$signed({1'b0, s1[22:15]});
    s2_low          = {1'b0, s2[26:0]};
    p0_low          = {1'b0, p0[26:0]};
    p0_high         = 28'($signed(p0[42:27]));
    p1_low          = {1'b0, p1[26:0]};
    p1_high         = 28'($signed(p1[51:27]));
    s1_whole        = {5'b0, s1};

    wide_multiplicand   = {1'b0, 15'(in_weight * in_k)};
    wide_multiplier     = in_phi;
    narrow_multiplicand = {3'b0, in_weight};
    narrow_multiplier   = in_phi;
    short_multiplier    = in_k;

    if (issue_q) begin
      narrow_multiplicand = s1_high_negated;
      short_multiplier    = {4'b0, s2[31:27]};
      case (issue_step_q)
        3'd0: begin
          wide_multiplicand = {1'b0, s0};
          wide_multiplier   = s2_low;
          narrow_multiplier = p0_low;
        end
        3'd1: begin
          wide_multiplicand = {1'b0, s0};
          wide_multiplier   = p1_low;
        end
        3'd2: begin
          wide_multiplicand = s1_low_negated;
          wide_multiplier   = p0_low;
          narrow_multiplier = s1_whole;
        end
        3'd3: begin
          wide_multiplicand = s1_low_negated;
          wide_multiplier   = s1_whole;
          narrow_multiplier = p0_high;
        end
        3'd4: begin
          wide_multiplicand = {1'b0, s0};
          wide_multiplier   = p1_high;
        end
        default: begin
          wide_multiplicand = s1_low_negated;
          wide_multiplier   = p0_high;
        end
      endcase
    end
  end

  logic signed [15:0] wide_multiplicand_q;
  logic signed [27:0] wide_multiplier_q;
  logic signed [8:0]  narrow_multiplicand_q;
  logic signed [27:0] narrow_multiplier_q;
  logic [8:0]         short_multiplier_q;

  always_ff @(posedge acc_clk) begin
    wide_multiplicand_q   <= wide_multiplicand;
    wide_multiplier_q     <= wide_multiplier;
    narrow_multiplicand_q <= narrow_multiplicand;
    narrow_multiplier_q   <= narrow_multiplier;
    short_multiplier_q    <= short_multiplier;
  end

  // ==========================================================================
  // Multiplier stages
  // ==========================================================================
  // The wide product is formed as two 8-row halves of its first operand,
  // added in the next stage, to keep each stage to about half the
  // reduction tree.
  logic signed [36:0] wide_low_product;
  logic signed [35:0] wide_high_product;
  logic signed [35:0] narrow_product;
  logic [23:0]        short_product;

  always_comb begin
    wide_low_product  = 37'($signed({1'b0, wide_multiplicand_q[7:0]}) * wide_multiplier_q);
    wide_high_product = 36'($signed(wide_multiplicand_q[15:8]) * wide_multiplier_q);
    narrow_product    = 36'(narrow_multiplicand_q * narrow_multiplier_q);
    short_product     = wide_multiplicand_q[14:0] * short_multiplier_q;
  end

  logic signed [36:0] wide_low_q;
  logic signed [35:0] wide_high_q;
  logic signed [35:0] narrow_partial_q;
  logic [23:0]        short_partial_q;
  logic [5:0]         weight_partial_q;
  logic [14:0]        weight_k_partial_q;

  always_ff @(posedge acc_clk) begin
    wide_low_q         <= wide_low_product;
    wide_high_q        <= wide_high_product;
    narrow_partial_q   <= narrow_product;
    short_partial_q    <= short_product;
    weight_partial_q   <= narrow_multiplicand_q[5:0];
    weight_k_partial_q <= wide_multiplicand_q[14:0];
  end

  logic signed [42:0] wide_product_q;
  logic signed [35:0] narrow_product_q;
  logic [23:0]        short_product_q;
  logic [5:0]         weight_product_q;
  logic [14:0]        weight_k_product_q;

  always_ff @(posedge acc_clk) begin
    wide_product_q     <= 43'(wide_low_q) + (43'(wide_high_q) <<< 8);
    narrow_product_q   <= narrow_partial_q;
    short_product_q    <= short_partial_q;
    weight_product_q   <= weight_partial_q;
    weight_k_product_q <= weight_k_partial_q;
  end

  // ==========================================================================
  // Sums over the measurement
  // ==========================================================================
  // S0 = sum w, S1 = sum w k, S2 = sum w k^2, P0 = sum w phi, P1 = sum w k phi
  logic        clear;
  logic [31:0] s2_term;
  logic [42:0] p0_term;
  logic [51:0] p1_term;

  always_comb begin
    clear   = tone_product_q & first_product_q;
    s2_term = tone_product_q ? 32'(short_product_q) : 32'd0;
    p0_term = tone_product_q ? 43'(narrow_product_q) : 43'd0;
    p1_term = tone_product_q ? 52'(wide_product_q) : 52'd0;
  end

  always_ff @(posedge acc_clk) begin
    if (tone_product_q) begin
      if (first_product_q) begin
        s0 <= 15'(weight_product_q);
        s1 <= 23'(weight_k_product_q);
      end else begin
        s0 <= s0 + 15'(weight_product_q);
        s1 <= s1 + 23'(weight_k_product_q);
      end
    end
  end

  // Split sums: the carry out of the low part is taken on the next edge, so
  // it is added exactly once whether a tone, a gap or a post step follows.
  logic [LOW_W:0]      s2_low_sum;
  logic [LOW_W:0]      p0_low_sum;
  logic [LOW_W:0]      p1_low_sum;
  logic [32-LOW_W:0]   s2_high_sum;
  logic [43-LOW_W:0]   p0_high_sum;
  logic [52-LOW_W:0]   p1_high_sum;
  logic                s2_carry_q;
  logic                p0_carry_q;
  logic                p1_carry_q;

  always_comb begin
    s2_low_sum = (clear ? '0 : {1'b0, s2[LOW_W-1:0]}) + {1'b0, s2_term[LOW_W-1:0]};
    p0_low_sum = (clear ? '0 : {1'b0, p0[LOW_W-1:0]}) + {1'b0, p0_term[LOW_W-1:0]};
    p1_low_sum = (clear ? '0 : {1'b0, p1[LOW_W-1:0]}) + {1'b0, p1_term[LOW_W-1:0]};

    s2_high_sum = {(clear ? '0 : s2[31:LOW_W]), 1'b1} + {s2_term[31:LOW_W], s2_carry_q};
    p0_high_sum = {(clear ? '0 : p0[42:LOW_W]), 1'b1} + {p0_term[42:LOW_W], p0_carry_q};
    p1_high_sum = {(clear ? '0 : p1[51:LOW_W]), 1'b1} + {p1_term[51:LOW_W], p1_carry_q};
  end

  always_ff @(posedge acc_clk) begin
    if (tone_product_q) begin
      s2[LOW_W-1:0] <= s2_low_sum[LOW_W-1:0];
      p0[LOW_W-1:0] <= p0_low_sum[LOW_W-1:0];
      p1[LOW_W-1:0] <= p1_low_sum[LOW_W-1:0];
    end
    s2_carry_q   <= tone_product_q & s2_low_sum[LOW_W];
    p0_carry_q   <= tone_product_q & p0_low_sum[LOW_W];
    p1_carry_q   <= tone_product_q & p1_low_sum[LOW_W];
    s2[31:LOW_W] <= s2_high_sum[32-LOW_W:1];
    p0[42:LOW_W] <= p0_high_sum[43-LOW_W:1];
    p1[51:LOW_W] <= p1_high_sum[52-LOW_W:1];
  end

  // ==========================================================================
  // Cross products
  // ==========================================================================
  logic [46:0] d_term;
  logic [67:0] nc_term;

  always_comb begin
    case (step_product_q)
      3'd0: begin
        d_term  = 47'(wide_product_q);
        nc_term = 68'(narrow_product_q) <<< 15;
      end
      3'd1: begin
        d_term  = 47'(short_product_q) << LOW_W;
        nc_term = 68'(wide_product_q);
      end
      3'd2: begin
        d_term  = 47'(narrow_product_q) <<< 15;
        nc_term = 68'(wide_product_q);
      end
      3'd3: begin
        d_term  = 47'(wide_product_q);
        nc_term = 68'(narrow_product_q) <<< 42;
      end
      default: begin
        d_term  = 47'd0;
        nc_term = 68'(wide_product_q) <<< LOW_W;
      end
    endcase
  end

  // Step 0 starts both sums. It also ignores the carry registers, which
  // hold no defined value before the first fit after reset.
  logic              start;
  logic [LOW_W:0]    d_low_sum;
  logic [LOW_W:0]    nc_low_sum;
  logic [47-LOW_W:0] d_high_sum;
  logic [68-LOW_W:0] nc_high_sum;
  logic              d_carry_q;
  logic              nc_carry_q;
  logic              d_carry_in;
  logic              nc_carry_in;

  always_comb begin
    start       = step_product_q == 3'd0;
    d_carry_in  = d_carry_q & ~start;
    nc_carry_in = nc_carry_q & ~start;
    d_low_sum   = (start ? '0 : {1'b0, d[LOW_W-1:0]}) + {1'b0, d_term[LOW_W-1:0]};
    nc_low_sum  = (start ? '0 : {1'b0, nc[LOW_W-1:0]}) + {1'b0, nc_term[LOW_W-1:0]};
    d_high_sum  = {(start ? '0 : d[46:LOW_W]), 1'b1} + {d_term[46:LOW_W], d_carry_in};
    nc_high_sum = {(start ? '0 : nc[67:LOW_W]), 1'b1} + {nc_term[67:LOW_W], nc_carry_in};
  end

  always_ff @(posedge acc_clk) begin
    if (post_product_q) begin
      d[LOW_W-1:0]  <= d_low_sum[LOW_W-1:0];
      nc[LOW_W-1:0] <= nc_low_sum[LOW_W-1:0];
      d_carry_q     <= d_low_sum[LOW_W];
      nc_carry_q    <= nc_low_sum[LOW_W];
      d[46:LOW_W]   <= d_high_sum[47-LOW_W:1];
      nc[67:LOW_W]  <= nc_high_sum[68-LOW_W:1];
    end
  end

endmodule
