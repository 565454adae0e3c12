Slice routing, first runs
=========================

The slice's first clock tree (on run H's bank views, with the RTL before the
scheduler change) was taken through global and detailed routing on six
threads. Global routing ended with no overflow after eight extra passes, with
M2 held back by 25%, M4 and M6 by 15% and the vertical layers by 10%, at
-104.2 ps of setup and +5.2 ps of hold after repair. Detailed routing did not
converge:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 43,727
     - 23 min 46 s
   * - 1
     - 26,844
     - 30 min 2 s
   * - 2, at 40%
     - 26,276
     - stopped

A repeat of the first pass wrote its markers. Of 36,024 markers in its report,
27,308 lie in the top column and 8,472 in the channel west of the banks, and
244 anywhere else. Two spots hold a third of them:

- the west edge from 180 to 200 um, at the south end of the ingress pins,
  4,420 markers. The pin placer had packed the pins two tracks apart next to
  the ingress register and its hold buffers;
- 35 to 45 um from the west edge and 160 to 190 um up, beside the north row's
  westbound M4 pins, about 5,400 markers. The north row's 607 capture
  registers stood there in one column.

Wider columns
-------------

Two trials widened the column, with the same RTL and run L's views, to see
whether the crossing traffic was the cause. Both spread the top's logic so far
that its deepest paths failed at placement, and the wider one did not route
better either.

.. list-table::
   :header-rows: 1

   * - column
     - placed setup WNS (ps)
     - placed setup TNS (ps)
     - first detailed routing pass
   * - 40 um, run H's views
     - -128.7
     - not kept
     - 30,371 violations at 70%, 43,727 at the end
   * - 60 um
     - -467.8
     - -824,550
     - not run (global routing: no overflow after 25 extra passes)
   * - 80 um, routability-driven placement
     - -386.5
     - -565,392
     - 43,174 violations at 70%, stopped

The worst path at 60 and 80 um runs from the framing state to the
allocator's reserved counts through about 30 cells, which the placer laid
back and forth across the column in hops of 25 to 60 um.

The column therefore stays at 40 um, and the next run spreads the two spots:
the pins keep three M4 tracks apart, the row registers take turns among three
columns 5, 9 and 13 um from the banks, and global placement is
routability-driven. The clock tree gives each clock gate its own tap, since
on the shared tap the ingress gate's branch arrived about 80 ps after the
column's mean, and hold repair put some 4,300 buffers on the ingress inputs
at the same south end of the ingress pins.

Second run
----------

The second run has the scheduler change in the RTL, run L's bank views and
every change above, on six threads up to global route and eight in detailed
routing.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - -1.13 ps setup, -1.23 ps in all, ideal clocks; 43,232 cells and 5,395
       taps and end caps; the column's rows 43.3% full
   * - clock tree, before repair
     - -87.3 ps setup, -72.7 ps hold; each gate's branch within 10 ps of the
       column's mean at SS; insertion 580.0 ps and skew 96.8 ps over both
       levels at SS (88.4 ps at FF)
   * - clock tree, after repair (43 minutes)
     - -62.9 ps setup (the bank reset register to the far banks' ``rst_n``),
       +7.2 ps hold with 3,942 hold buffers, about 3,500 of them on the
       ingress inputs
   * - global route (21 minutes)
     - no overflow after four extra passes (three minutes); -2.65 ps setup and
       +5.0 ps hold before repair, -23.2 ps and +8.8 ps after it

The scan chains now follow the clock branches: six of the nine core chains
change branch once, and the shift paths that missed hold before repair fell
from 433 to 36 on a trial of the same order. The reset paths to the far
banks read -63 ps on placement estimates and -2.65 ps once the long nets lay
on M6 and M7 in global routing.

Detailed routing converged where the first run had not:

.. list-table::
   :header-rows: 1

   * - pass
     - first run
     - second run
   * - 0
     - 43,727
     - 23,572
   * - 1
     - 26,844
     - 6,798
   * - 2
     - 26,276 at 40%, stopped
     - 6,614
   * - 3
     -
     - 1,682
   * - 4
     -
     - 1,103
   * - 5
     -
     - 861
   * - 6
     -
     - 698
   * - 7
     -
     - 582
   * - 8
     -
     - 525
   * - 9
     -
     - 347
   * - 10, 11
     -
     - 163, 56
   * - 12 to 14
     -
     - 45, 45, 16
   * - 15 to 20
     -
     - 1 in each

Passes 0 to 11 took 4 to 25 minutes each on eight threads, and from pass 15
each of about two minutes left the same marker: M4 spacing between a VDD via
stack of the column's grid, at 38.24 um and 198.70 um, and
``g_row[0].g_bank[0].east_in[239]``. The earlier markers of passes 10 to 14
lay in the same place, 30 to 45 um from the west edge and 160 to 200 um up,
where the row registers' columns meet the grid's M2 to M5 via stacks every
5.4 um. The router runs 64 passes unless it reaches none.

The route stage now stops the router after 25 passes and, if markers are
left, removes the wires of their nets and routes them once more from their
guides. That form of the stage has not run yet.

Third run: the reset register for each bank
-------------------------------------------

The third run has the RTL with a kept reset register for each bank and the
hold repair that may use the HB delay cells. The build folder was empty, so
the bank was rebuilt at the same time, and the slice was started on views
written from the bank's clock-tree database (``make ... BANK_VIEW_SOURCE=cts``)
rather than from its routed one, so that it could begin while the bank
was routed. Those views
put the bank's flip-flops 21 ps later on average than its routed layout does
at SS (mean 190.5 ps against 169.1 ps from the clock pin, latest 268.1 ps
against 204.9 ps; ``clock_arrival_slow.txt`` of each), so the slice's trunk
is balanced to a bank about 20 ps slower than the one it holds. The abstract
differs from the routed bank's only in its obstruction rectangles.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 40,337 cells, 8,059 flip-flops, SLVT 17.0% (the RTL before the reset
       change: 40,142, 8,052 and 18.5%)
   * - placement (1,211 s on eight threads)
     - -164.67 ps setup, -72,107 ps in all, ideal clocks; 44,528 cells and
       5,395 taps and end caps
   * - clock tree (6,529 s)
     - before repair -179.88 ps setup and -83.11 ps hold; insertion at most
       649.5 ps and skew 162.2 ps over both levels at SS, by the stage's
       report on the clock-tree views; after repair -166.56 ps setup
       (``g_row[1].u_launch.east_ln_valid``) and +5.88 ps hold, with 1,414
       hold buffers and 625 cells resized
   * - global route (3,970 s)
     - no overflow; -46.29 ps setup before repair, -19.8 ps (total
       -578.4 ps) and +6.9 ps hold after it, with 35 hold buffers

