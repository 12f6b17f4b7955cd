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
         attempt 2, with that pin's net unrouted first: 1,492 and 761
         violations after the first two passes (the first pass 45 min)

The routes shared the machine with the base's sign-off run, which swapped up
to 21 GB, and each pass of the detailed router took 40 to 56 minutes. ECO 2's
route was stopped so that ``eco1`` and then ``eco`` could go first.

Not done
--------

ECO 1's route had not finished when this record was written, and ``eco``
(ECO 2 on the routed ``eco1``) was not started. No ECO check, frozen check,
scan shift, hand-off views or ``signoff run`` was made for any ECO revision
of this RTL, and ECO 2's patch on r31 was not compared with sign-off's
``equiv``. The stage restarts from the saved edit (``5_9_eco_edit.odb``).
