Threshold swap on the routed databases
======================================

Run r31's detailed route is final, and its whole ``signoff run`` left setup
at -60.8 ps (169 endpoints), hold at -2.8 ps at FF (3 endpoints) and 179 slew
pins at SS. ``eco1`` on r31 (run e10) left -170.2 ps of setup at 526
endpoints. The worst base paths were long buffered wires made of LVT
buffers (``BUFx5_ASAP7_75t_L``) with 60 to 150 ps a stage, and SLVT was 5.7%
of the cells against the 25% allowed, so the misses were taken up by a
change of threshold, which moves no cell and no wire. Run r32 is r31's routed
database with the new finishing stage (``flow/scripts/vt_swap.tcl`` and
``vt_swap_apply.tcl``, described in the plan, "Threshold swap"). The ECO
revisions run the same stage after their own route.

First trials
------------

The resizer's own move (``repair_timing -sequence vt_swap``) crashed on the
routed database in the global router's callback (``grt::GlobalRouter::
addDirtyNet`` under ``dbInst::swapMaster``), so the script swaps with
``replace_cell`` along the worst path of each failing endpoint. Three faults
were met on the way:

- Path ends are freed by a netlist change, so reading one after a swap
  crashed (``sta::Path::vertex``). The script now reads every path out first.
- ``worst_slack -max`` read -597 ps after 93 swaps while the worst path end
  had -23.6 ps, and later -1,354 ps. The script's figures are summed from the
  path ends.
- With the swapped database written from the session that had extracted it,
  sign-off's LVS failed on ``gds/wires``: 23 wires, vias or pins of the
  database missing from the GDS, all on M2. The extraction rewrites the wires
  that it reads. The choice and the change are now made in two sessions, and
  the change is made on the database as the router wrote it.

The launching flop was first left out of the candidates, which stopped the
setup swaps at -23.6 ps. With it tried last, they reach -5.6 ps.

Figures
-------

From the stage's own log (``6_1_vt_swap.log``), extracted with the platform's
rules at both corners:

.. code-block:: text

                           r31 base     r32 base     e10 eco1    eco1 swapped
   setup, SS               -60.8 ps     -5.6 ps      -170.2 ps   -5.8 ps
   setup total             -2,114.8     -46.7        -28,764.0   -81.7 ps
   hold, FF                -2.8 ps      0.0          -3.2 ps     0.0
   slew pins over limit    176          71           178         71
   cells to SLVT           -            95 + 42      -           567 + 42
   cells slowed            -            7            -           8
   SLVT share              5.7%         5.8%         5.7%        6.2%

The second count of cells to SLVT is the slew pass. The shift pass found one
shift endpoint under its 2 ps margin in each (``head_seg_q[40]`` at 0.6 and
1.1 ps), with no swapped cell on its path.

What the swap leaves
--------------------

Setup stays short at the 11 clock-gate enables of the park store's output
gate. The path from ``u_park.u_store.out_valid_q`` crosses the die twice
over two long wires (139 and 163 ps of stage delay on the buffers that drive
them), every cell on it is SLVT, and the gate's own setup time is 54 ps.
Clock gates are not swapped. The 71 slew pins left need larger drivers or
more buffers, which means a new route.
