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

The route, swap and sign-off of e12 follow below.
