Gritstone-SBUF interface
========================

The slice takes cells from the ingress crossbar on a credit link and sends
them to the packet editors of its four ports on the egress link, which also
carries grant notices and returns port credits. Its registers are reached
over the configuration ring. The cell format, queues, framing and scheduling
are those of the Gritstone-SBUF specification, in its sections of those
names.

Slice ports
-----------

All ports except the ring and its reset are synchronous to ``clk``. Widths are
for ``BANKS`` = 8.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ing_valid``
     - in
     - 1
     - a cell is on ``ing_data``, ``ing_header``, ``ing_parity``
   * - ``ing_data``
     - in
     - 512
     - cell data
   * - ``ing_header``
     - in
     - 56
     - cell header
   * - ``ing_parity``
     - in
     - 9
     - even parity of the data words and the header
   * - ``ing_credit``
     - out
     - 1
     - one credit for one cell, a pulse per credit
   * - ``ing_ready``
     - out
     - 1
     - the slice accepts cells and sends credits
   * - ``egr_valid``
     - out
     - 1
     - a transfer on the egress
   * - ``egr_port``
     - out
     - 2
     - destination port of the transfer
   * - ``egr_stomp``
     - out
     - 1
     - the transfer is a stomp that ends the port's packet
   * - ``egr_data``
     - out
     - 512
     - cell data
   * - ``egr_header``
     - out
     - 56
     - cell header
   * - ``egr_parity``
     - out
     - 9
     - even parity of the data words and the header
   * - ``egr_grant_valid``
     - out
     - 1
     - a cell read was granted in the previous cycle
   * - ``egr_grant_port``
     - out
     - 2
     - its port
   * - ``egr_grant_bank``
     - out
     - 3
     - its bank
   * - ``egr_credit``
     - in
     - 4
     - one credit returned for port n on bit n
   * - ``egr_ready``
     - out
     - 1
     - the slice sends transfers and takes credits
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``
     - in
     - 1
     - a ring byte on ``ring_in_data``
   * - ``ring_in_start``
     - in
     - 1
     - the byte is the first of a transfer
   * - ``ring_in_data``
     - in
     - 8
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - forwarded byte valid
   * - ``ring_out_start``
     - out
     - 1
     - forwarded first byte
   * - ``ring_out_data``
     - out
     - 8
     - forwarded byte
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 10 + 4 x ``BANKS``
     - chain inputs: 0 to 8 core, 9 ring, then four for each bank
   * - ``scan_out``
     - out
     - 10 + 4 x ``BANKS``
     - chain outputs, in the same order

Data outputs (``egr_port``, ``egr_stomp``, ``egr_data``, ``egr_header``,
``egr_parity``, ``egr_grant_port``, ``egr_grant_bank`` and ``ring_out_data``)
carry meaning only in a cycle in which their valid signal is high.

Port timing
-----------

Port delays are counted from the mean clock arrival at the port registers,
not from the clock pin. The clock enters at the northeast corner and the port
registers are in the west column, so the insertion delay to them would use up
the output budgets. The integration notes give that arrival as the clock
latency that the crossbar and the packet editors must match.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max
   * - ``ing_*``
     - ``clk``
     - 550 ps
   * - ``egr_*``
     - ``clk``
     - 400 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns

The minimum delay is 0 on all ports. The resets are asynchronous and have no
budget.

Ingress link
------------

A cell is one cycle with ``ing_valid`` high and the cell on ``ing_data``,
``ing_header`` and ``ing_parity``. The slice takes a cell in any cycle in
which ``ing_valid`` and ``ing_ready`` are both high, so the crossbar can send
one cell per cycle.

Each pulse on ``ing_credit`` is one credit, and at most one is sent per cycle.
The crossbar sends one cell per credit and must not send a cell without one.
The slice keeps the credits outstanding (sent and not yet used by an arriving
cell) no larger than its cached free indices less the largest single bank's
cache. With at most eight indices cached per bank, no more than
8 x (``BANKS`` - 1) credits are outstanding (56 at eight banks), and the
crossbar's counter must hold that many.

