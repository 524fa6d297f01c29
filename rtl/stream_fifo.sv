// ============================================================================
// stream_fifo.sv : two-entry output FIFO with registered head
// ============================================================================
// The head register drives the stream port directly. A push lands in the
// head when it is free or leaving, otherwise in the tail. Latency 1 cycle.

module stream_fifo #(
  parameter int WIDTH     = 64,
  parameter bit TAIL_GATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // push side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [1:0]       count,
  output logic             full_next,

  // stream port
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             tail_valid_q;
  logic [WIDTH-1:0] tail_data_q;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;

  assign pop   = out_valid & out_ready;
  assign count = 2'(out_valid) + 2'(tail_valid_q);

  // Occupancy
  always_comb begin
    if (tail_valid_q) begin
      head_valid_next = 1'b1;
      tail_valid_next = ~pop | push;
    end else if (out_valid) begin
      head_valid_next = ~pop | push;
      tail_valid_next = ~pop & push;
    end else begin
      head_valid_next = push;
      tail_valid_next = 1'b0;
    end
  end

  assign full_next = head_valid_next & tail_valid_next;

  // The raw reset also clears the valid, so nothing is offered once a reset
  // has been sampled.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid    <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      out_valid    <= head_valid_next;
      tail_valid_q <= tail_valid_next;
    end
  end

  // Head
  always_ff @(posedge clk) begin
    if (tail_valid_q) begin
      if (pop) begin
        out_data <= tail_data_q;
      end
    end else if (push & (pop | ~out_valid)) begin
      out_data <= push_data;
    end
  end

  // Tail
  if (TAIL_GATE) begin : g_tail_gate
    // Clocked on every push behind a valid head, so out_ready stays off the
    // gate's enable. A push that meets the pop of the only entry also loads
    // the tail, which is then empty and never read.
    logic tail_clk;

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (push & out_valid),
      .test_enable (scan_en),
      .clk_out     (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_data_q <= push_data;
    end
  end else begin : g_tail
    always_ff @(posedge clk) begin
      if (push & out_valid & ~(pop & ~tail_valid_q)) begin
        tail_data_q <= push_data;
      end
    end
  end

endmodule
