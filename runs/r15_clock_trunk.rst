Own clock trunk and leaves
==========================

Up to run r13 the flow's tree builder made the whole core clock tree. On the
placement of r12 its registers arrived over 100 to 190 ps at the slow corner,
and its clock gates' clock pins 100 to 270 ps before their registers, which
cost setup at the gate enables, skew at the port registers (73.9 ps in the
sign-off of r11) and some 9,000 hold buffers. The distribution is now our
own, as described in ``doc/plan.rst`` under "Clocking": a one-dimensional
H-tree from ``clk`` to 16 taps, the builder only from each tap to its leaf
drivers, leaf clusters of at most 20 pins each with a BUFx5 or a copy of its
clock gate (ICGx4), and tap padding after the builder
(``flow/odp_tracker/clock_trunk.tcl``, ``clock_balance.tcl``).

Tree trials
-----------

Each trial ran the clock stage alone on the placement of run r13 (RTL
0370f10) and stopped before timing repair (``ODP_CTS_TRIAL``), at 4 threads,
about 10 minutes each with the padding. Arrivals are late arrivals at the
slow corner with placement parasitics and clock wires estimated on M5.

.. code-block:: text

   trial  change                                   registers ps        5th-95th ps  gate pins ahead
   r12    builder's own tree (r12 placement)       483-670             -            100-270 ps
   t1     trunk, BUFx4 leaves of 24, no padding    438-542             464-511      about 50 ps
   t2     t1 with -num_static_layers 3             437-542             467-514
   t3     t1 without sink clustering               438-542             464-511
   t4     BUFx6f leaves of 20, tap padding         471-541             482-516
   t5     t4 with gates sized by cluster           470-541             482-516
   t6     BUFx5 leaves                             469-559             485-516
   t7     leaves within 24 um, SRAM leaves         466-531             485-519      21-55 ps

