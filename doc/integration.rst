odp_tracker integration
=======================

``odp_tracker`` is delivered as a hard macro of 642.006 x 97.74 µm in ASAP7. It
is flat, routes on M1 to M7 and takes its supplies on M7 straps. The receive
packet buffer lies against its west edge, the DMA write engine and the host
interface to the east, and other blocks along its north and south edges. It
runs its core on ``clk`` at 1.0 GHz and its registers on ``hclk`` at 250 MHz,
and it has a functional mode and a scan shift mode. This document gives what
the top needs to place, route, time and test the block. What the block does
at its ports is specified in "odp_tracker interface", and why it is built as
it is in "odp_tracker plan".

Every view comes from ``make handoff VARIANT=...`` on a routed database (see
Views). The views committed for the base variant were made from the final
database of run r31 (RTL 2dc7607, detailed routes with no violation, setup
still short at SS, so the models carry that miss). They will be made again
from the base database that signs off. Figures below name
the run that gave them.

Outline and pins
----------------

The die is 642.006 x 97.74 µm and the core sits 2.16 µm inside it on every
side. Each signal pin is a rectangle of the layer's width, 0.24 µm deep, on
the die edge. Within a group the pins follow the natural order of their names
(``pl0_desc[0]`` first), from south to north on the west and east edges and
from west to east on the north edge. The south edge has no pin. The positions
are set by the floorplan script from the outline. The table gives the pins'
centres as the floorplan of run r31 placed them, read from its global-route
database.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 12 10

   * - Pins
     - Edge
     - Span along the edge (µm from the die's lower left)
     - Layers
     - Count
   * - ``pl0_`` to ``pl3_``, 98 each, ``pl0_`` southmost
     - west
     - y 2.22 to 55.38
     - M4, M6
     - 392
   * - ``pk_``
     - west
     - y 55.50 to 95.48
     - M4, M6
     - 295
   * - ``vd0_`` to ``vd3_``, 18 each, ``vd0_`` southmost
     - east
     - y 2.22 to 11.34
     - M4, M6
     - 72
   * - ``rp_``
     - east
     - y 11.48 to 61.74
     - M4, M6
     - 391
   * - ``hp_``
     - east
     - y 61.88 to 78.48
     - M4, M6
     - 130
   * - ``pr_``
     - east
     - y 78.64 to 86.99
     - M4, M6
     - 66
   * - ``dl_``
     - east
     - y 87.13 to 95.50
     - M4, M6
     - 66
   * - AHB-Lite, ``irq``, ``hclk``, ``hresetn``, ``rst_n``
     - north
     - x 3.32 to 36.68
     - M5
     - 90
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_mode``, ``scan_out[7:0]``
     - north
     - x 37.07 to 43.40
     - M5
     - 18
   * - ``clk``
     - north
     - x 320.99
     - M5
     - 1
   * - ``VDD``, ``VSS``
     - M7 straps
     - see Supplies
     - M7
     - 2

Pins on the west and east edges alternate between M4 and M6, about 0.14 µm
apart on the west edge and 0.13 µm on the east. The north pins stand 0.336 or
0.384 µm apart, on M5 tracks. ``hclk`` is at
x = 7.84 µm, ``hresetn`` at 20.94 µm and ``rst_n`` at 36.68 µm, among the AHB
pins.

Placing the block
~~~~~~~~~~~~~~~~~

The block's pins lie on the platform's tracks counted from its own origin,
so they fall on the top's tracks only when the origin does too. In R0 the
origin must lie on a multiple of 0.048 µm in x (the M5 pitch) and of 0.192 µm
in y (the M4 pitch of 0.048 µm and the M6 pitch of 0.064 µm together). In the
trial top of ``make handoff-trial`` the router reached every wired pin with
the block at (24.0, 53.952) µm and found no access point for the west and east
pins at (24.0, 54.0) µm. Only R0 has been tried.

Neighbours and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M7 over the whole outline, so the top may cross
the block only on M8 and M9. The router used the block's margin as well: in
run r11 signal wires on M2 to M6 come within 0.08 µm of the south die edge
and within 0.19 µm of the north edge. A neighbour that abuts the block could
therefore break spacing rules with wires that the abstract does not show.
The north and south neighbours must keep their cells and their M1 to M7
shapes at least 2.16 µm from the block's edge, the margin that the block keeps
between its die and its core. The abstract's obstructions start 0.053 µm above
the south edge, a sliver in which no wire fits.

The north neighbour must also leave the north pins reachable. Over x = 0 to
45 µm, and over x = 320 to 322 µm for ``clk``, it keeps M4 to M6 free for at
least 4 µm beyond the 2.16 µm gap. That is room for the 108 west-end pins to
turn from M5 onto horizontal tracks (54 tracks of M4 take 2.6 µm and 54 of M6
take 3.5 µm). The south neighbour needs no opening. The west and east
neighbours meet the pins with wiring of their own at the spans above.

Supplies
--------

``VDD`` (0.70 V at TT) and ``VSS`` are the block's M7 straps, 59 of each
(run r31's floorplan), 0.288 µm wide and 10.8 µm apart, running up the core
from y = 2.151 to 95.589 µm. The ``VDD`` straps start at x = 5.10 µm and the ``VSS`` straps at
x = 4.716 µm. The top joins them from M8 straps across the block, with a via
at every crossing. In the trial top of ``make handoff-trial``, M8 straps of
0.8 µm at a 20 µm pitch were joined to them by the top's grid generator with
248 vias on each net, and each net was found in one piece. No DRC deck has
been run on those vias. Inside, M5 and M6 straps take the supply down to the cells'
M1 and M2 rails and to each SRAM's M4 rails ("odp_tracker plan", section
Floorplan).

The static IR drop may use at most 3% of the supply on each rail, from the
top's bumps to the cells. Measured inside the block alone, fed ideally at all
of its M7 pin shapes, the drop is 6.53 mV on ``VDD`` (0.93% of 0.70 V) and
0.90% on ``VSS``, at 90.8 mW with 5 mW assumed for each SRAM (run r11, sign-off
checks ir and power). The block thus uses about 31% of the limit on ``VDD``
and 30% on ``VSS``, and the top's grid down to the M7 straps may drop at most
2.07% (14.5 mV on ``VDD``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 16 28

   * - Clock
     - Port
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``clk``
     - 1,000 ps
     - 10,000 ps
     - 30 ps, 8 ps
   * - ``ahb_clk``
     - ``hclk``
     - 4,000 ps, asynchronous to ``core_clk``
     - 10,000 ps
     - 120 ps, 8 ps

The core clock is distributed by our own trunk, trees from its 16 taps and
leaves of at most 20 clock pins ("odp_tracker plan", section Clocking).
``hclk`` has a tree of its own for its 276 registers in the north-west corner.
The insertion delay of each clock, at each corner, is:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``core_clk``, earliest and latest clock pin (models' clock tree paths, rise)
     - 355 to 619 ps
     - 267 to 467 ps
     - 216 to 382 ps
     - views of run r11
   * - ``ahb_clk``, the same
     - 89 to 101 ps
     - 67 to 77 ps
     - 54 to 63 ps
     - views of run r11
   * - ``core_clk``, mean arrival at the registers
     - 497.8 ps
     - not measured
     - 302.6 ps
     - run r11, ``make skew-final`` on the sign-off SPEF
   * - ``ahb_clk``, mean arrival at the registers
     - 112.8 ps
     - not measured
     - 65.4 ps
     - run r11, ``make skew-final``
   * - ``core_clk`` with the own distribution, registers
     - 466 to 531 ps, mean 500
     - not measured
     - 289 to 328 ps, mean 310
     - tree trial t7 on the placement of run r13
   * - ``core_clk`` with the own distribution, mean arrival
     - 476.6 ps
     - not measured
     - 295.3 ps
     - clock stage of run r18, placement parasitics

In run r11 the core clock still had the tree builder's own tree, from before
the core clock got its own distribution, so its figures show the block as it
was in r11 and not the distribution of the final run. The models' clock tree
paths include clock gates and SRAM clock pins, which is why their spread is
wider than that of the registers. They start from an ideal edge at the pin
and carry no derate, while ``make skew-final`` drives the pin from a
``BUFx4_ASAP7_75t_R`` and derates by 5%, as sign-off does, so its mean
arrivals lie above the models' paths (most plainly for ``ahb_clk``).

The top balances its clock to the ``clk`` and ``hclk`` pins. The block's port
budgets count from the mean arrival at its registers (see Port budgets), and
the models' arcs carry the insertion already, so the top adds no latency of
its own for the block. The top must time the block with its clocks
propagated. With ideal clocks OpenSTA takes the models' clock tree paths off
their arcs, as if the block's clock were ideal too: in the trial top the SS
clock-to-output of ``vd0_valid`` read 47 ps with ideal clocks and 666 ps
propagated, the latter being the model's table.

Resets and modes
----------------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. Both are
active low and asynchronous at the pin. Each passes three flops of its own
clock, so a domain's reset asserts at the third rising edge of its clock
after the pin falls and releases at the third after the pin rises. A reset
pin must stay low for at least four cycles of its clock, with the clock
running, and both clocks must run for the core to finish its initialisation.
The SDC bounds each reset pin to one period of its own clock and checks no
hold on it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect ("odp_tracker interface", section Resets)
   * - ``rst_n`` alone
     - The core drops every placement, verdict, ticket, parked payload, miss
       entry, page request, invalidation in progress, queued dirty record and
       cached line, and the counts restart from 0. A replay or park payload
       in progress is cut without ``tlast``. After the pin rises each bank
       clears its 256 sets while the core takes its configuration from the
       registers again, and then every core port opens at one edge. No core port
       transfers at the first 260 edges after the pin rises. The registers
       keep their values and the AHB port keeps working. The counter
       registers keep their old counts until the core has taken its
       configuration again, and then read 0 before any new count.
   * - ``hresetn`` alone
     - The registers return to their reset values and ``irq`` falls. The
       counter registers read 0 until the next snapshot of the core's counts
       arrives, within the crossing time. The core keeps running and takes
       the reset values of ARB_PRIO and CTRL within the crossing time. An AHB
       transfer that arrives during the reset is held with ``hreadyout`` low
       until the reset ends.
   * - both
     - As for ``rst_n`` alone, and the core ports open only after the AHB side
       has left reset and sent its configuration.

A core reset loses dirty information, which software must allow for. After
it the host sends no FILL for a FILL_REQ from before the reset, and the
receive side sends no payload for a PARK verdict from before it.

The block has two modes, each with its SDC among the views.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0, 0
     - 1.0 GHz and 250 MHz
     - normal operation, the mode of the timing models
   * - ``shift``
     - 1, 1
     - both 100 MHz
     - scan shift. Each domain's reset follows its pin directly and every
       clock gate is open. The functional ports have no defined behaviour.

There are eight scan chains, stitched in the flow. Chains 0 to 6 run on
``clk`` and chain 7 on ``hclk``, from ``scan_in[n]`` to ``scan_out[n]``. In
the final netlist of run r11 chains 0 to 6 held 3,319 or 3,320 flops each and
chain 7 held 276 (23,512 in all). A chain's length and whether it inverts
follow from the stitch of each run, so the test program takes both from
``make scan-shift`` on the delivered netlist, which flushes a pattern through
every chain and reports them. Both resets must be applied before functional
use resumes after a shift.

Port budgets
------------

A budget is the part of the period that the neighbour uses outside the block.
It counts from the mean clock arrival at the block's registers, and the
minimum delay is 0 on every port ("Timing constraints", section Port
budgets). Sign-off assumes that every input is driven by a
``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Ports
     - Clock
     - Input, outside
     - Output, outside
   * - ``pl0_`` to ``pl3_``, ``pk_`` (west)
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``vd0_`` to ``vd3_``, ``rp_``, ``hp_``, ``pr_``, ``dl_`` (east)
     - ``core_clk``
     - 550 ps
     - 500 ps
   * - AHB-Lite and ``irq``
     - ``ahb_clk``
     - 1,800 ps
     - 1,800 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ahb_clk``
     - 40% of the period
     - 40% of the period

In ``shift`` every port has 40% of the 10 ns period. The timing models give the block's side of each path as built, so a top that
meets setup and hold against them meets the whole path, whatever the split.
The budgets are what the block is signed off against and what a neighbour
should design for. In run r11 the block's side still misses some of them
(output setup -58.5 ps at ``rp_tvalid`` at SS), and its models show that.

Views
-----

``make handoff VARIANT=NAME`` builds the views of any variant with a routed
``6_final.odb`` into that variant's ``results/handoff``, and then runs
``make check-views`` on them. It reads the flow's final files and never
reruns a flow stage. The Liberty models and the LEF abstract of the base
variant are committed under ``views/base``, and the sign-off configuration of
the base variant names them under ``[[rebuilt]]``, so that ``signoff run``
compares them with those just built (Liberty figures within 1% or 0.5 ps, the
LEF exactly). ``make signoff`` runs ``make handoff`` after the GDS and before
the signoff run. The committed files are copies of the views that ``make
handoff`` wrote from the final database of run r23 (8 minutes at 3 threads,
with ``make check-views`` and ``make handoff-trial`` passing on them). The
paragraph below is from run r11. A second ``make handoff`` on another copy of r11's database, from an
empty ``results/handoff``, wrote the LEF, the three models and both SDC files
byte for byte the same (the SPEF differs in its date line only), and
``signoff run --only rebuilt`` with that second build in place of the base
build found all four committed views equal to it. Both runs took 10 minutes
at 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View (``results/handoff``)
     - Made by
     - Checked by
   * - ``odp_tracker.gds``
     - the flow's ``6_final.gds``, copied
     - sign-off checks drc and lvs (both open in r11)
   * - ``odp_tracker.v``
     - the flow's ``6_final.v``, copied (no supply ports, no fill or tap
       cells)
     - sign-off checks equiv and gatesim, which judge the final database's
       netlist, ``make scan-shift`` on this file, and ``make check-views``
   * - ``odp_tracker.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
     - ``make check-views``, and sign-off check rebuilt against
       ``views/base``
   * - ``odp_tracker_SS.spef``, ``_TT``, ``_FF``
     - OpenRCX (``extract_parasitics``) with the platform's
       ``rcx_patterns.rules`` after its ``setRC.tcl``, once, written for each
       corner
     - compared with the flow's ``6_final.spef`` (equal but for the date, run
       r11)
   * - ``odp_tracker_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model`` in one OpenROAD session for each corner
     - ``make check-views``, and sign-off check rebuilt against
       ``views/base``
   * - ``odp_tracker.func.sdc``, ``odp_tracker.shift.sdc``
     - ``scripts/handoff_sdc.py`` from the mode's file in ``constraints/``
       with the shared file inlined
     - sign-off checks sdc, constrained and exceptions judge the originals

Each SDC file is one mode's file with the shared constraints inlined. Like
the originals, it sources the sign-off tool's ``sdc.tcl`` for the mean clock
arrival that the port delays count from, and it propagates the clocks only
when ``::clock_tree_built`` is 1, so a session on the routed block sets that
variable before reading it.

The kit has one set of extraction rules, so the three SPEF files are one
extraction and are equal. The corners differ only in the cell libraries that
each timing session reads.

Each model is written in a session of its own, in which only that corner's
libraries and that corner's SPEF are loaded. With several corners in one
session the fast model takes the slow clock-to-output, which hides hold
misses at the top. Each session reads fifteen of the platform's NLDM files in
``lib/NLDM``, the lists that the flow keeps as ``WC_NLDM_LIB_FILES``,
``TC_NLDM_LIB_FILES`` and ``BC_NLDM_LIB_FILES`` for the three threshold
voltages it uses.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Corner
     - Conditions
     - Files, each for LVT, RVT and SLVT
   * - SS
     - 0.63 V, 100 C
     - ``asap7sc7p5t_{AO,OA,SIMPLE}_*VT_SS_nldm_211120.lib.gz``,
       ``asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz``,
       ``asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib``
   * - TT
     - 0.70 V, 25 C
     - the same with ``TT``
   * - FF
     - 0.77 V, 0 C
     - the same with ``FF`` (the newer ``SIMPLE_RVT_FF_nldm_250407`` is not
       read)

The conditions are those that the libraries state. The SRAM's library
``fakeram_256x128.lib`` has a typical view only, and every session reads it.

The models are written from the functional mode's SDC without
``set_driving_cell``, which ``scripts/handoff_sdc.py --no-driving-cell``
derives from ``constraints/``. ``write_timing_model`` counts the driver of the
clock port into every arc, while at the top the clock reaches the pin through
the top's own tree. Written once with the SDC's drivers for comparison, the FF
model of run r11 had every clock-to-output arc 8.9 ps later on ``clk`` (7.2 ps
on ``hclk``) and its clock tree paths 7 to 9 ps longer, which would show hold
at the top's registers behind the block better than it is. The writer also
sets port delays, loads and derates aside, so the models carry no derate. The
top applies its own, and 5% on the block's arcs comes near sign-off's 5% on
every cell and net inside.

Each model has every port of the netlist with its direction, ``clk`` and
``hclk`` as clock pins with their clock tree paths, setup and hold arcs on
the inputs and clock-to-output tables on the outputs. ``VDD`` and ``VSS``
appear as inputs without arcs, because ``write_timing_model`` takes the supply
ports of the database as ports. Inputs that the block never reads have no arc
(``haddr[1:0]``, ``htrans[0]``, ``hsize``, ``hwdata[31:10]``, ``hp_data[63:16]``,
``hp_data[123:120]``, ``pk_tkeep``), nor have ``scan_en`` and ``scan_mode``,
which the functional mode holds constant, nor the constant output ``hresp``
(SS model of run r11).

A model holds one clock-to-output table for each output, the latest arrival,
and one value for each setup and hold check, the largest margin, as
``write_timing_model`` makes them. A hold check at the top on a path out of
the block therefore uses the latest clock-to-output, which is optimistic by
the spread between the output's earliest and latest paths, so hold at the top
is checked with the FF model, whose arrivals are the earliest of the three.

``make check-views`` reads the netlist, the LEF and the three models. It
fails unless every port of the netlist is a pin of the LEF and of each model
with the same direction and no view has a signal pin more, the LEF has
``VDD`` as a power pin and ``VSS`` as a ground pin with shapes, and each model
has ``clk`` and ``hclk`` as clock pins with setup, hold and clock-to-output
arcs from each. It lists the inputs without a check and the outputs without a
clock-to-output arc. ``make check-views-selftest`` runs it on small good views
and on nine bad ones (a missing pin, a turned direction in the LEF and in a
model, no ground pin, a clock pin without its attribute, no hold arcs from
``hclk``, a bus one bit short, a truncated model and a netlist with a port
that the views lack), each of which must fail with its own message.

``make handoff-trial`` builds a small top of 720 x 200 µm around the LEF
abstract and the SS model (the committed base views unless ``TRIAL_VIEWS``
names others, and the new views at the end of ``make handoff``). It joins
``VDD`` and ``VSS`` from M8 straps of the top, wires thirteen pins on the
three pin edges to ports of the top and routes them with the top's global and
detailed router. It fails unless both supplies have vias to the block's
straps and are in one piece and every wired net is routed with no violation,
and it times the paths through the model with ideal and with propagated
clocks. ``make handoff-trial-selftest`` places the block 48 nm off the tracks
and must see the router find no access point, and gives it an abstract
without ``VSS`` and must see ``VSS`` left unjoined. On the views of run r11
the trial passed, and both run in CI.

.. list-table:: Views of run r11 (``make handoff VARIANT=r11``)
   :header-rows: 1
   :widths: 40 20 40

   * - File
     - Size
     - Result
   * - ``odp_tracker.gds``
     - 184 MB
     - copied from the flow
   * - ``odp_tracker.v``
     - 15.1 MB
     - 1,521 port bits and no supply port
   * - ``odp_tracker.lef``
     - 238 kB
     - 1,521 signal pins, and ``VDD`` and ``VSS`` with 62 M7 straps each.
       M1 to M7 obstructed over the outline. check-views passed.
   * - ``odp_tracker_SS.spef``, ``_TT``, ``_FF``
     - 225 MB each
     - 115,953 nets. The three files are equal, and equal to the flow's
       ``6_final.spef`` but for its date line.
   * - ``odp_tracker_SS.lib``
     - 1.15 MB
     - 742 setup and 741 hold groups on ``clk``, 26 and 25 on ``hclk``, and
       601 and 35 clock-to-output groups. check-views passed.
   * - ``odp_tracker_TT.lib``, ``odp_tracker_FF.lib``
     - 1.15 MB each
     - the same arcs as at SS. check-views passed.
   * - ``odp_tracker.func.sdc``, ``odp_tracker.shift.sdc``
     - 5.7 kB, 5.9 kB
     - written, not judged

Not checked
~~~~~~~~~~~

The views have been read only into the trial top, which routes thirteen of
the 1,521 signal pins and places no cell, and whose M8 grid has not been run
through the DRC deck. The models have not
been compared path by path with flat timing of the block in a top. The SDC files of
the views are written by the handoff step and judged by no check, while
sign-off judges the files in ``constraints/`` that they come from. There is no
timing model of the ``shift`` mode. The views of the base run are still to be made from its
routed database.
