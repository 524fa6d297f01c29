// ============================================================================
// fit_control.sv : fit start, session write and fit record
// ============================================================================
// Starts the solver when every chain's sums are final and, when it is
// done, writes the session, forms the fit record and counts the fit.

module fit_control (
  input  logic         core_clk,
  input  logic         rst_n,

  // tracker seed
  input  logic         seed_valid,
  input  logic         seed_last,
  input  logic         seed_known,
  output logic         fit_seed_known,

  // accumulators and solver
  input  logic [3:0]   acc_done,
  output logic         solve_start,
  input  logic         solve_done,
  input  logic         solve_degenerate,
  input  logic [26:0]  line_slope,
  input  logic [29:0]  line_intercept,

  // measurement context
  input  logic [3:0]   session,
  input  logic [8:0]   last_k,
  input  logic         overlength,
  input  logic         session_valid,
  input  logic         cleared,

  // session write
  output logic         session_write,
  output logic [3:0]   session_write_id,
  output logic [26:0]  session_write_slope,
  output logic [29:0]  session_write_intercept,

  // fit record
  output logic         record_push,
  output logic [63:0]  record_data,

  // events
  output logic         fit_event,
  output logic         degenerate_event
);

  // Seed of the measurement
  // seed_known is valid only with a tone, so its value at the last tone is
  // kept for the solver.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fit_seed_known <= 1'b0;
    end else if (seed_valid & seed_last) begin
      fit_seed_known <= seed_known;
    end
  end

  // Solver start
  // The chains finish together; the sticky flags keep the start correct if
  // one of them ever finishes later.
  logic [3:0] done_seen_q;
  logic       all_done;

  assign all_done    = &(done_seen_q | acc_done);
  assign solve_start = all_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_seen_q <= '0;
    end else if (all_done) begin
      done_seen_q <= '0;
    end else begin
      done_seen_q <= done_seen_q | acc_done;
    end
  end

  // Session write
  // A clear since the first beat wins: the line still serves this
  // measurement's record and correction.
  assign session_write           = solve_done & ~solve_degenerate & ~cleared;
  assign session_write_id        = session;
  assign session_write_slope     = line_slope;
  assign session_write_intercept = line_intercept;

  // Fit record
  logic [9:0] tones;

  assign tones       = 10'(last_k) + 10'd1;
  assign record_push = solve_done;

  assign record_data = {line_intercept[29:8],
                        line_slope[26:2],
                        ~session_valid,
                        overlength,
                        solve_degenerate,
                        tones,
                        session};

  assign fit_event        = solve_done;
  assign degenerate_event = solve_degenerate;

endmodule
