// ============================================================================
// fit_solve.sv : shared weighted least-squares line solver
// ============================================================================
// Forms the common slope and the reference chain's unwrapped intercept from
// the four chains' sums. Latency 30 cycles from start to done.
//
// One multiplier (32 x 24, signed x unsigned) serves every product: operands
// are registered at issue (step t), two 32 x 12 rows at t+1, the sum of the
// rows and an optional addend at t+2, read by its consumer at t+3. Step 0 is
// the start cycle.
//
//   step  reciprocal    count / shift    issue         product read
//   0     norm S0 0     count D 0
//   1-3   norm S0 1-3   count D 1-3      RC 0-2
//   4     -             count Nc 0       RC 3          r 0
//   5-7   -             count Nc 1-3,    Y 0-2         r 1-3
//                       shift D 0-2
//   8     -             shift D 3        Y 3           Y 0 accumulate
//   9-11  -             shift Nc 0-2     X 0-2         Y 1-3 accumulate
//   12    norm Y sum    shift Nc 3       X 3           X 0 accumulate
//   13    -             -                RC Y          X 1 accumulate
//   14-15 -             -                -             X 2-3 accumulate
//   16    -             count X sum      -             -
//   17    -             shift X sum      Q             r Y
//   18    -             -                K             -
//   20    -             -                -             Q: shift, sat 30
//   21    -             -                NUM           K (slope, clamp)
//   24    -             count numerator  -             -
//   25    -             shift numerator  INT           numerator
//   28    -             -                -             INT: shift, sat 40
//   29    -             -                -             - (unwrap, outputs)
//
// Operands hold between issues, so a product stays readable until the next
// issue's product lands (r Y at step 17, the numerator at step 25).
//
//   RC c   S0 reciprocal step:     ~m x SEED^2, addend SEED 2^36 + SEED^2
//   Y c    (norm32(D c) r c) >> 24, X c likewise from Nc c
//   K      ~seed_int x k0, addend angle0 + k0 (angle0 - seed_int k0)
//   Q      norm32(X sum) x r Y
//   NUM    ~b_used x S1, addend P0 2^10 + S1 (P0 2^10 - b_used S1)
//   INT    norm32(numerator) x r ref

