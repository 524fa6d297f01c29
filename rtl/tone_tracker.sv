// ============================================================================
// tone_tracker.sv : per-chain phase-slope tracker
// ============================================================================
// Tracks one chain's phase step from tone to tone and unwraps its phase.
// Latency 2 cycles: the slope loop, then the unwrapped phase stage.

module tone_tracker (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // tone in, one chain
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [8:0]         in_k,
  input  logic [15:0]        in_angle,
  input  logic               in_faded,
  input  logic [5:0]         in_weight,

  // seed, valid with in_valid
  input  logic               seed_known,
  input  logic               seed_load,
  input  logic [19:0]        seed_full,
  input  logic [16:0]        seed_int,

  // tracker shift, 2 to 5, stable over a measurement
  input  logic [2:0]         shift,

  // tone out
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [8:0]         out_k,
  output logic [5:0]         out_weight,
  output logic signed [27:0] out_phi,

  // start of the chain's line, final one cycle before out_last
  output logic [8:0]         start_k,
  output logic [15:0]        start_angle,
  output logic               started
);

  // ==========================================================================
  // Slope loop
  // ==========================================================================
  logic        started_q;
  logic [19:0] slope_q;
  logic [15:0] r_q;

  logic        started_before;
  logic        start_now;
  logic        update;
  logic        coast;

  always_comb begin
    started_before = started_q & ~in_first;
    start_now      = in_valid & seed_known & ~started_before & ~in_faded;
    update         = in_valid & started_before & ~in_faded;
    coast          = in_valid & started_before & in_faded;
  end

  // Error against the predicted angle
  // angle - r - slope_int = angle + ~r + ~slope_int + 2 (mod 2^16): one
  // carry-save level, then one carry-propagate adder whose appended LSB pair
  // and the carry vector's free LSB supply the +2.
  logic [15:0] csa_a;
  logic [15:0] csa_b;
  logic [15:0] csa_c;
  logic [15:0] csa_sum;
  logic [15:0] csa_carry;
  logic [16:0] err_total;
  logic [15:0] err;

  always_comb begin
    csa_a     = in_angle;
    csa_b     = ~r_q;
    csa_c     = ~slope_q[17:2];
    csa_sum   = csa_a ^ csa_b ^ csa_c;
    csa_carry = (csa_a & csa_b) | (csa_a & csa_c) | (csa_b & csa_c);
    err_total = {csa_sum, 1'b1} + {csa_carry[14:0], 1'b1, 1'b1};
    err       = err_total[16:1];
  end

  // Scaled error and slope update
  // (4 err) >>> shift equals err >>> (shift - 2); for shift 2 to 5 the
  // distance shift - 2 is {shift[2], shift[0]}.
  logic signed [19:0] err_wide;
  logic signed [19:0] delta;
  logic [19:0]        slope_sum;

  always_comb begin
    err_wide = 20'(signed'(err));
    case ({shift[2], shift[0]})
      2'b00:   delta = err_wide;
      2'b01:   delta = err_wide >>> 1;
      2'b10:   delta = err_wide >>> 2;
      default: delta = err_wide >>> 3;
    endcase
    slope_sum = slope_q + delta;
  end

  // The seed load never meets an update: a seed is loaded before any chain
  // of the measurement has started.
  always_ff @(posedge core_clk) begin
    if (in_valid && seed_load) begin
      slope_q <= seed_full;
    end else if (update) begin
      slope_q <= slope_sum;
    end
  end

  // Reference angle
  // On a faded tone r coasts by the slope; this adder sits beside the loop.
  always_ff @(posedge core_clk) begin
    if (start_now || update) begin
      r_q <= in_angle;
    end else if (coast) begin
      r_q <= r_q + slope_q[17:2];
    end
  end

  // Start of the chain
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (in_valid) begin
      started_q <= started_before | start_now;
    end
  end

  // Start tone and angle, clocked only on the start edge
  logic start_clk;

  clock_gate u_clock_gate (
    .clk_in      (core_clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .clk_out     (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_k     <= in_k;
    start_angle <= in_angle;
  end

  assign started = started_q;

  // ==========================================================================
  // Unwrapped phase stage
  // ==========================================================================
  logic               phase_valid_q;
  logic               phase_first_q;
  logic               phase_last_q;
  logic               phase_start_q;
  logic               phase_track_q;
  logic [8:0]         phase_k_q;
  logic [5:0]         phase_weight_q;
  logic               phase_faded_q;
  logic signed [15:0] phase_err_q;
  logic signed [17:0] phase_slope_q;
  logic signed [16:0] phase_seed_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_valid_q <= 1'b0;
      phase_first_q <= 1'b0;
      phase_last_q  <= 1'b0;
      phase_start_q <= 1'b0;
      phase_track_q <= 1'b0;
    end else begin
      phase_valid_q <= in_valid;
      phase_first_q <= in_valid & in_first;
      phase_last_q  <= in_valid & in_last;
      phase_start_q <= start_now;
      phase_track_q <= in_valid & started_before;
    end
  end

  // The slope's integer part is taken from the 20-bit non-wrapping copy, so
  // a slope near half a turn keeps its sign in the step.
  always_ff @(posedge core_clk) begin
    phase_k_q      <= in_k;
    phase_weight_q <= (in_valid && seed_known && !in_faded) ? in_weight : 6'd0;
    phase_faded_q  <= in_faded;
    phase_err_q    <= err;
    phase_slope_q  <= slope_q[19:2];
    phase_seed_q   <= seed_int;
  end

  // phi += step - seed_int, with step = slope_int (+ err when unfaded)
  logic signed [15:0] step_err;
  logic signed [27:0] phi_next;

  always_comb begin
    step_err = phase_faded_q ? 16'sd0 : phase_err_q;
    phi_next = out_phi + 28'(phase_slope_q) + 28'(step_err) - 28'(phase_seed_q);
  end

  always_ff @(posedge core_clk) begin
    if (phase_start_q) begin
      out_phi <= 28'sd0;
    end else if (phase_track_q) begin
      out_phi <= phi_next;
    end
  end

  // Tone out
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= phase_valid_q;
      out_first <= phase_first_q;
      out_last  <= phase_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    out_k      <= phase_k_q;
    out_weight <= phase_weight_q;
  end

endmodule
