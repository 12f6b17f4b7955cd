Registered port counts and separate enable flops
================================================

The placed r05 database (variant ``b4``) was timed again at the slow corner in
a separate OpenROAD session: its own SDC, ``estimate_parasitics -placement``,
then ``repair_timing -setup -setup_margin 0 -max_passes 100`` on 4 threads.

.. code-block:: text

   before repair   worst slack max -172.1   tns max -25119.8
   after repair    worst slack max -88.3    tns max -431.1

Run r05 gave -264 ps before repair for this variant. The database timed here
gave -172 ps, and the cause of the difference was not looked into.
After repair only the port counters of the invalidation completion were still
worse than -40 ps, from ``plN_valid`` through a 306 ps wire buffer to
``port_tail`` (-88 ps).

.. code-block:: text

   450.0  450.0 ^ input external delay
    41.9  491.9 ^ pl2_valid (in)
   305.7  918.5 v place20382/Y (BUFx12f_ASAP7_75t_SL)
    22.7 1029.6 ^ _173964_/Y (AND3x1_ASAP7_75t_SL)
   -88.3   slack (VIOLATED)

Changes
-------

- Every ``plN_`` and ``vdN_`` transfer is registered beside its pins and
  counted a cycle later, so the counters are flop to flop.
- The miss table writes a waiter in the cycle after its MISS notice is taken,
  and gives its merge and allocation pulses (with the bank) from registers,
  so the key compare of the merge no longer reaches the 64 waiter slots, the
  credit pool or ``credits_out``.
- Yosys merged the equal enable flops of every slice and of ``run_west`` and
  ``run_east`` into one. ``keep`` on the variable does not reach the flop,
  but ``keep`` on the ``always_ff`` process does. A small test of three
  slices gave one flop without it and three with it, and the synthesis of the
  full RTL keeps all 14 enable flops.

Result
------

The RTL with these changes was synthesised and placed in variant ``top``
(``make synth`` and ``make place VARIANT=top NUM_CORES=3``; global placement
took 946 s) and timed in the same way as above.

.. code-block:: text

   104499 2.59E+04 cells
   SLVT share 10.0% (limit 25%)
   Design area 28060 um^2 47% utilization.
   worst slack max -308.7
   tns max -49575.4

.. code-block:: text

   [INFO RSZ-0051] Resized 811 instances: 214 up, 2 up match, 0 down, 595 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -138.9
   tns max -2301.1

==================================  ============  ============
figure                              r05 (b4)      r06
==================================  ============  ============
cells after synthesis               103,330       104,499
setup WNS at placement              -172 ps       -309 ps
setup TNS at placement              -25,120 ps    -49,575 ps
endpoints that miss                 788           893
setup WNS after repair_timing       -88 ps        -139 ps
setup TNS after repair_timing       -431 ps       -2,301 ps
==================================  ============  ============

The port counters, the east port valids, ``credits_out`` and the waiter writes
left the list of endpoints worse than -40 ps. Before repair it is led by bank 3
(-309 ps at its arbiter pointer, 118 endpoints), the verdict stage of pipes 3
and 0 (-219 and -153 ps at ``judge``), the miss table's walk over the waiters
(-154 ps), the miss answer and host op registers (-154 and -110 ps), ``plN_ready``
(-86 to -108 ps) and the park's held hash (-123 ps, not part of this change).
The r05 database also had bank 3 in front before repair (-172 ps), and repair
cleared it there.

After repair only pipe 3's verdict stage is worse than -40 ps (20 endpoints,
-139 ps at ``judge``). Its path from ``judge_state`` to the pointer has three
long wires of 129, 151 and 244 ps, so the pipe's verdict logic is again spread
along the block. Registering the verdict stage's load would cut it, at one more
cycle of hit latency. That change and a placement of it were not run, and the
placed slack stays over the -50 ps allowed. Global route, the clock tree and
hold were not looked at.
