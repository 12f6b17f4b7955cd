Base flow on the mended RTL
===========================

Run r29 was ``make final`` from an empty build folder on the RTL of commit
2dc7607 (the INV_DONE fence of ce96359, the fill mark's turns of 2dc7607 and
the counter snapshot of bc1f82b, with the flow of r28 unchanged), started at
18:08:58 on a machine laid anew. Threads as committed: 8 for the stages, 10
for the detailed router. Unit and bench simulations ran beside it during
synthesis and placement, and ``.ci/run`` in a clean clone (4 cores) from
19:00.

Two earlier starts on this machine were stopped by hand, once after synthesis
and once in global route, because the RTL changed under them (first the
comments of 0ff2032, then the mend of 2dc7607); their results were not used.

Stages
------

Each figure is the stage's own report (setup and hold WNS and setup TNS after
the stage's repair); r28's are from its run record.

.. code-block:: text

   stage                        ends at   took       setup WNS   TNS          hold WNS   r28
   synthesis                    18:15:50  6.9 min    108,377 cells                       3.4 min, 108,240 cells
   floorplan and its check      18:24:24  8.6 min                                        4.4 min
   placement                    18:50:43  26.3 min                                       9.8 min
   clock tree                   19:04:16  13.5 min   -21.3 ps    -64.4 ps     -15.1 ps   8.8 min, -93.9 / -808.1 / -9.4 ps
   global route                 19:53:26  49.2 min   stopped: GRT-0116 after 30 congestion iterations
                                                                                         20.3 min, 0 overflow

The global router's last report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1290580        493677           38.25%             4 /  0 / 468
   M3             1764876        536536           30.40%             0 /  0 /  0
   M4             1370534        506535           36.96%             4 /  0 / 824
   M5             1603422        158186            9.87%             0 /  0 /  0
   M6             1433278        524817           36.62%             5 /  0 / 8184
   M7             1410125         29360            2.08%             0 /  0 /  0
   Total          8872815       2249111           25.35%            13 /  0 / 9476
   [ERROR GRT-0116] Global routing finished with congestion.

The stages take 1.5 to 2.7 times r28's time on this host (the simulations
beside it account for part of that in synthesis and placement), as r27 did on
a machine of the same kind. At that pace the two detailed routes (68.7 and
67.5 minutes in r28) take two to two and a half hours each.

Diagnosis
---------

``reports/congestion.rpt`` lists 3,661 congested gcells, all horizontal. By
20 um bin of x, their overflow is 469 at 360 um, 5,706 at 380 um, 3,168 at
400 um and 133 east of 440 um: the park store's first SRAM pair
(``u_sram_0`` at 378.5 um, ``u_sram_1`` to 412.0 um), over the whole height
of the core. This is r26's failure again (``runs/r26_reset_copies_overflow.rst``).

Counted on this run's ``4_cts.odb`` as in r26 (nets with pins on both sides
of the pair, x < 380 and x > 410 um, and the flops of each unit by 50 um bin):

.. code-block:: text

   nets across the park pair 0-1     r23 1,380   r26 1,719   r29 1,653

   unit                  300-350   350-400   400-450   (r29)
   u_park.u_store            170       275       752
   u_miss.u_table          1,096       211       109
   u_park.g_ticket           242       643       498

Of the 1,653 nets, 1,109 are driven by a placement buffer, 236 by a logic
gate and 146 by a park store flop. Traced back through buffers, 994 start at
a logic gate (synthesis flattens them, so they carry no unit name) and 128 at
``u_sram_0``'s read data, which must cross the pair to reach the replay
output whatever the placement.

As in r26, the park store's flops went east of the pair while the miss table
stayed west of it and the tickets split, so their traffic crosses the macros,
where only M6 runs east-west. The mends add a few gates to the miss unit; the
placement, not the new nets, made the difference. The floorplan leaves the
placer free to put these units on either side of the pair, and r23's passing
placement was one outcome of that freedom, not a margin.

Reading
-------

The clock stage's setup is 72.6 ps better than r28's on the same flow; the
worst paths were not read. Hold is 5.7 ps worse than r28's after the stage.

The flow needs a floorplan or placement that keeps the park store, its
tickets and the miss table on one side of the pair before this RTL can be
routed. The global placer here has no region or fence constraint (the
detailed placer has), so the candidates are the logic shares of the
floorplan, the order of the SRAM columns, or a placement step that seeds
these units' cells on one side; none was tried in this run.

Not run: the detailed routes, route repair, fill, GDS, hand-off views,
sign-off, and the ECO stages on this base.
