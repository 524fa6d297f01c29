// ============================================================================
// gated_banks_tb.sv : clock-gated register banks against cycle models
// ============================================================================

module gated_banks_tb;

  logic core_clk = 1'b0;
  logic rst_n;
  logic scan_en;

  always #0.5 core_clk = ~core_clk;

  // ==========================================================================
  // Devices
  // ==========================================================================

  // Session state
  logic [3:0]         rd_session;
  logic               rd_valid;
  logic signed [26:0] rd_slope;
  logic [29:0]        rd_intercept;
  logic               wr_en;
  logic [3:0]         wr_session;
  logic signed [26:0] wr_slope;
  logic [29:0]        wr_intercept;
  logic               clear;
  logic [3:0]         csr_session;
  logic               csr_valid;
  logic signed [26:0] csr_slope;
  logic [29:0]        csr_intercept;

  session_state u_sessions (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_session    (rd_session),
    .rd_valid      (rd_valid),
    .rd_slope      (rd_slope),
    .rd_intercept  (rd_intercept),
    .wr_en         (wr_en),
    .wr_session    (wr_session),
    .wr_slope      (wr_slope),
    .wr_intercept  (wr_intercept),
    .clear         (clear),
    .csr_session   (csr_session),
    .csr_valid     (csr_valid),
    .csr_slope     (csr_slope),
    .csr_intercept (csr_intercept)
  );

  // Event counters
  logic        fit_event;
  logic        degenerate_event;
  logic        overlength_event;
  logic [31:0] meas_count;
  logic [31:0] degenerate_count;
  logic [31:0] overlength_count;

  event_counters u_counters (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fit_event        (fit_event),
    .degenerate_event (degenerate_event),
    .overlength_event (overlength_event),
    .meas_count       (meas_count),
    .degenerate_count (degenerate_count),
    .overlength_count (overlength_count)
  );

  // Record FIFO with the gated tail
  logic        port_rst_n;
  logic        push;
  logic [63:0] push_data;
  logic [1:0]  fifo_count;
  logic        full_next;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready;

  stream_fifo #(
    .WIDTH     (64),
    .TAIL_GATE (1'b1)
  ) u_record_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .count      (fifo_count),
    .full_next  (full_next),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // Tone tracker
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [8:0]         in_k;
  logic [15:0]        in_angle;
  logic               in_faded;
  logic [5:0]         in_weight;
  logic               seed_known;
  logic               seed_load;
  logic [19:0]        seed_full;
  logic [16:0]        seed_int;
  logic [2:0]         shift;
  logic               track_valid;
  logic               track_first;
  logic               track_last;
  logic [8:0]         track_k;
  logic [5:0]         track_weight;
  logic signed [27:0] track_phi;
  logic [8:0]         start_k;
  logic [15:0]        start_angle;
  logic               started;

  tone_tracker u_tracker (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_k        (in_k),
    .in_angle    (in_angle),
    .in_faded    (in_faded),
    .in_weight   (in_weight),
    .seed_known  (seed_known),
    .seed_load   (seed_load),
    .seed_full   (seed_full),
    .seed_int    (seed_int),
    .shift       (shift),
    .out_valid   (track_valid),
    .out_first   (track_first),
    .out_last    (track_last),
    .out_k       (track_k),
    .out_weight  (track_weight),
    .out_phi     (track_phi),
    .start_k     (start_k),
    .start_angle (start_angle),
    .started     (started)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================
  int cycle;
  int checks;
  int errors;
  bit corrupt;

  task automatic expect_equal(input logic [63:0] got, input logic [63:0] want,
                              input string what, input int index);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 10 && index < 0) begin
        $display("ERROR cycle %0d: %s is %0h, expected %0h", cycle, what, got, want);
      end else if (errors <= 10) begin
        $display("ERROR cycle %0d: %s %0d is %0h, expected %0h", cycle, what, index, got, want);
      end
    end
  endtask

  function automatic logic chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // ==========================================================================
  // Session state
  // ==========================================================================
  // A line written on a reset edge is taken from the device on the next
  // cycle, because the lines have no reset and a write during reset is not
  // specified. From then on the line must hold until its next write.
  logic               model_valid     [16];
  logic signed [26:0] model_slope     [16];
  logic [29:0]        model_intercept [16];
  logic               line_known      [16];

  task automatic check_sessions();
    int other;
    for (int i = 0; i < 16; i++) begin
      other       = 15 - i;
      rd_session  = 4'(i);
      csr_session = 4'(other);
      #0.01;
      expect_equal(64'(rd_valid), 64'(model_valid[i]), "rd_valid of session", i);
      expect_equal(64'(csr_valid), 64'(model_valid[other]), "csr_valid of session", other);
      if (line_known[i]) begin
        expect_equal(64'(rd_slope), 64'(model_slope[i]), "rd_slope of session", i);
        expect_equal(64'(rd_intercept), 64'(model_intercept[i]), "rd_intercept of session", i);
      end
      if (line_known[other]) begin
        expect_equal(64'(csr_slope), 64'(model_slope[other]), "csr_slope of session", other);
        expect_equal(64'(csr_intercept), 64'(model_intercept[other]),
                     "csr_intercept of session", other);
      end
    end
  endtask

  task automatic adopt_lines();
    for (int i = 0; i < 16; i++) begin
      if (!line_known[i]) begin
        csr_session = 4'(i);
        #0.01;
        model_slope[i]     = csr_slope;
        model_intercept[i] = csr_intercept;
        line_known[i]      = 1'b1;
      end
    end
  endtask

  task automatic session_cycle(input logic reset, input logic clear_in, input logic write,
                               input logic [3:0] session, input logic scan);
    rst_n        = ~reset;
    clear        = clear_in;
    wr_en        = write;
    wr_session   = session;
    wr_slope     = 27'($urandom);
    wr_intercept = 30'($urandom);
    scan_en      = scan;

    @(posedge core_clk);
    if (scan) begin
      for (int i = 0; i < 16; i++) begin
        model_slope[i]     = wr_slope;
        model_intercept[i] = wr_intercept;
        line_known[i]      = 1'b1;
      end
    end else if (write && !clear_in) begin
      if (reset) begin
        line_known[session] = 1'b0;
      end else begin
        model_slope[session]     = wr_slope;
        model_intercept[session] = wr_intercept;
        line_known[session]      = 1'b1;
      end
    end
    if (reset || clear_in) begin
      model_valid = '{default: 1'b0};
    end else if (write) begin
      model_valid[session] = 1'b1;
    end

    @(negedge core_clk);
    cycle++;
    if (reset) begin
      adopt_lines();
    end
    check_sessions();
  endtask

  // Reset with a live write bus
  // The last reset edge always carries a write, then the bus keeps changing
  // with wr_en low for four cycles after release.
  task automatic session_reset(input int edges);
    for (int i = 0; i < edges; i++) begin
      if (i == edges - 1) begin
        session_cycle(1'b1, 1'b0, 1'b1, 4'($urandom), 1'b0);
      end else begin
        session_cycle(1'b1, chance(25), chance(75), 4'($urandom), 1'b0);
      end
    end
    repeat (4) session_cycle(1'b0, 1'b0, 1'b0, 4'($urandom), 1'b0);
  endtask

  task automatic run_sessions();
    int first_cycle = cycle;
    int first_check = checks;
    int session_order [16];

    line_known = '{default: 1'b0};

    // Reset release
    session_reset(5);

    // Every entry in order, then shuffled
    for (int i = 0; i < 16; i++) begin
      session_cycle(1'b0, 1'b0, 1'b1, 4'(i), 1'b0);
    end
    foreach (session_order[i]) begin
      session_order[i] = i;
    end
    session_order.shuffle();
    foreach (session_order[i]) begin
      session_cycle(1'b0, 1'b0, 1'b1, 4'(session_order[i]), 1'b0);
    end
    repeat (3) session_cycle(1'b0, 1'b0, 1'b0, 4'($urandom), 1'b0);

    // Clear against a write
    session_cycle(1'b0, 1'b1, 1'b1, 4'd9, 1'b0);
    session_cycle(1'b0, 1'b0, 1'b1, 4'd3, 1'b0);
    session_cycle(1'b0, 1'b1, 1'b1, 4'd3, 1'b0);
    session_cycle(1'b0, 1'b1, 1'b0, 4'd3, 1'b0);
    repeat (2) session_cycle(1'b0, 1'b0, 1'b0, 4'($urandom), 1'b0);

    // Random traffic
    for (int i = 0; i < 3000; i++) begin
      if (chance(2)) begin
        session_reset($urandom_range(6, 1));
      end else begin
        session_cycle(1'b0, chance(4), chance(50), 4'($urandom), 1'b0);
      end
    end

    // Scan shift
    // With scan_en high every entry gate is open, so each line loads the bus.
    session_cycle(1'b0, 1'b0, 1'b1, 4'd6, 1'b0);
    repeat (2) session_cycle(1'b0, 1'b0, 1'b0, 4'($urandom), 1'b1);
    repeat (3) session_cycle(1'b0, 1'b0, 1'b0, 4'($urandom), 1'b0);

    $display("session_state  : %6d cycles %8d checks", cycle - first_cycle, checks - first_check);
  endtask

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [31:0] model_meas;
  logic [31:0] model_degenerate;
  logic [31:0] model_overlength;
  logic        counts_known;

  task automatic check_counts();
    expect_equal(64'(meas_count), 64'(model_meas), "meas_count", -1);
    expect_equal(64'(degenerate_count), 64'(model_degenerate), "degenerate_count", -1);
    expect_equal(64'(overlength_count), 64'(model_overlength), "overlength_count", -1);
  endtask

  task automatic counter_cycle(input logic reset, input logic fit, input logic degenerate,
                               input logic overlength, input logic scan);
    rst_n            = ~reset;
    fit_event        = fit;
    degenerate_event = degenerate;
    overlength_event = overlength;
    scan_en          = scan;

    @(posedge core_clk);
    if (reset) begin
      model_meas       = '0;
      model_degenerate = '0;
      model_overlength = '0;
      counts_known     = 1'b1;
    end else if (scan) begin
      model_meas       = model_meas + 32'd1;
      model_degenerate = model_degenerate + 32'd1;
      model_overlength = model_overlength + 32'd1;
    end else begin
      model_meas       = model_meas + 32'(fit);
      model_degenerate = model_degenerate + 32'(fit & degenerate);
      model_overlength = model_overlength + 32'(overlength);
    end

    @(negedge core_clk);
    cycle++;
    if (counts_known) begin
      check_counts();
    end
  endtask

  task automatic counter_reset(input int edges);
    for (int i = 0; i < edges; i++) begin
      counter_cycle(1'b1, chance(50), chance(50), chance(50), 1'b0);
    end
  endtask

  task automatic run_counters();
    int first_cycle = cycle;
    int first_check = checks;

    counts_known = 1'b0;

    // Reset, then quiet
    counter_reset(5);

    // Corrupted expectation
    if (corrupt) begin
      model_meas = 32'd1;
      check_counts();
    end
    repeat (4) counter_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    // Every event in the first cycle after reset
    counter_reset(3);
    counter_cycle(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    repeat (3) counter_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    // Events on every edge of a long reset
    for (int i = 0; i < 6; i++) begin
      counter_cycle(1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
    end
    repeat (3) counter_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    // Random events
    for (int i = 0; i < 3000; i++) begin
      if (chance(2)) begin
        counter_reset($urandom_range(6, 1));
        counter_cycle(1'b0, chance(50), chance(50), chance(50), 1'b0);
      end else begin
        counter_cycle(1'b0, chance(30), chance(50), chance(20), 1'b0);
      end
    end

    // Scan shift
    // Each counter's D is its increment, so an open gate adds one per edge.
    repeat (3) counter_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    repeat (3) counter_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    $display("event_counters : %6d cycles %8d checks", cycle - first_cycle, checks - first_check);
  endtask

  // ==========================================================================
  // Record FIFO
  // ==========================================================================
  logic [63:0] fifo_model [$];
  logic        fifo_known;

  task automatic fifo_cycle(input logic reset, input logic port_reset, input logic push_in,
                            input logic ready, input logic scan);
    logic pop;
    int   size_next;

    rst_n      = ~reset;
    port_rst_n = ~port_reset;
    push       = push_in;
    push_data  = {$urandom, $urandom};
    out_ready  = ready;
    scan_en    = scan;

    #0.01;
    pop       = (fifo_model.size() != 0) && ready;
    size_next = fifo_model.size() - int'(pop) + int'(push_in);
    if (fifo_known) begin
      expect_equal(64'(full_next), 64'(size_next >= 2), "full_next", -1);
    end

    @(posedge core_clk);
    if (reset || port_reset) begin
      fifo_model.delete();
      fifo_known = 1'b1;
    end else begin
      if (pop) begin
        void'(fifo_model.pop_front());
      end
      if (push_in) begin
        fifo_model.push_back(push_data);
      end
      if (scan && fifo_model.size() == 2) begin
        fifo_model[1] = push_data;
      end
    end

    @(negedge core_clk);
    cycle++;
    if (fifo_known) begin
      expect_equal(64'(out_valid), 64'(fifo_model.size() != 0), "out_valid", -1);
      expect_equal(64'(fifo_count), 64'(fifo_model.size()), "count", -1);
      if (fifo_model.size() != 0) begin
        expect_equal(out_data, fifo_model[0], "out_data", -1);
      end
    end
  endtask

  // Push only where the FIFO has room after this cycle's pop
  function automatic logic push_allowed(input logic ready);
    return fifo_model.size() < 2 || ready;
  endfunction

  task automatic run_fifo();
    int   first_cycle = cycle;
    int   first_check = checks;
    logic ready;

    fifo_known = 1'b0;

    // Reset, with pushes
    repeat (3) fifo_cycle(1'b1, 1'b0, chance(50), chance(50), 1'b0);

    // Fill, then drain against pushes
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);

    // Random traffic, with both resets
    for (int i = 0; i < 3000; i++) begin
      ready = chance(50);
      if (chance(1)) begin
        repeat ($urandom_range(3, 1)) fifo_cycle(1'b1, 1'b0, chance(50), chance(50), 1'b0);
      end else if (chance(1)) begin
        repeat ($urandom_range(3, 1)) fifo_cycle(1'b0, 1'b1, chance(50), chance(50), 1'b0);
      end else begin
        fifo_cycle(1'b0, 1'b0, chance(60) && push_allowed(ready), ready, 1'b0);
      end
    end

    // Scan shift
    // A full FIFO held still for one scan edge: the tail loads the bus.
    repeat (3) fifo_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    fifo_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    repeat (3) fifo_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);

    $display("stream_fifo    : %6d cycles %8d checks", cycle - first_cycle, checks - first_check);
  endtask

  // ==========================================================================
  // Tone tracker start
  // ==========================================================================
  logic        model_started;
  logic [8:0]  model_start_k;
  logic [15:0] model_start_angle;
  logic        started_known;
  logic        start_known;

  task automatic tracker_cycle(input logic reset, input logic valid, input logic first,
                               input logic faded, input logic known, input logic scan);
    logic started_before;
    logic start_now;

    rst_n      = ~reset;
    in_valid   = valid;
    in_first   = first;
    in_last    = 1'($urandom);
    in_k       = 9'($urandom);
    in_angle   = 16'($urandom);
    in_faded   = faded;
    in_weight  = 6'($urandom);
    seed_known = known;
    seed_load  = 1'($urandom);
    seed_full  = 20'($urandom);
    seed_int   = 17'($urandom);
    scan_en    = scan;

    @(posedge core_clk);
    started_before = model_started & ~first;
    start_now      = valid & known & ~started_before & ~faded;
    if (scan || start_now) begin
      model_start_k     = in_k;
      model_start_angle = in_angle;
      start_known       = 1'b1;
    end
    if (reset) begin
      model_started = 1'b0;
      started_known = 1'b1;
    end else if (valid) begin
      model_started = started_before | start_now;
    end

    @(negedge core_clk);
    cycle++;
    if (started_known) begin
      expect_equal(64'(started), 64'(model_started), "started", -1);
    end
    if (start_known) begin
      expect_equal(64'(start_k), 64'(model_start_k), "start_k", -1);
      expect_equal(64'(start_angle), 64'(model_start_angle), "start_angle", -1);
    end
  endtask

  task automatic run_tracker();
    int first_cycle = cycle;
    int first_check = checks;

    started_known = 1'b0;
    start_known   = 1'b0;
    shift         = 3'd3;

    // Reset, no tones
    repeat (3) tracker_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    // Random tones
    for (int i = 0; i < 3000; i++) begin
      tracker_cycle(chance(1), chance(80), chance(8), chance(25), chance(70), 1'b0);
    end

    // Scan shift
    repeat (2) tracker_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    repeat (3) tracker_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    $display("tone_tracker   : %6d cycles %8d checks", cycle - first_cycle, checks - first_check);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    corrupt = $test$plusargs("corrupt");
    cycle   = 0;
    checks  = 0;
    errors  = 0;

    rst_n            = 1'b0;
    scan_en          = 1'b0;
    rd_session       = '0;
    wr_en            = 1'b0;
    wr_session       = '0;
    wr_slope         = '0;
    wr_intercept     = '0;
    clear            = 1'b0;
    csr_session      = '0;
    fit_event        = 1'b0;
    degenerate_event = 1'b0;
    overlength_event = 1'b0;
    port_rst_n       = 1'b1;
    push             = 1'b0;
    push_data        = '0;
    out_ready        = 1'b0;
    in_valid         = 1'b0;
    in_first         = 1'b0;
    in_last          = 1'b0;
    in_k             = '0;
    in_angle         = '0;
    in_faded         = 1'b0;
    in_weight        = '0;
    seed_known       = 1'b0;
    seed_load        = 1'b0;
    seed_full        = '0;
    seed_int         = '0;
    shift            = 3'd2;
    @(negedge core_clk);

    run_sessions();
    run_counters();
    run_fifo();
    run_tracker();

    $display("gated_banks: %0d cycles, %0d checks, %0d errors", cycle, checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "UNIT FAIL");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
