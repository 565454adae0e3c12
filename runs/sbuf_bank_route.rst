Bank clock tree, routing and first sign-off run
===============================================

The bank was taken from its placed database through the clock tree, global
and detailed routing, fill, GDS and the timing views for the slice, with the
stages ``bank-cts``, ``bank-global-route``, ``bank-route``, ``bank-final``
and ``bank-views`` of ``flow/bank.mk``. Every stage runs on four threads but
detailed routing, which runs on six. Timing is at the slow corner for setup
and the fast corner for hold, with the derates and uncertainty of the SDC.
The last run is run H of ``runs.rst``.

.. image:: sbuf_bank_route.png
   :width: 400

The picture is now drawn from the final layout of run P
(:doc:`sbuf_bank_eco`), whose pins and floorplan are those described here.

The picture shows M4 in blue and M6 in orange. The eastbound bus crosses the
macro row on M6 in the upper part, and M6 is dense over the logic below it.

Clock tree
----------

The tree is built from the ``clk`` pin at the middle of the south edge, with
SLVT buffers, leaf clusters of about 30 flip-flops and no dummy loads. Clock
wires are estimated on M5 during the stage. The four clock gates drive their
own subtrees, and the tree builder balances the ungated flip-flops to them
with five delay buffers.

The SRAM clock pins are taken off the clock net before the tree is built.
Hung on the nearest leaf nets, as in run A, they arrived 80 to 100 ps after
the flip-flops, because each pin has 25 fF and the north macros' pins lie
up to 140 um from the nearest free leaf. Hold repair then needed 5,110
buffers on the SRAM inputs. The flow now gives each SRAM a buffer beside its
pins, feeds the five north ones from a buffer in the channel between the
second and third macro, and hangs the north and south groups each on the
point of the ungated trunk that puts them about 25 ps ahead of the mean
flip-flop at the fast corner. The SRAMs' setup paths have several hundred
picoseconds to spare, and hold repair now inserts 11 buffers at the tree
stage and 395 at global route.

::

   north SRAMs: 93.1 ps below their tap, now on clk, aiming at 93.6 ps
   south SRAMs: 38.9 ps below their tap, now on delaynet_3_clk, aiming at 93.6 ps

Arrivals from the clock pin, with no driver on it and midway between the
early and the late arrival, on the extracted final layout
(``reports/clock_arrival_*.txt`` of the views stage):

.. list-table::
   :header-rows: 1

   * - corner
     - flip-flops, earliest to latest
     - flip-flop mean
     - SRAMs
     - skew over flip-flops and SRAMs
   * - SS
     - 146.5 to 189.1 ps
     - 164.4 ps
     - 122.9 to 129.6 ps
     - 66.2 ps
   * - TT
     - 114.7 to 159.4 ps
     - 131.7 ps
     - 97.0 to 111.3 ps
     - 62.5 ps
   * - FF
     - 98.2 to 145.7 ps
     - 115.1 ps
     - 83.4 to 102.3 ps
     - 62.3 ps

With the BUFx4 driver on the pin, sign-off reads a mean arrival of 199.8 ps
at SS, 152.9 ps at TT and 129.4 ps at FF, a clock skew of 47.5 ps over the
registers, port registers within 17.9 ps of the mean and a clock slew of
47.1 ps. The bank's tree is therefore about 15 ps over the 150 ps aimed at,
and uses 66 ps of the 100 ps of skew that both levels share, the SRAMs
included.

Run P's routed layout spreads further. ``scripts/bank_clock_groups.tcl``
on its final database and SPEF reads the registers by the clock gate above
them, with the port's driver left out as in the views:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS, earliest to latest
     - SS spread
     - FF spread
   * - free
     - 894
     - 160.4 to 178.3 ps
     - 17.9 ps
     - 14.0 ps
   * - decode gate
     - 640
     - 146.9 to 163.2 ps
     - 16.2 ps
     - 15.1 ps
   * - output gate
     - 640
     - 156.8 to 205.1 ps
     - 48.3 ps
     - 47.2 ps
   * - write gate
     - 590
     - 127.9 to 180.9 ps
     - 53.1 ps
     - 40.3 ps
   * - read gate
     - 580
     - 166.0 to 190.9 ps
     - 24.8 ps
     - 23.0 ps
   * - SRAMs
     - 7
     - 122.6 to 135.3 ps
     - 12.7 ps
     - 22.2 ps
   * - all
     - 3,351
     - 122.6 to 205.1 ps
     - 82.5 ps
     - 66.8 ps

