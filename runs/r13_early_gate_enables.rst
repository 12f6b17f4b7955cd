Early clock-gate enables
========================

In run r11 the worst setup endpoints were clock-gate enables: a gate's clock
pin is reached 100 to 250 ps before its registers, and several enables came
from a port (``rp_tready``), a wide match (``u_covered_gate``), a key compare
(the miss intake heads) or the one reset flop that fed about 200 gates along
the whole core. The RTL now takes every listed enable from flops through a
few gates of local logic (``doc/plan.rst``, RTL freeze table, commits 387b762
to 8d8f64b): a reset copy for each pipe, bank and unit, early gate conditions
with the late condition moved into the data inputs, and a skid register on
the replay output.

Run r13 took that RTL (merge 0370f10) with the flow of run r12 from an empty
variant folder through the clock tree, at 6 threads.

.. code-block:: text

                                        r12 (RTL 7652ba6)     r13 (RTL 0370f10)
   synthesis cells                      103,598               108,755
   flops                                23,495                23,820
   SLVT share                           10.9%                 12.8%
   utilization after placement          47%                   48%
   after the tree, before repair        -612.3 ps             -527.9 ps
   setup endpoints failing              610                   1,313
   hold before repair                   -156.3 ps             -151.1 ps

The bench, coverage, mutants, unit benches and the four-state check pass on
this RTL, and so does ``make ci`` from an empty build folder (11 steps,
3,384 s).

The setup repair after the tree had not finished when the run was stopped,
after about 40 minutes of repair. Its log showed the worst endpoint at
-109.6 ps from pass 840 to pass 1,010 (``u_miss.u_decide.u_current_gate``
enable; ``u_miss.hostop[30]`` just before), where r12's whole repair had ended
at -287.5 ps. The result of the repair, the hold buffers and the tree's skew
on r13 are not known.

The rework costs 5,157 cells at synthesis (5%), more than its added flops
(325) and multiplexers explain; the breakdown has not been read.

Not run on r13: global and detailed routing, sign-off, the scan shift
simulation on its netlist.
