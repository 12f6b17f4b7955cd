# odp_tracker

`odp_tracker` is the on-demand-paging receive page tracker of an 800 Gb/s RDMA NIC. It sits between the receive packet buffer (west edge) and the DMA write engine and host interface (east edge), and decides for every receive placement whether the DMA engine may write it now. Four placement pipes split each placement into 4 KB pages and look them up in a page-present bitmap cached in SRAM banks. Hits on present pages are marked dirty and logged, a miss fetches the bitmap line from the host, and an absent page raises a page request while the payload is parked on chip or refused with an RNR NAK. The block is built in ASAP7 for a 1.0 GHz core clock and a 250 MHz AHB-Lite register clock.

![Routed layout, M5 to M7](runs/routed.png)

The design is **not signed off**. The RTL is frozen (commit 64bd7da, with the later changes listed in `doc/plan.rst`). The first full pass (run r11) took it from an empty build folder through synthesis, scan, placement, the clock tree, global routing with no overflow, one detailed-routing pass, fill and the GDS, and `make signoff` then ran the whole `signoff run` beside the project's own checks. The pass is dirty on purpose: the router stopped after its first pass with 47,066 violations, so routing, DRC and LVS fail, and setup misses by up to 363 ps at the slow corner. Every miss stands in `signoff/pending` with its figure; the results below name the run that gave each.

## Targets and measured results

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Placements per ns, sustained, four pipes | at least 1.33 | 1.453 | bench `workload`, whole `signoff run` of r11 |
| Uncontended hit latency | at most 12 cycles | 9 cycles | bench `workload`, r11 |
| Core clock, `func` mode, extracted, slow corner (SS) | setup and hold slack >= 0 | setup -363 ps (977 endpoints, a clock gate enable), output setup -58.5 ps (`rp_tvalid`), hold -2.4 ps (2 endpoints) | r11, `signoff run` (slack) |
| Core clock, `func` mode, typical (TT) and fast (FF) corners | setup and hold slack >= 0 | TT: setup -107 ps (3), hold -10.8 ps (7); FF: setup -26 ps (1), hold -21.7 ps (387 endpoints) | r11, `signoff run` (slack) |
| Scan shift, `shift` mode, 100 MHz | setup and hold slack >= 0 | setup met; hold -2.4 ps (SS), -10.8 ps (TT), -21.7 ps (FF), the same scan paths as in `func` | r11, `signoff run` (slack) |
| Core clock after the tree, flow estimate | setup and hold WNS >= 0 | setup -428.7 ps (a scan input path), hold +2.1 ps, 9,251 hold buffers (r11); setup -53.6 ps (87 endpoints), hold -51.9 ps, 3,410 hold buffers (r18, own clock distribution) | r11, r18, clock stage |
| Scan | 8 chains, 7 on `core_clk` and 1 on `ahb_clk` | 8 chains, 23,512 flops, a pattern flushed through each on the final netlist | r11, `make scan-shift` |
| Skew at port registers | within 30 ps of the mean arrival | up to 73.9 ps (slow) and 54.2 ps (fast) on the final database with the sign-off SPEF (r11); 22.8 ps (slow) and 15.6 ps (fast) on placement parasitics after the tree (r18) | r11 `make skew-final`; r18 `make skew` on the clock stage |
| Global-route overflow over the SRAM columns | none | none | r11 |
| Static IR drop | under 3% per rail, 5 mW per SRAM | VDD 0.93% (6.53 mV of 0.70 V), VSS 0.90%, fed over the rails' M7 pin shapes | r11, `signoff run` (ir) |
| Detailed routing, DRC and LVS | no violation | 47,066 router violations after its first pass; the routing check counts 31,618 (13,086 end-of-line keep-outs on M2, 6,609 shorts); LVS: 2,746 shorts | r11 |
| Cells | about 50,000 planned, 100,000 ceiling | 101,343 from synthesis, 114,045 in the final database (9,251 hold buffers after the tree, 345 at global route) | r11 |
| SLVT share of cells | at most 25% | 9.9% after synthesis, 5.7% in the final netlist | r11, `scripts/slvt_share.py` |
| Starting utilization | 46% | 46.6% placed | r11, `make check-floorplan` |
| Outline | about 7:1, long axis east-west | core 667.386 x 89.1 um (7.5:1), die 671.706 x 93.42 um | `flow/odp_tracker/config.mk` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | `make coverage`; passed again in r11 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `make mutants`; passed again in r11 |

