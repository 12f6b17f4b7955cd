Make signoff from an empty build folder, to its end
===================================================

Run r28 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` at commit d222c9a
(RTL 5420498, the flow of run r23 with ``ROUTE_REPAIR=full``), started at
21:38:36 with an empty build folder on a machine laid anew. Threads as
committed: 8 for the stages, 10 for the detailed router. It ran to its end in
16,448 s (4 h 34 min). During the flow, ``.ci/run`` ran beside it in a clean
clone (4 cores) until the first detailed route began, and the three ECO
revisions were synthesized (2 threads each).

Stages
------

Each figure is the stage's own report; r23's are from its run record.

.. code-block:: text

   stage                        ends at   took       setup WNS   TNS          hold WNS   r23
   synthesis                    21:41:59  3.4 min                                        3 min
   floorplan and its check      21:46:22  4.4 min                                        4.5 min
   placement                    21:56:09  9.8 min                                        10.5 min
   clock tree                   22:04:54  8.8 min    -93.9 ps    -808.1 ps    -9.4 ps    9 min, same figures
   global route                 22:25:10  20.3 min   -102.4 ps   -3,298.5 ps  +6.8 ps    20.5 min, same figures
   detailed route               23:34:07  68.7 min   -63.1 ps    -2,016.2 ps  -7.4 ps    65.5 min, same figures
                                                     (extracted, read by the route repair)
   route repair                 23:39:10  5 min                                          5 min
   whole design routed again    00:46:40  67.5 min   -103.4 ps   -2,831.1 ps  -3.7 ps    59 min, same figures
                                                     (extracted)
   fill, final report, GDS      00:55:54  9 min                                          8 min

The first detailed route counted 44,675 violations after its first pass and
0 after its last, with a peak of 48.7 GB (the router's own figure); the route
after repair counted 45,271 after its first pass and 0 at its end. Every
figure equals r23's and r27's: the flow repeats exactly at these thread
counts.

make signoff
------------

.. code-block:: text

   signoff: final pass in 11838 s
   signoff: handoff pass in 474 s
   signoff: scan-shift pass in 76 s
   signoff: fourstate pass in 29 s
   signoff: slvt-final pass in 3 s
   signoff: check-floorplan pass in 34 s
   signoff: signoff-full pass in 3966 s
   SIGNOFF OPEN odp_tracker-base (not signed off): 27 passed; open: slack, electrical;
     not applicable: frozen, antenna, levels, faults, record
   signoff: skew-final FAIL in 170 s
   7 passed, 1 failed, 16448 s in all

From 01:11 the whole sign-off run shared the machine with the ECO 1 route
(``make eco VARIANT=eco1``, 8 threads, up to 44 GB), which swapped up to
23 GB; its routing check took 3,915 s (r23: 3,210 s). The sign-off items in
the order they ended, with their seconds from the run's start:

.. code-block:: text

   PASS  lock, rebuilt (4 of 4: the committed views equal those that make handoff
         had just built), size, structure, design, bench (15 of 15), placement,
         grid, equiv (192 s), coverage, mutants, crossings, gatesim (22 of 22),
         macros, lvs (710 s), drc (949 s), power, parasitics, corners, ir (1,191 s),
         rtl (1,537 s), exceptions, clocks (16 of 16), constrained (19 of 19),
         sdc (21 of 21), routing (3,915 s)
   N/A   frozen (nothing frozen in the base), antenna (the kit has no rules)
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        32 of 36 items passed: setup/func/SS -103.37 ps
                      (u_core_reset.rst_q to u_req_xbar.bank_hostop[58], 151 of
                      50,691 endpoints, -2.699 ns in all); output_setup/func/SS
                      -46.6 ps (run_west to pl1_ready, 4 of 636 endpoints);
                      hold FF -3.7 ps in func and shift

Its figures (``build/signoff/full/report.json``): setup slack at SS, TT and FF
in ``func`` -103.4, +67.5 and +131.8 ps; hold +8.2, +2.4 and -3.7 ps; in
``shift`` setup +5.19, +5.41 and +5.53 ns and hold as in ``func``; router
violations 0; DRC violations 0; IR drop 1.068% (7.48 mV); power 92.66 mW;
111,774 placed cells; clock slew 44.97 ps; port skew 38.9 ps. The run
rewrote ``runs/signoff.csv`` with the same content as r23's.

The skew check on the sign-off SPEF gave r23's figures:

.. code-block:: text

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1069    416.7    473.8    455.6    57.1     38.9
   slow   east  core_clk  1052    447.0    489.4    455.6    42.4     33.8
   slow   ahb   ahb_clk    216    104.5    109.7    107.8     5.3      3.4
   fast   west  core_clk  1069    250.8    287.9    276.0    37.1     25.2
   fast   east  core_clk  1052    268.6    299.1    276.0    30.5     23.1
   fast   ahb   ahb_clk    216     61.1     64.6     62.8     3.5      1.8
   check_skew: FAIL (2)

Run time
--------

``make signoff`` from an empty folder took 4 h 34 min on this host, within
the 5 hours asked for; on r27's host (about twice as slow per stage) the flow
alone took 6 h 6 min. The two whole detailed routes are 136 of the flow's
197 minutes, and the second, after route repair, gains nothing (-63.1 ps
before it, -103.4 ps after).

Result
------

The base is not signed off: slack and electrical stay open, with the same
figures as r23, and the port-register skew misses at SS. Every other sign-off
item passes on the database that ``make signoff`` built from an empty folder.
