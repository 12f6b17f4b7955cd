A taller core for the park store's first SRAM pair
==================================================

Run r29 stopped at global route with an overflow of 9,476 over the park
store's first SRAM pair (``runs/r29_mended_rtl.rst``). Two fixes were judged
first by a global route alone on r29's clock-tree database, then by two runs
side by side from the floorplan on the RTL of 2dc7607, 7 threads each, from
23:04 on the same host as r29:

- r30: the outline of r29 (core 667.386 x 89.1 µm) with the global router
  counting every track of M5 to M7 (``fastroute.tcl``, derating 0.0, was 0.10).
- r31: the same router setting on a core 16 rows taller and 550 sites
  narrower, 637.686 x 93.42 µm, whose die (642.006 x 97.74 µm, 62,749.7 µm²)
  keeps within the area declared at the RTL freeze (62,751 µm²). The channel
  above the SRAMs grows from 5.1 to 9.42 µm.

Why these two
-------------

Over an SRAM pair only M6 runs east-west, about 1,220 tracks after its supply
pairs, and the 5.1 µm channel adds about 290 (the plan, "Wires across a bank
pair"). r29 had 1,653 nets across the pair at the clock stage. Its congestion
report showed the deficit spread evenly over the pair's height: 3,661
congested gcells of 0.57 µm, M6 capacity 8 tracks in most, demand 9 to 12, so
about one track short in every gcell, and 12% more tracks would about cover
it.

Over a column no pin or cell via takes an M5 to M7 track, so the stock
derating of 10% there holds back tracks that the detailed router can use.
Global route alone on r29's ``4_cts.odb`` (4 threads, no repair, clock nets
routed as signals), with every other setting as in r29::

   derating on M5-M7   M6 resources   overflow (M2 / M4 / M6)   runtime
   0.10 (r29's step)   1,433,278      468 / 824 / 8,184         30 iterations, failed
   0.0                 1,618,144      2 / 4 / 38                21.6 min

That was not enough alone, so r31 also widens the channel. The die area is
held, so the core gives up width; the logic shares between the columns are
unchanged.

Stages
------

Setup and hold WNS and setup TNS from each stage's own report, after its
repair; global route also before its repair. Nets across each pair are
counted on the placed database (pins on both sides of the pair; r29 counted
with the same script).

.. code-block:: text

                                   r29 (5.1 µm channel)   r30 (5.1, no derating)   r31 (9.42, no derating)
   floorplan                        8.6 min                4.1 min                  4.0 min
   placement                        26.3 min               18.7 min                 19.8 min
   nets across bank pair 0-1        790                    783                      787
   nets across bank pair 2-3        790                    769                      822
   nets across park pair 0-1        1,403                  1,317                    1,081
   nets across park pair 2-3        1,198                  1,164                    1,073
   clock tree                       -21.3 / -64.4 / -15.1  -28.3 / -75.3 / -21.1   +0.1 / 0.0 / -12.4 ps
   global route, overflow           9,476 (stopped)        0 (15.1 min)             0 (6.5 min)
   global route, before repair      -                      -161.3 / -69,732.4 ps    -87.3 / -5,773.4 ps
   global route, after repair       -                      stopped by hand          -32.6 / -282.6 / +9.1 ps

r30 was stopped in its setup repair once r31 had finished global route: both
had no overflow, and r31 came out of the router 74 ps and 64 ns of TNS better,
with fewer nets across both park pairs. The shorter core puts every
east-west wire 4.5% closer, and the wider channel lets the crossing nets run
over the pair's north end instead of detouring. r31's global route repaired
75 slew violations with 119 buffers, 85 of 286 setup endpoints (46 buffers,
482 resized) and 431 hold endpoints with 438 buffers, and found no antenna
violation.

Detailed route and finishing
----------------------------

r31 went on alone to detailed route (12 threads) with ``ROUTE_REPAIR=none``,
the new default, so the detailed route is final: in r28 the repair and the
second whole route took 72 minutes on a faster host and took setup from
-63.1 to -103.4 ps. Pin access and six iterations took 2 h 17 min (peak
48.6 GB), from 42,488 violations after the first iteration through 6,584,
4,682, 173 and 12 to 0. Fill, the final report and the GDS took 17 minutes
and ended at 02:47.

On the final database the project's own checks passed: scan shift through
all 8 chains (23,887 flops), SLVT share 5.7% of 111,289 cells, the
floorplan check (47.7% utilization on the placed design) and the four-state
check.

.. image:: routed.png

Sign-off
--------

``make handoff`` (views check and trial top pass), then ``make signoff-full
SIGNOFF_RUN_FLAGS=--record`` from 03:03 to 04:09 and ``make skew-final``::

   FAIL  slack        33 of 37 items passed
         fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
         fail setup/func/SS: -0.060844 ns, u_core_reset.rst_q$_DFF_P_/QN to u_req_xbar.bank_hostop[37]$_SDFF_PP0_/D; 169 of 50652 endpoints miss, by 2.214 ns in all
         fail hold/func/FF: -0.002807 ns, g_bank[2].u_bank.init_set_q[1]$_SDFFE_PP0N_/QN to g_bank[2].u_bank.u_sram.u_ram/addr_in[1]; 3 of 50642 endpoints miss
   OPEN  electrical   7 of 13 items passed (slew: 179 pins at SS, 57 at TT, 53 at FF, in both modes)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.052452 ns (at most 0.05), g_pipe[1].u_pipe.intake_desc[88]$_SDFFE_PP0P_/CLK at 0.3969, mean 0.4493
   SIGNOFF FAIL odp_tracker-base (not signed off): 26 passed; failed: slack, clocks; open: electrical

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1069    396.9    487.9    449.3    91.0     52.4
   slow   east  core_clk  1052    441.9    501.3    449.3    59.4     52.0
   fast   west  core_clk  1069    252.3    308.6    280.2    56.3     28.4
   fast   east  core_clk  1052    270.9    311.0    280.2    40.2     30.9

.. code-block:: text

                             r23 (RTL 5420498, repaired and routed again)   r31
   setup WNS / TNS, SS       -103.4 ps / -2.70 ns (151 endpoints)            -60.8 ps / -2.21 ns (169)
   output setup, SS          -46.6 ps                                        met
   hold WNS, FF              -3.7 ps (1 endpoint)                            -2.8 ps (3)
   slew pins SS / TT / FF    25 / 8 / 3                                      179 / 57 / 53
   port skew SS west / east  38.9 / 33.8 ps                                  52.4 / 52.0 ps
   IR drop VDD / VSS         1.07 / 1.06%                                    0.74 / 0.76%
   cells, final netlist      111,774                                         111,289

The slew misses sit on placement buffers (worst ``place21671/A``, 0.410 ns)
that no repair on extracted parasitics has seen, and the port-register skew
grew with the taps that moved off the SRAM pairs; neither was worked on in
this run. After the run the pending rows were renewed with these figures,
the stale output-setup row removed and a row added for the port skew; the
whole run was not repeated. ``signoff run --only slack,electrical`` with the
renewed rows ended OPEN on both (04:28); ``clocks`` was not run again.

Result
------

The outline of r31 is the block's outline from here on (``config.mk``), with
the router setting in ``fastroute.tcl``. The core is 6.8:1 and the die 6.6:1,
against "about 7:1" in the statement of work.
