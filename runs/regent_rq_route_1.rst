regent_rq route 1: a first detailed route, stopped after two iterations
=====================================================================

Route 1 took placement 9's clock tree database and its 30-iteration global
route (108 gcell edges over capacity, ``runs/regent_rq_place_9.rst``) into
the detailed router on 12 threads. A first, open-ended attempt reached 70%
of its first iteration in 35 minutes with 32,417 violations. At that rate
the route, which took 3 hours 22 minutes on the partition, would not end in
this pass, so it was stopped and started again with two iterations only:

.. code-block:: text

   make regent_rq-route DETAILED_ROUTE_END_ITERATION=1

The committed flow keeps the router's own end. The second attempt:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52409.
   [INFO DRT-0199]   Number of violations = 19233.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    398      0    390      0     17      0     18      0
   EOL                  0   1650      0    450      0    300      0     50      0      4      0      1
   Metal Spacing      475    475      0   1530      0    287      0     45      0      5      0      2
   Short                0   1545     68    710     11    463      3     42      1     10      1      1
   eolKeepOut           0   6891      0   1444      0   1434      0    219      0     18      0      3
   Took 6468 seconds: detailed_route ...
   [INFO ANT-0002] Found 0 net violations.

Wire length is 1,968,675 um, most of it on M3 (534,697 um), M5 and M4. Of
the 19,233 violations left, 17,442 lie on M2 to M4, the layers of the cells'
pins and the macros' pins. The partition's route needed seven iterations
to go from 8,235 to none; the top starts from six times as many.

Flat timing
-----------

``make flat-timing`` read both final netlists and SPEF files (the top's from
this route, the partition's after its ECO). Its first context, func at SS:

.. code-block:: text

   FAIL  flat func/SS setup: WNS -1070.1 ps, TNS -312336.2 ps
   FAIL  flat func/SS hold: WNS -106.2 ps, TNS -16976.6 ps

The worst path runs from ``u_crossbar.g_plane[0].u_register.held_data[170]``
into reorder macro 13, where one ``OAI22x1`` takes 1,108 ps with a 528 ps
output slew on a 5.2 fF load. A gate that small only sees that much
resistance on a net that the unfinished route left in a long detour, so the
figures show the state of the route rather than the design's timing. The
other three contexts had not finished when this record was written.

What was not run
----------------

The top's ``signoff run`` was not started on this database: with 19,233
routing violations, shorts among them, its layout checks can only fail, and
its timing reads the same detours as above. The finish wrote the final
database and SPEF; the GDS merge was still running when this record was
written.

Continuing from the routed database
-----------------------------------

A scratch session read route 1's ``5_2_route.odb`` and called ``detailed_route``
on it again (14 threads, the same arguments without an end iteration), to
carry on from 19,233 violations instead of starting over. The router kept
every wire it read and only checked them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19113.
   [INFO DRT-0267] cpu time = 06:37:40, elapsed time = 00:32:06, memory = 29758.92 (MB), peak = 34299.21 (MB)
   Total wire length = 1968675 um.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 19113.
   [INFO DRT-0267] cpu time = 05:49:36, elapsed time = 00:27:25, memory = 30375.96 (MB), peak = 34614.08 (MB)
   Total wire length = 1968675 um.

Two iterations (an hour) left the wire length and the count unchanged, so
the run was stopped in its third. On a database that already holds wires,
the router reroutes only nets without them: an ECO's route must take the
wires off the nets that it wants routed again. Route 2 starts from the global
route instead.

Next steps
----------

* Route to the router's own end. The first iteration alone takes about 42
  minutes on 12 threads, so a full route needs several hours of its own.
* Relieve M2 to M4 where the violations gather (the macro channels' mouths
  and the band under them) before routing again, since the global route
  already shows the same places.