The placement lost 163 ps against the second run's. A placement of the RTL
before the reset change (commit c293dd4), on the same bank views and flow,
read -0.71 ps and -0.82 ps in all. Both global placements diverged once and
went back to a snapshot (``GPL-0324``); their routability passes then added
11.21% of cell area in the earlier netlist and 25.72% in this one, which
spread the queue manager further from the row registers' columns. The worst
path runs from ``g_row[1].u_capture.np_valid`` through the queue manager to
``g_row[1].u_launch.east_ln_valid`` with 82 to 91 ps in each of three long
wires. Global routing, with the long nets on the upper layers, read that
path far better than the placement estimate did, as in the second run.
The routability inflation was left to the placer's defaults in
``flow/slice/place.tcl`` in this run; the next form of the placement drops
the routability passes (below).

Detailed routing of the third run, on eleven threads beside the bank's
repair and sign-off runs, left 27,579 violations after its first pass (38
minutes from the start of the stage) and 11,708 after its second (54
minutes more), against 23,572 and 6,798 in the second run. It was still
routing when this landing was made, which ends it, so the marker repair has
still not run and the third run has no routed database.

Detailed routing restarted
--------------------------
The third run's detailed routing was started again from its global-route
database (commit bfcaeea, same stage scripts, eleven threads, on a machine
shared with the bank's runs). Its passes repeated the first attempt's
counts and then went on:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 27,579
     - 26.8
   * - 1
     - 11,708
     - 29.8
   * - 2
     - 11,304
     - 19.5
   * - 3
     - 7,187
     - 18.3
   * - 4
     - 6,446
     - 16.0
   * - 5
     - 6,035
     - about 15

Every marker of the fifth pass's report lies in one box, 20 to 60 um in x
and 160 to 220 um in y: the 30 um of the column west of the north-west bank
(whose west edge is at 49.97 um) and 10 um inside its edge. That bank's west
edge carries about 140 connected pins in each 10 um from 160 to 220 um and
about 44 further north (the south-west bank mirrors it, 90 to 150 um). The
placement put 6,365 cells there, 1,335 of them flip-flops, with 10 um tiles
at 77% to 83% of cell area (``x`` 30 to 40 um, ``y`` 180 to 210 um), against
about 60% in the column's other crowded tiles. The row registers
are moved there, beside their bank pins, in three columns 5, 9 and 13 um
from the banks at their pins' heights. End-of-line spacing (``eolKeepOut``, ``EOL``) and
shorts on M1 to M5 made up most of the fourth pass's table. With about 15
minutes a pass and 6% to 10% fewer markers a pass, the router's 25 passes
could not end in this session, so the run was stopped after its sixth pass
(2 h 18 min from the start of the stage). The third run has no routed
database.

Placement trials
----------------
Four trials of ``flow/slice/place.tcl`` followed, each on the current
netlist and run N's bank views at four threads (``runs/runs.rst``), each
read with a count of signal pins and cell area in 10 um tiles and in the
box above (``scripts/pin_density.tcl``; the trials were counted by the same
code before it was committed, and their databases have since been
overwritten, while the third and fourth runs' counts were repeated with the
script):

- a (commit 03c386b): the second global placement without its routability
  passes. +0.28 ps and no negative slack with ideal clocks, 42,667 cells,
  SLVT 11.6%, 1.18% of placement area added against 25.72%; but the box
  held 26,758 signal pins and 1,102 um2 of cells (third run: 21,507 and
  942 um2), with five tiles at 78% to 82%. Its clock tree, on run N's
  routed bank views, reported insertion at most 665.7 ps and skew 149.5 ps
  over both levels at SS (placement parasitics, before repair); the stage
  was stopped in its repair once the crowded box was found.
- b: as a, with the row registers over five columns 5 to 21 um from the
  banks and their heights stretched by a third about the middle of their
  bank's pins, clamped to the bank's edge. +0.10 ps, but the clamp piled
  registers at the north-west bank's lower corner (tiles at 95% and 98%),
  and the box kept 26,648 pins. Not kept.
- c: as a, with the 23 um of the column beside the banks kept for the row
  registers by a soft blockage. Global placement did not converge (overflow
  held at about 0.69 while its penalty grew past 1e28): the column's other
  cells no longer fitted at a density of 0.6. Stopped, not kept.
- d (commit 97a3dde): as a, with a partial blockage of 20%, 25 um deep,
  over each west bank's crowded stretch of edge (160 to 220 um and 90 to
  150 um) during global placement, removed before the registers move in.
  The box held 13,144 pins and 638 um2 of cells; the densest tiles of the
  column are 74% to 78%, above the stretch; -24.85 ps (TNS -508.51 ps) with
  ideal clocks, the worst paths row launch registers, 44,469 cells, SLVT
  12.2%.

The fourth run starts from synthesis with trial d's scripts (commit
97a3dde) on run P's bank views, every stage on six threads. Its placement
(1,057 s) read -33.23 ps (``g_row[1].u_launch.east_wr_index[1]``) and
-1,593.69 ps in all with ideal clocks, 44,462 cells plus 5,395 taps and end
caps, SLVT 12.0%, 187,838 um2 with the banks; the box above held 13,099
signal pins and 639 um2 of cells, and the ten 10 um tiles with the most
signal pins held 55% to 78% of cell area. Its clock-tree stage reported,
before repair, insertion at most 687.2 ps and skew 138.4 ps over both
levels at SS (``4_cts_clock.txt``): the top's registers 548.8 to 677.4 ps,
the banks' clock pins 467.7 to 473.5 ps and their registers 588.6 to
687.2 ps. In the third run the top's registers spanned 530.1 to 571.1 ps,
so the top's own tree spreads three times as far on this placement. The
stage was still repairing at that landing, which ended it.
Whether this placement routes is judged only by the detailed router, which
has not run on any of these trials. ``runs/sbuf_slice_place.png`` is drawn
from it (``make slice-image``).

