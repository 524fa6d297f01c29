// ============================================================================
// csi_out.sv : corrected CSI and fit record output stage
// ============================================================================
// Two-entry FIFOs in front of m_axis and m_fit, the correction pipeline's
// advance and the fit-record reservations. Latency 1 cycle.

module csi_out (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // corrected tones
  input  logic         tone_valid,
  input  logic [127:0] tone_data,
  input  logic [3:0]   tone_session,
  input  logic         tone_last,
  output logic         advance,

  // corrected CSI out
  output logic [127:0] m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // fit records
  input  logic         record_reserve,
  input  logic         record_push,
  input  logic [63:0]  record_data,
  output logic         record_room,

  // fit record out
  output logic [63:0]  m_fit_tdata,
  output logic         m_fit_tvalid,
  input  logic         m_fit_tready
);

  // ==========================================================================
  // Corrected CSI
  // ==========================================================================
  // advance comes from a flop, so m_axis_tready reaches only this FIFO's
  // flops. It holds the pipeline once both entries would be full; a tone
  // then waits in the last lane stage.
  logic tone_push;
  logic tone_full_next;

  assign tone_push = tone_valid & advance;

  stream_fifo #(
    .WIDTH (133)
  ) u_tone_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .push       (tone_push),
    .push_data  ({tone_last, tone_session, tone_data}),
    .count      (),
    .full_next  (tone_full_next),
    .out_valid  (m_axis_tvalid),
    .out_data   ({m_axis_tlast, m_axis_tuser, m_axis_tdata}),
    .out_ready  (m_axis_tready)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ~tone_full_next;
    end
  end

  // ==========================================================================
  // Fit records
  // ==========================================================================
  // An entry is reserved at each accepted first beat and used by that
  // measurement's record, so a push always finds room.
  logic [1:0] reserved_q;
  logic [1:0] record_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + 2'(record_reserve) - 2'(record_push);
    end
  end

  assign record_room = (3'(reserved_q) + 3'(record_count)) < 3'd2;

  stream_fifo #(
    .WIDTH     (64),
    .TAIL_GATE (1'b1)
  ) u_record_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .push_data  (record_data),
    .count      (record_count),
    .full_next  (),
    .out_valid  (m_fit_tvalid),
    .out_data   (m_fit_tdata),
    .out_ready  (m_fit_tready)
  );

endmodule
