# odp_tracker

`odp_tracker` is the on-demand-paging receive page tracker of an 800 Gb/s RDMA NIC. It sits between the receive packet buffer (west edge) and the DMA write engine and host interface (east edge), and decides for every receive placement whether the DMA engine may write it now. Four placement pipes split each placement into 4 KB pages and look them up in a page-present bitmap cached in SRAM banks. Hits on present pages are marked dirty and logged, a miss fetches the bitmap line from the host, and an absent page raises a page request while the payload is parked on chip or refused with an RNR NAK. The block is built in ASAP7 for a 1.0 GHz core clock and a 250 MHz AHB-Lite register clock, flat, with eight SRAMs, on a die of 642.006 x 97.74 um.

![Routed layout of run r31, M5 to M7](runs/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The RTL at this commit mends three defects found after layout: an INV_DONE could leave before the dirty record of an older write that a later FILL answered (commit ce96359), a host that refills a bank's host queue at every freed slot could keep a fill's dirty mark, and with it that INV_DONE, out for as long as it went on (2dc7607), and a core reset could change the counter snapshot while the AHB side was taking it (bc1f82b). The base revision of this RTL is routed in run r31 (`runs/r31_taller_core.rst`, a core of 637.686 x 93.42 um at the same die area, the detailed route final), and run r32 ends the flow with a threshold swap on that routed database (`runs/r32_threshold_swap.rst`): cells on failing paths change between RVT, LVT and SLVT, which moves no cell and no wire. r32's whole `signoff run` (`--record`) ends SIGNOFF OPEN, with 25 checks passed and four open under their rows: slack (setup -5.6 ps at 10 clock-gate enables; hold met everywhere), electrical (69 slew pins at SS), clocks (port skew 52.5 ps against 50) and goals (placement rate 1.287 against 1.33; over seeds 1 to 40 the lowest of eight windows is 1.200 to 1.369 at four and eight banks and below 1.33 in 76 of the 80 runs, `runs/rate_draws.rst`). ECO 1 is laid out on r31's routed base (run e10) and has its own threshold swap (run e11): its whole `signoff run` is OPEN on the base's items, with setup -5.8 ps. ECO 2's edit now ends with a repair of its own (new gates of failing paths placed along them, buffers for far loads, `repair_design` on its nets, sizing), and the delivered `eco` revision (ECO 2 on the routed `eco1`) is edited, routed, swapped and checked again in run e12 (`runs/e12_eco2_edit_repair.rst`): its whole `signoff run` (`--record`) ends SIGNOFF OPEN with 26 checks passed, open on setup -5.6 ps (ECO 1's host term into bank 2's C-stage clock-gate enables; ECO 2's endpoints meet), the base's slew pins and port skew, and the placement rate; see the ECO table. `eco1`'s layout (e10, e11) was made with the edit of commit d547620, which had sizing alone; at this commit `make eco VARIANT=eco1` would add the new repair steps, which was not run. ECO 2 on the base alone (`eco2`) has its edit only (e12). Base figures come from r32's whole `signoff run` unless the last column names another run.

## Targets and measured results

### Base revision

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Placements per ns, sustained, four pipes | at least 1.33 | 1.287, not met: the lowest of the workload run's eight windows. Over seeds 1 to 40 the lowest of eight windows is 1.200 to 1.327 at four banks (median 1.264, below 1.33 in all 40 runs) and 1.220 to 1.369 at eight (median 1.290, below 1.33 in 36 of 40). The first window of a run, which starts with nothing parked, gives 1.301 to 1.464 at four banks and 1.339 to 1.603 at eight | bench `workload`, `signoff run` of r31 (`runs/signoff.csv`); `scripts/rate_draws.py --plusarg +windows=8` and `make rate-draws` (`runs/rate_draws.rst`) |
| Uncontended hit latency | at most 12 cycles | 9 cycles | bench `workload`, `signoff run` of r31 |
| Core clock, `func`, extracted, SS | setup and hold slack >= 0 | setup -5.6 ps (10 of 50,652 endpoints, -46.7 ps in all, the clock-gate enables of the park store's output gate, reached over two long wires whose cells are all SLVT); hold met; r31 before the threshold swap: -60.8 ps at 169 endpoints | r32, `signoff run` (slack) |
| Core clock, `func`, TT and FF | setup and hold slack >= 0 | met (r31 before the swap: hold -2.8 ps at FF) | r32, `signoff run` (slack) |
| Scan shift, `shift`, 100 MHz | setup and hold slack >= 0 | met at every corner | r32, `signoff run` (slack) |
| Slew, capacitance and fanout | no violation | 69 pins over the 0.32 ns slew limit at SS (worst 0.386 ns), 48 at TT, 51 at FF, in both modes; r31 before the swap: 179, 57 and 53 | r32, `signoff run` (electrical) |
| Skew at port registers | within 30 ps of the mean arrival | 52.4 ps (west, `pl1_valid`) and 52.0 ps (east, `rp_tready`) at SS, 28.4 and 30.9 ps at FF; sign-off's own port-skew limit of 50 ps fails at SS too (52.5 ps) | r31, `make skew-final` on the sign-off SPEF; `signoff run` (clocks) |
| Clock insertion delay, `core_clk` port registers | as low as the outline allows | mean 449.3 ps at SS, 280.2 ps at FF; `ahb_clk` 109.2 and 63.9 ps | r31, `make skew-final` |
| Detailed routing | no violation | 0 violations after six iterations (42,488 after the first), 2 h 05 min at 12 threads, 48.6 GB; global route with no overflow; sign-off's routing check passes | r31, `signoff run` (routing) |
| DRC and LVS | clean | judged DRC rules pass; LVS passes | r32, `signoff run` (drc, lvs) |
| RTL against the final netlist | every point proven | passes (73,389 compare points, 4 of them on 20,000 random cycles), `equiv` and `gatesim` pass too | r31, `signoff run` (rtl, equiv, gatesim) |
| Scan | 8 chains, 7 on `core_clk` and 1 on `ahb_clk` | 8 chains, 23,887 flops, a pattern flushed through each on the final netlist | r31, `make scan-shift` |
| Cells | about 50,000 planned, 100,000 ceiling | 108,369 from synthesis, 111,289 in the final netlist, cell area 17,948 um2, 93.9 mW in the workload run's first window (see the plan, "Cell count") | r31 |
| SLVT share of cells | at most 25% | 5.8% in the final netlist (144 cells swapped) | r32, `scripts/slvt_share.py` |
| Starting utilization | 46% | 47.7% placed | r31, `make check-floorplan` |
| Outline | about 7:1, long axis east-west; die at most 62,751 um2 | core 637.686 x 93.42 um (6.8:1), die 642.006 x 97.74 um (62,749.7 um2), since run r31; 667.386 x 89.1 um (7.5:1) before, in r23 | `flow/odp_tracker/config.mk` |
| Static IR drop | under 3% per rail | VDD 0.74% (5.2 mV of 0.70 V), VSS 0.76%, fed over the rails' 59 M7 pin shapes | r31, `signoff run` (ir) |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants killed | pass; 4 mutants survive in r31's run, 2 with the bench's two new cases (29 of 30 and 19 of 20 caught), listed under weaknesses | r31, `signoff run` (coverage, mutants); `signoff run --only design,bench,mutants` with the new cases |

### ECO revisions

| Revision | Cells added / moved (limit 200 / 1,000) | Logic check | Routed | Sign-off | Run |
|---|---|---|---|---|---|
| `eco1` on RTL 2dc7607 | 170 / 21 (and 29 resized in place), 32 removed, on r31's routed database; then 617 cells change threshold | `make eco-check` and `eco-frozen` pass; sign-off `equiv`, `rtl`, `gatesim` and `frozen` pass; `make scan-shift` passes (8 chains, 23,887 flops) | 373 nets routed again, 0 violations after 6 passes in the second attempt (1 h 12 min, 44.1 GB; the first ended in DRT-1231 after 2 passes, e10); `routing`, `drc` and `lvs` pass | SIGNOFF OPEN (whole run, `--record`), 25 checks passed; open: setup -5.8 ps at SS (18 endpoints, the base's worst path; e10 had -170.2 ps at 526 before the swap), hold met, slew 69/48/51 pins, port skew 52.5 ps, placement rate 1.287; goals `cells_added` 170 and `cells_moved` 21 met (575 cells resized in place) | e10, e11 |
| `eco` on RTL 2dc7607 (delivered) | 130 / 0 (114 patch cells and 16 buffers of the edit's repair), 43 removed, on e10's routed `eco1`; then 620 cells change threshold | `make eco-check` and `eco-frozen` pass; sign-off `equiv`, `rtl`, `gatesim` and `frozen` pass; `make scan-shift` passes (8 chains, 23,890 flops); `make handoff VARIANT=eco` passes `check-views` and the trial top | 205 nets of the edit routed again, 0 violations after 5 passes in the first attempt (1 h 27 min of detailed routing, 45.6 GB), fill read from the routed DEF; `routing`, `drc` and `lvs` pass | SIGNOFF OPEN (whole run, `--record`, 1 h 12 min), 26 checks passed; open: setup -5.6 ps at SS (18 endpoints, ECO 1's host term from `g_bank[2].u_bank.host_read_q[0]`; e11 had -117.4 ps on ECO 2's gating), hold met, slew 69/48/51 pins (the base's, none on ECO 2's nets), port skew 52.7 ps, placement rate 1.287; capacitance and clock slew, which e11 missed on ECO 2's new flop, pass; goals `cells_added` 130 and `cells_moved` 0 met | e12 (e11 before the edit's repair) |
| `eco2` on RTL 2dc7607 | 126 added (111 patch cells and 15 buffers of the edit's repair), 42 removed, on r32's routed database ahead of its swap (the edit's own count) | patch script: every endpoint matches; ECO 2's endpoints meet setup by 78 ps with placement parasitics at SS, no new net over the slew limit (scratch STA, run record e12) | not routed (e10's route of an earlier edit was stopped by hand in its second pass) | not run | e12 |
| `eco1` (ECO 1, invalidations first), RTL 5420498 | 98 / 4 (and 10 resized in place), 30 removed, on r28's final database | `make eco-check` passes; sign-off `equiv`, `rtl` and `gatesim` pass | 270 nets routed again, 0 violations (42 min, 44.8 GB); `routing`, `drc` and `lvs` pass | SIGNOFF OPEN: setup -121.5 ps at SS (315 endpoints, the request mask into a bank's clock-gate enable), output setup -46.3 ps, hold -3.8 ps at FF, the base's 25 slew pins; every other item passes, goals `cells_added` 98 and `cells_moved` 4 met | e08 (earlier edits: e03, e04, e05, e07) |
| `eco2` (ECO 2, PARK_OFF), RTL 5420498 | 56 / 0, 29 removed, on r23's final database (e06); 130 / 0, 52 removed, with the whole-cone patch on r27's and again on r28's final database (e07; the edit's own count) | e06's patch: sign-off `equiv`, `rtl` and `gatesim` failed on CTRL[1] (`hrdata[1]`, `u_cdc.config_word_data[1]`) although `make eco-check` passed; the whole-cone patch passes `equiv` on its edits of r27's and r28's final databases, and `equiv` and `rtl` on its edit of r27's clock-tree database (e07) | e06's patch routed on r23 to 0 violations (41 min 54 s, 47.6 GB); the whole-cone patch not yet routed (its edit on r28 leaves 43 nets without pins, 34 with wires, which the route step now removes first; e09) | e06: interrupted, with the failures above and 70 slew pins at SS; none since | e01, e05, e06, e07, e09 |
| `eco` (ECO 1, then ECO 2), RTL 5420498 | 124 / 0, 57 removed, on e08's routed `eco1` (the edit's own count) | sign-off `equiv` passes on the edit | 191 nets routed again; the first route stopped with 3 violations, all on one net that the edit left without pins but with its old wires (54 min, 46.1 GB); with those nets removed first, the second reached 0 violations in 5 passes, its final report, GDS and checks not yet finished | not run; no hand-off views | e09 |

## Status

What passes on run r32 (RTL 2dc7607, r31's route with the threshold swap): in its whole `signoff run` (`--record`, 1 h 4 min beside the ECO stages) lock, rebuilt (the committed views, made from r32 by `make handoff`), size, structure, placement, design, grid, bench, crossings, equiv, coverage, macros, gatesim, parasitics, corners, lvs, mutants, power, ir, drc, routing, rtl, exceptions, constrained and sdc passed, and antenna had nothing to judge (the kit has no antenna rules). `make handoff` passed `check-views` and the trial top on r32's views. The own checks scan shift and SLVT share pass on its final netlist.

What is open, each with a row in `signoff/pending`:

- **Setup at SS**: -5.6 ps at 10 endpoints, the clock-gate enables of the park store's output gate. The path from `u_park.u_store.out_valid_q` crosses two long wires whose cells are all SLVT after the swap, and clock gates are not swapped. Before the swap r31 had -60.8 ps at 169 endpoints. Earlier attempts, each with its run record: route repair on the extracted routes and the whole design routed again (r23, -103.4 ps), the same repair with only its nets routed again (r25, -160.4 ps), local reset copies in the RTL (r26, which overflowed in global route and was reverted).
- **Slew**: 69 pins at SS (worst 0.386 ns), 48 at TT and 51 at FF, where the driver is SLVT already or the swap's hold guard kept it; larger drivers or more buffers need a new route. r31 had 179, 57 and 53.
- **Port-register skew**: 52.5 ps at SS against sign-off's 50 ps (`clocks`), and 52.4 ps (west) and 52.0 ps (east) at SS and 30.9 ps (east) at FF against the statement of work's 30 ps (`make skew-final` on r31's sign-off SPEF; the swap changes no clock cell). r23 had 38.9 and 33.8 ps at SS.
- **Placement rate**: 1.287 placements per ns in the lowest of the workload run's eight windows against at least 1.33. The figure misses the goal in nearly every draw of the lengths: over seeds 1 to 40 the lowest of eight windows is 1.200 to 1.327 at four banks and 1.220 to 1.369 at eight, below 1.33 in 40 and 36 of the 40 runs. Single windows of `make rate-draws` are the first window of each run, which starts from the pass that writes every page with nothing parked and runs faster than the later ones (1.301 to 1.464 at four banks); that check fails too. Each invalidated page makes its pipe's next placement fault and park, placements covering a page of an open ticket park behind it, NAKs are most frequent in the slowest windows, and a placement on a page that the held filter flags waits for a decision, which takes five cycles (`runs/rate_draws.rst`). The RTL is not changed for it. The workload run no longer counts a low rate as a bench error: sign-off's goals check judges the figure, so that gate-level runs and mutants still judge the rest of the run.
- **ECOs**: see the table above.

Weaknesses that are known and not mended:

- ECO 2's routed database on `eco1` made filler placement loop in `dbInst::create` at one filler, in two sessions; why was not found. The ECO fill now reads the routed DEF, where the same fill takes seconds (run e11). `eco1`'s route (e10) was made before that change and was not run again.
- The ECO edit's repair is a heuristic of the project's: a new gate on a failing path moves onto the line between the fixed cells of its run, which can leave its other inputs far away (ECO 2's gates moved up to 96 um from their mean; ten `BUFx4` carry those inputs), and the resizer's setup repair may only size, since it stops (RSZ-3006) at a held load. ECO 2's patch holds eight cells (ten on the base) that drive nothing and are swept; e10 and e11 counted them as added and removed (run e12).

- The ECO edit's sweep leaves nets without pins (48 in `eco`'s edit on r28, 43 in `eco2`'s); the ECO route step removes them, wires and all, before it routes (run e09).
- The bench's `inval_fill_starve` case bounds the wait for a fill's record and its INV_DONE at 400 cycles after the FILL, about three times the longest seen (126 cycles); it catches a starved mark, not a milder unfairness, and runs only at four banks on one bank.
- The model cannot tell whether a record is due for a write that opens a miss on a line that was evicted and fetched again, since it does not see evictions.
- The register bench checks the scan bypass of the AHB reset only on `rst`: a probe that removed the bypass mux from `rst_next` passed it (seeds 1 and 2), and `odp_slice` has no mutants of its own in `run_regs.sh`.
- The counter snapshot waits for the configuration reload after a core reset; that reload takes nine handshakes through the `hclk` synchronizers, far longer than the AHB side needs to take or drop an old request. An `hresetn` shorter than its four-cycle minimum could still let a take meet a new load (found by reasoning, not seen in a run).

- Four mutants survived in both whole `signoff run`s of r31 (the check passes its bars). Two now have killing cases in the top-level bench: `is_requested[8]` stuck at 0 in `odp_miss_table.sv` (`host_update`) by `inval_fill_every_entry`, and `~park_snapshot[slot]` stuck at 1 in `odp_miss_inval.sv` (`drained`) by `inval_fence_replay_mark`; `signoff run --only design,bench,mutants` with them catches 29 of 30 and 19 of 20 on the same draw. The other two stay: the `decision` case match stuck at 1 in `odp_pipe.sv` is equivalent (the proof `tests/proofs/pipe_decision` passes), and `!same[0]` stuck at 0 in `odp_park.sv` (`event_opened_neighbour`) only delays a ticket's release to the answer of its re-sent PAGE_REQ, which the interface allows ("Requests that meet", R19). The whole `signoff run` of `eco1` (run e10) has them and lists the same two survivors; no whole run of the base has been made with them.
- The first park pair is the outline's limit: r31 placed 1,081 nets across it against about 1,690 tracks that the global router sees, but r29's placement of the same RTL put 1,653 across after buffering, 98% of that figure (the plan, "Wires across a bank pair").
- The detailed route is final (`ROUTE_REPAIR=none`), so nothing repairs slew and hold on extracted parasitics; the open slew and hold rows come from that.

Run r31 was not `make signoff` from an empty folder: it ran as `make grt` and then `make final` in a separate checkout with the settings of commit 2b410ef (comments differ), and its build folder was then moved into place for then `make handoff`, the own checks and `make signoff-full SIGNOFF_RUN_FLAGS=--record` (1 h 6 min) and `make skew-final`. Since commit f0642d0 `make signoff` also runs the ECO stages, the hand-off views of `eco` and a whole `signoff run` per ECO revision; in that form it has not yet been run from an empty folder. In its earlier form, base only, `make signoff` from an empty build folder ran to its end in run r28 (commit d222c9a, `SIGNOFF_RUN_FLAGS=--record`): 16,448 s (4 h 34 min), the flow 11,838 s of it, the hand-off views 474 s and the whole `signoff run` 3,966 s; every flow figure, every sign-off item and the skew check equal r23's, so the run ends SIGNOFF OPEN on slack and electrical with the skew check failing as above, and `runs/signoff.csv` came out the same; see `runs/r28_make_signoff_from_empty.rst`. Before it, `make signoff` from an empty build folder had been started twice without reaching its end. Run r26 (commit 1737876, in a clean clone) stopped at global route with the overflow above, 52 minutes in. Run r27 (commit 1c31992, a clean clone on a machine laid anew) repeated r23's figures at every stage read (clock tree, global route, the first detailed route with 44,675 violations after its first pass and 0 at its end, the extracted -63.1 ps that the route repair starts from), but each stage took 1.5 to 2.1 times r23's time on this host (the first detailed route 139 min, the first pass of the route after repair 41 min alone), so after 5.5 hours it was still in that second detailed route; see `runs/r27_make_signoff_from_empty.rst`. Run r23 went from an empty folder to GDS in pieces on this machine: synthesis 3 min, floorplan 4.5, placement 10.5, clock tree 9, global route 20.5, detailed route 65.5, route repair 5, the whole re-route 59, fill, final and GDS 8 (about 3 h 10 min of stages), then `make handoff` 8 min and the whole `signoff run` with `--record` 54 minutes at 8 threads (its routing check 3,210 s, ir 2,414 s, rtl 1,713 s); `runs/signoff.csv` is generated by that run. CI (`.ci/run` in a clean clone with an empty environment, 4 cores) passed all 15 steps in 2,201 s on commit afbc821, in 2,107 s on commit 2c44742, in 1,891 s on commit e873b83, in 3,442 s on commit 1c31992 (beside run r27's flow on the same machine), in 2,140 s on commit d222c9a (beside run r28's flow), and in 4,017 s on commit 93fef4d (a machine on which the flow's stages took 1.5 to 2.7 times r28's time; flow-ci alone 2,465 s). At commit 2dc7607 the four-state check and its self-test had failed in CI (Icarus rejected the bit-wise mux cells of the new `marking_banks`); a92e3ba maps them to gates.

## The project's own checks

| Check | Command | What it holds |
|---|---|---|
| Floorplan and scan targets | `make check-floorplan` (self-test `make check-floorplan-selftest`) | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| SLVT share | `scripts/slvt_share.py NETLIST` | at most 25% of the cells |
| Four-state reset | `make fourstate` (self-test `make fourstate-selftest`) | no control output is X or Z after reset (Icarus) |
| Placement rate over draws | `make rate-draws` (self-test `make rate-draws-selftest`) | `placements_per_ns` of the first workload window of a run for seeds 1 to 40 at four and eight banks, at least 1.33 in each; fails now (lowest 1.301 at four banks). The figure as defined, the lowest of eight windows, comes from `scripts/rate_draws.py --plusarg +windows=8` (`runs/rate_draws.rst`) |
| Scan shift | `make scan-shift NETLIST=...` (self-test `make scan-shift-selftest`) | every chain traced and a pattern flushed through it on the gate netlist |
| Skew at port registers | `make skew SKEW_DB=...` (self-test `make skew-selftest`) | port registers within 30 ps of their clock's mean arrival, at each corner |
| Hand-off views | `make check-views` (self-test `make check-views-selftest`) | every netlist port in the LEF and each Liberty model with its direction, the supply pins, the clocks with setup, hold and clock-to-output arcs |
| Trial top | `make handoff-trial` (self-test `make handoff-trial-selftest`) | the LEF abstract in a small top: VDD and VSS joined from M8 straps, thirteen pins routed with no violation, and the SS model timed there |
| ECO logic | `make eco-check VARIANT=...` (self-test `make eco-check-selftest`) | every endpoint of an ECO netlist computes what the ECO revision's synthesis computes, over random and mined patterns; no proof: it passed on ECO 2's route of r23, where sign-off's `equiv` found two points different (run record e06) |
| ECO macros and grid | `make eco-frozen VARIANT=...` (self-test `make eco-frozen-selftest`) | the SRAMs' places and the power grid's shapes are those of the ECO's start database |

Each self-test shows its check failing on a bad input.

## Tools

The project's sign-off is the machine's `signoff` command; only `SIGNOFF PASS` is signed off. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur` and a C compiler; the proof in `tests/proofs` needs SymbiYosys. The ECO stage's scripts need Python's numpy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the four-state check and its self-test, the unit benches, the self-tests of the floorplan, skew and views checks, the trial top on the committed views and its self-test, the flow through placement with its gates, the scan shift on the placed netlist, and `signoff run --early` on the placed database; its last line gives the totals |
| `make signoff` | every revision rebuilt and signed off: the base to GDS and its hand-off views, its whole `signoff run` beside the project's own checks on its final database and netlist (scan shift, four-state, SLVT share, floorplan), then the ECO stages `eco1`, `eco` (on the routed `eco1`) and `eco2` with their ECO checks and a scan shift each, the hand-off views of `eco`, one whole `signoff run` per ECO revision with its variant and design file, and the skew check on the base's sign-off SPEF last; each step timed and counted (`scripts/signoff_steps.sh`); `SIGNOFF_RUN_FLAGS=--record` renews each revision's rows of `runs/signoff.csv` |
| `make handoff VARIANT=...` | the hand-off views of a routed variant in its `results/handoff`: GDS, netlist, LEF abstract, SPEF and a Liberty model at SS, TT and FF, and the SDC of each mode, then `make check-views` and `make handoff-trial` on them (see "odp_tracker integration") |
| `make picture-final` | `runs/routed.png`, M5 to M7 of the final GDS |
| `make bench` | `signoff run signoff/odp_tracker.toml --only lock,design,bench` |
| `make test-unit` | the unit benches of the RTL units |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage saving its database under `build/flow`; the detailed route is final (`ROUTE_REPAIR=none`, the default since run r31), and `final` ends with the threshold swap on the routed database (since run r32; the plan, "Threshold swap"); `ROUTE_REPAIR=full` repairs timing on its extracted parasitics and routes the whole design again (runs r23 and r28), `incremental` only the nets that the repair changed (run r25) |
| `make eco VARIANT=eco1` (also `eco2`, and `eco` on the routed `eco1`) | the ECO stage on the routed base ahead of its threshold swap: the patch from the revision's synthesis, the edit with every old cell locked and its repair of the new cells (`ECO_REPAIR=0` leaves the repair out), the incremental route, fill, the revision's own threshold swap, the flow's final report and GDS, and both ECO checks (see the plan, "The ECO stage") |
| `make bench RTL_REV=eco` (also `eco1`, `eco2`) | the bench of an ECO revision, whose RTL is `rtl/` with the patches in `eco/` applied in `build/rtl`; `RTL_REV` also reaches synthesis |

`build/` should be a link to a folder outside the checkout; every result is rebuilt from committed files by `make`.