Fourth run: reset register taps
-------------------------------

The spread of the fourth run's tree came with the bank reset registers. The
placer puts each beside its bank's ``rst_n`` pin in the central channel, up
to 540 um east of the column, and as sinks of the column's tap they made the
tree builder span the channel. They arrived at 548.8 to 649.6 ps, and the
column's own flip-flops at 571.4 to 677.4 ps, latest at the column's north
and south ends, 150 um from the tap (read on a repeat of the stage's tree,
without its repair). The third run's placement also had them in the
channel, where its tree spread the top's registers over 41.0 ps. The tree
stage now gives the reset registers of each pair of banks a tap of their
own beside the pair's bank tap, balanced to the column's mean with nine or
ten delay buffers (commit 8eaee75). Two trials of the tree alone, on two
threads with the stage's script stopped before its repair, came first: the
reset register taps with the column's registers on one tap at their centre
read 532.4 to 566.9 ps for the top's registers and -55.50 ps of setup; with
the column's registers split into four bands by height, each on a tap of its
own, 542.1 to 578.1 ps and -61.65 ps, with the same insertion and skew over
both levels. The bands were dropped, and the column keeps its one tap at the
end of the trunk. The fourth run's tree stage was started again on the same
placement with the reset register taps, on six threads (5,022 s):

.. list-table::
   :header-rows: 1

   * - SS, stage report before repair
     - one tap for the column
     - reset register taps
   * - top registers
     - 548.8 to 677.4 ps
     - 524.6 to 560.9 ps
   * - banks' clock pins
     - 467.7 to 473.5 ps
     - 362.7 to 368.6 ps
   * - banks' registers
     - 588.6 to 687.2 ps
     - 483.6 to 582.3 ps
   * - insertion, both levels
     - 687.2 ps
     - 582.3 ps
   * - skew, both levels
     - 138.4 ps
     - 98.7 ps (89.1 ps at FF)
   * - setup WNS, TNS
     - -117.99 ps, -66,347.9 ps
     - -57.86 ps, -26,173.7 ps
   * - hold WNS
     - -100.93 ps
     - -91.16 ps

The bank taps now need no delay buffers: the banks' own spread of 93 ps past
their clock pins, from their views, is most of the skew that remains. After
repair the stage read -51.9 ps of setup (``g_row[1].u_launch.east_wr_index[1]``,
TNS -9,813.7 ps) and +7.1 ps of hold, with 1,448 hold buffers and 545 cells
resized.

The project's checks ran on that database, the slice's wires estimated from
placement (clock wires on M5, as in the stages, commit cedda41) and each
bank's from its routed SPEF:

- ``make own-clock-tree``: PASS, insertion 581.5 ps, skew 93.4 ps over both
  levels at SS, the top's registers 521.4 to 558.8 ps and the banks' 488.0
  to 581.5 ps. With the platform's clock wire of 51 ohm/um the same check
  read 743.4 ps and 136.5 ps.
- ``make own-flat-timing``: functional mode -51.9 ps setup at SS (TNS
  -11,007.9 ps, 750 endpoints) and +3.5 ps hold at FF (at SRAM write-data
  inputs inside the banks); shift mode +583.0 ps setup and -51.3 ps hold,
  from ``rst_n`` to the core reset synchronizer's first stage, with
  ``ring_rst_n`` to the ring's at -4.8 ps. The flow's functional SDC makes
  both reset pins asynchronous with no hold check, while shift mode drives
  them from the mean clock arrival, so the flow never repaired them. Hold
  repair now takes them as shift mode does (commit f5149bf); the fourth run
  was made before that change.
- ``make own-bus-plan`` (``doc/bus_plan.rst`` written from those sessions):
  FAIL, 8 negative segment slacks, every segment of both eastbound buses, at
  -27.7 ps in row 0 and -38.8 ps in row 1, on paths from the launch
  registers into the banks.

Global routing of the fourth run (3,186 s on six threads) ended with no
overflow after four extra passes, at 22.4% of the layers' resources. Setup
read -21.11 ps (TNS -439.2 ps) before repair and -23.3 ps (TNS -1,230.3 ps,
``u_queue_manager.g_multicast[0].u_queue.queue_pointer[10]``) after it, with
hold at +7.3 ps and 29 hold buffers. On the routed estimate the stage's clock
report reads insertion 549.5 ps and skew 97.3 ps over both levels at SS
(87.8 ps at FF), the top's registers 481.6 to 512.4 ps.

Fourth run: detailed routing and final
--------------------------------------

