# odp_tracker

`odp_tracker` is the on-demand-paging receive page tracker of an 800 Gb/s RDMA NIC. It sits between the receive packet buffer (west edge) and the DMA write engine and host interface (east edge), and decides for every receive placement whether the DMA engine may write it now. Four placement pipes split each placement into 4 KB pages and look them up in a page-present bitmap cached in SRAM banks. Hits on present pages are marked dirty and logged, a miss fetches the bitmap line from the host, and an absent page raises a page request while the payload is parked on chip or refused with an RNR NAK. The block is built in ASAP7 for a 1.0 GHz core clock and a 250 MHz AHB-Lite register clock, flat, with eight SRAMs, on a die of 642.006 x 97.74 um.

![Routed layout of run r31, M5 to M7](runs/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The RTL at this commit mends three defects found after layout: an INV_DONE could leave before the dirty record of an older write that a later FILL answered (commit ce96359), a host that refills a bank's host queue at every freed slot could keep a fill's dirty mark, and with it that INV_DONE, out for as long as it went on (2dc7607), and a core reset could change the counter snapshot while the AHB side was taking it (bc1f82b). No layout of this RTL exists: run r29, the base flow from an empty folder on it, stopped at global route with 9,476 overflow over the park store's first SRAM pair, as run r26 did (`runs/r29_mended_rtl.rst`), so the floorplan or placement has to keep the park store, its tickets and the miss table on one side of that pair before the base, and then the ECO revisions, can be laid out and signed off again (`make signoff` now runs them all). Every layout figure below is therefore of RTL 5420498, before the mends: the base database of run r23 (flow of commit add41f5), built again with the same figures by `make signoff` from an empty folder in run r28, through synthesis, scan, placement, the project's clock distribution, global and detailed routing, route repair, fill and GDS, and the ECO runs e08 and e09 on it. The figures come from the whole `signoff run` on r23 unless the last column names another run; the bench figures (rate, latency) are the same on the mended RTL (`make bench` at 2dc7607). Each open item of a revision that a whole `signoff run` has judged (the base in r23 and r28, `eco1` in e08) stands in `signoff/pending`, keyed by revision and item, with its figure and run; `eco` and `eco2` have had no sign-off run and have no rows.

## Targets and measured results

### Base revision

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Placements per ns, sustained, four pipes | at least 1.33 | 1.453 | bench `workload`, `signoff run` of r23 (`runs/signoff.csv`) |
| Uncontended hit latency | at most 12 cycles | 9 cycles | bench `workload`, `signoff run` of r23 |
| Core clock, `func`, extracted, SS | setup and hold slack >= 0 | setup -103.4 ps (151 of 50,691 endpoints, the synchronous reset from `u_core_reset.rst_q`), output setup -46.6 ps (`pl1_ready`, 4 endpoints); hold met | r23, `signoff run` (slack) |
| Core clock, `func`, TT and FF | setup and hold slack >= 0 | setup met at TT and FF, hold met at TT; hold -3.7 ps at FF (1 endpoint, scan input of `u_miss.covered_mask[1]`) | r23, `signoff run` (slack) |
| Scan shift, `shift`, 100 MHz | setup and hold slack >= 0 | setup met; hold -3.7 ps at FF, the same path as in `func` | r23, `signoff run` (slack) |
| Slew, capacitance and fanout | no violation | 25 pins over the 0.32 ns slew limit at SS (worst 0.426 ns), 8 at TT, 3 at FF, in both modes | r23, `signoff run` (electrical) |
| Skew at port registers | within 30 ps of the mean arrival | 38.9 ps (west) and 33.8 ps (east) at SS, 25.2 and 23.1 ps at FF | r23, `make skew-final` on the sign-off SPEF |
| Clock insertion delay, `core_clk` port registers | as low as the outline allows | mean 455.6 ps at SS, 276.0 ps at FF; `ahb_clk` 107.8 and 62.8 ps | r23, `make skew-final` |
| Detailed routing | no violation | the router converged to 0 violations in the first route (65 min) and in the re-route after repair (59 min), 10 threads, 45.8 GB; sign-off's routing check passes | r23, `signoff run` (routing) |
| DRC and LVS | clean | judged DRC rules pass; LVS passes | r23, `signoff run` (drc, lvs) |
| RTL against the final netlist | every point proven | passes (73,377 compare points, one of them on 20,000 random cycles), `equiv` and `gatesim` pass too | r23, `signoff run` (rtl, equiv, gatesim) |
| Scan | 8 chains, 7 on `core_clk` and 1 on `ahb_clk` | 8 chains, 23,883 flops, a pattern flushed through each on the final netlist | r23, `make scan-shift` |
| Cells | about 50,000 planned, 100,000 ceiling | 108,240 from synthesis, 111,774 in the final netlist, cell area 18,055 um2, 92.7 mW (see the plan, "Cell count") | r23 |
| SLVT share of cells | at most 25% | 5.8% in the final netlist | r23, `scripts/slvt_share.py` |
| Starting utilization | 46% | 47.8% placed | r23, `make check-floorplan` |
| Outline | about 7:1, long axis east-west; die at most 62,751 um2 | core 637.686 x 93.42 um (6.8:1), die 642.006 x 97.74 um (62,749.7 um2), since run r31; 667.386 x 89.1 um (7.5:1) before, in r23 | `flow/odp_tracker/config.mk` |
| Static IR drop | under 3% per rail | VDD 1.07% (7.48 mV of 0.70 V), VSS 1.06%, fed over the rails' 62 M7 pin shapes | r23, `signoff run` (ir) |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants killed | pass | r23, `signoff run` (coverage, mutants) |

### ECO revisions

| Revision | Cells added / moved (limit 200 / 1,000) | Logic check | Routed | Sign-off | Run |
|---|---|---|---|---|---|
| `eco1` (ECO 1, invalidations first) | 98 / 4 (and 10 resized in place), 30 removed, on r28's final database | `make eco-check` passes; sign-off `equiv`, `rtl` and `gatesim` pass | 270 nets routed again, 0 violations (42 min, 44.8 GB); `routing`, `drc` and `lvs` pass | SIGNOFF OPEN: setup -121.5 ps at SS (315 endpoints, the request mask into a bank's clock-gate enable), output setup -46.3 ps, hold -3.8 ps at FF, the base's 25 slew pins; every other item passes, goals `cells_added` 98 and `cells_moved` 4 met | e08 (earlier edits: e03, e04, e05, e07) |
| `eco2` (ECO 2, PARK_OFF) | 56 / 0, 29 removed, on r23's final database (e06); 130 / 0, 52 removed, with the whole-cone patch on r27's and again on r28's final database (e07; the edit's own count) | e06's patch: sign-off `equiv`, `rtl` and `gatesim` failed on CTRL[1] (`hrdata[1]`, `u_cdc.config_word_data[1]`) although `make eco-check` passed; the whole-cone patch passes `equiv` on its edits of r27's and r28's final databases, and `equiv` and `rtl` on its edit of r27's clock-tree database (e07) | e06's patch routed on r23 to 0 violations (41 min 54 s, 47.6 GB); the whole-cone patch not yet routed (its edit on r28 leaves 43 nets without pins, 34 with wires, which the route step now removes first; e09) | e06: interrupted, with the failures above and 70 slew pins at SS; none since | e01, e05, e06, e07, e09 |
| `eco` (ECO 1, then ECO 2) | 124 / 0, 57 removed, on e08's routed `eco1` (the edit's own count) | sign-off `equiv` passes on the edit | 191 nets routed again; the first route stopped with 3 violations, all on one net that the edit left without pins but with its old wires (54 min, 46.1 GB); with those nets removed first, the second reached 0 violations in 5 passes, its final report, GDS and checks not yet finished | not run; no hand-off views | e09 |

