// ============================================================================
// top_smoke_tb.sv : smoke testbench of uhuru_sync
// ============================================================================
// Sends one run's beats, compares every corrected beat and fit record with
// the model's, reads the counters and prints latency and period figures.
// With +reset_at=N a reset at input beat N restarts the run from its start.

module top_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_IN   = 16384;
  localparam int MAX_OUT  = 16384;
  localparam int MAX_MEAS = 64;
  localparam int WATCHDOG = 200000;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================
  // axi_clk rises with every second core_clk edge
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;
  logic rst_n    = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [127:0] s_axis_tdata;
  logic [3:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_fit_tdata;
  logic         m_fit_tvalid;
  logic         m_fit_tready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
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
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [143:0] in_mem   [MAX_IN];
  logic [132:0] out_mem  [MAX_OUT];
  logic [63:0]  rec_mem  [MAX_MEAS];
  logic [71:0]  act_mem  [MAX_MEAS];
  logic [31:0]  meta_mem [7];

  string run_name;
  bit    backpressure;
  int    n_in;
  int    n_out;
  int    n_rec;
  int    n_act;

  initial begin
    string dir;

    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    backpressure = (run_name != "workload");

    $readmemh({dir, "/", run_name, "_in.hex"}, in_mem);
    $readmemh({dir, "/", run_name, "_out.hex"}, out_mem);
    $readmemh({dir, "/", run_name, "_rec.hex"}, rec_mem);
    $readmemh({dir, "/", run_name, "_meta.hex"}, meta_mem);
    n_in  = int'(meta_mem[0]);
    n_out = int'(meta_mem[1]);
    n_rec = int'(meta_mem[2]);
    n_act = int'(meta_mem[6]);
    if (n_act > 0) begin
      $readmemh({dir, "/", run_name, "_act.hex"}, act_mem);
    end
  end

  // ==========================================================================
  // Cycle count and failures
  // ==========================================================================
  int cycle;
  int errors;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("SMOKE ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Reset in mid-stream
  // ==========================================================================
  // Handshake outputs must be low from the edge that samples the reset low
  // up to the first edge after the one that samples it high again.
  int reset_at;
  bit reset_done;

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && !reset_done && in_index == reset_at) begin
      reset_done = 1'b1;
      $display("SMOKE reset at cycle %0d, input beat %0d, %0d beats out", cycle, in_index,
               out_index);
      fork
        begin
          #0.1;
          rst_n = 1'b0;
          repeat (8) @(posedge core_clk);
          #0.1;
          rst_n = 1'b1;
        end
      join_none
    end
  end

  logic [1:0] core_reset_seen;
  logic [1:0] axi_reset_seen;

  always @(posedge core_clk) begin
    if (core_reset_seen != 2'b11 && cycle > 2
        && (s_axis_tready || m_axis_tvalid || m_fit_tvalid)) begin
      fail("core_clk handshake output high in or just after reset");
    end
    core_reset_seen <= {core_reset_seen[0], rst_n};
  end

  always @(posedge axi_clk) begin
    if (axi_reset_seen != 2'b11 && cycle > 4
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
            || s_axil_rvalid)) begin
      fail("axi_clk handshake output high in or just after reset");
    end
    axi_reset_seen <= {axi_reset_seen[0], rst_n};
  end

  // ==========================================================================
  // CSI in
  // ==========================================================================
  int in_index;
  int gap_left;
  int meas_in;
  bit in_open;
  int first_in_cycle [MAX_MEAS];
  int last_in_cycle  [MAX_MEAS];

  task automatic present(input int index);
    s_axis_tdata  <= in_mem[index][127:0];
    s_axis_tuser  <= in_mem[index][131:128];
    s_axis_tlast  <= in_mem[index][132];
    s_axis_tvalid <= 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      in_index      <= 0;
      gap_left      <= int'(in_mem[0][143:136]);
      meas_in       <= 0;
      in_open       <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (!in_open) begin
        first_in_cycle[meas_in] = cycle;
      end
      in_open <= !s_axis_tlast;
      if (s_axis_tlast) begin
        last_in_cycle[meas_in] = cycle;
        meas_in <= meas_in + 1;
      end

      in_index <= in_index + 1;
      if (in_index + 1 < n_in && in_mem[in_index + 1][143:136] == 8'd0) begin
        present(in_index + 1);
      end else begin
        s_axis_tvalid <= 1'b0;
        gap_left      <= int'(in_mem[in_index + 1][143:136]) - 1;
      end
    end else if (!s_axis_tvalid && in_index < n_in) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else begin
        present(in_index);
      end
    end
  end

  // ==========================================================================
  // Output readiness
  // ==========================================================================
  // The mixed run holds each output low for a few hundred cycles now and
  // then, and otherwise takes a beat about two cycles in three.
  int axis_hold;
  int fit_hold;

  always @(posedge core_clk) begin
    if (!backpressure) begin
      m_axis_tready <= 1'b1;
      m_fit_tready  <= 1'b1;
    end else begin
      if (axis_hold > 0) begin
        axis_hold     <= axis_hold - 1;
        m_axis_tready <= 1'b0;
      end else if ($urandom_range(999) == 0) begin
        axis_hold     <= int'($urandom_range(400, 100));
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= ($urandom_range(2) != 0);
      end

      if (fit_hold > 0) begin
        fit_hold     <= fit_hold - 1;
        m_fit_tready <= 1'b0;
      end else if ($urandom_range(499) == 0) begin
        fit_hold     <= int'($urandom_range(1500, 300));
        m_fit_tready <= 1'b0;
      end else begin
        m_fit_tready <= ($urandom_range(1) != 0);
      end
    end
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================
  int out_index;
  int meas_out;
  bit out_open;
  int first_out_cycle [MAX_MEAS];
  int rec_index;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      out_index <= 0;
      meas_out  <= 0;
      out_open  <= 1'b0;
      rec_index <= 0;
    end else begin
      if (m_axis_tvalid && !out_open && first_out_cycle[meas_out] == 0) begin
        first_out_cycle[meas_out] = cycle;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (out_index >= n_out) begin
          fail("corrected beat beyond the expected ones");
        end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_mem[out_index]) begin
          fail($sformatf("beat %0d: got %h expected %h", out_index,
                         {m_axis_tlast, m_axis_tuser, m_axis_tdata}, out_mem[out_index]));
        end
        out_index <= out_index + 1;
        out_open  <= !m_axis_tlast;
        if (m_axis_tlast) begin
          meas_out <= meas_out + 1;
        end
      end

      if (m_fit_tvalid && m_fit_tready) begin
        if (rec_index >= n_rec) begin
          fail("fit record beyond the expected ones");
        end else if (m_fit_tdata !== rec_mem[rec_index]) begin
          fail($sformatf("record %0d: got %h expected %h", rec_index, m_fit_tdata,
                         rec_mem[rec_index]));
        end
        rec_index <= rec_index + 1;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite read
  // ==========================================================================
  // Driven and sampled 100 ps after an axi_clk edge, away from the flops
  task automatic axil_read(input logic [7:0] address, output logic [31:0] value);
    @(posedge axi_clk);
    #0.1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    while (!s_axil_arready) begin
      @(posedge axi_clk);
      #0.1;
    end
    @(posedge axi_clk);
    #0.1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge axi_clk);
      #0.1;
    end
    value = s_axil_rdata;
    @(posedge axi_clk);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;

    @(posedge axi_clk);
    #0.1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    while (!(address_done && data_done)) begin
      address_done = address_done | s_axil_awready;
      data_done    = data_done | s_axil_wready;
      @(posedge axi_clk);
      #0.1;
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      @(posedge axi_clk);
      #0.1;
    end
    @(posedge axi_clk);
    #0.1;
  endtask

  // Register writes are issued once their input beat is on the port
  initial begin
    @(posedge rst_n);
    for (int a = 0; a < n_act; a++) begin
      while (in_index < int'(act_mem[a][71:40])) begin
        @(posedge core_clk);
      end
      axil_write(act_mem[a][39:32], act_mem[a][31:0]);
    end
  end

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    axil_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h: got %h expected %h", address, value, expected));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int latency;
    int latency_max;
    int period;

    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    s_axis_tlast   = 1'b0;

    repeat (10) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;

    while ((out_index < n_out || rec_index < n_rec) && cycle < WATCHDOG) begin
      @(posedge core_clk);
    end
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog: %0d of %0d beats, %0d of %0d records", out_index, n_out,
                     rec_index, n_rec));
    end

    // Nothing more may leave
    repeat (200) @(posedge core_clk);

    check_register(8'h00, 32'h5553_0100);
    check_register(8'h18, meta_mem[3]);
    check_register(8'h1c, meta_mem[4]);
    check_register(8'h20, meta_mem[5]);

    // Figures, with both outputs always ready
    if (!backpressure) begin
      latency_max = 0;
      for (int m = 0; m < meas_out; m++) begin
        latency = first_out_cycle[m] - last_in_cycle[m];
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      period = (first_in_cycle[meas_in - 1] - first_in_cycle[1]) / (meas_in - 2);
      $display("SMOKE latency_cycles %0d", latency_max);
      $display("SMOKE meas_cycles %0d", period);
    end

    $display("SMOKE run %s: %0d beats, %0d records, %0d errors", run_name, out_index,
             rec_index, errors);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
