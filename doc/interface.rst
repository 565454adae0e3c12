Gritstone-SBUF interface
========================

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
