ECO stage trials
================

The two functional ECOs are built as a stage of the flow on a routed
database (see the plan, "The ECO stage"). No database of the current RTL was
routed during these trials: run r20 had reached its clock tree
(``4_cts.odb``, RTL at commit 874d132) when they began, and its global and
detailed route were still to come. The stage was therefore tried in parts on
what there was. The runs are named e1 to e4, and every database is a copy in
the stage's own build folder.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Start
     - What it tried
   * - e1
     - r20's synthesis (``1_synth.v``)
     - the comparison with the ``eco1`` and ``eco2`` syntheses
   * - e2
     - a copy of r20's ``3_place.odb``
     - the ECO 2 edit, both ECO checks and the scan shift
   * - e3
     - a copy of r11's ``6_final.odb`` (RTL 7652ba6)
     - the ECO 1 edit and the incremental route, with ECO 1 synthesized on
       r11's RTL
   * - e4
     - a copy of r20's ``4_cts.odb``
     - the edits of ``eco1``, ``eco2`` and ``eco`` in their own variants, the
       ECO checks, the scan shift and sign-off's layout checks

e1: the comparison on r20's synthesis
-------------------------------------

The ``eco1`` and ``eco2`` revisions were synthesized in variants of their own
(``make synth RTL_REV=eco1 VARIANT=eco1_syn``, likewise ``eco2``, 3 threads,
393 s and 345 s) and compared with r20's ``1_synth.v`` by
``flow/scripts/eco_diff.py``:

.. code-block:: text

   eco1
   eco_diff: 3072 random patterns and 2048 mined near the 61 where the netlists differ
   eco_diff: 26072 endpoints in both, 17796 with another cone structure, 516 with another function; 0 new, 0 gone
   eco_diff: cones of another structure hold 75853 base and 75807 eco cells
   eco_diff: cones of another function hold 7880 base and 7960 eco cells
   eco_diff: 449 cuts kept, 20 refused for moving other endpoints
   eco_diff: 3 endpoints take their ECO cone: reg:g_bank[0].u_bank.c_host_q reg:g_bank[2].u_bank.c_host_q ...
   eco_diff: patch of 3397 gates and 0 registers

   eco2
   eco_diff: 3072 random patterns and 2048 mined near the 32 where the netlists differ
   eco_diff: 26072 endpoints in both, 17710 with another cone structure, 8 with another function; 3 new, 0 gone
   eco_diff: cones of another function hold 907 base and 913 eco cells
   eco_diff: 7 cuts kept, 0 refused for moving other endpoints
   eco_diff: patch of 53 gates and 3 registers

The changed endpoints of ECO 1 all lie in the four banks:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Endpoints, four banks together
     - Count
   * - C stage operation register (``c_op_q``), ``c_lookup_q``, ``c_host_q``
     - 307
   * - arbiter pointers and last grant (``pointer_q``, ``last_q``)
     - 84
   * - SRAM address pins
     - 32
   * - pipe and host slot counters, read pointers, free flags, credits
     - 93

Those of ECO 2 are the eight registers of the decision that read PARK_OFF
(``open_ticket``, ``refused``, ``verdict_q``) and bit 1 of the configuration
word in ``u_cdc``, besides the three new registers.

A structural comparison would have taken two thirds of the design for
changed, since ABC maps the unchanged logic anew in every synthesis. The
functional one finds the true change, but ECO 1 still needs 3,397 gates
against a budget of 200. Synthesis has merged each bank's arbiter into the
logic around it: no net of the base equals an entry of the priority matrix,
even for two pipes, and the grant reaches the C stage's register and the SRAM
address by many separate paths. The patch therefore cuts in at some 450 nets
downstream of the grant, most of them with a few gates of the new grant logic
each. With random patterns alone the comparison saw only 381 changed
endpoints, since an INVALIDATE at the head of a host queue with a pipe asking
beside it showed in 61 of 3,072 patterns. The mined patterns bring the rest
in. Tying nets that looked constant over the patterns
had given 2,900 gates, but a rare net can look constant, so only nets that a
tie cell drives in the ECO netlist are tied now.

e2: ECO 2 on r20's placement
----------------------------

``make eco VARIANT=eco2_place ECO_REV=eco2 ECO_ROUTE=0`` ran on a copy of
r20's ``3_place.odb`` at 3 threads (about one minute for the edit). The
patch against the placed netlist had 48 gates and 3 registers (8 cuts):

