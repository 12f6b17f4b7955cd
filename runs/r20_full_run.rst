Full run r20: the reworked miss unit, scan trees and own clock distribution
==========================================================================

Run r20 is the first run since r11 to start from an empty build folder and
take every stage in turn: synthesis of the current RTL (the ``odp_miss``
rework of commit 5420498 on top of 0370f10), the floorplan, placement with
the scan stitch and scan trees of run r19, the own clock distribution of run
r15, global route with design, setup and hold repair, and detailed routing
run to convergence for the first time. Every stage ran at 8 threads, the
detailed router at 10. The flow is that of commit 4e7fa46.

Stages
------

.. code-block:: text

   stage           time     cells     cell area  util   setup WNS   TNS          hold WNS
   synthesis       6.4 min  108,248   16,953 um2 35.2%  -           -            -
   floorplan       7.5 min
   placement       16.9 min 105,229   17,009 um2 35.3%  -           -            -
   clock tree      12.6 min 110,880   17,934 um2 37.2%  -93.9 ps    -808.1 ps    -9.4 ps
   global route    23.5 min 111,285   18,008 um2 37.3%  -150.9 ps   -10,588.5 ps +7.8 ps

Cells exclude taps, fill and the twelve SRAMs; utilization is the cell area
over the core less the SRAMs (48,228 um2). The floorplan stage reports 48%
with the SRAMs counted. Slack is the flow's view at both corners together:
placement parasitics after the tree, global-route parasitics after global
route. The SLVT share is 9.7% after synthesis and 5.4% after global route.

Clock tree
----------

The stage took 12.6 minutes against 35 for r18: the tree itself 37 s,
``repair_design`` 44 s and the setup and hold repair 339 s. Before repair the
worst setup slack was -380.8 ps and hold -36.4 ps. Repair stopped at its cap
of 500 iterations with -93.7 ps on
``g_port_count[0].placement_taken`` (from the port enable flop
``run_west``), and 2,758 hold buffers took hold to -9.1 ps (r18: 3,410).

Tap padding brought the tap means (arrival at the leaf drivers, SS) from 419
to 466 ps down to a spread of 456 to 479 ps. The second round overshot on
four taps, where a pad added 26 ps instead of the 21.3 ps measured on
average, so the spread after padding (23 ps) is twice the half pad that the
plan allows for. At the registers (tree statistics on ``4_cts.odb``, SS,
placement parasitics) the 16 tap columns have means between 491 and 519 ps,
and the core registers arrive between 466 and 538 ps (5th to 95th
percentile 488 to 525 ps, mean 506 ps).

``make skew`` on ``4_cts.odb`` (placement parasitics):

.. code-block:: text

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1069    449.9    491.3    473.9    41.3     24.0
   slow   east  core_clk  1052    449.3    495.8    473.9    46.5     24.7
   slow   ahb   ahb_clk    216    119.6    123.7    122.6     4.1      3.0
   fast   west  core_clk  1069    279.4    304.7    293.6    25.2     14.1
   fast   east  core_clk  1052    278.5    305.1    293.6    26.6     15.1
   fast   ahb   ahb_clk    216     68.2     70.8     69.6     2.6      1.4
   check_skew: PASS, every port register within 30 ps of its clock's mean arrival

Global route
------------

Global route ended with no overflow after 20 of its extra iterations, as in
r18. On global-route parasitics setup read -181.0 ps (TNS -34,857 ps) and
hold -15.8 ps. ``repair_design`` inserted 218 buffers in 160 nets, the setup
repair stopped at its cap of 150 iterations at -150.9 ps with 437 failing
endpoints (TNS -10,588 ps), and 148 hold buffers took hold to +7.8 ps. The
stage took 23.5 minutes.

The 440 failing endpoints on the final global-route database sort into these
classes (worst slack of each):

