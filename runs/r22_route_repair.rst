Run r22: r20's settings again, the renamed clock nets, and route repair
=======================================================================

Run r22 started from an empty build folder on the machine that replaced the
one of runs r20 and r21 (flow of commit d0481c3, RTL 5420498). Synthesis,
floorplan and placement ran in run r21 with the same inputs, and r22 went on
from the clock stage once the wire-length limit of r21 was taken out. Every
stage ran at 8 threads, the detailed router and the route repair at 10.

Stages
------

.. code-block:: text

   stage                     time       setup WNS   TNS          hold WNS
   synthesis (r21)           4.5 min
   floorplan (r21)           3.5 min
   placement (r21)           14.5 min
   clock tree                14.8 min   -93.9 ps    -808.1 ps    -9.4 ps
   global route              35 min     -102.4 ps   -3,298.5 ps  +6.8 ps
   detailed route            2 h 6 min  -63.1 ps    -2,016.2 ps  -7.4 ps (extracted)

The clock stage gave the same slack as r20 to the tenth of a picosecond
(2,758 hold buffers again), so the renamed nets changed nothing there. At
global route the slack after routing read -195.6 ps (r20: -181.0); the
repair inserted 240 buffers in 175 nets and 157 hold buffers and ended at
-102.4 ps against r20's -150.9 ps. The slack is the flow's view at both
corners together.

Detailed route
--------------

As in r20 the router converged to 0 violations, after six passes
(43,813 ... 137, 11, 3, 3, 0 from pass 3 on), in 2 hours 6 minutes
(2:06:23) at a peak of 46.6 GB. Wire length 1.2145 m.

Route repair
------------

The new stage (``flow/scripts/route_repair.tcl``) extracts the detailed
routes with OpenRCX and repairs on them. As routed: setup -63.1 ps (TNS
-2,016 ps, 133 endpoints), hold -7.4 ps. ``repair_design`` inserted 72
buffers on 69 slew misses; the setup repair, at its cap of 150 iterations on
the worst 30% of the endpoints, resized 218 cells and ended at -0.8 ps with 2
endpoints failing (``rp_tdata[18]``); the hold repair resized 213 cells and
ended at +10.0 ps. 476 cells were new, resized or moved, and 1,013 nets
were routed again incrementally.

Final stage on the unrepaired routes (r22f)
-------------------------------------------

While the repair ran, the fill, final and GDS steps ran on a copy of the
detailed router's result with no repair (variant ``r22f``, 4 threads,
20 minutes). Sign-off checks on that database are below.

Sign-off checks run on r22f (``--only``, 2 cores each):

.. code-block:: text

   placement    PASS  (206 s)
   antenna      N/A   the kit has no antenna rules
   structure    PASS  (145 s), on the final netlist with the renamed clock nets
   equiv        PASS  (188 s), final netlist against synthesis, scan_en = 0
   parasitics   PASS  (1,630 s)
   lvs          7 of 8 items passed (670 s); the one failure is the pending row,
                since nothing under it fails any more
   slack        OPEN  setup/func/SS -63.1 ps (124 of 50,691 endpoints, -1.93 ns
                      in all), output setup -13.5 ps (rp_tvalid), hold -7.3 ps at
                      FF in func and shift (SRAM address, u_park.u_store)
   electrical   OPEN  slew over 0.32 ns: 186 pins at SS (0.448 ns), 29 at TT,
                      18 at FF

Not finished when the session closed: clocks, routing and drc on r22f, the
route repair's incremental detailed route on ``base`` (no ``6_final`` of the
repaired routes exists), and every other check. The repair's own view of
-0.8 ps setup and +10.0 ps hold has not been seen by sign-off.
