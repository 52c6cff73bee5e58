// Flip-flop, latch and clock gate models of the kit's cells, for Verilator
`timescale 1ns/1ps

// Flip-flops with reset
module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q;
  output Q_N;
  input CLK;
  input D;
  input RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q;
  output Q_N;
  input CLK;
  input D;
  input RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  assign Q = state;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  assign Q = state;
endmodule

// Scan flip-flops
module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q;
  output Q_N;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q;
  output Q_N;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  assign Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  assign Q = state;
endmodule

// Set takes precedence, as the Liberty gives Q high with both asserted
module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q;
  output Q_N;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  input SET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B)
      state <= 1'b1;
    else if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

// Latches
module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input D;
  input GATE;
  reg state;
  always_latch
    if (GATE)
      state = D;
  assign Q = state;
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q;
  output Q_N;
  input D;
  input GATE;
  input RESET_B;
  reg state;
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input D;
  input GATE;
  input RESET_B;
  reg state;
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  assign Q = state;
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q;
  output Q_N;
  input D;
  input GATE_N;
  input RESET_B;
  reg state;
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D;
  input GATE_N;
  input RESET_B;
  reg state;
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  assign Q = state;
endmodule

// Clock gates, the enable latched while the clock is low
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
