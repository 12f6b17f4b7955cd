ECO edits on run r27's clock-tree and final databases, judged before any route
==============================================================================

Run r27 is ``make signoff`` from an empty build folder at commit 1c31992
(the flow of run r23, RTL 5420498). Its clock stage reproduced r23's figures
(setup -93.9 ps, TNS -808.1 ps, hold -9.4 ps on placement parasitics). While
it routed, both ECO edits were run with ``ECO_ROUTE=0`` on a copy of its
``4_cts.odb`` and ``4_cts.sdc`` (``ECO_DB=...``), and sign-off's ``equiv``
and ``rtl`` were run on each edit with ``-D stage=5_9_eco_edit``. This
judges the patches and the edit, not the route: the start has no wires, and
its cell names are those of the clock stage, so the patches differ in detail
from the ones that the routed base will get. The ECO synthesis netlists
(``eco1_syn``, ``eco2_syn``) were made again from RTL 5420498 and the
patches in ``eco/``.

ECO 2
-----

.. code-block:: text

   commit 1c31992 (cone reads a cut)      patch of 72 gates and 3 registers
                                          edit: 75 cells added, 48 removed
                                          equiv FAIL: u_cdc.config_word_data[1] differs,
                                            a loop through _035158_ only in the final netlist
                                          rtl FAIL: 40 registers; 256 registers of the RTL
                                            and 240 of the netlist (u_park.wait_for_q) unpaired
   commit bb351db (whole cone)            patch of 127 gates and 3 registers
                                          edit: 130 cells added, 51 removed, 0 resized, 0 moved
                                          setup -126.1 ps, hold -13.4 ps (placement estimate
                                            of the edit's own session)
                                          equiv PASS (6 of 6 items, 79 s)
                                          rtl PASS (6 of 6 items, 1,336 s at -j 2)

The first patch wrote ``endpoint reg:u_cdc.config_word_data[1]/D
base:_175809_/Y``: the register's D net corresponded to a base net that the
patch also drives anew (a cut), so the listed point read that cut, whose
function had been built from base nets that only the random patterns call
equal. The whole copy of commit bb351db takes the point's ECO cone down to
registers and ports. The placement fix of the same commit (a patch buffer
whose driver has no place yet takes its neighbours' mean) let the edit
through where it had stopped with ``eco2_cell_39 connects to nothing that
is placed``.

ECO 1
-----

.. code-block:: text

   eco_mask: 26072 endpoints compared with the ECO netlist over 5120 patterns, 0 differ
   eco_mask: patch of 98 gates and 0 registers, 30 base nets driven anew
   eco_edit: setup repair resized 12 new and 21 old cells
   eco_edit: 98 cells added, 30 removed, 21 old cells resized, 11 old cells moved
   worst slack max -130.5, min -13.4 (placement estimate)
   equiv PASS (6 of 6 items, 102 s)

``rtl`` was not run on the ECO 1 edit.

For comparison, sign-off's ``rtl`` on r27's ``4_cts.odb`` itself (base RTL)
passed, 6 of 6 items, 1,510 s at -j 4, with no unpaired registers.

ECO 2 on r27's final database
-----------------------------

Once r27's flow had written ``6_final.odb`` (its figures equal r23's),
``make eco-edit VARIANT=eco2`` ran on it with the committed patch script
(172 s at 2 threads):

.. code-block:: text

   eco_diff: patch of 127 gates and 3 registers
   eco_edit: 130 cells added, 52 removed, 0 old cells resized, 0 old cells moved,
             new cells at most 74.2 um from their mean
   worst slack max -129.5, min -12.2 (the edit's own estimate)
   equiv PASS (6 of 6 items, 65 s)

``make eco-edit VARIANT=eco1`` then ran on the same database (303 s):

.. code-block:: text

   eco_mask: patch of 98 gates and 0 registers, 30 base nets driven anew
   eco_edit: setup repair resized 8 new and 10 old cells
   eco_edit: 98 cells added, 30 removed, 10 old cells resized, 4 old cells moved
   worst slack max -117.4, min -12.2 (the edit's own estimate; as on r23 in e05)
   equiv PASS (6 of 6 items, 84 s)

Neither edit was routed: a detailed route needs about 47 GB, and the base's
whole sign-off run held the machine for the rest of the session.

Not covered here
----------------

Routing, timing on extracted wires and every other sign-off item: the edits
on the routed base come next, each with its own record.
