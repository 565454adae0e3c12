Gritstone-SBUF design review
============================

The architecture plan of Gritstone-SBUF was reviewed before any design work
started. The review worked concrete cases through the plan step by step:
ordinary traffic, limits, errors and mode changes, and the budgets recomputed
across the level boundary and the corners. Only faults that could be shown
with a failing case were kept. Each fix was made in the plan before design
work, and the specification was written from the fixed plan.

Findings R1 to R12 come from that review. A second review read the plan
against the statement of work and found S1 to S6. Those cases were worked by
hand and nothing was run for them.

Testbench runs are named by their ``+test`` value. The Murphi models are
``model/sbuf_messages.m`` (messages) and ``model/sbuf_pipeline.m`` (the queue
and free-list pipeline, cycle by cycle). Flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One backlogged queue kept as a single list gets one cell per 6-cycle
       next-pointer round trip, however deep the prefetch. That is 77 Gb/s at
       96-byte packets against 100G, and about 309 Gb/s for the four-port
       workload against 400.
     - serious
     - Each queue and each multicast cursor is kept as two lists, A and B,
       that alternate at append and at read. A cell links to the cell two
       places behind it, so two walks are in flight and a queue gives a cell
       every 3 cycles.
     - ``drain`` (``queue_drain_gbps``), ``workload`` (``egress_gbps``),
       ``model/sbuf_pipeline.m``
   * - R2
     - The buffer is nearly full with all free cells in one bank, or that
       bank is read three cycles running. With a credit sent for each free
       cell, a credited cell can arrive with no cached index outside the bank
       being read. Refill takes 6 cycles, the two-entry skid buffer
       overflows and the cell is lost.
     - serious
     - A credit is sent only against a cached index, and outstanding credits
       never exceed the cached indices less the largest bank's cache, so
       every arrival finds indices in two banks. Caches are eight deep,
       counting pops in flight.
     - ``full``, with an assertion that no credited cell is dropped or
       delayed
   * - R3
     - Core reset alone in mid-traffic. The crossbar keeps its unused credits
       and half a packet, and the editors keep credits and an open packet.
       Credits are doubled or lost, and packets restart without a start cell
       or never end.
     - serious
     - ``ing_ready`` and ``egr_ready`` stay low from the reset until every
       bank has filled its free list. The crossbar then clears its credits
       and ends its open packet, the editors drop open packets and return
       their full credit count when ``egr_ready`` rises, and the slice's
       counters restart from zero.
     - ``core_reset`` (reset in mid-packet on both links, a transfer in the
       first cycle after each ready rises)
   * - R4
     - After a ring reset alone, a register that was written twice shows no
       edge on the toggle handshake, so the core keeps the old value while
       the ring reads back the default. After a core reset alone, the core's
       copies fall to their defaults and are never sent again, or are unknown
       after power-up.
     - serious
     - The core's copies reset to the defaults. After either reset ends, the
       ring node sends every writable register across once, started by its
       own reset release or by the core's, synchronised into the ring domain.
     - ``ring_reset`` and ``core_reset`` after configuration writes, and the
       four-state reset simulation
   * - R5
     - A single-bit error in a header's port field puts the cell into another
       port's queue, so one packet loses a cell and another gains a middle
       cell. A multicast start cell with an empty mask leaves cells that are
       never freed. A cell accepted in the cycle its packet is stomped is
       appended after the stomp.
     - serious
     - An open-packet state per queue is checked at append. Bad header
       parity, an empty multicast mask and a non-start cell with no open
       packet are dropped. A start cell stomps an open packet, an end cell's
       count is checked against its length, and a stomp decided in the cycle
       of an append applies to that append.
     - ``framing`` (parity errors, truncated and overlong packets, empty
       mask, an underrun in the cycle of an arrival),
       ``model/sbuf_messages.m``
   * - R6
     - The "all banks ready" AND chain was fed by the zero tie on the last
       bank's westbound input, so ready never rose and no credit went out.
     - serious
     - Each bank drives ``busy``, merged by OR like every westbound field,
       so the zero tie reads as not busy.
     - every testbench run, ``core_reset``
   * - R7
     - A register partway along a row, proposed as a use of the spare
       latency cycles, gives the banks different read latencies. Two
       responses then OR together on one westbound field, and the latency
       spread becomes 1.
     - moderate
     - No register inside a row. A spare cycle may only hold a stage that
       every bank's read passes once.
     - ``workload`` (``read_latency_spread_cycles``, per-bank latency
       assertion) on the RTL and on both netlists
   * - R8
     - A 140 x 150 um bank at 48% utilization leaves 2,590 um2 for logic.
       That is about what the estimate needs before hold buffers at the macro
       pins and the 8 to 24% growth from scan insertion to routing.
     - moderate
     - The bank outline is set from the synthesized area at 48% (about
       155 x 155 um), and the slice outline follows.
     - floorplan check, first placement run in ``runs/``
   * - R9
     - The outline's width was used up, leaving no area or tracks east of the
       last banks for the clock entry at the northeast corner and the tie
       cells of their westbound inputs.
     - moderate
     - A 10 um east margin holds the clock entry and the tie cells.
     - floorplan check, first full routing run of the slice in ``runs/``
   * - R10
     - The deficit round robin charged the packet length at the first cell,
       but a queued packet's header is in its bank, not at the top.
     - minor
     - Each granted cell is charged 64 bytes, and the end cell is corrected
       to its byte count when its header returns in cycle G+7. A deficit may
       go negative.
     - ``drr`` (two classes on one port with unequal quanta, byte shares
       checked)
   * - R11
     - At 129-byte packets 400G needs 1.007 cells per cycle, and one cell
       per cycle carries 397 Gb/s. The plan had recorded this as accepted.
     - minor
     - No design change. It stays an open item against the statement of
       work, measured and listed.
     - ``size129`` (rate printed), a row in ``signoff/pending``
   * - R12
     - A ring write in the first ring cycle after the ring reset ends, while
       the synchronised reset still holds the node, is lost with no way to
       refuse it. Transfers for nodes further along are lost during a ring
       reset.
     - moderate
     - Each transfer carries a taken bit back to the ring master, which
       repeats a transfer that no node took. The interface document gives
       the first ring cycle in which a write is taken, once measured on the
       RTL.
     - ``ring_reset`` (a write in the first ring cycle after the reset is
       repeated and then takes effect)
   * - S1
     - The port mask of a multicast packet queued behind the head is not at
       the top when that packet reaches the head, because only the first
       packet's mask can be kept at append.
     - serious
     - The 4-bit start mask of the linked cell travels in the link write, in
       the 16-bit next-cell entry (256 entries fill the 64x64 register file)
       and in the next-pointer response.
     - ``multicast`` (queued packets with different masks),
       ``model/sbuf_pipeline.m``
   * - S2
     - A multicast append writes its link into the tail of the packet being
       copied. The queue head moves only when the last copy ends, so that
       tail can already have been freed after its last copy and reused by
       another queue, whose list the link then corrupts.
     - serious
     - A list whose tail is in the packet being copied counts as empty for
       appends, and the new cell is held as that list's head for the next
       packet.
     - ``multicast`` (appends during a copy with cells being reused),
       ``model/sbuf_messages.m``, ``model/sbuf_pipeline.m``
   * - S3
     - A truncated packet waiting deep in a queue is joined to the packet
       behind it. Stored cells carry no start mark, and one stomp state per
       queue cannot name a packet that is still waiting.
     - serious
     - The next-cell entry carries the start mask. A port in a packet that
       finds a start cell next sends a stomp first.
     - ``framing`` (a truncated packet behind a backlog),
       ``model/sbuf_messages.m``
   * - S4
     - Port delays against ``clk`` at the pin can't be met. The clock enters
       at the northeast corner and the port registers are in the west
       column, so the insertion delay to them (up to 600 ps) uses up the
       450 ps and 600 ps that the ingress and egress output budgets leave
       after the clock edge.
     - moderate
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival`` of the sign-off SDC procedures). The integration
       notes give that arrival as the clock latency that the crossbar and
       the packet editors must match.
     - sign-off timing of the routed slice (port budgets, skew at the port
       registers), recorded in ``runs/``
   * - S5
     - An uncorrectable cell ends its packet early with a stomp, but the rest
       of the packet is still granted and takes port credits. It is never
       delivered, so no credit comes back for it and the port's credits
       leak away.
     - serious
     - The remaining cells are read and discarded, so their banks free them,
       and the slice restores their port credits itself. The editors return
       credits only for transfers received, stomps included.
     - ``ecc`` (double-bit injection in mid-packet, port credits checked
       back at their full count)
   * - S6
     - A ring node in reset swallows the transfer that the ring master is
       waiting to see come back, and the master waits indefinitely.
     - serious
     - The forwarding registers are outside the ring reset. A node in reset
       passes every transfer on with its hop count decremented and its taken
       bit unchanged.
     - ``ring_reset`` (transfers for other nodes during the reset come back
       untaken)

