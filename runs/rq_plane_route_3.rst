rq_plane route 3: the partition rebuilt from the committed flow
===============================================================

The partition was built again from synthesis to GDS with ``make
rq_plane-finish`` on eight threads, on a new machine with an empty build
folder, from the same configuration as route 2. ``make rq_plane-eco`` then
found no port register clocked early beyond the limit, so it left the
database as it was, and ``make rq_plane-abstract`` wrote the views for the
top. ``signoff`` 1.6d ran in full on the result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Flow, synthesis to GDS (eight threads)
     - not recorded in full
     - 1 h 33 min
   * - Detailed route
     - 1 h 25 min
     - 1 h 13 min
   * - Setup at SS, hold at FF (``signoff``)
     - +46.1 ps, +2.4 ps
     - +46.1 ps, +2.4 ps
   * - Port registers of ``clk`` at SS, worst off the mean
     - 31.2 ps
     - 31.2 ps (mean 269.8 ps, 674 registers)
   * - Router violations
     - 0
     - 0
   * - ``signoff run``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed

.. code-block:: text

   figures: ... die_area_um2=6915.6 core_area_um2=6561 cell_area_um2=3056.4 wire_length_um=1.2669e+05
            power_mw=32.489 period_ns=0.889 setup_slack_ns=0.046073 hold_slack_ns=0.002374 ...
   SIGNOFF PASS rq_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run gave the same timing, power and clock figures as route 2, so the
flow repeats at eight threads. The detailed route's time fell by 12 minutes
on this machine; the aim of under one hour is still not met.

Abstract
--------

The abstract now also writes, beside each Liberty view, the mean clock
arrival at the partition's registers counted from its clock pin
(``rq_plane_SS.clock``). The top's tree balances the partitions against it.
It is 250.4 ps at SS, against the view's latest clock tree path of
280.6 ps. The abstract is written without a driving cell on the clock port,
so this mean is about 19 ps below the 269.8 ps that ``make rq_plane-eco``
reports with the SDC's ``BUFx4`` driver.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean from the pin
     - ``ring_clk`` mean from the pin
   * - SS
     - 250.39 ps
     - 84.55 ps
   * - TT
     - 183.98 ps
     - 62.27 ps
   * - FF
     - 146.00 ps
     - 50.19 ps

Not done
--------

The surviving mutants are those of route 2 (17 and 93). The deck ran on 36
of the die's 81 windows, as ``signoff`` chooses by default.
