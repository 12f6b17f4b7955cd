Merged RTL through placement and on to the routed database
==========================================================

This run takes the RTL of commit 64bd7da through the whole flow in variant
``base`` (``make final VARIANT=base NUM_CORES=6``). Against r05 the RTL has
the park payload carried east in 128-bit halves at half rate, registered port
counts, the miss unit's waiter write a cycle after its notice, separate port
enable flops, the registered verdict judgement in the pipes (9-cycle hit), the
pipes' spare intake register, and the fence fixes in the banks. The bench
gives 1.453 placements per ns and a 9-cycle hit on this RTL.

Synthesis and placement
-----------------------

.. code-block:: text

   LVT=24951 RVT=64644 SLVT=12222 cells=101817
   SLVT share 12.0% (limit 25%)
   cells 99579 16351.412                (placed, without taps)
   utilization 46.7% (target 46 +/- 3)
   chains {'clk': 7, 'hclk': 1}, 23511 of 23511 scan flops
   check_floorplan: PASS

Synthesis took 7 minutes, the floorplan 8 and placement 18 at 6 threads.

Timing at placement
-------------------

The placed database was timed at the slow corner in a separate session
(``estimate_parasitics -placement``), then given
``repair_timing -setup -setup_margin 0 -max_passes 100`` as in r05 and r06.

.. code-block:: text

   before repair   worst slack max -147.4   tns max -1346.4   28 endpoints
   after repair    worst slack max  -64.9   tns max   -99.3    2 endpoints

   pk_tready (output)                          520.0  584.9  -64.9 (VIOLATED)
   u_park.u_store.u_keep_gate.u_cell/ENA       892.9  927.3  -34.4 (VIOLATED)

==========================  ==============  ==============
figure                      r05             r08
==========================  ==============  ==============
setup WNS, before repair    -264 ps         -147 ps
setup TNS, before repair    -275,581 ps     -1,346 ps
endpoints that miss         4,068           28
setup WNS, after repair     -112 ps         -65 ps
==========================  ==============  ==============

Before repair the misses were the ``plN_ready`` and ``pk_tready`` outputs
(-84 to -120 ps), the park's pending compare (``pending_high1_q``, -60 ps),
the park store's replay beat count and its ``keep`` clock gate enable (-147
ps), and the pipes' new ``judged`` flops (-17 to -50 ps). After repair only
``pk_tready`` is beyond -50 ps. Its path starts at
``g_pipe[3].u_verdict_east.run_q`` at the east end and crosses the block
through three repeaters: synthesis had merged the park intake's enable flop,
which has no ``keep``, with the equal enable flops of the verdict slices. The
intake's flop now has ``keep`` on its process like the slices' (commit after
this run); that RTL is placed again in run r09.

Clock tree
----------

The clock stage hung the SRAM clock pins on register leaves 2 to 26 um from
their buffers and stitched the chains again (239 to 420 leaf nets a chain,
1,580 buffers of the old chain nets removed). Timed on the built tree before
repair, the clock gate enables lead the misses:

.. code-block:: text

   worst slack max -572.9    worst slack min -132.4   (after the tree, before repair)
   u_park.u_store.u_out_gate.u_cell/ENA               -450.3 (VIOLATED)
   u_miss.u_note_intake.u_head_gate.u_cell/ENA        -416.9 (VIOLATED)
   u_park.u_store.u_keep_gate.u_cell/ENA              -333.7 (VIOLATED)
   g_pipe[0].u_pipe.g_entry[0].u_store_gate.u_cell/ENA -166.2 (VIOLATED)
   u_miss.u_table.g_marks[12].u_gate.u_cell/ENA       -150.3 (VIOLATED)

As in r07, a gate's clock pin is reached about 270 ps before the registers,
so every enable that is computed in the cycle before loses that time.

Repair at the slow and fast corners together (``repair_timing`` with a setup
margin of 0 on the worst 30% of the 2,074 failing endpoints, then hold with a
margin of 10 ps) gave:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4690 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9025 hold buffers.
   worst slack max -262.1
   tns max -987.2
   worst slack min 3.9

The clock stage took 39 minutes at 6 threads, 33 of them in repair. The
chains stitched by leaf left 4,690 hold misses against 15,560 on the trial
database and 9,025 hold buffers against 13,106, still about 9% of the cells,
so the design is over the 100,000-cell ceiling after the tree.

