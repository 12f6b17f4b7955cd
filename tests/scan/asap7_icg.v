// ASAP7 clock gates for gate-level simulation (their Liberty has only a statetable)

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_q;

  // transparent while the clock is low
  always @(*)
    if (!CLK)
      enable_q = ENA | SE;

  assign GCLK = CLK & enable_q;
endmodule
