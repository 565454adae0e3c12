Gritstone-SBUF specification
============================

Gritstone-SBUF is the shared-buffer egress slice of a 25.6 Tb/s switch. One
slice serves four 100G egress ports. It accepts one 64-byte cell per cycle of
the 1.0 GHz core clock from the ingress crossbar, stores it in one of eight
banks, and sends one cell per cycle to the packet editors. The chip has 64
slices.

The design has two levels. The top level ``sbuf_slice`` holds the queues, the
scheduler, the allocator, the ports and the configuration ring node. The
partition ``sbuf_bank`` holds 256 cells and is hardened once and placed eight
times. The flat design is the slice with its eight banks.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``BANKS``
     - 8 (6 allowed)
     - bank partitions, in two rows of ``BANKS/2``, so the count is even
   * - cells per bank
     - 256
     - fixed at every bank count
   * - cell pointer
     - 11 bits
     - bank (3) and index (8)
   * - queues
     - 20
     - 16 unicast (port x class) and 4 multicast (class)
   * - top scan chains
     - 10
     - nine in ``clk``, one in ``ring_clk``
   * - bank scan chains
     - 4
     - per bank, brought out to their own slice ports

The rate does not depend on ``BANKS``. Only the capacity does.

Cell format
-----------

A cell is 512 data bits, a 56-bit header and 9 parity bits. Every cell of a
packet carries the whole header. The header fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``sop``
     - first cell of a packet
   * - 1
     - ``eop``
     - last cell of a packet
   * - 15:2
     - ``length``
     - packet length in bytes, 1 to 16383
   * - 17:16
     - ``port``
     - destination port of a unicast packet
   * - 21:18
     - ``mask``
     - destination ports of a multicast packet, bit n for port n
   * - 23:22
     - ``class``
     - traffic class
   * - 24
     - ``multicast``
     - the packet is multicast
   * - 55:25
     - ``tag``
     - carried unchanged, not interpreted

Parity is even. Bit w of the parity field (w = 0 to 7) is the XOR of data
bits ``64w+63`` to ``64w``. Bit 8 is the XOR of the 56 header bits.

A packet of ``length`` bytes has ``ceil(length/64)`` cells. The last cell
carries ``((length-1) mod 64) + 1`` bytes. A cell with both ``sop`` and
``eop`` is a one-cell packet.

Unicast cells go to queue ``4*port + class``. Multicast cells go to queue
``16 + class``, and ``port`` is ignored.

Storage and protection
----------------------

A bank stores a cell as nine SEC-DED words. Data word w (w = 0 to 7) is a
(72,64) Hsiao code word and the header is a (64,56) Hsiao code word. The 640
bits are laid out as below and split over the five 256x128 macros, macro m
holding bits ``128m+127`` to ``128m``. The parity bits are not stored.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``72w+63`` to ``72w``
     - data word w
   * - ``72w+71`` to ``72w+64``
     - check bits of data word w
   * - 631 to 576
     - header
   * - 639 to 632
     - check bits of the header

The bank checks the parity of every captured cell. A word whose parity bit is
wrong is stored with two of its check bits inverted, so it decodes as
uncorrectable. On read, a single-bit error in any word is corrected and the
read is flagged ``corrected``. A double-bit error in any word flags the read
``uncorrectable``. Parity is generated again from the corrected words.

The ECC injection register can invert data bit 0 (single) or data bits 0 and 1
(double) of data word 0 of every cell written while it is set. It exists for
test only.

Each bank also holds:

- the free list, a FIFO of free cell indices in one 64x64 two-port register
  file, eight 8-bit entries to a word, filled with all 256 indices after reset;
- the next-cell list, one 16-bit entry per cell in one 64x64 two-port register
  file, four entries to a word;
- a three-bit copy count per cell, in flip-flops.

A next-cell entry describes the cell that follows in the same list:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - index of the next cell
   * - 10:8
     - bank of the next cell
   * - 11
     - the next cell is an end of packet
   * - 15:12
     - start mask: zero for a cell that is not a start of packet; for a start
       cell, the multicast mask, or the one-hot destination port of a unicast
       packet

Both register files are written one entry at a time with the write mask. A
read and a write of one word in the same cycle return the old word. The top
never reads an entry in the cycle that writes it.

