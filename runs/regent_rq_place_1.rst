regent_rq placement and global route, first full-size run
=========================================================

The top was synthesized with the partition as a black box, floorplanned,
given its power grid, placed (``make regent_rq-place``, ``NUM_CORES=4``)
with the partition's abstract from ``rq_plane placement 1`` (placed
database, ideal clocks), and then globally routed (plan finding R8) with the
project's route script. Timing comes from the project's timing report
target, one corner at a time, 5% OCV, ideal clocks.

Size
----

.. list-table::
   :header-rows: 1

   * - Slots
     - Top cells at first synthesis
     - All levels (four partitions at 16,439)
   * - 128
     - 37,154
     - 102,910
   * - 64
     - 34,717
     - 100,473

The plan expected ``SLOTS`` to move about 300 cells; it moves 2,437. Both
counts lie about 9 to 12% above the planned 92,000. ``SLOTS`` stays at 128:
64 slots would halve the covered round trip (from 457 ns to about 215 ns)
to move the count 2.6%, which cuts the design to reach a size. The planned
size is corrected to the measured 102,910.

Timing
------

.. code-block:: text

   timing 3_place.odb SS: setup WNS -191.4 ps TNS -4330.4 ps, hold WNS 10.8 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 110.0 ps TNS 0.0 ps, hold WNS -3.9 ps TNS -42.5 ps

All ten worst paths end at ``u_banks.drain_data``. The worst starts at the
read-mux select register ``u_banks.stage_low[6]`` and spends 538 ps in a
buffer tree (seven buffers, up to 130 ps each) that carries the select to
every mux leg across the two rows of reorder macros, about 350 um wide,
before an AO22, AO221 and OA21 of the mux itself:

.. code-block:: text

     2    3.4   48.4   72.5   72.5 v u_banks.stage_low[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    11   31.0  110.0   44.1  116.6 ^ _50652_/Y (INVx4_ASAP7_75t_L)
     ...
     7   26.5   18.0   50.6  610.4 ^ wire44683/Y (BUFx16f_ASAP7_75t_L)
     1   11.6  149.7  143.8  754.2 ^ _51925_/Y (AO22x1_ASAP7_75t_L)
     ...
                42.7    2.8 1016.9 ^ u_banks.drain_data[50]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                            -191.4   slack (VIOLATED)

Diagnosis: the select of the 16:1 read mux is one register for the whole
array. The fix belongs in the RTL: a copy of the select, decoded one-hot,
registered beside each bank column, so that each copy drives only its own
column's mux legs. It is not made in this run.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1643034        916840           55.80%            18 /  1 / 61509
   M3             2070547       1133000           54.72%             1 / 11 / 8976
   M4             1594658        777424           48.75%             9 /  1 / 19416
   M5             1795504        742049           41.33%             1 /  8 / 4665
   M6             1392308        613498           44.06%             9 /  1 / 7271
   M7             1395366        269820           19.34%             1 /  5 / 595
   Total          9891417       4452631           45.02%            39 / 27 / 102432

   groute: overflow by region and layer (gcell edges over capacity)
   groute: all -             40999
   groute: band -             2099
   groute: channel 2 -          10
   groute: channel 3 -         100
   groute: channel 4 -         162
   groute: channel 5 -          20
   groute: over u_plane1 -   14195
   groute: over u_plane2 -   14041

The band and the column channels carry little overflow. Most of it lies
over ``u_plane1`` and ``u_plane2``, where the top may use only M7 and the
router still assigns demand to the lower layers, and on M2 across the
whole die. The run took 37 minutes. Detailed routing is not started with
this overflow.

Not checked in this run: the clock tree, routing, IR drop, and the top's
SLVT share.
