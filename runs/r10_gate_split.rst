Clock gates split before the tree (experiment, not adopted)
===========================================================

After the tree the clock gate enables lead the setup misses (run r08). This
experiment split each large or spread clock gate into clones, one per local
group of its registers, before the tree, so that the tree would reach each
gate's clock pin later. It was run on a copy of the r08 placed database at 1
to 2 threads, through the clock stage's own steps (SRAM clocks off, split and
``repair_design``, the tree, detailed placement, SRAM clocks hung back, chains
stitched by leaf, the SDC read with the tree built), and timed at the slow
corner before repair. A trace from every former register back to its gate
confirmed that each register kept its gate's enable and scan enable on the
same clock port, and the trace failed on two doctored databases.

The rule finally tried split the 92 gates with at least 96 registers or a
spread of 90 um into 1,025 gates of at most 12 registers within 25 um, and
gave the tree the gates' nets with ``-clk_nets``. The first two rows count the
227 original gates, each at its worst clone.

=====================================  ============  ================
figure (before repair)                 no split      split, clk_nets
=====================================  ============  ================
gates whose enable fails               163           161
gate enable TNS                        -13.4 ns      -12.7 ns
worst gate enable                      -447 ps       -379 ps
setup endpoints failing                2,074         1,727
setup WNS / TNS                        -573 ps /     -614 ps /
                                       -66 ns        -82 ns
hold endpoints failing                 2,875         3,530
gate clock pins min/median/max         308/428/496   379/418/478
gated registers min/median/max         440/539/581   409/518/603
ungated registers min/median/max       512/539/609   470/497/572
clock buffers                          2,895         1,822
=====================================  ============  ================

Five other rules (smaller groups, the stock tree, ``-skip_nets``, only the
largest gates) were worse still on TNS and hold. The split gains little
clock: the tree builder puts a root and a leaf buffer under every gate, even
one of 8 registers, and an ICGx1 driving about 10 flops alone takes about
85 ps against about 110 ps for the stock tree under a gate. Spreading an
enable to many clones costs about as much (the ``out_gate`` enable took four
repair buffers, about 240 ps), and with ``-clk_nets`` the latency balancer
inserted 1 delay buffer instead of 72, so the registers spread wider and hold
got worse.

The worst enables are mostly long data paths: ``u_park.u_store.u_out_gate``
starts at ``rp_tready`` with 550 ps of input budget, and ``u_keep_gate`` misses
by 333 ps with its 32 flops inside 7.6 x 5 um, where the clock is not the
cause. The split is not part of the flow; the enables need shorter paths in
the RTL (an enable taken from a register, or computed a cycle earlier).
