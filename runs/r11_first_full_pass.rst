First full pass to GDS
======================

This run takes the RTL of commit 7652ba6 through every stage of the flow in
variant ``base``, from an empty build folder: ``make place``, then ``make cts``,
``make grt``, ``make route`` and ``make final`` in turn, at 8 threads (the
detailed router at 10). The flow files are those of commit 3d66805: global
route repairs hold and antennas, and the detailed router stops after its
first pass (iteration 0). The whole ``signoff run`` and the project's own checks then ran on the
final database and GDS.

Synthesis and placement
-----------------------

.. code-block:: text

   LVT=24550 RVT=66808 SLVT=9985 cells=101343
   SLVT share 9.9% (limit 25%)
   utilization 46.6% (target 46 +/- 3)
   chains {'clk': 7, 'hclk': 1}, 23512 of 23512 scan flops
   check_floorplan: PASS

Synthesis took 8 minutes, the floorplan 5 and placement 23.

Clock tree
----------

The SRAM clock pins were hung on register leaves 6 to 24 um from their
buffers, and the chains were stitched again leaf by leaf (246 to 416 leaf nets
for each ``core_clk`` chain, 23 for the ``ahb_clk`` chain; 1,581 buffers of
the old chain nets removed). The stage took 80 minutes at 8 threads.

.. code-block:: text

   after the tree, before repair   worst slack max -762.2   worst slack min -157.0
   setup repair                    5,625 endpoints failing, 1,687 repaired;
                                   473 buffers, 2,126 cells resized, 11 cloned
   hold repair                     4,712 endpoints failing; 9,251 hold buffers
   after repair                    worst slack max -428.7   tns max -6,236.9
                                   worst slack min +2.1

The worst setup endpoint before repair was the ``scan_out[6]`` output, and
after it the scan input ``SI`` of ``u_dirty_log.u_out_slice.out_data[51]``,
whose path starts at the ``scan_in[6]`` port:

.. code-block:: text

   scan_in[6] (in)                                    975.9
   wire23820/Y (BUFx24_ASAP7_75t_SL)   98.9 fF   40.9  1016.8
   u_dirty_log.u_out_slice.out_data[51]/SI       669.2  1686.0
   required (capture clock 1501.5, setup 224.0)        1247.5
   slack                                               -438.5

The chain's first flop lies far from its scan input pin, and the flow's SDC,
which leaves ``scan_en`` free so that shift paths get hold repair, times
that path at the functional period. Repair could not mend it and spent its
passes there. In the functional mode of sign-off ``scan_en`` is held at 0;
the shift mode times the path at 10 ns. A copy of the placed database was
taken through the same clock stage with a setup false path into every
``SI`` pin (23,512 pins) and stopped after 2,020 repair passes, when the
detailed router needed the memory: its worst endpoint by then was the park
store's ``keep`` clock gate enable at -238.6 ps, against -436.6 ps on the
``SI`` pin in the main run at the same point. Only one ``SI`` endpoint failed
setup (5,625 endpoints against 5,624).

The worst hold endpoint, ``u_cdc.counter[122]/SI`` from ``scan_in[0]``, has a
capture clock through ``clkbuf_leaf_122_clk_regs``, whose stage alone takes
195 ps at the fast corner (other leaf buffers take 20 to 60 ps).

Global route
------------

The project's own step (``flow/scripts/global_route.tcl``) routed with no
overflow, then repaired hold at both corners and looked for antenna
violations. The platform has no diode cell of class ``CORE ANTENNACELL``, so
``repair_antennas`` could add none; ``check_antennas`` found no violation on
the global routes. The step took 55 minutes, 40 of them in hold repair.

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2      1295233    501556   38.72%  0
   M3      1764876    456791   25.88%  0
   M4      1370534    443738   32.38%  0
   M5      1603422    128468    8.01%  0
   M6      1433278    509662   35.56%  0
   M7      1410125      8017    0.57%  0
   Total wirelength 1,397,361 um, 113,495 nets

   after global route   worst slack max -337.0   tns max -52,822.8   worst slack min -151.1
   after hold repair    worst slack max -337.0   tns max -53,868.8   worst slack min +5.5
   cells 114,045 (with taps), no placement failure

Skew at the port registers after the tree (``make skew`` on ``4_cts.odb``,
placement parasitics, one session a corner):

.. code-block:: text

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1065    438.9    583.7    488.4   144.7     95.3
   slow   east  core_clk   774    439.0    531.5    488.4    92.6     49.4
   slow   ahb   ahb_clk    216    122.6    129.6    125.7     7.0      3.8
   fast   west  core_clk  1065    264.8    368.4    292.4   103.6     76.0
   fast   east  core_clk   774    265.0    320.1    292.4    55.1     27.7
   fast   ahb   ahb_clk    216     69.0     74.5     71.3     5.6      3.2
   check_skew: FAIL (3)