Detailed routing of the fourth run converged, on fourteen threads, in
5,195 s for the stage (pin access 4 minutes, the router's passes 1 h 20 min):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 21,738
     - 20.7
   * - 1
     - 5,533
     - 22.8
   * - 2
     - 5,151
     - 14.2
   * - 3
     - 334
     - 7.3
   * - 4
     - 151
     - 2.2
   * - 5
     - 40
     - 1.5
   * - 6, 7
     - 34, 34
     - 3.2, 2.7
   * - 8
     - 0
     - 5.5

The route stage found no marker after the router's passes, so its marker
repair did not run, and no antenna violation. The third run's placement,
without the blockages, had kept 6,035 markers after six passes in the
crowded box beside the north-west bank. The final stage (fill, extraction,
netlist) and the GDS followed; ``6_final_gds.txt`` finds the eight bank
placements and the bank's layout below them, with the SRAM cells empty.
``runs/sbuf_slice_route.png`` is drawn from the final layout
(``make slice-route-image``).

.. list-table::
   :header-rows: 1

   * - final stage report, extracted parasitics
     - result
   * - setup at SS
     - -98.8 ps (``u_queue_manager.g_multicast[3].u_queue.queue_pointer[20]``),
       TNS -90,650.5 ps
   * - hold at FF
     - +5.7 ps
   * - clock, both levels, SS
     - insertion 535.2 ps, skew 96.6 ps
   * - design area
     - 188,128 um2, macros included

Setup lost 75 ps from the global-route estimate (-23.3 ps) to the extracted
layout, on the queue manager's multicast pointers and the row launch
registers, and no repair stage follows detailed routing in the slice's
flow. ``make own-clock-tree`` on the final netlist and SPEF, with the banks'
routed SPEF, passes: insertion 536.5 ps and skew 91.8 ps over both levels at
SS, the top's registers 464.7 to 502.7 ps and the banks' 444.7 to 536.5 ps.

Fourth run: first sign-off
--------------------------

``signoff run signoff/sbuf_slice.toml -j 8`` ran on the fourth run's final
database and GDS, with run P's bank views, from the fourth run's scripts
(commit cedda41's slice flow). It had not ended at this landing, which ends
it, so it gave no verdict:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - PASS, 2 of 2
   * - size, placement, structure, design
     - PASS (2, 4, 6 and 14 items)
   * - crossings
     - FAIL, 3 of 6: entries that matched nothing (below)
   * - equiv
     - PASS, 6 of 6, compared with ``scan_en`` at 0
   * - grid
     - PASS, 7 of 7
   * - bench, coverage, mutants
     - PASS (16, 3 and 2 items)
   * - parasitics, corners, macros
     - PASS (3, 11 and 7 items)
   * - electrical
     - FAIL, 7 of 13: slew at every corner in both modes
   * - slack
     - FAIL, 26 of 30: setup in functional mode at SS, hold in shift mode at SS, TT and FF
   * - gatesim
     - PASS, 24 of 24
   * - power
     - PASS, 4 of 4, the banks by their Liberty views
   * - ir
     - PASS, 2 of 2
   * - lvs
     - PASS, 7 of 7
   * - routing
     - PASS, 5 of 5, after 3,354 s
   * - rtl, clocks, sdc, constrained, exceptions, drc, levels, goals, faults, record
     - not finished: at this landing, which ends the run, DRC was still in its tiles and two timing sessions still open

The crossings check failed on its configuration. Synthesis merges the ring
crossing's ``core_up`` register into ``bank_rst_n[0]`` (both take the core
reset one cycle late), so the synchroniser entry that named ``core_up``
matched nothing and that crossing came out unlisted. The status select from
the ring into ``status_data`` was missing from the qualified entry (64
crossings), and the shift-mode reset entry matched nothing, since sign-off
does not search shift mode. With the entries of commit fab0760,
``signoff run --only crossings`` passes on the same layout (5 of 5).

The slack check misses setup at SS by 98.8 ps
(``u_queue_manager.u_scheduler.candidate[10]`` to
``u_queue_manager.g_multicast[3].u_queue.queue_pointer[20]``, 2,039 of
21,358 endpoints) and shift-mode hold by 32.3 to 36.9 ps from ``rst_n`` to
the core reset synchronizer's first stage, which the flat timing had shown
on the clock-tree database. The electrical check finds 816 pins over the
SDC's 320 ps slew limit at SS, 11 at TT and FF (worst 485 ps). Setup, hold
and slew need a repair stage after detailed routing, which the slice's flow
does not have yet; the shift-mode hold is repaired in the tree and
global-route stages from commit f5149bf on.

The project's checks on the routed slice:

- ``make own-clock-tree``: PASS, 536.5 ps and 91.8 ps (above).
- ``make own-flat-timing``: functional setup -98.8 ps at SS (TNS
  -91,212.6 ps, 2,085 endpoints), hold +3.4 ps at FF; shift setup
  +576.7 ps, hold -33.6 ps at FF (``rst_n``). Across the bank boundary the
  worst setup path is -10.8 ps, from ``g_row[0].u_launch.east_ln_bank[2]``
  to ``link_entry[0]`` in the south row's last bank.
- ``make own-bus-plan``: FAIL, every eastbound segment negative, -5.0 ps in
  row 0 and -10.8 ps in row 1; the bus wires between banks run on M6, and
  from the launch registers to the first bank mostly on M4, M2 and M6.
- ``make check-vt-slice``: PASS, SLVT 13.15% of 46,457 top cells.
- ``make check-scan-slice``: PASS, 42 chains shift their full length (8,059
  scan flip-flops at the top and 26,752 in the banks), and the bank's 4
  chains alone.


Sixth run: committed bank views, stage times
--------------------------------------------
The sixth run is the first on the bank's committed views
(``views/sbuf_bank``, commit 19cc01e), on a machine about 2.2 times slower
than the fifth run's, with the stage scripts of 19cc01e: those of the fifth
run, with elapsed time and slack printed between each stage's steps. Its
placement and clock tree repeat the fifth run's figures to the last digit.

.. list-table::
   :header-rows: 1

   * - step (``elapsed:`` lines of each stage's log)
     - seconds
     - setup at SS after it
   * - placement: first global placement
     - 62
     -
   * - placement: timing-driven global placement
     - 551
     -
   * - placement: port buffers, first repair, setup repair
     - 363
     - -16.3 ps (stage report -16.86 ps, TNS -343.5 ps)
   * - clock tree: trunk and trees
     - 52
     -
   * - clock tree: balance of the taps
     - 203
     -
   * - clock tree: ``repair_design``
     - 158
     - -58.8 ps, TNS -19,522.7 ps
   * - clock tree: ``repair_timing -setup -repair_tns 10 -max_passes 5``
     - 3,824
     - -50.7 ps, TNS -12,674.7 ps
   * - clock tree: hold repair (879 endpoints, 1,461 buffers)
     - 798
     - -50.7 ps; hold +10.0 ps
   * - clock tree stage, total
     - 5,181
     - -48.5 ps, TNS -10,613.8 ps, hold +5.4 ps
   * - global route: pin access and routing
     - 1,006
     -
   * - global route: ``repair_design`` (44 buffers)
     - 212
     - -17.6 ps, TNS -857.0 ps
   * - global route: ``repair_timing -setup -repair_tns 10 -max_passes 5``
     - 1,323
     - -6.9 ps, TNS -11.7 ps
   * - global route: hold repair (30 buffers)
     - 226
     - -6.9 ps; hold +10.0 ps
   * - global route: legalisation and incremental global route
     - 528
     -
   * - global route stage, total
     - 3,371
     - -31.5 ps, TNS -2,069.3 ps, hold +6.3 ps

Global routing ended with setup 24.6 ps worse than its repair had left it,
after the repaired cells were legalised and their nets routed again: the
worst paths are again the queue manager's pointers
(``u_queue_manager.g_multicast[0].u_queue.queue_pointer[16]``, -31.5 ps, and
unicast tail pointers at -25 ps). The fourth run had lost 2.2 ps over the
same steps. Detailed routing of the sixth run was started on fourteen
threads with the scripts of commit 35d5bc6: its first pass left 22,013
violations after 21.3 minutes (pin access and track assignment about 8
minutes before it), against the fourth run's 21,738 in 20.7 minutes, so
detailed routing on fourteen threads ran about as fast on this machine as
on the fourth run's. The landing of this session, made at six hours, ended
it before it converged (its log, written in blocks, showed the first pass
as the last); the sixth run has no routed database.

Setup repair in the tree stage worked on 105 of 1,050 failing endpoints in
375 iterations, passing through -66.6 ps before it ended at -50.7 ps: three
quarters of the stage's time for 8 ps. A probe on the stage's database
(four threads, scratch session) timed the slack update after one flavour
swap: 35 to 40 s for a NAND2 whose cone reaches much of the design, under
0.1 s for a gate that drives a flip-flop's D pin, 65 s for the first full
update; holding ``scan_en`` at 0 or dropping the clock-to-clock exceptions
left these times unchanged, and one thread in place of three made them
about 1.5 times longer. Each move of setup repair on the critical paths
through the queue manager thus costs about a full timing update, and its
time follows the number of iterations.

The project's checks on the sixth run's clock-tree database (slice wires
estimated from placement, the banks from their routed SPEF):

- ``make own-clock-tree``: PASS, insertion 581.1 ps and skew 92.4 ps over
  both levels at SS.
- ``make own-flat-timing``: functional setup -48.5 ps at SS (TNS
  -11,384.3 ps, 664 endpoints), hold +3.5 ps at FF; shift setup +564.5 ps,
  hold +5.4 ps at FF. Shift-mode hold from ``rst_n``, -33.6 ps on the fourth
  run's routed layout, is met on this database, whose tree and repair have
  the hold repair of the reset pins (commit f5149bf).

From commit 76d1905 on, the tree stage repairs slew and hold only, and
leaves setup to the global-route stage: in this run the tree stage's setup
repair took 3,824 s for 8 ps on placement estimates that read some 30 ps
worse than global routing's. The change is to be judged at the next run's
global route against this run's -17.6 ps before repair and -31.5 ps at the
end of the stage; the sixth run itself was made before it.


Sixth run: detailed routing, repair after routing and final
------------------------------------------------------------
The sixth run's global-route database (tree stage with setup repair, as in
commit 35d5bc6) was routed in a later session, on fourteen threads, with
the tree stage of 35d5bc6 restored in the flow so that the database's
stamps held; the tree-only variant of 76d1905 was run beside it as a trial
(below). Detailed routing converged in 4,674 s with no marker after the
router's passes and no antenna violation (``route.log``):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - 0 (18.6 minutes)
     - 22,013
   * - 1
     - 4,613
   * - 2
     - 4,819
   * - 3
     - 285
   * - 4, 5
     - 61, 39
   * - 6, 7
     - 33, 33
   * - 8
     - 0

Before it ran, a copy of the repair stage's script was run on the global-route
database in a scratch folder, up to its incremental global route and with
no detailed route: with placement estimates it stopped at ``repair_design``
(``EST-0104``, inconsistent parasitics state, which the stage's own reading
of a SPEF does not meet); with no parasitics and setup repair left out it
ran to its end (519 hold buffers, 1,038 nets to route again). That tried
the script's steps, not its figures.

The repair stage after routing (``make slice-eco``, the scripts of commit
54d4510 before its change to the detailed route) ran on the
routed database; its extraction took 58 s. Its ``elapsed:`` lines:

.. list-table::
   :header-rows: 1

   * - step
     - seconds from the stage's start
     - setup at SS after it
   * - extracted timing (``5_3_eco_extracted``)
     - 156
     - -128.6 ps, TNS -107,829.7 ps; hold +5.3 ps at FF
   * - SLVT swaps (2,634 cells, SLVT 19.05% of 46,427 top cells)
     - 245
     - -120.7 ps, TNS -65,372.7 ps
   * - ``repair_design`` (304 slew violations: 45 cells resized, 429 buffers)
     - 267
     - -120.7 ps
   * - ``repair_timing -setup -repair_tns 10 -max_passes 5`` (132 of 1,320
       failing endpoints; 311 cells resized, 193 pin swaps, 9 clones)
     - 1,785
     - -94.7 ps, TNS -28,129.5 ps, 956 failing endpoints
   * - hold repair (31 endpoints, 31 buffers)
     - 1,872
     - -94.7 ps; hold +10.0 ps
   * - legalisation (612 cells new or resized, 1,034 nets without wires)
       and incremental global route
     - 2,827
     -

Its detailed routing then kept every untouched net's wires, and its
passes read 65,386, 15,764, 11,923 and 9,543 violations, against 22,013,
4,613, 4,819 and 285 on the empty layout, after some 100 minutes; it was
stopped there, so the repair stage wrote no database. The stage now
removes every signal and clock net's wires once the incremental global
route has made the guides, so that its detailed route starts as the route
stage's did; that has not run yet.

The final stage was made from the routed database as it stands
(``make slice-final SLICE_FINAL_FROM=route``, 296 s): its report reads
setup -128.6 ps at SS (TNS -107,829.7 ps), hold +5.3 ps at FF, equal to
the repair stage's reading before any change. ``6_final_gds.txt`` finds the
eight bank placements, and ``runs/sbuf_slice_route.png`` is drawn from this
final layout.

The worst extracted path runs from ``g_row[1].u_capture.np_valid`` through
the scheduler's grant into
``u_queue_manager.g_multicast[2].u_queue.queue_pointer[17]``, 26 cells deep;
the queue manager's unicast and multicast pointers hold the first hundreds
of endpoints. Between two points that the worst path to
``u_queue_manager.g_multicast[0].u_queue.queue_pointer[16]`` passes in both
the sixth run's global-route report and the extracted report (the output of
``_38209_`` and the register's D pin, through partly different cells in
between), the data took 612.6 ps on the global-route estimate and 682.7 ps
extracted; the clock arrivals differ by about 10 ps. Load on the long nets is higher
extracted, for example 24.4 fF against 15.4 fF on ``_42794_`` and 15.4 fF
against 10.2 fF on ``_40563_``, with slews up by half.

