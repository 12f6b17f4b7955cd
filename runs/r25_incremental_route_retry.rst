Run r25: incremental route repair with DRT-1231 retries
=======================================================

Run r24 stopped six minutes into the router's first pass with DRT-1231 on a
pin of a net that the route repair had not touched. r25 runs the same stage
on the same start, a copy of r23's ``5_2_route_first.odb`` (variant folder
``r24``), with the detailed route split off into sessions of its own
(``route_repair_detail.tcl``, commit 1737876; the same procedure became
``detail_route_retry.tcl`` in 049e47a):

* ``route_repair.tcl`` repairs and writes ``5_2_route_repair_pre.odb``, in
  which the changed nets have new guides and no wires.
* Each attempt loads that database, and the nets of every pin named in
  DRT-1231 by an earlier attempt lose their wires and get new global routes.
  The router's messages are captured with ``utl::teeStringBegin``; an attempt
  that ends in DRT-1231 on pins not named before records them and leaves a
  retry marker, and the make recipe starts the next attempt (up to four).

The repair itself ran as in r24 (setup margin 2 ps, slew and capacitance
margin 15%, 300 iterations, 10 threads), and made the same edits: 240
buffers on 228 nets and 11 resized for slew and capacitance; 25 buffers,
33 resized, 11 pin swaps and 2 buffers removed for setup; 170 hold
buffers; 497 cells new, resized or moved, and 1,014 nets to route again.

Attempts
--------

.. code-block:: text

   attempt  start  pins named in DRT-1231                          passes (violations)
   1        04:02  u_park.u_store.low_q[127]/SE                    stopped in the first pass
   2        04:16  g_pipe[3].u_pipe.tail[1]/SE,                    10,101, 439, stopped in the third
                   u_miss.u_pages.candidate[37]/SE
   3        04:47  g_pipe[1].u_pipe.entry_record[152]/D            10,126, 436, stopped in the third
   4        05:18  none                                            10,132, 436, 359, 5, 2, 2, 0

Each attempt spent about 4.5 minutes on pin access and 12 to 13 minutes on
the first pass, at a peak of 44 to 46.6 GB; attempt 4's detailed route took
28 min 50 s. From the start of the repair to the end of the route took
1 h 59 min, against 5 min of repair and 59 min of whole-design re-route in
r23. The named pins lay 5.5 to 10.9 µm from the nearest changed cell, and
a ``pin_access`` of the start database gave each of them a preferred access
point, so neither test picks them out ahead of the route.

Attempt 4 kept the wires of 112,555 nets, of which the router took up 147
again.

Result
------

The slack after the route, extracted by OpenRCX at both corners::

   route_repair_detail: slack after repair
   worst slack max -160.4
   tns max -1844.6
   worst slack min 4.3

Before the repair the same extraction read -63.1 ps (TNS -2,016.2 ps)
and hold -7.4 ps, and in r23 this extraction matched sign-off's slack to
0.1 ps. The repair's own view had been +2.0 ps setup and +10.0 ps hold.
Hold improved by 11.7 ps; setup lost 97 ps at the worst endpoint while TNS
improved by 172 ps.

The worst path at SS runs from ``u_park.mark_fields_q[4]`` to
``u_park.replay_hash1_q[5]``::

     3   25.5  330.9  185.2  691.7 ^ u_park.mark_fields_q[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     2    4.5   30.1  101.3  793.0 ^ wire29447/Y (BUFx4f_ASAP7_75t_L)
   ...
     1   29.1  134.4  158.0 1366.5 v place18788/Y (BUFx2_ASAP7_75t_SL)
     1    0.6   25.8  167.1 1533.6 v _182705_/Y (OA211x2_ASAP7_75t_R)
                            -160.4   slack (VIOLATED)

Before the repair the flop (x = 444.3 µm) drove two local pins and a net
70 µm long to ``place23899`` and ``_152637_`` at x = 514 µm. The slew
repair cut that net with ``wire29447`` at x = 490.4 µm, so the flop's QN,
the weakest output in the path, now drives 46 µm of wire and 25.5 fF at
330.9 ps of slew. The repair judged the new net on placement estimates,
which read far less; the routed net is what sign-off's extraction sees.
The legalization of the new cells, with every old cell locked, moved them
by 3.1 µm on average and 20.7 µm at most.

Conclusion
----------

The retry makes the incremental route finish, but the repair is not worth
its cost on this design: the placement estimates of the nets it edits are
optimistic against the extracted routes, so a slew buffer that it adds can
make the worst path 97 ps worse, and the route takes two hours. The base
stays r23's final database. What would have to change before this stage
is used again: estimates of the edited nets calibrated against the
extraction (or a second repair round on the extracted routes of this
one), and setup repair by sizing only where a buffer would lengthen a
weak driver's net.

Not checked
-----------

* Sign-off did not read this database. The fill, ``5_route.odb`` and its
  SDC were written; the final views and GDS were not made.
* The slew and capacitance count after the route was not read.
* Only the worst path was read; the 60 worst endpoints were reported
  (``sta25`` session) but not sorted by class.