The group means lie within about 20 ps of each other, so the skew comes from
the output and write gates' own trees. Their registers stand in columns
across the bank, and the tree builder stops those trees one level below the
gate, with one buffer driving about eleven leaf buffers over nets up to 100
um long (read on the clock-tree database of a repeat of run P's tree stage).
A trial split each branch into parts at most 75 um across, each on a tap of
its own, and balanced the parts with delay buffers, on run P's placement
with the tree stage alone (its script was not kept). The flip-flops then
spanned 42.2 ps at SS, but 60 ps later than before while the SRAMs stayed
where they were, so the skew over both fell only from 89.9 to 79.5 ps at
that stage, and setup after the stage's repair fell from -2.84 ps to -32.79
ps at the write gate's enable. It was not adopted. A better tree needs the
delay ahead of the gates, shallow trees after them, and a new aim for the
SRAMs' lead at SS.

Feed-through bound
------------------

Run A read -230 ps on every ``rbus_in`` to ``rbus_out`` path. Once the tree
is built, the input delay counts from the clock arrival at the reference
register, while the ``set_max_delay`` bound counts from the bare clock edge,
so the path lost the whole insertion delay. ``-ignore_clock_latency`` does
not help, since OpenSTA keeps the reference pin's latency. The SDC now adds
the mean clock arrival to the bound (``mean_clock_arrival``, the slow
corner's in a flow session with both corners), which restores the 170 ps
from port to port of the budgets. A bound is fixed when the SDC is read, so
the global-route and final stages read the SDC again on their own
parasitics. Run E read it before the routed estimate, on the stock route,
and showed -140 ps. The same route with the SDC read again gave -83 ps in a
trial session.

Write gate enable
-----------------

The write gate's enable is ``wr_valid`` and a compare of ``wr_bank`` with
``bank_id``, straight from the eastbound bus. It arrives 660 ps after the
mean clock arrival, while the gate itself is clocked about 150 ps before it,
near the root. Run C missed it by 132 ps:

::

   u_capture.u_write_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  971.96 1104.07 -132.11 (VIOLATED)

Two changes brought it to -20 ps at the tree stage (run D). The valid and
bank pins of the five request fields now take the M6 tracks nearest the
bottom of the data array, next to the capture logic, where the name order
had put ``wr_valid`` at the top of the west edge, 140 um away. The four
gates take the SLVT cell, whose enable setup is 38 ps in the final path
against 78 ps for the RVT cell in run C. Moving the gate halfway towards its enable
pins (run G) made the tree stage worse (-26 ps, and hold -9 ps), and global
route then stopped with GRT-0183, so that change was taken back.

Global route
------------

With the stock route the long bus nets went partly onto M2 and M3, and one
westbound crossing spent 136 ps on the wire into a single inverter. The route is now resistance
aware, which moves the timing-critical nets to the upper layers. Of the
horizontal guides of the 758 nets that span over 100 um, 84% lie on M6,
14% on M4 and 2.5% on M2, against 65%, 25% and 10% before. Congestion is
low at an adjustment of 0.25 on every layer, so that was kept:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              401585         98495           24.53%             0 /  0 /  0
   M3              516821        129844           25.12%             0 /  0 /  0
   M4              399356         90674           22.71%             0 /  0 /  0
   M5              461712         44386            9.61%             0 /  0 /  0
   M6              366128        239053           65.29%             0 /  0 /  0

At global route the worst path was the write gate enable at -33.4 ps, and
every other endpoint was within 10 ps. Detailed routing was started on that
judgement, since the remaining miss is in the gate's structure and not in
the route.

Detailed route and final
------------------------

The router left 5,504, 513, 197 and 1 markers after its first four passes
and none at the end, in 24 to 26.5 minutes on six threads. No signal net goes above M6
(152,945 um of M6, none on M7). The kit has no antenna rules, so antennas
are only checked. Fill uses the plain fillers of each flavour. The views
stage wrote ``sbuf_bank.lef`` and ``sbuf_bank_slow.lib``,
``sbuf_bank_typical.lib`` and ``sbuf_bank_fast.lib`` from the final
database and its SPEF, one corner a session with no driving cell, and
``sbuf_bank.gds`` is a copy of ``final.gds``.

A change to the corner list of ``flow/bank/setup.tcl``, for the typical
view, invalidated every stamp of the bank after the first complete run, so
the whole flow was run again from the floorplan. Every figure below came out
the same, down to the clock arrivals, and the times are those of the second
run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - floorplan, grid and pins, scan, global placement, placement
     - 18.2, 56.2, 19.6, 138.0 and 52.5 s
   * - clock tree and repair
     - 132.1 s
   * - global route and repair
     - 628.2 s
   * - detailed route
     - 1,452.1 s
   * - fill, outputs and extraction
     - 64.1 s
   * - GDS
     - 7.6 s
   * - abstract and the slow, typical and fast views
     - 16.7, 28.3, 28.1 and 31.2 s
   * - whole flow from the floorplan
     - 44 min 43 s

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final, extracted
   * - setup WNS
     - -5.13 ps
     - -20.05 ps
     - -33.35 ps
     - -21.77 ps
   * - setup TNS
     - -18.2 ps
     - -568.1 ps
     - -125.4 ps
     - -946.9 ps
   * - hold WNS, fast corner
     - -7.58 ps, ideal
     - +10.90 ps
     - +8.41 ps
     - -0.26 ps
   * - overflow
     -
     -
     - 0
     - 0
   * - router markers
     -
     -
     -
     - 0
   * - design area
     - 10,961 um2
     - 11,257 um2
     - 11,290 um2
     - 11,290 um2

The placement column is this run's own placement, after the pin change, and
not run 6 of the placement record. The worst final paths:

::

   u_capture.u_write_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL) 1007.20 1028.97  -21.77 (VIOLATED)
   wbus_out_wr_data[455] (output)       1047.74 1067.52  -19.78 (VIOLATED)
   rbus_out_rd_data[144] (output)       1049.78 1066.23  -16.44 (VIOLATED)

The eastbound crossings lost ground after global route because hold repair
put a 30 ps buffer on the shared input net of some ``wbus_in`` pins, ahead
of both the capture register that needed it and the output buffer:

::

   1    0.6   10.7   29.9  909.1 v hold9530/Y (BUFx2_ASAP7_75t_R)
   1    2.3   16.0   26.1  935.2 v input1069/Y (BUFx2_ASAP7_75t_L)
   2   39.6   19.0   32.8  967.9 v place7837/Y (BUFx24_ASAP7_75t_L)
   1    4.2   28.8   99.1 1067.0 v output2326/Y (BUFx2_ASAP7_75t_L)

Sign-off
--------

``signoff run signoff/sbuf_bank.toml`` gave SIGNOFF FAIL before the pending
list existed: 22 checks passed, among them timing's clocks, sdc,
constrained, exceptions and electrical, routing, drc, lvs, equiv, rtl,
bench and power (57.6 mW). These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -22.2 ps at SS (write gate enable), output setup -19.8 ps at SS
       (161 of 1,261 outputs), hold -0.26 ps at FF on one scan path in both
       modes
   * - ir
     - 1.50% on VDD and 1.48% on VSS against 1%, at the two register files
   * - coverage
     - 89.4% of branches against 90%
   * - mutants
     - 43.3% of all and 20% of control mutants caught
   * - gatesim
     - the slice's ``read_on_time`` assertion in ``sbuf_egress.sv`` fires at
       1 ns, on the synthesised and on the final netlist alike
   * - record
     - ``runs/signoff.csv`` has no row for the bank

Each has its row in ``signoff/pending``. Two more whole runs with that list,
the last on the GDS of the second flow run, gave SIGNOFF OPEN with the same
figures, in 10 min 48 s and 9 min 0 s. The slice's bench gained the
multicast queue between the first two runs, and gatesim failed alike in all
three.

Coverage, mutants and gatesim come from the slice's bench, which is still
being debugged. The gate-level runs fail in the first cycle from every
start, before the core reset can have reached the banks through its
register stage. That points at the slice's assertion rather than at the
bank's netlists, but it was not traced further here.

Not done
--------

The write gate enable needs a change outside the layout, either a budget
below 660 ps for the request fields or an enable taken from a register. The
feed-through misses need hold repair that buffers only the capture
register's branch of each ``wbus_in`` net, or a smaller hold margin on
those paths. The scan hold miss of 0.26 ps needs one buffer in an ECO
round. The drop at the register files was not analysed further, and a
denser grid or more cuts over them are the likely remedies.

Neither the slice nor a flat run of both levels was timed, so the 600 ps
limit on the insertion delay and the 100 ps of skew across both levels are
judged here only by the bank's share of them. The SRAMs have a typical view
only, so every figure that passes through them is an estimate with twice
the derate.
