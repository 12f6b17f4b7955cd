Base flow on the mended RTL
===========================

Run r29 is ``make final`` from an empty build folder on the RTL of commit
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

The stages take 1.5 to 2.7 times r28's time on this host (the simulations
beside it account for part of that in synthesis and placement), as r27 did on
a machine of the same kind. At that pace the two detailed routes (68.7 and
67.5 minutes in r28) take two to two and a half hours each.

Reading
-------

The clock stage's setup is 72.6 ps better than r28's on the same flow, with
the RTL changed only in the miss unit and the crossing; the worst paths have
not been read yet. Hold is 5.7 ps worse than r28's after the stage.

Not run yet: global route, the detailed routes, route repair, fill, GDS,
hand-off views, sign-off, and the ECO stages on this base.
