Placement rate over many draws of the workload walk
====================================================

The sustained rate ``placements_per_ns`` was judged on one window of the
workload walk, that is one draw of the placement lengths, which gave 1.453.
The bench's ``workload`` run now measures eight windows, each with its own
draw, and reports the lowest; ``make rate-draws`` runs one window, the first
of a run, for seeds 1 to 40 at four and at eight banks. Both ran on RTL 2dc7607 with the bench of
commit a7a4a10. The eight-bank build reads a copy of the top whose
``NUM_BANKS`` default is 8, since the bench sets no parameter of the design.

Workload run, four banks
------------------------

Between two windows the walk goes on without invalidations until every page
is present and written again (1,000 cycles in each case here). PARK and NAK
counts come from a ``+trace`` of the same run.

.. list-table::
   :header-rows: 1

   * - Window
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Placements per ns
     - 1.453
     - 1.346
     - 1.379
     - 1.287
     - 1.346
     - 1.443
     - 1.318
     - 1.303
   * - PARK verdicts
     - 142
     - 170
     - 145
     - 165
     - 147
     - 147
     - 149
     - 172
   * - NAK verdicts
     - 59
     - 101
     - 75
     - 113
     - 94
     - 57
     - 70
     - 101

The run takes 8.4 s at RTL level (97 us simulated) against 1.6 s before. The
ECO revisions' benches (``make bench RTL_REV=eco1``, ``eco2``, ``eco``) give
the same eight figures.

make rate-draws
---------------

.. code-block:: text

   banks draws  lowest  median highest  below 1.33
       4    40   1.301   1.383   1.464           2
       8    40   1.339   1.410   1.603           0
   RATE_DRAWS FAIL: lowest figure 1.301 is below 1.33

Seeds 7 (1.319) and 34 (1.301) fall below the goal at four banks. The seed
reseeds the bench's whole random stream, so it also moves the ``hclk`` phase
and the lengths of the pass that writes every page before the window. The
check took 4 minutes from a clean build at four parallel runs.

Eight windows a run, seeds 1 to 40
----------------------------------

The figure as defined is the lowest of eight windows. The same script ran it
for seeds 1 to 40 at four and at eight banks, on RTL 2dc7607 with the bench
of commit 3bedd37:

.. code-block:: text

   scripts/rate_draws.py --out OUT --jobs 4 --plusarg +windows=8

``+windows=8`` goes ahead of the run's own ``+windows=1`` and takes
precedence; the report's header still names the run's own arguments. Every
run printed eight window figures and ended with BENCH PASS. The report:

.. code-block:: text

   banks draws  lowest  median highest  below 1.33
       4    40   1.200   1.264   1.327          40
       8    40   1.220   1.290   1.369          36
   RATE_DRAWS FAIL: lowest figure 1.200 is below 1.33

The run took 16 min 40 s. Seed 1 gives the eight figures of the workload run
above (lowest 1.287). At eight banks the bank function puts the lines of
pipes 0 and 2 in banks 0 to 3 and those of pipes 1 and 3 in banks 4 to 7.
From the eight ``window N of 8`` lines of each run log:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lowest of eight: lowest / median / highest
     - Runs below 1.33
     - First windows: lowest / median
     - First windows below 1.33
     - Windows 2 to 8: median
     - Windows 2 to 8 below 1.33
   * - 4
     - 1.200 / 1.264 / 1.327
     - 40 of 40
     - 1.301 / 1.383
     - 2 of 40
     - 1.335
     - 134 of 280
   * - 8
     - 1.220 / 1.290 / 1.369
     - 36 of 40
     - 1.339 / 1.410
     - 0 of 40
     - 1.354
     - 92 of 280

The first windows give the lowest, median and highest of ``make rate-draws``
above, and the same figures for seeds 7 (1.319) and 34 (1.301).
A first window starts from the pass that writes every page, with nothing
parked; every later window starts after the settling walk and runs slower. The
figure as defined therefore misses 1.33 in nearly every run at either bank
count, by about 5% at the median.

Cause
-----

Each invalidated page makes the next placement of its pipe fault and park,
and placements that cover a page of an open ticket park behind it. NAK
verdicts, given when no ticket or not enough segments are free, are most
frequent in the slowest windows. A placement on a page that the held filter
flags waits for a decision, and the decision unit takes five cycles for each
one. No RTL change was made: the goal is listed as open for every revision.

Not done
--------

The cause was read from the RTL and the trace counts above. No run measured
the walk without invalidations, or with a shorter decision or a larger park
store.