A probe (scratch session, four threads) routed the sixth run's
global-route database again and compared each net's wire capacitance at SS
on that estimate with the routed SPEF: 118,098 fF against 127,547 fF in
all (1.08 times), but 1.17 times for nets of 5 to 10 fF, 1.27 for 10 to
20 fF and 1.20 for 20 to 50 fF, while nets under 2 fF read 0.66 to 0.84
times. On that estimate setup read -11.6 ps (TNS -47.0 ps), on the SPEF
-128.6 ps. The global-route estimate is thus optimistic on the long nets
that the queue manager's paths use, by more than their 8 ps to 30 ps of
repair at global route can absorb: repair before routing works on figures
some 100 ps better than the layout gives.

Trial of the tree-only repair (commit 76d1905)
----------------------------------------------
The tree stage of commit 76d1905 (slew and hold repair only) was run on the
same placement (redone on six threads in a trial build folder, 1,203 s,
its report equal to the sixth run's) through global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - tree stage with setup repair (sixth run)
     - tree stage without it (trial)
   * - clock tree, seconds
     - 5,181
     - 1,566
   * - clock tree, setup at its end
     - -48.5 ps
     - -58.8 ps
   * - global route, before its repair
     - -17.6 ps, TNS -857.0 ps
     - -48.3 ps, TNS -3,834.6 ps
   * - global route, its setup repair
     - 1,323 s, to -6.9 ps
     - 2,878 s, to -4.7 ps
   * - global route, seconds
     - 3,371
     - 5,054
   * - global route, at its end
     - -31.5 ps, TNS -2,069.3 ps, hold +6.3 ps
     - -29.7 ps, TNS -4,345.2 ps, hold +8.4 ps

The trial saved 1,931 s over both stages for a like worst slack and twice
the total. The flow keeps the tree stage with setup repair, with which the
routed database was made.

Sixth run: sign-off
-------------------
``signoff run signoff/sbuf_slice.toml -j 14 --out build/signoff/sbuf_slice``
(sign-off 1.6d) on the sixth run's final database and GDS took 4,627 s to
its last check and ended ``SIGNOFF FAIL sbuf_slice (not signed off): 24
passed; failed: rtl, ir, slack, record; open: electrical, levels; not
applicable: frozen, antenna, rebuilt, faults``, with ``die_area_um2=2.1067e+05
power_mw=522.23 setup_slack_ns=-0.12858 hold_slack_ns=0.005311``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, equiv, bench, grid, gatesim
     - PASS
   * - crossings
     - PASS, 5 of 5 (the fourth run had failed it on its configuration)
   * - parasitics, corners, coverage, macros, mutants
     - PASS
   * - power
     - PASS, 4 of 4; each bank counted at the 61.82 mW of its own run
   * - lvs
     - PASS, 7 of 7 (metal and vias traced to the cells' pins; the banks not checked inside)
   * - routing
     - PASS, 5 of 5
   * - exceptions, clocks, constrained, sdc, goals
     - PASS
   * - drc
     - PASS, 3 of 3, on 436 of the die's 2,176 windows as the check draws
       them; 436,610 markers in 18 rules that stock blocks break too are
       not judged
   * - electrical
     - OPEN, 7 of 13: 949 pins over the 320 ps slew limit at SS, 90 at TT,
       86 at FF, in both modes (worst 484.9 ps at SS)
   * - slack
     - FAIL, 29 of 31: functional setup at SS -128.58 ps (2,152 of 21,358
       endpoints, 107.9 ns in all), open; and the pending row for shift-mode
       hold, which nothing fails under any more (removed since)
   * - ir
     - FAIL, 0 of 2: 2.9676% on VDD (20.8 mV at ``g_row[0].g_bank[2].u_bank``),
       2.4741% on VSS (17.3 mV at ``g_row[1].g_bank[3].u_bank``), against 2%
   * - rtl
     - FAIL, 3 of 6: 2 of 632 outputs (``egr_port[0]``, ``egr_port[1]``),
       1,694 of 7,853 registers' next states and 55 of 10,152 bank inputs
       differ from the RTL; 631 RTL registers and 212 netlist registers have
       no partner
   * - levels
     - OPEN: the bank's own whole run is OPEN (its mutants)
   * - record
     - ERROR: ``runs/signoff.csv`` has no row for the slice, since no whole
       run of it has been made with ``--record``

The ``rtl`` misses were not read further in this session. The check
compares by proof and then over random cycles where the proof is
incomplete, and ``equiv`` proves the final netlist equal to the
synthesised one, while the bench passes on both netlists (``gatesim``), so
the misses lie between the RTL and synthesis, or in the matching of the
631 RTL registers without a partner; which of these holds is open. Its
list of points (``rtl/points.txt``) holds 2 differing outputs, 50
differing registers, 1,644 unmatched registers, 1,000 undecided registers,
55 unmatched bank inputs and 843 entries found on one side only; the
unmatched registers include the row launch registers
(``g_row[0].u_launch.east_ln_entry[*]``, ``east_wr_bank[*]``), and the
unmatched bank inputs are bus inputs of the same names
(``wbus_in_ln_entry[*]``); whether those registers drive them was not traced.

The project's checks on the sixth run's final layout (slice SPEF from the
final stage, the bank's rebuilt netlist and SPEF):

- ``make own-clock-tree``: PASS, insertion 536.2 ps and skew 90.3 ps over
  both levels at SS; the top's registers 468.4 to 508.0 ps, each bank's
  sinks spread 87.5 to 87.6 ps.
- ``make own-flat-timing`` (one session at a time): functional setup
  -128.6 ps at SS (TNS -108,598.4 ps, 2,192 endpoints) FAIL; functional hold
  +3.4 ps at FF, shift setup +563.7 ps at SS, shift hold +5.3 ps at FF.
- ``make own-bus-plan``: FAIL, every eastbound segment negative, -10.0 ps
  in row 0 and -25.9 ps in row 1; the westbound buses meet (172.5 ps and
  258.5 ps). ``doc/bus_plan.rst`` is written again from this layout.
- ``make check-vt-slice``: PASS, SLVT 13.38% of 46,427 top cells.
- ``make check-scan-slice``: PASS, every chain shifts its full length
  (8,059 scan flip-flops at the top and 26,752 in the banks).

Sixth run: where the setup misses start
---------------------------------------
A scratch OpenSTA session on the sixth run's final netlist and SPEF (the
project's flat setup: ``scripts/flat_design.tcl``, the functional SDC,
propagated clocks, SS) listed each of the 2,192 failing endpoints with the
startpoint of its worst path:

.. list-table::
   :header-rows: 1

   * - startpoints
     - endpoints
     - worst (ps)
   * - ``g_row[*].u_capture.np_valid``
     - 1,585
     - -128.6
   * - ``u_ingress.in_header[*]``
     - 247
     - -47.6
   * - ``u_queue_manager.g_multicast[*].u_queue.read_turn[*]``
     - 167
     - -106.2
   * - ``u_queue_manager.g_multicast[*].u_queue.cursor_pending[*]``
     - 41
     - -39.5
   * - ``u_queue_manager.u_scheduler.candidate[*]``
     - 34
     - -58.3
   * - others (capture headers, ``ing_data``, launch registers, the core
       reset, multicast counts, deficit events)
     - 118
     - -35.2 and better

The endpoints are the queue manager's: unicast pointers and tails (352
each), multicast cursor pointers (346) and masks (128), the framing
positions (112), the multicast queue pointers, tails and held pointers (88,
88, 83), then the allocator's counts. Reported from the other startpoints
alone, the worst paths of ``read_turn``, ``candidate`` and
``cursor_pending`` end at the same register
(``g_multicast[2].u_queue.queue_pointer[17]``) through the same cells as
the worst path from ``np_valid``, at -120.6, -128.3 and -114.8 ps, and
``in_header``'s worst ends at ``g_row[1].u_launch.east_ln_valid`` at
-64.2 ps. The shared part is the allocator's choice against the grant: the
granted pointer's bank compared with the first choice, then the index mux
into every queue's pointer and tail. The row capture register of
``np_valid`` stands beside the bank's pins (the placement script puts the
row registers there), so its path begins with 160 ps of wire and buffers
into the scheduler.

