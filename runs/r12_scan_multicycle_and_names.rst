Scan-input timing and register names
====================================

Run r11 left two flow problems that need no RTL change. The flow's SDC leaves
``scan_en`` free so that the shift paths get hold repair, which also times
every scan input (``SI``) at the 1 GHz functional period; the clock-tree
repair then spent its passes on paths such as ``scan_in[6]`` to an ``SI`` pin,
which sign-off never times at that period. Separately, synthesis inferred
memories for the RTL's unpacked arrays and widened them (``waiter`` became two
320-bit words), so the netlist's flip-flops were named
``u_miss.u_table.waiter[1][N]`` where the RTL has ``waiter[51][9]``, and the
``rtl`` check could not pair 2,554 of the RTL's registers.

Fixes:

- ``flow/scripts/flow.sdc``: setup into ``SI`` pins from ``core_clk`` gets ten
  cycles, the shift period, and hold stays on the launching edge. The reason
  is written beside the command; the sign-off ``shift`` mode checks the same
  paths at 10 ns at every corner, and the sign-off SDCs are unchanged.
- ``flow/odp_tracker/config.mk``: ``SYNTH_SLANG_ARGS = --no-implicit-memories``,
  so unpacked arrays stay registers named by their bit.

Run r12 took the same RTL (commit 7652ba6) from an empty variant folder
through global route, at 6 threads, with the two fixes. Synthesis gave
103,598 cells (r11: 101,343) and 23,495 flops (17 fewer, equal registers
merged); SLVT share 10.9%.

.. code-block:: text

                                        r11                  r12
   after the tree, before repair        -762.2 / -157.0 ps   -612.3 / -156.3 ps
   setup endpoints failing               5,625                  610
   after tree repair, setup WNS / TNS   -428.7 / -6,236.9    -287.5 / -2,575.8 ps
   after tree repair, hold               +2.1 ps              +1.2 ps
   hold buffers in tree repair           9,251                9,248
   tree repair time                      not logged alone     2,890 s at 6 threads
   global route overflow                 0                    0
   after global route, setup WNS / TNS  -337.0 / -53,868.8   -294.2 / -28,787.0 ps
   hold buffers at global route          345                  1,914
   cells after global route              114,045 (final)      114,106

The worst setup endpoints after global route are clock-gate enables, as in
r11 (``g_bank[3].u_bank.u_c_gate`` led during the tree repair).

The ``rtl`` check was run alone on the synthesized netlist of this synthesis
(a local variant naming ``1_synth.v`` and ``1_synth.odb``): every point was
proved in 1,597 s, against 8,706 s and 9,964 registers not shown equal on
r11's final netlist.

.. code-block:: text

   FAIL  rtl  6 of 7 items passed, 1597 s
         fail pending/*: nothing fails under the pending row odp_tracker:rtl: remove the row

Port skew on the r12 tree after repair (``make skew``, placement estimate):
87.8 / 89.5 ps from the core_clk mean at the slow corner (west / east), 73.8 /
49.9 ps at the fast corner, against 30.

Clock tree trials
-----------------

The tree alone takes about a minute to build, so tree settings were tried on
r12's placed database without the repair that follows (``ODP_CTS_TRIAL=1``
makes ``flow/odp_tracker/clock.tcl`` stop before it, and ``CTS_ARGS`` was set
on the command line). Clock arrival at the slow corner, placement estimate,
in ps:

.. code-block:: text

   tree settings                        ungated flops   gated flops   gate clock pins
                                        min   med  max  min  med  max  min  med  max
   stock (r12's)                        559   584  670  483  581  668  376  483  576
   clusters of 12, 20 um                557   592  686  483  578  632  376  482  549
   clusters of 20, 25 um, buffers 80 um 486   535  621  436  511  578  315  408  477
   clusters of 12, 20 um, gates 4/30 um 511   546  595  469  539  633  350  435  541

None brings the spread under 100 ps: the latest leaves sit behind long leaf
wires (``clkbuf_leaf_123_clk_regs`` takes 107 ps into 17 flops near the west
edge), and the gates' own subtrees differ in depth. ``-balance_levels`` is
obsolete in this OpenROAD. The tree needs a balanced structure of its own
rather than other settings of the stock builder; that is work for closure.

Not run: detailed routing and sign-off on r12 (the trial stopped at global
route), and the scan shift simulation on this netlist.
