regent_rq clock tree 2: three tree trials on floorplan 2
========================================================

The stock tree of floorplan 2 delays the ungated registers by 17 buffers to
meet the partitions' insertion (``regent_rq floorplan 2``). Three trials on
copies of floorplan 2's placement (build variants ``fp2t``, ``fp2u`` and
``fp2v``, four threads, the partition's views from ``rq_plane route 2``)
asked where the rest of the latency comes from, and a fourth tried a balanced branch to the partitions. Each took the partitions'
clock pins off the ``clk`` net before the tree and fed them afterwards
through chains of ``BUFx12f``, one buffer every 70 um from the west-edge pin
along the band's foot and down to the pin, and then read the latencies with
placement parasitics at SS. The scripts were scratch files; none of this is
in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder's delay buffers
     - Register latency, latest (SS)
   * - Floorplan 2 as built, partitions on the tree
     - 17 on the register tree's root
     - 784.9 ps
   * - Partitions on their own chains (``fp2t``)
     - 44 (8 and 36)
     - 552.6 ps
   * - Same, each clock gate cloned for every group of at most 32
       registers within 40 um, 300 copies (``fp2u``)
     - 74 (8 and 66)
     - 613.4 ps
   * - Partitions on their own chains, macro sinks clustered by 20 within
       50 um (``fp2v``)
     - 39 (8 and 31)
     - 552.1 ps
   * - Partitions on one balanced branch (``fp2w``)
     - 44 (8 and 36)
     - 552.6 ps, partitions' registers 593.2 ps

A fourth trial (``fp2w``) fed the partitions through one balanced branch
instead: a ``BUFx16f`` at the pin, a trunk to x = 170 um along the band's
foot, two arms to x = 52 and 289 um, and a leaf down to each pair of pins,
with no hop over 100 um (ten buffers). The four clock pins then arrived
within 2.5 ps of one another, at 312.7 ps at SS, so the partitions'
registers (280.6 ps inside, from their abstract) came at 593.2 ps against
the top registers' 552.6 ps. The wires of these trials are estimated on M5,
as the flow estimates clock wires.

The chains brought the partitions' clock pins in at 52, 123, 201 and 248 ps
(``u_plane0`` to ``u_plane3``, one to six buffers), so with the partitions'
own 270 ps their registers would be clocked between 322 and 518 ps. Without
the partitions the tree builder still delays the ungated registers: it puts
the 17 clock gates and 20 macro clock buffers on a tree of their own, clusters
them into an H-tree over the die, and delays the register tree to the latest
gated branch (the five output FIFO entries and the drain register, 530
registers each, behind one gate apiece). Cloning the gates made that tree
larger, not shallower, and clustering its sinks more tightly changed little.

The tree therefore needs a trunk of the project's own: a balanced branch
from the west-edge pin to the four partitions, sized to land their registers
at the same time as the top's, and taps over the band that take the
registers and the clock gates together, with the tree builder run only on
the tap nets. That is the next build of the top.