The slice takes each cell sent on a credit. A cell that the framing rules drop
has used its credit like any other, and the headroom it frees lets a new credit
go out. A cell whose header parity bit is wrong is dropped. A cell whose data
parity is wrong is stored, reads back uncorrectable and leaves as a stomp.
Dropped cells never reach the egress and are counted in ``DROPS``.

A cell on the pins in cycle P can be granted from cycle P+3, so it reaches the
egress pins in cycle P+11 at the earliest.

``ing_ready`` is low from a core reset until every bank has filled its free
list. While it is low the slice takes no cell and sends no credit, and a cell
on the pins is ignored and not counted. When ``ing_ready`` falls, the
crossbar must:

- clear its credit count;
- end its open packet, if any, without sending the rest of it;
- send nothing until ``ing_ready`` is high and a new credit has arrived, and
  then start with the start cell of a packet.

Egress link
-----------

Transfers
~~~~~~~~~

A transfer is one cycle with ``egr_valid`` high, for the port on ``egr_port``.
The slice sends at most one transfer per cycle. The editors have no
back-pressure other than their credits and must accept each transfer.

.. list-table::
   :header-rows: 1

   * - transfer
     - ``egr_stomp``
     - ``egr_data``, ``egr_header``, ``egr_parity``
   * - cell
     - low
     - as stored, after correction, with parity generated again from the
       corrected words
   * - stomp
     - high
     - zero

A port receives one packet at a time. Its cells arrive in order, and the
packet is ended by its end cell or by one stomp, after which the editor
discards the packet. Transfers to different ports interleave in the order of
the port round robin. A multicast packet is copied to every port in its mask,
each copy in order, and the copies to different ports may interleave in any
order. The header is sent as stored, so a multicast copy carries the packet's
mask and its ``egr_port`` names the port.

Stomps
~~~~~~

A port's packet ends with a stomp in these cases:

- the packet was stomped at ingress (a start cell arrived at its open queue,
  or its end cell had the wrong cell count), and the port finds that the next
  cell is a start cell, or finds no next cell and the packet closed;
- the port is in a unicast packet and its underrun timer passes the limit in
  ``UNDERRUN``;
- a cell of the packet reads back uncorrectable, and the stomp takes that
  cell's place.

The underrun timer counts the cycles in which the port is in a unicast
packet, holds a credit and waits for the packet's next cell to be appended.
It clears at each grant. After an underrun stomp the queue's open packet is
discarding, so its remaining cells are dropped at ingress.

A stomp can reach an editor that holds no open packet, when the start cell
itself reads back uncorrectable. It ends nothing, and its credit is returned
as for any transfer.

After an uncorrectable cell, the following cells of that packet on that port
are still granted and read, so that their banks free them, but nothing is
sent for them up to and including the end cell. The slice restores their port
credits itself. A stomp that the port would issue later for the same packet
(an ingress stomp or an underrun) is suppressed in the same way, so the
editor sees one stomp for the packet. A suppressed underrun stomp still sends
the queue's open packet to discarding and counts once in ``DROPS``.

Grant notices
~~~~~~~~~~~~~

``egr_grant_valid`` is high in cycle G+1 for each cell read granted in cycle
G, with its port on ``egr_grant_port`` and its bank on ``egr_grant_bank``.
Reads that leave as a stomp or are suppressed have their notice too. Stomps
that the scheduler issues have none. The transfer of a read whose notice is
in cycle N is on the egress pins in cycle N+7, for the same port, unless it
is suppressed. A stomp issued by the scheduler in cycle G is on the pins in
cycle G+8, like a read granted in its place.

Port credits
~~~~~~~~~~~~

The slice keeps one credit counter per port, from 0 to 63. Each grant and each
stomp transfer takes one credit of its port in the cycle in which it is granted
or issued. A port with no credit is not granted and issues no stomp. The editor
of port n returns one credit for each transfer it receives, stomps included, as
a one-cycle pulse on ``egr_credit[n]``. It returns nothing for a suppressed
read, since nothing was sent. Its full credit count is the depth of its own
buffer and must not exceed 63.