.. code-block:: text

   endpoints  worst ps  class
   160        -150.2    behind g_bank[3].u_bank.c_op_q[49]: bank 3's SRAM inputs, dirty_own,
                        arbiter pointer and last, slot counts, credit_q
   66         -29.5     rp_tdata, rp_tkeep and rp_tvalid outputs, from u_park.u_store.skid_valid_q
   55         -43.5     clock gate enables (bank c_gate, park desc gates, miss decide)
   50         -13.2     u_miss.u_table ready and invalidate marks, from u_table.state
   38         -21.3     g_pipe intake_desc
   27         -9.8      u_dirty_log out slice, from the dl_ready input
   13         -118.6    u_park pending and query_match, from u_miss.u_decide.open_desc
   31         -38.6     others (u_req_xbar bank_hostop from the core reset copy, scan_out[6],
                        bank 3 dirty_out, u_table note_same and waiter_data)

The bank 3 class is one wire. ``c_op_q[49]`` drives a placement buffer
(BUFx10 at x = 157 um) beside it, whose net runs to its two loads at
x = 312 um: 65.7 fF and 373 ps from the buffer's output to the XNOR2 behind
it. No step of the flow buffers a long wire unless its slew or capacitance
breaks a limit, and this one does neither, so every path from that register
across the bank carries the wire (r18's ``u_miss.hostop`` wire, 66.5 fF,
was the same kind).

Detailed route
--------------

The router ran at 10 threads with no end iteration. Pin access took 11
minutes.
The first pass ended with 43,813 violations after 37 minutes, most of them
M2 end-of-line keep-outs (13,335). The passes that followed took:

.. code-block:: text

   pass   time      violations after it
   0      37 min    43,813
   1      39 min     6,539
   2      22.5 min   4,792
   3      11.5 min     136
   4       2 min         9
   5       -             0

Routing took 1 hour 52 minutes, the whole step (pin access, routing, fill)
2 hours 6 minutes (7,632 s), with a peak resident size of 47.2 GB at 10
threads. The wire length after the first pass was 1.218 m. The detailed
routes ended with no violation: the first run of this design whose routing
converged.

What did not finish
-------------------

The final stage (metal fill, final database and GDS) on the routed database,
and a trial of route repair (setup and hold repair on the extracted routes,
then an incremental route) on a copy of it, were both under way when the
machine was replaced; the build folder was lost with it. No final database,
SPEF or sign-off report exists from r20, so its timing after detailed
routing was not measured.

Two defects were found by reading the flow while these ran:

- the clock distribution named each trunk, tap, leaf and pad net after the
  buffer that drives it, so a written netlist declared those names twice
  and Yosys rejected it; every check that reads a post-tree netlist would
  have failed to read it. The nets now carry an ``_n`` suffix.
- the scan shift check had a model only for ``ICGx1_ASAP7_75t_R``, and the
  clock distribution's gate copies are ``ICGx4``; models now exist for every
  drive and threshold of the kit's clock gate.

Run r21: repeaters by wire length
---------------------------------

Run r21 repeated r20 from an empty build folder with one change: design
repair after the tree and at global route buffered every wire longer than
100 um (``repair_design -max_wire_length 100``), aimed at the bank 3 wire
above. It made things worse:

.. code-block:: text

                                  r20            r21
   tree stage: nets buffered      (stock)        1,839 buffers in 1,581 nets
   tree stage: setup WNS / TNS    -93.9 / -808   -168.0 / -6,876 ps
   global route: WNS / TNS        -181.0 / -34,857 (before repair)
                                                 -179.1 / -76,144 ps
   global route: repair_design    218 buffers    1,261 buffers in 1,188 nets

The repair tool itself warns that a limit under 151 um raises wire delay on
this platform. After the setup and hold repair the incremental global route
stopped with GRT-0229 (an edge usage of 65,535, an underflowed counter). The
limit was taken out again; run r22 repeats r20's settings from the tree
stage on, with the renamed clock nets and the route repair stage.