.. code-block:: text

   eco_edit: u_cdc.ctrl_level[1]$_SDFFE_PP0P_ on leaf clk (7741 pins), in the chain
             after u_cdc.cfg_loaded$_SDFF_PP0_
   eco_edit: u_miss.u_decide.park_off_q$_SDFF_PP0_ on leaf clk (7742 pins), in the chain
             after u_miss.u_decide.open_ticket[2]$_SDFFE_PP0P_
   eco_edit: u_regs.park_off$_SDFFE_PP0P_ on leaf hclk (277 pins), in the chain
             after u_regs.g_prio[0].g_present.level[1]$_SDFFE_PP0P_
   eco_edit: 52 cells added, 30 removed, 0 old cells moved,
             new cells at most 15.8 um from their mean
   eco-frozen: PASS, 8 macros and 145357 grid shapes unchanged

Before the tree is built the clock is one net, so the new flops join it whole
here. ``make eco-frozen-selftest`` moved ``g_bank[0].u_bank.u_sram.u_ram`` by
one site and removed one VDD stripe on M5 in a copy of the start, and the
check found both. ``make eco-check-selftest`` failed the start netlist as it
must (8 endpoints differ, 3 missing).

The first edit of this run, from the patch before patterns were mined (47
gates and 3 registers, 51 cells added), passed the ECO check and the scan
shift:

.. code-block:: text

   eco_check: 26075 endpoints compared over 5120 patterns (2048 of them mined
              near the 46 where the start differs); 0 only in the layout, 0 missing
   ECO CHECK PASS
   chain 7: pass, 6599 bits out 277 cycles after in, inverted
   scan-shift: PASS, 8 chains, 23886 flops

The ECO check and the scan shift were not run again on the second edit (52
cells).

e3: ECO 1 and the route on r11's final database
-----------------------------------------------

r11's database is the only routed one, and its RTL (7652ba6) is older than
the ECO patches' base. ``odp_bank_arb.sv`` and ``odp_bank.sv`` are the same
at 7652ba6 and now, so ``eco/eco1.patch`` applies there, and ECO 1 was
synthesized on the tree of commit 3d66805, the flow that built r11 (351 s).
That synthesis names 17 registers by number only (``_176453_``), and they are
numbered differently in r11's netlist, so ``eco_diff.py`` now pairs such
registers by the function at their D input (all 17 were paired). This run
took the patch before patterns were mined:

.. code-block:: text

   eco_diff: 25699 endpoints in both, 414 with another function
   eco_diff: 290 cuts kept, 4 endpoints take their ECO cone; patch of 2472 gates
   eco_edit: 2474 cells added, 1738 removed, 0 old cells moved,
             new cells at most 21.3 um from their mean
   eco_route: 4292 nets routed again, 2104 of them had wires

