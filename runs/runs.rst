Runs
====

Each row is a run that settled a question about the layout. Setup WNS and
TNS are at the slow corner and hold at the fast one, in picoseconds, on the
parasitics of the stage reached: placement estimates up to the clock tree,
global-route estimates at global route, and extracted parasitics after
detailed routing. Area is that of ``report_design_area``, macros included.
The run records give the paths and the reasons.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - place 6, :doc:`sbuf_bank_place`
     - bank
     - detailed placement
     - -1.71
     - -33.0
     - -7.30, ideal clocks
     - not routed
     - not routed
     - 49.9% of the core
   * - route A, SRAMs on leaf nets
     - bank
     - clock tree
     - -230.3
     - -134,768
     - +6.5 after 5,110 hold buffers
     - not routed
     - not routed
     - not kept
   * - route B, feed-through bound mended
     - bank
     - clock tree
     - -130.4
     - -352.0
     - -54.9
     - not routed
     - not routed
     - not kept
   * - route C, SRAM tree on the trunk
     - bank
     - clock tree
     - -132.1
     - -723.2
     - +8.4
     - not routed
     - not routed
     - not kept
   * - route D, request pins moved, SLVT gates
     - bank
     - clock tree
     - -20.05
     - -568.1
     - +10.9
     - not routed
     - not routed
     - 11,257
   * - route E, plain global route
     - bank
     - global route
     - -139.8
     - -38,471
     - -30.0
     - 0
     - not routed
     - not kept
   * - route F, resistance-aware global route
     - bank
     - global route
     - -33.35
     - -125.4
     - +8.4
     - 0
     - not routed
     - 11,290
   * - route G, write gate moved west
     - bank
     - clock tree
     - -26.4
     - -2,259
     - -9.4
     - global route stopped (GRT-0183)
     - not routed
     - not kept
   * - route H, final
     - bank
     - fill and GDS
     - -21.77
     - -946.9
     - -0.26
     - 0
     - 0
     - 11,290
   * - route I, both buses on M6, :doc:`sbuf_bank_pins`
     - bank
     - global route stopped (GRT-0183)
     - -61.98
     - -4,139
     - -0.23
     - 0, after 43 extra passes
     - not routed
     - not kept
   * - route J, split buffers at the driver, M6 unreserved
     - bank
     - global route, hold repair only
     - -68.13
     - -1,858
     - -44.79
     - 0
     - not routed
     - not kept
   * - route K, run H's pins with the new write gate and hold repair
     - bank
     - fill and GDS
     - -19.81
     - -403.2
     - -18.50
     - 0
     - 0
     - 11,331
   * - route L, a second hold round at global route
     - bank
     - fill and GDS
     - -22.96
     - -430.1
     - -1.80
     - 0
     - 0
     - 11,331
   * - route M, tighter bus budgets at global route, SLVT after routing, :doc:`sbuf_bank_eco`
     - bank
     - fill and GDS
     - -11.06
     - -89.6
     - +2.71
     - 0
     - 0
     - 11,401
   * - route N1, sizing and repeaters to 0 ps after routing, :doc:`sbuf_bank_eco`
     - bank
     - fill, flow report only (build lost)
     - -3.64
     - -15.33
     - +2.75
     - 0
     - 0
     - not recorded
   * - route N, to an 8 ps margin, 13 repeaters before one pin
     - bank
     - fill and GDS
     - -204.88
     - not kept
     - +2.50
     - 0
     - 0
     - not kept
   * - route N, one repeater a pin, from an empty build folder
     - bank
     - fill and GDS
     - -14.74
     - -225.16
     - +2.50
     - 0
     - 0
     - 11,427
   * - route O, no repeaters, sizing in three passes, :doc:`sbuf_bank_eco`
     - bank
     - fill and GDS, whole sign-off
     - -8.94 (sign-off -6.07, 8 feed-throughs)
     - -66.42
     - +2.70
     - 0
     - 0
     - 11,409
   * - route P, input buffers off the short feed-throughs, :doc:`sbuf_bank_eco`
     - bank
     - fill and GDS, whole sign-off
     - +2.58 (sign-off +2.58)
     - 0
     - +2.73
     - 0
     - 0
     - 11,394
   * - slice place 1, :doc:`sbuf_slice_place`
     - slice
     - detailed placement
     - -22.5
     - -353
     - -0.4, ideal clocks
     - not routed
     - not routed
     - 43.3% of the top column
   * - slice clock tree 1, first trunk, on run H's bank views
     - slice
     - clock tree, repaired (56 minutes)
     - -139.7
     - -1,573
     - +6.2
     - not routed
     - not routed
     - 187,833, macros included
   * - slice route 1, :doc:`sbuf_slice_route`, on slice clock tree 1
     - slice
     - detailed routing, stopped in its third pass
     - -104.2 at global route
     - -435.8 at global route
     - +5.2 at global route
     - 0
     - 26,276 router violations
     - 187,861, macros included
   * - slice 60 um column trial
     - slice
     - global route, no repair
     - -467.8 placed
     - -824,550 placed
     - not measured
     - 0, after 25 extra passes
     - not routed
     - not kept
   * - slice 80 um column trial
     - slice
     - first detailed routing pass, stopped
     - -386.5 placed
     - -565,392 placed
     - not measured
     - 0
     - 43,174 router violations at 70%
     - not kept
   * - slice place 2, scheduler change, spread pins and registers
     - slice
     - detailed placement
     - -1.13
     - -1.23
     - ideal clocks
     - not routed
     - not routed
     - 43.3% of the top column
   * - slice clock tree 2, a tap for each clock gate
     - slice
     - clock tree, repaired (43 minutes)
     - -62.9
     - -263.6
     - +7.2, 3,942 hold buffers
     - not routed
     - not routed
     - not recorded
   * - slice place 3, a reset register for each bank, :doc:`sbuf_slice_route`
     - slice
     - detailed placement, on the bank's clock-tree views
     - -164.67
     - -72,107
     - ideal clocks
     - not routed
     - not routed
     - 187,920, macros included
   * - slice place trial, the RTL of commit c293dd4 on the same views
     - slice
     - detailed placement
     - -0.71
     - -0.82
     - ideal clocks
     - not routed
     - not routed
     - not kept
   * - slice clock tree 3
     - slice
     - clock tree, repaired (109 minutes)
     - -166.56
     - -39,072
     - +5.88, 1,414 hold buffers
     - not routed
     - not routed
     - 188,202, macros included
   * - slice global route 3
     - slice
     - global route, repaired (66 minutes)
     - -19.8
     - -578.4
     - +6.9
     - 0
     - not routed
     - 188,225, macros included
   * - slice route 3, ended by the landing
     - slice
     - detailed routing, third pass
     - -19.8 at global route
     - -578.4 at global route
     - +6.9 at global route
     - 0
     - 11,708 router violations after two passes
     - not kept
   * - slice route 3 restarted from its global route
     - slice
     - detailed routing, sixth pass, stopped
     - -19.8 at global route
     - -578.4 at global route
     - +6.9 at global route
     - 0
     - 6,035 router violations after six passes, all in one 40 x 60 um box
     - not kept
   * - slice place trial a, no routability passes (commit 03c386b)
     - slice
     - detailed placement, on run N's bank views, four threads
     - +0.28
     - 0
     - ideal clocks
     - not routed
     - not routed
     - 187,713, macros included
   * - slice place trial b, five register columns, heights stretched by a third
     - slice
     - detailed placement, on run N's bank views, four threads
     - +0.10
     - 0
     - ideal clocks
     - not routed
     - not routed
     - not kept
   * - slice place trial c, 23 um register strip kept by a soft blockage
     - slice
     - global placement, stopped (overflow held at about 0.69)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not kept
   * - slice place trial d, partial blockages at the crowded bank edges (commit 97a3dde)
     - slice
     - detailed placement, on run N's bank views, four threads
     - -24.85
     - -508.51
     - ideal clocks
     - not routed
     - not routed
     - not kept
   * - slice place 4, trial d's scripts on run P's bank views, six threads
     - slice
     - detailed placement
     - -33.23
     - -1,593.69
     - ideal clocks
     - not routed
     - not routed
     - 187,838, macros included
   * - bank clock tree trial, branches split into parts of at most 75 um, balanced (script not kept)
     - bank
     - clock tree, on run P's placement, three threads
     - -32.79
     - -1,128.2
     - +12.87
     - not routed
     - not routed
     - not kept: skew over flip-flops and SRAMs 79.5 ps against 89.9 ps
   * - slice tree trials on run 4's placement: reset register taps with one column tap, and with four column bands
     - slice
     - clock tree before repair, two threads
     - -55.50 and -61.65
     - -24,454 and -25,445
     - -91.63 and -92.42
     - not routed
     - not routed
     - the reset register taps adopted (commit 8eaee75), the bands dropped
   * - slice clock tree 4, reset register taps (commit 8eaee75), six threads
     - slice
     - clock tree, repaired (84 minutes)
     - -51.9
     - -9,813.7
     - +7.1, 1,448 hold buffers
     - not routed
     - not routed
     - 188,114, macros included
   * - slice global route 4
     - slice
     - global route, repaired (53 minutes)
     - -23.3
     - -1,230.3
     - +7.3
     - 0
     - not routed
     - 188,128, macros included
   * - slice route 4, fourteen threads
     - slice
     - detailed routing, converged in nine passes (87 minutes)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - 188,128, macros included
   * - slice final 4
     - slice
     - final, extracted
     - -98.8
     - -90,650.5
     - +5.7
     - 0
     - 0 router markers
     - 188,128, macros included
   * - bank rebuild at d3bfa53, four threads, route six
     - bank
     - whole flow from synthesis to views on a new machine (about 55 minutes)
     - +2.7 (flow's final report)
     - 0
     - +2.6
     - 0
     - 0 router markers
     - not read
   * - slice clock tree 5, at d3bfa53 on the rebuilt bank
     - slice
     - clock tree, repaired (43 minutes; placement 8 minutes)
     - -48.5
     - -10,613.8
     - +5.4
     - 0
     - not routed
     - not read
   * - bank rebuild at bbf144c's scripts, detailed routing on fourteen threads
     - bank
     - whole flow from synthesis to views, on a machine about 2.2 times slower (about 75 minutes)
     - +2.68 (flow's final report)
     - 0
     - +2.63
     - 0
     - 0 router markers
     - not read
   * - bank repair probe, the slice's repair steps on the bank's routed database (scratch session, not kept)
     - bank
     - SLVT swaps, repair_timing -skip_buffer_removal, hold repair, incremental routing
     - -4.92 before rerouting, from -12.49 extracted
     - -20.4, from -138.1
     - +10.04
     - 0
     - 0 router markers
     - not read
   * - slice clock tree 6, on the committed bank views (commit 19cc01e), six threads
     - slice
     - clock tree, repaired (86 minutes; placement 17 minutes)
     - -48.5
     - -10,613.8
     - +5.4
     - not routed
     - not routed
     - 188,106, macros included
   * - slice global route 6 (commit 35d5bc6)
     - slice
     - global route, repaired (56 minutes)
     - -31.5 (-6.9 after repair, before legalisation and rerouting)
     - -2,069.3
     - +6.3
     - 0
     - not routed
     - not read
   * - slice route 6, fourteen threads
     - slice
     - detailed routing, ended by the landing (22,013 violations after the first pass)
     - not timed
     - not timed
     - not timed
     - 0
     - not finished
     - not read
   * - slice route 6 restarted from its global route, fourteen threads, :doc:`sbuf_slice_route`
     - slice
     - detailed routing, converged in nine passes (4,674 s)
     - -128.6
     - -107,829.7
     - +5.3
     - 0
     - 0 router markers
     - 188,118, macros included
   * - slice repair 6, after routing
     - slice
     - SLVT swaps, slew, setup and hold repair (47 minutes), then detailed routing stopped in its fifth pass
     - -94.7 before rerouting, from -128.6
     - -28,129.5
     - +10.0
     - 0
     - 9,543 violations after four passes, wires of untouched nets kept
     - 188,162, macros included, not kept
   * - slice final 6, from the routed database (``SLICE_FINAL_FROM=route``)
     - slice
     - fill, extraction, netlist, GDS
     - -128.6
     - -107,829.7
     - +5.3
     - 0
     - 0 router markers; sign-off in the record
     - 188,118, macros included
   * - slice tree trial, commit 76d1905's tree stage on run 6's placement (trial build folder)
     - slice
     - global route, repaired (tree 1,566 s, global route 5,054 s)
     - -29.7
     - -4,345.2
     - +8.4
     - 0
     - not routed
     - not kept
   * - slice estimate probe, run 6's global route again against its routed SPEF (scratch session)
     - slice
     - global route estimate and SPEF on one netlist
     - -11.6 estimated, -128.6 extracted
     - -47.0 estimated, -107,829.7 extracted
     - +8.3 estimated, +5.3 extracted
     - 0
     - not routed
     - not kept
   * - slice repair 6b, every net routed again (commit b331b78)
     - slice
     - repair as in repair 6, then detailed routing from the guides (2 h 53 min), stopped on one marker
     - -125.7 extracted in a scratch session, from -94.7 before rerouting
     - -66,745.4
     - +5.5
     - 0
     - 1 router marker after 25 passes
     - not read
   * - slice place 7, RTL of e39895b (next-pointer capture, registered bank choice, one-hot grant), new grid
     - slice
     - detailed placement, repaired (1,657 s)
     - +1.1
     - 0
     - -0.5
     - not routed
     - not routed
     - not read
   * - slice clock tree 7
     - slice
     - clock tree, repaired (2,298 s)
     - -7.6
     - -109.5
     - +8.7, 300 hold buffers
     - not routed
     - not routed
     - not read
   * - slice global route 7, :doc:`sbuf_slice_route`
     - slice
     - global route, repaired (1,892 s)
     - -22.2
     - -511.8
     - +5.4
     - 0
     - not routed
     - 188,114, macros included
   * - slice route 7, fourteen threads
     - slice
     - detailed routing, stopped after its marker repair (9,198 s)
     - not timed
     - not timed
     - not timed
     - 0
     - 2 router markers, M3 shorts to VDD in the top column
     - not read
   * - slice final 7, from the repaired routed database (markers not in the database), :doc:`sbuf_slice_route`
     - slice
     - final, extracted (322 s)
     - -78.1
     - -51,841.4
     - +4.6
     - 0
     - 2 router markers with no shape in the database; sign-off DRC below
     - 188,114, macros included (final stage report)
   * - slice global route 8, wire capacitance fitted to the extracted layout (commit 63d6602)
     - slice
     - global route, repaired (3,252 s)
     - -35.7
     - -2,787.2
     - -2.0
     - 0
     - not routed
     - not read
   * - slice final 8, routed by the route stage of d606c32, :doc:`sbuf_slice_route`
     - slice
     - final, extracted (route 9,909 s, final 397 s)
     - -52.7
     - -18,263.1
     - +6.0
     - 0
     - 0 router markers after 17 passes
     - 188,200, macros included (final stage report)
   * - bank rebuild at 6a4943e, four threads (detailed routing on fourteen)
     - bank
     - whole flow from synthesis to views on an empty build folder (about 50 minutes)
     - +2.58 (sign-off)
     - 0
     - +2.73 (sign-off)
     - 0
     - 0 router markers
     - not read
   * - slice place 9, RTL and grid of 6a4943e (grid halo, M8 and M9 spacing of cf19d38)
     - slice
     - detailed placement, repaired (830 s)
     - +1.1
     - 0
     - -0.5
     - not routed
     - not routed
     - not read
   * - slice clock tree 9
     - slice
     - clock tree, repaired (1,442 s)
     - -8.1
     - -88.6
     - +8.1
     - not routed
     - not routed
     - not read
   * - slice global route 9, SLVT rounds and a second repair round (commit 33049fa), :doc:`sbuf_slice_route`
     - slice
     - global route, repaired (2,303 s)
     - -3.8
     - -6.4
     - +9.9
     - 0
     - not routed
     - not read
   * - slice route 9, fourteen threads
     - slice
     - detailed routing, stopped after its marker repair (6,008 s)
     - -34.9 (scratch extraction)
     - -3,405.9
     - +3.7
     - 0
     - 2 router markers, M3 shorts of one net to a VDD via pad in the top column
     - not read
   * - slice final 9, swap and final stages by hand on the unclean routed database (scratch folder)
     - slice
     - SLVT swaps and final, extracted (swap 128 s, final 158 s)
     - -20.4
     - -618.4
     - +3.7
     - 0
     - the same 2 markers
     - 188,203, macros included (final stage report)
   * - slice place, registered port requests (merge a8189f4, placement scripts unchanged, build folder of its own)
     - slice
     - detailed placement, repaired (685 s to its setup repair)
     - +0.8
     - 0
     - -0.2
     - not routed
     - not routed
     - not read; 216 endpoints within 20 ps of failing against 580 on place 9
   * - bank rebuild at 2a5ac5d, four threads (detailed routing on fourteen); sign-off at 08a6fde
     - bank
     - whole flow from synthesis to views on an empty build folder (about 57 minutes); views identical to ``views/sbuf_bank``
     - +2.58 (sign-off)
     - 0
     - +2.73 (sign-off)
     - 0
     - 0 router markers
     - not read
   * - slice place 10, RTL of de04e16 (L6 to L10), stage scripts of f6b99f0
     - slice
     - detailed placement, repaired (531 s)
     - +0.5
     - 0
     - not read
     - not routed
     - not routed
     - 187,961, macros included
   * - slice clock tree 10
     - slice
     - clock tree, repaired (594 s)
     - -7.1
     - -12.6
     - +10.1
     - not routed
     - not routed
     - 188,219, macros included
   * - slice global route 10, :doc:`sbuf_slice_route`
     - slice
     - global route, repaired (1,457 s)
     - -2.8
     - -2.8
     - +10.0
     - 0
     - not routed
     - 188,334, macros included
   * - slice route 10, fourteen threads (second attempt; the first was killed for lack of memory)
     - slice
     - detailed routing, stopped by hand in its nineteenth pass
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 154 violations after the fifteenth and sixteenth passes, all in one 8 x 3.5 um box at the west edge in the fifteenth's report; 1,025 after the eighteenth
     - not read
   * - slice place 11, RTL of 08a6fde, crowded-edge blockage 15 um deep (commit 807585d)
     - slice
     - detailed placement, repaired (465 s)
     - +0.2
     - 0
     - -0.5
     - not routed
     - not routed
     - 187,887, macros included
   * - slice clock tree 11
     - slice
     - clock tree, repaired (416 s)
     - +1.2
     - 0
     - +10.0
     - not routed
     - not routed
     - 188,145, macros included
   * - slice global route 11, :doc:`sbuf_slice_route`
     - slice
     - global route, repaired (1,359 s)
     - +0.4
     - 0
     - +10.0
     - 0
     - not routed
     - 188,270, macros included
   * - slice route 11, fourteen threads, alone
     - slice
     - detailed routing (4,558 s)
     - -30.4 (extracted, swap stage)
     - -86.8
     - +5.8
     - 0
     - 0 router markers after 22 passes
     - not read
   * - slice final 11, from the swap stage (bank taps 0 and 1 to LVT, 128 cells to SLVT, commit 16c0fdf), :doc:`sbuf_slice_route`
     - slice
     - final and whole ``signoff run`` (swap 133 s, final 179 s, sign-off 2,407 s)
     - +6.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - sign-off DRC passes
     - 188,270, macros included (final stage report)
   * - slice slew 11a, slew repair with the untouched nets' wires kept (first version of ``flow/slice/slew.tcl``, not committed in that form)
     - slice
     - detailed routing after design repair, stopped by hand in its first pass
     - +6.3 (before rerouting)
     - 0
     - +5.8 (before rerouting)
     - 0
     - 17,987 violations after a tenth of the first pass (10,660 at that point in the route stage)
     - not read
   * - slice slew 11, slew repair on the swap database, every net routed again (``flow/slice/slew.tcl`` at 3756c6e)
     - slice
     - detailed routing after design repair (4,816 s), stopped on its marker
     - +6.3 (before rerouting)
     - 0
     - +5.8 (before rerouting)
     - 0
     - 1 router marker after 25 passes, M3 spacing to VSS at (21.945, 191.953) um
     - not read
   * - slice slew 11 trial, the route stage's marker repair by hand on its unclean database, final by hand in a scratch folder
     - slice
     - marker repair (1,566 s), final, ``signoff run --only slack,electrical`` on a scratch toml
     - -1.6 (sign-off, 1 endpoint)
     - -1.6 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0 router markers after 9 passes; 62 slew misses at SS, 62 on scan enable pins
     - not read

The bank was rebuilt from synthesis at commit d3bfa53 on a new machine
whose build folder was empty (stage times from ``make bank-final
bank-views THREADS=4``: global route 659 s, detailed route 1,017 s, repair
after routing 70 s and 1,278 s, final 52 s). ``signoff run
signoff/sbuf_bank.toml -j 8`` (sign-off 1.6d) on it ended ``SIGNOFF OPEN
sbuf_bank (not signed off): 27 passed; open: mutants``, with
``setup_slack_ns=0.002603 hold_slack_ns=0.002628 power_mw=61.821``; run
P's record read 0.002581, 0.002731 and 61.866, so the rebuild is close to
run P but not the same to the last picosecond. The slice's fifth run
started on those views with the scripts of d3bfa53, shift-mode hold repair
of the reset pins included: its tree stage read -48.5 ps of setup (TNS
-10,613.8 ps) and +5.4 ps of hold at FF, with 1,461 hold buffers and 540
cells resized. Its global route was started and had not ended at this
landing, which ends it; no routed result of the fifth run exists yet.

The next session began again on a new machine with an empty build folder,
one about 2.2 times slower than the last (floorplan 22 s against 12, global
placement 183 s against 83, clock tree 208 s against 91). The bank was
rebuilt from synthesis with the same stage scripts, its detailed routing
and its repair's routing now on fourteen threads (``BANK_ROUTE_THREADS``):
global route 1,327 s, detailed route 1,118 s, repair 152 s and 1,066 s,
final 87 s, views 37 to 44 s each. ``signoff run signoff/sbuf_bank.toml
-j 6`` (sign-off 1.6d) ended ``SIGNOFF OPEN sbuf_bank (not signed off): 28
passed; open: mutants``, with ``setup_slack_ns=0.002603
hold_slack_ns=0.002628 power_mw=61.821``, the same figures as the rebuild at
d3bfa53 on six routing threads. Its views were then committed to
``views/sbuf_bank`` (commit 19cc01e), and the 28 checks include
``rebuilt``, which compares them with the build.

Before the slice's repair stage after routing was run, its steps were tried
on the bank's routed database with the bank's extracted SPEF, in a scratch
session outside the flow (setup -12.49 ps, TNS -138.1 ps before the bank's
own repair): 200 flavour swaps to SLVT on failing paths gave -11.06 ps;
``repair_timing -setup`` then crashed (signal 11 in the resizer's slew
estimate for buffer removal), and with ``-skip_buffer_removal`` it resized
575 cells and swapped pins on 180 to -4.92 ps (TNS -20.4 ps) in 11 s, with
a 15 ps margin asked; rebuffering found no tree on extracted nets
(``RSZ-0075``). Hold repair put in 83 buffers (+10.04 ps). Legalising with
unchanged cells locked, the incremental global route and detailed routing of
the 777 nets touched ended with no marker, after 38 minutes of detailed
routing on four threads. The scratch session did not extract again, so it
gives no slack after routing.

The session after that found the build folder kept. The sixth run's
global-route database was routed with the tree stage of 35d5bc6 restored
(commit 54d4510), since its stamps name that script: detailed routing
converged in 4,674 s on fourteen threads with no marker. The repair stage
after routing took setup from -128.6 ps extracted to -94.7 ps before its
detailed routing, which kept the untouched nets' wires, stalled at 9,543
violations after four passes and was stopped; the final stage was then made
from the routed database (``SLICE_FINAL_FROM=route``), and the whole
``signoff run signoff/sbuf_slice.toml -j 14`` on it (4,627 s) ended
``SIGNOFF FAIL sbuf_slice (not signed off): 24 passed; failed: rtl, ir,
slack, record; open: electrical, levels``, DRC and LVS passing
(:doc:`sbuf_slice_route`). Beside it, the tree-only stage of 76d1905 was
run through global route in a trial build folder, and a probe compared
the global-route estimate with the routed SPEF on one netlist (-11.6 ps
against -128.6 ps).

The next session found the build folder kept. The sixth run's repair stage
was run in its new form (every net routed again from its guides): its
routing stopped on one marker after 25 passes, and a scratch extraction of
that database read -125.7 ps, so the repair's gain did not survive the
rerouting. The RTL's grant paths were restructured without a change of
cycle, the grid over the banks was made denser after trials on the sixth
run's layout (1.72% and 1.41% against 2.97% and 2.47%), and the seventh
run reached the end of global route at -22.2 ps (TNS -511.8 ps) in a build
folder of its own; its detailed routing stopped on two M3 shorts to VDD
that its marker repair did not clear (:doc:`sbuf_slice_route`).

The next session found the build folder gone and rebuilt the bank from
synthesis (views identical to the committed ones; ``signoff run
signoff/sbuf_bank.toml -j 3 --record`` at commit 08a6fde: ``SIGNOFF OPEN
sbuf_bank (not signed off): 27 passed; open: mutants``, setup +2.581 ps,
hold +2.731 ps, 61.866 mW). The slice's tenth run, with the registered
port requests and the ring crossing's changes, ended global route at
-2.8 ps; its detailed routing was first killed for lack of memory and,
started again, had not converged after eighteen passes and was stopped
(:doc:`sbuf_slice_route`). An earlier attempt of the bank's sign-off failed
its gate-level runs on the new assertion ``status_data_held``, which fired
from a random start before any reset; the assertion now waits for the first
reset to end.


The next session found the build folder kept. The tenth run's route stage
had stalled where the crowded-edge blockage pushed the top column's logic
west; with the blockage 15 um deep instead of 25, the eleventh run (RTL of
08a6fde) reached the end of global route at +0.4 ps, and its detailed
routing, run alone, converged with no marker after 22 passes (4,558 s). The
swap stage now evens the banks' clock pins by moving early bank taps to LVT.
The whole ``signoff run signoff/sbuf_slice.toml -j 14 --record`` on its
final database (2,407 s) ended ``SIGNOFF FAIL sbuf_slice (not signed off):
25 passed; failed: slack; open: rtl, electrical, levels``: every timing item
met (setup +6.3 ps, hold +5.8 ps) and the slack check failed only on a
pending row that no longer matched, now removed; DRC, LVS, routing and the
static drop passed (:doc:`sbuf_slice_route`).
A slew repair stage then buffered the 216 nets that it found over the slew
limit on the swap stage's extracted values and routed every net again from
its guides; it ended its 25 passes with one M3 spacing marker to VSS and
has no final or sign-off (:doc:`sbuf_slice_route`).