Global route
------------

The stock global route step (``do-5_1_grt``, 10 threads, repair skipped)
spent 20 minutes in its pin-access pass and 30 overflow passes, and stopped
with 13 overflowed segments:

.. code-block:: text

   M4             1370534        482974           35.24%             1 /  0 /  1
   M5             1603422        133721            8.34%             0 /  2 /  8
   M6             1433278        490940           34.25%             1 /  0 /  2
   M7             1410125          6031            0.43%             0 /  1 /  2
   Total          8877645       2092219           23.57%             2 /  3 / 13
   [ERROR GRT-0116] Global routing finished with congestion.

The same route without the pin-access pass (now ``flow/scripts/global_route.tcl``,
4 threads, in a copy of the clock-tree database) took 16 minutes and ended
with none:

.. code-block:: text

   M2             1295410        515372           39.78%             0 /  0 /  0
   M4             1370534        461020           33.64%             0 /  0 /  0
   M6             1433278        493937           34.46%             0 /  0 /  0
   Total          8877645       2081526           23.45%             0 /  0 /  0
   worst slack max -267.3
   worst slack min -76.4

The derating of 0.10 on M5 to M7 gives M6 1,433,278 tracks against the
1,094,038 of the trial database. Wires crossing the middle of each SRAM
column, against 1,392 M6 tracks over the column and 141 M2 and 106 M4 tracks
in the channel:

==============  =====  ===  ===  =====  ========
column (um)     nets   M2   M4   M6     of tracks
==============  =====  ===  ===  =====  ========
banks 0 and 1   898    80   68   750    55%
banks 2 and 3   732    50   57   625    45%
park SRAMs 0-1  1410   163  126  1123   86%
park SRAMs 2-3  1065   156  126  783    65%
==============  =====  ===  ===  =====  ========

The narrower park transport took the bank columns down (916 and 843 nets in
r04), but the first park pair carries more than before, since its wires are
the park's own: the park's logic lies on both sides of it
(``runs/congestion.png``). Hold is not repaired at global route in this pass,
so the fast corner misses by 76 ps on global-route parasitics.

Project checks on the clock-tree database
-----------------------------------------

``make scan-shift NETLIST=.../4_cts.v`` (a netlist written from the clock-tree
database) traced the chains stitched by leaf and flushed them:

.. code-block:: text

   chain 0: pass, 3449 bits out 3319 cycles after in, inverted
   ...
   chain 7: pass, 6492 bits out 276 cycles after in, true
   scan-shift: PASS, 8 chains, 23511 flops

``make skew SKEW_DB=.../4_cts.odb`` (placement parasitics, one corner a
session) finds the port registers too far from the mean arrival:

.. code-block:: text

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1065    479.3    567.4    504.6    88.1     62.8
   slow   east  core_clk   774    431.9    548.7    504.6   116.8     72.7
   slow   ahb   ahb_clk    216    121.6    126.5    123.8     4.9      2.7
   fast   west  core_clk  1065    286.1    355.1    299.6    69.0     55.6
   fast   east  core_clk   774    256.9    330.8    299.6    73.9     42.7
   check_skew: FAIL (4)

The tree builder balances the register groups only to about 90 ps, and the
port registers at both ends fall on either side of the mean.

Detailed routing, first pass only
---------------------------------

Detailed routing was started from the global route without overflow, at 13
threads, with the router stopped after its first pass
(``DETAILED_ROUTE_END_ITERATION=0`` on the command line, to reach a routed
database sooner; the flow's own setting runs every pass). Pin access took 6.5
minutes and the first pass about an hour:

.. code-block:: text

   Completing 50% with 10652 violations.
   Completing 70% with 20925 violations.
       elapsed time = 00:33:11, memory = 39699.04 (MB).
   Completing 80% with 27294 violations.
       elapsed time = 00:42:42, memory = 44061.34 (MB).
   Completing 100% with 33389 violations.
   [INFO DRT-0199]   Number of violations = 46262.

The database after that pass and the fill cells (``5_route.odb``) was saved,
but with 46,262 router violations it is not a routed design: the later
passes, the final database, the GDS and the sign-off on them were not run.
The router's memory grows with the threads and peaked at 47 GB, the whole of the
machine's memory, so the next run of this stage uses fewer threads.