Slice pipeline
--------------

Cycles are counted from the cycle in which a cell is on the ``ing_*`` pins
(cycle P) and from the cycle in which the scheduler grants a read (cycle G).
"Holds in cycle n" means the register is loaded at the end of cycle n-1.

.. list-table::
   :header-rows: 1

   * - cycle
     - write of a cell on the pins in cycle P
   * - P
     - cell on ``ing_*``
   * - P+1 (A)
     - ingress register holds the cell; parity check, header decode, framing,
       bank choice and queue append
   * - P+2
     - row launch register; the cell is in its queue, and the port requests
       formed in this cycle see it
   * - P+3
     - bank capture register, ECC encode, macro write at the end of the
       cycle; the cell can be granted from this cycle

.. list-table::
   :header-rows: 1

   * - cycle
     - read granted in cycle G
   * - G-1
     - each port's request, formed from its candidate's head and registered
   * - G
     - port and queue choice, head pointer of the list in turn
   * - G+1
     - row launch register; grant notice on ``egr_grant_*``
   * - G+2
     - bank capture register; copy count decrement, free push at zero; macro
       and next-cell reads start at the end of the cycle
   * - G+3
     - macro read data
   * - G+4
     - macro output register
   * - G+5
     - decode stage register (syndromes)
   * - G+6
     - return register (corrected data, flags, regenerated parity)
   * - G+7
     - top row capture register
   * - G+8
     - egress register, ``egr_valid``

The read latency is therefore 8 cycles from grant to egress, against the limit
of 9. The spare cycle holds the second decode stage, which every bank's read
passes once, so all banks return at the same latency.

A next-pointer read issued with a grant is captured at the top in cycle G+6,
and the head it gives can be granted in cycle G+6. Its fields are captured in
the queue manager, beside the scheduler that reads them, rather than in the
row capture registers; the scheduler's match of the response to a port's
candidate is formed in the cycle before, with the response on the bus, and
registered. A free-index pop decided in
cycle P is captured at the top, and enters the allocator cache, in cycle P+6.
Next-pointer and free-index responses use their own westbound fields, so their
latency differs from the cell read without collisions.

A cell can be granted in cycle P+3. Its read is launched no earlier than P+4,
two cycles after its write, and reaches the macro after the write.

Rows and buses
--------------

The banks are numbered north row first, west to east: bank ``b`` is in row
``b / (BANKS/2)`` at position ``b mod (BANKS/2)``. Every row has an eastbound
bus from the slice's launch registers and a westbound bus into the slice's
capture registers. The bus enters the westmost bank and leaves through its
``wbus_out_*`` ports into the next bank. The westbound bus leaves the westmost
bank on ``rbus_out_*``. The eastmost bank's ``rbus_in_*`` is tied to zero.

There is no register on a bus between the slice and the last bank. A bank
passes ``wbus_in_*`` to ``wbus_out_*`` unchanged, and drives
``rbus_out_* = rbus_in_* | own return fields``. Every bank takes the eastbound
fields whose bank number equals its ``bank_id`` strap. Because at most one
read, one next-pointer read and one pop are launched per row per cycle, and
each returns at a fixed latency, no two banks drive one westbound field in the
same cycle.

Eastbound fields, each row:

.. list-table::
   :header-rows: 1

   * - field
     - signals (width)
   * - cell write
     - ``wr_valid``, ``wr_bank`` (3), ``wr_index`` (8), ``wr_copies`` (3),
       ``wr_inject`` (2), ``wr_data`` (512), ``wr_header`` (56),
       ``wr_parity`` (9)
   * - link write
     - ``ln_valid``, ``ln_bank`` (3), ``ln_index`` (8), ``ln_entry`` (16)
   * - cell read
     - ``rd_valid``, ``rd_bank`` (3), ``rd_index`` (8)
   * - next-pointer read
     - ``np_valid``, ``np_bank`` (3), ``np_index`` (8)
   * - free-index pop
     - ``pop_valid``, ``pop_bank`` (3)

The eastbound bus is 650 bits.

Westbound fields, each row:

