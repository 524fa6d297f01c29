// ============================================================================
// uhuru_sync.sv : phase-coherent CSI synchronizer top level
// ============================================================================
// Fits a phase line to each measurement and removes it from all four chains.
// Latency from the last tone in to the first corrected tone out: 65 cycles.

module uhuru_sync #(
  parameter int PHASOR_W = 12
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         rst_n,

  // CSI in
  input  logic [127:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // corrected CSI out
  output logic [127:0] m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // fit record out
  output logic [63:0]  m_fit_tdata,
  output logic         m_fit_tvalid,
  input  logic         m_fit_tready,

  // control and status
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANE_TAG_W = 11;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic axi_rst_n;

  reset_stage u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_stage u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (axi_rst_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        enable;
  logic [1:0]  ref_chain;
  logic [2:0]  track_shift;
  logic [5:0]  fade_thresh;
  logic [3:0]  weight_shift;
  logic        clear_toggle;
  logic [3:0]  session_sel;
  logic [31:0] meas_count;
  logic [31:0] overlength_count;
  logic [31:0] degenerate_count;
  logic        csr_session_valid;
  logic [26:0] csr_session_slope;
  logic [29:0] csr_session_intercept;

  csr u_csr (
    .axi_clk           (axi_clk),
    .rst_n             (axi_rst_n),
    .port_rst_n        (rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .enable            (enable),
    .ref_chain         (ref_chain),
    .track_shift       (track_shift),
    .fade_thresh       (fade_thresh),
    .weight_shift      (weight_shift),
    .clear_toggle      (clear_toggle),
    .session_sel       (session_sel),
    .meas_count        (meas_count),
    .overlength_count  (overlength_count),
    .degenerate_count  (degenerate_count),
    .session_valid     (csr_session_valid),
    .session_slope     (csr_session_slope),
    .session_intercept (csr_session_intercept)
  );

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic         set_free;
  logic         record_room;
  logic         solve_done;
  logic [3:0]   session_rd;
  logic         session_valid;
  logic [26:0]  session_slope;
  logic [29:0]  session_intercept;
  logic         session_clear;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [8:0]   beat_k;
  logic [127:0] beat_data;
  logic [3:0]   beat_session;
  logic [3:0]   beat_weight_shift;
  logic         overlength_event;
  logic [1:0]   context_ref_chain;
  logic [2:0]   context_track_shift;
  logic [5:0]   context_fade_thresh;
  logic         context_session_valid;
  logic [26:0]  context_session_slope;
  logic [29:0]  context_session_intercept;
  logic         context_overlength;
  logic         context_cleared;

  csi_in u_csi_in (
    .core_clk                  (core_clk),
    .rst_n                     (core_rst_n),
    .port_rst_n                (rst_n),
    .scan_en                   (scan_en),
    .s_axis_tdata              (s_axis_tdata),
    .s_axis_tuser              (s_axis_tuser),
    .s_axis_tlast              (s_axis_tlast),
    .s_axis_tvalid             (s_axis_tvalid),
    .s_axis_tready             (s_axis_tready),
    .enable                    (enable),
    .set_free                  (set_free),
    .record_room               (record_room),
    .fit_done                  (solve_done),
    .ref_chain_setting         (ref_chain),
    .track_shift_setting       (track_shift),
    .fade_thresh_setting       (fade_thresh),
    .weight_shift_setting      (weight_shift),
    .clear_toggle              (clear_toggle),
    .session_rd                (session_rd),
    .session_valid             (session_valid),
    .session_slope             (session_slope),
    .session_intercept         (session_intercept),
    .session_clear             (session_clear),
    .beat_valid                (beat_valid),
    .beat_first                (beat_first),
    .beat_last                 (beat_last),
    .beat_k                    (beat_k),
    .beat_data                 (beat_data),
    .beat_session              (beat_session),
    .beat_weight_shift         (beat_weight_shift),
    .overlength_event          (overlength_event),
    .context_ref_chain         (context_ref_chain),
    .context_track_shift       (context_track_shift),
    .context_fade_thresh       (context_fade_thresh),
    .context_session_valid     (context_session_valid),
    .context_session_slope     (context_session_slope),
    .context_session_intercept (context_session_intercept),
    .context_overlength        (context_overlength),
    .context_cleared           (context_cleared)
  );

  // ==========================================================================
  // Angle lanes
  // ==========================================================================
  logic [63:0]              beat_i;
  logic [63:0]              beat_q;
  logic [3:0]               angle_valid;
  logic [63:0]              angle;
  logic [23:0]              angle_weight;
  logic [4*LANE_TAG_W-1:0]  angle_tag;

  for (genvar c = 0; c < 4; c++) begin : g_chain_split
    assign beat_i[16*c +: 16] = beat_data[32*c +: 16];
    assign beat_q[16*c +: 16] = beat_data[32*c+16 +: 16];
  end

  // Only lane 0's tag is read (the tracker seed takes it with angle_valid[0]),
  // so lanes 1 to 3 carry no tag pipeline.
  for (genvar c = 0; c < 4; c++) begin : g_angle
    angle_lane #(
      .TAG_W  (LANE_TAG_W),
      .TAG_EN (c == 0)
    ) u_angle (
      .core_clk        (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .in_valid        (beat_valid),
      .in_i            (beat_i[16*c +: 16]),
      .in_q            (beat_q[16*c +: 16]),
      .in_weight_shift (beat_weight_shift),
      .in_tag          ({beat_first, beat_last, beat_k}),
      .out_valid       (angle_valid[c]),
      .out_angle       (angle[16*c +: 16]),
      .out_weight      (angle_weight[6*c +: 6]),
      .out_tag         (angle_tag[LANE_TAG_W*c +: LANE_TAG_W])
    );
  end

  // ==========================================================================
  // Tracker seed and trackers
  // ==========================================================================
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
    .rst_n       (core_rst_n),
    .in_valid    (angle_valid[0]),
    .in_first    (angle_tag[10]),
    .in_last     (angle_tag[9]),
    .in_k        (angle_tag[8:0]),
    .in_angle    (angle),
    .in_weight   (angle_weight),
    .ref_chain   (context_ref_chain),
    .fade_thresh (context_fade_thresh),
    .seeded      (context_session_valid),
    .seed_line   (context_session_slope),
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

  logic [3:0]   track_valid;
  logic [3:0]   track_first;
  logic [3:0]   track_last;
  logic [35:0]  track_k;
  logic [23:0]  track_weight;
  logic [111:0] track_phi;
  logic [35:0]  start_k;
  logic [63:0]  start_angle;

  tone_tracker u_track [3:0] (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (seed_valid),
    .in_first    (seed_first),
    .in_last     (seed_last),
    .in_k        (seed_k),
    .in_angle    (seed_angle),
    .in_faded    (seed_faded),
    .in_weight   (seed_weight),
    .seed_known  (seed_known),
    .seed_load   (seed_load),
    .seed_full   (seed_full),
    .seed_int    (seed_int),
    .shift       (context_track_shift),
    .out_valid   (track_valid),
    .out_first   (track_first),
    .out_last    (track_last),
    .out_k       (track_k),
    .out_weight  (track_weight),
    .out_phi     (track_phi),
    .start_k     (start_k),
    .start_angle (start_angle),
    .started     ()
  );

  // ==========================================================================
  // Fit
  // ==========================================================================
  logic [3:0]   acc_done;
  logic [59:0]  acc_s0;
  logic [91:0]  acc_s1;
  logic [171:0] acc_p0;
  logic [187:0] acc_d;
  logic [271:0] acc_nc;

  fit_acc u_acc [3:0] (
    .core_clk  (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (track_valid),
    .in_first  (track_first),
    .in_last   (track_last),
    .in_k      (track_k),
    .in_weight (track_weight),
    .in_phi    (track_phi),
    .done      (acc_done),
    .s0        (acc_s0),
    .s1        (acc_s1),
    .p0        (acc_p0),
    .d         (acc_d),
    .nc        (acc_nc)
  );

  logic        fit_seed_known;
  logic        solve_start;
  logic        solve_degenerate;
  logic [26:0] line_slope;
  logic [29:0] line_intercept;

  fit_solve u_solve (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (solve_start),
    .s0             (acc_s0),
    .s1             (acc_s1),
    .p0             (acc_p0),
    .d              (acc_d),
    .nc             (acc_nc),
    .start_k        (start_k),
    .start_angle    (start_angle),
    .ref_chain      (context_ref_chain),
    .seed_known     (fit_seed_known),
    .seed_int       (seed_int),
    .prev_valid     (context_session_valid),
    .prev_slope     (context_session_slope),
    .prev_intercept (context_session_intercept),
    .done           (solve_done),
    .degenerate     (solve_degenerate),
    .line_slope     (line_slope),
    .line_intercept (line_intercept)
  );

  logic [3:0]  fit_session;
  logic [8:0]  fit_last_k;
  logic        session_write;
  logic [3:0]  session_write_id;
  logic [26:0] session_write_slope;
  logic [29:0] session_write_intercept;
  logic        record_push;
  logic [63:0] record_data;
  logic        fit_event;
  logic        degenerate_event;

  fit_control u_fit_control (
    .core_clk                (core_clk),
    .rst_n                   (core_rst_n),
    .seed_valid              (seed_valid),
    .seed_last               (seed_last),
    .seed_known              (seed_known),
    .fit_seed_known          (fit_seed_known),
    .acc_done                (acc_done),
    .solve_start             (solve_start),
    .solve_done              (solve_done),
    .solve_degenerate        (solve_degenerate),
    .line_slope              (line_slope),
    .line_intercept          (line_intercept),
    .session                 (fit_session),
    .last_k                  (fit_last_k),
    .overlength              (context_overlength),
    .session_valid           (context_session_valid),
    .cleared                 (context_cleared),
    .session_write           (session_write),
    .session_write_id        (session_write_id),
    .session_write_slope     (session_write_slope),
    .session_write_intercept (session_write_intercept),
    .record_push             (record_push),
    .record_data             (record_data),
    .fit_event               (fit_event),
    .degenerate_event        (degenerate_event)
  );

  session_state u_sessions (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd_session    (session_rd),
    .rd_valid      (session_valid),
    .rd_slope      (session_slope),
    .rd_intercept  (session_intercept),
    .wr_en         (session_write),
    .wr_session    (session_write_id),
    .wr_slope      (session_write_slope),
    .wr_intercept  (session_write_intercept),
    .clear         (session_clear),
    .csr_session   (session_sel),
    .csr_valid     (csr_session_valid),
    .csr_slope     (csr_session_slope),
    .csr_intercept (csr_session_intercept)
  );

  event_counters u_counters (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fit_event        (fit_event),
    .degenerate_event (degenerate_event),
    .overlength_event (overlength_event),
    .meas_count       (meas_count),
    .degenerate_count (degenerate_count),
    .overlength_count (overlength_count)
  );

  // ==========================================================================
  // Buffer
  // ==========================================================================
  logic         advance;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;
  logic         issue_odd;
  logic [3:0]   issue_session;
  logic [25:0]  issue_theta0;
  logic [25:0]  issue_slope;
  logic         phasor_valid;
  logic [5:0]   phasor_tag;
  logic [127:0] sample_data;

  csi_buf u_buf (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_k        (beat_k),
    .beat_data     (beat_data),
    .beat_session  (beat_session),
    .set_free      (set_free),
    .fit_done      (solve_done),
    .fit_intercept (line_intercept[25:0]),
    .fit_slope     (line_slope[25:0]),
    .fit_session   (fit_session),
    .fit_last_k    (fit_last_k),
    .advance       (advance),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_odd     (issue_odd),
    .issue_session (issue_session),
    .issue_theta0  (issue_theta0),
    .issue_slope   (issue_slope),
    .sample_valid  (phasor_valid),
    .sample_odd    (phasor_tag[0]),
    .sample_data   (sample_data)
  );

  // ==========================================================================
  // Correction
  // ==========================================================================
  logic signed [PHASOR_W-1:0] phasor_cos;
  logic signed [PHASOR_W-1:0] phasor_sin;

  phasor_gen #(
    .PHASOR_W (PHASOR_W),
    .TAG_W    (6)
  ) u_phasor (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .advance      (advance),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_tag    ({issue_last, issue_session, issue_odd}),
    .issue_theta0 (issue_theta0),
    .issue_slope  (issue_slope),
    .out_valid    (phasor_valid),
    .out_tag      (phasor_tag),
    .out_cos      (phasor_cos),
    .out_sin      (phasor_sin)
  );

  logic [3:0]   corrected_valid;
  logic [127:0] corrected_data;
  logic [19:0]  corrected_tag;

  // Only lane 0's tag is read (csi_out takes it with corrected_valid[0]),
  // so lanes 1 to 3 carry no tag pipeline.
  for (genvar c = 0; c < 4; c++) begin : g_corr
    corr_lane #(
      .PHASOR_W (PHASOR_W),
      .TAG_W    (5),
      .TAG_EN   (c == 0)
    ) u_corr (
      .core_clk   (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .in_valid   (phasor_valid),
      .in_sample  (sample_data[32*c +: 32]),
      .in_cos     (phasor_cos),
      .in_sin     (phasor_sin),
      .in_tag     (phasor_tag[5:1]),
      .out_valid  (corrected_valid[c]),
      .out_sample (corrected_data[32*c +: 32]),
      .out_tag    (corrected_tag[5*c +: 5])
    );
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic record_reserve;

  assign record_reserve = beat_valid & beat_first;

  csi_out u_out (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .tone_valid     (corrected_valid[0]),
    .tone_data      (corrected_data),
    .tone_session   (corrected_tag[3:0]),
    .tone_last      (corrected_tag[4]),
    .advance        (advance),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .record_reserve (record_reserve),
    .record_push    (record_push),
    .record_data    (record_data),
    .record_room    (record_room),
    .m_fit_tdata    (m_fit_tdata),
    .m_fit_tvalid   (m_fit_tvalid),
    .m_fit_tready   (m_fit_tready)
  );

endmodule
