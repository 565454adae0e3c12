`timescale 1ns/1ps

module sbuf_crossbar (
  input  logic         clk,
  input  int           cycle,
  input  logic         ing_ready,
  input  logic         ing_credit,
  output logic         ing_valid,
  output logic [511:0] ing_data,
  output logic [55:0]  ing_header,
  output logic [8:0]   ing_parity
);

  localparam int CREDIT_LIMIT = 56;

  typedef struct packed {
    logic [511:0] data;
    logic [55:0]  header;
    logic [8:0]   parity;
    logic [31:0]  not_before;
  } entry_t;

  entry_t waiting[$];
  int credits = 0;
  int sent = 0;
  int last_sent = -1;
  int first_credit = -1;
  int first_sent = -1;
  int errors = 0;
  bit enable = 1;
  int gap_percent = 0;
  logic [31:0] random_state = 32'h1234_5678;
  bit was_ready = 0;
  int open_tag[20];
  entry_t next_entry;
  bit next_valid = 0;

  initial begin
    ing_valid = 0;
    ing_data = '0;
    ing_header = '0;
    ing_parity = '0;
    for (int queue = 0; queue < 20; queue++) begin
      open_tag[queue] = -1;
    end
  end

  function automatic int queue_of(logic [55:0] header);
    return header[24] ? 16 + int'(header[23:22]) : 4 * int'(header[17:16]) + int'(header[23:22]);
  endfunction

  function automatic void push(logic [511:0] data, logic [55:0] header, logic [8:0] parity, int not_before);
    waiting.push_back({data, header, parity, 32'(not_before)});
  endfunction

  function automatic void clear();
    waiting.delete();
  endfunction

  function automatic int backlog();
    return waiting.size();
  endfunction

  function automatic bit next_random(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  // credits void and open packets ended unsent when ready falls
  function automatic void link_down();
    entry_t kept[$];
    credits = 0;
    foreach (waiting[index]) begin
      int tag;
      bit cut;
      tag = int'(waiting[index].header[55:25]);
      cut = 0;
      for (int queue = 0; queue < 20; queue++) begin
        if (open_tag[queue] >= 0 && open_tag[queue] == tag) cut = 1;
      end
      if (!cut) kept.push_back(waiting[index]);
    end
    waiting = kept;
    for (int queue = 0; queue < 20; queue++) begin
      open_tag[queue] = -1;
    end
  endfunction

  // decided on the rising edge from what the slice sent, driven on the falling edge
  always @(posedge clk) begin
    next_valid = 0;
    if (!ing_ready) begin
      if (was_ready) begin
        link_down();
      end
      was_ready = 0;
      credits = 0;
    end else begin
      was_ready = 1;
      if (ing_credit) begin
        credits++;
        if (first_credit < 0) first_credit = cycle;
      end
      if (credits > CREDIT_LIMIT) begin
        errors++;
        $display("ERROR cycle %0d: the crossbar holds %0d credits, above the %0d that the slice may have outstanding",
                 cycle, credits, CREDIT_LIMIT);
      end
      if (enable && credits > 0 && waiting.size() > 0 && int'(waiting[0].not_before) <= cycle && !next_random(gap_percent)) begin
        int queue;
        next_entry = waiting.pop_front();
        next_valid = 1;
        queue = queue_of(next_entry.header);
        if (next_entry.header[0]) open_tag[queue] = int'(next_entry.header[55:25]);
        if (next_entry.header[1]) open_tag[queue] = -1;
        credits--;
        sent++;
        last_sent = cycle;
        if (first_sent < 0) first_sent = cycle;
      end
    end
  end

  always @(negedge clk) begin
    ing_valid = next_valid;
    if (next_valid) begin
      ing_data = next_entry.data;
      ing_header = next_entry.header;
      ing_parity = next_entry.parity;
    end
  end

endmodule