.. list-table::
   :header-rows: 1

   * - field
     - signals (width)
     - driven in cycle
   * - cell read data
     - ``rd_valid``, ``rd_data`` (512), ``rd_header`` (56), ``rd_parity``
       (9), ``rd_corrected``, ``rd_uncorrectable``
     - G+6
   * - next pointer
     - ``np_valid``, ``np_entry`` (16)
     - G+5
   * - free index
     - ``fl_valid``, ``fl_index`` (8)
     - P+5
   * - bank filling its free list
     - ``busy``
     - every cycle

The westbound bus is 607 bits. A bank's ports carry the prefixes
``wbus_in_``, ``wbus_out_``, ``rbus_in_`` and ``rbus_out_`` before these
names, for example ``wbus_in_rd_index``.

The slice's launch register of the cell write is clock gated. Its gate opens
for every cell in the ingress register, in both rows, because the append and
the bank choice follow the same cycle's grant and settle too late for the
gate's early clock. ``wr_valid`` is not gated and is high only for a cell
appended into a bank of the row, so a dropped cell, or one for the other row,
writes no bank. The other cell write fields carry meaning only while
``wr_valid`` is high.

Bank operations
---------------

In its capture cycle a bank performs, for each valid field addressed to it:

- cell write: encode, poison words with bad parity, apply injection, write
  the five macros at ``wr_index``, and set the copy count to ``wr_copies``;
- cell read: read the five macros at ``rd_index``, decrement the copy count,
  and push the index onto the free list when the count reaches zero;
- link write: write ``ln_entry`` into the next-cell entry of ``ln_index``;
- next-pointer read: read the next-cell entry of ``np_index``;
- pop: remove the oldest free index; the response has ``fl_valid`` low when
  the free list is empty.

The capture register of the cell write is clock gated. Its gate opens on any
cell write on the row's bus, not only on one addressed to the bank, because
the bank compare does not settle ahead of the gate's early clock. Only the
registered ``write_valid`` makes use of the captured fields, so a bank that is
not addressed holds another bank's cell there without effect.

The top never sends a cell write and a cell read to one bank in one cycle. A
bank comes out of reset with ``busy`` high, writes the 256 indices into its
free list in 32 cycles, eight to a word, and then drops ``busy``. A pop
received while ``busy`` is high returns ``fl_valid`` low.

Allocation and ingress credits
------------------------------

The allocator keeps, for each bank, a cache of up to eight free indices,
counting pops in flight. Each row pops at most one index per cycle, from the
bank of that row whose cache, counting pops in flight, is lowest and below
eight, with ties to the lower position. A bank whose last pop came back empty
is passed over while another bank of its row can take a pop, until a read of
it is granted or it returns an index. Without that rule a bank with an empty
free list stays lowest and takes most of its row's pops, and three exhausted
banks in one row held the slice to 0.18 cells per cycle in a directed test.

Each accepted cell goes into a bank whose cache is not empty and which is not
the bank of the read granted in the same cycle. Among those, the bank with
most cached indices is chosen, and ties go round robin. The first and second
choices are registers: each cycle ranks the banks for the next one under each
outcome of its own take (none, from the first choice, from the second), and
the take selects among the three. The scheduler compares every port's
candidate pointer with the first choice beside its port choice, so the
allocator learns of a conflict one gate after the grant. A cell dropped by the
framing rules takes no index.

A credit on ``ing_credit`` lets the crossbar send one cell. The slice keeps
the number of credits outstanding (sent and not yet used by an arriving cell)
no larger than the cached indices less the largest single bank's cache. Every
cell that arrives on a credit therefore finds indices in at least two banks,
and a write never waits. At most one credit is sent per cycle. A dropped cell
has used its credit like any other, and the freed headroom lets a new credit
go out.

Queues
------

There are 20 queues: unicast queue ``4*port + class`` and multicast queue
``16 + class``. Each queue is two linked lists, A and B. Appends alternate
between the lists, starting with A after reset, and so do reads. A cell is
therefore linked to the cell two places behind it in the queue, which is the
tail of its own list. Each list has a head and a tail. The head carries the
pointer, end-of-packet bit and start mask of the first cell of the list, and
is pending while the next-pointer read that will give it is in flight.

Append rules, for a cell appended to list L:

- if L is empty, the cell becomes both head and tail, and no link is written;
- otherwise a link write puts the cell's entry into the next-cell entry of
  the tail of L, and the cell becomes the tail;
- a list whose tail cell is granted in the same cycle as an append counts as
  empty for that append;