The latest port registers are the park intake's ``high_q`` (``pk_tdata``),
behind a clock gate, at 583.7 ps against a mean of 488.4 ps; the earliest
are the park store's ``rp_tuser`` registers at 439.0 ps.

Detailed route
--------------

The router ran its first pass only (``DETAILED_ROUTE_END_ITERATION = 0``) at
10 threads: pin access 9 minutes, the pass 68 minutes, 78 minutes for the
step, with a peak of 44.8 GB of the machine's 47 GB (so no other run went
beside it). ``check_antennas`` found no violation on the routed wires.

.. code-block:: text

   Number of violations = 47066
   Viol/Layer      M1     M2    V2     M3   V3     M4   V4    M5  V5    M6  V6  M7
   CutSpcTbl        0      0     0      0  613      0  337     0  41     0  28   0
   EOL              0   2596     0    469    0    322    0    24   0    17   0   3
   Metal Spacing  391   1122     0   2520    0   1080    0   248   0   102   0  42
   Recheck         20   7165     0   4708    0   1224    0   168   0    15   0   0
   Short            0   4528   168   1077   36    889   53   180   7   153   2  12
   eolKeepOut       0  13248     0   1645    0   1600    0   123   0    72   0  18
   Total wire length 1,192,745 um (M2 251,253, M3 285,007, M4 289,029,
   M5 71,288, M6 291,446, M7 4,718); 1,380,798 vias

M2 holds 28,659 of the 47,066 violations, half of them end-of-line keep-outs.
The later passes, which rip up and reroute around each violation, are
closure work.

Fill and GDS
------------

Fill cells went in before the detailed-routing database was written
(``5_3_fillcell``, 27 s); ``make final`` wrote ``6_final.odb``, its SPEF and
netlist, and the 184 MB GDS in 13 minutes. ``runs/routed.png`` shows M5 to M7
of that GDS (``make picture-final``).

Sign-off
--------

``make signoff`` ran on this build folder at commit 28499b9: ``final`` was up
to date, the whole ``signoff run`` went beside the project's own checks, and
the skew check was to come after it. The own checks, each on the final
netlist or database:

.. code-block:: text

   scan-shift     PASS, 8 chains, 23512 flops (Verilator build 94 s, 105 s in all)
   fourstate      PASS: 18 control outputs known in every sample of 600 core cycles after reset
   slvt-final     LVT=35140 RVT=72356 SLVT=6549 cells=114045, SLVT share 5.7% (limit 25%)
   check-floorplan  utilization 46.6%, 8 chains (7 clk, 1 hclk), 23512 of 23512 scan flops: PASS

The skew check was run by hand (``make skew-final``) once the signoff run had
written its SPEF, after its per-corner SPEF fix (commit 12b66a1):

.. code-block:: text

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1065    430.6    570.4    497.8   139.8     72.6
   slow   east  core_clk   774    461.3    571.7    497.8   110.4     73.9
   slow   ahb   ahb_clk    216    109.5    116.7    112.8     7.2      4.0
   fast   west  core_clk  1065    260.0    356.7    302.6    96.7     54.2
   fast   east  core_clk   774    286.4    354.2    302.6    67.8     51.6
   fast   ahb   ahb_clk    216     62.8     68.9     65.4     6.2      3.5
   check_skew: FAIL (4)

The whole ``signoff run`` (both modes, SS, TT and FF), as far as it had come
when it was stopped; each line gives the check's own time:

.. code-block:: text

   PASS  lock, design (108 s), bench (175 s), coverage (331 s), mutants (498 s), size (70 s)
   pass but for a stale pending row: antenna, structure, placement, grid, equiv,
         crossings, macros, gatesim (596 s), parasitics, corners, power, ir (1690 s)
   OPEN  electrical   6 of 13: 483 pins over the slew limit at SS; 3 scan ports unbuffered
   OPEN  slack        26 of 36 items passed
   OPEN  lvs          6 of 7: 2746 shorts
   OPEN  drc          3 of 18: judged rules on M2 to M7 and V3; 53464 markers in 14 rules
                      that stock blocks break too; deck on 136 of 680 windows
   OPEN  routing      4 of 42 (3191 s): 31,618 violations, 13,086 of them
                      Lef58EolKeepOut on M2; shorts 4,423 on M2, 982 on M3, 872 on M4
   PASS  exceptions (3632 s), constrained (3635 s), sdc (3638 s)
   OPEN  clocks       11 of 16 (3635 s): port skew 73.9 ps SS, 60.1 TT, 54.2 FF
                      (limit 50 ps; 233 of 1849 port registers over at SS); clock-pin
                      slew 270.6 ps at TT (limit 60), 868 of 23512 pins
   N/A   frozen, rebuilt
   still running when stopped: goals, faults, levels, record, rtl