Figures come from the runs named in the last column; `runs/` keeps a record of each run that decided something.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/models.rst`, `make model`), the reference model and the top-level bench with its eleven runs (`doc/verification.rst`), coverage and mutants in CI, the full RTL at `NUM_BANKS` = 4 and its freeze, constraints for the `func` and `shift` modes (`doc/constraints.rst`), the flow from synthesis to GDS, and the project's own checks listed below. In the whole `signoff run` of r11 these passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, power, static IR drop, corners, parasitics, sdc, constrained, exceptions and goals; antenna (the kit has no antenna rules), levels and faults had nothing to judge (see `runs/r11_first_full_pass.rst` for the rest of its verdicts).

Latest layout (run r22, run record "Run r22"): detailed routing converged to 0 violations (2 h 6 min, 46.6 GB at 10 threads). On the final database of the unrepaired routes (r22f) sign-off's lvs, equiv, structure, placement and parasitics pass; setup is -63.1 ps at SS (124 endpoints), hold -7.3 ps at FF (15 endpoints), and 186 pins break the slew limit at SS. The route repair stage reached -0.8 ps and +10.0 ps in the flow's view; its routes were not finished, so sign-off has not read them. No whole sign-off run has been made since r11. CI (`.ci/run`, from an empty environment, 4,373 s) passed every step but the unit benches, which lacked FLOW_HOME; that is mended and the step passed alone.

Open: every open sign-off item stands in `signoff/pending` with its figure. The main ones are:

- detailed routing: the router ran only its first pass (47,066 violations, half of them on M2), so routing, DRC (judged rules on M4 and a few vias) and LVS (2,746 shorts) fail; the later passes are the next work;
- setup at the slow corner (-363 ps, 977 endpoints in the sign-off of r11): the core clock now has a distribution of its own (`doc/plan.rst`, "Clocking"; `runs/r15_clock_trunk.rst`), with a copy of each clock gate beside each cluster of its registers. On the clock stage of run r18 (placement parasitics) setup after repair is -53.6 ps with 87 failing endpoints (r12: -287.5 ps), and what is left are logic paths in `odp_miss` (`u_miss.hostop`, the miss intake heads), `credit_q` in the banks and the output `pl3_ready`. r18's global route (no overflow, 25 minutes, hold +9.7 ps after 264 more hold buffers) read -347.3 ps, from one unbuffered 66 fF wire to `u_miss.hostop`; the stage now repairs slew, capacitance and setup on global-route parasitics before hold (run r18g: 187 slew violations mended, -90.5 ps left (a gate enable) at iteration 180 of its setup repair when the session ended). No database since r11 has been routed or signed off;
- hold at the fast corner (-21.7 ps, 387 endpoints, in both modes, r11): the tree of r18 needed 3,410 hold buffers against 9,248 for r12's, but its repair stopped 96 endpoints short at FF, at the first flops of two chains (no scan port buffer on that placement) and at inputs of pipe 1, where the input budget's reference register parts from the port register at the trunk's root (review row R28);
- slew: 483 pins over the limit in r11, led by the clock gates' test enables and the first scan input of chain 6. The flow now builds its own trees for `scan_en` and the nets that `scan_mode` holds constant, buffers every scan port and ends each chain at the flop nearest its pin (run r19: no pin over the limit at placement at any corner); not yet measured after the tree or at sign-off;
- skew at the port registers (up to 73.9 ps against 30 in r11) and the clock-pin slew at TT (270.6 ps against 60): on r18's clock stage `make skew` passes (21.7 ps west, 22.8 ps east at SS, 15.6 ps at FF) and the worst clock-pin slew at TT is 42.0 ps, both on placement parasitics;
- the flow's SDC timed scan inputs at the core period; since run r12 setup into `SI` gets the shift period there (see `doc/constraints.rst`), which took the setup after global route from -337 to -294 ps;
- the `rtl` check, which fails on register names: synthesis names the elements of unpacked arrays by one flat index (`waiter[0][N]` for the RTL's `waiter[51][9]`), so 2,554 RTL registers find no partner (8,706 s on the final netlist of r11); synthesis now runs read_slang with `--no-implicit-memories`, and the check proved every point on the netlist of that synthesis in 1,597 s (run r12, through global route only);
- the hand-off views: `views/base` holds the LEF abstract and the SS, TT and FF Liberty models made by `make handoff` from the final database of r11 (dirty, as above), and the sign-off check `rebuilt` compares them with those built from the base database, so they must be made again from the final base run; the block as a macro for the top is described in "odp_tracker integration";
- the cell count: the plan now gives the measured 108,755 cells of the 4-bank synthesis (`doc/plan.rst`, "Cell count"); the final database of r11 had 114,045, and r18's clock stage 111,600.
- the ECOs: `make eco` builds each ECO revision on a routed database (see the plan, "The ECO stage"). Against r20's synthesis ECO 2 needs 53 gates and 3 flops, within its 200 cells, and ECO 1 needs 3,397 gates, because synthesis leaves no net of the arbiters' priority matrix to patch. On r20's clock stage ECO 2 added 56 cells and moved none, and passed the logic and macro-and-grid checks; ECO 1's patch (3,375 gates) failed the logic check at 6 endpoints, so `eco` built on it fails too. On that database sign-off's `frozen` could not read the netlist (the clock distribution named a cell and its net alike, `clk_leaf_0`), so cells added and moved were counted only by the edit, and `make scan-shift` had no model for the distribution's ICGx4 gate copies; the clock nets now carry an `_n` suffix and the scan models cover ICGx1 to ICGx5, neither yet run on an ECO database. ECO 1 on r11's final database got through the edit and global route; its detailed route was stopped as a whole-design pass. No ECO database has been routed or signed off (run record "ECO stage trials").

The design is flat, so the check of flat timing across a hierarchy does not apply.

`make signoff` has run to its end once, on the build folder of run r11, whose stages the per-stage targets had built from an empty folder at the same inputs, so its `final` step found the database up to date: 2 h 31 min (9,071 s) in all, 14.5 GB peak; the whole `signoff run` took 8,742 s (its `rtl` check 8,706 s), the own checks scan shift, four-state, SLVT and floorplan passed, and the skew step failed (73.9 ps against 30). The signoff run ended SIGNOFF FAIL only on the stale pending row of its `record` check, since removed; with `--record` it wrote `runs/signoff.csv`, which is generated by that run. The flow itself took about 4.4 hours in r11 (synthesis 8 minutes, floorplan 5, placement 23, clock tree 80, global route 55, detailed route 78, final and GDS 13); the clock stage now takes 35 minutes (r18, 8 threads, repair capped at 500 iterations). `make signoff` from an empty build folder, flow and sign-off in one piece, has not been run.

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
| ECO logic | `make eco-check VARIANT=...` (self-test `make eco-check-selftest`) | every endpoint of an ECO netlist computes what the ECO revision's synthesis computes |
| ECO macros and grid | `make eco-frozen VARIANT=...` (self-test `make eco-frozen-selftest`) | the SRAMs' places and the power grid's shapes are those of the ECO's start database |

Each self-test shows its check failing on a bad input.

## Tools

The project's sign-off is the machine's `signoff` command; only `SIGNOFF PASS` is signed off. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur` and a C compiler; the proof in `tests/proofs` needs SymbiYosys. The ECO stage's scripts need Python's numpy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the four-state check and its self-test, the unit benches, the self-tests of the floorplan, skew and views checks, the trial top on the committed views and its self-test, the flow through placement with its gates, the scan shift on the placed netlist, and `signoff run --early` on the placed database; its last line gives the totals |
| `make signoff` | the design rebuilt to GDS and its hand-off views, then the whole `signoff run` beside the project's own checks on the final database and netlist (scan shift, four-state, SLVT share, floorplan), and the skew check on the sign-off SPEF last; each step timed and counted (`scripts/signoff_steps.sh`); `SIGNOFF_RUN_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff VARIANT=...` | the hand-off views of a routed variant in its `results/handoff`: GDS, netlist, LEF abstract, SPEF and a Liberty model at SS, TT and FF, and the SDC of each mode, then `make check-views` and `make handoff-trial` on them (see "odp_tracker integration") |
| `make picture-final` | `runs/routed.png`, M5 to M7 of the final GDS |
| `make bench` | `signoff run signoff/odp_tracker.toml --only lock,design,bench` |
| `make test-unit` | the unit benches of the RTL units |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage saving its database under `build/flow` |
| `make eco VARIANT=eco1` (also `eco2`, and `eco` on the routed `eco1`) | the ECO stage on the routed base: the patch from the revision's synthesis, the edit with every old cell locked, the incremental route, and both ECO checks (see the plan, "The ECO stage") |
| `make bench RTL_REV=eco` (also `eco1`, `eco2`) | the bench of an ECO revision, whose RTL is `rtl/` with the patches in `eco/` applied in `build/rtl`; `RTL_REV` also reaches synthesis |

`build/` should be a link to a folder outside the checkout; every result is rebuilt from committed files by `make`.
