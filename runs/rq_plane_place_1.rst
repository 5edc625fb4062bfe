rq_plane placement, first full-size run
=======================================

The partition was taken from the first full-size RTL through synthesis,
floorplan, power grid, scan and placement with ``make rq_plane-place``
(ORFS stages 1 to 3, ``NUM_CORES=4``), and then through the clock tree with
``make rq_plane-cts`` to see what the tree does to the margin. Timing comes
from ``make rq_plane-timing`` (OpenSTA with the committed func SDC, one
corner loaded at a time, 5% OCV, ideal clocks before the tree).

Setup
-----

The die is 82.08 x 82.08 um (core 79.92 x 79.92 um). The three register
files stand in a column against the north-east corner, R0, with 2 um halos:
the sequence FIFO on top, the two ingress FIFO macros side by side below it
with an 8 um pin channel between them. Link pins are on the south edge on
M5, the crossbar, request and event pins on the north edge. Scan flops are
swapped in after the floorplan and stitched in two chains (4,076 ``clk``
flops, 179 ``ring_clk`` flops), grouped by clock gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SS setup WNS / TNS
     - SS hold
     - FF hold
     - Utilization
   * - First synthesis
     - 16,439 (4,255 flops, 72 clock gates, 6.3% SLVT)
     -
     -
     -
     - 54.2% at floorplan
   * - Placed
     - 16,937 and 1,151 taps (2.2% SLVT)
     - +96.3 ps / 0
     - +10.9 ps
     - -11.8 ps (before hold repair)
     - 55.5%
   * - Clock tree
     - 19,118
     - +11.4 ps / 0
     - +29.0 ps
     - +1.5 ps
     -

The placed worst register path runs from ``u_match.stale`` to
``u_words.word_full`` through 13 logic levels with fanouts of 15 to 21.
After the tree the worst checks are clock-gate enables: ``u_match.stale``
drives the enables of ``u_words.u_low_gate``, ``u_high_gate`` and
``u_output_gate`` through about 10 levels, and ``wr_ready`` drives
``u_output_gate`` with +26.5 ps. The gates' clock pins arrive about 150 ps
before the launching flops, so routing would take this margin away.

Diagnosis and fix
-----------------

The enables are computed in the same cycle as the data that they gate. The
fix is in the RTL, before the floorplan is frozen: compute the enables a
cycle earlier or from registered terms (run ``rq_plane_place_2``).

Location order alone for the scan chains made the tree insert 3,834 hold
buffers and stop (RSZ-0060); grouping the chain by clock gate left 24 hold
buffers on scan inputs. About 600 of the 1,186 hold buffers of the tree
stage sit on port paths, because every port has a minimum delay of zero
against the mean clock arrival.

Not checked in this run: routing, IR drop of the partition grid, and the
abstract with a built clock tree (the abstract was written from the placed
database with ideal clocks).
