// Zero-delay models of the two kit cells that the RTL instantiates, for
// bench runs outside the sign-off (make seed-regression). Each follows the
// cell's function in the kit's SEQ Liberty (asap7sc7p5t_SEQ_RVT): the kit's
// own Verilog models take their inputs through the timing checks' delayed
// nets, which Verilator leaves undriven.

// ff (IQN, IQNN): clocked_on CLK, next_state !D, clear !SETN (IQN low),
// preset !RESETN (IQN high), clear_preset_var1 L; QN is IQN
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

// clock_gating_integrated_cell latch_posedge_precontrol: the latch holds
// ENA | SE while CLK is low, and GCLK is CLK & IQ
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    iq;

  always_latch
    if (!CLK) iq = ENA | SE;

  assign GCLK = CLK & iq;
endmodule