``egr_ready`` is low from a core reset until every bank has filled its free
list. While it is low the slice sends nothing and ignores ``egr_credit``, and
the editors must drop any open packet. Once ``egr_ready`` is high, each
editor returns its full credit count. A pulse counts in any cycle in which
``egr_ready`` is high.

Configuration ring
------------------

Transfers
~~~~~~~~~

The ring is a byte-wide chain of nodes clocked by ``ring_clk``, one node per
slice. A transfer is seven bytes on consecutive cycles with ``ring_in_valid``
high, the first marked by ``ring_in_start``. Transfers may follow one another
without a gap. The ring master drives ``ring_in_valid`` low whenever it has
no transfer to send, and during its own reset. A transfer may pass a node whose ring
reset is asserted, and comes back untaken.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - command: bit 0 write, bit 1 taken, bits 7:2 zero
   * - 2
     - register address
   * - 3 to 6
     - register data, most significant byte first

A node forwards each byte one ``ring_clk`` cycle later, with
``ring_out_valid`` and ``ring_out_start`` following ``ring_in_valid`` and
``ring_in_start``. It decrements the hop count of each transfer it forwards,
modulo 256, and passes bits 7:2 of the command unchanged. A transfer for the
node n places along the ring is sent with hop count n, and it returns to the
master with its hop count reduced by the number of nodes.

A node that is out of reset and sees a hop count of zero takes the transfer.
It sets the taken bit, and then:

- for a write, updates the register after byte 6 and forwards the data bytes
  unchanged;
- for a read, replaces bytes 3 to 6 with the register.

A transfer to an unknown address or a write to a read-only register is taken
in the same way. The read returns zero and the write is ignored.

A node in reset forwards every transfer with its hop count decremented and
its taken bit unchanged, because the forwarding registers are outside the
ring reset. It takes no transfer, so one addressed to it comes back untaken.

The ring master repeats any transfer that comes back with its taken bit
clear. Reads have no side effect, so a repeated read is harmless. Writes to
one register must stay in order, so the master sends a write only after the
previous write to that register of the same node has come back taken.

A ring reset returns all registers to their defaults, and the configuration
must be written again afterwards. A write in a transfer that overlaps the
reset can come back taken and still be lost, so the rewrite starts after
``ring_rst_n`` has risen.

Registers
~~~~~~~~~

All registers are 32 bits. Bits that the table does not name read as zero,
and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - cleared by
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x53425546
     - constant
     - the slice's identity
   * - 0x01
     - ``QUANTUM``
     - read, write
     - 0x04040404
     - ring reset
     - class c quantum in bits ``8c+7`` to ``8c``, in 64-byte units (0 acts
       as 1)
   * - 0x02
     - ``UNDERRUN``
     - read, write
     - 0x00000040
     - ring reset
     - bits 15:0, underrun limit in core cycles
   * - 0x03
     - ``ECC_INJECT``
     - read, write
     - 0
     - ring reset
     - bits 1:0: 0 none, 1 single-bit error, 2 or 3 double-bit error on
       each cell written
   * - 0x04
     - ``DROPS``
     - read
     - 0
     - core reset
     - bits 15:0 cells dropped at ingress, bits 31:16 packets stomped at
       ingress
   * - 0x05
     - ``ECC_ERRORS``
     - read
     - 0
     - core reset
     - bits 15:0 corrected reads, bits 31:16 uncorrectable reads
   * - 0x06
     - ``PARITY_ERRORS``
     - read
     - 0
     - core reset
     - bits 15:0 cells with bad data parity, bits 31:16 cells with bad header
       parity

Each 16-bit status field saturates at 0xFFFF by itself, and reading does
not clear it. The fields count as follows:

- ``DROPS`` counts cells taken at ingress and dropped by the framing rules,
  those of a discarding queue included, and packets stomped by the framing
  rules or by an underrun, each packet once.
- ``ECC_ERRORS`` counts cell reads flagged corrected or uncorrectable,
  multicast copies and suppressed reads included. A read with both flags
  counts in both fields.
- ``PARITY_ERRORS`` counts cells taken at ingress with a wrong parity bit,
  whether stored or dropped. A cell with both kinds of error counts in both
  fields.

