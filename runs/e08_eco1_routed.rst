ECO 1 routed on run r28's base, and its whole sign-off run
==========================================================

``make eco VARIANT=eco1 NUM_CORES=8`` ran on the final database of run r28
(``make signoff`` from an empty folder, r23's figures) at commit c160718's
ECO stage: the patch from the ``eco1`` synthesis (``eco_mask.py``), the edit
with every old cell locked and a setup repair by sizing, the incremental
route of the nets that the edit touched, fill, the flow's final report and
GDS, then the ECO logic check and the frozen check. The whole
``signoff run signoff/odp_tracker.toml -D variant=eco1
-D design=build/rtl/eco1/design.json --record`` followed. The route and the
first part of this sign-off run each shared the machine with another run
(the base's sign-off run, then the ``eco`` variant's route), which swapped up
to 23 GB.

ECO stage
---------

.. code-block:: text

   eco_mask: 26072 endpoints compared with the ECO netlist over 5120 patterns, 0 differ
   eco_mask: patch of 98 gates and 0 registers, 30 base nets driven anew
   eco_edit: setup repair resized 8 new and 10 old cells
   eco_edit: 98 cells added, 30 removed, 10 old cells resized, 4 old cells moved,
             new cells at most 16.1 um from their mean
   eco_route: 270 nets routed again, 202 of them had wires
   detailed route: violations after each pass 1177, 263, 247, 24, 1, 1, 0;
             42 min 01 s by the router's clock, 8 threads, peak 44.8 GB
   eco_dead_nets: 0 nets without pins removed
   eco-check: ECO CHECK PASS (26072 endpoints over 5120 patterns)
   eco-frozen: PASS, 8 macros and 145357 grid shapes unchanged
   scan-shift on build/flow/eco1/results/6_final.v: PASS, 8 chains, 23883 flops

The edit took 3 minutes (01:00 to 01:03), the route with its final report and
GDS from 01:11 to about 02:15.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN odp_tracker-eco1 (not signed off): 27 passed; open: slack,
     electrical; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24),
         size, equiv, rtl (1,473 s), structure, crossings, frozen (pins,
         outline, ports and clock_tree: 0 changes), placement, macros, grid,
         routing (3,041 s), power, ir, drc, lvs, corners, parasitics, clocks,
         sdc, constrained, exceptions, goals (cells_added 98 of at most 200,
         cells_moved 4 of at most 1,000)
   OPEN  slack        setup/func/SS -121.5 ps, g_bank[1].u_bank.levels_q[3] to
                      the enable of g_bank[1].u_bank.u_c_gate.u_cell, 315 of
                      50,691 endpoints, -10.59 ns in all;
                      output_setup/func/SS -46.3 ps (run_west to pl1_ready);
                      hold FF -3.8 ps in func and shift (u_miss.event_mask[11]
                      to the scan input of u_miss.covered_mask[1])
   OPEN  electrical   slew: 25 pins at SS (worst _138795_/B 0.4256 ns), 8 at TT,
                      3 at FF, in func and shift (the base's pins)

Figures (``build/signoff/full-eco1/report.json``): setup slack in ``func`` at
SS, TT and FF -121.5, +67.4 and +131.4 ps; hold +8.1, +2.2 and -3.8 ps;
``shift`` setup +5.19, +5.41 and +5.53 ns, hold as in ``func``; router
violations 0; DRC violations 0; LVS passes; IR drop 1.068%; 111,842 placed
cells; power 92.67 mW. The run added the ``odp_tracker-eco1`` rows to
``runs/signoff.csv``.

Reading
-------

ECO 1 fits its cell budget and routes clean, and every item that passes on
the base passes on it. Its new miss is the request mask in front of each
arbiter: the worst path runs from a bank's level register through the mask
to the enable of the bank's clock gate, 18 ps worse than the base's worst
path, with 315 endpoints failing against the base's 151. The base's open
items (the reset paths, ``pl1_ready``, the one hold endpoint and the 25 slew
pins) are unchanged, since the edit touched none of them.
