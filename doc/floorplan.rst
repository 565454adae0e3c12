Gritstone-SBUF floorplan
========================

The slice is a rectangle a little over twice as wide as it is tall. The top
level's logic fills a column at the west end, next to its ports, and the eight
banks stand east of it in two rows of four. The north row is placed as drawn
(R0) and the south row is mirrored about the x axis (MX), so that both rows
turn their south edge, which carries ``clk``, the reset, the scan pins and the
``bank_id`` straps, towards a central channel. Each row's eastbound bus enters
its westmost bank from the column and runs east through the row, and the
westbound bus returns the same way. The clock enters at the northeast corner.

The main sizes follow from the bank's outline, which ``flow/slice/floorplan.tcl``
reads from the bank's abstract, so the slice follows the bank when the bank
changes. The figures below are for the bank of 150.39 um square.

Slice outline
-------------

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
   * - bank
     - 150.39 um
     - 150.39 um
   * - top column
     - 40 um
     - full height
   * - channel between the column and the banks
     - 10 um
     -
   * - channels between banks of a row
     - 5 um
     -
   * - central channel
     -
     - 10 um, 9.9 um as placed
   * - east margin
     - 10 um
     -
   * - slice
     - 676.512 um
     - 310.770 um

The width is the column, the west channel, four banks, three channels between
them and the east margin, rounded down to the placement site (0.054 um). The
height is two banks and the central channel, rounded down to the row height
(0.27 um). The rows of standard cells stop one row short of the north and
south edges, so that the rails there keep their vias inside the die.

The banks are then moved by at most a few tens of nanometres so that their
pins lie on the slice's routing tracks. A north bank moves down and a south
bank moves up, and every bank moves west, so that no channel grows past its
nominal width. As placed, the west channel is 9.97 um, the channels between
banks 5.0 um, the central channel 9.89 um and the east margin 9.98 um.

Banks
-----

Bank ``b`` is in row ``b / 4`` at position ``b mod 4``, position 0 being the
westmost. The script identifies each bank instance by the tie cells on its
``bank_id`` pins, not by its name.

.. list-table::
   :header-rows: 1

   * - banks
     - row
     - orientation
     - lower edge
   * - 0 to 3
     - north
     - R0
     - 160.320 um
   * - 4 to 7
     - south
     - MX
     - 0.042 um

.. list-table::
   :header-rows: 1

   * - position
     - 0
     - 1
     - 2
     - 3
   * - west edge
     - 49.968 um
     - 205.344 um
     - 360.768 um
     - 516.144 um

The bank carries its eastbound bus on M6 and its westbound bus on M4, each
pin of the west edge facing its partner on the east edge at the same height,
and its clock, reset, scan and ``bank_id`` pins on M5. The slice's M6 grid has
an offset of 16 nm and a pitch of 64 nm, so a north bank is on track when its
lower edge is a multiple of 64 nm and a south bank when its lower edge plus
the bank's height is 32 nm above one. The M5 pins only need the x position,
which the mirror leaves alone. The offsets of M4 (12 nm on a 48 nm pitch) and
M6 mirror to different residues, so once the south row is on the M6 grid its
M4 pins lie 40 nm above a track of the north row's M4 grid on its 48 nm
pitch, as the floorplan's log reports. The router finds no access to a bank
pin off its tracks.

The floorplan therefore splits the M4 tracks at the middle of the central
channel. The south half keeps the platform's pitch with its tracks moved by
those 40 nm, the north half keeps the platform's tracks, and the first north
track lies at least one pitch above the last south one. A layer is split
only where every bank pin of that layer in one row misses the grid by the
same amount. A bank with all its bus pins on M6 needs no split.

After that the floorplan checks the centre of every signal pin of every bank
against the slice's tracks of its layer, and stops with the count and the
first pin of each layer that misses.

Top column
----------

The column holds the ingress and egress port registers, the row launch and
capture registers, the queue manager, the scheduler, the allocator and the
ring node. Its rows run from the west edge to 2.5 um short of banks 0 and 4,
so the column and the west channel together offer 14,508 um2 of rows. The
width of 40 um is set by the top's area:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - synthesised top, 39,415 cells with 8,034 flip-flops
     - 5,370 um2
   * - scan flip-flops, 0.073 um2 more than each plain one
     - 586 um2
   * - a buffer at each of about 1,280 ports
     - 93 um2
   * - repair, hold buffers and the clock tree, 24% of the above
     - 1,452 um2
   * - total
     - 7,501 um2

That is about half of the rows. It leaves the placer room to keep the port
and row registers near their pins, and stays clear of the 65% of free area
beyond which legalisation starts to cost slack in ASAP7. A column of 30 um
would be at 65% before any growth beyond the estimate.