module fit_solve (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // sums, stable from start to done
  input  logic                start,
  input  logic [59:0]         s0,
  input  logic [91:0]         s1,
  input  logic [171:0]        p0,
  input  logic [187:0]        d,
  input  logic [271:0]        nc,
  input  logic [35:0]         start_k,
  input  logic [63:0]         start_angle,
  input  logic [1:0]          ref_chain,
  input  logic                seed_known,
  input  logic signed [16:0]  seed_int,

  // session line before this fit
  input  logic                prev_valid,
  input  logic signed [26:0]  prev_slope,
  input  logic [29:0]         prev_intercept,

  // result, held from done to the next start
  output logic                done,
  output logic                degenerate,
  output logic signed [26:0]  line_slope,
  output logic [29:0]         line_intercept
);

  localparam int LAST_STEP = 29;

  typedef enum logic [1:0] {
    MUL_PLAIN,
    MUL_RECIP,
    MUL_START,
    MUL_NUMERATOR
  } mul_kind_e;

  typedef enum logic [1:0] {
    COUNT_D,
    COUNT_NC,
    COUNT_SUM,
    COUNT_PRODUCT
  } count_source_e;

  typedef enum logic [1:0] {
    SHIFT_D,
    SHIFT_NC,
    SHIFT_SUM,
    SHIFT_PRODUCT
  } shift_source_e;

  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_RECIP,
    ISSUE_TERM,
    ISSUE_START,
    ISSUE_QUOTIENT,
    ISSUE_NUMERATOR,
    ISSUE_INTERCEPT
  } issue_e;

  // Selects of the wide source muxes, decoded from the step
  typedef struct packed {
    logic          recip_from_sum;
    logic [1:0]    recip_index;
    count_source_e count_source;
    logic [1:0]    count_index;
    shift_source_e shift_source;
    issue_e        issue;
  } select_t;

  function automatic select_t select_of(input logic [4:0] at_step);
    select_t result;
    result.recip_from_sum = at_step == 5'd12;
    result.recip_index    = at_step[1:0];
    result.count_index    = at_step[1:0];
    if (at_step == 5'd16) begin
      result.count_source = COUNT_SUM;
    end else if (at_step == 5'd24) begin
      result.count_source = COUNT_PRODUCT;
    end else if (at_step >= 5'd4) begin
      result.count_source = COUNT_NC;
    end else begin
      result.count_source = COUNT_D;
    end
    if (at_step == 5'd17) begin
      result.shift_source = SHIFT_SUM;
    end else if (at_step == 5'd25) begin
      result.shift_source = SHIFT_PRODUCT;
    end else if (at_step >= 5'd9) begin
      result.shift_source = SHIFT_NC;
    end else begin
      result.shift_source = SHIFT_D;
    end
    if ((at_step >= 5'd1 && at_step <= 5'd4) || at_step == 5'd13) begin
      result.issue = ISSUE_RECIP;
    end else if (at_step >= 5'd5 && at_step <= 5'd12) begin
      result.issue = ISSUE_TERM;
    end else if (at_step == 5'd17) begin
      result.issue = ISSUE_QUOTIENT;
    end else if (at_step == 5'd18) begin
      result.issue = ISSUE_START;
    end else if (at_step == 5'd21) begin
      result.issue = ISSUE_NUMERATOR;
    end else if (at_step == 5'd25) begin
      result.issue = ISSUE_INTERCEPT;
    end else begin
      result.issue = ISSUE_NONE;
    end
    return result;
  endfunction

  // Steps 5 to 8 shift D 0 to 3, steps 9 to 12 shift Nc 0 to 3
  function automatic logic [1:0] shift_chain_of(input logic [4:0] at_step);
    return 2'(at_step - 5'd5);
  endfunction

  // ==========================================================================
  // Step counter and clock gate
  // ==========================================================================
  logic       busy;
  logic [4:0] step;
  logic [4:0] step_next;
  select_t    select;
  logic       solver_clk;

  always_comb begin
    if (start) begin
      step_next = 5'd1;
    end else if (busy && step != 5'(LAST_STEP)) begin
      step_next = step + 5'd1;
    end else begin
      step_next = '0;
    end
  end

  // The selects are registered one step ahead to keep the decode off the
  // wide muxes; while idle they hold the selects of step 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      step   <= '0;
      select <= select_of(5'd0);
      done   <= 1'b0;
    end else begin
      busy   <= step_next != '0;
      step   <= step_next;
      select <= select_of(step_next);
      done   <= busy && step == 5'(LAST_STEP);
    end
  end

  clock_gate u_clock_gate (
    .clk_in      (core_clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .clk_out     (solver_clk)
  );

  // Chain index of the mantissa shift
  // Registered twice, one copy for the Nc mantissas and one for the rest, to
  // split the fan-out at the start of the solver's worst setup path. keep on
  // each process stops synthesis from merging the two copies.
  logic [1:0] shift_chain;
  logic [1:0] shift_chain_nc;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shift_chain <= shift_chain_of(5'd0);
    end else begin
      shift_chain <= shift_chain_of(step_next);
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shift_chain_nc <= shift_chain_of(5'd0);
    end else begin
      shift_chain_nc <= shift_chain_of(step_next);
    end
  end

  // ==========================================================================
  // Chain fields
  // ==========================================================================
  logic        [14:0] s0_chain          [4];
  logic        [46:0] d_chain           [4];
  logic signed [67:0] nc_chain          [4];
  logic        [3:0]  active;
  logic        [22:0] s1_ref;
  logic signed [42:0] p0_ref;
  logic        [8:0]  start_k_ref;
  logic        [15:0] start_angle_ref;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      s0_chain[c] = s0[15*c +: 15];
      d_chain[c]  = d[47*c +: 47];
      nc_chain[c] = nc[68*c +: 68];
      active[c]   = |s0_chain[c];
    end
  end

  assign s1_ref          = s1[23*ref_chain +: 23];
  assign p0_ref          = p0[43*ref_chain +: 43];
  assign start_k_ref     = start_k[9*ref_chain +: 9];
  assign start_angle_ref = start_angle[16*ref_chain +: 16];

  // ==========================================================================
  // Reciprocal front end: normalise to 24 bits, then seed tables
  // ==========================================================================
  logic [33:0] accumulator;
  logic [31:0] recip_in;
  logic [5:0]  recip_zeros;
  logic [31:0] recip_shifted;
  logic [23:0] recip_mantissa;
  logic [3:0]  chain_length      [4];
  logic [5:0]  y_length;
  logic        y_zero;
  logic [11:0] table_seed;
  logic [23:0] table_square;

  always_comb begin
    if (select.recip_from_sum) begin
      recip_in = accumulator[31:0];
    end else begin
      recip_in = 32'(s0_chain[select.recip_index]);
    end
  end

  fit_norm #(.WIDTH(32)) u_recip_norm (
    .value (recip_in),
    .zeros (recip_zeros)
  );

  assign recip_shifted = recip_in << recip_zeros;

  always_ff @(posedge solver_clk) begin
    if (step <= 5'd3 || step == 5'd12) begin
      recip_mantissa <= recip_shifted[31:8];
    end
    if (step <= 5'd3) begin
      chain_length[step[1:0]] <= 4'(6'd32 - recip_zeros);
    end
    if (step == 5'd12) begin
      y_length <= 6'd32 - recip_zeros;
      y_zero   <= accumulator[33] || accumulator == '0;
    end
  end

  fit_recip u_recip (
    .index       (recip_mantissa[22:15]),
    .seed        (table_seed),
    .seed_square (table_square)
  );

  // ==========================================================================
  // Sign count and mantissa shift (norm32)
  // ==========================================================================
  // One counter and one shifter serve D, Nc, the X sum and the numerator.
  // Every value is counted a step or more before its mantissa is shifted, at
  // issue; D and Nc are counted early so the alignment exponents are known
  // before their products return.
  logic        [55:0] product;
  logic signed [67:0] count_in;
  logic        [6:0]  count_zeros;
  logic               count_is_zero;
  logic        [6:0]  d_zeros           [4];
  logic        [6:0]  nc_zeros          [4];
  logic        [6:0]  norm_zeros;
  logic signed [67:0] shift_in;
  logic        [6:0]  shift_zeros;
  logic        [67:0] shift_out;
  logic signed [31:0] norm_mantissa;
  logic signed [7:0]  norm_exponent;

  always_comb begin
    case (select.count_source)
      COUNT_SUM:     count_in = 68'($signed(accumulator));
      COUNT_PRODUCT: count_in = 68'($signed(product));
      COUNT_NC:      count_in = nc_chain[select.count_index];
      default:       count_in = 68'(d_chain[select.count_index]);
    endcase
  end

  fit_norm #(.WIDTH(67)) u_count_norm (
    .value (count_in[66:0] ^ {67{count_in[67]}}),
    .zeros (count_zeros)
  );

  assign count_is_zero = count_zeros == 7'd67 && !count_in[67];

  always_ff @(posedge solver_clk) begin
    if (step <= 5'd3) begin
      d_zeros[step[1:0]] <= count_zeros;
    end
    if (step >= 5'd4 && step <= 5'd7) begin
      nc_zeros[step[1:0]] <= count_zeros;
    end
    if (step == 5'd16 || step == 5'd24) begin
      norm_zeros    <= count_zeros;
      norm_exponent <= count_is_zero ? 8'sd0 : 8'sd36 - 8'(count_zeros);
    end
  end

  always_comb begin
    case (select.shift_source)
      SHIFT_SUM: begin
        shift_in    = 68'($signed(accumulator));
        shift_zeros = norm_zeros;
      end
      SHIFT_PRODUCT: begin
        shift_in    = 68'($signed(product));
        shift_zeros = norm_zeros;
      end
      SHIFT_NC: begin
        shift_in    = nc_chain[shift_chain_nc];
        shift_zeros = nc_zeros[shift_chain];
      end
      default: begin
        shift_in    = 68'(d_chain[shift_chain]);
        shift_zeros = d_zeros[shift_chain];
      end
    endcase
  end

  assign shift_out     = shift_in << shift_zeros;
  assign norm_mantissa = shift_out[67:36];

  // ==========================================================================
  // Alignment exponents
  // ==========================================================================
  // A term's exponent is e(norm32) - n(S0) + 2. Steps 1-4 take the Y maximum,
  // steps 5-8 the X maximum, over the active chains' non-zero terms: a zero
  // term (e = 0) must not set the maximum, or small terms are truncated away.
  // Steps 7-10 and 11-14 set the shift of the term accumulated one step later.
  function automatic logic signed [7:0] term_exponent(
    input logic [6:0] zeros,
    input logic       is_zero,
    input logic [3:0] length
  );
    logic signed [7:0] exponent;
    exponent = is_zero ? 8'sd0 : 8'sd36 - 8'(zeros);
    return exponent - 8'(length) + 8'sd2;
  endfunction

  logic        [1:0] max_chain;
  logic              max_is_x;
  logic        [6:0] max_zeros;
  logic              max_is_zero;
  logic signed [7:0] max_candidate;
  logic              max_counted;
  logic signed [7:0] y_max;
  logic signed [7:0] x_max;
  logic        [1:0] term_chain;
  logic              term_is_x;
  logic        [6:0] term_zeros;
  logic              term_is_zero;
  logic signed [8:0] term_distance;
  logic        [4:0] term_shift;
  logic              term_active;

  assign max_chain = 2'(step - 5'd1);
  assign max_is_x  = step >= 5'd5;

  always_comb begin
    if (max_is_x) begin
      max_zeros   = nc_zeros[max_chain];
      max_is_zero = nc_zeros[max_chain] == 7'd67 && !nc_chain[max_chain][67];
    end else begin
      max_zeros   = d_zeros[max_chain];
      max_is_zero = d_zeros[max_chain] == 7'd67;
    end
    max_candidate = term_exponent(max_zeros, max_is_zero, chain_length[max_chain]);
  end

  assign max_counted = active[max_chain] && !max_is_zero;

  always_ff @(posedge solver_clk) begin
    if (step == 5'd1) begin
      y_max <= max_counted ? max_candidate : 8'sh80;
    end else if (step >= 5'd2 && step <= 5'd4 && max_counted && max_candidate > y_max) begin
      y_max <= max_candidate;
    end
    if (step == 5'd5) begin
      x_max <= max_counted ? max_candidate : 8'sh80;
    end else if (step >= 5'd6 && step <= 5'd8 && max_counted && max_candidate > x_max) begin
      x_max <= max_candidate;
    end
  end

  assign term_chain = 2'(step - 5'd7);
  assign term_is_x  = step >= 5'd11;

  always_comb begin
    if (term_is_x) begin
      term_zeros    = nc_zeros[term_chain];
      term_is_zero  = nc_zeros[term_chain] == 7'd67 && !nc_chain[term_chain][67];
      term_distance = 9'(x_max) - 9'(term_exponent(term_zeros, term_is_zero, chain_length[term_chain]));
    end else begin
      term_zeros    = d_zeros[term_chain];
      term_is_zero  = d_zeros[term_chain] == 7'd67;
      term_distance = 9'(y_max) - 9'(term_exponent(term_zeros, term_is_zero, chain_length[term_chain]));
    end
  end

  // Terms are 31-bit signed, so shifts beyond 31 give the same result
  always_ff @(posedge solver_clk) begin
    if (step >= 5'd7 && step <= 5'd14) begin
      term_shift  <= term_distance > 9'sd31 ? 5'd31 : 5'(term_distance);
      term_active <= active[term_chain];
    end
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================
  logic signed [31:0] op_a;
  logic        [23:0] op_b;
  // Binary encoding kept: synthesis recoded this register one-hot, and the
  // final netlist's registers then no longer pair with the RTL's by name.
  (* fsm_encoding = "none" *)
  mul_kind_e          op_kind;
  logic        [11:0] op_seed;
  logic signed [31:0] issue_a;
  logic        [23:0] issue_b;
  mul_kind_e          issue_kind;
  logic signed [44:0] row_low;
  logic signed [44:0] row_high;
  logic        [23:0] row_addend;
  logic        [55:0] addend_high;
  logic        [55:0] row_addend_high;
  logic        [23:0] product_recip;
  logic        [23:0] recip_chain       [4];
  logic signed [27:0] b_used;

  // Reciprocal from an RC product, limited to 2^23
  assign product_recip = (product[47] && |product[46:24]) ? 24'h800000 : product[47:24];

  // Issue
  always_comb begin
    issue_a    = norm_mantissa;
    issue_b    = recip_chain[shift_chain];
    issue_kind = MUL_PLAIN;
    case (select.issue)
      ISSUE_RECIP: begin
        issue_a    = ~32'(recip_mantissa);
        issue_b    = table_square;
        issue_kind = MUL_RECIP;
      end
      ISSUE_START: begin
        issue_a    = ~32'(seed_int);
        issue_b    = 24'(start_k_ref);
        issue_kind = MUL_START;
      end
      ISSUE_QUOTIENT: begin
        issue_b    = product_recip;
      end
      ISSUE_NUMERATOR: begin
        issue_a    = ~32'(b_used);
        issue_b    = 24'(s1_ref);
        issue_kind = MUL_NUMERATOR;
      end
      ISSUE_INTERCEPT: begin
        issue_b    = recip_chain[ref_chain];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge solver_clk) begin
    if (select.issue != ISSUE_NONE) begin
      op_a    <= issue_a;
      op_b    <= issue_b;
      op_kind <= issue_kind;
      op_seed <= table_seed;
    end
  end

  // Addend of the product, selected beside the rows
  always_comb begin
    case (op_kind)
      MUL_RECIP:     addend_high = {8'd0, op_seed, 36'd0};
      MUL_START:     addend_high = 56'(start_angle_ref);
      MUL_NUMERATOR: addend_high = 56'(p0_ref) << 10;
      default:       addend_high = '0;
    endcase
  end

  // Rows. A complemented operand ~x gives -x b - b; the row addend restores b.
  always_ff @(posedge solver_clk) begin
    row_low         <= op_a * $signed({1'b0, op_b[11:0]});
    row_high        <= op_a * $signed({1'b0, op_b[23:12]});
    row_addend      <= op_kind == MUL_PLAIN ? '0 : op_b;
    row_addend_high <= addend_high;
  end

  // Sum of rows and addends
  always_ff @(posedge solver_clk) begin
    product <= 56'(row_low) + (56'(row_high) << 12) + row_addend_high + 56'(row_addend);
  end

  // Reciprocals of S0
  always_ff @(posedge solver_clk) begin
    if (step >= 5'd4 && step <= 5'd7) begin
      recip_chain[step[1:0]] <= product_recip;
    end
  end

  // ==========================================================================
  // Y and X sums at the largest exponent
  // ==========================================================================
  logic signed [33:0] term_aligned;
  logic signed [33:0] term;

  assign term_aligned = 34'($signed(product[55:24])) >>> term_shift;
  assign term         = term_active ? term_aligned : 34'sd0;

  always_ff @(posedge solver_clk) begin
    if (step == 5'd8 || step == 5'd12) begin
      accumulator <= term;
    end else if (step >= 5'd9 && step <= 5'd15) begin
      accumulator <= $signed(accumulator) + term;
    end
  end

  // ==========================================================================
  // Slope
  // ==========================================================================
  // Q = norm32(X sum) r Y is 0 or at least 2^52 in magnitude, so a left shift
  // always saturates and only right shifts are formed. Saturating at 30 bits
  // instead of 40 gives the same slope, since the slope saturates at 27 bits.
  logic        [5:0]  right_shift;
  logic signed [9:0]  q_distance;
  logic signed [9:0]  a_distance;
  logic signed [55:0] shifted;
  logic               shifted_high;
  logic               shifted_low;
  logic signed [29:0] q_value;
  logic signed [20:0] slope_turns;
  logic               slope_under;
  logic               slope_over;
  logic signed [17:0] under_turns;
  logic signed [17:0] over_turns;
  logic signed [26:0] slope_next;
  logic signed [26:0] slope_fit;

  assign q_distance = 10'(y_max) + 10'(y_length) + 10'sd12 - 10'(norm_exponent) - 10'(x_max);
  assign a_distance = 10'sd22 + 10'(chain_length[ref_chain]) - 10'(norm_exponent);

  always_ff @(posedge solver_clk) begin
    if (step == 5'd18) begin
      right_shift <= q_distance < 10'sd0 ? 6'd0 : q_distance > 10'sd63 ? 6'd63 : 6'(q_distance);
    end
    if (step == 5'd25) begin
      right_shift <= a_distance > 10'sd63 ? 6'd63 : 6'(a_distance);
    end
  end

  assign shifted = $signed(product) >>> right_shift;

  // Saturation at 30 bits
  assign shifted_high = !shifted[55] && |shifted[54:29];
  assign shifted_low  = shifted[55] && !(&shifted[54:29]);

  always_ff @(posedge solver_clk) begin
    if (step == 5'd20) begin
      q_value <= shifted_high ? 30'sh1fffffff : shifted_low ? -30'sh20000000 : shifted[29:0];
    end
  end

  // slope = sat27(seed_int 2^10 + Q'); its turns part is seed_int + Q'[29:10].
  // b_used = slope - seed_int 2^10, taken from the saturation bounds directly.
  assign slope_turns = 21'($signed(q_value[29:10])) + 21'(seed_int);
  assign slope_under = slope_turns < -21'sd65536;
  assign slope_over  = slope_turns > 21'sd65535;
  assign under_turns = -18'sd65536 - 18'(seed_int);
  assign over_turns  = 18'sd65535 - 18'(seed_int);

  always_comb begin
    if (slope_under) begin
      slope_next = -27'sd67108864;
      b_used     = {under_turns, 10'd0};
    end else if (slope_over) begin
      slope_next = 27'sd67108863;
      b_used     = {over_turns, 10'h3ff};
    end else begin
      slope_next = {slope_turns[16:0], q_value[9:0]};
      b_used     = 28'(q_value);
    end
  end

  always_ff @(posedge solver_clk) begin
    if (step == 5'd21) begin
      slope_fit <= slope_next;
    end
  end

  // ==========================================================================
  // Intercept and unwrap
  // ==========================================================================
  logic [15:0] start_phase;
  logic [25:0] unwrap_offset;
  logic [25:0] intercept_residual;
  logic [25:0] intercept_fit;
  logic [25:0] intercept_step;
  logic        intercept_high;
  logic        intercept_low;
  logic        degenerate_next;

  // Saturation at 40 bits; only the low 26 bits are kept
  assign intercept_high     = !shifted[55] && |shifted[54:39];
  assign intercept_low      = shifted[55] && !(&shifted[54:39]);
  assign intercept_residual = intercept_high ? '1 : intercept_low ? '0 : shifted[25:0];

  always_ff @(posedge solver_clk) begin
    if (step == 5'd21) begin
      start_phase <= product[15:0];
    end
    if (step == 5'd22) begin
      unwrap_offset <= {start_phase, 10'd0} - prev_intercept[25:0];
    end
    if (step == 5'd28) begin
      intercept_fit  <= intercept_residual + {start_phase, 10'd0};
      intercept_step <= intercept_residual + unwrap_offset;
    end
  end

  // Outputs
  assign degenerate_next = !seed_known || !active[ref_chain] || y_zero;

  always_ff @(posedge solver_clk) begin
    if (step == 5'(LAST_STEP)) begin
      degenerate <= degenerate_next;
      if (degenerate_next) begin
        line_slope     <= prev_valid ? prev_slope : '0;
        line_intercept <= prev_valid ? prev_intercept : '0;
      end else begin
        line_slope     <= slope_fit;
        line_intercept <= prev_valid ? prev_intercept + 30'($signed(intercept_step)) : 30'(intercept_fit);
      end
    end
  end

endmodule
