// ============================================================================
// asap7_seq_cells.v : gate-level models of the ASAP7 flops and latch
// ============================================================================
// Functions follow the kit's SEQ Liberty. Every output changes 1 ps after
// its clock edge, so flops behind zero-delay clock buffers and clock gates
// all sample before any of them changes. Compile this file first: its
// timescale then also applies to the netlist and the models after it.
`timescale 1ps / 1ps

// ============================================================================
// Shared state elements
// ============================================================================

// Rising-edge register, 1 ps clock to output
module asap7_seq_register (
  input  logic clk,
  input  logic next_state,
  output logic state
);

  logic clk_before;

  // Clock value before the current edge
  always @(clk) begin
    clk_before <= clk;
  end

  // An edge from or to X or Z may not be an edge at all, so the state is
  // kept only where both outcomes agree; otherwise it becomes X.
  always @(posedge clk) begin
    if (clk_before === 1'b0 && clk === 1'b1) begin
      state <= #1 next_state;
    end else if (state !== next_state) begin
      state <= #1 1'bx;
    end
  end

endmodule

// Latch, transparent while clk is at OPEN_LEVEL, 1 ps data to output
module asap7_seq_latch #(
  parameter logic OPEN_LEVEL = 1'b0
) (
  input  logic clk,
  input  logic data,
  output logic state
);

  // An unknown enable keeps the state only where data agrees with it
  always @(clk or data) begin
    if (clk === OPEN_LEVEL) begin
      state <= #1 data;
    end else if (clk !== ~OPEN_LEVEL && state !== data) begin
      state <= #1 1'bx;
    end
  end

endmodule

// ============================================================================
// Scan flops: QN = !(SE ? SI : D)
// ============================================================================
module SDFHx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~(SE ? SI : D)), .state(QN));
endmodule

module SDFHx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~(SE ? SI : D)), .state(QN));
endmodule

module SDFHx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~(SE ? SI : D)), .state(QN));
endmodule

module SDFHx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~(SE ? SI : D)), .state(QN));
endmodule

// ============================================================================
// Flops without scan: QN = !D
// ============================================================================
module DFFHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~D), .state(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~D), .state(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);
  asap7_seq_register u_state (.clk(CLK), .next_state(~D), .state(QN));
endmodule

// ============================================================================
// Lockup latch: transparent while CLK is low, Q = D
// ============================================================================
module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);
  asap7_seq_latch #(.OPEN_LEVEL(1'b0)) u_state (.clk(CLK), .data(D), .state(Q));
endmodule