- in a multicast queue, a list whose tail is in the packet being copied counts
  as empty for appends: no link is written into that packet, and the new cell
  is held as the head of L for the next packet.

Read rules, for a grant of the head cell of list L:

- if the cell is not the tail of L, a next-pointer read of it is launched with
  the cell read, and the head is pending until the response arrives in cycle
  G+6;
- if the cell is the tail, L becomes empty.

A next-pointer read of a cell is only issued after the link write into it was
launched, since an entry is never read in the cycle in which it is written.
One list therefore gives a cell every six cycles and a queue a cell every
three.

Framing
-------

Each queue has an open-packet state: closed, open (with its cell count) or
discarding. The ingress register's cell is checked in this order:

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - header parity wrong
     - drop the cell
   * - start cell of a multicast packet with an empty mask
     - drop the cell
   * - not a start cell, queue closed or discarding
     - drop the cell
   * - start cell, queue open
     - stomp the open packet, then append the cell as a new packet
   * - end cell whose packet cell count differs from ``ceil(length/64)``
     - drop the cell and stomp the packet
   * - anything else
     - append; a start opens the packet, an end closes it

To stomp a packet at ingress closes it without an end cell. Its stored cells
stay in the queue. The port that reads them ends the packet with a stomp
transfer when it finds that the next cell is a start, or finds no next cell
and the packet closed. A stomp decided in the cycle of an append applies to
that append. Every dropped cell is counted, and its credit headroom is
returned as for any other cell.

A multicast packet takes the mask of its start cell for all its cells, and
each of its cells is written with a copy count equal to the number of set mask
bits. Unicast cells are written with a count of one.

Scheduling
----------

Each port has eight candidates: its four unicast queues (candidates 0 to 3,
by class) and the four multicast queues (candidates 4 to 7, by class).

A port is idle or in a packet. In a packet it is granted only cells of that
packet, from the candidate that started it, until the end cell is granted or a
stomp transfer is issued. An idle port chooses its next packet by deficit
round robin:

- a unicast candidate is ready when the head of its list in turn is valid and
  is a start cell; packets cut through, so the rest of the packet need not be
  stored yet;
- a multicast candidate is ready for port p when the queue's head packet is
  complete (its end cell appended, or the packet closed by a stomp), p is in
  its mask, and port p has not yet copied it;
- the port's pointer stays on a candidate while that candidate is ready and
  its deficit is positive; otherwise it moves to the next ready candidate and
  adds that candidate's class quantum to its deficit;
- the pointer also stays on a multicast candidate that is not ready, for at
  most 15 cycles while its deficit is positive, if the next packet that the
  queue will copy is complete and has p in its mask (a first cell still being
  read counts as having p), and the port waits for that copy to start.
  Without this the candidate is not ready again until every port of the mask
  has ended the copy, and the pointer would leave a multicast class after one
  packet a visit;
- a positive deficit of a candidate that the pointer leaves empty is cleared;
- each granted cell subtracts 64 bytes from the deficit; when the header of a
  packet's end cell returns, in cycle G+7, the deficit gets back 64 less the
  bytes of that cell, so each packet is charged its length.

A deficit may go negative, and the candidate then waits for later rounds.

Among the ports that hold an egress credit and have something to send, one is
granted each cycle, in round robin. The slice grants at most one cell or stomp
transfer per cycle.

Each port's request is formed a cycle ahead, from its candidate's head and
the sign of its deficit, and registered. In the grant cycle it is combined
with the port's credit, its underrun timer and a next-pointer response
landing in that cycle. A port is not granted in the cycle after its own grant
or pointer move, so its registered request already reflects them, and other
changes between the two cycles only add to what it may send. A cell that
reaches an empty list is therefore granted two cycles after its append at the
earliest, and a port whose list is empty does not stomp in the cycle after a
cell for its queue was in the ingress register.

Each port has an underrun timer. It counts the cycles in which the port is in
a unicast packet, holds a credit, and the packet's next cell has not been
appended. When it passes the underrun limit, the port issues a stomp transfer
and the queue's open packet goes to discarding, so its remaining cells are
dropped at ingress. The timer clears at every grant.

Multicast copies
----------------

