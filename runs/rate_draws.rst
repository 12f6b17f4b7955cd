Placement rate over many draws of the workload walk
====================================================

The sustained rate ``placements_per_ns`` was judged on one window of the
workload walk, that is one draw of the placement lengths, which gave 1.453.
The bench's ``workload`` run now measures eight windows, each with its own
draw, and reports the lowest; ``make rate-draws`` runs one window for seeds 1
to 40 at four and at eight banks. Both ran on RTL 2dc7607 with the bench of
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
