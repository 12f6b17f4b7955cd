The delivered ECO revision: ECO 2 on the routed eco1, first route
=================================================================

``make eco VARIANT=eco NUM_CORES=8`` runs the ECO 2 stage on the final
database of ``eco1`` (run e08). It was run twice in the session of run r28.

First attempt: a net list with garbage names
--------------------------------------------

The edit (02:16 to 02:18) wrote 193 names to ``5_9_eco_edit.nets``, the
first two of them stray bytes, and the route step stopped at once with
``eco_route: no net`` followed by those bytes. ECO 2's edit on the base had
failed in the same session with ``error writing "file4": invalid argument``
while writing the same list, and passed when run again. The cause was in
``eco_edit.tcl``: the sweep of dead gates probed destroyed nets with
``getName`` to skip them, and a handle to freed memory can return another
object's bytes instead of an error. Commit 2afee66 keeps each destroyed
handle and skips it by lookup, and checks that every name in the list is a
net of the edit before writing it.

Second attempt, commit 2afee66
------------------------------

.. code-block:: text

   eco_diff (first attempt; the second reused its patch):
             26072 endpoints in both, 8 with another function; 3 new, 3180 gone
   eco_edit: 124 cells added, 57 removed, 0 old cells resized, 0 old cells moved,
             new cells at most 260.3 um from their mean
             (the three new flops join leaves clk_leaf_226_n, clknet_leaf_10_hclk
             and the chain of u_cdc, as in ECO 2 on the base)
   equiv on the edit (-D stage=5_9_eco_edit): PASS, 6 of 6 items
   eco_route: 191 nets routed again, 83 of them had wires
   detailed route: violations after each pass 985, 289, 259, 160, 94 (seven passes),
             187, 40, 35, 35, 35, 28, 20, 33, 33, 33, 5, then 3 from the 23rd to
             the 46th and last pass; 54 min 30 s by the router's clock,
             8 threads, peak 46.1 GB
   Error: eco_route_detail.tcl: detail_route: 3 violations left after the detailed route

The three violations (``Recheck``, on M1 and M2 at about (54.5, 82.2) µm)
all lie on net ``_065902_``, which the edited netlist declares and connects
to nothing. The edit's sweep removes a gate once nothing reads it, and a net
that only such a gate drove is left without pins but with its old wires;
``eco_dead_nets.tcl`` removed those only after the route. A query on the
edited databases counts 48 nets without pins (40 with wires) in this edit
and 43 (34 with wires) in ECO 2's edit on the base; ECO 1's edit had none.
Commit 98ab2f9 removes them before the route.

Third attempt, commit 98ab2f9
-----------------------------

Started at about 04:13 with 10 threads for the router, on the same edit:

.. code-block:: text

   eco_route: 48 nets without pins removed before the route
   eco_route: 191 nets routed again, 83 of them had wires
   detailed route: violations after each pass 845, 189, 162, 63, 0

The router reached 0 violations by 05:00. The fill, the final report, the
GDS and the ECO checks that follow had not ended when this record was
written, so they have no result here.

Not done
--------

The ``eco`` variant's routed database was not finished when this record was written, so its sign-off run, its
hand-off views and ``signoff run --release`` on it were not run. ECO 2 on the
base (``eco2``) has an edit that passes ``equiv`` but was not routed in this
session: each detailed route here needs 44 to 48 GB, so only one runs at a
time, and the three variants' routes and sign-off runs did not fit after
r28.