A multicast queue copies its head packet once complete. Each port in the mask
has a cursor with its own two list heads, which walks the packet through its
own next-pointer reads. Each copy's cell read decrements the cell's count in
its bank, which frees the cell after the last copy. When every cursor has
reached the end cell, or has issued its stomp transfer for a packet closed
without one, the queue's heads move to the next packet.

Model checking
--------------

The ordering rules of the queues, lists, copies and free lists are checked by
two Murphi models, run by ``make model``. ``model/sbuf_messages.m`` exchanges
the write, link, read, copy, free, pop and stomp messages between the queue
manager, two banks and two ports, and treats any message that a state does not
expect as an error. ``model/sbuf_pipeline.m`` steps the queue and free-list
pipeline cycle by cycle with its tables. Both check that every cell has
exactly one owner, that a read returns the written cell, that each port gets
each queue's cells in order with packets whole or ended by a stomp, and that
the buffer drains once traffic stops.

Run with the rules above as first written, the models found three faults in
multicast, which the following rules remove:

- when a copy ends, a list whose tail is still in the copied packet becomes
  empty, since that tail is freed by the last copy;
- a cursor decides whether a cell is the tail of its list against the tails
  latched when the copy starts, because a cell held for the next packet moves
  the tail;
- the copy start counts for appends in its own cycle, so an append in that
  cycle is held for the next packet.

The models also fix these points. The queue keeps the head packet's list
heads until every port of the mask has started, and holds the next packet's
cells in separate heads. A copy ends only when every cursor has finished and
none of its next-pointer reads is in flight, and the next packet's heads then
come from the cursors. A read granted in cycle G is no longer in flight once
its response is captured in G+6, the next copy starts in a later cycle and
its first grant follows in the cycle after the start, so the next packet's
first grant notice comes at least 8 cycles after that of the last cell whose
read was in flight. A pop of the free list does not see a push of the same
cycle. For a port in a packet, a closed and a discarding queue behave the same.

The models are small: two banks of two cells, one cached index per bank,
multicast packets of one or two cells and masks of one or two ports. They
leave out parity, ECC, resets, the ring, lengths, credits and the deficit
round robin, whose choices they make freely. The pipeline model returns next
pointers in G+2 and cached indices in P+3 rather than G+6 and P+6; the banks
never depend on those paths, so the shorter return only removes waiting
cycles. It does not check the rate of one cell in six cycles per list.

Egress
------

Every granted read reaches the egress register in cycle G+8 with the port of
its grant. A stomp transfer reaches it in the same cycle as a read granted in
its place would. Each transfer is one cycle with ``egr_valid`` high:

- a cell: ``egr_stomp`` low, data, header and parity as stored (corrected);
- a stomp: ``egr_stomp`` high, data, header and parity zero. It ends the
  port's open packet, which the packet editor discards.

A cell that reads back uncorrectable is sent as a stomp. The following cells
of that packet on that port are still granted and read, so that their banks
free them, but the egress suppresses them up to and including the end cell,
and restores the port credit of each suppressed transfer itself.

A grant notice (``egr_grant_valid``, ``egr_grant_port``, ``egr_grant_bank``)
announces every cell read in cycle G+1. Stomp transfers that the scheduler
issues have no notice.

Port credits: a packet editor returns one credit per transfer it received,
stomps included, as a one-cycle pulse on ``egr_credit[port]``. Each grant and
each stomp transfer takes one credit of its port. The counters hold up to 63.

Link restart and resets
-----------------------

Both resets are asynchronous and active low at the pins, and are
synchronised in their own domain by two flip-flops. All flip-flops reset
synchronously. In ``test_mode`` the synchronisers are bypassed. The core reset
reaches every bank through one further register stage, a register of its own
for each bank placed beside the bank's pins, so that no reset path crosses the
slice.

A core reset alone clears the queues, the allocator caches and all credit
counters, and makes every bank refill its free list. ``ing_ready`` and
``egr_ready`` are low from the reset until every bank has filled its free
list. While ``ing_ready`` is low the slice takes no cell and sends no credit,
and the crossbar clears its credits and ends any open packet. While
``egr_ready`` is low the slice sends nothing and ignores ``egr_credit``, and
the packet editors drop any open packet. Once ``egr_ready`` rises, they return
their full credit count.

