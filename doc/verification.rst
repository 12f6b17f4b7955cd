odp_tracker verification
========================

The block is checked at its ports by one self-checking testbench,
``odp_tracker_tb``, built by Verilator with ``--binary --timing``. It
instantiates ``odp_tracker`` as ``dut`` with its default parameters, runs
``clk`` at the period given by ``+period_ns`` (1.0 ns) and ``hclk`` at 4.0 ns
with a phase that depends on the seed, and drives both resets. The bench was
written from "odp_tracker interface" and does not look inside the design. It
finds the bank count from the registers, since ARB_PRIO of an absent bank reads
0.

The bench and the model are built for one RTL revision. The defines
``ODP_ECO1`` and ``ODP_ECO2`` select the rules of ECO 1 and ECO 2, and the
design file that ``make RTL_REV=eco1``, ``eco2`` or ``eco`` builds sets them
and adds the run ``+test=eco``. ``BENCH_REV`` builds the bench of another
revision than the RTL's, which is how the ECO cases are run on the base RTL.

The reference model
-------------------

The model (``odp_ref_pkg``) works at the level of transfers. Every handshake
on a core port is passed to it in a fixed order within each clock edge, and
it keeps the host's page table, the placements in flight, the open tickets,
the invalidations in progress and what the block still owes. The main rules
it applies are these.

* A verdict carries its pipe's sequence number, and ERROR comes exactly for a
  malformed length.
* A WRITE needs every page mapped at the verdict (present, or with its
  invalidation still in progress), and no ticket whose PARK verdict left
  before the placement was accepted may still hold one of its pages.
* A PARK or NAK names only pages that may have been absent since acceptance
  (a PAGE_READY is allowed 400 cycles to reach its bank), names every page
  that was absent throughout, and with no absent page needs another placement
  on a shared page. A NAK needs the store to have been possibly full, counting
  every placement in flight as a ticket. A PARK needs it to have had room,
  counting only the tickets opened before the placement was accepted whose
  replay had not started.
* A replay starts only after its whole payload and with every page mapped,
  follows every older ticket on a shared page, carries the payload as sent,
  the descriptor in ``tuser`` and the regenerated ``tkeep``.
* An INV_DONE leaves only after the verdicts of all placements accepted up to
  the INVALIDATE's transfer, every replay that started by then, and the dirty
  records that those verdicts and replays owe. From the INV_DONE on, the pages
  are absent until a new PAGE_READY.
* Every page of a WRITE or a replay must appear in a dirty record after the
  last completed invalidation or fill of it, and every absent page of a PARK
  or NAK in a page request. These debts are settled when the bench drains.
* At most one FILL_REQ per line is outstanding, and every request, record and
  completion names lines and pages that placements or invalidations gave it.
* The arbiter model grants by level, round robin per level and the sit-out of
  the last requester. The order of grants seen at the ports is matched against
  it from every starting state of the pointers. In the ECO 1 revision it grants
  a host INVALIDATE ahead of every requester that is not above the host,
  leaves the pointers alone, and gives the number of pipe grants ahead of an
  INVALIDATE that becomes eligible after a given number of them.
* In the ECO 2 revision every CTRL write, and the end of every AHB reset as a
  write of 0, reaches the core within 1,000 cycles. A PARK is an error when
  PARK_OFF was set in the core throughout from acceptance to verdict, and a
  NAK is allowed, besides a possibly full store, when PARK_OFF may have been
  set at some cycle in between.

The bench plays a truthful host. It answers each FILL_REQ with the line's
present bits and each PAGE_REQ with a PAGE_READY once the page is mapped, keeps
at most four invalidations outstanding (one case offers a fifth behind four
held ones), and sends every parked payload. Tests hold or release single lines
and pages, and can let ``dl_`` take a given number of records and then hold
it, or take one record every few cycles, to build the cases below.

Runs
----

