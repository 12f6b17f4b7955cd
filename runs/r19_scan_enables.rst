Scan enables, scan ports and chain ends
=======================================

Run r11's sign-off counted 483 pins over the slew limit of 0.32 ns at SS.
The worst were the clock gates' test enables (0.98 ns on
``clone_1_u_miss.u_note_intake.u_head_gate.u_cell/SE``) and the first scan
input of chain 6 (0.82 ns), and ``scan_in[2]``, ``scan_out[0]`` and
``scan_out[7]`` met logic with no buffer. We traced each back to the flow on
r11's final netlist and on a copy of r13's placed database:

- ``scan_en`` is free in the flow's SDC, so ``repair_design`` buffers it at
  placement, as a chain up to 59 buffers deep (r13). The clock tree builder
  clones ``u_miss.u_note_intake.u_head_gate`` (seen in this run's tree trial,
  and r11's final netlist holds the same copy), and the copy's ``SE`` joins
  one leaf of that chain wherever the copy lands. No step after the tree
  repairs slew, so in r11 that leaf (a BUFx5 with 54 loads) put 40 pins over
  the limit, the copy's ``SE`` among them.
- ``scan_mode`` is held at 0 by case analysis in the flow. Global placement
  removes synthesis's buffers, and ``repair_design`` and ``buffer_ports``
  pass over a constant net, so the ``scan_mode`` port and the four gate
  outputs that it holds constant (up to 26 loads each) were left bare:
  2.55 ns on r13's placement. Those nets came with r13's unit reset copies
  (in r11 they had at most 4 loads), so r11 did not show them.
- ``buffer_ports`` runs before the chains are stitched, when the scan inputs
  are unconnected and the scan outputs tied, so a scan port had a buffer only
  where a long wire made repair add one.
- The stitch ended each chain where its walk of the slice ended, up to
  677 um from the ``scan_out`` pin (r13), and the reorder after the clock
  tree picked a new last flop just as freely. The first endpoint of r13's
  tree repair was ``scan_out[6]`` at -527.9 ps, and ``scan_out[5]`` led again
  from pass 120 to 200 at -207.6 ps. The reorder also hung each chain's first
  ``SI`` straight on the first buffer behind its ``scan_in`` pin, so the
  other repeaters that placement had built on that wire drove nothing and
  were removed. In r11, ``u_dirty_log.u_out_slice.out_data[51]``, chain 6's
  first flop in both placement and reorder, was left at the end of a 669 ps
  wire from ``wire23820`` (0.82 ns of slew).

Fixes
-----

- ``flow/scripts/scan_buffers.tcl`` (new, sourced at the end of the stitch):
  every scan port gets a buffer of its own at its pin by ``insert_buffer``.
  ``scan_en``, and every net that ``scan_mode`` holds constant, gets a tree
  built by the script: a trunk of repeaters every 40 um along the core's
  middle row, and under each trunk stop its column's loads, halved into
  groups of at most 24 a buffer. Run again, it tears the tree down and builds
  it anew, so the clock tree step must source it after its timing repair to
  take in the gates that the tree builder and the repair clone.
- ``flow/scripts/scan_stitch.tcl``: a chain starts at the flop of its slice
  nearest its ``scan_in`` pin and ends at the one nearest its ``scan_out``
  pin that is not a synchronizer's first stage. The flops between are walked
  in a comb that leaves the north-west corner and comes back to it.
- ``flow/scripts/scan_reorder.tcl``: each chain is traced from its ports and
  keeps its flops and both end flops, so the repeaters that placement built
  on the port wires stay in use. The leaf nets between are walked in the
  same comb.
- ``flow/lib/scan.tcl`` (new): the walks and the chain tracer, shared by the
  two scripts.
- ``Makefile``: ``scan_buffers.tcl`` in the stamps of the placement and
  clock tree stages.

No SDC was changed. Freeing ``scan_mode`` in the flow's SDC would also have
freed the reset bypass, ``rst_n`` through every unit's reset copy mux, which
the flow would then time at 1 GHz from one pin to every register.

How it was measured
-------------------

Placement was run again with the flow of commit 4031953 (``do-3_3_place_gp``
to ``do-3_place`` at 3 threads, 19 minutes) from r13's ``3_2_place_iop.odb``,
so RTL, floorplan and global placement are r13's. Global placement gave
r13's positions again: the stitch picked the same end flops in this run as
in a session on r13's own global placement database. Slew was read in a scratch OpenROAD session
with the SS, TT and FF libraries of all three flavors as three corners, the
platform's placement RC (``setRC.tcl``, ``estimate_parasitics
-placement``), and each sign-off SDC in turn. Both modes gave the same
figures, so one column stands for both. Distances are from the port's pin to
the flop's outline centre. Setup slack is that of the functional SDC at the
slow corner with ideal clocks, as ``place_check.tcl`` reports it.

