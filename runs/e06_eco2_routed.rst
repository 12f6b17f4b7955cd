ECO 2 routed on r23's final database
====================================

``make eco VARIANT=eco2 NUM_CORES=10`` on a copy of run r23's
``6_final.odb``, with the ECO synthesis ``eco2_syn`` of RTL 5420498 and
``eco/eco2.patch``. The edit was that of run record e05: the cone
comparison's patch of 53 gates and 3 registers, 56 cells added, 29 removed,
0 old cells resized or moved, the new flops on existing leaves and chains.
The route step took 123 nets (74 of them had wires) and found no wire to
split. Nothing else ran on the machine during the detailed routes.

First route: the guides of every other net cleared
--------------------------------------------------

The route step as of commit 049e47a cleared the guides of the 113,496 other
nets, so that the router would keep their wires as they were. Its detailed
route counted 1,662 violations after the first pass (as in e05), then 314,
260, 246, 241, 240 and 234, each later pass taking about a minute. It was
stopped there, 56 minutes after the session began: a net with wires and no
guides is kept even where it meets a new cell, and the router cannot mend
such a violation.

Second route: every net keeps its guides
----------------------------------------

The route step now keeps the guides of every net (commit 8c94418, run in
the same variant from the same edit). The detailed route, one attempt, no
DRT-1231:

.. code-block:: text

   pin access and track assignment    about 5 min
   first pass                         1,458 violations, about 13 min
   later passes                       286, 256, 117, 61, 60 (x6), 143, 80, 53, 53,
                                      35, 32, 27, 10 (x19), 0
   detailed route in all              41 min 54 s at 10 threads, peak 47.6 GB
   nets                               113,496 kept their wires, 1,032 of them
                                      routed again by the router

The stage then filled the rows (184,357 filler cells), checked the
placement and wrote ``6_1_fill.odb``. The flow's copy step for the final SDC
stopped the recipe (``cp: cannot stat 5_route.sdc``), and make deleted the
variant's ``6_final.odb``; the recipe now runs only the flow's final report
and GDS steps (``do-6_report do-gds``), which were then run by hand on the
written ``6_1_fill.odb``.

Not checked here
----------------

* Slack, electrical, DRC, LVS and the rest come from the variant's whole
  sign-off run, reported in the README's ECO table with its figures.
* The 10 violations that stayed through 19 passes before the last one were
  not read.

Whole sign-off run on this route (incomplete)
---------------------------------------------

``signoff run signoff/odp_tracker.toml -D variant=eco2 -D
design=build/rtl/eco2/design.json -j 8 --record`` was started on the
routed variant. The machine stopped before the run ended, so it gave no
verdict, no ``report.json`` was kept and ``runs/signoff.csv`` has no row
from it. The items that its console had printed by then:

.. code-block:: text

   PASS   lock, size, structure, bench (16 of 16 tests), grid, crossings,
          design, frozen, coverage, macros, lvs, placement, parasitics,
          corners, power, mutants, drc
   N/A    rebuilt, antenna
   FAIL   equiv: the output hrdata[1] and the register
          u_cdc.config_word_data[1] differ from the ECO synthesis
   FAIL   gatesim: the tests ahb_reset and eco read CTRL as 0 after a
          write of PARK_OFF, where the reference model reads 2
   FAIL   rtl: hrdata[1]; 40 registers, among them open_ticket[0] to [3];
          256 and 240 registers of u_park.wait_for_q left unpaired
   OPEN   electrical: 70 pins over the slew limit at SS (worst 0.4588 ns at
          eco2_cell_4/A2), 10 at TT, 4 at FF

The slack figures, routing, ir, clocks, sdc and the remaining items were
not printed before the stop and were not read. The equiv and gatesim
failures are one fault of the patch: the read-back of CTRL[1] and the
configuration word's bit 1 do not take the new PARK_OFF register, although
``make eco-check`` passed on this netlist. The two points are listed in
``eco/eco2.differs``, so that the next patch copies their whole ECO cone.
The rtl failure was not traced.
