Slice placement, first run
==========================

The slice RTL as of the queue manager's first full version was synthesized
alone, with the eight banks as hardened blocks read through the abstract and
the slow and fast views that the bank's placed database gave, and taken
through floorplan, power grid, scan swap and placement on four threads. Timing
is at the slow corner with ideal clocks, derates and the setup uncertainty.

.. image:: sbuf_slice_place.png
   :width: 600

The picture has since been drawn again from the tenth run's placement
(:doc:`sbuf_slice_route`), with the row registers in three columns and the
column partly kept free beside each west bank's crowded pins during global
placement.

Synthesis gave 39,415 cells for the top alone: 8,034 flip-flops, 3,681
buffers and 6 clock gates, 5,370 um2, SLVT 15.8%. That is 2.4 times the
estimate of 16,000 cells; without buffers and ties it is 35,732, under the
size check's ceiling of 48,000. The queue manager alone maps to about 18,800
cells before buffering.

The outline is 676.512 x 310.770 um, set from the bank's 150.39 um outline.
The channels as placed are 9.97 um between the top column and the banks, 5.0
um between banks, 9.89 um in the centre and 9.98 um in the east margin. The
top column is 40 um wide and its rows are 43.3% full.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placed cells
     - 43,890, plus 5,384 taps and end caps
   * - SLVT share
     - 11.8%
   * - setup WNS / TNS at SS
     - -22.5 ps / -353 ps over 79 endpoints (-248 ps before repair)
   * - hold at FF
     - -0.4 ps, left for the clock tree stage
   * - scan chains
     - nine of 861 to 866 flip-flops on ``clk``, one of 245 on ``ring_clk``

The worst path runs 28 logic levels from the scheduler's return source
register into a multicast queue's pointer, so it is logic depth in the RTL.
The worst path into a bank is a row launch register to bank 7's
``wbus_in_wr_index[5]``, -14.4 ps: 255 ps in the top, 165 ps for each of three
bank feed-throughs and a setup of 234 ps at that pin.

Two layout faults were found. The bank puts its eastbound bus on M6 and its
westbound bus on M4, and in the mirrored south row the M4 and M6 track grids
cannot both be met (their offsets mirror to different residues), so the
south banks' M4 pins sit 24 nm off the slice's tracks. Putting every bus pin
of the bank on one layer removes it. Synthesis also merged the eight bank
reset registers into one flip-flop. Routing was not tried.