The edit and the incremental global route went through, and the detailed
router then took up every net of the design, not only the 4,292: pin access
over 69,069 groups took 34 minutes at 3 threads, and track assignment laid out
all 942,663 wires. r11's own first pass had taken 68 minutes at 13 threads
and 43 GB, and the main run's router already held 35 GB of the machine's 47,
so the step was stopped in its first iteration. This run shows that the patch
applies to a routed database with fill, that no old cell moves, and that the
global route takes the edit. It does not show a detailed route, fill or a
final netlist after an ECO, nor timing: placement parasitics gave -2,534.8 ps
of setup after the edit, which was not compared with the start, and the new
drivers then still had their synthesized strengths (the edit now gives a net
that it drives anew at least its old driver's strength).

e4: the three variants on r20's clock stage
-------------------------------------------

The main run's detailed router held 35 to 45 GB from 06:33, so e4 waited
until 14 GB were free and started at 08:40. ``make eco VARIANT=V
ECO_ROUTE=0`` ran for ``eco2``, ``eco1`` and then ``eco`` (on the ``eco1``
edit) on a copy of r20's ``4_cts.odb`` at 3 threads, each followed by
``signoff run signoff/odp_tracker.toml -D variant=V -D stage=5_9_eco_edit
--only frozen,goals,placement,macros,grid`` and ``make scan-shift`` on the
edit's netlist. This run had the edit's later changes: drive strengths kept,
chain stages on the same leaf, and ties only from tie cells.

.. code-block:: text

   eco2  eco_edit: u_cdc.ctrl_level[1]$_SDFFE_PP0P_ on leaf clk_leaf_81 (12 pins)
         eco_edit: u_miss.u_decide.park_off_q$_SDFF_PP0_ on leaf clk_leaf_343 (22 pins)
         eco_edit: u_regs.park_off$_SDFFE_PP0P_ on leaf clknet_leaf_10_hclk (16 pins)
         eco_edit: 56 cells added, 28 removed, 0 old cells moved, new cells at most 15.8 um from their mean
         eco_check: 26075 endpoints compared over 5120 patterns ...; 3180 only in the layout, 0 missing
         ECO CHECK PASS
         eco-frozen: PASS, 8 macros and 145357 grid shapes unchanged
   eco1  eco_diff: 444 cuts kept; patch of 3375 gates
         eco_edit: 3375 cells added, 2306 removed, 0 old cells moved, new cells at most 20.4 um from their mean
         ECO CHECK FAIL: 6 endpoints differ, 0 missing
   eco   eco_diff: 8 cuts kept; patch of 113 gates and 3 registers
         eco_edit: 116 cells added, 44 removed, 0 old cells moved
         ECO CHECK FAIL (the endpoints of eco1 that differ, such as g_bank[2].u_bank.c_op_q[7])

The 3,180 endpoints only in the layout are the clock gate copies of the
trunk. ECO 2 on the clock stage passed its own checks and stays within its
budget (56 cells added, none moved). The ``eco1`` patch is wrong: on the
check's fresh patterns 6 endpoints in banks 0, 2 and 3 (pipe slot counters,
``host_count_q[2]`` and ``c_op_q[7]``) differ from the ``eco1`` synthesis.
The patch script pairs nets and checks its cuts on the same patterns, and
for ECO 1 some pairing held on those patterns only. The stage stopped at the
check, as it should, so ``eco-frozen`` did not run for ``eco1``. The ``eco``
variant starts from that edit and carries its errors.

Sign-off, on the three edits:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   ERROR frozen       0 of 1 items passed
         error run: yosys exited with 1: .../frozen/start.v:383221: ERROR: Cannot add cell
         `\clk_leaf_0' because a signal with the same name was already created
   ERROR goals        1 of 5 items passed
         error cells_added: this run measured no figure cells_added

The clock trunk names a leaf buffer and its net alike (``clk_leaf_0``), and
Yosys cannot read the netlist that sign-off writes from such a database, so
``frozen`` could not run, and ``cells_added`` and ``cells_moved`` were never
measured. The benchmark goals have no figure in a run without the bench. The
scan shift failed on all three netlists before any chain was flushed:

.. code-block:: text

   scan-shift: FAIL: no model for ICGx4_ASAP7_75t_L (1818 instances)

Its clock gate model covers the ICGx1 of synthesis but not the trunk's ICGx4
copies, so the check cannot run on any netlist after the clock stage.

What failed or went unchecked
-----------------------------

- ECO 1 exceeds its budget of 200 cells added (3,397 gates on r20's
  synthesis, 2,474 cells added on r11). By our reasoning, not tried, the new
  grant equals the old arbiter's grant with each pipe's request masked where
  an INVALIDATE at the host's head beats it (``last_q`` of the pipe, or the
  host's level at or above the pipe's), and the pointers then need only a
  hold while such a grant is taken. That patch sits at the arbiter's inputs
  and at the pointers' D pins, a few gates a pipe and one a pointer bit, and
  needs the base to hold the request nets with no other loads. The stage does
  not find patches of that kind, since it copies logic from the ECO netlist.
- The ``eco1`` patch of e4 fails the ECO check (6 endpoints), and so does
  ``eco``, built on it.
- The sign-off's ``frozen`` cannot read a database of the current clock
  trunk (``clk_leaf_0`` is a cell and a net), so cells added and moved were
  counted only by the edit itself; the goals on them were not measured.
- ``make scan-shift`` has no model for the ICGx4 gate copies and fails on any
  netlist after the clock stage; it passed on e2's placed netlist only.
- No ECO database has been detailed-routed, filled or written as a final
  netlist, so ``routing``, ``equiv`` and the rest have not run on any ECO
  variant.
- The ECO check compares endpoints over random and mined patterns. It is no
  proof; the sign-off's ``equiv`` is.
- Timing after an edit was read only on placement parasitics (e3).
