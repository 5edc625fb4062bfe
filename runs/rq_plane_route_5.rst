rq_plane route 5: the partition after the reset, sprayer and sequence fixes
===========================================================================

Three faults were mended in the RTL after route 5 of the top (commits
3d20cbd to 2b7c3e6). Two of them change the partition: a new north output,
``req_open``, tells the top that the partition holds its settings and epoch
and has left its quiet period, and the plane sequence number grows from 16
to 32 bits, counts on through a core reset alone, and is checked at the
receive stage against the plane's last 128 requests. The outline stays at
the freeze's 83.16 um. ``make signoff`` rebuilt the partition from an empty
build folder on eight threads (build started at commit e2a41f9; the
partition's inputs are the same at 1b62a7a, where the run went on) and ran
``signoff`` 1.6d beside the top's build on six jobs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (earlier RTL)
     - Route 5
   * - Cells after synthesis
     - 16,817
     - 17,450
   * - Cell area (``signoff``)
     - 3,056.4 um2
     - 3,154.4 um2
   * - Wire length
     - 126,693 um
     - 131,183 um
   * - Detailed route (eight threads)
     - 39 min 44 s
     - 47 min 9 s, beside other work
   * - Router violations by iteration
     - 6,849, 752, 545, 14, 0
     - 6,586, 865, 620, 7, 4, 4, 0
   * - Setup at SS, hold at FF (``signoff``)
     - +46.1 ps, +2.4 ps
     - +42.9 ps, +8.2 ps
   * - ``clk`` mean at the registers from the pin, SS (abstract)
     - 250.39 ps
     - 254.13 ps
   * - Power at TT on the workload (estimate)
     - 32.5 mW
     - 32.9 mW
   * - Static IR drop (estimate)
     - 0.865%
     - 0.826%

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6586.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 865.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 620.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 7.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.      (last iteration)
   Elapsed time: 47:08.61[h:]min:sec. CPU time: user 18228.40 sys 205.45 (651%). Peak memory: 10495372KB.
   FAIL  record       14 of 17 items passed
           fail cell_area_um2: 3154.4, recorded as 3056.4 (within 61.1)
           fail synth_cells: 17450, recorded as 16817 (within 336)
           fail wire_length_um: 1.3118e+05, recorded as 1.2669e+05 (within 2.53e+03)

The 633 more cells are the sequence number's upper half in the sequence
counters and the header, the 32-bit receive check, and ``req_open``'s
register. The ``signoff`` run inside ``make signoff`` passed every check but
``record``, which compares the main figures with the project's record of
route 4, made on the earlier RTL. A second full run with ``--record`` on
four jobs (13 min) wrote the new figures into ``runs/signoff.csv`` and gave
``SIGNOFF PASS rq_plane: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. ``scripts/stages.py`` now counts that
file among the sign-off run's inputs, so that a kept verdict is not scored
against figures that have since been recorded. The next ``make signoff``
(commit 2b7c3e6) kept the partition's stages and ran ``signoff`` again on
six jobs beside the top's build: ``SIGNOFF PASS rq_plane: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` in 12 minutes.

The router took two more iterations to clear four violations. Timing keeps
its margin at SS and gains hold margin at FF; every figure that rests on the
abstract register file views is an estimate.

``runs/img/rq_plane_route.png`` is route 5's final database drawn by
``flow/regent_rq/image.tcl`` (``IMAGE_WIRES=1``, 600 pixels), reduced to 64
colours.

Not checked here: the partition's flat timing inside the top, which waits
for the top's route on the new RTL.
