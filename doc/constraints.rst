Timing constraints
==================

The block has two clocks that are asynchronous to each other. ``core_clk`` enters on ``clk`` and
runs everything but the register file, and ``ahb_clk`` enters on ``hclk`` and runs ``odp_regs``
and the AHB side of ``odp_cdc``. The constraints live in ``constraints/``. Each mode has a short
file with its clocks, its test controls and its port budgets, and both modes then source
``odp_tracker.sdc``, which holds what the modes share. All times are in ps and all loads in fF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ahb_clk``
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - 1000 ps
     - 4000 ps
     - 0
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1

The uncertainty is the same in both modes: 30 ps setup and 8 ps hold on ``core_clk``, 120 ps
setup and 8 ps hold on ``ahb_clk``. In ``shift`` the tester drives both clocks at 100 MHz and holds
``scan_mode`` and ``scan_en`` high, so each synchronised reset comes straight from its pin and every
clock gate is open. In ``func`` both are held low.

The flow reads the same files again after clock tree synthesis with ``::clock_tree_built`` set
to 1. The clocks are then propagated, and every port delay is taken from the register whose clock
arrives nearest the mean of its clock (``at_mean_arrival``). A port budget therefore leaves out the
insertion delay of the tree, and the registers at the ports must stay close to the mean arrival.

Port budgets
------------

A budget is the part of the period that the neighbour uses outside the block. What is left, less
the setup uncertainty, is the time for the pin, the wire and the logic up to the first register
(inputs), or for clock-to-output, logic and wire to the pin (outputs). The minimum delay is 0 on
every port, so the hold check at a port register assumes that the neighbour's data can change
right at the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (max)
     - output (max)
     - left inside (``func``)
   * - west: ``pl0_`` to ``pl3_``, ``pk_``
     - ``core_clk``
     - 450
     - 450
     - 520 in, 520 out
   * - east: ``vd0_`` to ``vd3_``, ``rp_``, ``hp_``, ``pr_``, ``dl_``
     - ``core_clk``
     - 550
     - 500
     - 420 in, 470 out
   * - AHB-Lite and ``irq``
     - ``ahb_clk``
     - 1800
     - 1800
     - 2080
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 40%
     - 40%
     - 570
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ahb_clk``
     - 40%
     - 40%
     - 2280

The west budget belongs to the adjacent receive buffer, and the east budgets to the DMA write
engine and the host interface further away. In ``shift`` every port gets 40% of the 10 ns period
(4000 ps). The chains are idle in ``func``, where the scan ports keep the same share of the
functional period so that they remain timed. The sign-off configuration lists that choice as a
port entry of its own, because the specification gives scan ports a budget only in ``shift``.

Seven scan chains run on ``core_clk`` and one on ``ahb_clk``. The constraints take chain 7 as
the ``ahb_clk`` chain, so the flow must stitch it on ``scan_in[7]`` and ``scan_out[7]``.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

Derates
-------

Cell and net delays are derated by 5%, early and late. The ``fakeram_256x128`` macro has only a
typical view, so its cell delays get 10%. Its clock-to-output of 218 ps is timed as 240 ps late.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en`` (0 in ``func``, 1 in ``shift``)
     - the tester holds both steady within a mode
   * - zero input delay on ``rst_n`` (``core_clk``) and ``hresetn`` (``ahb_clk``)
     - gives each reset pin its clock, so that no input is unclocked. It has no reference pin, so
       the bound below does not move with the tree.
   * - ``set_max_delay -ignore_clock_latency`` of one period of its own clock from ``rst_n`` and
       from ``hresetn``, with ``set_false_path -hold``
     - the pins are asynchronous. In ``func`` each reaches only the first stage of its three-flop
       ``odp_reset_sync``, and in ``shift`` it reaches every register of its domain through the
       bypass (10 ns). A hold check means nothing for an asynchronous edge.
   * - ``set_max_delay -ignore_clock_latency`` of one core period from ``ahb_clk`` to ``core_clk``
       and back, with ``set_false_path -hold``
     - every path between the clocks lies in ``odp_cdc``, see below

Crossings
---------

``odp_cdc`` carries the configuration words towards the core and the counter snapshot and the NAK
event towards the AHB side. Each request passes a two-flop ``odp_sync``, and the data of a
four-phase handshake is held stable from request to acknowledge. Every path between the clocks,
request or data, is bounded to one core period, measured from the launching clock pin with the
latency of both trees ignored. The receiving side takes the data only after the request has passed
both synchroniser stages, which is at least one receiving period later than the data can settle.

For example, a configuration word and its request leave the AHB side at the same edge. The core
first samples the request at some edge after that launch and takes the word two core edges later,
so at least 2 ns after the launch, while the word has settled within 1 ns of it. On the AHB side the counter snapshot is taken
two ``ahb_clk`` edges after its request is first sampled, so the bound leaves it about 7 ns to
spare. Hold is not checked across the crossing, because the clocks have no fixed phase.

In ``shift`` the same bound is 10 ns. Paths between the clocks are still found there, since the
data pins of the scan flops keep their timing checks, but no chain mixes the clocks.

Notes for the flow
------------------

- OpenSTA passes no clock edge through an ``ICGx1`` whose ``SE`` is held at 1, so in ``shift``
  the flow's own reports leave the registers behind clock gates untimed. Sign-off times them.
- The functional mode file states its core period literally, so that the flow can read the
  synthesis target from it.
- The flow reads its own SDC (``flow/scripts/flow.sdc``): the functional file with ``scan_en``
  left free, so that placement and the clock tree see the shift paths and repair their hold. With
  the enable free, every scan input (``SI``) would be timed at the 1 ns core period, which no
  sign-off mode does. That SDC therefore gives setup into ``SI`` pins from ``core_clk`` ten
  cycles, the shift period, and keeps hold on the launching edge. The ``shift`` mode checks the
  same paths at 10 ns at every corner, so the exception hides nothing from sign-off, and the
  sign-off files carry no such exception.
