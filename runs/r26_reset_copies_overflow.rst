Run r26: reset copies and pipe enables, overflow at the park SRAM pair
=====================================================================

Commit 1737876 gave the request and response crossbars, the host and
request slices and each verdict slice a local copy of the reset's last
stage (``g_reset_copy``), and each pipe a port enable flop of its own in
place of ``run_west``. The reason was the sign-off timing of run r23 at
SS: the worst setup path (-103.4 ps) ran from ``u_core_reset.rst_q`` to
``u_req_xbar.bank_hostop[58]`` through a chain of placement buffers (28
endpoints from ``rst_q``), and ``run_west`` reached
``g_port_count[1].placement_taken`` at -71.6 ps and ``pl1_ready`` at
-46.6 ps. The copies load from ``sync_q`` at the same edge as ``rst_q``,
so the ports see the same cycles; the top-level bench (15 of 15 runs,
1.453 placements per ns, 9 cycles of hit latency) and the four-state check
passed on it.

The run was ``make signoff NUM_CORES=8 ROUTE_CORES=10`` in a clean clone of
1737876, from an empty build folder.

Stages
------

.. code-block:: text

   stage          time     result
   synthesis      4 min    108,566 cells (r23: 108,240)
   floorplan      4 min
   placement      11 min
   clock tree     7 min    setup -0.4 ps, TNS -0.8 ps, hold -10.6 ps
                           (r23: -93.9 ps, -808.1 ps, -9.4 ps)
   global route   26 min   stopped: GRT-0116 after 30 congestion iterations

The global router's last report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1290607        508768           39.42%             3 /  0 / 343
   M3             1764876        548120           31.06%             0 /  0 /  0
   M4             1370534        510822           37.27%             3 /  0 / 1231
   M5             1603422        162121           10.11%             1 /  0 /  6
   M6             1433278        503407           35.12%             5 /  0 / 11342
   M7             1410125         24762            1.76%             1 /  0 /  3
   Total          8872842       2258000           25.45%            13 /  0 / 12925
   [ERROR GRT-0116] Global routing finished with congestion.

r23's global route ended with 0 overflow after 18 of its 30 iterations.

Diagnosis
---------

All 5,454 congested gcells are horizontal, and 4,917 of them lie at x = 370
to 410 um, over the park store's first SRAM pair (``u_sram_0`` at 378.5 to
395.3 um, ``u_sram_1`` to 412.0 um). An SRAM blocks M1 to M4, so a wire
across the pair has M6 alone over the macros, plus M2, M4 and M6 in the
strips above and below them (plan, "Wires across a bank pair").

Nets with pins on both sides of the pair (x < 380 and x > 410 um) at the
clock stage, counted on each run's ``4_cts.odb``:

.. code-block:: text

                                      r23      r26
   nets across the park pair 0-1     1,380    1,719
   of them driven by a placement
   buffer (``place*``)                 990    1,240

The flops of the units around the pair, by 50 um bin of x (r23 / r26):

.. code-block:: text

   unit                  300-350    350-400    400-450
   u_park.u_store        624 / 15   288 / 253  320 / 1010
   u_miss.u_table        608 / 1143 132 / 147  511 / 61
   u_park.g_ticket       286 / 500  400 / 191  787 / 382

In r26 the park store's flops moved east of the pair while the miss table
and half of the tickets stayed west of it, so their traffic crosses the
macros. The RTL change itself adds 16 flops; the new placement, not the
new nets, made the difference. The floorplan lets the placer put these
units on either side of the pair, and it did so differently in each run.

Decision
--------

The RTL went back to 5420498 (commit 1b6341b), so that the closure runs of
this session continue from r23's database, whose global route passed. The
change is kept in the history as 1737876, to come back once the placement
keeps the park store, its tickets and the miss table on one side of the
pair (a region for their flops, or guidance from the pair's crossing
count at placement). That was not tried in this session.

Not checked
-----------

* No detailed route, extraction or sign-off of this RTL.
* The clock-stage slack is the flow's own view on placement estimates.
* The crossing count takes a net's pins, not its routes; the flop
  histogram counts flops only, since synthesis flattens the gates.
