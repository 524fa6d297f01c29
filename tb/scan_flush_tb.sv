// ============================================================================
// scan_flush_tb.sv : scan shift through every chain of a gate netlist
// ============================================================================
// Shifts one random pattern into all eight chains at 100 MHz and finds, for
// each chain, the shift count after which the pattern leaves scan_out intact.
// One line a chain; scripts/scan_flush.sh judges lengths against the netlist.
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 8;
  localparam int MAX_CYCLES  = 16384;
  localparam int LEAD_CYCLES = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Shift mode runs both clocks at 10 ns, rising edges together
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #5;
    core_clk = 1'b1;
    axi_clk = 1'b1;
    #5;
    core_clk = 1'b0;
    axi_clk = 1'b0;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [127:0]      m_axis_tdata;
  logic [3:0]        m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic [63:0]       m_fit_tdata;
  logic              m_fit_tvalid;
  logic              s_axis_tready;
  logic              s_axil_awready;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  uhuru_sync dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .rst_n          (1'b1),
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
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in changes and scan_out is sampled at falling edges. observed[c]
  // holds scan_out after rising edge c, which took pattern[c] into the first
  // flop, so a chain of L flops gives observed[c] = pattern[c - L + 1],
  // inverted when L is odd.
  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int shift_cycles = 2700;
  int seed = 1;

  // Shortest shift count after which the pattern leaves intact, 0 if none
  task automatic find_length(input int chain, output int length, output logic inverted);
    length = 0;
    inverted = 1'b0;
    for (int candidate = 1; length == 0 && 2 * candidate <= shift_cycles; candidate++) begin
      logic polarity;
      logic intact;

      polarity = observed[candidate - 1][chain] ^ pattern[0][chain];
      intact = (polarity === 1'b0) || (polarity === 1'b1);
      for (int c = candidate - 1; intact && c < shift_cycles; c++) begin
        intact = (observed[c][chain] === (pattern[c - candidate + 1][chain] ^ polarity));
      end
      if (intact) begin
        length = candidate;
        inverted = polarity;
      end
    end
  endtask

  // Count of unknown scan_out samples from cycle 'first' on
  function automatic int unknown_count(input int chain, input int first);
    int count = 0;
    for (int c = first; c < shift_cycles; c++) begin
      if (observed[c][chain] !== 1'b0 && observed[c][chain] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failures;
    int random_state;

    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("seed=%d", seed));
    if (shift_cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: shift_cycles %0d above %0d", shift_cycles, MAX_CYCLES);
      $finish;
    end

    // Pattern
    random_state = seed;
    for (int c = 0; c < shift_cycles; c++) begin
      pattern[c] = $random(random_state);
    end

    // Lead-in cycles give every flop a clean first edge
    repeat (LEAD_CYCLES) begin
      @(negedge core_clk);
    end

    for (int c = 0; c < shift_cycles; c++) begin
      scan_in = pattern[c];
      @(negedge core_clk);
      observed[c] = scan_out;
    end
    $display("shifted %0d cycles at 10 ns, seed %0d", shift_cycles, seed);

    // Judge each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      int   bits;
      int   unknown;
      logic inverted;
      logic polarity_ok;

      find_length(chain, length, inverted);
      if (length == 0) begin
        failures++;
        $display("chain %0d length none: no shift up to %0d gives the pattern intact, %0d of %0d samples unknown FAIL",
                 chain, shift_cycles / 2, unknown_count(chain, 0), shift_cycles);
        continue;
      end

      // Every flop inverts and the lockup latch does not
      bits = shift_cycles - length + 1;
      unknown = unknown_count(chain, length - 1);
      polarity_ok = (inverted == length[0]);
      if (!polarity_ok || unknown != 0 || bits <= length) begin
        failures++;
      end
      $display("chain %0d length %0d pattern %0d bits intact polarity %0s expected %0s unknown %0d %0s",
               chain, length, bits, inverted ? "inverted" : "true", length[0] ? "inverted" : "true",
               unknown, (polarity_ok && unknown == 0 && bits > length) ? "PASS" : "FAIL");
    end
    $display("chains failed %0d of %0d", failures, CHAINS);
    $finish;
  end

endmodule