A run is one entry of the bench's plus arguments. The cases in the second
column are named as in the design review table, and each prints a ``case``
line when it ends.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Run
     - Covers
     - Rows and rules
   * - ``+test=workload``
     - ``rate_walking_lines``: eight windows of 10,000 cycles with every
       ``plN_valid`` high, each pipe walking four lines of its own, pages
       written once before, the host unmapping a page far ahead every 1,250
       cycles. Between windows the walk goes on without unmapping for at
       least 1,000 cycles, until every page is present and written again.
       Prints each window's rate, ``placements_per_ns`` as the lowest, and
       the first window for power (``+windows=N`` sets the count).
       ``rate_line_per_pipe``:
       one line per pipe, pipes 2 and 3 in one bank. Then uncontended hits for
       ``hit_latency_cycles``, and a tail with every output held back.
     - R9, Performance
   * - ``+test=arbitration``
     - ``arb_table1``: ARB_PRIO = 0x157 with the host asking, then four other
       settings, the grant order read from the dirty log of writes to clean
       pages of one bank. ``rate_one_bank``: four pipes on one line, three on
       one bank. ``arb_host_lowest``: every level equal (3, then 0) with
       misses and faults saturating one bank.
     - R9, R10, Arbitration
   * - ``+test=invalidation``
     - ``inval_hold_order``, ``inval_verdict_stall`` (one verdict held by
       ``vd1_ready``, then nine placements on a pipe that tracks eight, with
       the ninth verdict held), ``inval_fifth_waits`` (four completions held
       by ``vd1_ready`` and a fifth INVALIDATE behind them),
       ``inval_replay_release``, ``inval_fill_race`` (the INVALIDATE before
       and after the FILL), ``inval_fill_every_entry`` (sixteen cold lines
       miss one after another, so each holds a miss entry, and in four rounds
       four of them are invalidated while every fill is held, the fills then
       carrying bits read before the INVALIDATEs), ``inval_parked_page``,
       ``inval_incomplete_payload``, ``inval_pending_decision``,
       ``inval_clears_dirty``, ``inval_fence_own_record`` (a fence that
       reaches dirty-chain hop 1 from upstream behind a record of bank 1,
       for every fill of the chain behind a held log)
     - R1, R2, R16, R18, R24
   * - ``+test=misses``
     - ``cold_line_same_page``, ``cold_line_two_pipes``,
       ``lookup_before_fill`` (a second lookup from 8 cycles before to 16
       after the FILL), ``cold_cache_miss_credit`` (56 cold lines, three to a
       set in eight sets), ``fill_requests_queued`` (fourteen misses wait
       for their FILL_REQs behind page requests that fill the request queue
       while ``pr_ready`` is low)
     - R3, R4
   * - ``+test=park``
     - ``fault_two_pages`` (in one line and across two), ``held_write_order``,
       ``held_replay_order``, ``ready_before_decision`` (PAGE_READY from 0 to
       24 cycles after the placement), ``store_full_nak_request`` (tickets,
       then segments, with IRQ_STATUS and ``irq``, then the segment count at
       its edges: 1 and 16 segments against 16 free, 16 and 15 against 15, 1
       against none), ``held_second_page`` (a placement on the second page of
       each of sixteen two-page tickets), ``inval_every_ticket`` (the second
       pages of those tickets invalidated while each waits for its first),
       ``ready_at_split_open`` (a placement from page 15 into the next line,
       with the PAGE_READY of its absent second page from 4 to 20 cycles
       after it), ``park_single_beat_rate``, long replays, an early
       ``tlast`` and extra beats
     - R5, R6, R13, R15, R16, R17, R19
   * - ``+test=core_reset``
     - ``reset_core_entry``: ``rst_n`` falls while a placement is being
       transferred, in mixed traffic and again during a replay, with offers
       waiting on every input when it ends. ``reset_core_alone``: registers
       kept, counters restarted, arbitration by the programmed levels.
     - R11, R12, R20, Resets
   * - ``+test=ahb_reset``
     - The register map, back-to-back transfers, then ``reset_ahb_entry``
       (``hresetn`` falls during a transfer of ours, with core traffic
       running), ``ahb_first_access`` (six first accesses behind another
       slave's wait states, and one made during the reset) and
       ``reset_ahb_alone`` (reset values, counters kept, arbitration by the
       reset levels).
     - R11, R12, R21, Registers, Resets
   * - ``+test=fence_upstream``
     - ``inval_fence_upstream``: with ``dl_ready`` low, records of writes to
       bank 0 lines fill the dirty chain from 8 records up to a full chain,
       then a line of bank 1 is invalidated and the log is released at two
       successive edges. The INV_DONE must follow every one of those records.
       ``inval_fence_held_mark``: a write misses in the last bank, writes to
       other lines of that bank fill the dirty chain behind a held log, from 6
       records up to a full chain, and then the fill arrives, so its MARK
       waits in the last bank's host queue while a bank 0 line is
       invalidated. The log lets out only the older writes' records, and the
       INV_DONE must wait for the MARK's record. ``inval_fence_replay_mark``:
       the same with a ticket on a line of the last bank, released by the last
       of three PAGE_READYs that fill that bank's host queue behind the held
       MARK. The ticket's own MARK cannot enter the queue, its replay ends,
       and then four INVALIDATEs of the bank 0 line take the four
       invalidation slots. The log lets out the fill's record too and holds
       the replay's, which every INV_DONE must follow.
       ``dirty_chain_share``:
       three pipes write clean pages of bank 1 lines without pause while
       ``dl_ready`` is high every third cycle, and pipe 3 writes twelve clean
       pages of a bank 0 line. Every bank 0 write must get its verdict within
       600 cycles of its offer, while bank 1 is still writing.
     - R24
   * - ``+test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - Mixed traffic on twelve lines, some sharing a set, with malformed and
       two-line placements, random invalidations, unknown host messages and
       random readiness on every port.
     - all rules above
   * - ``+test=eco``, ECO revisions only
     - ECO 1: ``inval_first``, at each level 0 to 3 with all five requesters
       of bank 1 at that level. Each pipe writes three clean pages of one line
       and an INVALIDATE of them follows 0 to 13 cycles later, so over the
       sweep it meets the level's pointer after each pipe. Each offset is run
       again with an INVALIDATE of pages that no pipe writes, so every grant
       is logged and the turns through the INVALIDATE's grant are seen. Then
       a PAGE_READY and an INVALIDATE sent back to back, so the INVALIDATE
       meets the pointer after the host with the host granted last, and the
       Table 1 levels with an INVALIDATE (``inval_below_pipe``). ECO 2:
       ``park_off_first_cycle`` (a fault offered in the first cycle after
       the CTRL write, with tickets open), ``park_off_open_tickets`` (NAK for
       a fault and for a placement behind an open ticket, a hit still gives
       WRITE, and the open tickets take their payload and replay),
       ``park_off_cleared`` (a fault in the first cycle after the clearing
       write, then PARK again), ``park_off_traffic`` (PARK_OFF set and
       cleared twice in mixed traffic), ``park_off_core_reset`` (``rst_n``
       alone in mixed traffic with PARK_OFF set, and a fault waiting on
       ``pl0_`` when the ports open) and ``park_off_ahb_reset`` (a fault
       decided while the AHB side is in reset, one in the first cycle after
       it, PARK once the cleared bit has crossed, then ``hresetn`` in mixed
       traffic).
     - R13, ECO revisions

In every run every output port is held back by its ready at some point, and
the bench checks throughout that a valid stays high with its data unchanged
until it is taken. The core ports are checked shut from the fourth edge after
``rst_n`` falls until 260 edges after it rises, and then to open, all at one
edge, at the 261st. On the AHB side no transfer of the block may complete from
the fourth edge of a reset until the reset has ended, and only the first
transfer after a reset may have wait states.

A run prints a ``case`` line at the end of each case, and ``+trace`` added
to a run prints every transfer on the core ports with its cycle.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Measured in
     - Check
   * - ``placements_per_ns``
     - ``workload``, walking lines, lowest of eight windows
     - at least 1.33
   * - ``line_per_pipe_placements_per_ns``
     - ``workload``, one line per pipe
     - at least 1.33
   * - ``hit_latency_cycles``
     - ``workload``, twelve single-page hits
     - at most 12
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``, the first measured window
     - power window
   * - ``one_line_placements_per_ns``
     - ``arbitration``
     - at least 0.97
   * - ``three_pipes_one_bank_placements_per_ns``
     - ``arbitration``
     - reported
   * - ``park_write_beats_per_cycle``
     - ``park``
     - one beat every two cycles
   * - ``replay_beats_per_cycle``
     - ``park``
     - one beat a cycle

Results
-------

On the current RTL (``NUM_BANKS`` = 4) all eleven runs pass in the sign-off's
bench check. The ``workload`` run reports a rate below the goal, as described
under Placement rate below. The rate is no bench error, so that gate-level
runs and mutants still judge every other check of the run, and the sign-off's
goals check judges the figure. The simulations take about 15 s together on a
shared machine, 7.3 s of them in the ``workload`` run (97 us simulated), when
the eleven runs of the sign-off's bench build are run one after another.
``inval_fill_every_entry`` and ``inval_fence_replay_mark`` add about 1,900
and 4,500 cycles, some 0.4 s. The ECO revisions are under ECO revisions below.

The first runs found two faults, both in the invalidation completion, and the RTL
now counts placements and verdicts at the ports to fix them. An INV_DONE left
before the verdict of a placement that had been accepted before the
INVALIDATE while it waited in front of a pipe's full tracker, and, once the
verdict slices were added, before a verdict that waited on its port for
``vdN_ready``. The bench lines were of this form.

.. code-block:: text

   ERROR at cycle 2643: invalidation 3 (line 0500000807 pages 2000, taken at
   cycle 2305) completes before the verdict of pipe 2 seq 8 (...), accepted at
   cycle 2222, whose verdict has waited for ready since cycle 2622

.. list-table:: Figures on the current RTL
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Goal
   * - ``placements_per_ns``
     - 1.287, not met
     - at least 1.33
   * - ``line_per_pipe_placements_per_ns``
     - 2.00
     - at least 1.33
   * - ``hit_latency_cycles``
     - 9
     - at most 12
   * - ``one_line_placements_per_ns``
     - 1.01
     - 1.0
   * - ``three_pipes_one_bank_placements_per_ns``
     - 1.00
     -
   * - ``park_write_beats_per_cycle``
     - 0.517
     - 0.5, one beat every other cycle
   * - ``replay_beats_per_cycle`` (four 128-beat replays)
     - 0.98
     -

Four deliberate faults, each put into a copy of the RTL, were caught by at
least one run: an arbiter without the sit-out, an invalidation that keeps
dirty bits, all-ones ``tkeep`` on replays, and a pipe that ignores the held
filter.

Placement rate
~~~~~~~~~~~~~~

The rate over one window depends on the draw of lengths, so the ``workload``
run measures eight windows and takes the lowest. At four banks the windows
give these rates, with the PARK and NAK verdicts counted in each from a
``+trace`` of the same run.

.. list-table:: Windows of the ``workload`` run, four banks
   :header-rows: 1
   :widths: 20 30 25 25

   * - Window
     - Placements per ns
     - PARK
     - NAK
   * - 1
     - 1.453
     - 142
     - 59
   * - 2
     - 1.346
     - 170
     - 101
   * - 3
     - 1.379
     - 145
     - 75
   * - 4
     - 1.287
     - 165
     - 113
   * - 5
     - 1.346
     - 147
     - 94
   * - 6
     - 1.443
     - 147
     - 57
   * - 7
     - 1.318
     - 149
     - 70
   * - 8
     - 1.303
     - 172
     - 101

The same walk ran with seeds 1 to 40 at four banks and at eight, eight
windows a run as the figure is defined (``scripts/rate_draws.py --plusarg
+windows=8``). The seed sets the draw of lengths (and the phase of ``hclk``).
At eight banks the bank function puts the lines of pipes 0 and 2 in banks 0
to 3 and those of pipes 1 and 3 in banks 4 to 7. ``make rate-draws`` runs one
window a run, which is the first window: it starts from the pass that writes
every page, with nothing parked, and is faster than the later windows.

.. list-table:: ``placements_per_ns`` over seeds 1 to 40
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Lowest
     - Median
     - Highest
     - Below 1.33
   * - Lowest of eight windows, 4 banks
     - 1.200
     - 1.264
     - 1.327
     - 40 of 40 runs
   * - Lowest of eight windows, 8 banks
     - 1.220
     - 1.290
     - 1.369
     - 36 of 40 runs
   * - First window, 4 banks
     - 1.301
     - 1.383
     - 1.464
     - 2 of 40 (seeds 7 and 34)
   * - First window, 8 banks
     - 1.339
     - 1.410
     - 1.603
     - 0 of 40
   * - Windows 2 to 8, 4 banks
     - 1.200
     - 1.335
     - 1.495
     - 134 of 280
   * - Windows 2 to 8, 8 banks
     - 1.220
     - 1.354
     - 1.569
     - 92 of 280

The goal of at least 1.33 is therefore not met in nearly every run, at four
banks and at eight, and ``make rate-draws`` fails on it too. The rate is lost where the walk faults. NAK verdicts are most frequent in the slowest windows (113 and 101
at 1.287 and 1.303, against 57 and 59 at 1.443 and 1.453). Each
invalidated page makes the next placement of its pipe fault and park, and
placements that cover a page of an open ticket park behind it. A placement on
a page that the held filter flags waits for a decision, and the decision unit
takes five cycles for each one.

Coverage and the project's own checks
-------------------------------------

The sign-off's coverage check (``make coverage``, in CI) measures 99.8% of the
lines and 99.3% of the branches on the RTL of the freeze, with three
constructs excluded, each with its reason in the sign-off configuration: the
reset synchronizer's scan bypass, the miss decision's hold state, which is
never entered at the configured park delay, and the park store's negative
free-count arm.

``make fourstate`` runs a short Icarus simulation of a flat Verilog copy of
the RTL that Yosys writes (Icarus cannot read a field of an element of an
unpacked array of packed structs, which the RTL uses). Data inputs are left X,
and after both resets the 18 control outputs must be 0 or 1 before every clock
edge for 600 core cycles. It passes; its self-test fails it on a slice whose
valid flop has lost its reset and on a machine without Icarus.

``make rate-draws`` builds the bench at four banks and at eight, and runs
``+test=workload +windows=1`` (the first window of each run) for seeds 1 to
40, four at a time, in about 4 minutes. The bench sets no parameter of the design, so the eight-bank build
reads a copy of the top whose ``NUM_BANKS`` default is 8. Every run must print
its figure and end with BENCH PASS and no error. The
lowest, median and highest figure and the draws below 1.33 go to
``build/rate_draws/report.txt``, and the check fails when a run cannot be
judged or the lowest figure is below 1.33. It fails on the current RTL. It
also failed on a run asked for no window (``+windows=0``) and on a run of
another test (``make rate-draws-selftest``). The bench's own check between windows failed when a window was
started 300 cycles after an unmapping without the walk, in a copy of the bench.

``make scan-shift`` traces the eight chains of a gate netlist from each
``scan_in`` to its ``scan_out`` and flushes a walking one and random bits
through them in Verilator, with the cells modelled from the platform's
Liberty. It passed on the placed netlist and on the netlist of the clock-tree
database of run r08, whose chains are stitched again by leaf net. Its
self-test rejects a swapped chain, a flop left off, a chain ending on a
synchronizer's first stage, a flop with its scan enable tied off and a clock
gate with its test enable tied off.

``make skew`` reports the clock arrival at every register next to a port, one
corner a session, and fails when one lies more than 30 ps from its clock's
mean arrival. On the clock-tree database of run r08 it fails (72.7 ps at the
slow corner); its self-test rejects five doctored reports.

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic. Every survivor was answered with a case that checks the
changed behaviour at the ports, and the check was then run again on the
committed tree. The RTL changed between the runs (the east slices and the park
store), so the draw moved a little. Two survivors of the first run were not
drawn again, and two new ones appeared. The last two rows are the runs on the
RTL with the fence markers sent to hop 0, and then also held behind queued
host operations. The second of these drew the same four survivors, and none
of its mutants fell in the new hold, which the ``odp_bank`` unit bench covers.
The current RTL drew three survivors, and with ``dirty_chain_share`` and
``ready_at_split_open`` the same draw leaves two, both explained below. With
the early gate enables the draw left four in CI's sign-off report: the same
two, the mark gate of miss entry 8 and the wait of one invalidation slot for
the park MARK register. ``inval_fill_every_entry`` and
``inval_fence_replay_mark`` answer the last two, as the last two rows show.

.. list-table:: Mutant check, figures from the sign-off report
   :header-rows: 1
   :widths: 28 24 32 16

   * - Bench
     - All modules
     - Control logic
     - Survivors
   * - before the new cases
     - 27 of 30 (90 %)
     - 16 of 20 (80 %), 1 proved equivalent
     - 7
   * - with the first five cases
     - 29 of 30 (96.7 %), 1 set aside
     - 18 of 20 (90 %), 1 proved equivalent
     - 3
   * - with ``inval_fifth_waits``
     - 30 of 30 (100 %), 1 set aside
     - 18 of 20 (90 %), 1 proved equivalent
     - 2
   * - with the fence change and ``fence_upstream``
     - 29 of 30 (96.7 %)
     - 17 of 20 (85 %), 1 proved equivalent
     - 4
   * - with the host operation hold and ``inval_fence_held_mark``
     - 29 of 30 (96.7 %)
     - 17 of 20 (85 %), 1 proved equivalent
     - 4
   * - on the current RTL, before the two cases below
     - 29 of 30 (96.7 %)
     - 18 of 20 (90 %), 1 proved equivalent
     - 3
   * - with ``dirty_chain_share`` and ``ready_at_split_open``
     - 29 of 30 (96.7 %)
     - 19 of 20 (95 %), 1 proved equivalent
     - 2
   * - on the RTL with the early gate enables
     - 29 of 30 (96.7 %)
     - 18 of 20 (90 %)
     - 3
   * - with ``inval_fill_every_entry``, and ``inval_fence_replay_mark`` with
       one INVALIDATE
     - 29 of 30 (96.7 %)
     - 18 of 20 (90 %), 1 proved equivalent
     - 3
   * - with ``inval_fence_replay_mark`` in all four slots
     - 29 of 30 (96.7 %)
     - 19 of 20 (95 %), 1 proved equivalent
     - 2

.. list-table:: Survivors and their answers
   :header-rows: 1
   :widths: 36 40 24

   * - Mutant
     - What the ports show
     - Case
   * - Park CAM of ticket 12 misses a placement that starts on the ticket's
       second page
     - A placement on the ticket's second page gets WRITE before the replay
     - ``held_second_page``
   * - Bit 4 of the needed segments inverted in the park-or-NAK choice
     - PARK without room, or NAK with room, near 16 free segments
     - ``store_full_nak_request``, and the model's PARK rule
   * - Reset value of the verdict slice of pipe 3
     - ``vd3_verdict`` while the core is in reset, which the specification
       leaves free
     - none, not drawn again
   * - Miss entry 6 marked requested with another entry's FILL_REQ
     - Its line never gets a FILL_REQ, and its placements no verdict
     - ``fill_requests_queued``
   * - Round robin of dirty-chain hop 1 inverted
     - An INV_DONE ahead of a bank 1 record that it waits for
     - ``inval_fence_own_record``
   * - Ticket 1's absent bits ignore an invalidation
     - A replay while its page is unmapped
     - ``inval_every_ticket``
   * - Slot 2 inverted in the free-slot flag of the invalidations
     - A fifth INVALIDATE is taken without a slot and never completes
     - ``inval_fifth_waits``
   * - Pipe 3 loads its decision fields outside the wait state
     - Nothing
     - stays
   * - Park store takes a new segment without a free one
     - Nothing
     - stays
   * - Reset value of one payload bit in the ``pk_`` input slice
     - Nothing
     - stays
   * - Round robin of dirty-chain hop 1 inverted, after the fence change
     - Bank 0 stops while bank 1 keeps hop 1 busy behind a slow log
     - ``dirty_chain_share``
   * - Pipe 3 loads its decision fields in every cycle of the wait state
     - Nothing
     - stays
   * - Park misses the neighbour line of a ticket opened in the cycle of a
       page event
     - Another PAGE_READY releases the ticket
     - ``ready_at_split_open``, stays
   * - Miss entry 8's mark gate stays shut for host messages while the entry
       is requested
     - A FILL installs pages that a PAGE_READY or INVALIDATE accepted before
       it should have changed
     - ``inval_fill_every_entry``, and ``fill_marks_every_entry`` in the
       ``odp_miss`` unit bench
   * - An invalidation slot drains without waiting for a park MARK that has
       no room in its bank's host queue
     - An INV_DONE ahead of the record of a replay that started before the
       INVALIDATE
     - ``inval_fence_replay_mark``

The mark gate survivor came with the early gate enables. The unit bench case
fills all sixteen entries, sends a PAGE_READY to each while entries 8 to 15
are still allocated and an INVALIDATE while all are requested, and checks
every FILL's present bits. It fails on a copy of the RTL with this mutant, and
with the same mutant on an allocated entry. The sign-off mutant check runs
only the top-level bench, so ``inval_fill_every_entry`` now drives the same
meeting at the ports. The lines miss one at a time, each after the FILL_REQ
of the one before, so the order of the misses is the order in which the
entries are taken. On the mutant the INVALIDATE of the ninth line does not
reach its entry, the stale FILL installs page 5 present, and the placement
on it after the INV_DONE gets WRITE.

.. code-block:: text

   ERROR at cycle 6188: pipe 0 seq 19 (desc 1e0000065d50000800000050): WRITE
   but page 1e0000065d5 is unmapped in the host's table

An invalidation slot waits for the park MARK register as well as for the
busy tickets and the fill MARKs. A replay starts once its MARK is in that
register, and the MARK waits there while its bank's host queue is full, so the
replay can end before the MARK has even reached the bank. Without the wait the
fence leaves first, and the hop no longer holds it, because the MARK is not
yet among the host operations queued at the hop. ``inval_fence_replay_mark``
builds this with a fill MARK that has no room for its record at the head of
the last bank's host queue, and three PAGE_READYs behind it. The drawn mutant
drops the wait in the term of slot 2 alone, so the case takes all four slots
with four INVALIDATEs. A first form with one INVALIDATE used only slot 0 and
missed it. On copies of the RTL without the wait in any one slot the
INV_DONE of that slot left while the log held the replay's record.

.. code-block:: text

   ERROR at cycle 21600: invalidation 69 (taken at cycle 21429) completes
   before the dirty record of page 1f0000058b5, written at cycle 21420

The other survivors stay, because no legal input makes them visible, or none
that the specification constrains. Pipe 3's decision fields are read only in the
decided state, as the low byte of the verdict. In the first form of that
mutant they load whenever a DECISION for the pipe is on the answer bus, and in
the second in every cycle of the wait state. A pipe has at most one fault
report outstanding, and the DECISION for it comes while the pipe waits, so the
pipe reaches the decided state only through the cycle that loads the fields
from that DECISION, in the RTL and in either form alike. A k-induction proof of
the judge state and the fields, with every other input of that logic left
free, shows the verdict unchanged by the second form. It fails, as it should,
when the fields also load in the decided state. The proof was run on a copy of
that part of the RTL (``tests/proofs/pipe_decision``, ``sby pair.sby`` and
``sby bad.sby``) and is not part of the sign-off.

The park store's even beat checks that the next free segment is
valid before it starts a segment. The decision parks only when the free count
covers the placement, so the free map always holds at least the segments
reserved and not yet taken. With the one-cycle lag of the registered
candidates, that still leaves a valid candidate in every cycle in which a beat
needs one, and the check is never false when it matters. A copy of the RTL
with this mutant passed the ten runs and two more random seeds. The ``pk_``
input slice reloads its data register in every cycle in which it is empty, so
the reset value lasts one cycle and is never read with a valid beat.

The park compares a page event with the line after a new ticket's first line
in the cycle the ticket opens, and the neighbour mutant makes that compare
fail. Only a PAGE_READY can meet an open, because no INVALIDATE starts in the
cycle in which a decision compares its pages with the invalidation slots. With
the mutant, a PAGE_READY for page 0 of the next line that reaches park as the
ticket of a placement from page 15 opens leaves that page absent for the
ticket. That PAGE_READY has already answered every outstanding request for the
page, so the decision's PAGE_REQ is sent and not merged, and the ticket is
released by its answer instead. "odp_tracker interface" (section Requests that
meet, a lookup and a PAGE_READY of the same line) lets either PAGE_READY
release the ticket. ``ready_at_split_open`` reaches this cycle with the
PAGE_READY 11 cycles after the placement. There the replay started 99 cycles
after the placement on the mutant, after the answer to the new PAGE_REQ at
cycle 86, and 97 cycles after it on the RTL, once the payload was complete.
Both are correct, so the mutant stays.

The hop 1 mutant makes the hop keep taking from the side it took last while
that side has records. Before the fence change this let a marker pass an older
bank 1 record, and ``inval_fence_own_record`` caught it. Now a marker waits for
the older own records whatever the turn, and the turn decides the order of
records of different banks, which the interface leaves free, and how long each
bank waits. ``dirty_chain_share`` drives the case in which that wait has no
end. Bank 1 makes a record whenever its queue has room and ``dl_ready`` rises
every third cycle, so hop 1 holds an own record whenever it moves. On the
mutant hop 1 then passes only bank 1's records, bank 0 stops after five writes,
and pipe 3 gets no further verdict for as long as bank 1 keeps writing. The
interface makes progress rest only on the host rules, which this host keeps,
and names a ``dl_ready`` that stays low as what stops the banks. A bench can check
progress only within a bound, and the case allows 600 cycles, against the 56
cycles the RTL takes for all twelve verdicts.

.. code-block:: text

   ERROR at cycle 19496: bank 0 write 6 of 12 has no verdict 600 cycles after
   it was offered, with bank 1 writing and dl_ready high every third cycle

Fence order on the dirty chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=fence_upstream`` found that an INV_DONE could leave before dirty
records of other banks. With ``dl_ready`` low, records of writes to bank 0
lines queue in the dirty chain, and then a line of bank 1 is invalidated. The
fence marker used to enter the chain in bank 1's own queue at hop 1, where the
round robin between the own and the upstream queue could send it ahead of the
bank 0 records. The dirty log then completed the fence, and the INV_DONE left
before records of writes accepted before the INVALIDATE, which "odp_tracker
interface" (section Host port) does not allow. The bench lines were of this
form.

.. code-block:: text

   ERROR at cycle 9105: invalidation 21 (taken at cycle 8932) completes before
   the dirty record of page 12000007b62, written at cycle 8887

A bank now sends its marker west, one hop a cycle, to hop 0, which lets it in
as an upstream record. On its way east a marker can then meet an older record
only in a hop's own queue, and each hop holds an upstream marker until the own
records that it had queued when the marker arrived have gone ahead. Other
records still pass each other as before. The ``odp_bank`` unit bench checks
the rule at a hop with random upstream markers, and it fails when the hold is
taken out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=fence_upstream``
     - before
     - after
   * - result
     - FAIL, 10 errors
     - PASS
   * - INV_DONE ahead of an older record
     - 10 of 30 invalidations
     - none

A fence could still leave ahead of a MARK sent to another bank before it.
In ``inval_fence_held_mark`` a fill for a line of the last bank answers a
write, and the fill's MARK finds that bank's own record queue full, because
records of older writes fill the dirty chain behind a held log. The marker of
a bank 0 invalidation reached the last hop, counted the two own records there,
and left right behind them, ahead of the MARK's record, which the bank made
only once its queue had room. A hop now also notes the host operations queued
when a marker arrives, and it holds the marker until they have been performed
and every own record made until then has gone ahead. A MARK sent before the
fence is always in its bank's host queue by then. The ``odp_bank`` unit bench
checks this at a hop with random upstream markers and host traffic, and on
the RTL without the change it reports markers that passed queued host
operations.

.. code-block:: text

   ERROR at cycle 17013: invalidation 38 (taken at cycle 16844) completes
   before the dirty record of page 180000054d5, written at cycle 16751

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``inval_fence_held_mark``
     - before
     - after
   * - result
     - FAIL, 1 error
     - PASS
   * - INV_DONE ahead of the MARK's record
     - 1 of 8 invalidations (13 records, a full chain)
     - none

ECO revisions
-------------

``make bench RTL_REV=eco1`` (or ``eco2``, ``eco``) runs the sign-off's bench
check on that revision, with the eleven runs of the base and ``+test=eco``,
and ``make coverage`` and ``make mutants`` take the same variable. CI runs
``bench-eco``, the bench of ``eco``. ``make bench-eco-selftest`` runs the bench
of ``eco1`` and then of ``eco2`` on the base RTL, and passes only when
``+test=eco`` fails in both. ``+case=NAME`` runs one ECO case alone
(``inval_first``, ``park_off_tickets``, ``park_off_traffic``,
``park_off_core_reset`` or ``park_off_ahb_reset``).

``inval_first`` reads the arbitration from the verdicts and the dirty log, as
the Runs table says, and every expectation comes from the arbiter model. On
the ECO RTL the pipe grants ahead of an INVALIDATE sent 0 to 13 cycles after
the placements are 1 2 2 3 3 4 4 5 5 6 6 7 7 8 at each of the four levels, so
each cycle later lets at most one more pipe ahead of it. On the base they are
4 4 4 4 4 4 4 8 8 8 8 8 8 8, because there the host side waits for its turn
after pipe 3.

.. list-table:: Sign-off bench check by revision (``make bench``, ``make bench-eco-selftest``)
   :header-rows: 1
   :widths: 20 20 60

   * - RTL
     - Bench of
     - Result
   * - base
     - base
     - PASS, 11 runs
   * - base
     - ``eco1``
     - FAIL, ``+test=eco`` stopped at 20 errors, the other 11 runs pass
   * - base
     - ``eco2``
     - FAIL, ``+test=eco`` stopped at 20 errors, and ``ahb_reset`` fails on
       CTRL[1], which reads 0
   * - ``eco1``
     - ``eco1``
     - PASS, 12 runs
   * - ``eco2``
     - ``eco2``
     - PASS, 12 runs
   * - ``eco``
     - ``eco``
     - PASS, 12 runs, 10.6 s of simulation together (9.0 s for the base's
       eleven)

On the base RTL the first errors of the two benches were these.

.. code-block:: text

   ERROR at cycle 5112: level 0: an INVALIDATE sent 7 cycles after the
   placements has 8 pipe grants ahead of it, one sent a cycle earlier 4
   ERROR at cycle 5112: level 0: no INVALIDATE was granted with the pointer
   after pipe 0
   ERROR at cycle 5352: level 0, PAGE_READY and INVALIDATE 1 cycles after the
   placements: verdicts WFFFWWWWFWWW by page fit no arrival of the PAGE_READY

   ERROR at cycle 807: register 004 (CTRL with PARK_OFF) reads 00000000,
   expected 00000002
   ERROR at cycle 1837: pipe 0 seq 2 (desc 820000040340000200000006): PARK
   while PARK_OFF was set
   ERROR at cycle 1883: a placement held back only by an open ticket parks
   with PARK_OFF set

Run alone on the base RTL with ``+case``, every ECO case fails.
``inval_first`` stops at 20 errors, ``park_off_tickets`` gives 8,
``park_off_traffic`` 4 (PARK verdicts while PARK_OFF was set),
``park_off_core_reset`` stops at 20 errors in the traffic before its reset, and
``park_off_ahb_reset`` gives 3, one of them the fault decided while the AHB
side was in reset.

Each ECO rule was also broken once by hand in a copy of the ``eco`` RTL, and
``+test=eco`` failed every time.

.. list-table:: Hand-made faults in the ECO RTL
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - First error of ``+test=eco``
   * - an INVALIDATE's grant moves the pointer
     - the second round of ``inval_first`` logs pipe 0 where the model has
       pipe 1
   * - the sit-out also holds an INVALIDATE back
     - the verdicts of a PAGE_READY and INVALIDATE round fit no arrival
   * - an INVALIDATE also beats a pipe above the host's level
     - ``inval_below_pipe`` has writes ahead of it that fit no arrival
   * - PARK_OFF refuses only placements with an absent page
     - a placement held back only by an open ticket parks
   * - PARK_OFF is written from ``hwdata[0]``
     - CTRL reads 0 after writing 2

On ``eco`` the sign-off's coverage check measures 99.795% of the lines (1,947
of 1,951) and 99.344% of the branches (757 of 762), and misses the same four
lines and five branches as on the base, where it measures 99.793% and 99.338%
(1,933 of 1,937 and 750 of 755) with the same bench. The mutant check catches
29 of 30 over all modules and 18 of 20 in control logic (one more proved
equivalent) on both, with the same three survivors. Its draw on ``eco`` took
one mutant in ``odp_bank_arb`` and none in the logic that the patches add, so
the faults above stand in for it.

The unit benches, the four-state check, the scan shift and the gate-level
simulations have not been run on the ECO revisions.

Limits of the bench
-------------------

Some rules are checked only as far as the ports show them. The order of
tickets opened on different pipes is known only when one PARK verdict left
before the other placement was accepted. The NAK check counts every placement
in flight as a possible ticket, so under heavy traffic it accepts almost any
NAK, and the directed store-full cases carry the real check. The arbitration
is seen only through writes that set dirty bits, with the host's grants
inferred from gaps. An output's data is checked only while its valid is high,
since the specification leaves it free otherwise. A replay's MARK is driven
at the top only while it waits for room in its bank's host queue, and a MARK
held in that queue only for a fill, since the bank treats both alike. Scan
and gate-level behaviour are not covered here.
``inval_first`` places an INVALIDATE's grant by the verdicts of the lookups on
its pages, and its sweep rests on the host message's path to the bank taking
the same time in every round, which the bench can only see through the
results. ``inval_below_pipe`` breaks the host rule on purpose, as the Table 1
run does.
