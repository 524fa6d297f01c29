// ============================================================================
// csi_in.sv : CSI input stage and measurement context
// ============================================================================
// Registers the CSI input port, counts tones, closes overlength measurements
// and captures each measurement's settings and session line. Latency 1 cycle.

module csi_in (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // CSI in
  input  logic [127:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // admission
  input  logic         enable,
  input  logic         set_free,
  input  logic         record_room,
  input  logic         fit_done,

  // settings
  input  logic [1:0]   ref_chain_setting,
  input  logic [2:0]   track_shift_setting,
  input  logic [5:0]   fade_thresh_setting,
  input  logic [3:0]   weight_shift_setting,
  input  logic         clear_toggle,

  // session state
  output logic [3:0]   session_rd,
  input  logic         session_valid,
  input  logic [26:0]  session_slope,
  input  logic [29:0]  session_intercept,
  output logic         session_clear,

  // registered beat
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [8:0]   beat_k,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_session,
  output logic [3:0]   beat_weight_shift,
  output logic         overlength_event,

  // analysis context
  output logic [1:0]   context_ref_chain,
  output logic [2:0]   context_track_shift,
  output logic [5:0]   context_fade_thresh,
  output logic         context_session_valid,
  output logic [26:0]  context_session_slope,
  output logic [29:0]  context_session_intercept,
  output logic         context_overlength,
  output logic         context_cleared
);

  localparam logic [8:0] TONE_LAST = 9'd511;

  // Packet state
  // tone_q is the index of the next kept beat; dropping_q marks the tail of
  // an overlength packet, accepted and discarded up to its TLAST.
  logic [8:0] tone_q;
  logic       in_packet_q;
  logic       dropping_q;
  logic       fit_wait_q;

  // Handshake
  logic accept;
  logic tone_at_end;
  logic close;
  logic rise;

  assign accept      = s_axis_tvalid & s_axis_tready;
  assign tone_at_end = (tone_q == TONE_LAST);
  assign close       = accept & ~dropping_q & (s_axis_tlast | tone_at_end);
  assign rise        = enable & set_free & record_room & (~fit_wait_q | fit_done);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tone_q      <= '0;
      in_packet_q <= 1'b0;
      dropping_q  <= 1'b0;
      fit_wait_q  <= 1'b0;
    end else begin
      if (accept) begin
        in_packet_q <= ~s_axis_tlast;
        dropping_q  <= ~s_axis_tlast & (dropping_q | tone_at_end);
      end

      if (accept & ~dropping_q) begin
        tone_q <= close ? 9'd0 : tone_q + 9'd1;
      end

      if (close) begin
        fit_wait_q <= 1'b1;
      end else if (fit_done) begin
        fit_wait_q <= 1'b0;
      end
    end
  end

  // Ready
  // The next value depends on registered state and the beat on the port
  // only, so no input port reaches s_axis_tready combinationally. The raw
  // reset also clears it, so no beat is taken once a reset has been sampled.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (accept) begin
      s_axis_tready <= ~s_axis_tlast;
    end else if (in_packet_q) begin
      s_axis_tready <= 1'b1;
    end else begin
      s_axis_tready <= rise;
    end
  end

  // Beat register
  logic [3:0] beat_user_q;
  logic       beat_overlength_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept & ~dropping_q;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data         <= s_axis_tdata;
    beat_user_q       <= s_axis_tuser;
    beat_k            <= tone_q;
    beat_first        <= (tone_q == 9'd0);
    beat_last         <= s_axis_tlast | tone_at_end;
    beat_overlength_q <= ~s_axis_tlast & tone_at_end;
  end

  assign beat_session     = beat_user_q;
  assign session_rd       = beat_user_q;
  assign overlength_event = beat_valid & beat_last & beat_overlength_q;

  // Session clear
  // clear_toggle flips on axi_clk for each clear written. The clocks share
  // aligned edges, so a plain compare on core_clk gives one pulse per clear.
  logic clear_seen_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_toggle;
    end
  end

  assign session_clear = clear_toggle ^ clear_seen_q;

  // Analysis context
  // A clear in the cycle of the first beat counts as landing before the
  // measurement: the session is read as holding no fit and the fit is kept.
  logic       capture;
  logic [3:0] context_weight_shift_q;

  assign capture = beat_valid & beat_first;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      context_session_valid <= 1'b0;
      context_cleared       <= 1'b0;
    end else if (capture) begin
      context_session_valid <= session_valid & ~session_clear;
      context_cleared       <= 1'b0;
    end else if (session_clear) begin
      context_cleared <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid & beat_last) begin
      context_overlength <= beat_overlength_q;
    end
  end

  // Settings and session line, clocked only on the capture edge
  logic context_clk;

  clock_gate u_clock_gate (
    .clk_in      (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_ref_chain         <= ref_chain_setting;
    context_track_shift       <= track_shift_setting;
    context_fade_thresh       <= fade_thresh_setting;
    context_weight_shift_q    <= weight_shift_setting;
    context_session_slope     <= session_slope;
    context_session_intercept <= session_intercept;
  end

  // The first beat meets the angle lanes before its context is captured
  assign beat_weight_shift = beat_first ? weight_shift_setting : context_weight_shift_q;

endmodule
