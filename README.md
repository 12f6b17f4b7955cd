# odp_tracker

`odp_tracker` is the on-demand-paging receive page tracker of an 800 Gb/s RDMA NIC. It sits between the receive packet buffer (west edge) and the DMA write engine and host interface (east edge), and decides for every receive placement whether the DMA engine may write it now. Four placement pipes split each placement into 4 KB pages and look them up in a page-present bitmap cached in SRAM banks. Hits on present pages are marked dirty and logged, a miss fetches the bitmap line from the host, and an absent page raises a page request while the payload is parked on chip or refused with an RNR NAK. The block is built in ASAP7 for a 1.0 GHz core clock and a 250 MHz AHB-Lite register clock.

![Placed layout](runs/placed.png)

The design is **not signed off**. It has been taken through global placement and global routing for the congestion map; clock tree, detailed routing, GDS and the full sign-off are the next work (see Status).

## Targets and measured results

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Placements per ns, sustained, four pipes | at least 1.33 | 1.493 | bench `workload` (sign-off `--only bench`) |
| Uncontended hit latency | at most 12 cycles | 8 cycles | bench `workload` |
| Core clock at the slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup WNS >= 0 (placed: -50 ps) | -264 ps WNS at placement before timing repair, -112 ps after `repair_timing` | run r05 (`make place`) |
| Cells | about 50,000 planned, 100,000 ceiling | 103,330 at `NUM_BANKS` = 4 (121,698 at 8) | `make synth`, runs r01, r04, r05 |
| SLVT share of cells | at most 25% | 13.2% after synthesis, 8.1% placed | `scripts/slvt_share.py`, run r04 |
| Starting utilization | 46% | 46.7% (r04), 47.7% (r05) placed | `make check-floorplan` |
| Outline | about 7:1, long axis east-west | core 667.4 x 89.1 um (7.5:1) | `flow/odp_tracker/config.mk` |
| Global-route overflow over the SRAM columns | none | 4,249 segments, over park SRAMs 0 and 1 (79% of the tracks) | run r04 (`make groute`) |
| Static IR drop | under 3% per rail | not run yet | |
| Setup and hold, every mode and corner, routed | no violation | not run yet | |
| DRC and LVS | clean | not run yet | |

Figures come from the runs named in the last column; `runs/` keeps a record of each run that decided something.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/models.rst`, `make model`), the reference model and the top-level bench with its eleven runs (`doc/verification.rst`), the mutant check (29 of 30 and 17 of 20 caught; the four survivors change nothing at the ports that the specification constrains, see `doc/verification.rst`), the full RTL at `NUM_BANKS` = 4, constraints for the `func` and `shift` modes (`doc/constraints.rst`), and the flow through synthesis, scan, floorplan, power grid, placement and global routing.

Open: timing closure (placement misses setup by 112 ps after timing repair, run r05), routing congestion over the first park SRAM pair (run r04), clock tree synthesis, detailed routing, GDS and the full `signoff run`, coverage (from RTL freeze), the project's own scan-shift and four-state checks, and the cell count, which at 103,330 is twice the planned 50,000 even at the smallest bank count (the estimate assumed far smaller miss, park and tracker state; no function was cut to reach a size). Every open sign-off item stands in `signoff/pending` with its figure. The design is flat, so the check of flat timing across a hierarchy does not apply.

## Tools

The project's sign-off is the machine's `signoff` command; only `SIGNOFF PASS` is signed off. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. `make model` also needs the Debian package `rumur` and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the unit benches, the floorplan check's own test, the flow through placement with its gates, and `signoff run --early` on the placed database; its last line gives the totals |
| `make bench` | `signoff run signoff/odp_tracker.toml --only lock,design,bench` |
| `make test-unit` | the unit benches of the RTL units |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make groute` | the flow, each stage saving its database under `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` should be a link to a folder outside the checkout; every result is rebuilt from committed files by `make`.
