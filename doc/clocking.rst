Gritstone-SBUF clock distribution
=================================

The core clock ``clk`` enters the slice at the northeast corner and reaches
four kinds of sink: the eight banks' clock pins, the top column's free
flip-flops, the flip-flops behind the top's six clock gates, and the bank
reset registers, which stand in the central channel beside their banks.
Each bank has its own tree below its clock pin. The slice builds a trunk of
placed buffers from the corner pin to one tap for each pair of banks, one
for the reset registers of each pair, one for the top column's free
flip-flops and one for each clock gate, and the tree builder adds the trees
below the top column's taps. The configuration ring clock ``ring_clk`` has a small tree of
its own. ``flow/slice/cts.tcl`` builds all of it and
``flow/slice/clock.tcl`` measures it.

Trunk
-----

The trunk runs from the corner pin down the 10 um east margin to the central
channel and west along the channel to its root, halfway between the outer
pairs of banks. There it splits in two, and each half splits again halfway
between the pairs that it serves, so that the trunk is a binary tree laid
along the channel. Every leaf is a tap buffer in the channel between the
north and south bank of one position, and drives those two clock pins, 5 um
away on either side. Every bank tap is therefore the same number of buffers
and the same length of wire from the corner pin, and the taps track each
other across corners. The reset registers of each pair of banks hang on a
small tap of their own, fed beside the pair's bank tap.

The column's taps hang on the westmost branch point, 158 um from the
column's edge. One tap takes the free flip-flops and each of the six clock
gates has a tap of its own, and the tree builder is run on every tap net and
on each clock gate's output net. Named roots keep the builder from buffering the trunk
again, and a gate's branch gets a tree only when it is named.

.. list-table::
   :header-rows: 1

   * - part
     - cell
     - spacing
   * - entry, margin, trunk and branch points
     - ``BUFx12f_ASAP7_75t_SL``
     - at most 80 um
   * - bank taps and the clock-gate taps
     - ``BUFx8_ASAP7_75t_SL``
     - one at each pair of banks
   * - reset register taps
     - ``BUFx4_ASAP7_75t_SL``
     - one at each pair of banks
   * - free flip-flop tap and the tree builder's root
     - ``BUFx16f_ASAP7_75t_SL``
     -
   * - delay buffers ahead of a tap
     - ``BUFx4_ASAP7_75t_SL``
     - clustered beside the tap

Every buffer is created and placed by the script from the positions of the
banks, the channel and the clock pin, so the trunk follows the floorplan.
The trunk is estimated on M5 before global routing, since the platform's
default clock wire is a stack average of 51 ohm/um.

Balance
-------

A bank's flip-flops and macros lie between the early and late clock tree
paths of its Liberty view past its clock pin, 121 to 214 ps at the slow
corner and 82 to 165 ps at the fast corner for the bank views in use (run
P). The balance works on arrivals midway between early and late, at the
slow corner, in two steps:

- the free flip-flops of the column, those behind each gate and the reset
  registers of each pair of banks are balanced on their means, with delay
  buffers ahead of the earlier groups' taps;
- each pair of banks is then delayed until its latest register, its clock
  pin plus the late clock tree path, meets the column's latest register.

Aligning the latest registers rather than the means keeps the insertion
delay at the column's own and puts each bank's mean within about 25 ps of
the column's, inside the 30 ps that the bank's budgets allow for it. The
script adds one delay buffer for about 21 ps, measures each group again
after every round and stops when a round adds nothing.

A delay buffer is too coarse for the banks' clock pins among themselves,
and their order changes from the global-route estimate to the extracted
layout (the eleventh run: 10 ps apart with position 0 latest on the
estimate, 6.9 ps apart with position 2 latest once extracted). The
swap stage after routing therefore moves each bank tap whose banks' pins
arrive more than 5 ps before the latest bank's from SLVT to LVT, which
keeps the tap's footprint and wires and delays it by about 10 ps at SS,
and moves it back if hold then fails. On the eleventh run that took taps
0 and 1 and left the pins 322.8 to 328.6 ps at SS.

The reset registers stand up to 540 um east of the column, each beside
its bank's ``rst_n`` pin. As sinks of the column's tap they made the column's
tree span the channel: on the fourth run's placement the top's registers
spread from 548.8 to 677.4 ps at SS, and the insertion over both levels
reached 687.2 ps. On taps of their own, nine or ten delay buffers each
bring them to the column's mean, the top's registers span 524.6 to
560.9 ps, and the insertion over both levels is 582.3 ps with a skew of
98.7 ps (stage report before repair, placement parasitics). The banks' own
spread of 93 ps past their clock pins is most of that skew.

The gated flip-flops that feed and read the buses sit beside the banks'
west pins, which keeps their branches as short as the rest. Placed where
the placer first put them, some sat 300 um from their pins, and their leaf
wires made them up to 150 ps later than their neighbours.

Ring clock
----------

``ring_clk`` enters on the west edge and clocks the ring node's 245
flip-flops. The tree builder gives it a tree of its own from the pin. It is
asynchronous to ``clk``, and the crossings are bounded without clock latency,
so it is not balanced against the core clock.

Clock gates
-----------

The six clock gates are clocked about 130 ps ahead of the flip-flops that
they gate, by the gate's own delay and the tree below it, so each enable must
come from a register. The row write gates open on the registered ingress
valid for that reason.

With one tap shared by all six gates, the balance aligned only their joint
mean, and single gates' branches lay up to 50 ps from the column's mean. Each
gate now has its own tap and is balanced on its own mean, within 10 ps at the
slow corner.

The ingress inputs took most of the hold buffers of the second run (about
3,500 of 3,942 after the tree). Their budget starts at 0 ps from the
column's mean arrival, and the 5% derates on the two unshared clock paths,
the uncertainty and the register's hold time leave each input about 65 ps
short at the fast corner. The platform's list of excluded cells bars the
delay cells, so hold repair strung five or six buffers on each input. Hold
repair now frees the HB delay cells while it runs (``repair_hold`` in
``flow/slice/setup.tcl``), and the third run's tree stage took 1,414 hold
buffers.
