// ============================================================================
// uhuru_sync_tb.sv : self-checking top-level testbench of uhuru_sync
// ============================================================================
// One run per +test=NAME. The run follows tb/vectors/NAME_cmd.hex, sends
// NAME_in.hex and compares every output beat and fit record, in order, with
// NAME_axis.hex and NAME_fit.hex (all written by model/gen_vectors.py).
// +vectors=DIR reads them from DIR instead of tb/vectors, relative to the
// folder the bench runs from (ECO 1: build/eco1/src/tb/vectors).
// The bench drives and samples at falling edges of core_clk, so no input
// changes at a rising edge and every handshake is judged on settled values.
module uhuru_sync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and command codes
  // ==========================================================================
  localparam int IN_DEPTH     = 8192;
  localparam int AXIS_DEPTH   = 8192;
  localparam int FIT_DEPTH    = 512;
  localparam int CMD_DEPTH    = 2048;
  localparam int FIGURE_DEPTH = 128;
  localparam int STALL_LIMIT  = 4000;
  localparam int AXIL_LIMIT   = 200;

  localparam logic [7:0] OP_SEED        = 8'h01;
  localparam logic [7:0] OP_WATCHDOG    = 8'h02;
  localparam logic [7:0] OP_RESET       = 8'h03;
  localparam logic [7:0] OP_SEND        = 8'h04;
  localparam logic [7:0] OP_WAIT_IN     = 8'h05;
  localparam logic [7:0] OP_DRAIN       = 8'h06;
  localparam logic [7:0] OP_WAIT        = 8'h07;
  localparam logic [7:0] OP_WRITE       = 8'h08;
  localparam logic [7:0] OP_READ        = 8'h09;
  localparam logic [7:0] OP_READ_WRITE  = 8'h0A;
  localparam logic [7:0] OP_READY_AXIS  = 8'h0B;
  localparam logic [7:0] OP_READY_FIT   = 8'h0C;
  localparam logic [7:0] OP_GAPS        = 8'h0D;
  localparam logic [7:0] OP_NO_ACCEPT   = 8'h0E;
  localparam logic [7:0] OP_FIGURES     = 8'h0F;
  localparam logic [7:0] OP_NOTE        = 8'h10;
  localparam logic [7:0] OP_RELEASE_FIT = 8'h11;
  localparam logic [7:0] OP_END         = 8'hFF;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_FADE_THRESH = 8'h10;
  localparam logic [7:0] ADDR_MEAS_COUNT  = 8'h18;

  // Flags of OP_RESET (model/gen_vectors.py, RESET_*)
  localparam int RESET_CSR_IN_FLIGHT = 0;
  localparam int RESET_CSR_AT_EDGE   = 1;
  localparam int RESET_AXIS_NEXT     = 2;
  localparam int RESET_AXIL_NEXT     = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic  core_clk = 1'b0;
  logic  axi_clk = 1'b0;
  real   period_ns = 1.0;
  string test_name = "";
  string vectors = "tb/vectors/";

  // axi_clk toggles on every rising edge of core_clk, in the same step, so
  // the rising edges of both clocks coincide.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic [63:0]  m_fit_tdata;
  logic         m_fit_tvalid;
  logic         m_fit_tready = 1'b0;

  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  uhuru_sync dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_fit_tdata    (m_fit_tdata),
    .m_fit_tvalid   (m_fit_tvalid),
    .m_fit_tready   (m_fit_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [159:0] cmd_mem  [CMD_DEPTH];
  logic [135:0] in_mem   [IN_DEPTH];
  logic [135:0] axis_mem [AXIS_DEPTH];
  logic [63:0]  fit_mem  [FIT_DEPTH];

  // ==========================================================================
  // Failure report
  // ==========================================================================
  logic failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s: %s at cycle %0d", test_name, message, cycle);
    end
    $finish;
  endtask

  // ==========================================================================
  // Shared state
  // ==========================================================================
  // Each process writes its own variables at falling edges of core_clk. The
  // block below copies them at the rising edge and other processes read only
  // the copies, so every change is seen one cycle later, whatever order the
  // simulator gives to processes woken by the same edge.
  typedef struct packed {
    int percent;
    int permille;
    int low;
    int high;
  } pattern_t;

  localparam pattern_t ALWAYS = '{percent: 100, permille: 0, low: 0, high: 0};

  // Command process
  int          cmd_in_end = 0;
  logic        cmd_in_flush = 1'b1;
  logic        cmd_out_discard = 1'b1;
  int          cmd_axis_end = 0;
  int          cmd_fit_end = 0;
  int          cmd_axis_reset_to = 0;
  int          cmd_fit_reset_to = 0;
  logic        cmd_b_expected = 1'b0;
  logic        cmd_r_expected = 1'b0;
  longint      cmd_progress = 0;
  longint      cmd_watchdog = 64'd2000000;
  int unsigned cmd_seed = 1;
  pattern_t    cmd_gaps = ALWAYS;
  pattern_t    cmd_axis_pattern = ALWAYS;
  pattern_t    cmd_fit_pattern = ALWAYS;
  int          cmd_release_beat = -1;
  int          cmd_release_offset = 0;
  logic        cmd_axis_next = 1'b0;
  logic        cmd_axil_next = 1'b0;

  // Input driver and output checkers
  int     drv_next = 0;
  int     drv_last = -1;
  int     drv_since_reset = 0;
  int     drv_meas = 0;
  int     drv_release_seen = -1;
  longint drv_release_cycle = 0;
  longint drv_progress = 0;
  int     mon_axis_ptr = 0;
  longint mon_axis_progress = 0;
  int     mon_fit_ptr = 0;
  longint mon_fit_progress = 0;

  // Copies
  int          in_end = 0;
  logic        in_flush = 1'b1;
  logic        out_discard = 1'b1;
  int          axis_end = 0;
  int          fit_end = 0;
  int          axis_reset_to = 0;
  int          fit_reset_to = 0;
  logic        b_expected = 1'b0;
  logic        r_expected = 1'b0;
  longint      watchdog_limit = 64'd2000000;
  int unsigned seed = 1;
  pattern_t    gaps = ALWAYS;
  pattern_t    axis_pattern = ALWAYS;
  pattern_t    fit_pattern = ALWAYS;
  int          in_next = 0;
  int          in_last = -1;
  int          in_since_reset = 0;
  int          in_meas = 0;
  int          release_beat = -1;
  int          release_offset = 0;
  logic        axis_next = 1'b0;
  logic        axil_next = 1'b0;
  int          release_seen = -1;
  longint      release_cycle = 0;
  int          axis_ptr = 0;
  int          fit_ptr = 0;
  longint      progress_cycle = 0;

  always @(posedge core_clk) begin
    in_end <= cmd_in_end;
    in_flush <= cmd_in_flush;
    out_discard <= cmd_out_discard;
    axis_end <= cmd_axis_end;
    fit_end <= cmd_fit_end;
    axis_reset_to <= cmd_axis_reset_to;
    fit_reset_to <= cmd_fit_reset_to;
    b_expected <= cmd_b_expected;
    r_expected <= cmd_r_expected;
    watchdog_limit <= cmd_watchdog;
    seed <= cmd_seed;
    gaps <= cmd_gaps;
    axis_pattern <= cmd_axis_pattern;
    fit_pattern <= cmd_fit_pattern;
    in_next <= drv_next;
    in_last <= drv_last;
    in_since_reset <= drv_since_reset;
    in_meas <= drv_meas;
    release_beat <= cmd_release_beat;
    release_offset <= cmd_release_offset;
    axis_next <= cmd_axis_next;
    axil_next <= cmd_axil_next;
    release_seen <= drv_release_seen;
    release_cycle <= drv_release_cycle;
    axis_ptr <= mon_axis_ptr;
    fit_ptr <= mon_fit_ptr;
    progress_cycle <= max_cycle(max_cycle(drv_progress, cmd_progress), max_cycle(mon_axis_progress, mon_fit_progress));
  end

  function automatic longint max_cycle(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  longint first_cycle     [FIGURE_DEPTH];
  longint last_cycle      [FIGURE_DEPTH];
  longint out_first_cycle [FIGURE_DEPTH];
  longint fit_first_cycle [FIGURE_DEPTH];

  // ==========================================================================
  // Random ready and valid patterns
  // ==========================================================================
  // Each stream draws from its own chained $urandom state, so one stream's
  // draws never shift another's.
  function automatic int unsigned draw(input int unsigned state);
    return $urandom(state);
  endfunction

  // ==========================================================================
  // Reset checks
  // ==========================================================================
  // rst_n is registered once in each domain, so outputs must be low when
  // rst_n was sampled low two rising edges of that clock earlier. That spans
  // the reset and the cycle after its release.
  logic [1:0] core_rst_hist = 2'b11;
  logic [1:0] axi_rst_hist = 2'b11;

  always @(posedge core_clk) begin
    core_rst_hist <= {core_rst_hist[0], rst_n};
  end

  always @(posedge axi_clk) begin
    axi_rst_hist <= {axi_rst_hist[0], rst_n};
  end

  // Access in the first cycle after a reset
  // A reset with RESET_AXIS_NEXT must see an s_axis beat offered in the
  // first core_clk cycle after its release, and one with RESET_AXIL_NEXT an
  // AXI4-Lite address in the first axi_clk cycle after it. The counters give
  // the edges that have sampled rst_n high since the release, so a value of 1
  // at an edge closes the first cycle. The check runs at rising edges, where
  // what was driven at the falling edge before has settled.
  int core_since_reset = 0;
  int axi_since_reset = 0;

  always @(posedge core_clk) begin
    core_since_reset <= rst_n ? core_since_reset + 1 : 0;
    if (axis_next && core_since_reset == 1 && !s_axis_tvalid) begin
      fail("no s_axis beat offered in the first core_clk cycle after reset");
    end
  end

  always @(posedge axi_clk) begin
    axi_since_reset <= rst_n ? axi_since_reset + 1 : 0;
    if (axil_next && axi_since_reset == 1 && !s_axil_awvalid && !s_axil_arvalid) begin
      fail("no AXI4-Lite address offered in the first axi_clk cycle after reset");
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_hist[1]) begin
      if (s_axis_tready || m_axis_tvalid || m_fit_tvalid) begin
        fail($sformatf("core_clk output high in reset: s_axis_tready %b m_axis_tvalid %b m_fit_tvalid %b",
                       s_axis_tready, m_axis_tvalid, m_fit_tvalid));
      end
    end
    if (!axi_rst_hist[1]) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail($sformatf("axi_clk output high in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // ==========================================================================
  // CSI input driver
  // ==========================================================================
  int unsigned gap_rng = 0;
  int          gap_hold = 0;
  logic        in_first = 1'b1;
  logic        in_pending = 1'b0;

  always @(negedge core_clk) begin
    logic offer;
    logic accepted;

    // Offer the next beat, or hold the one not yet taken
    if (in_flush) begin
      drv_next = in_end;
      in_first = 1'b1;
      gap_hold = 0;
      s_axis_tvalid = 1'b0;
      drv_since_reset = 0;
    end else if (!in_pending) begin
      offer = 1'b0;
      gap_rng = draw(gap_rng ^ seed);
      if (drv_next < in_end) begin
        if (gap_hold > 0) begin
          gap_hold = gap_hold - 1;
        end else if (gaps.permille > 0 && gap_rng % 1000 < gaps.permille) begin
          gap_rng = draw(gap_rng);
          gap_hold = gaps.low + int'(gap_rng % (gaps.high - gaps.low + 1));
        end else begin
          gap_rng = draw(gap_rng);
          offer = (gap_rng % 100) < gaps.percent;
        end
      end
      s_axis_tvalid = offer;
      if (offer) begin
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = in_mem[drv_next][132:0];
      end else begin
        gap_rng = draw(gap_rng);
        s_axis_tdata = {4{gap_rng}};
        s_axis_tuser = gap_rng[7:4];
        s_axis_tlast = gap_rng[9];
      end
    end

    // Handshake at the coming rising edge
    accepted = s_axis_tvalid && s_axis_tready && !in_flush;
    in_pending = s_axis_tvalid && !accepted;
    if (accepted) begin
      if (in_first && drv_meas < FIGURE_DEPTH) begin
        first_cycle[drv_meas] = cycle;
      end
      if (s_axis_tlast) begin
        if (drv_meas < FIGURE_DEPTH) begin
          last_cycle[drv_meas] = cycle;
        end
        drv_meas = drv_meas + 1;
      end
      in_first = s_axis_tlast;
      drv_last = drv_next;
      drv_since_reset = drv_since_reset + 1;
      drv_progress = cycle;
      if (drv_next == release_beat) begin
        drv_release_seen = release_beat;
        drv_release_cycle = cycle + longint'(release_offset);
      end
      drv_next = drv_next + 1;
    end
  end

  // ==========================================================================
  // Corrected CSI: ready pattern and checker
  // ==========================================================================
  int unsigned axis_rng = 0;
  int          axis_hold = 0;
  int          axis_tone = 0;
  int          axis_meas = 0;
  logic        axis_first_pending = 1'b1;
  logic        axis_stalled = 1'b0;
  logic [132:0] axis_held = '0;

  always @(negedge core_clk) begin
    logic [132:0] got;
    logic [132:0] expected;

    // Ready for the coming rising edge
    axis_rng = draw(axis_rng ^ (seed + 32'd1));
    if (axis_hold > 0) begin
      axis_hold = axis_hold - 1;
      m_axis_tready = 1'b0;
    end else if (axis_pattern.permille > 0 && axis_rng % 1000 < axis_pattern.permille) begin
      axis_rng = draw(axis_rng);
      axis_hold = axis_pattern.low + int'(axis_rng % (axis_pattern.high - axis_pattern.low + 1));
      m_axis_tready = 1'b0;
    end else begin
      axis_rng = draw(axis_rng);
      m_axis_tready = (axis_rng % 100) < axis_pattern.percent;
    end

    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (out_discard) begin
      mon_axis_ptr = axis_reset_to;
      axis_tone = 0;
      axis_first_pending = 1'b1;
      axis_stalled = 1'b0;
    end else begin
      if (axis_stalled && (!m_axis_tvalid || got !== axis_held)) begin
        fail("m_axis beat changed or withdrawn before m_axis_tready");
      end
      if (m_axis_tvalid && in_since_reset == 0) begin
        fail("m_axis_tvalid high before any input since reset");
      end
      if (m_axis_tvalid && axis_first_pending) begin
        if (axis_meas < FIGURE_DEPTH) begin
          out_first_cycle[axis_meas] = cycle;
        end
        axis_first_pending = 1'b0;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (mon_axis_ptr >= axis_end) begin
          fail($sformatf("extra m_axis beat %h (tuser %0d, tlast %b) after %0d expected",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast, axis_end));
        end
        expected = axis_mem[mon_axis_ptr][132:0];
        if (got !== expected) begin
          fail($sformatf("m_axis beat %0d (measurement %0d, tone %0d): expected tlast %b tuser %0d tdata %h, got tlast %b tuser %0d tdata %h",
                         mon_axis_ptr, axis_meas, axis_tone, expected[132], expected[131:128], expected[127:0],
                         m_axis_tlast, m_axis_tuser, m_axis_tdata));
        end
        mon_axis_ptr = mon_axis_ptr + 1;
        mon_axis_progress = cycle;
        axis_tone = axis_tone + 1;
        if (m_axis_tlast) begin
          axis_meas = axis_meas + 1;
          axis_tone = 0;
          axis_first_pending = 1'b1;
        end
      end
      axis_stalled = m_axis_tvalid && !m_axis_tready;
      axis_held = got;
    end
  end

  // ==========================================================================
  // Fit records: ready pattern and checker
  // ==========================================================================
  int unsigned fit_rng = 0;
  int          fit_hold = 0;
  int          fit_meas = 0;
  logic        fit_first_pending = 1'b1;
  logic        fit_stalled = 1'b0;
  logic [63:0] fit_held = '0;

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("session %0d n %0d degenerate %b overlength %b no_prev_fit %b slope %h intercept %h",
                     record[3:0], record[13:4], record[14], record[15], record[16], record[41:17], record[63:42]);
  endfunction

  always @(negedge core_clk) begin
    logic [63:0] expected;

    // Ready for the coming rising edge
    fit_rng = draw(fit_rng ^ (seed + 32'd2));
    if (fit_hold > 0) begin
      fit_hold = fit_hold - 1;
      m_fit_tready = 1'b0;
    end else if (fit_pattern.permille > 0 && fit_rng % 1000 < fit_pattern.permille) begin
      fit_rng = draw(fit_rng);
      fit_hold = fit_pattern.low + int'(fit_rng % (fit_pattern.high - fit_pattern.low + 1));
      m_fit_tready = 1'b0;
    end else begin
      fit_rng = draw(fit_rng);
      m_fit_tready = (fit_rng % 100) < fit_pattern.percent;
    end

    // Held low until the set cycle after a given input handshake, so a
    // waiting record can leave in the exact cycle the next one is pushed
    if (release_beat >= 0 && (release_seen != release_beat || cycle < release_cycle)) begin
      m_fit_tready = 1'b0;
    end

    if (out_discard) begin
      mon_fit_ptr = fit_reset_to;
      fit_first_pending = 1'b1;
      fit_stalled = 1'b0;
    end else begin
      if (fit_stalled && (!m_fit_tvalid || m_fit_tdata !== fit_held)) begin
        fail("m_fit record changed or withdrawn before m_fit_tready");
      end
      if (m_fit_tvalid && in_since_reset == 0) begin
        fail("m_fit_tvalid high before any input since reset");
      end
      if (m_fit_tvalid && fit_first_pending) begin
        if (fit_meas < FIGURE_DEPTH) begin
          fit_first_cycle[fit_meas] = cycle;
        end
        fit_first_pending = 1'b0;
      end
      if (m_fit_tvalid && m_fit_tready) begin
        if (mon_fit_ptr >= fit_end) begin
          fail($sformatf("extra fit record (%s) after %0d expected", record_text(m_fit_tdata), fit_end));
        end
        expected = fit_mem[mon_fit_ptr];
        if (m_fit_tdata !== expected) begin
          fail($sformatf("fit record %0d: expected %s, got %s",
                         mon_fit_ptr, record_text(expected), record_text(m_fit_tdata)));
        end
        mon_fit_ptr = mon_fit_ptr + 1;
        fit_meas = fit_meas + 1;
        mon_fit_progress = cycle;
        fit_first_pending = 1'b1;
      end
      fit_stalled = m_fit_tvalid && !m_fit_tready;
      fit_held = m_fit_tdata;
    end
  end

  // ==========================================================================
  // Register responses nobody asked for
  // ==========================================================================
  always @(negedge core_clk) begin
    if (!out_discard && axi_rst_hist == 2'b11) begin
      if (s_axil_bvalid && !b_expected) begin
        fail("s_axil_bvalid without a write");
      end
      if (s_axil_rvalid && !r_expected) begin
        fail("s_axil_rvalid without a read");
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(negedge core_clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles; input %0d of %0d, beats %0d of %0d, records %0d of %0d",
                     cycle, in_next, in_end, axis_ptr, axis_end, fit_ptr, fit_end));
    end
  end

  // ==========================================================================
  // Command process
  // ==========================================================================
  task automatic check_stall(input string what);
    if (cycle - progress_cycle > longint'(STALL_LIMIT)) begin
      fail($sformatf("no transfer for %0d cycles while waiting for %s; input %0d of %0d, beats %0d of %0d, records %0d of %0d",
                     STALL_LIMIT, what, in_next, cmd_in_end, axis_ptr, cmd_axis_end, fit_ptr, cmd_fit_end));
    end
  endtask

  // Falling edge of core_clk before a rising edge of axi_clk
  task automatic axi_cycle();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b0);
  endtask

  // First register cycle: after an axi_clk edge that sampled rst_n high
  task automatic axil_start();
    do begin
      axi_cycle();
    end while (axi_rst_hist[0] !== 1'b1);
  endtask

  task automatic csr_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int delay, input int bready_delay);
    int   aw_wait;
    int   w_wait;
    int   b_wait;
    int   count;
    logic aw_done;
    logic w_done;
    logic b_seen;
    logic b_done;

    aw_wait = (order == 2) ? delay : 0;
    w_wait = (order == 1) ? delay : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    count = 0;
    axil_start();

    // Address and data, each in its own time
    while (!(aw_done && w_done)) begin
      if (s_axil_bvalid) begin
        fail($sformatf("write response to 0x%h before address and data", addr));
      end
      s_axil_awaddr = addr;
      s_axil_awvalid = !aw_done && aw_wait == 0;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = !w_done && w_wait == 0;
      aw_done = aw_done || (s_axil_awvalid && s_axil_awready);
      w_done = w_done || (s_axil_wvalid && s_axil_wready);
      if (aw_done && w_done) begin
        cmd_b_expected = 1'b1;
      end
      aw_wait = (aw_wait > 0) ? aw_wait - 1 : 0;
      w_wait = (w_wait > 0) ? w_wait - 1 : 0;
      count = count + 1;
      if (count > AXIL_LIMIT) begin
        fail($sformatf("write to 0x%h not accepted", addr));
      end
      axi_cycle();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // Response, after bready_delay cycles with bready low
    b_wait = bready_delay;
    b_seen = 1'b0;
    b_done = 1'b0;
    count = 0;
    while (!b_done) begin
      if (b_seen && !s_axil_bvalid) begin
        fail("s_axil_bvalid fell before s_axil_bready");
      end
      b_seen = s_axil_bvalid;
      s_axil_bready = (b_wait == 0);
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== 2'b00) begin
          fail($sformatf("write to 0x%h: bresp %b", addr, s_axil_bresp));
        end
        b_done = 1'b1;
        cmd_b_expected = 1'b0;
      end
      b_wait = (b_wait > 0) ? b_wait - 1 : 0;
      count = count + 1;
      if (count > AXIL_LIMIT) begin
        fail($sformatf("no write response from 0x%h", addr));
      end
      axi_cycle();
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                          input int rready_delay);
    int          r_wait;
    int          count;
    logic        ar_done;
    logic        r_seen;
    logic        r_done;
    logic [31:0] r_first;

    ar_done = 1'b0;
    count = 0;
    axil_start();

    // Address
    while (!ar_done) begin
      if (s_axil_rvalid) begin
        fail($sformatf("read data from 0x%h before the address", addr));
      end
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      ar_done = s_axil_arready;
      if (ar_done) begin
        cmd_r_expected = 1'b1;
      end
      count = count + 1;
      if (count > AXIL_LIMIT) begin
        fail($sformatf("read of 0x%h not accepted", addr));
      end
      axi_cycle();
    end
    s_axil_arvalid = 1'b0;

    // Data, after rready_delay cycles with rready low
    r_wait = rready_delay;
    r_seen = 1'b0;
    r_done = 1'b0;
    r_first = '0;
    count = 0;
    while (!r_done) begin
      if (r_seen && (!s_axil_rvalid || s_axil_rdata !== r_first)) begin
        fail("s_axil_rvalid or rdata changed before s_axil_rready");
      end
      if (s_axil_rvalid && !r_seen) begin
        r_first = s_axil_rdata;
      end
      r_seen = s_axil_rvalid;
      s_axil_rready = (r_wait == 0);
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp !== 2'b00) begin
          fail($sformatf("read of 0x%h: rresp %b", addr, s_axil_rresp));
        end
        if ((s_axil_rdata & mask) !== (expected & mask)) begin
          fail($sformatf("read of 0x%h: expected %h (mask %h), got %h", addr, expected, mask, s_axil_rdata));
        end
        r_done = 1'b1;
        cmd_r_expected = 1'b0;
      end
      r_wait = (r_wait > 0) ? r_wait - 1 : 0;
      count = count + 1;
      if (count > AXIL_LIMIT) begin
        fail($sformatf("no read data from 0x%h", addr));
      end
      axi_cycle();
    end
    s_axil_rready = 1'b0;
  endtask

  // Read and write one address together; the read returns the old value
  // when taken in the write's cycle or before it.
  task automatic csr_read_write(input logic [7:0] addr, input logic [3:0] strb, input logic [31:0] data,
                                input logic [31:0] old_value, input logic [31:0] new_value,
                                input logic [31:0] mask);
    int          step;
    int          aw_step;
    int          w_step;
    int          ar_step;
    int          write_step;
    logic        b_done;
    logic        r_done;
    logic [31:0] expected;

    aw_step = -1;
    w_step = -1;
    ar_step = -1;
    b_done = 1'b0;
    r_done = 1'b0;
    step = 0;
    axil_start();

    while (!(b_done && r_done)) begin
      if (s_axil_bvalid && (aw_step < 0 || w_step < 0)) begin
        fail("write response before address and data");
      end
      if (s_axil_rvalid && ar_step < 0) begin
        fail("read data before the address");
      end
      s_axil_awaddr = addr;
      s_axil_awvalid = (aw_step < 0);
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = (w_step < 0);
      s_axil_araddr = addr;
      s_axil_arvalid = (ar_step < 0);
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      if (s_axil_bvalid) begin
        if (s_axil_bresp !== 2'b00) begin
          fail($sformatf("write to 0x%h: bresp %b", addr, s_axil_bresp));
        end
        b_done = 1'b1;
        cmd_b_expected = 1'b0;
      end
      if (s_axil_rvalid) begin
        write_step = (aw_step < 0 || w_step < 0) ? AXIL_LIMIT : ((aw_step > w_step) ? aw_step : w_step);
        expected = (ar_step <= write_step) ? old_value : new_value;
        if (s_axil_rresp !== 2'b00) begin
          fail($sformatf("read of 0x%h: rresp %b", addr, s_axil_rresp));
        end
        if ((s_axil_rdata & mask) !== (expected & mask)) begin
          fail($sformatf("read of 0x%h with a write in step %0d/%0d, read in step %0d: expected %h, got %h",
                         addr, aw_step, w_step, ar_step, expected, s_axil_rdata));
        end
        r_done = 1'b1;
        cmd_r_expected = 1'b0;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_step = step;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_step = step;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_step = step;
        cmd_r_expected = 1'b1;
      end
      if (aw_step >= 0 && w_step >= 0 && !b_done) begin
        cmd_b_expected = 1'b1;
      end
      step = step + 1;
      if (step > AXIL_LIMIT) begin
        fail($sformatf("read and write of 0x%h not completed", addr));
      end
      axi_cycle();
      s_axil_awvalid = s_axil_awvalid && aw_step < 0;
      s_axil_wvalid = s_axil_wvalid && w_step < 0;
      s_axil_arvalid = s_axil_arvalid && ar_step < 0;
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (ar_step == aw_step && ar_step == w_step) begin
      $display("note: read and write of 0x%h taken in the same cycle", addr);
    end else begin
      $display("note: read and write of 0x%h taken in steps %0d (read), %0d, %0d (write)",
               addr, ar_step, aw_step, w_step);
    end
  endtask

  // Leave a write and a read waiting for their responses, for a reset
  task automatic csr_in_flight();
    logic aw_done;
    logic w_done;
    logic ar_done;

    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    axil_start();
    repeat (4) begin
      s_axil_awaddr = ADDR_FADE_THRESH;
      s_axil_awvalid = !aw_done;
      s_axil_wdata = 32'd9;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = !w_done;
      s_axil_araddr = ADDR_ID;
      s_axil_arvalid = !ar_done;
      aw_done = aw_done || s_axil_awready;
      w_done = w_done || s_axil_wready;
      ar_done = ar_done || s_axil_arready;
      cmd_b_expected = aw_done && w_done;
      cmd_r_expected = ar_done;
      axi_cycle();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // Offer a CTRL write (enable 0 and a session clear) and a MEAS_COUNT read
  // so that they are taken on the axi_clk edge that first samples the reset
  // (phase 0) or one core_clk cycle before it (phase 1). Either way a value
  // crosses between the domains while the reset is sampled. Returns at the
  // falling edge where rst_n falls; in phase 0 the channels stay offered.
  task automatic csr_at_edge(input int phase);
    axi_cycle();
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) begin
      fail("register transfer at the reset edge: a channel is not ready");
    end
    s_axil_awaddr = ADDR_CTRL;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'd2;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDR_MEAS_COUNT;
    s_axil_arvalid = 1'b1;
    cmd_b_expected = 1'b1;
    cmd_r_expected = 1'b1;
    if (phase != 0) begin
      @(negedge core_clk);
    end
  endtask

  // rst_n low for length rising edges of core_clk. Phase 0 makes the first
  // edge that samples it an axi_clk edge, phase 1 the edge between.
  task automatic apply_reset(input int length, input int phase, input int flags);
    logic at_edge;

    at_edge = flags[RESET_CSR_AT_EDGE] && phase == 0;
    if (flags[RESET_CSR_IN_FLIGHT]) begin
      csr_in_flight();
    end
    if (flags[RESET_CSR_AT_EDGE]) begin
      csr_at_edge(phase);
    end else begin
      do begin
        @(negedge core_clk);
      end while (axi_clk !== (phase == 0 ? 1'b0 : 1'b1));
    end

    rst_n = 1'b0;
    cmd_axis_next = 1'b0;
    cmd_axil_next = 1'b0;
    cmd_in_flush = 1'b1;
    cmd_out_discard = 1'b1;
    cmd_axis_reset_to = cmd_axis_end;
    cmd_fit_reset_to = cmd_fit_end;
    cmd_b_expected = 1'b0;
    cmd_r_expected = 1'b0;
    s_axil_awvalid = at_edge;
    s_axil_wvalid = at_edge;
    s_axil_arvalid = at_edge;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (length) begin
      @(negedge core_clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
    end

    rst_n = 1'b1;
    cmd_in_flush = 1'b0;
    cmd_out_discard = 1'b0;
    cmd_axis_next = flags[RESET_AXIS_NEXT];
    cmd_axil_next = flags[RESET_AXIL_NEXT];
    cmd_progress = cycle;
    $display("note: reset of %0d core_clk cycles, phase %0d, flags %0h, released at cycle %0d",
             length, phase, flags, cycle);
  endtask

  task automatic wait_in(input int index);
    while (in_last < index) begin
      check_stall($sformatf("input beat %0d", index));
      @(negedge core_clk);
    end
  endtask

  task automatic drain(input int idle);
    while (in_next != cmd_in_end || axis_ptr != cmd_axis_end || fit_ptr != cmd_fit_end) begin
      check_stall("the outputs");
      @(negedge core_clk);
    end
    repeat (idle) begin
      @(negedge core_clk);
    end
  endtask

  task automatic no_accept(input int index, input int cycles);
    wait_in(index - 1);
    repeat (cycles) begin
      @(negedge core_clk);
      if (in_last >= index) begin
        fail($sformatf("input beat %0d accepted while enable is 0", index));
      end
    end
  endtask

  task automatic figures(input int first, input int count, input int latency_max, input int meas_max);
    longint span;
    longint periods;
    longint meas_cycles;
    longint latency;
    longint fit_cycles;
    longint latency_worst;
    longint fit_worst;

    if (count < 3 || first + count > FIGURE_DEPTH || first + count > in_meas) begin
      fail("figures: too few measurements recorded");
    end
    latency_worst = 0;
    fit_worst = 0;
    for (int m = first; m < first + count; m++) begin
      latency = out_first_cycle[m] - last_cycle[m];
      fit_cycles = fit_first_cycle[m] - last_cycle[m];
      $display("note: measurement %0d: first beat at cycle %0d, TLAST at %0d, first corrected beat valid after %0d, record valid after %0d",
               m, first_cycle[m], last_cycle[m], latency, fit_cycles);
      latency_worst = (latency > latency_worst) ? latency : latency_worst;
      fit_worst = (fit_cycles > fit_worst) ? fit_cycles : fit_worst;
    end

    // Sustained period: first beats from the second measurement on
    span = first_cycle[first + count - 1] - first_cycle[first + 1];
    periods = longint'(count) - 64'd2;
    meas_cycles = (span + periods - 64'd1) / periods;
    $display("note: %0d cycles over %0d measurement periods", span, periods);
    $display("FIGURE meas_cycles %0d", meas_cycles);
    $display("FIGURE fit_cycles %0d", fit_worst);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > longint'(latency_max)) begin
      fail($sformatf("latency_cycles %0d above %0d", latency_worst, latency_max));
    end
    if (meas_cycles > longint'(meas_max)) begin
      fail($sformatf("meas_cycles %0d above %0d", meas_cycles, meas_max));
    end
  endtask

  initial begin : command_process
    logic [159:0] command;
    logic [7:0]   op;
    logic [23:0]  a0;
    logic [31:0]  a1;
    logic [31:0]  a2;
    logic [31:0]  a3;
    logic [31:0]  a4;
    int           pc;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if ($value$plusargs("vectors=%s", vectors)) begin
      if (vectors.substr(vectors.len() - 1, vectors.len() - 1) != "/") begin
        vectors = {vectors, "/"};
      end
    end
    cmd_mem[0] = '0;
    $readmemh({vectors, test_name, "_cmd.hex"}, cmd_mem);
    $readmemh({vectors, test_name, "_in.hex"}, in_mem);
    $readmemh({vectors, test_name, "_axis.hex"}, axis_mem);
    $readmemh({vectors, test_name, "_fit.hex"}, fit_mem);
    if (cmd_mem[0][159:152] !== OP_SEED) begin
      fail($sformatf("no commands in %s%s_cmd.hex", vectors, test_name));
    end
    $display("note: run %s, core_clk period %0.3f ns, vectors from %s", test_name, period_ns, vectors);

    pc = 0;
    forever begin
      if (pc >= CMD_DEPTH) begin
        fail("command list has no end");
      end
      command = cmd_mem[pc];
      pc = pc + 1;
      {op, a0, a1, a2, a3, a4} = command;

      case (op)
        OP_SEED: begin
          cmd_seed = a1;
        end

        OP_WATCHDOG: begin
          cmd_watchdog = longint'(a1);
        end

        OP_RESET: begin
          apply_reset(int'(a1), int'(a2), int'(a3));
        end

        OP_SEND: begin
          if (int'(a1) != cmd_in_end) begin
            fail($sformatf("command %0d: beats from %0d, queue ends at %0d", pc - 1, a1, cmd_in_end));
          end
          cmd_in_end = int'(a1 + a2);
          cmd_axis_end = cmd_axis_end + int'(a3);
          cmd_fit_end = cmd_fit_end + int'(a4);
        end

        OP_WAIT_IN: begin
          wait_in(int'(a1));
        end

        OP_DRAIN: begin
          drain(int'(a1));
        end

        OP_WAIT: begin
          repeat (int'(a1)) begin
            @(negedge core_clk);
          end
        end

        OP_WRITE: begin
          csr_write(a0[7:0], a1, a0[11:8], int'(a2), int'(a3), int'(a4));
        end

        OP_READ: begin
          csr_read(a0[7:0], a1, a2, int'(a3));
        end

        OP_READ_WRITE: begin
          csr_read_write(a0[7:0], a0[11:8], a1, a2, a3, a4);
        end

        OP_READY_AXIS: begin
          cmd_axis_pattern = '{percent: int'(a1), permille: int'(a2), low: int'(a3), high: int'(a4)};
        end

        OP_READY_FIT: begin
          cmd_fit_pattern = '{percent: int'(a1), permille: int'(a2), low: int'(a3), high: int'(a4)};
        end

        OP_GAPS: begin
          cmd_gaps = '{percent: int'(a1), permille: int'(a2), low: int'(a3), high: int'(a4)};
        end

        OP_NO_ACCEPT: begin
          no_accept(int'(a1), int'(a2));
        end

        OP_FIGURES: begin
          figures(int'(a1), int'(a2), int'(a3), int'(a4));
        end

        OP_RELEASE_FIT: begin
          cmd_release_beat = int'(a1);
          cmd_release_offset = int'(a2);
        end

        OP_NOTE: begin
          $display("note: %s step %0d at cycle %0d", test_name, a1, cycle);
        end

        OP_END: begin
          drain(0);
          $display("note: %s: %0d input beats, %0d output beats, %0d records checked in %0d cycles",
                   test_name, cmd_in_end, axis_ptr, fit_ptr, cycle);
          if (!failed) begin
            $display("BENCH PASS");
          end
          $finish;
        end

        default: begin
          fail($sformatf("command %0d: unknown opcode %h", pc - 1, op));
        end
      endcase
    end
  end

endmodule
