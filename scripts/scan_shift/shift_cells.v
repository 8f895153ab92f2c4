// ---------------------------------------------------------------------
// shift_cells.v   behavioural sequential cells for the shift simulation
// ---------------------------------------------------------------------

// The kit's flop and latch models change their outputs in the same time
// step as the clock edge, so a flop behind more clock buffers than its
// neighbour can take the neighbour's new value. These models give every
// storage output 100 ps, so the clock tree settles before any data moves.
// The script copies each module for every threshold voltage it finds.

`timescale 1ns/1ps

// ---------------------------------------------------------------------
// Scan flops
// ---------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

// ---------------------------------------------------------------------
// Plain flops
// ---------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.1 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.1 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.1 ~D;
endmodule

// ---------------------------------------------------------------------
// Lockup latches, open while CLK is low
// ---------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #0.1 D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #0.1 D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #0.1 D;
endmodule

// ---------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------

// The enable latch and the AND switch in zero time, so a gated clock
// edge reaches its flops in the same time step as the ungated ones.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(ENA or SE or CLK) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
