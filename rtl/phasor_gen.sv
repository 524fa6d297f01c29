// ============================================================================
// phasor_gen.sv : phase ramp and cosine/sine of the fitted line
// ============================================================================
// Accumulates theta(k) = intercept + k * slope and turns its rounded phase
// into PHASOR_W-bit cosine and sine. Latency 4 cycles from issue to out.

module phasor_gen #(
  parameter int PHASOR_W = 14,
  parameter int TAG_W    = 6
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       advance,

  // tone issue
  input  logic                       issue_valid,
  input  logic                       issue_first,
  input  logic [TAG_W-1:0]           issue_tag,
  input  logic [25:0]                issue_theta0,
  input  logic [25:0]                issue_slope,

  // phasor out
  output logic                       out_valid,
  output logic [TAG_W-1:0]           out_tag,
  output logic signed [PHASOR_W-1:0] out_cos,
  output logic signed [PHASOR_W-1:0] out_sin
);

  localparam int DEPTH   = 4;
  localparam int VALUE_W = PHASOR_W + 1;
  localparam int STEP_W  = PHASOR_W - 5;
  localparam int MAG_W   = PHASOR_W - 1;

  // Valid and tag pipeline
  logic [DEPTH-1:0] valid_q;
  logic [TAG_W-1:0] tag_q [DEPTH];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[DEPTH-2:0], issue_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      tag_q[0] <= issue_tag;

      for (int s = 1; s < DEPTH; s++) begin
        tag_q[s] <= tag_q[s-1];
      end
    end
  end

  assign out_valid = valid_q[DEPTH-1];
  assign out_tag   = tag_q[DEPTH-1];

  // ==========================================================================
  // Stage 0: theta
  // ==========================================================================
  // theta carries 10 fraction bits and wraps at 2^26; theta0 already holds
  // the half unit that rounds the phase.
  logic [25:0] theta_q;

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      theta_q <= issue_first ? issue_theta0 : theta_q + issue_slope;
    end
  end

  // ==========================================================================
  // Stage 1: quarter-wave lookup
  // ==========================================================================
  logic [15:0] phase;
  logic [14:0] sin_x;
  logic [14:0] cos_x;
  logic [VALUE_W-1:0] sin_value;
  logic [VALUE_W-1:0] cos_value;
  logic [STEP_W-1:0]  sin_step;
  logic [STEP_W-1:0]  cos_step;

  assign phase = theta_q[25:10];
  assign sin_x = {1'b0, phase[13:0]};
  assign cos_x = 15'd16384 - sin_x;

  sincos_table #(
    .PHASOR_W (PHASOR_W)
  ) u_sin_table (
    .index (sin_x[14:7]),
    .value (sin_value),
    .step  (sin_step)
  );

  sincos_table #(
    .PHASOR_W (PHASOR_W)
  ) u_cos_table (
    .index (cos_x[14:7]),
    .value (cos_value),
    .step  (cos_step)
  );

  logic [1:0]         lookup_quadrant_q;
  logic [VALUE_W-1:0] sin_value_q;
  logic [VALUE_W-1:0] cos_value_q;
  logic [STEP_W-1:0]  sin_step_q;
  logic [STEP_W-1:0]  cos_step_q;
  logic [6:0]         sin_fraction_q;
  logic [6:0]         cos_fraction_q;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      lookup_quadrant_q <= phase[15:14];
      sin_value_q       <= sin_value;
      cos_value_q       <= cos_value;
      sin_step_q        <= sin_step;
      cos_step_q        <= cos_step;
      sin_fraction_q    <= sin_x[6:0];
      cos_fraction_q    <= cos_x[6:0];
    end
  end

  // ==========================================================================
  // Stage 2: interpolation and rounding
  // ==========================================================================
  logic [STEP_W+6:0]  sin_product;
  logic [STEP_W+6:0]  cos_product;
  logic [VALUE_W:0]   sin_sum;
  logic [VALUE_W:0]   cos_sum;
  logic [MAG_W-1:0]   sin_mag_q;
  logic [MAG_W-1:0]   cos_mag_q;
  logic [1:0]         mag_quadrant_q;

  always_comb begin
    sin_product = sin_step_q * sin_fraction_q;
    cos_product = cos_step_q * cos_fraction_q;
    sin_sum     = sin_value_q + (sin_product >> 7) + 2;
    cos_sum     = cos_value_q + (cos_product >> 7) + 2;
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      mag_quadrant_q <= lookup_quadrant_q;
      sin_mag_q      <= sin_sum[MAG_W+1:2];
      cos_mag_q      <= cos_sum[MAG_W+1:2];
    end
  end

  // ==========================================================================
  // Stage 3: quadrant
  // ==========================================================================
  logic signed [PHASOR_W-1:0] sin_plus;
  logic signed [PHASOR_W-1:0] cos_plus;

  assign sin_plus = PHASOR_W'(sin_mag_q);
  assign cos_plus = PHASOR_W'(cos_mag_q);

  always_ff @(posedge core_clk) begin
    if (advance) begin
      case (mag_quadrant_q)
        2'd0: begin
          out_cos <= cos_plus;
          out_sin <= sin_plus;
        end
        2'd1: begin
          out_cos <= -sin_plus;
          out_sin <= cos_plus;
        end
        2'd2: begin
          out_cos <= -cos_plus;
          out_sin <= -sin_plus;
        end
        default: begin
          out_cos <= sin_plus;
          out_sin <= -cos_plus;
        end
      endcase
    end
  end

endmodule