The column also turns about 1,280 west-edge pins and 2,514 bus pins on its
east side (650 eastbound and 607 westbound for each row). At 40 um the buses
fan out over the full height of the rows, on M2 to M6.

Routing, not area, binds the column. Every ingress bit reaches the launch
registers of both rows, and the north row's read data runs south to the
egress pins, so about 1,250 wires cross the middle of the column, over half
of its vertical tracks. The row registers are placed beside their bank pins
in three columns, 5, 9 and 13 um from the banks, and the pins keep at least
three M4 tracks apart. With a single register column and the placer's
default pin spacing, the router's first pass left most of its markers beside
the north row's westbound pins and at the south end of the ingress pins.
Columns of 60 and 80 um spread the top's logic so far that its deepest paths
(framing state to the allocator) missed by 390 to 470 ps at placement, so
the column stays at 40 um (runs/sbuf_slice_route.rst).

Channels and margins
--------------------

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - contents
   * - west, between the column and banks 0 and 4
     - 10 um
     - the top's cells nearest the banks, room for repeaters and hold
       buffers where the buses enter and leave the westmost banks, and pin
       access to the banks' west edges
   * - between the banks of a row
     - 5 um
     - the straight bus wires from each bank's east pins to the next bank's
       west pins, and no standard cells
   * - central, between the rows
     - 10 um
     - the clock trunk, the banks' ``clk``, reset, scan and ``bank_id`` pins,
       the tie cells of the straps and the buffers that repair adds. A soft
       blockage keeps the top's logic out.
   * - east margin
     - 10 um
     - the clock entry and the zero ties of the westbound inputs of banks 3
       and 7 (2 x 607 tie cells)

Rows stop 2.5 um short of each bank on every side. In the 5 um channels this
leaves no row at all, which keeps the placer's cells out of them, and in the
10 um channels and the margin it leaves 5 to 7.5 um of rows. Tap cells are
inserted 25 um apart along the rows, and each row ends in one.

Synthesis maps every constant to one tie cell for the whole slice. The
floorplan splits them into one tie for each pin, placed next to the pin, so
the zeros of banks 3 and 7 fall into the east margin and the ``bank_id``
straps into the central channel.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span
     - layer
   * - ``ing_*``
     - west
     - from 20 um above the middle to the north end
     - M4
   * - ``rst_n``, ``test_mode``, ``scan_*``
     - west
     - 20 um either side of the middle
     - M4
   * - ``egr_*``
     - west
     - from 30 um to 20 um below the middle
     - M4
   * - ``ring_*``
     - west
     - from 2 um to 30 um
     - M4
   * - ``clk``
     - north
     - 5 um from the northeast corner
     - M5

The pin placer orders the pins within each span after a first global
placement, so each pin faces the registers it feeds, at least three tracks
(0.144 um) apart. The test pins sit at the
middle of the edge, where the central channel leads to the banks' scan pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
     - role
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - straps over the top's rows
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps over the top's rows, and the banks' supply pins
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - straps over the whole slice, joining the banks' M6 pins
   * - M8
     - horizontal
     - 1.4 um
     - 4.8 um
     - mesh
   * - M9
     - vertical
     - 1.4 um
     - 4.8 um
     - mesh under the bumps

The M8 and M9 straps of the two nets stand 1 um apart, the deck's spacing
beside wires of 1 um or more. M5 and M6 repeat the bank's own straps. They
are cut 2.5 um beside each bank and 2.2 um above and below it, so that the
top rail of the central channel's last row, 2.56 um below the upper banks,
gets its via stacks; above the banks the M7 straps drop onto the bank's M6 supply pins, which
repeat every 5.4 um, so each M7 strap meets every supply pin of its net that
it crosses. The cuts between M6 and M7 are spaced at 78 nm and those between
M8 and M9 at 114 nm, since the generator's default arrays break the deck's
via spacing there.

The slice is fed from a bump array. The VDD bumps sit on a 50 um square grid
and the VSS bumps at the centres of its squares, so the bumps of each rail
are 50 um apart. A bump's pad is 16 um wide and covers two or three M9 straps
of its net. The drop analysis
takes each bump as source points on those straps, at the pad's centre and
6 um either side of it. ``make slice-bumps`` writes the points from the grid
into ``build/sbuf_slice/reports/bumps.toml``, from which they are copied into
``signoff/sbuf_slice.toml``. The slice grid may drop 2% of the supply, and
each bank's grid another 1%.

Bank floorplan
--------------

