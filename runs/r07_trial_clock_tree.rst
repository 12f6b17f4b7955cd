Clock tree and routing of the trial placement
=============================================

The placed trial design of r05 (RTL a68317e, variant ``b4``, 102,963 cells)
was taken through the new clock tree stage (``flow/odp_tracker/clock.tcl``)
and on to global and detailed routing, to shake out the stages after
placement before the changed RTL reaches them. The stages were started by
hand through ORFS on the ``b4`` folder, at 6 to 8 threads.

Clock tree
----------

The tree builder splits the core clock into a tree for the 224 clock gates
(``clk``, clustered four to a group) and one for the 7,736 ungated registers
(``clk_regs``), and builds a tree of its own below each gate. The SRAM clock
pins left the net before the tree and were hung afterwards on the nearest
ungated register leaf, 6 to 23 um from its buffer. A first attempt hung park
SRAM 1 on a gated leaf (``g_queue[0].entry_clk``); the hook now refuses a
leaf with a clock gate above it.

Clock arrival at the register clock pins (slow corner, placement parasitics,
clock wires on M5):

===================  ======  ====  ====  ====  ====  ====
registers            count   min   p10   p50   p90   max
===================  ======  ====  ====  ====  ====  ====
ungated              8,020   130   534   552   583   626
behind a clock gate  16,066  452   506   533   592   624
===================  ======  ====  ====  ====  ====  ====

The registers sit within about 90 ps of each other, but the clock gates'
own clock pins are reached at about 283 ps, so a gate's enable has about
270 ps less than a register-to-register path. ``-balance_levels`` changed
nothing (setup skew 308 against 311 ps) and ``-no_insertion_delay`` made it
worse (291 ps, hold skew -317 against -263 ps).

.. code-block:: text

   worst slack max -435.4     (after the tree, before repair)
   worst slack min -133.9
   u_park.u_store.u_out_gate.u_cell/ENA   -258.8 (VIOLATED)
   g_bank[3].u_bank.u_c_gate.u_cell/ENA   -248.5 (VIOLATED)

Repair after the tree
---------------------

A full setup repair over the 4,405 failing endpoints ran 1,100 iterations in
35 minutes with the worst slack fixed at -217 ps on that clock gate enable,
and was stopped. A second run repaired only the paths worse than -250 ps and
then hold with a 10 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 15560 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13106 hold buffers.
   worst slack max -258.8
   tns max -165236.1
   worst slack min -104.6

Of the loads of the 17,444 buffers named ``hold*`` in the database, 12,856
were scan-in pins: the chains, stitched by location at global placement, hop
from one leaf net to another at nearly every flop, and each hop is a
flop-to-flop path with no logic.

Fix: chains stitched again after the tree
-----------------------------------------

``flow/scripts/scan_reorder.tcl`` keeps each chain's slice of the core but
walks it leaf net by leaf net (leaf nets in a serpentine of their centres,
flops of a leaf in a serpentine), and removes the buffers that the old chain
nets leave driving nothing. On the same tree, before timing repair:

.. code-block:: text

   before: hold violations 6934 worst -110.7 ps
   scan_reorder: chain 0 clk 3400 flops on 265 leaf nets
   ...
   scan_reorder: chain 7 hclk 276 flops on 21 leaf nets
   scan_reorder: removed 1679 buffers that drove nothing
   after: hold violations 1477 worst -102.9 ps

The clock stage now stitches the chains again before it reads the SDC and
repairs, and repair aims at the worst 30% of the failing endpoints.

Global route
------------

The first global route stopped after 22 minutes of pin access on a flag that
the installed router does not take (``-congestion_report_iterations``); the
flags were corrected.

The second global route (8 threads, repair skipped, overflow allowed) ran 30
overflow passes in 65 minutes, after 22 minutes of pin access, and ended
congested. This database still had the old derating of 0.25 on every layer,
which the floorplan step stores, and the 13,106 hold buffers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1291901        548548           42.46%             6 /  0 / 808
   M3             1764876        559628           31.71%             0 /  1 /  2
   M4             1370534        566677           41.35%             6 /  0 / 4815
   M5             1415173        157330           11.12%             1 /  2 / 43
   M6             1094038        405690           37.08%            10 /  0 / 13618
   M7             1078306         12553            1.16%             2 /  0 / 45
   Total          8014828       2250426           28.08%            25 /  3 / 19331
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is horizontal: M6, the only horizontal layer over the SRAMs, and
M4 carry it, while M5 and M7 are barely used. The stock script's last
incremental route does not take ``-allow_congestion`` and stopped the step.
The trial database was not routed further; the merged RTL of r08, with the
128-bit park transport, the derating of 0.10 on M5 to M7 and the chains
stitched by leaf, went on instead.
