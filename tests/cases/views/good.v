// Small views in the form that make handoff writes, for the self-test of scripts/check_views.py
module odp_tracker (clk,
    hclk,
    pl0_valid,
    pl0_desc,
    pl0_ready,
    haddr,
    hrdata);
 input clk;
 input hclk;
 input pl0_valid;
 input [2:0] pl0_desc;
 output pl0_ready;
 input [1:0] haddr;
 output [1:0] hrdata;

 wire _000_;
 BUFx2_ASAP7_75t_R _001_ (.A(pl0_valid),
    .Y(_000_));
endmodule
