// ASAP7 clock gates for gate-level simulation (their Liberty has only a statetable)

module odp_icg_latch (GCLK, ENA, SE, CLK);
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

// every drive and threshold of the kit's clock gate that the flow can place:
// synthesis's gates and the clock distribution's gate copies

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  odp_icg_latch u_latch (GCLK, ENA, SE, CLK);
endmodule
