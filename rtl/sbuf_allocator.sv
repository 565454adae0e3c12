module sbuf_allocator
  import sbuf_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready,

  // cell in the ingress register
  input  logic                                in_valid,
  input  logic                                in_append,

  // read granted in the same cycle
  input  logic                                gr_valid,
  input  logic [BANK_BITS-1:0]                gr_bank,

  // The bank of first choice goes to the scheduler, which tells whether the
  // read granted in this cycle is from it. The scheduler forms that from
  // each port's candidate beside its port choice, so the choice here waits
  // for one gate after the grant rather than for the granted pointer.
  output logic [BANK_BITS-1:0]                first_choice,
  input  logic                                conflict,

  // free cell for the ingress cell
  output logic [BANK_BITS-1:0]                alloc_bank,
  output logic [CELL_INDEX_BITS-1:0]          alloc_index,

  // free-index pops, one per row
  output logic [1:0]                          pop_valid,
  output logic [1:0][BANK_BITS-1:0]           pop_bank,

  // free-index responses from the row capture registers
  input  logic [1:0]                          fl_valid,
  input  logic [1:0][CELL_INDEX_BITS-1:0]     fl_index,

  output logic                                ing_credit
);

  localparam int ROWS = 2;
  localparam int POSITIONS = BANKS / 2;
  localparam int POSITION_BITS = 2;
  localparam int DEPTH = 8;
  localparam int SLOT_BITS = 3;
  localparam int COUNT_BITS = 4;
  localparam int TOTAL_BITS = 7;
  localparam int POP_LATENCY = 6;

  logic [CELL_INDEX_BITS-1:0] cache [BANKS][DEPTH];
  logic [SLOT_BITS-1:0]       read_pointer [BANKS];
  logic [SLOT_BITS-1:0]       write_pointer [BANKS];
  logic [COUNT_BITS-1:0]      cached [BANKS];
  logic [COUNT_BITS-1:0]      reserved [BANKS];
  logic [BANK_BITS-1:0]       rotation;
  logic [COUNT_BITS-1:0]      cached_base [BANKS];
  logic [COUNT_BITS-1:0]      reserved_base [BANKS];

  logic [BANKS-1:0]           first;
  logic [BANKS-1:0]           second;
  logic [BANKS-1:0]           chosen;
  logic [BANKS-1:0]           nonempty;
  logic [BANK_BITS-1:0]       first_bank;
  logic [BANK_BITS-1:0]       second_bank;
  logic [CELL_INDEX_BITS-1:0] first_index;
  logic [CELL_INDEX_BITS-1:0] second_index;
  logic [BANK_BITS-1:0]       first_after;
  logic [BANK_BITS-1:0]       second_after;
  logic                       available;

  logic [POSITIONS-1:0]       open [ROWS];
  logic [POSITIONS-1:0]       pick [ROWS];
  logic [POSITION_BITS-1:0]   pop_position [ROWS];
  logic [POP_LATENCY:1]       returning [ROWS];
  logic [POSITION_BITS-1:0]   returning_position [ROWS][POP_LATENCY:1];

  logic [BANKS-1:0]           dry;
  logic [BANKS-1:0]           read_from;
  logic [BANKS-1:0]           popped;
  logic [BANKS-1:0]           filled;
  logic [BANKS-1:0]           refused;
  logic [BANKS-1:0]           taken;
  logic [1:0]                 response_due;
  logic [1:0]                 row_filled;

  logic [DEPTH:0]             reached;
  logic [COUNT_BITS-1:0]      largest;
  logic [TOTAL_BITS-1:0]      total;
  logic [TOTAL_BITS-1:0]      total_base;
  logic [TOTAL_BITS-1:0]      headroom;
  logic [TOTAL_BITS-1:0]      outstanding;
  logic                       send;

  // round robin order from the rotation pointer
  function automatic logic earlier(
    input logic [BANK_BITS-1:0] bank,
    input logic [BANK_BITS-1:0] other,
    input logic [BANK_BITS-1:0] start
  );
    if (bank < other)
      return start <= bank || start > other;
    return start <= bank && start > other;
  endfunction

  // pop order within a row
  function automatic logic ahead(input int bank, input int other);
    if (dry[bank] != dry[other])
      return dry[other];
    if (reserved[bank] != reserved[other])
      return reserved[bank] < reserved[other];
    return bank < other;
  endfunction

  // Bank ranking: the most cached indices first, ties in round robin order
  // from the rotation pointer. Returns the second choice above the first,
  // each one-hot.
  function automatic logic [2*BANKS-1:0] rank(
    input logic [BANKS-1:0][COUNT_BITS-1:0] counts,
    input logic [BANK_BITS-1:0]             start
  );
    // bank b beats bank o at bit BANKS*b+o; a flat vector, since Icarus,
    // which runs the four-state check, takes no variable index into a
    // packed array of vectors on the left of an assignment
    logic [BANKS*BANKS-1:0] beats;
    logic [BANKS-1:0]       top;
    logic [BANKS-1:0]       next;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        if (bank == other)
          beats[BANKS*bank + other] = 1'b1;
        else if (counts[bank] != counts[other])
          beats[BANKS*bank + other] = counts[bank] > counts[other];
        else
          beats[BANKS*bank + other] = earlier(BANK_BITS'(bank), BANK_BITS'(other), start);
      end
    end
    for (int bank = 0; bank < BANKS; bank++)
      top[bank] = &beats[BANKS*bank +: BANKS];
    for (int bank = 0; bank < BANKS; bank++)
      next[bank] = !top[bank] && &(beats[BANKS*bank +: BANKS] | top);
    return {next, top};
  endfunction

  // The first and second choices are registers, ranked in the cycle before
  // from the counts and rotation that each outcome of that cycle's take
  // leaves: no take, a take from the first choice, or one from the second.
  // The take then only selects, so the choice is ready early in its cycle.
  logic [BANKS-1:0][COUNT_BITS-1:0] counts_kept;
  logic [BANKS-1:0][COUNT_BITS-1:0] counts_first;
  logic [BANKS-1:0][COUNT_BITS-1:0] counts_second;
  logic [2*BANKS-1:0]               rank_kept;
  logic [2*BANKS-1:0]               rank_first;
  logic [2*BANKS-1:0]               rank_second;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      counts_kept[bank] = cached_base[bank];
      counts_first[bank] = cached_base[bank] - COUNT_BITS'(first[bank]);
      counts_second[bank] = cached_base[bank] - COUNT_BITS'(second[bank]);
    end
    rank_kept = rank(counts_kept, rotation);
    rank_first = rank(counts_first, first_after);
    rank_second = rank(counts_second, second_after);
  end

  // With no count and the rotation at bank 0, bank 0 comes first and bank 1
  // second.
  always_ff @(posedge clk) begin
    if (!rst_n)
      {second, first} <= {BANKS'(2), BANKS'(1)};
    else if (!in_append)
      {second, first} <= rank_kept;
    else if (conflict)
      {second, first} <= rank_second;
    else
      {second, first} <= rank_first;
  end

  always_comb begin
    first_bank = '0;
    second_bank = '0;
    first_index = '0;
    second_index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      first_bank |= first[bank] ? BANK_BITS'(bank) : '0;
      second_bank |= second[bank] ? BANK_BITS'(bank) : '0;
      first_index |= first[bank] ? cache[bank][read_pointer[bank]] : '0;
      second_index |= second[bank] ? cache[bank][read_pointer[bank]] : '0;
    end
  end

  // final choice against this cycle's grant
  assign first_choice = first_bank;
  assign alloc_bank = conflict ? second_bank : first_bank;
  assign alloc_index = conflict ? second_index : first_index;
  assign chosen = conflict ? second : first;
  assign taken = in_append ? chosen : '0;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      nonempty[bank] = cached[bank] != '0;
  end

  assign available = |(chosen & nonempty);

  assign first_after = first_bank == BANK_BITS'(BANKS - 1) ? '0 : first_bank + 1'b1;
  assign second_after = second_bank == BANK_BITS'(BANKS - 1) ? '0 : second_bank + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotation <= '0;
    else if (in_append)
      rotation <= conflict ? second_after : first_after;
  end

  // pops and their responses, per row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    always_comb begin
      for (int position = 0; position < POSITIONS; position++)
        open[row][position] = reserved[row*POSITIONS + position] < COUNT_BITS'(DEPTH);
    end

    // Fewest reserved indices, ties to the lower position. The AND is written
    // out because Icarus 13, which runs the four-state check, computes &= on
    // a bit of an unpacked array word wrongly.
    always_comb begin
      for (int position = 0; position < POSITIONS; position++) begin
        pick[row][position] = open[row][position];
        for (int other = 0; other < POSITIONS; other++) begin
          if (other != position)
            pick[row][position] = pick[row][position] && (!open[row][other] || ahead(row*POSITIONS + position, row*POSITIONS + other));
        end
      end
    end

    assign pop_valid[row] = ready && |open[row];

    always_comb begin
      pop_position[row] = '0;
      for (int position = 0; position < POSITIONS; position++)
        pop_position[row] |= pick[row][position] ? POSITION_BITS'(position) : '0;
    end

    assign pop_bank[row] = BANK_BITS'(row * POSITIONS) + BANK_BITS'(pop_position[row]);

    // the westbound free index does not carry its bank
    always_ff @(posedge clk) begin
      if (!rst_n)
        returning[row] <= '0;
      else
        returning[row] <= {returning[row][POP_LATENCY-1:1], pop_valid[row]};
    end

    always_ff @(posedge clk) begin
      returning_position[row][1] <= pop_position[row];
      for (int stage = 2; stage <= POP_LATENCY; stage++)
        returning_position[row][stage] <= returning_position[row][stage-1];
    end

    assign response_due[row] = returning[row][POP_LATENCY];
    assign row_filled[row] = response_due[row] && fl_valid[row];

    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      localparam int BANK = row*POSITIONS + position;
      logic here;

      assign here = response_due[row] && returning_position[row][POP_LATENCY] == POSITION_BITS'(position);
      assign filled[BANK] = here && fl_valid[row];
      assign refused[BANK] = here && !fl_valid[row];
      assign popped[BANK] = pop_valid[row] && pick[row][position];
    end
  end

  // A bank whose free list ran dry would otherwise keep the lowest count of
  // its row and take every pop of the row, each refused, while the other banks
  // of the row drain. It is passed over until a read of it is granted, which
  // is the only way its free list can grow.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      read_from[bank] = gr_valid && gr_bank == BANK_BITS'(bank);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n)
        dry[bank] <= 1'b0;
      else if (read_from[bank] || filled[bank])
        dry[bank] <= 1'b0;
      else if (refused[bank])
        dry[bank] <= 1'b1;
    end
  end

  // cache entries
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (filled[bank])
        cache[bank][write_pointer[bank]] <= fl_index[bank / POSITIONS];
    end
  end

  // Cache counts. The take depends on this cycle's grant, so the counts
  // without it are formed first and the take only selects.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      cached_base[bank] = cached[bank] + COUNT_BITS'(filled[bank]);
      reserved_base[bank] = reserved[bank] + COUNT_BITS'(popped[bank]) - COUNT_BITS'(refused[bank]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
        cached[bank] <= '0;
        reserved[bank] <= '0;
      end else begin
        read_pointer[bank] <= taken[bank] ? read_pointer[bank] + 1'b1 : read_pointer[bank];
        write_pointer[bank] <= write_pointer[bank] + SLOT_BITS'(filled[bank]);
        cached[bank] <= taken[bank] ? cached_base[bank] - 1'b1 : cached_base[bank];
        reserved[bank] <= taken[bank] ? reserved_base[bank] - 1'b1 : reserved_base[bank];
      end
    end
  end

  // largest single cache
  always_comb begin
    reached[DEPTH] = 1'b0;
    for (int level = 0; level < DEPTH; level++) begin
      reached[level] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++)
        reached[level] |= cached[bank] > COUNT_BITS'(level);
    end
  end

  always_comb begin
    largest = '0;
    for (int level = 0; level < DEPTH; level++)
      largest |= reached[level] && !reached[level+1] ? COUNT_BITS'(level + 1) : '0;
  end

  // credits
  assign total_base = total + TOTAL_BITS'(row_filled[0]) + TOTAL_BITS'(row_filled[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      headroom <= '0;
    end else begin
      total <= in_append ? total_base - 1'b1 : total_base;
      headroom <= total - TOTAL_BITS'(largest) - TOTAL_BITS'(in_valid);
    end
  end

  // The headroom register lags the caches by a cycle. Taking this cycle's
  // cell off it keeps it at or below the true headroom, since a cell removes
  // at most one index and a returning index never lowers the headroom.
  assign send = ready && outstanding < headroom;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ing_credit <= 1'b0;
    end else begin
      outstanding <= outstanding + TOTAL_BITS'(send) - TOTAL_BITS'(in_valid);
      ing_credit <= send;
    end
  end

  // Assertions are held off until the reset has been low at a clock edge,
  // since every register, the synchronised reset included, starts with an
  // arbitrary value. Synthesis removes the flag along with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // every cell finds an index, and comes on a credit
  allocation_available: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !in_valid || available);

  cell_on_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !in_valid || outstanding != '0);

  // the registered choice is the ranking of the present counts
  logic [BANKS-1:0][COUNT_BITS-1:0] counts_now;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      counts_now[bank] = cached[bank];
  end

  choice_ranked: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) {second, first} == rank(counts_now, rotation));

  // the scheduler's conflict is that of the granted read
  conflict_of_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) conflict == (gr_valid && gr_bank == first_bank));

  for (genvar row = 0; row < ROWS; row++) begin : g_check
    response_for_pop: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !fl_valid[row] || response_due[row]);
  end

endmodule