In t1 the trunk delivered the clock to the 16 taps within 12 ps (336 to 348
ps), but whole taps differed by up to 40 ps below it, because the builder
made one to three levels from a tap depending on its number of leaves. The
builder's options changed nothing (t2, t3). Padding each tap with BUFx2
buffers (21 ps each) brought the tap means within about 11 ps of each
other. Gate copies of ICGx4 and ICGx5 have the same delay (t5), so the leaf
buffer was matched to the gate instead: a BUFx5 leaf of 20 pins takes 46 ps
at SS, an ICGx4 with 13 to 20 registers 46 to 49 ps. The outliers of t6 came
from a leaf reaching a register 25 µm away and from leaves that held an SRAM
clock pin (25 fF, about 50 registers' worth), hence the span limit and the
SRAM leaves of t7.

``make skew`` on the t7 database (placement estimate):

.. code-block:: text

   corner group clock     regs   min ps   max ps  mean ps  spread off mean
   slow   west  core_clk  1069    445.2    488.9    468.9    43.7     23.6
   slow   east  core_clk  1052    454.0    495.1    468.9    41.1     26.2
   slow   ahb   ahb_clk    216    119.6    123.1    121.2     3.4      1.9
   fast   west  core_clk  1069    278.2    303.6    291.1    25.4     12.9
   fast   east  core_clk  1052    279.9    304.4    291.1    24.5     13.3
   check_skew: PASS, every port register within 30 ps of its clock's mean arrival

Two faults were found on the way. The builder drops one of two sinks that
stand at one point: three gate copies lost their clock in a trial, so no two
leaves are placed at one point now. And each SRAM was taken as a rowless span
of its own, so a tap buffer and a trunk buffer that fell inside a pair were
moved only to the middle of the pair; a pair is one span since commit
24f7a6c (run r16).

Clock stage with repair
-----------------------

Runs r14 to r18 took the clock stage with timing repair on the same placement
of run r13, 8 threads (r16 at 4). The tree of r14 was that of trial t6, r15
that of t7, and r16 to r18 add the span fix of commit 24f7a6c.

.. code-block:: text

   run  tree  before repair       failing   repair when stopped               note
   r13  own   -527.9 ps           1,313     -109.6 ps at iteration 1,010      builder's tree
   r14  t6    -516.3 ps           983       -61.8 ps at iteration 660         stopped for r15
   r15  t7    -537.3 ps           561       -81.9 ps at iteration 950         stopped for r16
   r16  fix   -556.4 ps           531       -55.6 ps at iteration 1,170       flat from 470
   r17  fix   as r16              531       stopped at 750                    -max_passes did not cap it
   r18  fix   as r16              531       capped at 500 iterations          see below

The worst slack before repair is the path from the last flop of scan chain 6
to ``scan_out[6]``, whose flop lies far from its pin; repair mends it within
the first hundred iterations. From iteration 470 on, r16's worst endpoint was
``u_miss.hostop[5]`` at -55.6 ps, a path of about 950 ps of logic from
``u_miss.host_credit`` that sizing cannot mend, and the following 700
iterations gained 3.2 ns of TNS in 50 minutes. The repair is therefore capped
at 500 iterations (``-max_iterations``; ``-max_passes`` counts passes for
each endpoint and did not stop r17).

Before repair, the fast-corner hold misses of trial t7 (sign-off functional
SDC, 1,158 endpoints) are all at SRAM inputs (271, down to -32.5 ps), input
ports (833, down to -32.5 ps at ``pl0_desc`` to ``pl2_desc``) and scan inputs
(52, -46.1 ps). No register-to-register data path misses hold.

Run r18
-------

Run r18 ran the clock stage with the repair capped, at 8 threads, in 35
minutes (the tree and padding about 10, ``repair_design`` 1, setup and hold
repair 26). Figures with placement parasitics:

.. code-block:: text

                                          r12 (r11 flow)   r13 (stopped)   r18
   setup before repair, SS                -612.3 ps        -527.9 ps       -556.4 ps (scan_out[6])
   endpoints failing before repair        610              1,313           531
   setup after repair, SS                 -287.5 ps        -              -53.6 ps (pl3_ready)
   TNS after repair                       -2,576 ps        -              -974 ps, 87 endpoints
   hold before repair                     -156.3 ps        -151.1 ps       -82.8 ps
   hold buffers after the tree            9,248            -              3,410
   hold after repair (flow margin 10 ps)  +1.2 ps          -              -51.9 ps
   cells after the tree                   -                -              111,600
   clock-tree cells                       -                -              986, and 1,648 gate copies

``make skew`` on r18's clock-stage database passes: port registers within
21.7 ps (west) and 22.8 ps (east) of the core_clk mean of 476.6 ps at SS, and
within 12.3 and 15.6 ps of 295.3 ps at FF. The worst clock-pin slew at TT is
42.0 ps (limit 60), on ``g_bank[2].u_bank.g_host_slot[3].entry_q[44]``.

Hold repair stopped short of its margin. At FF with the flow's SDC, 96
endpoints are left below zero: the first flops of chains 0 and 1, whose
``scan_in`` pins had no buffer of their own on this placement (-39.8 and
-36.5 ps; the scan fixes of run r19 add port buffers), and the ``pl1_desc``
inputs of pipe 1's spare register (-13.5 ps). The input ports take their
budget from a register near the mean arrival, whose clock path parts from
a port register's at the trunk's root, so both setup and hold carry the
derate pessimism of the whole insertion (review row R28); repair then finds
no buffer that fixes hold without breaking the input's setup.

The worst setup paths left after repair are logic paths that sizing cannot
mend: ``u_miss.hostop`` (about 950 ps of logic from ``u_miss.host_credit``),
``u_miss.u_note_intake.head`` from ``u_miss.u_table.state`` and
``g_bank[*].u_bank.credit_q``, and the output ``pl3_ready``. The first two
are being restructured in the RTL (plan, RTL freeze table).

Not run on r18: detailed routing, sign-off, the scan shift simulation. r18
does not have the scan fixes of run r19, nor the rebuild of the scan trees
after repair.

Global route of r18
-------------------

The global route stage of r18 (the stage as committed before 931684d, which
repaired only hold and antennas) took 25 minutes at 8 threads (r11: 55),
with no overflow.

.. code-block:: text

   after global route          setup -347.1 ps, TNS -17,554 ps; hold -51.2 ps
   hold repair                 235 endpoints, 264 hold buffers
   after hold repair           setup -347.3 ps, TNS -17,570 ps; hold +9.7 ps
   antenna repair              no violations (the kit has no antenna rules)

The worst 426 setup endpoints on global-route parasitics (a separate session
on the same database, 4 threads), by class:

.. code-block:: text

   endpoints  worst ps  class
   63         -347.1    u_miss.hostop, from u_miss.u_host_intake.head
   85         -90.5     clock gate enables
   50         -87.6     u_miss.u_note_intake.head
   38         -71.0     u_miss.u_pages.compare_key
   39         -84.6     c_op_q in banks 1 to 3
   6          -74.4     SRAM addresses in banks 1 to 3
   7          -136.9    u_miss.u_decide (decided, open_ticket, refused, verdict_q)
   1          -120.9    g_pipe[3].u_pipe.judge_held
   1          -44.3     scan_out (r18 has no scan fixes)

The worst path ends in a placement buffer (BUFx10) that drives 66.5 fF over
the wire to ``u_miss.hostop[15]``, which sits by the host port: 345 ps of
wire and 1,036 ps of slew at the flop, where the placement estimate had seen
a short net. Nothing repaired slew, capacitance or setup after the global
route, so the stage now runs ``repair_design`` and a setup repair (capped at
300 iterations) on global-route parasitics before the hold repair (commit
931684d). The ``hostop`` logic itself is being moved behind its register in
the RTL.

Run r18g repeated r18's global route stage with the new repairs, on r18's
clock-stage database. Global route took 16 minutes and read the same -347.1
ps. ``repair_design`` on global-route parasitics then found 187 slew
violations and inserted 259 buffers in 187 nets, after which 408 endpoints
failed setup, the worst at -259.0 ps (``u_miss.hostop[1]``) after 20
iterations of setup repair, -255.4 ps after 30 and -90.5 ps after 180
(``u_miss.u_pages.u_candidate_gate`` enable). The run was still in its
setup repair, about 10 iterations a minute, when the session ended, so its
final setup, hold and run time are not known. A cap of 300 iterations is too
long for the stage's time budget at that rate.