Grid trials over the banks
--------------------------
The sixth run's drop (2.97% on VDD, 2.47% on VSS) sits at the banks, each
counted at 61.82 mW. Its final database had its grid removed
(``pdngen -ripup``) and built again by the grid stage's script with other
M7, M8 and M9 pitches, in scratch sessions; each was analysed by the
sign-off check's own drop script (its layer resistances and instance
powers), with the sources placed on that grid's M9 straps under each 16 um
pad as ``flow/slice/bumps.tcl`` places them:

.. list-table::
   :header-rows: 1

   * - grid (pitch for each net)
     - source points VDD, VSS
     - VDD drop
     - VSS drop
   * - sixth run: M7 10.8 um, M8 and M9 6.4 um
     - 666, 576
     - 2.97% (20.8 mV)
     - 2.47% (17.3 mV)
   * - M7 5.4 um
     - 666, 576
     - 2.16% (15.1 mV)
     - 1.60% (11.2 mV)
   * - M7 5.4 um, M8 and M9 4.8 um
     - 864, 792
     - 1.72% (12.0 mV)
     - 1.41% (9.9 mV)

The first row equals the sign-off run's figures, so the scratch analysis
reads as the check does. The grid stage now uses the third grid: M7 straps
of 0.544 um every 5.4 um for each net (20% of M7, which the slice also
routes on over the banks) and M8 and M9 straps of 1.6 um every 4.8 um.
The widths are the sixth run's, whose DRC passed; the new spacings (2.156 um
on M7, 0.8 um on M8 and M9) have not been through DRC yet. The bump sources in
``signoff/sbuf_slice.toml`` are written again from it (``make
slice-bumps``). A trial on the grid stage's database alone, without cells,
stopped in the drop analysis (``PSM-0069``, unconnected tap and end cells),
so the trials used the routed layout.