Slack from the signoff run:

.. code-block:: text

   setup/func/SS   -363.0 ps  u_park.event_match_q[0][1] to u_miss.u_covered_gate ENA; 977 of 48358 endpoints, -34.09 ns
   output_setup/func/SS  -58.5 ps  run_east to rp_tvalid; 4 of 636
   hold/func/SS      -2.4 ps  2 of 48350
   setup/func/TT   -107.2 ps  rp_tready to u_park.u_store.u_out_gate ENA; 3
   hold/func/TT     -10.8 ps  7
   setup/func/FF    -26.1 ps  rp_tready to u_park.u_store.u_out_gate ENA; 1
   hold/func/FF     -21.7 ps  u_host_slice.out_data[14] to u_miss.u_host_intake.skid[16]; 387, -3.245 ns
   hold/shift/SS, TT, FF  as in func; setup in shift met

Static IR drop (ir check logs, ideal supplies over each rail's 62 pin shapes
on M7): VDD worst 6.53 mV of 0.70 V (0.93%), VSS 6.27 mV (0.90%), against the
limit of 3%.

Whole run to the end
--------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` then ran once more on the same
build folder (commit 06a0f6e; ``final`` up to date, so the flow did not run
again) and came to its end: 2 h 31 min (9,071 s) in all, 14.5 GB peak, 5
steps passed and 2 failed. The whole ``signoff run`` took 8,742 s; its
verdicts equal those above for every check that had given one, and the rest
are:

.. code-block:: text

   OPEN  rtl      3 of 6 (8,706 s): 9,964 of 20,483 registers' next states,
                  36 of 629 outputs and 40 of 1,112 SRAM inputs not shown equal;
                  2,554 RTL and 2,135 netlist registers without a partner
   PASS  goals    2 of 2: bench_placements_per_ns 1.453 (at least 1.33),
                  bench_hit_latency_cycles 9 (at most 12)
   N/A   levels   no hardened block
   N/A   faults   no [[fault]] is listed
   FAIL  record   only on its stale pending row; --record wrote 22 figures
                  to runs/signoff.csv, which the next whole run compares
   SIGNOFF FAIL odp_tracker-base: 21 passed; failed: record; open: rtl,
         routing, drc, lvs, slack, clocks, electrical; not applicable:
         frozen, antenna, rebuilt, levels, faults

With the record row gone from ``signoff/pending``, every check that fails is
on the pending list. The own steps of that ``make signoff``:

.. code-block:: text

   final 2 s (up to date), scan-shift 12 s, fourstate 66 s, slvt-final 3 s,
   check-floorplan 75 s: pass
   signoff-full 8,742 s: FAIL (the record row above)
   skew-final 327 s: FAIL, 72.6 / 73.9 ps (slow, west / east) and
   54.2 / 51.6 ps (fast) from the core_clk mean, limit 30

``runs/signoff.csv`` is generated: ``signoff run --record`` wrote it in this
run. A run of ``make signoff`` from an empty build folder would add the flow's
4.4 hours (stage times above) to these 2.5 hours; it has not been run in one
piece.

The ``rtl`` check was also run on the placed database before routing
(variant pointing at ``3_place.odb``): it took 8,242 s and failed on register
names (see ``signoff/pending``), while equiv, structure, crossings, size and
gatesim passed on that netlist.

Findings for closure
--------------------

- The detailed router's later passes: M2 holds most violations
  (end-of-line keep-outs); 44.8 GB at 10 threads leaves no room beside it.
- Clock gate enables and the outputs behind late clock gates set the setup
  slack; they need RTL change (enables a cycle earlier) or the gates placed
  later in the tree.
- The flow's SDC times ``SI`` paths at the functional period with
  ``scan_en`` free; one path from ``scan_in[6]`` took the setup repair's
  passes. A setup false path into ``SI`` pins, kept for hold, is the
  candidate (sign-off times shift at 10 ns).
- Register names of unpacked arrays (the ``rtl`` check). A trial synthesis
  with read_slang's ``--no-implicit-memories`` keeps them as registers named
  by their flat bit; ``signoff run --only rtl`` on that synthesized netlist
  (a local variant) then proved every point, in 1,597 s.
- Port registers behind clock gates run up to 74 ps late.
