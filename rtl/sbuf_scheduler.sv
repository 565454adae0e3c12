module sbuf_scheduler
  import sbuf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // head in turn of every source, port p candidate c at index 8p+c
  input  logic [8*PORTS-1:0]                          source_valid,
  input  logic [8*PORTS-1:0]                          source_pending,
  input  logic [8*PORTS-1:0]                          source_start,
  input  logic [8*PORTS-1:0]                          source_eop,
  input  logic [8*PORTS-1:0]                          source_last,
  input  logic [8*PORTS-1:0]                          source_turn,
  input  logic [8*PORTS-1:0]                          source_open,
  input  logic [8*PORTS-1:0]                          source_ready,
  input  logic [8*PORTS-1:0]                          source_wait,
  input  logic [8*PORTS-1:0]                          source_stay,
  input  logic [8*PORTS-1:0][POINTER_BITS-1:0]        source_pointer,

  // next-pointer read that lands in the next cycle
  input  logic                                        coming_valid,
  input  logic [4:0]                                  coming_source,
  input  logic                                        coming_list,

  // a next-pointer response on the bus, to land in the next cycle, and the
  // response landing in this cycle
  input  logic                                        np_coming,
  input  logic [POINTER_BITS-1:0]                     arrival_pointer,
  input  logic                                        arrival_start,
  input  logic                                        arrival_eop,
  input  logic                                        arrival_last,

  // unicast queue q takes or drops the cell in the ingress register
  input  logic [PORTS*CLASSES-1:0]                    ingress_queue,

  input  logic [PORTS-1:0]                            port_credit,
  input  logic [31:0]                                 quantum,
  input  logic [15:0]                                 underrun_limit,

  // low bits of the length in the returned header
  input  logic                                        rt_valid,
  input  logic [5:0]                                  rt_length,

  // the allocator's first bank for this cycle's write; the granted read is
  // from it
  input  logic [BANK_BITS-1:0]                        write_bank,
  output logic                                        gr_conflict,

  output logic                                        gr_valid,
  output logic                                        gr_stomp,
  output logic [1:0]                                  gr_port,
  output logic [POINTER_BITS-1:0]                     gr_pointer,
  output logic                                        gr_next,
  output logic [4:0]                                  gr_source,
  output logic                                        gr_list,
  output logic                                        gr_end,

  // the granted source and the source whose packet ends, one-hot, so that
  // a queue sees its grant without decoding gr_source
  output logic [8*PORTS-1:0]                          gr_hit,
  output logic [8*PORTS-1:0]                          gr_finish,

  // underrun stomp issued by port p, and the class of every port's candidate
  output logic [PORTS-1:0]                            underrun_port,
  output logic [PORTS-1:0][1:0]                       candidate_class
);

  localparam int CANDIDATES = 8;
  localparam int SOURCES = CANDIDATES * PORTS;
  localparam int DEFICIT_BITS = 16;

  // per-candidate state is indexed like the sources
  logic [PORTS-1:0]                      busy;
  logic [PORTS-1:0]                      hold;
  logic [SOURCES-1:0]                    candidate;
  logic [SOURCES-1:0][DEFICIT_BITS-1:0]  deficit;
  logic [SOURCES-1:0]                    positive;
  logic [PORTS-1:0][15:0]                timer;
  logic [PORTS-1:0]                      expired;
  logic [1:0]                            first_port;

  // view of each port's current candidate
  logic [PORTS-1:0]                      view_valid;
  logic [PORTS-1:0]                      view_pending;
  logic [PORTS-1:0]                      view_arriving;
  logic [PORTS-1:0]                      view_start;
  logic [PORTS-1:0]                      view_eop;
  logic [PORTS-1:0]                      view_last;
  logic [PORTS-1:0]                      view_turn;
  logic [PORTS-1:0]                      view_open;
  logic [PORTS-1:0]                      view_ready;
  logic [PORTS-1:0]                      view_wait;
  logic [PORTS-1:0]                      view_stay;
  logic [PORTS-1:0]                      view_positive;
  logic [PORTS-1:0][POINTER_BITS-1:0]    view_pointer;
  logic [PORTS-1:0][2:0]                 view_index;

  always_comb begin
    view_valid = '0;
    view_pending = '0;
    view_start = '0;
    view_eop = '0;
    view_last = '0;
    view_turn = '0;
    view_open = '0;
    view_ready = '0;
    view_wait = '0;
    view_stay = '0;
    view_positive = '0;
    view_pointer = '0;
    view_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidate[8*p+c]) begin
          view_valid[p] = view_valid[p] | source_valid[8*p+c];
          view_pending[p] = view_pending[p] | source_pending[8*p+c];
          view_start[p] = view_start[p] | source_start[8*p+c];
          view_eop[p] = view_eop[p] | source_eop[8*p+c];
          view_last[p] = view_last[p] | source_last[8*p+c];
          view_turn[p] = view_turn[p] | source_turn[8*p+c];
          view_open[p] = view_open[p] | source_open[8*p+c];
          view_ready[p] = view_ready[p] | source_ready[8*p+c];
          view_wait[p] = view_wait[p] | source_wait[8*p+c];
          view_stay[p] = view_stay[p] | source_stay[8*p+c];
          view_positive[p] = view_positive[p] | positive[8*p+c];
          view_pointer[p] = view_pointer[p] | source_pointer[8*p+c];
          view_index[p] = view_index[p] | 3'(c);
        end
      end
    end
  end

  // match the landing response one cycle early, with the response on the
  // bus, so that the match is a register. A port's candidate and turn change
  // only before a cycle in which the port rests, so the match holds.
  logic [PORTS-1:0] arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        arriving[p] <= np_coming & coming_valid & (coming_source == {2'(p), view_index[p]}) & (coming_list == view_turn[p]);
      end
    end
  end

  assign view_arriving = arriving;

  // Each port's view is registered for the next cycle's request. Other than
  // by the port's own grant or move, after which it rests, its head only
  // fills, so the registered view still holds, with two exceptions. A cell
  // for the candidate's queue in the ingress register may fill an empty list
  // or end its open packet, so it withholds the stomp of an empty list. A
  // resting port's arrival match was formed for its old candidate or turn,
  // so it is left out and that response waits a cycle.
  logic [PORTS-1:0]                   landing;
  logic [PORTS-1:0]                   ingress_hit;
  logic [PORTS-1:0]                   early_cell;
  logic [PORTS-1:0]                   early_start;
  logic [PORTS-1:0]                   early_empty;
  logic [PORTS-1:0]                   early_open;
  logic [PORTS-1:0]                   early_ready;
  logic [PORTS-1:0]                   early_wait;
  logic [PORTS-1:0]                   early_positive;
  logic [PORTS-1:0]                   early_eop;
  logic [PORTS-1:0]                   early_turn;
  logic [PORTS-1:0][POINTER_BITS-1:0] early_pointer;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      landing[p] = view_arriving[p] & ~hold[p];
      ingress_hit[p] = |(ingress_queue[4*p +: 4] & candidate[8*p +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_cell <= '0;
      early_start <= '0;
      early_empty <= '0;
      early_ready <= '0;
      early_wait <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        early_cell[p] <= (view_valid[p] & ~view_start[p]) | (landing[p] & ~arrival_start);
        early_start[p] <= (view_valid[p] & view_start[p]) | (landing[p] & arrival_start);
        early_empty[p] <= ~view_valid[p] & ~view_pending[p] & ~ingress_hit[p];
        early_ready[p] <= view_ready[p] | (landing[p] & view_wait[p] & arrival_start);
        early_wait[p] <= view_wait[p] & ~landing[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      early_open[p] <= view_open[p];
      early_eop[p] <= landing[p] ? arrival_eop : view_eop[p];
      early_turn[p] <= view_turn[p];
      early_pointer[p] <= landing[p] ? arrival_pointer : view_pointer[p];
    end
  end

  // Port requests, from the early view and the response landing in this
  // cycle. The last bit stays live, since an append may link behind the
  // head in any cycle.
  logic [PORTS-1:0]                   cell_available;
  logic [PORTS-1:0]                   next_is_start;
  logic [PORTS-1:0]                   list_empty;
  logic [PORTS-1:0]                   request;
  logic [PORTS-1:0]                   stomp_choice;
  logic [PORTS-1:0]                   underrun_choice;
  logic [PORTS-1:0]                   end_choice;
  logic [PORTS-1:0]                   last_choice;
  logic [PORTS-1:0][POINTER_BITS-1:0] pointer_choice;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cell_available[p] = early_cell[p] | (view_arriving[p] & ~arrival_start);
      next_is_start[p] = early_start[p] | (view_arriving[p] & arrival_start);
      list_empty[p] = ~view_valid[p] & ~view_pending[p];

      if (busy[p]) begin
        request[p] = cell_available[p] | next_is_start[p] | (early_empty[p] & (~early_open[p] | expired[p]));
      end else begin
        request[p] = early_positive[p] & (early_ready[p] | (early_wait[p] & view_arriving[p] & arrival_start));
      end
      request[p] = request[p] & port_credit[p] & ~hold[p];

      stomp_choice[p] = busy[p] & ~cell_available[p];
      underrun_choice[p] = early_empty[p] & early_open[p];
      end_choice[p] = view_arriving[p] ? arrival_eop : early_eop[p];
      last_choice[p] = view_arriving[p] ? arrival_last : view_last[p];
      pointer_choice[p] = view_arriving[p] ? arrival_pointer : early_pointer[p];
    end
  end

  // port round robin
  logic [PORTS-1:0] select;
  logic             found;

  always_comb begin
    select = '0;
    found = 1'b0;
    for (int offset = 0; offset < PORTS; offset++) begin
      if (request[2'(first_port + 2'(offset))] && !found) begin
        select[2'(first_port + 2'(offset))] = 1'b1;
        found = 1'b1;
      end
    end
  end

  logic any_grant;
  logic stomp;

  always_comb begin
    any_grant = |request;
    stomp = |(select & stomp_choice);
    gr_valid = any_grant & ~stomp;
    gr_stomp = any_grant & stomp;
    underrun_port = select & stomp_choice & underrun_choice;
    gr_port = '0;
    gr_pointer = '0;
    gr_source = '0;
    gr_list = 1'b0;
    gr_end = 1'b0;
    gr_next = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (select[p]) begin
        gr_port = gr_port | 2'(p);
        gr_source = gr_source | {2'(p), view_index[p]};
        gr_list = gr_list | early_turn[p];
        gr_end = gr_end | end_choice[p] | stomp_choice[p];
        gr_next = gr_next | (~last_choice[p] & ~stomp_choice[p]);
      end
      if (select[p] && !stomp_choice[p]) begin
        gr_pointer = gr_pointer | pointer_choice[p];
      end
    end
  end

  // A port's candidate is one-hot, so the source granted is the selected
  // port's candidate.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      gr_hit[8*p +: 8] = candidate[8*p +: 8] & {CANDIDATES{select[p] & ~stomp_choice[p]}};
      gr_finish[8*p +: 8] = candidate[8*p +: 8] & {CANDIDATES{select[p] & (end_choice[p] | stomp_choice[p])}};
    end
  end

  // The granted read is from the write's bank when the selected port's
  // pointer is. Each port's match is formed beside the port choice, so that
  // only the select follows the grant.
  logic [PORTS-1:0] bank_match;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bank_match[p] = (pointer_choice[p] >> CELL_INDEX_BITS) == POINTER_BITS'(write_bank);
    end
    gr_conflict = |(select & ~stomp_choice & bank_match);
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate_class[p] = 2'(view_index[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port <= '0;
    end else if (any_grant) begin
      first_port <= gr_port + 2'd1;
    end
  end

  // a port rests for one cycle after a grant or a pointer move, while its
  // deficit and list state catch up
  logic [PORTS-1:0] move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      hold <= '0;
    end else begin
      hold <= select | move;
      for (int p = 0; p < PORTS; p++) begin
        if (select[p]) begin
          busy[p] <= ~stomp_choice[p] & ~end_choice[p];
        end
      end
    end
  end

  // underrun timers
  logic [PORTS-1:0]       counting;
  logic [PORTS-1:0][15:0] timer_next;
  logic [PORTS-1:0]       expired_next;
  logic                   limit_zero;

  assign limit_zero = underrun_limit == 16'd0;

  // the limit comparisons use the registered timer only, so that they run
  // alongside the grant decision
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      counting[p] = busy[p] & port_credit[p] & list_empty[p] & view_open[p];
      if (select[p]) begin
        timer_next[p] = '0;
        expired_next[p] = limit_zero;
      end else if (counting[p] && !expired[p]) begin
        timer_next[p] = timer[p] + 16'd1;
        expired_next[p] = timer_next[p] >= underrun_limit;
      end else begin
        timer_next[p] = timer[p];
        expired_next[p] = timer[p] >= underrun_limit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      expired <= '0;
    end else begin
      timer <= timer_next;
      expired <= expired_next;
    end
  end

  // A port that has sent its copy of a multicast packet waits for its next
  // copy to start while that packet is known, but for 15 cycles at most, so
  // that a port stalled in the same copy does not hold this one.
  localparam int STAY_BITS = 4;

  logic [PORTS-1:0][STAY_BITS-1:0] stay_count;
  logic [PORTS-1:0]                staying;
  logic [PORTS-1:0]                stay_open;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      staying[p] = ~busy[p] & view_positive[p] & view_stay[p];
      stay_open[p] = stay_count[p] != '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stay_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (!staying[p]) begin
          stay_count[p] <= '0;
        end else if (stay_open[p]) begin
          stay_count[p] <= stay_count[p] + STAY_BITS'(1);
        end
      end
    end
  end

  // deficit round robin pointer
  logic [PORTS-1:0]   keep;
  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0] move_to;
  logic [SOURCES-1:0] clear;

  // a candidate whose head is on its way counts as ready here, so that the
  // pointer and the quantum are in place when the head lands
  assign ready = source_ready | source_wait;

  always_comb begin
    logic       searching;
    logic [2:0] next_index;
    move_to = '0;
    clear = '0;
    for (int p = 0; p < PORTS; p++) begin
      keep[p] = view_positive[p] & (view_ready[p] | view_wait[p] | (view_stay[p] & stay_open[p]));
      move[p] = ~busy[p] & ~hold[p] & ~select[p] & ~keep[p] & (|ready[8*p +: 8]);

      // next ready candidate, the current one last
      searching = 1'b1;
      for (int offset = 1; offset <= CANDIDATES; offset++) begin
        next_index = view_index[p] + 3'(offset);
        if (ready[8*p + int'(next_index)] && searching) begin
          move_to[8*p + int'(next_index)] = move[p];
          searching = 1'b0;
        end
      end

      // a positive deficit is dropped when the pointer leaves its candidate empty
      if (move[p] && view_positive[p] && !view_ready[p] && !view_wait[p]) begin
        clear[8*p +: 8] = candidate[8*p +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        candidate[8*p +: 8] <= 8'd1;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (move[p]) begin
          candidate[8*p +: 8] <= move_to[8*p +: 8];
        end
      end
    end
  end

  // deficit events
  logic [SOURCES-1:0] quantum_event;
  logic [SOURCES-1:0] clear_event;
  logic [SOURCES-1:0] charge_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quantum_event <= '0;
      clear_event <= '0;
      charge_event <= '0;
    end else begin
      quantum_event <= move_to;
      clear_event <= clear;
      for (int p = 0; p < PORTS; p++) begin
        charge_event[8*p +: 8] <= candidate[8*p +: 8] & {CANDIDATES{select[p] & ~stomp_choice[p]}};
      end
    end
  end

  // end cells waiting for their header
  logic [5:0]         return_end;
  logic [5:0][4:0]    return_source;
  logic [SOURCES-1:0] refund_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_end <= '0;
      refund_event <= '0;
    end else begin
      return_end <= {return_end[4:0], gr_valid & gr_end};
      for (int s = 0; s < SOURCES; s++) begin
        refund_event[s] <= return_end[5] & (return_source[5] == 5'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    return_source <= {return_source[4:0], gr_source};
  end

  // refund of an end cell, 64 less the bytes it carries
  logic [5:0] refund;

  assign refund = 6'd0 - rt_length;

  // one adder per port for its charge or quantum, and one for the refund.
  // A refund for the port's own target is added there instead. The carry out
  // of the refund's low bits comes late, so both upper sums and their signs
  // are formed first and the carry picks one.
  logic [SOURCES-1:0]                 refund_hit;
  logic [SOURCES-1:0]                 port_target;
  logic [PORTS-1:0][DEFICIT_BITS-1:0] port_sum;
  logic [PORTS-1:0]                   port_positive;
  logic [DEFICIT_BITS-1:0]            refund_sum;
  logic                               refund_positive;

  assign refund_hit = refund_event & {SOURCES{rt_valid}};
  assign port_target = charge_event | quantum_event;

  always_comb begin
    logic [DEFICIT_BITS-1:0] operand;
    logic [7:0]              class_quantum;
    logic [9:0]              units;
    logic [9:0]              units_carry;
    logic [6:0]              low;
    logic [9:0]              high;
    logic [9:0]              high_carry;
    logic                    low_nonzero;
    for (int p = 0; p < PORTS; p++) begin
      operand = '0;
      class_quantum = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (port_target[8*p+c]) begin
          operand = operand | deficit[8*p+c];
          class_quantum = class_quantum | quantum[8*(c%4) +: 8];
        end
      end
      if (class_quantum == 8'd0) begin
        class_quantum = 8'd1;
      end

      // a deficit near the floor takes no further charge
      if (|charge_event[8*p +: 8]) begin
        units = (operand[15:14] == 2'b10) ? 10'd0 : 10'h3ff;
      end else begin
        units = {2'b00, class_quantum};
      end

      units_carry = units + 10'd1;
      high = operand[15:6] + units;
      high_carry = operand[15:6] + units_carry;

      low = {1'b0, operand[5:0]};
      if (|(refund_hit[8*p +: 8] & port_target[8*p +: 8])) begin
        low = low + {1'b0, refund};
      end
      low_nonzero = |low[5:0];

      if (low[6]) begin
        port_sum[p] = {high_carry, low[5:0]};
        port_positive[p] = ~high_carry[9] & (|high_carry | low_nonzero);
      end else begin
        port_sum[p] = {high, low[5:0]};
        port_positive[p] = ~high[9] & (|high | low_nonzero);
      end
    end
  end

  // the operand follows the registered event alone, and rt_valid only enables
  // the write
  always_comb begin
    logic [DEFICIT_BITS-1:0] operand;
    logic [9:0]              high_carry;
    logic [6:0]              low;
    logic                    low_nonzero;
    operand = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (refund_event[s] && !clear_event[s]) begin
        operand = operand | deficit[s];
      end
    end
    high_carry = operand[15:6] + 10'd1;
    low = {1'b0, operand[5:0]} + {1'b0, refund};
    low_nonzero = |low[5:0];

    if (low[6]) begin
      refund_sum = {high_carry, low[5:0]};
      refund_positive = ~high_carry[9] & (|high_carry | low_nonzero);
    end else begin
      refund_sum = {operand[15:6], low[5:0]};
      refund_positive = ~operand[15] & (|operand[15:6] | low_nonzero);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit <= '0;
      positive <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CANDIDATES; c++) begin
          if (port_target[8*p+c]) begin
            deficit[8*p+c] <= port_sum[p];
            positive[8*p+c] <= port_positive[p];
          end else if (refund_hit[8*p+c]) begin
            deficit[8*p+c] <= refund_sum;
            positive[8*p+c] <= refund_positive;
          end else if (clear_event[8*p+c]) begin
            deficit[8*p+c] <= '0;
            positive[8*p+c] <= 1'b0;
          end
        end
      end
    end
  end

  // The sign of the candidate's deficit in the next cycle. A charge or
  // quantum landing in this cycle is taken from the port's adder; a refund
  // only adds, and is seen a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_positive <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        early_positive[p] <= (|port_target[8*p +: 8]) ? port_positive[p] : view_positive[p];
      end
    end
  end

  // Assertions are held off until the reset has been low at a clock edge,
  // as in the allocator. Synthesis removes them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // each port has one candidate, and the one-hot grant is gr_source decoded
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    candidate_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot(candidate[8*p +: 8]));
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_check_source
    hit_decoded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) gr_hit[s] == (gr_valid && gr_source == 5'(s)));
    finish_decoded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) gr_finish[s] == ((gr_valid || gr_stomp) && gr_end && gr_source == 5'(s)));
  end

  // the early request is one that the live view also makes, with the same
  // stomp and underrun, and a cell grant takes the live head
  logic [PORTS-1:0] live_available;
  logic [PORTS-1:0] live_request;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      live_available[p] = (view_valid[p] & ~view_start[p]) | (view_arriving[p] & ~arrival_start);
      if (busy[p]) begin
        live_request[p] = view_valid[p] | view_arriving[p] | (list_empty[p] & (~view_open[p] | expired[p]));
      end else begin
        live_request[p] = view_positive[p] & (view_ready[p] | (view_wait[p] & view_arriving[p] & arrival_start));
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check_early
    request_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !request[p] || live_request[p]);
    stomp_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !request[p] || stomp_choice[p] == (busy[p] && !live_available[p]));
    underrun_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(request[p] && stomp_choice[p]) || underrun_choice[p] == (list_empty[p] && view_open[p]));
    head_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(request[p] && !stomp_choice[p]) || ((view_valid[p] || view_arriving[p]) && early_turn[p] == view_turn[p]
      && end_choice[p] == (view_arriving[p] ? arrival_eop : view_eop[p])
      && pointer_choice[p] == (view_arriving[p] ? arrival_pointer : view_pointer[p])));
  end

endmodule
