odp_tracker design review
=========================

The plan was reviewed before any design work, by reading only, against the
statement of work. Each review worked concrete cases through the plan step by
step, recomputed its budgets, and kept only faults that it could show with a
failing case. Three reviews looked for one kind of failure each across the
whole design: ordinary operation (done twice), limits, errors and mode
changes, and the budgets. They gave rows R1 to R15. A second review of the
fixed plan traced races between the host port, the park store, the dirty bits
and the resets, and gave rows R16 to R21. Each finding was checked against
the plan, and the budgets against the ASAP7 files, before the plan was fixed as
the table says.

The reviews also checked and found sound the descriptor fields and the page
split at offset 0 with length 4096 and at offset 4095, the 64-bit way and its
tag at 4 to 8 banks, the 680 ps compare window, the two-cycle write-back
without bypass, the pin counts along 89 µm edges, the core of about 89 x 580
µm, the one-cycle 560 µm crossing (210 to 340 ps at the slow corner), the hit
latency, hold buffers on the SRAM inputs, port skew from a centre trunk, and
both ECOs within 200 cells.

The last column names the testbench run (``tb`` and the run's name) or the
flow run that covers each row. A row is closed when that run passes. The
message model and the bank pipeline model are the two protocol models that are
checked before ``odp_miss`` and ``odp_park`` are written. Later changes to the
architecture get the same review and add rows here.

Rows R22 to R25 come from the counterexamples of the message model (see
"Protocol models", section Counterexamples and decisions). Where their last
column names a model check, it is the broken variant that shows the failure
again, and the model's passing checks cover the fix. Row R26 comes from the
first placement, and rows R11 and R20 give their fixes as changed by it.
Rows R27 to R30 come from a review, by reading, of the clock distribution's
plan against the statement of work and the floorplan. Row R31 comes from the
global route of run r29, and rows R32 and R33 from a review, by reading, of
the outline that replaced r29's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pipe 0 holds placement A, a miss whose fill is about 1 µs away, and
       behind it B, a hit on page P. The host invalidates P, the completion
       leaves and the frame is reused. A's fill then releases B's WRITE and
       the DMA engine writes into the reused frame. A low ``vd0_ready`` or a
       replay already released does the same.
     - serious
     - The invalidation's bank operation records every pipe's tracker tail
       and the released replays, and INV_DONE waits until all of them have
       left. Only the completion waits, never the host port.
     - ``tb inval_hold_order``, ``tb inval_verdict_stall``,
       ``tb inval_replay_release``, message model
   * - R2
     - Line L misses and its fill request leaves. The host unmaps page X of L
       and invalidates it, which finds L uncached and completes. The fill,
       read before the unmap, then installs X as present.
     - serious
     - An invalidation that meets the open miss entry of its line marks the
       pages, and the fill installs them absent. A later PAGE_READY clears the
       mark.
     - ``tb inval_fill_race``, message model
   * - R3
     - Two pieces on page 5 of a cold line fall into one mask bit, and one is
       never answered. A lookup read in the cycle before the fill's bank
       operation misses after the answer list was fixed, and waits forever or
       opens a second entry that puts L in both ways.
     - serious
     - Each miss entry keeps a waiter per piece. A bank's notices reach
       ``odp_miss`` in its operation order, so every miss seen before the
       fill's FILLED notice came from a lookup ahead of the fill, and FILLED
       answers them all. A fill compares tags and updates a resident line in
       place.
     - ``tb cold_line_same_page``, ``tb cold_line_two_pipes``,
       ``tb lookup_before_fill``, bank pipeline model
   * - R4
     - With 24 lines missing (three per bank) misses 17 to 24 wait in their
       banks' response registers, and each of the 16 fills needs one of those
       banks. A cold cache deadlocks.
     - serious
     - A bank grants a pipe lookup only while it holds a miss credit from
       ``odp_miss``. Host operations need none.
     - ``tb cold_cache_miss_credit``
   * - R5
     - A placement at offset 3000 with length 2000 covers two absent pages,
       gets two tickets or a park and a NAK, and is replayed when the first
       page is ready.
     - serious
     - One park-or-NAK decision per placement. Its ticket holds the mask of
       absent pages and is released when the mask is clear.
     - ``tb fault_two_pages``
   * - R6
     - A replay makes no lookup, so its pages are never marked or logged
       dirty and a migration pass misses the data.
     - serious
     - Before a replay starts, its pages are set dirty where the line is
       cached, and logged.
     - ``tb replay_dirty_log``
   * - R7
     - The SRAMs have no supply path. The macro grid is on M5 and the supply
       pins on M7, both vertical, and M6 was kept off the SRAM columns.
       Through the channel's M2 rails the drop is about 0.3 V.
     - serious
     - Sparse M6 pairs, about one every 10 µm over each SRAM column, join M5
       to M7. Their tracks come out of the crossing budget.
     - floorplan run with the grid check on every SRAM, sign-off grid and IR
       drop
   * - R8
     - With ``odp_miss`` and the park store in the centre, the replay (391),
       host (130) and request (66) buses cross the east bank pairs, for 1,290
       to 1,390 wires against about 1,530 tracks.
     - serious
     - The park store, ``odp_miss`` and ``odp_dirty_log`` move to the east
       end, and every pair carries 1,000 to 1,120 wires. The fallback is a
       128-bit internal park write transport at half rate.
     - congestion map over every SRAM column from the first global route
   * - R9
     - Two pipes streaming into lines of one bank ask for 0.67 operations a
       cycle of a bank that gives 0.5, for 1.17 placements per ns. A two-page
       placement in one line took two operations.
     - serious
     - Two pages in one line go as one lookup, and a lookup that changes
       nothing skips its write, so a bank serves one clean hit a cycle. Four
       pipes on one line give 1.0 per ns, which the specification states.
     - ``tb rate_line_per_pipe`` (``placements_per_ns``),
       ``tb rate_one_bank``
   * - R10
     - Table 1 of the reference is not reproduced, and pipes at level 3 with
       the host at level 0 starve the host, so a pipe whose fill is not
       granted hangs.
     - moderate
     - One round-robin pointer per level, and the requester granted last sits
       out while another is eligible. The host's level must be at or above
       every pipe's. ``odp_miss`` keeps a host queue per bank.
     - ``tb arb_table1``, ``tb arb_host_lowest``
   * - R11
     - The synchronized reset rises at once, but the ready and valid flops
       clear only at the next edge, where a fill or dirty record is
       transferred into logic that is being reset.
     - moderate
     - Enable flops beside the core ports gate their readies and valids and
       fall at the edge at which reset rises (see R26). On the AHB side the
       synchronized reset holds ``hreadyout`` and the data phase.
     - ``tb reset_core_entry``, ``tb reset_ahb_entry``
   * - R12
     - A core reset alone returns the core's copies of the configuration to
       their defaults while the registers still read the programmed values.
     - moderate
     - After ``rst_n`` the core reloads every configuration word before its
       ports open. After ``hresetn`` alone the registers return to their
       reset values and the core follows.
     - ``tb reset_core_alone``, ``tb reset_ahb_alone``
   * - R13
     - With park off (ECO 2), a store-full NAK that raises no page request
       NAKs every retry, and the page is never requested.
     - moderate
     - Every fault raises its page requests whatever the decision, merged in
       ``odp_miss``.
     - ``tb store_full_nak_request``; with PARK_OFF set in the ``eco2`` and
       ``eco`` revisions, ``tb park_off_open_tickets``
   * - R14
     - ECO 2 built on ECO 1 leaves no database if ECO 1 is declined.
     - moderate
     - Each ECO script runs on the routed base (``eco1``, ``eco2``), and the
       delivered revision ``eco`` runs ECO 2 on the routed ``eco1``. The two
       RTL patches touch disjoint files and each applies to the base alone.
     - sign-off of ``eco1``, ``eco2`` and ``eco``; for the RTL, ``make bench``
       with ``RTL_REV`` at ``eco1``, ``eco2`` and ``eco``
   * - R15
     - Park writes reach 32 bytes a cycle only for an even number of beats,
       because writes had fixed alternate cycles and a lone beat took a whole
       512-bit row.
     - moderate
     - Writes and replay reads are arbitrated every cycle, and each 256-bit
       half of a row has a separate enable.
     - ``tb park_single_beat_rate``
   * - R16
     - A placement covers A (present) and B (absent), parks with only B in
       its mask, and its verdict leaves. The host invalidates A, nothing holds
       the completion, and the host reuses A. B's PAGE_READY then releases the
       replay, which writes A. A one-page ticket whose payload is still
       incomplete does the same.
     - serious
     - An invalidation marks its pages absent again in every unreleased
       ticket and requests them again, and a decision counts the pages of a
       pending invalidation as absent. The completion waits for released
       replays only.
     - ``tb inval_parked_page``, ``tb inval_incomplete_payload``,
       ``tb inval_pending_decision``, message model
   * - R17
     - W1 is parked on P. A PAGE_READY makes P present, W2 hits P and its
       WRITE leaves, and W1 replays later over W2's newer data.
     - serious
     - A held filter makes later placements treat the pages of open tickets
       as absent. They park behind the ticket, replaying in ticket order, or
       get NAK.
     - ``tb held_write_order``, ``tb held_replay_order``
   * - R18
     - The dirty bit survives an invalidation, so later writes to the page,
       once it is present again, are never logged.
     - serious
     - INVAL clears the dirty bits with the present bits.
     - ``tb inval_clears_dirty``
   * - R19
     - A PAGE_READY that arrives before the park decision is lost, and the
       ticket never replays.
     - serious
     - Page requests are raised only at the decision and merged only into a
       request not yet answered. The host answers every page request with
       PAGE_READY, even for a present page.
     - ``tb ready_before_decision``
   * - R20
     - An asynchronous reset assertion reaches the port handshakes and the
       synchronous-reset flops as an untimed path.
     - moderate
     - Reset is asserted and released through three flops of the domain's
       clock, and the port gating comes from enable flops on the same clock,
       so every reset path is timed.
     - sign-off timing and clock-domain crossing, ``tb reset_core_entry``
   * - R21
     - The first AHB access after ``hresetn`` is lost when another slave
       drives ``hready`` while the AHB side is still in reset.
     - moderate
     - The address-phase register is outside the synchronized reset. While a
       captured transfer waits for the reset to end, ``hreadyout`` is held
       low, and then the transfer is performed.
     - ``tb ahb_first_access``
   * - R22
     - A placement on P0 and P1 misses, the fill finds P0 present, and the
       fill's MARK of P0 waits. The host invalidates P0, and then the MARK
       sets P0 dirty although it is absent. After a new PAGE_READY the next
       write to P0 hits a dirty page and is never logged.
     - serious
     - A MARK sets dirty only on present pages (``dirty |= mask & present``)
       and always logs its whole mask.
     - message model, ``msgs_mark_on_absent_page``
   * - R23
     - A FILLED notice fills a bank's notice queue while its host queue holds
       an INVAL and a READY. ``odp_miss`` waits for host queue room for the
       fill's MARK before taking FILLED, and the bank waits for notice room
       before granting the INVAL. Neither moves.
     - serious
     - ``odp_miss`` takes FILLED at once and answers the waiters. The MARK
       waits in the miss entry, in a marking state, for a host queue credit,
       and no MISS joins a marking entry. Host messages for the bank take
       turns with it for the credits, so a host that refills the queue at
       every freed slot cannot keep it out.
     - message model, ``msgs_filled_waits_for_slot``; ``odp_miss`` unit
       bench, ``mark_waits_for_slot``; ``tb inval_fill_starve`` (in the
       ``fence_upstream`` run)
   * - R24
     - A fill answers a placement, and its WRITE leaves while the fill's MARK
       still waits. The host invalidates the page, nothing holds the
       completion, and INV_DONE leaves before the dirty record. A host that
       drops a clean page at INV_DONE loses the write.
     - serious
     - A completion fence. After the tails and busy tickets have drained and
       every MARK pending at the INVALIDATED notice or appearing before that
       drain (a fill being walked or marking, a park mark) has been sent,
       ``odp_miss`` sends an empty MARK to the line's bank. The bank sends a
       marker west to the first hop of the dirty chain, and each hop lets it
       pass only after the records that its own queue held when the marker
       came and after the host operations then queued there, with the records
       they make. The marker so follows every record that entered the chain
       before it and the record of every MARK sent before the fence, also to
       another bank. ``odp_dirty_log`` drops the marker at the head of its
       queue and reports it, and only then does INV_DONE leave.
     - message model, ``msgs_done_ignores_records``,
       ``msgs_done_ignores_marks``, ``msgs_fence_skips_marking_entry`` and
       ``msgs_fence_at_notice``; ``odp_miss`` unit bench,
       ``completion_marks``; ``odp_bank`` unit bench (markers at a hop);
       ``tb inval_fence_own_record``, ``tb inval_fence_upstream``,
       ``tb inval_fence_held_mark``, ``tb inval_fill_order`` (in the
       ``fence_upstream`` run)
   * - R25
     - A pipe takes a bank's miss response in a later cycle than the bank
       operation, and the fill's answer to the piece arrives first, so the
       piece is answered before it is known to wait.
     - serious
     - The path from a MISS notice to a miss answer (notice chain,
       ``odp_miss`` and the answer register of ``odp_rsp_xbar``) is never
       shorter than the bank response path, which has no register between
       the bank and the pipe.
     - ``tb lookup_before_fill``. The message model leaves this path out.
   * - R26
     - At the first placement the port readies and valids missed the port
       budgets by up to 639 ps. They came from the reset synchronizer
       through a reset gate and a chain of buffers across the block, and the
       verdicts from the west end also arrived late at the east pins.
     - serious
     - A third synchronizer flop, so that an enable flop per edge
       (``run_west``, ``run_east``) can be loaded one stage ahead and close
       the ports in the cycle in which the logic sees its reset. The
       verdicts pass a register slice at the east edge and the parked
       payload one at the west edge.
     - placement run r02 ("First placement") found it. The next placement
       run checks the fix, and ``tb reset_core_entry`` the port timing.
   * - R27
     - Each SRAM's BUFx8 leaf goes to the tap nearest its clock pin and each
       register to the tap nearest to it, so an SRAM and the registers on its
       pins can sit on different taps, although the plan (Clocking) puts them
       on one. In core x, as in the floorplan's spans, the west SRAM of the
       first park pair has its pin at 376.4 µm and goes to tap 9, whose
       buffer stands east of that pair at 413.0 µm, while the park logic west
       of the pair is on tap 8. Bank 1's SRAM is on tap 4 and its logic east
       of 208.6 µm on tap 5. The boundary between the root's two halves, at
       333.7 µm, lies about 30 µm into the 302 to 376 µm span of bank 3's
       logic and a third of ``odp_park``, so a bank 3 register placed east of
       it parts from its SRAM at the root. With the 5% derates, clock paths
       that part above the taps cost about 21 ps at SS and 13 ps at FF, and at
       the root about 44 and 27 ps, against at most 16 and 9 ps within one
       tap. The compare window and the SRAM's 50 ps hold carry it, and
       neither budget shows it.
     - moderate
     - The trunk script takes an SRAM leaf's tap from the registers on the
       SRAM's pins, and gives every register of a bank (``g_bank[i]``) the
       tap of its SRAM, so that no bank spans a tap boundary. The compare
       window gets a line for the clock-path pessimism (16 ps at SS within
       one tap).
     - A tree trial that lists the taps of each SRAM's leaf and of the
       registers on its pins, then setup from the read data and hold at every
       SRAM input at SS and FF on the clock stage of the next run
   * - R28
     - Sign-off counts the port delays from one reference register, the one
       nearest the mean arrival, and it stands in one half of the trunk. The
       port registers of the other edge part from it at the root, so their
       paths carry at least 44 ps (SS) of derate pessimism on setup and 27 ps
       (FF) on hold, which the port budgets leave out. At FF an input of that
       edge, with its zero minimum delay, reaches its register after about
       22 ps of input driver and a short wire, against 27 ps of pessimism,
       8 ps of uncertainty, about 5 ps of hold and up to 13 ps of skew, so
       most of them miss hold by up to about 30 ps. With the reference in the
       east half these are the 682 west inputs.
     - moderate
     - The port budget table subtracts up to 44 ps at SS for the clock paths
       against the reference, and the floorplan keeps room in both pin strips
       for one or two hold cells on each input. The tree trial names the
       reference register and reports the hold slack of the port inputs at
       FF before repair.
     - The tree trial, then sign-off slack on the next full run (input hold
       at FF, port setup at SS)
   * - R29
     - The plan leaves ``scan_en`` and the gates' test enables to the flow's
       design repair. Run r11 left them to the same repair, and its sign-off
       measured 0.98 ns of slew at the clock gates' test enables against the
       limit of 0.32 ns at SS. The tree now puts a gate copy (ICGx4, 0.44 fF
       on its test enable) at the middle of every gated cluster of at most 20
       registers in place of the 228 gates, and wires each copy to the net
       that fed the original gate's test enable, a local branch of the placed
       ``scan_en`` buffer tree.
     - moderate
     - The cause of r11's slew is found first. After the copies are made, the
       clock script rebuilds the ``scan_en`` tree with a branch for each tap
       column that feeds the flops and gate copies there, and the tree trial
       reports the worst slew at every SE pin.
     - The tree trial (slew at the SE pins at SS), then sign-off electrical
       on the next full run
   * - R30
     - The plan says the clock-pin slew limit of 60 ps at TT is what limits a
       leaf to 20 pins. By the LVT libraries a BUFx5 driving 20 SDFHx1 clock
       pins (0.49 fF each) and about 40 µm of leaf wire gives about 31 ps at
       TT, and 60 ps is reached near 50 pins. The 20 comes from matching the
       ICGx4 copies, whose delay lies within 2 ps of the BUFx5 from 10 to
       20 fF at every corner. Read as written, the rule bars an ECO flop from
       a full leaf while the frozen tree bars a new leaf. ECO 2 adds such
       flops, because the base ties CTRL to zero and keeps no flop for it.
     - minor
     - The plan gives the slew of a full leaf and the real reason for 20
       pins, and an ECO rule. A new flop joins the nearest leaf of its own
       gate, or a plain leaf, within the leaf span and up to 24 pins (about
       34 ps at TT). Each added pin delays its leaf by about 0.4 ps at SS.
     - Sign-off of ``eco2`` and ``eco``, clocks (clock-pin slew at TT and
       port skew)
   * - R31
     - On the RTL of the INV_DONE fence, 1,653 nets cross the park store's
       first SRAM pair after the tree's and repair's buffers, against about
       1,510 tracks over the pair and its 5.1 µm channel. The park store's
       flops lie east of the pair and the miss table's west of it, and
       global route stops with an overflow of 9,476, all over that pair
       (run r29, as r26 before it).
     - major
     - The core is 16 rows taller and 550 sites narrower at the same die
       area (637.686 x 93.42 µm), which widens the channel to 9.42 µm, and
       the global router counts every M5 to M7 track (none is taken by a pin
       or cell via over a column). The plan gives the first park pair's
       crossing count against its tracks ("Wires across a bank pair").
     - Run r31: nets across the pair on the placed database, global route
       with no overflow, detailed route
   * - R32
     - At a core height of 93.42 µm the core grid's M6 supply pairs, at a
       pitch of 10.8 µm from 5.4 µm, put a ninth pair at 93.8 to 94.5 µm, in
       the channel, where the floorplan script said the channel kept all its
       M6 tracks. It takes about 12 of the channel's 147 M6 tracks.
     - minor
     - The pair stays, and the script's comment and the plan count it. The
       track figures of the plan leave it out of the channel's M6 tracks.
     - Run r31, global route with no overflow and detailed route
   * - R33
     - The floorplan script and the floorplan check still allow a channel of
       5 µm, so r29's outline of 5.1 µm, which overflowed, would pass both.
     - minor
     - Both require 9.4 µm.
     - ``make check-floorplan-selftest`` (a case with r29's 5.1 µm channel
       must be rejected for its channel); ``make check-floorplan`` on run r31
