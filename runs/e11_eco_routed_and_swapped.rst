ECO 2 routed on eco1, and the threshold swap of both ECO revisions
==================================================================

Run e10 left the delivered ``eco`` revision (ECO 2 on the routed ``eco1``)
with its edit only (122 cells added, 51 removed). Run e11 routed it, ran the
new threshold swap on it and on ``eco1`` (``runs/r32_threshold_swap.rst``),
and signed both off. The ECO stages now start from ``6_1_routed.odb``, the
routed database ahead of the swap; for ``eco1`` that file was copied from
e10's filled database, which is what the new recipe writes there, so e10's
route was not run again.

Route of ``eco``
----------------

The first detailed route attempt reached 0 violations in 1 h 00 min at 8
threads (pin access 12 min, 0th pass 36 min with 570 violations at 70%).
Filler placement in the same session then did not end: after 80 minutes it
was still in row 0, and a debugger showed the same call each time::

   odb::dbHashTable<odb::_dbInst, 128u>::hasMember(char const*)
   odb::dbInst::create(...)
   dpl::Opendp::placeRowFillers(...)
   name: "FILLER_0_3577"

The run was stopped, and the routed database was lost with it. The route
step now writes ``5_10_eco_routed.odb`` before it fills. The second route
took 14 min of pin access and 1 h 18 min of detailed routing (peak 45.3 GB;
beside a ``signoff run`` for its first 30 minutes, with up to 21 GB
swapped), with 1,062, 174, 158, 30 and 0 violations after its five passes. Filler
placement stopped at the same place again, and so did it in a fresh
session reading the routed database, also with another name prefix
(``ECOFILL_0_3577``). Read from a DEF written from the same database, the
fill placed 183,395 fillers in 2 s. The fill is now a session of its own
(``flow/scripts/eco_fill.tcl``) that reads the routed DEF. ``eco-check`` and
``eco-frozen`` pass on the result (8 macros and 143,625 grid shapes
unchanged), and so does ``make scan-shift`` (8 chains, 23,890 flops).

The first whole ``signoff run`` of the result failed its grid check at once:
366,790 supply pins on no net, all of fillers (``FILLER_0_2/VDD`` and so
on). A DEF carries no global connection rules, so ``global_connect`` after
the fill tied nothing. ``eco_fill.tcl`` now sets the two rules again before
it connects; the run was stopped, and the filled and swapped databases of
e11 were connected by the same two rules before the final report and GDS
were made again.

The cause inside the database was not found: the first lookup of the same
name in the routed database returned at once, and no instance of the
database has a filler's name.

Threshold swap
--------------

.. code-block:: text

                           eco1 (e10 route)   eco (e11 route)
   setup before, SS        -170.2 ps          -215.7 ps
   setup after             -5.8 ps            -118.0 ps
   hold before, FF         -3.2 ps            -3.3 ps
   hold after              0.0                0.0
   cells to SLVT           567 + 42 (slew)    619 + 46 (slew)
   cells slowed            8                  8
   slew pins after         71                 84

The figures are the stage's own (``6_1_vt_swap.log``).

``eco1``'s whole ``signoff run`` after its swap (``--record``) ends SIGNOFF
OPEN: 25 checks pass, and slack (setup -5.8 ps at 18 endpoints, the base's
path into the park store's output gate), electrical (69, 48 and 51 slew
pins), clocks (port skew 52.5 ps) and goals (placement rate 1.287) stay open
under their rows. Hold passes at every corner (+3.0 ps). Goals
``cells_added`` 170 and ``cells_moved`` 21 are met, with 575 cells resized in
place.

For ``eco`` the swap could not take up ECO 2's own gates: the worst path,
``u_miss.u_decide.line_first[31]`` to ``open_ticket[0]``, is all SLVT and
misses by 117.4 ps in the stage's timing, because the ECO's park-off gating
drives 9 and 13 fF from an ``INVx1`` and an ``OR3x1`` with 115 to 160 ps
slews. ECO 2's edit sizes no cell (only ECO 1's edit has a setup repair).

``eco``'s second whole ``signoff run`` (``--record``, 1 h 5 min) ends SIGNOFF
FAIL: 26 checks pass, among them ``grid``, ``frozen``, ``equiv``, ``rtl``,
``gatesim``, ``lvs``, ``drc`` and ``routing``. It failed on items that had no
row when it started, all on ECO 2's own nets:

.. code-block:: text

   fail capacitance/func/SS: 1 pins over; worst u_cdc.ctrl_level[1]$_SDFFE_PP0P_/QN 49.36 fF (at most 46.08)
   fail slew/func/TT: 125.78 ps (at most 60), u_cdc.ctrl_level[1]$_SDFFE_PP0P_/CLK; 21 of 23890 pins over
   fail setup/func/SS: -0.1174 ns (at least 0), u_miss.u_decide.line_first[31]$_SDFF_PP0_/QN
        to u_miss.u_decide.open_ticket[0]$_SDFFE_PP0P_/D; 23 of 50659 endpoints miss

The rows are now in ``signoff/pending``; ``signoff run --only electrical``
with them ends OPEN, and clocks (65 minutes alone) was not run again. The fix
that follows is sizing and buffering in ECO 2's edit, within its budget
(122 of 200 cells used), and a new ECO route.