.. code-block:: text

                                           r13 placement       r19 placement
   pins over the slew limit, SS/TT/FF      66 / 58 / 43        0 / 0 / 0
   scan_en tree, port buffer included      516 buffers,        1,477 buffers,
                                           59 deep             19 deep
   scan_en at flop SE, worst SS            248.4 ps            146.0 ps
   scan_en at clock gate SE, worst SS      216.8 ps            121.5 ps
   nets held by scan_mode, worst SS        2,549.6 ps          97.2 ps
                                           (45 pins over)
   scan ports meeting logic unbuffered     9 of 18             0
   chains starting at the nearest flop     2 of 8              8 of 8
   chains ending at the nearest flop       0 of 8              7 of 8 (*)
   last flop to scan_out, chain 6 / 3      677.4 / 377.8 um    536.7 / 208.5 um
   shift hops over 50 / 100 um             13 / 1              7 / 1
   scan_out[6] setup slack                 -50.2 ps            +15.9 ps
   setup WNS / TNS                         -151.2 / -10,901.1  -145.2 / -10,318.3 ps
   instances                               111,724             112,720
   utilization                             48%                 47.9%

   (*) The stitch chose on global placement, and after legalization one
       flop of chain 4 lies nearer its scan_out pin.

Worst slew on each chain's port wires at SS, r19 placement: 16 to 120 ps from
``scan_in`` to the first ``SI``, and 37 to 109 ps from the last ``QN`` to the
scan output's buffer, except chain 2 at 282.4 ps (``scan_out_2_port/A``, a
flop 108 um from the pin with no repeater). Chains 3 to 6 carry 4 to 14 of
repair's repeaters besides their two port buffers (the shift check's trace
counts 6 to 16 buffers on them).

The floorplan check (``floorplan_facts.tcl`` and ``check_floorplan.py``, as
``make check-floorplan`` runs them: utilization 47.9%, 8 chains, 23,820 of
23,820 scan flops) and ``place_check.tcl`` passed on the r19 placement, and
its log names no SDC object that is missing. ``make scan-shift`` passed on
the netlist that ``place_check.tcl`` wrote:

.. code-block:: text

   scan-shift: 25579 of 112720 instances simulated; D tied low on 23820 of
   23820 flops and ENA on 228 clock gates, whose SE is a buffered scan_en
   chain 6: pass, 3492 bits out 3364 cycles after in, true
   scan-shift: PASS, 8 chains, 23820 flops

``make scan-shift-selftest`` on the same netlist rejected all five broken
copies (swap, skip, sync_end, enable, gate).

Two placements failed on the way. The first stopped in the stitch's hook:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_place.tcl, 78 EST-0104

``insert_buffer`` refuses to run on nets changed since parasitics were
estimated, so the script now estimates them before the port buffers. The
second placement passed but failed the shift check: Verilator refuses an
instance that is named like a net. The tree's nets now end in ``_y``.

Clock tree trial
----------------

The clock tree step ran on the r19 placement with a scratch copy of
``flow/odp_tracker/clock.tcl`` in which the timing repair was replaced by
sourcing ``scan_buffers.tcl`` (7 minutes). The tree builder cloned
``u_miss.u_note_intake.u_head_gate``, the same copy that r11's netlist holds.
The rebuilt tree took the copy in (24,049 pins, 1,471 buffers behind the
port buffer), and the reorder kept every chain's ends.

.. code-block:: text

   scan_reorder: chain 6 clk 3364 flops on 350 leaf nets,
     u_miss.u_pages.g_key[2].key_q[16] to u_miss.u_pages.g_key[2].key_q[11]
   scan_buffers: scan_en reaches 24049 pins through 1471 buffers, 18 on the trunk
   worst slack max -235.5     (r13 at the same point: -527.9, scan_out[6])
   worst slack min -115.6     (r13: -151.1)

On that database the worst SS slew was 146.6 ps at a flop's ``SE``,
127.3 ps at a gate's ``SE`` and 97.3 ps on the ``scan_mode`` nets, and
``make scan-shift`` passed on its netlist (229 clock gates). With propagated
clocks, ``scan_out[6]`` kept 8.4 ps of setup slack and ``scan_out[5]``
35.1 ps. Ten pins were over the limit at SS, none of them on a scan port, a
test enable or a ``scan_mode`` net: the enable net of ``u_head_gate`` and its
copy (the copy's ``ENA`` at 788.4 ps, three pins), two other gate enables,
four logic pins and one ``SI`` after a reorder hop (320.4 ps).

A later try put each scan output's buffer beside the chain's last flop. It
was rejected: ``scan_out[6]`` missed setup by 314.9 ps at placement, since
the port has no slew limit and repair left the wire to the pin without
repeaters.

Not checked
-----------

- Sign-off was not run, so nothing here is on extracted parasitics. The
  electrical row of ``signoff/pending`` still stands as r11's. The slews
  above come from the kit's Liberty files, where sign-off reads its own
  copies of the sequential ones.
- The clock tree step with its timing repair, global and detailed routing
  were not run. The clock tree step sources ``scan_buffers.tcl`` only once its script
  gets the line after its timing repair. The trial above stood in for it.
- Chain 2's scan output wire (282.4 ps at placement) has no margin for
  routing.
- The reorder still leaves hops between leaf nets of up to 109 um (3 over
  100 um and 88 over 50 um in all chains), which nothing repairs after the
  tree.
- ``scan_out[6]`` keeps 15.9 ps of setup slack at placement in the
  functional mode, because the eastern chain ends 537 um from its pin.
