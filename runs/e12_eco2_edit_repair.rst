ECO 2 edit with its own repair, on the routed eco1
===================================================

Run e11 routed the delivered ``eco`` revision (ECO 2 on e10's routed
``eco1``), and its whole ``signoff run`` failed on ECO 2's own nets: setup
-117.4 ps at SS into ``u_miss.u_decide.open_ticket``, 49.4 fF on the new flop
``u_cdc.ctrl_level[1]`` (limit 46.08) and a clock slew of 125.8 ps at TT on
the leaf that flop joined. ECO 2's edit had no repair then. Run e12 repeats
``make eco VARIANT=eco`` with the repair that every edit now ends with
("odp_tracker plan", section The ECO stage).

Cause, read from the edit of e11
--------------------------------

A scratch STA session at the SS corner with placement parasitics on e11's
``5_9_eco_edit.odb`` gave -185.4 ps at ``u_miss.u_decide.verdict_q[0]``. The
path leaves the old gate ``_177505_`` at x = 349 um, next to its endpoints
(x = 349 to 353 um), and then runs through ``eco2_cell_21`` at x = 397,
``eco2_cell_20`` at x = 432 (an ``OR3`` whose other input net has 11 pins
around x = 476), back through the ``OAI22`` gates at x = 397 and into the
``AND2`` gates at x = 358: the mean of all neighbours had pulled the gates
towards early side inputs. ``u_cdc.ctrl_level[1]`` sat between its own
next-state logic near x = 150 um and the decision's ``NOR2`` at x = 293, so
its clock wire was long, and it drove the 0.58 ns slew listed at its ``QN``.

Edit
----

The patch is the same as e11's (``eco.patch`` compared equal). The same
scratch STA on each trial edit, worst of the changed endpoints of
``u_miss.u_decide``:

.. list-table::
   :header-rows: 1

   * - Edit
     - Worst slack (placement parasitics, SS)
     - Slew over 0.32 ns on ECO 2's nets
   * - e11 (no repair)
     - -185.4 ps (``verdict_q[0]``)
     - 16 pins, worst 0.61 ns at the scan input that ``ctrl_level[1]``
       drives (its ``QN`` 0.58 ns)
   * - flops beside their clock partner, ``repair_design`` on new nets, sizing
     - -119.8 ps (``verdict_q[0]``)
     - none listed
   * - and the new gates of failing paths moved onto them
     - +86.8 ps (``open_ticket[3]``)
     - ``eco2_cell_20/A`` 0.47 ns, the driver and the 10 old loads of that
       net 0.45 ns, five new inputs 0.34 ns
   * - and a buffer for new loads far from an old driver (e12)
     - +89.3 ps (``open_ticket[3]``)
     - none

The worst base paths of the same session (``g_bank[2]`` clock-gate enables,
-198.9 ps with placement parasitics) are the same in every edit; they are
-5.8 ps on eco1's routed parasitics after its swap (run e11).

The edit log of e12::

   eco_edit: 122 cells added, 3 of them registers
   eco_edit: 13 new gates moved onto their failing paths
   eco_edit: 10 buffers split new loads far from an old driver off its net
   eco_edit: design repair added 6 buffers
   eco_edit: setup repair resized 0 new and 0 old cells
   eco_edit: 130 cells added (16 of them buffers of the repair), 43 removed, 0 old cells resized, 0 old cells moved, new cells at most 96.2 um from their mean

The first trial with ``repair_design`` stopped on a Tcl error: eight patch
cells (``eco2_cell_40`` to ``eco2_cell_47``) drive nothing once the endpoints
take the patch logic, the sweep destroys them with the base cells they
replace, and the edit kept their stale handles. The edit now looks its cells
up again by name after the sweep. The counts of e10 and e11 (122 added, 51
removed) counted those eight cells on both sides: ECO 2 adds 114 patch cells
and removes 43 base cells. The trial that freed the nets of old drivers as
well stopped with RSZ-3006 on a held scan load, hence the buffers of step 2.

ECO 2 on the base alone
-----------------------

