// ============================================================================
// tone_tracker_tb.sv : track_seed and four tone_trackers against the model
// ============================================================================

module tone_tracker_tb;

  logic        core_clk = 1'b0;
  logic        rst_n;

  always #0.5 core_clk = ~core_clk;

  // Stimulus
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [8:0]  in_k;
  logic [63:0] in_angle;
  logic [23:0] in_weight;
  logic [1:0]  ref_chain;
  logic [5:0]  fade_thresh;
  logic        seeded;
  logic [26:0] seed_line;
  logic [2:0]  shift;

  // Seed stage outputs
  logic        seed_valid;
  logic        seed_first;
  logic        seed_last;
  logic [8:0]  seed_k;
  logic [63:0] seed_angle;
  logic [23:0] seed_weight;
  logic [3:0]  seed_faded;
  logic        seed_known;
  logic        seed_load;
  logic [19:0] seed_full;
  logic [16:0] seed_int;

  track_seed u_seed (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_k        (in_k),
    .in_angle    (in_angle),
    .in_weight   (in_weight),
    .ref_chain   (ref_chain),
    .fade_thresh (fade_thresh),
    .seeded      (seeded),
    .seed_line   (seed_line),
    .out_valid   (seed_valid),
    .out_first   (seed_first),
    .out_last    (seed_last),
    .out_k       (seed_k),
    .out_angle   (seed_angle),
    .out_weight  (seed_weight),
    .out_faded   (seed_faded),
    .seed_known  (seed_known),
    .seed_load   (seed_load),
    .seed_full   (seed_full),
    .seed_int    (seed_int)
  );

  // Trackers
  logic               track_valid       [4];
  logic               track_first       [4];
  logic               track_last        [4];
  logic [8:0]         track_k           [4];
  logic [5:0]         track_weight      [4];
  logic signed [27:0] track_phi         [4];
  logic [8:0]         track_start_k     [4];
  logic [15:0]        track_start_angle [4];
  logic               track_started     [4];

  for (genvar c = 0; c < 4; c++) begin : g_chain
    tone_tracker u_tracker (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .in_valid    (seed_valid),
      .in_first    (seed_first),
      .in_last     (seed_last),
      .in_k        (seed_k),
      .in_angle    (seed_angle[16*c +: 16]),
      .in_faded    (seed_faded[c]),
      .in_weight   (seed_weight[6*c +: 6]),
      .seed_known  (seed_known),
      .seed_load   (seed_load),
      .seed_full   (seed_full),
      .seed_int    (seed_int),
      .shift       (shift),
      .out_valid   (track_valid[c]),
      .out_first   (track_first[c]),
      .out_last    (track_last[c]),
      .out_k       (track_k[c]),
      .out_weight  (track_weight[c]),
      .out_phi     (track_phi[c]),
      .start_k     (track_start_k[c]),
      .start_angle (track_start_angle[c]),
      .started     (track_started[c])
    );
  end

  // Expected values, one entry per tone
  typedef struct packed {
    logic [8:0]         k;
    logic               first;
    logic               last;
    logic               seed_known;
    logic [16:0]        seed_int;
    logic [3:0]         faded;
    logic [3:0][5:0]    weight;
    logic [3:0]         check_phi;
    logic [3:0][27:0]   phi;
    logic               check_start;
    logic [3:0]         started;
    logic [3:0][8:0]    start_k;
    logic [3:0][15:0]   start_angle;
  } tone_t;

  tone_t expected [$];
  tone_t entry;

  task automatic load_expected(input string path);
    int          file;
    string       line;
    logic [8:0]  k;
    logic        first;
    logic        last;
    logic        known;
    logic [16:0] seed;
    logic [3:0]  faded;
    logic [5:0]  weight [4];
    logic [3:0]  check_phi;
    logic [27:0] phi [4];
    logic        check_start;
    logic [3:0]  started;
    logic [8:0]  start_k [4];
    logic [15:0] start_angle [4];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == 8'h23) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  k, first, last, known, seed, faded, weight[0], weight[1], weight[2],
                  weight[3], check_phi, phi[0], phi[1], phi[2], phi[3], check_start,
                  started, start_k[0], start_k[1], start_k[2], start_k[3],
                  start_angle[0], start_angle[1], start_angle[2], start_angle[3]) != 25) begin
        $fatal(1, "bad expected line: %s", line);
      end
      entry.k           = k;
      entry.first       = first;
      entry.last        = last;
      entry.seed_known  = known;
      entry.seed_int    = seed;
      entry.faded       = faded;
      entry.check_phi   = check_phi;
      entry.check_start = check_start;
      entry.started     = started;
      for (int c = 0; c < 4; c++) begin
        entry.weight[c]      = weight[c];
        entry.phi[c]         = phi[c];
        entry.start_k[c]     = start_k[c];
        entry.start_angle[c] = start_angle[c];
      end
      expected.push_back(entry);
    end
    $fclose(file);
  endtask

  // Checks
  int cycle;
  int errors;
  int seed_checked;
  int track_checked;

  task automatic report_error(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_seed_stage();
    tone_t want;
    if (seed_checked >= expected.size()) begin
      report_error("seed stage output beyond the expected tones");
      return;
    end
    want = expected[seed_checked];
    if (seed_k !== want.k || seed_first !== want.first || seed_last !== want.last) begin
      report_error($sformatf("seed stage tone k %0d, expected %0d", seed_k, want.k));
    end
    if (seed_faded !== want.faded) begin
      report_error($sformatf("k %0d faded %b, expected %b", want.k, seed_faded, want.faded));
    end
    if (seed_known !== want.seed_known) begin
      report_error($sformatf("k %0d seed_known %b, expected %b", want.k, seed_known,
                             want.seed_known));
    end else if (want.seed_known && seed_int !== want.seed_int) begin
      report_error($sformatf("k %0d seed_int %h, expected %h", want.k, seed_int,
                             want.seed_int));
    end
    seed_checked++;
  endtask

  task automatic check_trackers();
    tone_t want;
    if (track_checked >= expected.size()) begin
      report_error("tracker output beyond the expected tones");
      return;
    end
    want = expected[track_checked];
    for (int c = 0; c < 4; c++) begin
      if (track_k[c] !== want.k || track_first[c] !== want.first
          || track_last[c] !== want.last) begin
        report_error($sformatf("chain %0d tone k %0d, expected %0d", c, track_k[c], want.k));
      end
      if (track_weight[c] !== want.weight[c]) begin
        report_error($sformatf("chain %0d k %0d weight %0d, expected %0d", c, want.k,
                               track_weight[c], want.weight[c]));
      end
      if (want.check_phi[c] && track_phi[c] !== want.phi[c]) begin
        report_error($sformatf("chain %0d k %0d phi %h, expected %h", c, want.k,
                               track_phi[c], want.phi[c]));
      end
      if (want.check_start) begin
        if (track_started[c] !== want.started[c]) begin
          report_error($sformatf("chain %0d started %b, expected %b", c, track_started[c],
                                 want.started[c]));
        end else if (want.started[c] && (track_start_k[c] !== want.start_k[c]
                     || track_start_angle[c] !== want.start_angle[c])) begin
          report_error($sformatf("chain %0d start k %0d angle %h, expected %0d %h", c,
                                 track_start_k[c], track_start_angle[c], want.start_k[c],
                                 want.start_angle[c]));
        end
      end
    end
    track_checked++;
  endtask

  // Main loop
  string dir;
  string line;
  int    file;
  logic  valid_history [3];
  logic  stim_valid;
  logic  stim_first;
  logic  stim_last;
  logic [8:0]  stim_k;
  logic [63:0] stim_angle;
  logic [23:0] stim_weight;
  logic [1:0]  stim_ref;
  logic [5:0]  stim_thresh;
  logic        stim_seeded;
  logic [26:0] stim_seed_line;
  logic [2:0]  stim_shift;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "missing +vectors=DIR");
    end
    load_expected({dir, "/expected.txt"});
    file = $fopen({dir, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open stimulus");
    end

    // Reset
    rst_n       = 1'b0;
    in_valid    = 1'b0;
    in_first    = 1'b0;
    in_last     = 1'b0;
    in_k        = '0;
    in_angle    = '0;
    in_weight   = '0;
    ref_chain   = '0;
    fade_thresh = '0;
    seeded      = 1'b0;
    seed_line   = '0;
    shift       = 3'd2;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    valid_history = '{default: 1'b0};

    cycle         = 0;
    errors        = 0;
    seed_checked  = 0;
    track_checked = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == 8'h23) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", stim_valid, stim_first,
                  stim_last, stim_k, stim_angle, stim_weight, stim_ref, stim_thresh,
                  stim_seeded, stim_seed_line, stim_shift) != 11) begin
        $fatal(1, "bad stimulus line: %s", line);
      end

      @(negedge core_clk);

      // Latency: seed stage 1 cycle, trackers 2 more
      if (seed_valid !== valid_history[0]) begin
        report_error("seed stage valid out of step");
      end
      for (int c = 0; c < 4; c++) begin
        if (track_valid[c] !== valid_history[2]) begin
          report_error($sformatf("chain %0d valid out of step", c));
        end
      end
      if (seed_valid) begin
        check_seed_stage();
      end
      if (track_valid[0]) begin
        check_trackers();
      end

      valid_history[2] = valid_history[1];
      valid_history[1] = valid_history[0];
      valid_history[0] = stim_valid;
      in_valid    = stim_valid;
      in_first    = stim_first;
      in_last     = stim_last;
      in_k        = stim_k;
      in_angle    = stim_angle;
      in_weight   = stim_weight;
      ref_chain   = stim_ref;
      fade_thresh = stim_thresh;
      seeded      = stim_seeded;
      seed_line   = stim_seed_line;
      shift       = stim_shift;
      cycle++;
    end
    $fclose(file);

    if (track_checked != expected.size()) begin
      report_error($sformatf("%0d tones out of %0d", track_checked, expected.size()));
    end
    $display("tone_tracker: %0d cycles, %0d tones, %0d errors", cycle, track_checked, errors);
    if (errors != 0 || track_checked == 0) begin
      $fatal(1, "UNIT FAIL");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