``ECC_INJECT`` inverts data bit 0 (single) or data bits 0 and 1 (double) of
data word 0 of each cell written while the core's copy is set. It is for
test only.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The core runs from its own copies of ``QUANTUM``, ``UNDERRUN`` and
``ECC_INJECT``. A write crosses to the core one whole register at a time by a
request and acknowledge handshake, so a new value takes effect some cycles
after byte 6. Writes cross in the order they were taken, and the core ends
with the last value written.

The core's copies reset to the defaults. After the ring reset ends, and after
a core reset ends (seen in the ring domain through a synchroniser), the node
sends every writable register across once. A write taken during that resend
crosses after it.

The core samples the status counters on a request from the ring node, and
each register crosses back whole, so both halves come from one core cycle.
Sampling repeats continuously, so a read returns a value at most a few
microseconds old. The node's copies of the status registers are cleared by
the ring reset. A read soon after a ring reset can therefore return zero, and
a read soon after a core reset can return a value sampled before the reset.

Resets
------

Both resets are asynchronous and active low at the pins, and each is
synchronised in its own domain by two flip-flops. All flip-flops reset
synchronously, so each clock must run while its reset is low, and each reset
must be held low for at least two cycles of its clock. ``ring_clk`` must run
whenever ``clk`` runs. The core reset reaches
the banks through one further register stage. In ``test_mode`` the
synchronisers are bypassed.

Core reset alone
~~~~~~~~~~~~~~~~

Once the synchronised core reset takes effect, ``ing_ready``, ``ing_credit``,
``egr_ready``, ``egr_valid`` and ``egr_grant_valid`` are low. The reset
clears the queues, the allocator caches, the ingress and port credit counters
and the status counters, and all cells in the buffer or in flight are lost.
Each bank refills its free list. ``ing_ready`` and ``egr_ready`` stay low
until every bank has filled its free list, and the crossbar and the editors
act on them as the links above describe.

The core's copies of the writable registers return to their defaults and are
sent again once the reset ends. The ring node is not reset. It goes on
forwarding and taking transfers, and a write during the core reset updates
the ring register and reaches the core with the resend.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring registers return to their defaults while traffic continues. The
core keeps its copies until the resend after the ring reset replaces them
with the defaults. The node forwards transfers throughout and takes none
until it is out of reset.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below count rising edges of the port's clock from edge 0, the
first at which its reset pin is high, with the release meeting setup to that
edge. Each figure is the rising edge at which the port samples the transfer,
so ``ing_ready`` and ``egr_ready`` rise after edge 36 and the first
``ing_credit`` is high at edge 46. The core figures are
printed by the testbench run ``core_reset``. The ring figures were measured
in a directed simulation of the ring node alone, at six phases of
``ring_clk``, and the run ``ring_reset`` repeats the first case.

.. list-table::
   :header-rows: 1

   * - port
     - first edge, after its reset ends, at which
     - clock
     - edge
   * - ``ing_*``
     - ``ing_ready`` is high and a cell is taken
     - ``clk``
     - 37 (``bench_core_reset_to_ready_cycles``)
   * - ``ing_credit``
     - the first credit is sent
     - ``clk``
     - 46 (``bench_core_reset_to_first_credit_cycles``)
   * - ``egr_credit``
     - ``egr_ready`` is high and a credit counts
     - ``clk``
     - 37, with ``egr_ready``
   * - ``ring_in_*``
     - byte 0 of a transfer is taken
     - ``ring_clk``
     - 2, or 3 when the release falls in the synchroniser's sampling window
   * - ``ring_out_*``
     - a byte is forwarded
     - ``ring_clk``
     - no gap, forwarding runs through the reset

A cell is taken in any cycle with ``ing_ready`` high, so the first cell can
follow the first credit. The crossing times below come from the same
directed simulation of the ring node.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - cycles
   * - write
     - byte 6 of a taken write
     - the core's copy updated
     - 6 to 7 ns typical, 75 ns measured worst, 100 ns (25 cycles of ``ring_clk``) bound
   * - resend after a ring reset
     - cycle 0 of ``ring_clk``
     - all core copies at their defaults
     - about 58 ns
   * - resend after a core reset
     - cycle 0 of ``clk``
     - all core copies equal to the ring registers
     - about 65 ns, and up to 74 cycles of ``clk`` after a reset of two or three cycles (``bench_core_reset_resend_cycles``)
   * - status sample
     - a counter's change in the core
     - the new value readable on the ring
     - one handshake of 6 cycles of ``ring_clk`` for each of the three status registers in turn

