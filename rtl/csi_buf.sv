// ============================================================================
// csi_buf.sv : ping-pong CSI buffer and correction read issue
// ============================================================================
// Writes each measurement into one of two sets of four SRAMs, two tones a
// word, and reads it back in tone order. Samples meet their phasor 4 stages
// after issue.

module csi_buf (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats in
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [8:0]   beat_k,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_session,
  output logic         set_free,

  // fit of the measurement under analysis
  input  logic         fit_done,
  input  logic [25:0]  fit_intercept,
  input  logic [25:0]  fit_slope,
  output logic [3:0]   fit_session,
  output logic [8:0]   fit_last_k,

  // tone issue, next state of the phasor's first stage
  input  logic         advance,
  output logic         issue_valid,
  output logic         issue_first,
  output logic         issue_last,
  output logic         issue_odd,
  output logic [3:0]   issue_session,
  output logic [25:0]  issue_theta0,
  output logic [25:0]  issue_slope,

  // samples to the correction lanes
  input  logic         sample_valid,
  input  logic         sample_odd,
  output logic [127:0] sample_data
);

  typedef enum logic [1:0] {
    SET_FREE    = 2'd0,
    SET_WRITING = 2'd1,
    SET_FULL    = 2'd2,
    SET_READING = 2'd3
  } set_state_t;

  // Set state and context
  set_state_t  state_q     [2];
  logic [3:0]  session_q   [2];
  logic [8:0]  last_k_q    [2];
  logic [25:0] theta0_q    [2];
  logic [25:0] slope_q     [2];

  logic        write_sel_q;
  logic        analysis_set_q;
  logic        read_sel_q;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic write_set;
  logic write_word_now;

  assign write_set      = beat_first ? write_sel_q : analysis_set_q;
  assign write_word_now = beat_valid & (beat_k[0] | beat_last);
  assign set_free       = (state_q[write_sel_q] == SET_FREE);
  assign fit_session    = session_q[analysis_set_q];
  assign fit_last_k     = last_k_q[analysis_set_q];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_sel_q <= 1'b0;
      analysis_set_q  <= 1'b0;
    end else if (beat_valid & beat_first) begin
      write_sel_q <= ~write_sel_q;
      analysis_set_q  <= write_sel_q;
    end
  end

  // Write data
  // The even tone waits in the low half; the odd tone or, for odd N, a zero
  // upper half completes the word.
  logic [127:0] write_low_q;
  logic [127:0] write_high_q;

  always_ff @(posedge core_clk) begin
    if (beat_valid & ~beat_k[0]) begin
      write_low_q <= beat_data;
    end

    if (beat_valid & beat_k[0]) begin
      write_high_q <= beat_data;
    end else if (beat_valid & beat_last) begin
      write_high_q <= '0;
    end
  end

  logic [255:0] write_word;

  for (genvar c = 0; c < 4; c++) begin : g_write_word
    assign write_word[64*c +: 64] = {write_high_q[32*c +: 32], write_low_q[32*c +: 32]};
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // read_gap_q leaves one empty slot after an even last tone, so two even
  // tones never sit in adjacent stages: the capture register is then always
  // read out before the next word lands in it.
  logic       read_active_q;
  logic [8:0] read_next_q;
  logic       read_gap_q;

  logic       read_start;
  logic [8:0] read_tone;
  logic       read_last;
  logic       read_final_word;

  assign read_start      = ~read_active_q & ~read_gap_q & (state_q[read_sel_q] == SET_FULL);
  assign issue_valid     = advance & (read_active_q | read_start);
  assign read_tone       = read_active_q ? read_next_q : 9'd0;
  assign read_last       = (read_tone == last_k_q[read_sel_q]);
  assign read_final_word = (read_tone[8:1] == last_k_q[read_sel_q][8:1]);

  assign issue_first   = ~read_active_q;
  assign issue_last    = read_last;
  assign issue_odd     = read_tone[0];
  assign issue_session = session_q[read_sel_q];
  assign issue_theta0  = theta0_q[read_sel_q];
  assign issue_slope   = slope_q[read_sel_q];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_gap_q    <= 1'b0;
      read_sel_q  <= 1'b0;
    end else if (advance) begin
      read_gap_q <= issue_valid & read_last & ~read_tone[0];

      if (issue_valid) begin
        read_active_q <= ~read_last;

        if (read_last) begin
          read_sel_q <= ~read_sel_q;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      read_next_q <= read_tone + 9'd1;
    end
  end

  // Issue stage, beside the phasor's theta register
  logic       issued_valid_q;
  logic       issued_set_q;
  logic       issued_even_q;
  logic       issued_final_q;
  logic [7:0] issued_word_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued_valid_q <= 1'b0;
    end else if (advance) begin
      issued_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      issued_set_q   <= read_sel_q;
      issued_even_q  <= ~read_tone[0];
      issued_final_q <= read_final_word;
      issued_word_q  <= read_tone[8:1];
    end
  end

  // ==========================================================================
  // SRAM access registers, one set each
  // ==========================================================================
  // A read waits in ram_read_q and fires on an edge with advance high, the
  // edge at which its tone leaves the phasor's lookup stage.
  logic       ram_write_q [2];
  logic       ram_read_q  [2];
  logic [7:0] ram_addr_q  [2];
  logic       ram_enable  [2];
  logic       read_fire   [2];
  logic       access_final_q;

  for (genvar s = 0; s < 2; s++) begin : g_set_access
    logic write_here;
    logic read_here;

    assign write_here    = write_word_now & (write_set == 1'(s));
    assign read_here     = issued_valid_q & issued_even_q & (issued_set_q == 1'(s));
    assign read_fire[s]  = ram_read_q[s] & advance;
    assign ram_enable[s] = ram_write_q[s] | read_fire[s];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ram_write_q[s] <= 1'b0;
        ram_read_q[s]  <= 1'b0;
      end else begin
        ram_write_q[s] <= write_here;

        if (advance) begin
          ram_read_q[s] <= read_here;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_here) begin
        ram_addr_q[s] <= beat_k[8:1];
      end else if (advance & read_here) begin
        ram_addr_q[s] <= issued_word_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      access_final_q <= issued_final_q;
    end
  end

  // ==========================================================================
  // Set state
  // ==========================================================================
  for (genvar s = 0; s < 2; s++) begin : g_set_state
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state_q[s] <= SET_FREE;
      end else begin
        case (state_q[s])
          SET_FREE: begin
            if (beat_valid & beat_first & (write_sel_q == 1'(s))) begin
              state_q[s] <= SET_WRITING;
            end
          end
          SET_WRITING: begin
            if (fit_done & (analysis_set_q == 1'(s))) begin
              state_q[s] <= SET_FULL;
            end
          end
          SET_FULL: begin
            if (issue_valid & read_start & (read_sel_q == 1'(s))) begin
              state_q[s] <= SET_READING;
            end
          end
          SET_READING: begin
            if (read_fire[s] & access_final_q) begin
              state_q[s] <= SET_FREE;
            end
          end
        endcase
      end
    end

    // Context
    // The phase ramp starts half a unit up, so the phasor takes the rounded
    // phase as the top bits of theta.
    always_ff @(posedge core_clk) begin
      if (beat_valid & beat_first & (write_sel_q == 1'(s))) begin
        session_q[s] <= beat_session;
      end

      if (beat_valid & beat_last & (write_set == 1'(s))) begin
        last_k_q[s] <= beat_k;
      end
    end

    // Line of the set, clocked only on the edge that writes it
    logic        line_clk;
    logic        line_write;
    logic [25:0] line_theta0_q;
    logic [25:0] line_slope_q;

    assign line_write = fit_done & (analysis_set_q == 1'(s));

    clock_gate u_clock_gate (
      .clk_in      (core_clk),
      .enable      (line_write),
      .test_enable (scan_en),
      .clk_out     (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_theta0_q <= fit_intercept + 26'd512;
      line_slope_q  <= fit_slope;
    end

    assign theta0_q[s] = line_theta0_q;
    assign slope_q[s]  = line_slope_q;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================
  logic         set_clk [2];
  logic [255:0] read_word_a;
  logic [255:0] read_word_b;

  for (genvar s = 0; s < 2; s++) begin : g_set_clock
    clock_gate u_clock_gate (
      .clk_in      (core_clk),
      .enable      (ram_enable[s]),
      .test_enable (scan_en),
      .clk_out     (set_clk[s])
    );
  end

  sram_256x64 u_ram_a [3:0] (
    .clk          (set_clk[0]),
    .scan_en      (scan_en),
    .enable       (ram_enable[0]),
    .write_enable (ram_write_q[0]),
    .address      (ram_addr_q[0]),
    .write_data   (write_word),
    .read_data    (read_word_a)
  );

  sram_256x64 u_ram_b [3:0] (
    .clk          (set_clk[1]),
    .scan_en      (scan_en),
    .enable       (ram_enable[1]),
    .write_enable (ram_write_q[1]),
    .address      (ram_addr_q[1]),
    .write_data   (write_word),
    .read_data    (read_word_b)
  );

  // ==========================================================================
  // Read capture and tone select
  // ==========================================================================
  // Read data is valid only in the cycle after the read, so it is captured
  // then whatever advance does, and held until its tones are taken.
  logic         read_done_q;
  logic         capture_set_q;
  logic [255:0] capture_q;
  logic [127:0] high_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_fire[0] | read_fire[1];
    end
  end

  always_ff @(posedge core_clk) begin
    capture_set_q <= read_fire[1];

    if (read_done_q) begin
      capture_q <= capture_set_q ? read_word_b : read_word_a;
    end

    if (advance & sample_valid & ~sample_odd) begin
      for (int c = 0; c < 4; c++) begin
        high_q[32*c +: 32] <= capture_q[64*c+32 +: 32];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_sample
    assign sample_data[32*c +: 32] = sample_odd ? high_q[32*c +: 32] : capture_q[64*c +: 32];
  end

endmodule
