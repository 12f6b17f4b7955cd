ECO stages on run r31's base
============================

``make eco VARIANT=eco1`` and ``make eco VARIANT=eco2`` started on the final
database of run r31 (RTL 2dc7607), at 8 threads, beside the base's second
whole ``signoff run``. The ECO revisions are the base RTL with
``eco/eco1.patch`` and ``eco/eco2.patch`` applied.

ECO 1 patch
-----------

The first attempt stopped before the patch was written:

.. code-block:: text

   eco_mask: bank 0 has no net of pipe 0's request

Synthesis of r31's RTL keeps no net for 8 of the 16 pipe requests: the gates
that read a pipe slot's count merge the request into the arbiter's grant
terms. Masking only the 8 request nets that it did find left 254 endpoints
different from the ECO synthesis, all host grants of banks 0, 1 and 3 and
what follows them (``c_op_q``, SRAM address, ``host_read_q``), because the
count also reaches the host's grant around those nets. ``eco_mask.py`` now
checks that a request net cuts every path from the count to the grant, and
where none does it copies each gate that reads the count on the way to the
grant with masked count bits (commit b0baff1).

.. code-block:: text

   eco_mask: bank 0 pipe 3: the count reaches the grant around the request on _064329_
   eco_mask: bank 1 pipe 2: the count reaches the grant around the request on _063127_
   eco_mask: bank 3 pipe 2: the count reaches the grant around the request on _075429_
   eco_mask: 26076 endpoints compared with the ECO netlist over 5120 patterns, 0 differ
   eco_mask: patch of 170 gates and 0 registers, 32 base nets driven anew
   eco_edit: setup repair resized 25 new and 29 old cells
   eco_edit: 170 cells added, 32 removed, 29 old cells resized, 21 old cells moved,
             new cells at most 15.4 um from their mean
   worst slack max -198.9
   worst slack min -9.5

12 pipes are masked at the count and 4 at their request net. The patch needs
170 of the 200 cells that the goal allows (98 on r28's base, run e08). The
edit's worst setup path, on placement parasitics, ends at the enable of bank
2's C-stage clock gate; ECO 2's edit of the same base reports -205.2 ps on the
same estimate, so the figure does not measure ECO 1's own cost, which only an
extracted run shows.

Routes
------

.. code-block:: text

   eco2: eco_route: 43 nets without pins removed before the route
         eco_route: 187 nets routed again, 83 of them had wires
         detailed route: 1,272 violations after the first pass (about 56 min),
         stopped by hand in the second pass after 1 h 18 min in all
   eco1: eco_route: 373 nets routed again, 235 of them had wires
         attempt 1: violations 1,492 and 371 after the first two passes, then
         DRT-1231 on g_bank[0].u_bank.g_pipe_slot[3].entries[84]/D
         attempt 2, with that pin's net unrouted first: violations after
         each pass 1,492, 368, 313, 13, 1, 0; 1 h 12 min by the router's
         clock, 8 threads, peak 44.1 GB
         eco_dead_nets: 0 nets without pins removed, 0 of them with wires
         eco-check: ECO CHECK PASS
         eco-frozen: PASS, 8 macros and 143625 grid shapes unchanged
         scan-shift on build/flow/eco1/results/6_final.v: PASS, 8 chains, 23887 flops

The routes shared the machine with the base's sign-off run, which swapped up
to 21 GB, and each pass of the detailed router took 40 to 56 minutes. ECO 2's
route was stopped so that ``eco1`` and then ``eco`` could go first.

Sign-off of eco1
----------------

``make signoff-full VARIANT=eco1 RTL_REV=eco1 SIGNOFF_RUN_FLAGS=--record``
(1 h 01 min, alone on the machine but for one ``--only`` run):

.. code-block:: text

   SIGNOFF FAIL odp_tracker-eco1 (not signed off): 25 passed; failed: slack;
     open: clocks, electrical, goals
   fail setup/func/SS: -0.17023 ns, g_bank[2].u_bank.host_read_q[0] to
     g_bank[2].u_bank.u_c_gate.u_cell_leaf1360/ENA; 526 of 50652 endpoints miss,
     by 28.86 ns in all
   fail hold/func/FF: -0.0032 ns, g_bank[2].u_bank.init_set_q[1] to
     g_bank[2].u_bank.u_sram.u_ram/addr_in[1]; 4 of 50642 endpoints miss
   fail pending/output_setup/func/SS: nothing fails under the pending row: remove the row
   slew: 181 pins at SS, 57 at TT, 53 at FF, in func and shift
   clocks: port_skew/func/SS/core_clk 52.5 ps, open under its row
   goals: bench_placements_per_ns 1.287 open; cells_added 170 (at most 200),
     cells_moved 21 (at most 1000)
   mutants: pass, survivors odp_park.sv:109 and odp_pipe.sv:530 only

Slack failed because the row of output setup, which passes now, was stale, and
the other ECO rows were still run e08's. With them renewed,
``signoff run --only slack,electrical`` on the same database ends SIGNOFF
PARTIAL with both open. The count mask sits in front of the grant, as the
request mask did, and its delay reaches the C stage's clock gate: setup
-170.2 ps against the base's -60.8 ps (e08: -121.5 ps against -63.1 ps).
Power 94.0 mW, cell area 17,965.5 um2.

Not done
--------

``eco`` (ECO 2 on the routed ``eco1``) was not routed: only its patch and
edit ran (``make eco-edit VARIANT=eco``).

.. code-block:: text

   eco_diff: 2 endpoints from eco/eco2.differs take their ECO cone: port:hrdata[1]
             reg:u_cdc.config_word_data[1]
   eco_diff: 7 base nets driven anew and 2 endpoints rebuilt; every endpoint then matches
   eco_diff: patch of 119 gates and 3 registers
   eco_edit: 122 cells added, 51 removed, 0 old cells resized, 0 old cells moved,
             new cells at most 254.6 um from their mean
   worst slack max -198.9
   worst slack min -9.5
 ECO 2's route on the base was stopped as above. No hand-off views of
an ECO revision of this RTL were made, and ECO 2's patch on r31 was not
compared with sign-off's ``equiv``.