A ring reset alone returns the ring registers to their defaults while traffic
continues. The core's copies follow them within the bounded resend time.

Configuration ring
------------------

The ring is a byte-wide chain of nodes clocked by ``ring_clk``. A transfer is
seven bytes on consecutive cycles, the first marked by ``ring_in_start``.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - command: bit 0 write, bit 1 taken
   * - 2
     - register address
   * - 3 to 6
     - register data, most significant byte first

Every node forwards every byte one ``ring_clk`` cycle later. A node decrements
the hop count of every transfer it forwards. A node that is out of reset and
sees a hop count of zero takes the transfer: it sets the taken bit, and for a
write it updates the register after byte 6, and for a read it replaces bytes 3
to 6 with the register. A node in reset forwards every transfer with its hop
count decremented and its taken bit unchanged, because the forwarding
registers are outside the ring reset. The ring master repeats any transfer
that comes back without its taken bit.

Registers, all 32 bits:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x53425546
     - constant
   * - 0x01
     - ``QUANTUM``
     - read, write
     - 0x04040404
     - class c quantum in bits ``8c+7`` to ``8c``, in 64-byte units; 0 acts
       as 1
   * - 0x02
     - ``UNDERRUN``
     - read, write
     - 0x00000040
     - bits 15:0, underrun limit in core cycles
   * - 0x03
     - ``ECC_INJECT``
     - read, write
     - 0
     - bits 1:0: 0 none, 1 single-bit, 2 or 3 double-bit error on every
       written cell
   * - 0x04
     - ``DROPS``
     - read
     - 0
     - bits 15:0 cells dropped at ingress, 31:16 packets stomped by
       framing or underrun (uncorrectable reads count in ``ECC_ERRORS``)
   * - 0x05
     - ``ECC_ERRORS``
     - read
     - 0
     - bits 15:0 corrected reads, 31:16 uncorrectable reads
   * - 0x06
     - ``PARITY_ERRORS``
     - read
     - 0
     - bits 15:0 cells with bad data parity, 31:16 cells with bad header
       parity

Unknown addresses read as zero, and writes to them or to read-only registers
are ignored. Status counters saturate and clear on core reset.

The writable registers cross to the core one whole register at a time by a
request and acknowledge handshake. The core's copies reset to the defaults.
After the ring reset ends, and after a core reset ends, the node sends every
writable register across once. The core reset reaches the ring node as
``core_up``, which falls with the reset and rises again only once the ring
node has returned it low through a synchroniser, so that a reset of two core
cycles is seen whatever the phase of ``ring_clk``. The status counters are
sampled in the core on a request from the ring node and cross back the same
way, continuously, and a sample stays unchanged until its request falls, a
core reset included. A read sends the four bytes of a register from one
sample, so a read returns a value at most a few microseconds old and never
mixes two samples.

Clocks and physical targets
---------------------------

The core clock ``clk`` enters at the northeast corner of the slice and the ring
clock ``ring_clk`` at the west edge. The two are asynchronous. The slice's
trunk runs from the corner pin down the east margin and west along the central
channel, with a tap for each pair of banks and one for the top column. Each
bank builds its own tree from the middle of its channel-side edge.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz, setup uncertainty 30 ps, hold uncertainty 8 ps
   * - insertion delay from the corner pin to any flip-flop or macro, both
       levels
     - at most 600 ps
   * - skew over every flip-flop and macro of ``clk``, both levels
     - at most 100 ps
   * - channels between partitions, and the top column to the banks
     - at most 10 um
   * - bank utilization at floorplan
     - 48%
   * - SLVT share of the cells at each level
     - at most 28%
   * - static IR drop per rail
     - bank 1%, slice grid 2%, 3% in all

Test
----

Every flip-flop is a scan flip-flop. Clock gates are the kit's ICG behind
``sbuf_clock_gate``, with ``scan_en`` on their test enable. Chains are stitched
by location after placement, one clock domain to a chain. In ``shift`` mode
both clock pins carry the 100 MHz scan clock. The RTL declares the scan ports
of both levels and ties the outputs low. The flow connects them.

Open items
----------

At 129-byte packets, 400G needs 1.007 cells per cycle and one cell per cycle
carries 397 Gb/s. This is an open item against the statement of work. It is
measured by the testbench and listed, and the design is not changed for it.