``make eco-edit VARIANT=eco2`` ran the same edit on r32's routed database
ahead of its swap (8 min 53 s)::

   eco_edit: 121 cells added, 3 of them registers
   eco_edit: 13 new gates moved onto their failing paths
   eco_edit: 9 buffers split new loads far from an old driver off its net
   eco_edit: design repair added 6 buffers
   eco_edit: setup repair resized 0 new and 0 old cells
   eco_edit: 126 cells added (15 of them buffers of the repair), 42 removed, 0 old cells resized, 0 old cells moved, new cells at most 100.2 um from their mean

Ten patch cells drove nothing and went with the sweep. With the scratch STA
session, the changed endpoints of ``u_miss.u_decide`` meet setup by 78.1 ps
at least, and no pin is over the slew limit. This edit was not routed.

The route, swap and sign-off of ``eco`` follow below.

Route of ``eco``
----------------

``make eco VARIANT=eco`` routed the 205 nets of the edit again (82 of them
had wires) at 8 threads, alone on the machine. Pin access took 18 min and
detailed routing 1 h 27 min (peak 45.6 GB), with 729, 172, 158, 23 and 0
violations after its five passes, in the first attempt.

The stage then filled the routed DEF, removed the dead nets and ran the
threshold swap: before it, setup -170.2 ps (eco1's mask into bank 2's clock
gate, as in e11) and hold -3.2 ps; after it, setup -5.6 ps (18 endpoints,
-80.2 ps in all) and hold met, with 569 cells to SLVT for setup, 43 for slew
and 8 slowed for hold (620 in the record), 71 pins over the slew limit in the
swap's own count. The shift-mode hold check after the swap found one
endpoint under 2 ps (1.8 ps) and restored no cell. ``eco-check`` passed,
``eco-frozen`` passed (8 macros and 143,625 grid shapes unchanged), ``make
scan-shift`` on ``6_final.v`` passed (8 chains, 23,890 flops), and ``make
handoff VARIANT=eco`` passed ``check-views`` and the trial top (11 min); its
LEF is unchanged, its three Liberty models are committed in ``views/eco``.

Sign-off
--------

``signoff run --only electrical,slack,clocks`` ran first, with e11's rows
still listed: capacitance passed at every mode and corner, clock slew at TT
passed, and the tool asked for those rows to be removed. Clock-pin slew at TT
from a scratch STA session on the same SPEF: no pin over 60 ps, worst
56.9 ps at an ICG's clock pin (the same session on e11's database gave 21
pins, worst 125.6 ps at ``u_cdc.ctrl_level[1]/CLK``, against sign-off's
125.8 ps). The rows were then renewed and the whole run started
(``make signoff-full VARIANT=eco RTL_REV=eco SIGNOFF_RUN_FLAGS="--record -j
7"``, 1 h 12 min, beside the end of the first run):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 69 pins over; worst place17679/A 0.3857 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.005629 ns (at least 0), g_bank[2].u_bank.host_read_q[0]$_SDFFE_PP0P_/QN
              to g_bank[2].u_bank.u_c_gate.u_cell_leaf1360/ENA; 18 of 50659 endpoints miss, by 0.08016 ns in all
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.052702 ns (at most 0.05), g_pipe[1].u_pipe.intake_desc[88]
   OPEN  goals        4 of 5 items passed
         fail bench_placements_per_ns: 1.287 (at least 1.33)
   SIGNOFF OPEN odp_tracker-eco (not signed off): 26 passed; open: slack, clocks, electrical, goals;
   not applicable: antenna, levels, faults, record

The 69, 48 and 51 slew pins are the same pins as in the base and ``eco1``
(compared by name at SS). Figures of the run: ``cells_added`` 130,
``cells_removed`` 43, ``cells_resized`` 620, ``cells_moved`` 0,
``nets_rerouted`` 357, hold +3.0 ps, power 94.0 mW, clock slew 48.4 ps, port
skew 52.7 ps. The setup miss is ECO 1's: the host term of bank 2 into its C
stage's clock-gate enables, which ``eco1`` alone misses by 5.8 ps (run e11).

Not done
--------

``eco2`` was edited but not routed. ``eco1`` was not edited again with the
new repair steps; its layout is e10's, made with the edit of commit d547620.
