// ============================================================================
// track_seed.sv : fade flags and common tracker seed
// ============================================================================
// Flags faded tones and finds the seed slope shared by the four trackers.
// Latency 1 cycle: the seed fields come out with the tone they belong to.

module track_seed (
  input  logic        core_clk,
  input  logic        rst_n,

  // tone in, four chains
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [8:0]  in_k,
  input  logic [63:0] in_angle,
  input  logic [23:0] in_weight,

  // measurement settings, stable over a measurement
  input  logic [1:0]  ref_chain,
  input  logic [5:0]  fade_thresh,
  input  logic        seeded,
  input  logic [26:0] seed_line,

  // tone out
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [8:0]  out_k,
  output logic [63:0] out_angle,
  output logic [23:0] out_weight,
  output logic [3:0]  out_faded,

  // seed, valid with out_valid
  output logic        seed_known,
  output logic        seed_load,
  output logic [19:0] seed_full,
  output logic [16:0] seed_int
);

  // Fade flags
  logic [3:0] faded;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      faded[c] = in_weight[6*c +: 6] < fade_thresh;
    end
  end

  // Reference chain step
  logic        known_q;
  logic        previous_faded_q;
  logic [15:0] previous_angle_q;
  logic [15:0] reference_angle;
  logic        reference_faded;
  logic [15:0] reference_step;
  logic        known_before;
  logic        pair_found;
  logic        detect;
  logic        seeded_start;

  // A tone with in_first has no previous tone in its measurement, so the
  // stored previous-tone fields are only read when in_first is low.
  always_comb begin
    reference_angle = in_angle[16*ref_chain +: 16];
    reference_faded = faded[ref_chain];
    reference_step  = reference_angle - previous_angle_q;
    known_before    = known_q & ~in_first;
    pair_found      = ~in_first & ~reference_faded & ~previous_faded_q;
    detect          = ~seeded & ~known_before & pair_found;
    seeded_start    = seeded & in_first;
  end

  // Control state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      known_q    <= 1'b0;
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      seed_known <= 1'b0;
      seed_load  <= 1'b0;
    end else begin
      out_valid  <= in_valid;
      out_first  <= in_valid & in_first;
      out_last   <= in_valid & in_last;
      seed_known <= in_valid & (seeded | known_before | detect);
      seed_load  <= in_valid & (seeded_start | detect);
      if (in_valid) begin
        known_q <= seeded | known_before | detect;
      end
    end
  end

  // Tone and seed registers
  always_ff @(posedge core_clk) begin
    out_k      <= in_k;
    out_angle  <= in_angle;
    out_weight <= in_weight;
    out_faded  <= faded;

    if (in_valid) begin
      previous_angle_q <= reference_angle;
      previous_faded_q <= reference_faded;
    end

    if (in_valid && seeded_start) begin
      seed_full <= 20'(signed'(seed_line[26:8]));
      seed_int  <= seed_line[26:10];
    end else if (in_valid && detect) begin
      seed_full <= {{2{reference_step[15]}}, reference_step, 2'b00};
      seed_int  <= 17'(signed'(reference_step));
    end
  end

endmodule
