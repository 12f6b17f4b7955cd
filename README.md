# odp_tracker

`odp_tracker` is the on-demand-paging receive page tracker of an 800 Gb/s RDMA NIC. It sits between the receive packet buffer (west edge) and the DMA write engine and host interface (east edge), and decides for every receive placement whether the DMA engine may write it now. Four placement pipes split each placement into 4 KB pages and look them up in a page-present bitmap cached in SRAM banks. Hits on present pages are marked dirty and logged, a miss fetches the bitmap line from the host, and an absent page raises a page request while the payload is parked on chip or refused with an RNR NAK. The block is built in ASAP7 for a 1.0 GHz core clock and a 250 MHz AHB-Lite register clock.

![Placed layout](runs/placed.png)

The design is **not signed off**. The RTL is frozen (commit 64bd7da, see `doc/plan.rst`), and the first full pass of the flow has taken it through placement, the clock tree and global routing with no overflow (run r08). Its detailed routing ran only the router's first pass, which left 46,262 violations, so there is no routed design, GDS or whole `signoff run` yet. The results below name the run that gave each.

## Targets and measured results

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Placements per ns, sustained, four pipes | at least 1.33 | 1.453 | bench `workload` (sign-off `--only bench`) |
| Uncontended hit latency | at most 12 cycles | 9 cycles | bench `workload` |
| Core clock at the slow corner (SS, 0.63 V, 100 C), placed | setup WNS no worse than -50 ps | -118 ps before repair, +0.1 ps after `repair_timing` | r09 (r08: -147 and -65 ps before the park intake's enable was kept) |
| Core clock after the clock tree | setup and hold WNS >= 0 | setup -262 ps (clock gate enables), hold +3.9 ps, placement parasitics | r08 |
| Scan | 8 chains, 7 on `core_clk` and 1 on `ahb_clk` | 8 chains, 23,511 flops, all flushed on the clock-tree netlist | r08, `make scan-shift` |
| Skew at port registers | within 30 ps of the mean arrival | up to 72.7 ps (slow) and 55.6 ps (fast) on the clock-tree database | r08, `make skew` |
| Global-route overflow over the SRAM columns | none | none; the first park SRAM pair carries 1,410 crossing nets, 86% of its tracks | r08 |
| Cells | about 50,000 planned, 100,000 ceiling | 101,817 from synthesis, 99,579 placed, and 9,025 hold buffers after the tree | r08 |
| SLVT share of cells | at most 25% | 12.0% after synthesis | r08, `scripts/slvt_share.py` |
| Starting utilization | 46% | 46.7% placed | r08, `make check-floorplan` |
| Outline | about 7:1, long axis east-west | core 667.386 x 89.1 um (7.5:1), die 671.706 x 93.42 um | `flow/odp_tracker/config.mk` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | `make coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `make mutants` |

Figures come from the runs named in the last column; `runs/` keeps a record of each run that decided something.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/models.rst`, `make model`), the reference model and the top-level bench with its eleven runs (`doc/verification.rst`), coverage and mutants in CI, the full RTL at `NUM_BANKS` = 4 and its freeze, constraints for the `func` and `shift` modes (`doc/constraints.rst`), the flow through synthesis, scan, floorplan, power grid, placement and clock tree, and the project's own checks listed below.

Open: every open sign-off item stands in `signoff/pending` with its figure. The main ones are timing after the clock tree (the clock gates' own clock pins are reached about 270 ps before their registers, so their enables miss setup, run r08; splitting the gates before the tree did not help, run r10, and the enables need shorter paths in the RTL), hold at global route (not repaired there in this pass), the cell count over the 100,000 ceiling (hold buffers after the tree), and detailed routing, GDS and the whole `signoff run` of the full design. The design is flat, so the check of flat timing across a hierarchy does not apply.

## The project's own checks

| Check | Command | What it holds |
|---|---|---|
| Floorplan and scan targets | `make check-floorplan` (self-test `make check-floorplan-selftest`) | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| SLVT share | `scripts/slvt_share.py NETLIST` | at most 25% of the cells |
| Four-state reset | `make fourstate` (self-test `make fourstate-selftest`) | no control output is X or Z after reset (Icarus) |
| Scan shift | `make scan-shift NETLIST=...` (self-test `make scan-shift-selftest`) | every chain traced and a pattern flushed through it on the gate netlist |
| Skew at port registers | `make skew SKEW_DB=...` (self-test `make skew-selftest`) | port registers within 30 ps of their clock's mean arrival, at each corner |

Each self-test shows its check failing on a bad input.

## Tools

The project's sign-off is the machine's `signoff` command; only `SIGNOFF PASS` is signed off. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur` and a C compiler; the proof in `tests/proofs` needs SymbiYosys.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the four-state check and its self-test, the unit benches, the self-tests of the floorplan and skew checks, the flow through placement with its gates, the scan shift on the placed netlist, and `signoff run --early` on the placed database; its last line gives the totals |
| `make signoff` | the design rebuilt to GDS, the whole `signoff run`, and the project's own checks on the final database and netlist, each step timed |
| `make bench` | `signoff run signoff/odp_tracker.toml --only lock,design,bench` |
| `make test-unit` | the unit benches of the RTL units |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow, each stage saving its database under `build/flow` |

`build/` should be a link to a folder outside the checkout; every result is rebuilt from committed files by `make`.