The bank is square. Its core holds the synthesised cells, the extra width of
the scan flip-flops, one buffer for each port and the seven macros at a
utilisation of 48%, which leaves room for taps, hold buffers at the macro
pins and the growth from the scan netlist to routing. At the bank's present
synthesis that is 2,625 um2 of cells, 244 um2 of scan growth, 184 um2 of port
buffers and 7,491 um2 of macros, for a core of 148.23 um square and an
outline of 150.39 um with a margin of 1.08 um.

.. list-table::
   :header-rows: 1

   * - edge (R0)
     - contents
   * - north
     - the five 256x128 macros in a row, the westmost facing the west
       channel and the other four in pairs whose pin edges face a shared
       channel
   * - west
     - ``wbus_in_*`` on M6 and ``rbus_out_*`` on M4
   * - east
     - ``wbus_out_*`` and ``rbus_in_*``, each at its west partner's height
   * - south
     - ``clk`` at the middle of the edge and the reset, scan and ``bank_id``
       pins on either side of it, on M5, and the two 64x64 register files
       east of the clock pin

The capture and return registers sit in the west part of the bank, below the
macros. Gaps narrower than 10 um between macros, or between a macro and the
core edge, carry placement blockages. The bank's grid has M1 and M2 rails and
M5 and M6 straps at 5.4 um, and its M6 straps are its supply pins. Over
each register file the M5 straps are 1.08 um apart, because its 2 mA would
otherwise reach the M6 straps through one or two 0.12 um M5 straps.

Flow
----

Synthesis is ORFS's, with the bank as a black box. The later stages are the
team's own scripts in ``flow/slice``, each reading the database of the stage
before it.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - result in ``build/sbuf_slice``
   * - ``slice-synth``
     - ``config.mk``
     - ``1_synth.v``
   * - ``slice-floorplan``
     - ``floorplan.tcl``, ``pins.tcl``
     - ``2_1_floorplan.odb``
   * - ``slice-pdn``
     - ``pdn.tcl``
     - ``2_2_pdn.odb``
   * - ``slice-scan``
     - ``scan.tcl``
     - ``2_3_scan.odb``
   * - ``slice-place``
     - ``place.tcl``
     - ``3_place.odb``
   * - ``slice-cts``
     - ``cts.tcl``, ``clock.tcl``
     - ``4_cts.odb``
   * - ``slice-global-route``
     - ``global_route.tcl``
     - ``5_1_global_route.odb``
   * - ``slice-route``
     - ``route.tcl``
     - ``5_2_route.odb``
   * - ``slice-final``
     - ``final.tcl``, ``gds_check.py``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
   * - ``slice-image``
     - ``image.tcl``
     - ``runs/sbuf_slice_place.png``
   * - ``slice-route-image``
     - ``image.py``
     - ``runs/sbuf_slice_route.png``
   * - ``signoff-slice``
     - ``signoff run``
     - ``build/signoff/sbuf_slice``
   * - ``ci-slice-early``
     - ``signoff run --early``
     - ``build/signoff/sbuf_slice.early``

Every stage after synthesis takes four threads, and detailed routing six.
The GDS is streamed from the final DEF with the bank's own GDS merged in as
the cell that the eight bank instances place, and the stage checks that the
merged bank cell holds its layout and is placed eight times.

Scan flip-flops replace the plain ones before placement. After a first
global placement, ten chains are stitched by location: nine for the ``clk``
flip-flops and one for the ``ring_clk`` flip-flops. The ``clk`` flip-flops
are taken one clock branch at a time, a branch being the net on their clock
pins before the tree is built (the free clock or the output of one of the six
clock gates). The branches follow each other from north to south by their
mean position, and each snakes across 5 um strips in whichever direction
keeps the longest link between two branches shortest. The sequence is cut
into nine chains of equal length, so a chain changes branch only where a
branch ends, six times in all. Neighbours on different branches see the skew
between the branches' leaves. Chains stitched in bands from north to south,
which mixed the branches, had 433 shift paths that missed hold at the fast
corner before repair, and this order leaves 36. A synchroniser's first stage
must have its second stage as its only load, so each second stage follows its
own first stage in the chain and no chain is cut between the two.
``make own-sync-chains`` checks this on the stitched database. The banks'
chains run inside the banks, and their ends reach the slice's ports through
the RTL.

Placement
---------

The figures of the present placement, at the slow corner with ideal clocks,
are below. Hold is repaired once the clock tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, placed
     - 43,890, and 5,384 taps and end caps
   * - SLVT share, synthesised and placed
     - 15.8% and 11.8%
   * - cells and taps west of the banks
     - 6,286 um2 in 14,508 um2 of rows (43.3%)
   * - setup, worst and total negative slack
     - -22.5 ps and -353 ps, over 79 endpoints
   * - scan chains
     - nine of 861 to 866 flip-flops on ``clk``, one of 245 on ``ring_clk``