Seventh run: next-pointer capture, registered bank choice, one-hot grant
------------------------------------------------------------------------
Three changes to the RTL leave every cycle as it was (the bench's figures
are unchanged) and take logic off the grant-to-pointer paths:

- The next-pointer fields of both rows' westbound buses are merged and
  captured in the queue manager instead of the row capture registers, with
  the start bit formed ahead of the register, and the scheduler registers
  each port's match of the landing response with the response still on the
  bus (``arriving``), so that no AND with ``np_valid`` follows.
- The allocator's first and second choices are registers, ranked in the
  cycle before for each outcome of that cycle's take; the scheduler
  compares each port's candidate pointer with the first choice beside its
  port choice and gives the allocator the conflict (``gr_conflict``)
  instead of the granted pointer.
- The scheduler gives the queues the granted source and the finishing
  source one-hot (``gr_hit``, ``gr_finish``), the selected port's
  candidate, in place of a compare of ``gr_source`` in each queue.

Assertions check each step against the form it replaces:
``conflict_of_grant`` and ``choice_ranked`` in the allocator,
``hit_decoded``, ``finish_decoded`` and ``candidate_one_hot`` in the
scheduler. Each was seen to fail in the bench (``signoff run --only
bench``) on a copy of the RTL with one fault: the conflict tied to 0, the
choices' reset values swapped, the stomp left out of ``gr_hit``, the stomp
left out of ``gr_finish``, and a candidate reset to two bits (copies of
the RTL as it stood before the two edits for Icarus below, which change no
logic). With the faults out, the bench passes with the same figures as before (464 Gb/s,
read latency 8, acceptance to grant 6, drain 154.67 Gb/s), and the
four-state check (``make check-xprop-slice``) passes once the ranking's
beat matrix is a flat vector (Icarus rejected a variable index into a packed
array of vectors on the left of an assignment).