Scan and test
-------------

All flip-flops are scan flip-flops, and each clock gate takes ``scan_en`` on
its test enable. In shift mode ``clk`` and ``ring_clk`` both carry the 100 MHz
scan clock, ``scan_en`` is high and ``test_mode`` is high. ``test_mode`` stays
high through capture, so that the resets are driven from the pins. In
functional operation ``scan_en`` and ``test_mode`` must be low.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - clock
   * - 0 to 8
     - slice core logic
     - ``clk``
   * - 9
     - ring node
     - ``ring_clk``
   * - ``10 + 4b`` to ``13 + 4b``
     - the four chains of bank b
     - ``clk``

Chains are stitched by location after placement, one clock domain to a
chain, so their lengths and order are known only from the placed design. The
RTL ties ``scan_out`` low and the flow connects the chains.

Bank ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, registered once in the slice
   * - ``bank_id``
     - in
     - three-bit strap, the bank's number
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - four chains
   * - ``wbus_in_*``
     - in
     - eastbound fields from the west
   * - ``wbus_out_*``
     - out
     - the same fields, passed on to the east
   * - ``rbus_in_*``
     - in
     - westbound fields from the east, zero at the last bank
   * - ``rbus_out_*``
     - out
     - westbound fields merged with this bank's, to the west

The fields on ``wbus_*`` and ``rbus_*``, their widths and the cycle of each
response are given under Rows and buses in the specification, and what a bank
does with each field under Bank operations. A field's data signals carry
meaning only in a cycle in which its valid signal is high. The cell write
fields change with every cell that the slice receives, in both rows, while
``wr_valid`` marks only the cells written into a bank of that row.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
below. Cases marked "never" are kept out by the slice, and a bank's behaviour
in them is not defined.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - cell write and cell read of one bank in one cycle
     - never, because the allocator writes each cell into a bank other than
       the one read in that cycle
   * - cell write and a later read of that cell
     - the read is launched at least one cycle after the write and reaches
       the macros after it, so it returns the written cell
   * - link write and next-pointer read of one entry
     - never in one cycle, and the read follows the write
   * - link write and next-pointer read of two entries of one word in one
       cycle
     - allowed, and the read returns the old word, in which the entry read
       is current
   * - free-list push and pop in one bank in one cycle
     - allowed, and the pop takes an older entry, or returns ``fl_valid``
       low if the list held none
   * - pop while the bank's ``busy`` is high
     - ``fl_valid`` low
   * - append and grant of the tail of the same list in one cycle
     - the list counts as empty for the append, so no link is written and
       the new cell becomes the head and tail
   * - multicast append while the queue's head packet is being copied, with
       the list's tail in that packet
     - the list counts as empty for the append, so no link is written into
       the packet, and the new cell is held as the list's head for the next
       packet
   * - stomp decided in the cycle of an append to the same queue
     - the stomp applies first, so a cell of the stomped packet is dropped,
       and a start cell opens a new packet without stomping again
   * - several ports with a credit and something to send
     - one port is granted per cycle, in round robin
   * - ingress credits at zero
     - the crossbar holds its cells for as long as needed, and the slice
       sends a credit once its cached indices allow one
   * - port credits at zero
     - the port is not granted and issues no stomp, its underrun timer
       stops, and the other ports go on
   * - port credit returned in the cycle of a grant of that port
     - both count, and the counter is unchanged
   * - port credit returned while ``egr_ready`` is low
     - ignored, and the editor returns its full count after ``egr_ready``
       rises
   * - ring write and core reset at once
     - the ring register takes the write, the core's copy returns to its
       default, and the resend after the reset brings the written value
       across
   * - ring write during a resend
     - crosses after the resend, so the core ends with the written value
   * - ring transfer for a node in ring reset
     - forwarded untaken with its hop count decremented, and repeated by the
       master
