make signoff from an empty build folder, on a slower host
=========================================================

Run r27 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean clone at
commit 1c31992 (RTL 5420498, the flow of run r23 with ``ROUTE_REPAIR=full``),
with an empty build folder, started at 08:31:24 on a machine that had just
been laid anew. Threads as committed: 8 for the stages, 10 for the detailed
router.

Figures so far
--------------

Each figure is the stage's own report; r23's are from its run record.

.. code-block:: text

   stage                        ends at   took       setup WNS   TNS          hold WNS   r23
   synthesis                    08:38:03  6.6 min                                        3 min
   floorplan and its check      08:46:20  8.3 min                                        4.5 min
   placement                    09:02:23  16.1 min                                       10.5 min
   clock tree                   09:14:59  12.6 min   -93.9 ps    -808.1 ps    -9.4 ps    9 min, same figures
   global route                 09:46:34  31.6 min   -102.4 ps   -3,298.5 ps  +6.8 ps    20.5 min, same figures
   detailed route               12:05:46  139 min    -63.1 ps    -2,016.2 ps  -7.4 ps    65.5 min, same figures
                                                     (extracted, read by the route repair)
   route repair                 12:13:59  8.2 min                                        5 min
   whole design routed again    14:25:17  131 min    -103.4 ps   -2,831.1 ps  -3.7 ps    59 min, same figures
                                                     (extracted)
   fill, final report, GDS      14:38     13 min                                         8 min
   hand-off views               14:48     9.5 min (572 s), trial top PASS                8 min

The first detailed route counted 44,675 violations after its first pass,
as in r23, and ended with 0; its router reported 2 h 07 min elapsed and a
peak of 45.9 GB. The route again after repair counted 45,271 after its first
pass (r23: 45,271); that pass alone took 41 min 17 s with nothing else
running, peak 47.5 GB. Every figure read so far equals r23's, so the flow
repeats exactly at these thread counts; only the times differ.

The final stage took 21,994 s (6 h 6 min) from the empty folder, against
about 3 h 10 min of stages for r23. The project's own checks on r27's final
database and netlist then passed, as ``make signoff`` ran them beside the
whole sign-off run:

.. code-block:: text

   signoff: final pass in 21994 s
   signoff: handoff pass in 572 s
   signoff: scan-shift pass in 111 s
   signoff: fourstate pass in 38 s
   signoff: slvt-final pass in 3 s
   signoff: check-floorplan pass in 47 s

Run time
--------

The stages took 1.5 to 2.1 times r23's. The first detailed route shared the
machine with ``.ci/run`` (4 cores) and sign-off ``rtl`` and ``equiv``
runs for the ECO edits, and swapped 1.5 GB; the re-route had the machine to
itself and was still about twice as slow as r23's per pass, so the host is
slower. ``make signoff`` from an empty folder does not fit the 5 hours
asked for on this host: the flow alone took 6 h 6 min. What takes longest for no gain is the second whole detailed
route after route repair (59 min on r23's host, about 2 h here), which the
repair's +2.0 ps did not survive (r23: -63.1 ps before, -103.4 ps after).

Not done
--------

The whole sign-off run started at about 14:48. What it had printed at 15:30
(it runs in the clone, where the project's lock has nothing to compare, so
``lock`` was N/A there):

.. code-block:: text

   PASS  rebuilt, size, structure, design, bench (15 of 15), grid, placement,
         equiv, coverage, mutants, gatesim (22 of 22), crossings, lvs (1,189 s),
         drc (1,264 s), macros, parasitics, corners, power, rtl (2,110 s; 1 of
         73,377 points on 20,000 random cycles)
   N/A   frozen (nothing frozen in the base), antenna (the kit has no rules)
   OPEN  electrical: 25 slew pins at SS (worst _138795_/B 0.4256 ns), 8 at TT,
         3 at FF, in func and shift
   OPEN  slack: setup/func/SS -103.37 ps (151 of 50,691 endpoints, -2.699 ns
         in all, u_core_reset.rst_q to u_req_xbar.bank_hostop[58]);
         output_setup/func/SS -46.6 ps (pl1_ready, 4 endpoints); hold FF
         -3.7 ps in func and shift (u_miss.event_mask[11] to the scan input
         of u_miss.covered_mask[1])

By 16:16 it had also printed PASS for exceptions, constrained, clocks (16 of
16), sdc (21 of 21) and ir (2 of 2), each at about 4,300 s.

Each of these equals r23's. Routing and the items after it were still
running when this record was written, so the run gives no
verdict here and no ``runs/signoff.csv``, and the skew check that follows it
had not run. The base figures in the README stay those of r23; r27's
extracted figures after the flow equal them.