Wire-free timing of the synthesised netlists (scratch OpenSTA session, SS
Liberty, ideal clocks, the functional SDC) gives the logic's share:

.. list-table::
   :header-rows: 1

   * - endpoints, worst slack (ps)
     - sixth run's netlist
     - next-pointer capture only
     - all three changes
   * - multicast queue pointers
     - 284.2
     - 318.2
     - 333.1
   * - unicast pointers
     - 285.5
     - 319.1
     - 334.6
   * - unicast tails
     - 289.8
     - 319.7
     - 333.5
   * - multicast cursor pointers
     - 288.3
     - 325.3
     - 349.3
   * - allocator
     - 284.4
     - 311.5
     - 324.6
   * - framing
     - 287.8
     - 324.5
     - 337.3

About 50 ps of logic come off the queue pointers' paths, and the
next-pointer register no longer stands at the bank pins. The sixth run lost
some 400 ps between this wire-free figure and its extracted layout on these
paths, so the changes alone are not expected to close them; the seventh
run measures how much of the 128.6 ps they take back. Its worst wire-free
paths now start at the scheduler's candidates and at the ingress header
(``u_ingress.in_header``, 319.8 ps, through the framing into the queues),
which no grant change touches.

Seventh run: placement, tree and global route
---------------------------------------------
``make slice-global-route THREADS=6`` at commit e39895b (the three RTL
changes, the new grid, bump sources written again) on the committed bank
views, in a build folder of its own. The first placement stopped in
legalisation: the timing-driven placement went back to its best snapshot
at an overflow of 0.191 (``GPL-0998``; the sixth run's went back at 0.157)
and left ``u_allocator.cache[0][168]`` over a bank, outside the
legaliser's default window (``DPL-0036``). With the window widened (a
value in microns that spans the die) it legalised every cell. Stage
figures against the sixth run's (SS setup, FF hold, the stages' own
estimates):

.. list-table::
   :header-rows: 1

   * - stage
     - sixth run
     - seventh run
   * - placement (seconds to the end of its setup repair; setup then)
     - 976; -16.3 ps (TNS -292.1 ps)
     - 1,604, beside other runs; +1.1 ps (TNS 0)
   * - clock tree (seconds; setup, TNS after its hold repair)
     - 5,181; -50.7 ps, -12,713.5 ps
     - 2,298; -7.6 ps, -109.5 ps (300 hold buffers)
   * - global route (seconds; at the end of the stage)
     - 3,371; -31.5 ps, TNS -2,069.3 ps, hold +6.3 ps
     - 1,892; -22.2 ps, TNS -511.8 ps, hold +5.4 ps

At the end of global route the worst endpoints are the scheduler's deficit
registers (``u_scheduler.deficit[31]`` -22.2 ps, then ``positive``); the
queue pointers no longer lead. The global-route estimate read some 100 ps
better than the extraction on the sixth run's queue paths, so these
figures do not yet say that the routed layout meets.

The stage's clock report on the global-route estimate reads insertion
563.7 ps and skew 111.0 ps over both levels at SS (99.1 ps at FF), against
96.4 ps for the sixth run: the tap of the westmost bank pair
(``clk_tap_0``) came 28.2 ps over the balancing target (14.1 ps in the
sixth run), which delay buffers cannot mend, and banks 0 and 4 see their
clock pins at 350.1 ps against 331 to 338 ps for the others. This would
miss the 100 ps skew limit; it is not yet mended.

Detailed routing (fourteen threads, started while the sixth run's repair
stage still routed) went 27,666, 7,913, 7,823, 1,679, 580 ... 3, 2 and 2
violations over its 25 passes. Two markers stayed, both shorts on M3
between a signal net and VDD in the top column beside the central channel
(``net9140`` at (22.047, 156.043) and ``_22909_`` at (22.047, 156.583)).
The stage's marker repair routed both nets again with a blockage on each
box, and the same two markers came back; the stage stopped after 9,198 s
and wrote only ``5_2_route_unclean.odb``. Why the router keeps these two
shorts against VDD (the M2-to-M5 via stacks there are unchanged by the new
grid) has not been read. No routed database of the seventh run exists.

Sixth run: repair stage with every net routed again
---------------------------------------------------
``make slice-eco slice-final THREADS=8`` at commit b331b78 on the sixth
run's routed database: extraction 90 s; the repair gave the same figures
as before (-94.7 ps, TNS -28,129.5 ps, hold +10.0 ps, 612 cells new or
resized, 1,034 nets). With every signal and clock net's wires removed,
detailed routing went 27,811, 6,943, 7,277, 1,125, 778 ... 18, 5, 5 and
then one marker through passes 20 to 25 (a short on M5 between
``net10285`` and ``clknet_0_g_row[0].u_capture.read_clk``), in 2 h 53 min
beside the seventh run's stages; the stage stopped on that marker (13,303
s) and wrote only ``5_3_eco_unclean.odb``. The route stage's marker repair
(a blockage on the marker and the nets routed again) is not in the repair
stage yet.

A scratch session extracted that database (the flow's rules, M8 and M9
resistances as in the final stage) and timed it with the flow's
constraints: setup -125.7 ps at SS (TNS -66,745.4 ps), hold +5.5 ps at
FF, and 22 pins over the slew limit at SS (949 in the final made from the
routed database). The -94.7 ps that the repair read on the old extraction
did not survive the new routing: 3 ps of the 34 ps remain, while the slew
repair held. No final database or sign-off was made from it.
