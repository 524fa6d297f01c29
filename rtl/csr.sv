// ============================================================================
// csr.sv : AXI4-Lite register file
// ============================================================================
// Settings, session clear, counters and session read-back on axi_clk.
// A write lands on the edge that accepts its later channel.

module csr (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // AXI4-Lite write
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // AXI4-Lite read
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // settings
  output logic        enable,
  output logic [1:0]  ref_chain,
  output logic [2:0]  track_shift,
  output logic [5:0]  fade_thresh,
  output logic [3:0]  weight_shift,
  output logic        clear_toggle,
  output logic [3:0]  session_sel,

  // status, core_clk registers
  input  logic [31:0] meas_count,
  input  logic [31:0] overlength_count,
  input  logic [31:0] degenerate_count,
  input  logic        session_valid,
  input  logic [26:0] session_slope,
  input  logic [29:0] session_intercept
);

  // Word addresses; address bits [1:0] are ignored
  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_CTRL         = 6'h01;
  localparam logic [5:0] ADDR_REF_CHAIN    = 6'h02;
  localparam logic [5:0] ADDR_TRACK_SHIFT  = 6'h03;
  localparam logic [5:0] ADDR_FADE_THRESH  = 6'h04;
  localparam logic [5:0] ADDR_WEIGHT_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_MEAS_COUNT   = 6'h06;
  localparam logic [5:0] ADDR_OVERLEN      = 6'h07;
  localparam logic [5:0] ADDR_DEGEN_COUNT  = 6'h08;
  localparam logic [5:0] ADDR_SESSION_SEL  = 6'h09;
  localparam logic [5:0] ADDR_SESSION_LO   = 6'h0a;
  localparam logic [5:0] ADDR_SESSION_HI   = 6'h0b;

  localparam logic [31:0] BLOCK_ID = 32'h5553_0100;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ==========================================================================
  // Write channels
  // ==========================================================================
  // Address and data are taken independently and held until both are in.
  // Neither is taken while a response waits, so every write lands on the
  // edge that takes its later channel.
  logic        aw_held_q;
  logic [5:0]  aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic        w_strobe_q;

  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        write_now;
  logic        bvalid_next;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic        write_strobe;

  assign aw_take      = s_axil_awvalid & s_axil_awready;
  assign w_take       = s_axil_wvalid & s_axil_wready;
  assign aw_have      = aw_held_q | aw_take;
  assign w_have       = w_held_q | w_take;
  assign write_now    = aw_have & w_have;
  assign bvalid_next  = write_now | (s_axil_bvalid & ~s_axil_bready);
  assign write_addr   = aw_held_q ? aw_addr_q : s_axil_awaddr[7:2];
  assign write_data   = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strobe = w_held_q ? w_strobe_q : s_axil_wstrb[0];

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      aw_held_q <= aw_have & ~write_now;
      w_held_q  <= w_have & ~write_now;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr[7:2];
    end

    if (w_take) begin
      w_data_q   <= s_axil_wdata;
      w_strobe_q <= s_axil_wstrb[0];
    end
  end

  // Handshake outputs
  // The raw reset also clears them, so no transfer is taken or answered
  // once a reset has been sampled.
  always_ff @(posedge axi_clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~(aw_have & ~write_now) & ~bvalid_next;
      s_axil_wready  <= ~(w_have & ~write_now) & ~bvalid_next;
      s_axil_bvalid  <= bvalid_next;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // Every field sits in byte 0, so wstrb[0] alone decides a write.
  logic [2:0] shift_written;

  always_comb begin
    shift_written = write_data[2:0];

    if (shift_written < 3'd2) begin
      shift_written = 3'd2;
    end else if (shift_written > 3'd5) begin
      shift_written = 3'd5;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      enable       <= 1'b1;
      clear_toggle <= 1'b0;
      ref_chain    <= 2'd0;
      track_shift  <= 3'd3;
      fade_thresh  <= 6'd4;
      weight_shift <= 4'd8;
      session_sel  <= 4'd0;
    end else if (write_now & write_strobe) begin
      case (write_addr)
        ADDR_CTRL: begin
          enable       <= write_data[0];
          clear_toggle <= clear_toggle ^ write_data[1];
        end
        ADDR_REF_CHAIN: begin
          ref_chain <= write_data[1:0];
        end
        ADDR_TRACK_SHIFT: begin
          track_shift <= shift_written;
        end
        ADDR_FADE_THRESH: begin
          fade_thresh <= write_data[5:0];
        end
        ADDR_WEIGHT_SHIFT: begin
          weight_shift <= write_data[3:0];
        end
        ADDR_SESSION_SEL: begin
          session_sel <= write_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  // One read in flight. The data is sampled on the accepting edge, so a
  // write landing on the same edge is not yet seen.
  logic       ar_take;
  logic       rvalid_next;
  logic [5:0] read_addr;
  logic [29:0] snapshot_intercept_q;
  logic [31:0] read_value;

  assign ar_take     = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_take | (s_axil_rvalid & ~s_axil_rready);
  assign read_addr   = s_axil_araddr[7:2];

  always_comb begin
    case (read_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {31'd0, enable};
      ADDR_REF_CHAIN:    read_value = {30'd0, ref_chain};
      ADDR_TRACK_SHIFT:  read_value = {29'd0, track_shift};
      ADDR_FADE_THRESH:  read_value = {26'd0, fade_thresh};
      ADDR_WEIGHT_SHIFT: read_value = {28'd0, weight_shift};
      ADDR_MEAS_COUNT:   read_value = meas_count;
      ADDR_OVERLEN:      read_value = overlength_count;
      ADDR_DEGEN_COUNT:  read_value = degenerate_count;
      ADDR_SESSION_SEL:  read_value = {28'd0, session_sel};
      ADDR_SESSION_LO:   read_value = {4'd0, session_slope, session_valid};
      ADDR_SESSION_HI:   read_value = {2'd0, snapshot_intercept_q};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~rvalid_next;
      s_axil_rvalid  <= rvalid_next;
    end
  end

  // Session snapshot
  // SESSION_LO returns the live entry and keeps its intercept, so the
  // following SESSION_HI read belongs to the same fit. The snapshot is reset
  // so that a SESSION_HI read before any SESSION_LO read returns 0, as a
  // register reset test expects.
  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      s_axil_rdata <= read_value;
    end

    if (!rst_n) begin
      snapshot_intercept_q <= '0;
    end else if (ar_take & (read_addr == ADDR_SESSION_LO)) begin
      snapshot_intercept_q <= session_intercept;
    end
  end

endmodule
