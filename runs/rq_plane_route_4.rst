rq_plane route 4: the partition rebuilt on a faster machine
==========================================================

The build folder was lost with the machine, so the partition was built again
from the committed flow with ``make rq_plane-finish``, ``make rq_plane-eco``
and ``make rq_plane-abstract`` on eight threads, from an empty build folder
on a new machine. Nothing in the partition's RTL, constraints or flow has
changed since route 3. The run's stages were then recorded with
``scripts/stages.py``, and ``make signoff`` kept them and ran ``signoff``
1.6d on the result beside the top's build, on six jobs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Flow, synthesis to GDS (eight threads)
     - 1 h 33 min
     - 54 min
   * - Detailed route
     - 1 h 13 min
     - 39 min 44 s
   * - Router violations by iteration
     - 6,849, 752, 545, 14, 0
     - 6,849, 752, 545, 14, 0
   * - Setup at SS, hold at FF (``signoff``)
     - +46.1 ps, +2.4 ps
     - +46.1 ps, +2.4 ps
   * - ``clk`` mean at the registers from the pin, SS (abstract)
     - 250.39 ps
     - 250.39 ps
   * - ``signoff run``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed, 8 min on six jobs

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:03:06, elapsed time = 00:08:31, ...   (iteration 0)
   [INFO DRT-0267] cpu time = 01:31:53, elapsed time = 00:13:02, ...   (iteration 1)
   [INFO DRT-0267] cpu time = 01:04:59, elapsed time = 00:09:24, ...   (iteration 2)
   [INFO DRT-0267] cpu time = 00:35:33, elapsed time = 00:05:36, ...   (iteration 3)
   [INFO DRT-0267] cpu time = 00:02:36, elapsed time = 00:01:24, ...   (guides tiles)
   Elapsed time: 39:43.96[h:]min:sec. CPU time: user 15915.46 sys 197.67 (675%). Peak memory: 9855460KB.
   SIGNOFF PASS rq_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The router made the same moves as in routes 2 and 3, with the same
violation count at every iteration, and every timing and clock figure is
the same, so the flow repeats at eight threads across machines. Only the
time differs: this machine's cores are faster, and the detailed route now
takes under the hour that the partition's plan aims at. The flow itself did
not change, so the aim is met by the machine, not by a cause found in the
route.

Where the route spends its time
-------------------------------

Iterations 1 and 2 took more CPU time than iteration 0 although they
started from 752 and 545 violations, so they route far more than the
violations' surroundings; iteration 3, from 14, still took 5 min 36 s.
Iteration 1's CPU time is seven times its elapsed time on eight threads, so
the threads are busy and no single tile holds the route up. The route's time
follows the wiring of the whole block rather than a few hard spots.
Iteration 0's violations are on M2 and M3 (1,569 and 925 Recheck markers,
1,368 eolKeepOut markers on M2), as in route 2.

Not done
--------

No change to the route was tried, since the aim is met. The deck ran on the
windows that ``signoff`` chooses by default.