Later changes
-------------

Changes made after the review, each with the run that called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - In the routed bank (run H) the write clock gate's enable, decoded from
       ``wbus_in_wr_valid`` and ``wbus_in_wr_bank``, misses setup by 22 ps,
       since the gate is clocked 142 ps ahead of the registers' mean arrival.
     - serious
     - The gate opens on ``wbus_in_wr_valid`` alone. The capture registers of
       the row's four banks then clock on every write in the row rather than
       one in four, about 650 flip-flops each, and ``write_valid`` still
       qualifies the write.
     - every testbench run, and the bank's sign-off timing
   * - L2
     - A south-row bank's M4 pins lie 24 nm off the slice's M4 tracks (run H
       abstract in the slice floorplan).
     - moderate
     - Open. A bank with both buses on M6 (runs I and J) filled M6 over the
       macro row, and global routing's incremental reroute then stopped on
       GRT-0183 in every repair, so the bank keeps the westbound bus on M4
       and the slice's router reaches those pins off track.
     - the slice's detailed route of the south row
   * - L3
     - Port 3 with a unicast and a multicast class of equal quanta and
       64-byte packets: the multicast class takes 19.7% of the bytes. After
       each copy the candidate is not ready again until the copy has ended on
       every port of its mask, so the pointer leaves it after one packet per
       visit.
     - moderate
     - Keeping the deficit alone would let it grow without bound, since the
       class would still send one packet a visit. Instead the pointer stays on
       the candidate while its deficit is positive and the queue's next packet
       is complete and has the port in its mask, and the port waits for that
       copy to start. The mask is read from the held first cell, the queue
       head or the port's own cursor. The wait ends after 15 cycles, so a port
       stalled in the same copy cannot hold the others, and leaving clears the
       positive deficit as before.
     - ``drr`` (``drr_multicast_short_share_percent``, 49.1% against 50%)
   * - L4
     - At the slice's global route the enable of row 1's write clock gate in
       the launch register misses setup by 104 ps (row 0 by 54 ps). It comes
       from the scheduler's candidate registers through the underrun stomp,
       the framing's append and the allocator's bank choice, about 900 ps,
       and the gate is clocked about 170 ps ahead of the flip-flops. The
       deficit flags (``positive``) miss by 14 ps through the refund adder
       and the zero test of its 16-bit sum.
     - serious
     - The gate opens on the registered ingress valid, for every cell and in
       both rows. ``wr_valid`` is not gated and stays exact, so a dropped cell
       or one for the other row writes no bank. For each cell the row that is
       not written clocks its 593 launch flip-flops without need, and both
       rows do for a dropped cell. The other four gates of the top take
       their enables from registers or from ``ing_valid`` and ``ready`` at
       the ingress register, and are unchanged. For the deficit
       flag, both upper sums and their signs are formed ahead of the refund's
       carry out of the low six bits, which then picks one.
     - every testbench run and ``make check-xprop``. The slice's timing after
       the change has not been run.
   * - L5
     - In the slice's second run the bank reset, one flip-flop at the column
       after synthesis merged the eight equal registers, misses setup by
       63 ps to the far banks' ``rst_n`` after the tree on placement
       estimates, and by 2.65 ps on the global-route estimate.
     - moderate
     - Each bank's reset register is kept from merging, so that the placer
       puts it beside the bank's pins and the long path ends at a register
       of the top. ``core_up`` then leaves the core from its own register.
     - every testbench run, and the slice's third run from synthesis
   * - L6
     - On the slice's seventh and eighth routed layouts setup misses by
       78.1 ps and 52.7 ps at SS, and over 1,000 of the failing endpoints are
       reached from the scheduler's candidate registers. Their paths pass
       the 8:1 candidate views, each port's request, the port round robin
       and the grant into the queue pointers, the allocator and the row
       launch in one cycle, about 26 cells.
     - serious
     - Each port's request, stomp, end bit, list turn and head pointer are
       registered a cycle ahead from its candidate's view. A port rests in
       the cycle after its own grant or pointer move, so the registered view
       already holds its updates, and otherwise its head only fills. A cell
       for the candidate's queue in the ingress register withholds the
       stomp of an empty list, and a response landing in a resting cycle
       waits a cycle. The last bit stays live. Assertions compare every
       registered request with the live view.
     - every testbench run, with the figures unchanged but the random run's
       stomp count; placement of the slice (endpoints within 20 ps of
       failing fell from 580 to 216). It has not been routed.
   * - L7
     - A core reset held for two or three ``clk`` cycles makes a ``core_up``
       low pulse shorter than a ``ring_clk`` period, which the ring node's
       synchroniser can miss. The node then never sends the writable
       registers again, and the core runs from their defaults.
     - serious
     - ``core_up`` rises again only once the ring node's synchronised copy,
       returned to the core through a synchroniser, reads low, so every core
       reset reaches the node.
     - ``core_reset`` (resets of two and three cycles at each phase of
       ``ring_clk`` after writes of ``ECC_INJECT`` and ``UNDERRUN``,
       ``core_reset_resend_cycles``)
   * - L8
     - A ring read of a status register sent each byte from the node's live
       copy, which a status handshake can refresh between bytes 3 and 6, so
       the two halves could come from two samples.
     - moderate
     - Byte 3 goes out from the register and bytes 4 to 6 from a copy taken
       with it.
     - ``ring_reset`` (``PARITY_ERRORS`` read back to back while both halves
       count, each read's halves and order checked)
   * - L9
     - A core reset during a status handshake cleared the acknowledge while
       the request was still up, and the crossing reloaded ``status_data``
       from the cleared counters while the ring node could be capturing it.
     - moderate
     - The acknowledge has no reset and follows its synchronised request, so
       ``status_data`` is loaded once as the request arrives.
     - ``core_reset`` (core resets swept across a status handshake) and
       ``full``, with the crossing's assertion ``status_data_held``
   * - L10
     - Scan stitching joined each flip-flop to the next in location order, so
       five of the slice's eight synchroniser first stages also drove the scan
       input of an unrelated flip-flop up to 8.3 um away, a load on the node
       that must resolve metastability.
     - moderate
     - Each second stage follows its own first stage in the chain, and the
       two are never cut between chains.
     - ``make own-sync-chains`` on the stitched slice (fails on the earlier
       stitching, and on its bad case)

Budget notes
------------

Two budget notes from the review needed no change to the plan but bind the
implementation.

ECC decode with parity regeneration takes about 930 ps at the slow corner in
LVT cells and over 1 ns in RVT, so it needs LVT cells or a second decode
stage. The plan's read latency was 7 cycles against the limit of 9, which
left two spare cycles. The specification spends one of them on the second
decode stage (syndromes in G+5, correction and parity in G+6), so the read
latency is 8 cycles against 9. Each bank's read passes the stage once, as R7
requires. The ``workload`` run covers the latency, and sign-off timing covers
the stage.

The slice grid's 2% share of the static drop holds only with bumps at most
50 um apart on each rail, modelled at their pad size. The power grid must
keep to that spacing, and the IR-drop check of sign-off on the routed slice
covers it.
