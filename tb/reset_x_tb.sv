// ============================================================================
// reset_x_tb.sv : four-state reset check of a gate netlist
// ============================================================================
// Resets a netlist that starts unknown, then checks that no control output
// is X or Z for 50 idle core_clk cycles, that an ID read right after the
// reset returns the block identifier, and that a SESSION_HI read after it,
// with no SESSION_LO read since the reset, returns 0 with no X or Z bit
// (ECO 1: the snapshot register is reset).
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int          LEAD_CYCLES = 3;
  localparam int          RUN_CYCLES  = 50;
  localparam int          READ_LIMIT  = 20;
  localparam int          REPORT_MAX  = 20;
  localparam logic [31:0] BLOCK_ID    = 32'h5553_0100;
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_SESSION_HI = 8'h2C;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk toggles on every rising edge of core_clk, so their rising edges
  // coincide
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #0.5;
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5;
    core_clk = 1'b0;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  // Idle inputs: no valid, every ready high, functional mode
  logic         rst_n = 1'b1;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;

  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [63:0]  m_fit_tdata;
  logic         m_fit_tvalid;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [7:0]   scan_out;

  uhuru_sync dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tuser   (4'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_fit_tdata    (m_fit_tdata),
    .m_fit_tvalid   (m_fit_tvalid),
    .m_fit_tready   (1'b1),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Control outputs, one bit each. TLAST, TUSER and data are judged only with
  // their valid. scan_out is left out: the interface specification gives no
  // functional-mode value for it in a stitched netlist.
  localparam int CONTROLS = 12;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_fit_tvalid", "s_axil_awready",
    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"
  };

  // The first eight are 0 while the reset is applied and in the cycle after
  localparam logic [CONTROLS-1:0] ZERO_IN_RESET = 12'h0ff;

  assign controls = {
    s_axil_rresp, s_axil_bresp,
    s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
    s_axil_awready, m_fit_tvalid, m_axis_tvalid, s_axis_tready
  };

  int   failures = 0;
  int   reported = 0;
  logic reads_done = 1'b0;
  int unknown_cycles [CONTROLS];

  task automatic fail(input string message);
    failures++;
    if (reported < REPORT_MAX) begin
      reported++;
      $display("FAIL %0s", message);
    end
  endtask

  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Control outputs after a rising edge, sampled at the falling edge
  task automatic check_cycle(input int cycle, input logic in_reset_window);
    for (int i = 0; i < CONTROLS; i++) begin
      if (!known(controls[i])) begin
        unknown_cycles[i]++;
        fail($sformatf("cycle %0d after release: %0s is %b", cycle, control_names[i], controls[i]));
      end else if (in_reset_window && ZERO_IN_RESET[i] && controls[i] !== 1'b0) begin
        fail($sformatf("cycle %0d after release: %0s is 1 at the end of reset", cycle, control_names[i]));
      end
    end

    // No beat appears until a measurement has been received
    if (m_axis_tvalid === 1'b1 || m_fit_tvalid === 1'b1) begin
      fail($sformatf("cycle %0d after release: output valid without a measurement", cycle));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int reset_cycles = 8;
  int release_cycle = 0;
  int core_cycle = 0;

  always @(negedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Reset, then the idle run with a check at every falling edge
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Lead-in cycles give every flop a clean first edge. The reset starts
    // before a rising edge of axi_clk, so both domains see it at once.
    repeat (LEAD_CYCLES) begin
      @(negedge core_clk);
    end
    while (axi_clk !== 1'b0) begin
      @(negedge core_clk);
    end

    rst_n = 1'b0;
    repeat (reset_cycles) begin
      @(negedge core_clk);
    end
    rst_n = 1'b1;
    release_cycle = core_cycle;
    $display("rst_n low for %0d core_clk cycles, released at %0.1f ns", reset_cycles, $realtime);

    // Cycle 0 is the last edge in reset, cycle 1 the first edge out of it
    for (int cycle = 0; cycle <= RUN_CYCLES; cycle++) begin
      check_cycle(cycle, cycle <= 1);
      if (cycle < RUN_CYCLES) begin
        @(negedge core_clk);
      end
    end

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("%0s unknown in %0d of %0d cycles", control_names[i], unknown_cycles[i], RUN_CYCLES + 1);
      end
    end
    $display("idle run %0d core_clk cycles checked", RUN_CYCLES + 1);
    if (!reads_done) begin
      fail("register reads not finished in the idle run");
    end
    $display("failures %0d", failures);
    $finish;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // One read: ARVALID from the falling edge of axi_clk until it is taken,
  // then RDATA judged with RVALID (RREADY is tied high). Returns the
  // axi_clk cycles waited.
  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected, input string name,
                            output int waited);
    @(negedge axi_clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;

    waited = 0;
    @(posedge axi_clk);
    while (s_axil_arready !== 1'b1 && waited < READ_LIMIT) begin
      waited++;
      @(posedge axi_clk);
    end
    @(negedge axi_clk);
    s_axil_arvalid = 1'b0;
    if (waited == READ_LIMIT) begin
      fail($sformatf("%0s read: ARREADY not seen in %0d axi_clk cycles", name, READ_LIMIT));
      return;
    end
    while (s_axil_rvalid !== 1'b1 && waited < READ_LIMIT) begin
      waited++;
      @(negedge axi_clk);
    end
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("%0s read: RVALID not seen in %0d axi_clk cycles", name, READ_LIMIT));
    end else if ($isunknown(s_axil_rdata)) begin
      fail($sformatf("%0s read: data %b has X or Z bits", name, s_axil_rdata));
    end else if (s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
      fail($sformatf("%0s read: data %h response %b, expected %h response 00",
                     name, s_axil_rdata, s_axil_rresp, expected));
    end else begin
      $display("%0s read: data %h after %0d axi_clk cycles", name, s_axil_rdata, waited + 1);
    end
    // RVALID falls on the next edge, with RREADY high
    @(negedge axi_clk);
  endtask

  // ARVALID of the ID read rises in the first axi_clk cycle after the reset,
  // the earliest that AXI allows. SESSION_HI follows with no SESSION_LO read
  // before it, so it returns the snapshot's reset value.
  initial begin
    int waited;

    @(posedge rst_n);
    @(posedge axi_clk);
    read_check(ADDR_ID, BLOCK_ID, "ID", waited);
    read_check(ADDR_SESSION_HI, 32'd0, "SESSION_HI", waited);
    reads_done = 1'b1;
  end

endmodule
