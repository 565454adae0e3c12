Bank port budgets
=================

The bank is hardened once and placed at four positions in each row. The
eastbound bus leaves the slice's row launch register, enters the westmost
bank on ``wbus_in_*`` and passes through each bank to the next on
``wbus_out_*``. The westbound bus leaves each bank on ``rbus_out_*``, merges
with what arrives on ``rbus_in_*`` from the east, and reaches the slice's row
capture register, or for the next-pointer fields the queue manager's capture
register. Neither bus has a register between the slice and the last
bank, so a whole row is crossed in one cycle of ``clk``.

Every port delay is set so that it holds at all four positions, and so in all
eight placements. A port that meets a bank register takes the worst position
for that register. The two feed-through paths, ``wbus_in`` to ``wbus_out`` and
``rbus_in`` to ``rbus_out``, take the latest input arrival over the positions.
All delays count from the mean clock arrival at the registers
(``at_mean_arrival`` in the SDC), so they stay correct once the tree is built.

Row model
---------

Positions are numbered 0 to 3 from west to east. The model uses these
figures, all at the slow corner with the derates in.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - covers
   * - period
     - 1000 ps
     - ``clk`` at 1.0 GHz
   * - setup uncertainty
     - 30 ps
     - taken once, at the capturing register
   * - slice launch
     - 120 ps
     - row launch register to the west edge of position 0, through the top
       column and a 10 um channel
   * - slice capture
     - 120 ps
     - west edge of position 0 to the row capture register (the queue
       manager's for the next-pointer fields), setup included
   * - bank crossing
     - 170 ps
     - one bank, port to port
   * - channel
     - 10 ps
     - 10 um of wire between two banks

A position therefore adds 180 ps to either bus.

Eastbound bus
-------------

The bus reaches position k at 120 + 180k ps, and position 3 at 660 ps. That is
the input delay of ``wbus_in_*``, which leaves 1000 - 30 - 660 = 310 ps for the
capture registers and the clock-gate enables behind them. A bank passes the
bus on within 170 ps, so ``wbus_out_*`` carries 1000 - 30 - 660 - 170 = 140 ps
of output delay. The next bank then sees the bus no later than the 660 ps that
its own capture assumes, at every position.

Westbound bus
-------------

A response must leave position k by 1000 - 30 - 120 - 180k ps, which is
310 ps at position 3. The return registers therefore see 660 ps of output
delay on ``rbus_out_*``.

A response from the east reaches ``rbus_in_*`` latest at position 0, at
1000 - 30 - 120 - 170 = 680 ps, and must leave ``rbus_out_*`` there with
120 ps still to go. That requirement differs from the return registers', so
the feed-through carries an exception of its own. OpenSTA subtracts the
output delay from a ``set_max_delay`` bound, so the bound is
1000 + 660 - 120 = 1540 ps, which leaves 170 ps port to port. Once the
bank's tree is built, the input delay counts from the registers' mean clock
arrival while the bound counts from the bare clock edge, so the SDC adds
that arrival to the bound (about 200 ps at the slow corner).

Hold on the feed-throughs
-------------------------

Every minimum input delay is 0 ps, so the registers that capture a bus
field need hold delay, while the feed-through beside them must stay fast for
the next bank. The flow therefore moves each register that loads a
feed-through net behind a buffer of its own, and holds the feed-through nets
unchanged while it repairs hold, so that the hold buffers sit only on the
capture branches.

Other ports
-----------

``rst_n`` comes from one register stage in the slice and travels up to about
700 um to the far banks, so it takes 350 ps of input delay and leaves the bank
620 ps for its reset fan-out. ``bank_id`` is tied at the slice and never
switches, and takes the same 350 ps. The scan ports take 350 ps in the
functional mode. In the shift mode every port takes 3 ns, 30% of the 10 ns
scan period.

Every minimum delay is 0 ps, so a hold check inside the bank counts on no
delay outside it. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 4 fF, the channel wire and the next bank's input buffer.

Values in the SDC
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
   * - ``wbus_in_*``
     - 0 to 660
     -
   * - ``wbus_out_*``
     -
     - 0 to 140
   * - ``rbus_in_*``
     - 0 to 680
     -
   * - ``rbus_out_*``
     -
     - 0 to 660
   * - ``rbus_in_*`` to ``rbus_out_*``
     - ``set_max_delay`` 1540
     -
   * - ``rst_n``, ``bank_id``, ``scan_en``, ``scan_in``
     - 0 to 350
     -
   * - ``scan_out``
     -
     - 0 to 350

The same budgets stand in ``signoff/sbuf_bank.toml`` as ``[[timing.port]]``
entries.

Assumptions
-----------

The slice must launch within 120 ps of its mean clock arrival, capture with
120 ps from the bank edge, keep the channels between banks at 10 um, and align
the banks' mean clock arrivals within the setup uncertainty.

The bank crossing of 170 ps is what the placed bank reaches with the flow's
placement estimate of wire resistance, which averages the metal stack. A
150 um run on M6 has about a third of that resistance, so routing is expected
to leave margin on the crossing. Until the bank is routed, this figure is an
estimate.