## Status

What passes on run r23: in the whole `signoff run` lock, size, structure, design, bench, equiv, coverage, crossings, lvs, grid, macros, gatesim, placement, power, parasitics, corners, mutants, ir, constrained, sdc, exceptions and goals passed, rtl, drc, clocks and routing passed but for their stale pending rows (since removed), so the run ended SIGNOFF FAIL on those rows and would otherwise have been OPEN on slack and electrical alone, and antenna had nothing to judge (the kit has no antenna rules). `signoff run --only rebuilt` then found the committed views, made again from r23, equal to fresh ones. The own checks scan shift, four-state, SLVT share and floorplan pass on the final database and netlist.

What is open, each with a row in `signoff/pending`:

- **Setup at SS** (-103.4 ps, 151 endpoints, led by the synchronous reset that the crossbars take straight from `u_core_reset`, with no local copy; see `runs/r23_excerpts.rst`) and **output setup** (-46.6 ps at `pl1_ready`). Three attempts have missed it, each with its run record:
  - r23: repair on the extracted detailed routes (+2.0 ps in the repair's view), then the whole design routed again: -103.4 ps extracted, against -63.1 ps before the repair.
  - r25: the same repair with only its 1,014 nets routed again (`ROUTE_REPAIR=incremental`). The detailed route finished after four attempts, each ended by DRT-1231 on a pin of an untouched net until then, and took 2 hours; the extracted setup was -160.4 ps, because a slew buffer that the repair placed on placement estimates left a scan flop's output driving 46 µm of wire. Hold improved to +4.3 ps.
  - r26: local reset copies for the crossbars, the host and request slices and the verdict slices, and a port enable per pipe, in the RTL (commit 1737876). The clock stage reached -0.4 ps (r23: -93.9 ps), but global route overflowed over the park store's first SRAM pair (12,925, 11,342 of it on M6), with 1,719 nets across the pair against 1,380 in r23. The RTL went back to 5420498.
- **Hold at FF** (-3.7 ps, one scan input) and **slew** (25 pins at SS, worst 0.426 ns, against 186 in r22), both from r23's re-route.
- **Port-register skew at SS** (38.9 ps west, 33.8 ps east, against the statement of work's 30 ps; FF passes). Sign-off's own clocks check, with its port-skew limit of 50 ps and the clock-pin slew limit of 60 ps at TT, passes.
- **ECOs**: see the table above. ECO 1 is routed on r28's base and its whole `signoff run` is OPEN (run e08): it fits its budget by request masking (98 cells added, was 3,397, and 4 moved) and routes clean, but its request mask puts a bank's clock-gate enable 18 ps behind the base's worst path (-121.5 ps at SS, 315 endpoints), which no repair within the budget has recovered yet. The delivered `eco` revision (ECO 2 on the routed `eco1`) first stopped in its route with 3 violations on a pinless net, then routed to 0 violations with such nets removed first (run e09), and ECO 2 on the base (`eco2`) has not been routed with the whole-cone patch; neither has a sign-off run, and `eco` has no hand-off views. Release 1.0 has not been made.
- **Layout of the mended RTL**: run r29 (RTL of 2dc7607, flow of r28) passed the clock stage at -21.3 ps setup and stopped at global route (GRT-0116, 9,476 overflow, 8,184 of it on M6, all over the park store's first SRAM pair). 1,653 nets cross that pair at the clock stage against 1,380 in r23: the placer put the park store's flops east of it and the miss table west of it, as in r26. The global placer has no region constraint, so the fix lies in the floorplan or in seeding those units on one side; it has not been tried. Until then the figures above and the pending rows are those of RTL 5420498.

Weaknesses that are known and not mended:

- The ECO edit's sweep leaves nets without pins (48 in `eco`'s edit on r28, 43 in `eco2`'s); the ECO route step removes them, wires and all, before it routes (run e09).
- The bench's `inval_fill_starve` case bounds the wait for a fill's record and its INV_DONE at 400 cycles after the FILL, about three times the longest seen (126 cycles); it catches a starved mark, not a milder unfairness, and runs only at four banks on one bank.
- The model cannot tell whether a record is due for a write that opens a miss on a line that was evicted and fetched again, since it does not see evictions.
- The register bench checks the scan bypass of the AHB reset only on `rst`: a probe that removed the bypass mux from `rst_next` passed it (seeds 1 and 2), and `odp_slice` has no mutants of its own in `run_regs.sh`.
- The counter snapshot waits for the configuration reload after a core reset; that reload takes nine handshakes through the `hclk` synchronizers, far longer than the AHB side needs to take or drop an old request. An `hresetn` shorter than its four-cycle minimum could still let a take meet a new load (found by reasoning, not seen in a run).

Since commit f0642d0 `make signoff` also runs the ECO stages, the hand-off views of `eco` and a whole `signoff run` per ECO revision; in that form it has not yet been run from an empty folder. In its earlier form, base only, `make signoff` from an empty build folder ran to its end in run r28 (commit d222c9a, `SIGNOFF_RUN_FLAGS=--record`): 16,448 s (4 h 34 min), the flow 11,838 s of it, the hand-off views 474 s and the whole `signoff run` 3,966 s; every flow figure, every sign-off item and the skew check equal r23's, so the run ends SIGNOFF OPEN on slack and electrical with the skew check failing as above, and `runs/signoff.csv` came out the same; see `runs/r28_make_signoff_from_empty.rst`. Before it, `make signoff` from an empty build folder had been started twice without reaching its end. Run r26 (commit 1737876, in a clean clone) stopped at global route with the overflow above, 52 minutes in. Run r27 (commit 1c31992, a clean clone on a machine laid anew) repeated r23's figures at every stage read (clock tree, global route, the first detailed route with 44,675 violations after its first pass and 0 at its end, the extracted -63.1 ps that the route repair starts from), but each stage took 1.5 to 2.1 times r23's time on this host (the first detailed route 139 min, the first pass of the route after repair 41 min alone), so after 5.5 hours it was still in that second detailed route; see `runs/r27_make_signoff_from_empty.rst`. Run r23 went from an empty folder to GDS in pieces on this machine: synthesis 3 min, floorplan 4.5, placement 10.5, clock tree 9, global route 20.5, detailed route 65.5, route repair 5, the whole re-route 59, fill, final and GDS 8 (about 3 h 10 min of stages), then `make handoff` 8 min and the whole `signoff run` with `--record` 54 minutes at 8 threads (its routing check 3,210 s, ir 2,414 s, rtl 1,713 s); `runs/signoff.csv` is generated by that run. CI (`.ci/run` in a clean clone with an empty environment, 4 cores) passed all 15 steps in 2,201 s on commit afbc821, in 2,107 s on commit 2c44742, in 1,891 s on commit e873b83, in 3,442 s on commit 1c31992 (beside run r27's flow on the same machine), in 2,140 s on commit d222c9a (beside run r28's flow), and in 4,017 s on commit 93fef4d (a machine on which the flow's stages took 1.5 to 2.7 times r28's time; flow-ci alone 2,465 s). At commit 2dc7607 the four-state check and its self-test had failed in CI (Icarus rejected the bit-wise mux cells of the new `marking_banks`); a92e3ba maps them to gates.

## The project's own checks

| Check | Command | What it holds |
|---|---|---|
| Floorplan and scan targets | `make check-floorplan` (self-test `make check-floorplan-selftest`) | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| SLVT share | `scripts/slvt_share.py NETLIST` | at most 25% of the cells |
| Four-state reset | `make fourstate` (self-test `make fourstate-selftest`) | no control output is X or Z after reset (Icarus) |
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage saving its database under `build/flow`; the detailed route is final (`ROUTE_REPAIR=none`, the default since run r31); `ROUTE_REPAIR=full` repairs timing on its extracted parasitics and routes the whole design again (runs r23 and r28), `incremental` only the nets that the repair changed (run r25) |
| `make eco VARIANT=eco1` (also `eco2`, and `eco` on the routed `eco1`) | the ECO stage on the routed base: the patch from the revision's synthesis, the edit with every old cell locked, the incremental route, fill, the flow's final report and GDS, and both ECO checks (see the plan, "The ECO stage") |
| `make bench RTL_REV=eco` (also `eco1`, `eco2`) | the bench of an ECO revision, whose RTL is `rtl/` with the patches in `eco/` applied in `build/rtl`; `RTL_REV` also reaches synthesis |

`build/` should be a link to a folder outside the checkout; every result is rebuilt from committed files by `make`.
