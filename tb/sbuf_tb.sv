`timescale 1ns/1ps

module sbuf_tb;

  import sbuf_ref_model::*;
  import sbuf_scoreboard::*;

  localparam int SCAN_CHAINS = 10 + 4 * BANKS;
  localparam int MAX_LABELS = 80000;

  // time allowed for a register to cross, or for the resend after a reset,
  // since neither has a measured figure yet (one microsecond, 250 ring cycles)
  localparam int SETTLE = 1000;

  // cycles from a core reset's release by which every writable register is
  // back in the core
  localparam int RESEND = 100;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] QUANTUM = 8'h01;
  localparam logic [7:0] UNDERRUN = 8'h02;
  localparam logic [7:0] ECC_INJECT = 8'h03;
  localparam logic [7:0] DROPS = 8'h04;
  localparam logic [7:0] ECC_ERRORS = 8'h05;
  localparam logic [7:0] PARITY_ERRORS = 8'h06;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic ing_valid;
  logic [511:0] ing_data;
  logic [55:0] ing_header;
  logic [8:0] ing_parity;
  logic ing_credit;
  logic ing_ready;
  logic egr_valid;
  logic [1:0] egr_port;
  logic egr_stomp;
  logic [511:0] egr_data;
  logic [55:0] egr_header;
  logic [8:0] egr_parity;
  logic egr_grant_valid;
  logic [1:0] egr_grant_port;
  logic [2:0] egr_grant_bank;
  logic [3:0] egr_credit;
  logic egr_ready;
  logic ring_in_valid;
  logic ring_in_start;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int cycle = 0;
  real period_ns = 1.0;
  string test_name = "";
  int seed = 1;
  int watchdog = 20000;
  bit checking = 0;
  bit links_up = 0;
  int errors = 0;
  int next_tag = 1;
  bit feeding = 0;
  int poison_word = 3;
  int feed_length = 96;
  int feed_next = 0;
  int feed_class = -1;
  logic [31:0] random_state = 32'h2545_f491;

  // pin log for directed sequences
  bit logging = 0;
  int arrival_log[int][$];
  int notice_cycle[$];
  int notice_port[$];

  sbuf_model model;
  sbuf_checker board;

  sbuf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_header(ing_header),
    .ing_parity(ing_parity),
    .ing_credit(ing_credit),
    .ing_ready(ing_ready),
    .egr_valid(egr_valid),
    .egr_port(egr_port),
    .egr_stomp(egr_stomp),
    .egr_data(egr_data),
    .egr_header(egr_header),
    .egr_parity(egr_parity),
    .egr_grant_valid(egr_grant_valid),
    .egr_grant_port(egr_grant_port),
    .egr_grant_bank(egr_grant_bank),
    .egr_credit(egr_credit),
    .egr_ready(egr_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sbuf_crossbar u_crossbar (
    .clk(clk),
    .cycle(cycle),
    .ing_ready(ing_ready),
    .ing_credit(ing_credit),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_header(ing_header),
    .ing_parity(ing_parity)
  );

  sbuf_packet_editors #(.CREDITS(PORT_CREDITS)) u_editors (
    .clk(clk),
    .egr_ready(egr_ready),
    .egr_valid(egr_valid),
    .egr_port(egr_port),
    .egr_credit(egr_credit)
  );

  sbuf_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data)
  );

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    model = new();
    board = new(model, MAX_LABELS);
  end

  // pins to model and scoreboard, once per cycle
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({ing_credit, ing_ready, egr_valid, egr_grant_valid, egr_ready, ring_out_valid, ring_out_start})) begin
        fail("unknown value on a control output");
      end
      if (egr_valid && $isunknown({egr_port, egr_stomp, egr_data, egr_header, egr_parity})) begin
        fail("unknown value on the egress data of a transfer");
      end
      if (egr_grant_valid && $isunknown({egr_grant_port, egr_grant_bank})) begin
        fail("unknown value on a grant notice");
      end
      if (ing_credit && !ing_ready) begin
        fail("ing_credit while ing_ready is low");
      end
      if (egr_valid && !egr_ready) begin
        fail("egress transfer while egr_ready is low");
      end
      if (egr_grant_valid && !egr_ready) begin
        fail("grant notice while egr_ready is low");
      end

      if (!ing_ready && !egr_ready && links_up) begin
        model.flush();
        board.link_reset();
        links_up = 0;
      end
      if (ing_ready && egr_ready) begin
        links_up = 1;
      end

      board.credits(cycle, egr_ready, egr_credit);
      if (ing_valid && ing_ready) begin
        model.ingress(ing_data, ing_header, ing_parity, cycle);
        if (logging) arrival_log[int'(ing_header[55:25])].push_back(cycle);
      end
      if (logging && egr_grant_valid) begin
        notice_cycle.push_back(cycle);
        notice_port.push_back(int'(egr_grant_port));
      end
      board.notice(egr_grant_valid, int'(egr_grant_port), int'(egr_grant_bank));
      board.transfer(egr_valid && egr_ready, int'(egr_port), egr_stomp, egr_data, egr_header, egr_parity);
      board.end_of_cycle();
    end
  end

  always @(posedge clk) begin
    if (cycle >= watchdog) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
      finish();
    end
  end

  // common steps

  function automatic void fail(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(ing_ready === 1'b1 && egr_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ing_ready and egr_ready not both high %0d cycles after reset", limit));
      finish();
    end
  endtask

  // both resets at their active level, then released
  task automatic apply_reset();
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(40);
    expect_quiet("at the end of the power-on reset");
    ring_rst_n = 1;
    rst_n = 1;
    checking = 1;
    u_ring.checking = 1;
    wait_ready(3000);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(length);
    expect_quiet("while the core reset is held");
    rst_n = 1;
  endtask

  // the synchronised core reset holds the link outputs low
  function automatic void expect_quiet(string when);
    if ({ing_ready, ing_credit, egr_ready, egr_valid, egr_grant_valid} !== 5'b0) begin
      fail($sformatf("ing_ready %b, ing_credit %b, egr_ready %b, egr_valid %b, egr_grant_valid %b %s", ing_ready, ing_credit,
                     egr_ready, egr_valid, egr_grant_valid, when));
    end
  endfunction

  function automatic void push_cell(int tag, int position, bit start, bit last, int length, int port,
                                    logic [3:0] mask, int class_number, bit multicast, bit bad_header, bit bad_data,
                                    int not_before);
    logic [511:0] data;
    logic [55:0] header;
    logic [8:0] parity;
    data = make_data(tag, position, seed);
    header = make_header(start, last, length, port, mask, class_number, multicast, tag);
    parity = make_parity(data, header);
    if (bad_header) parity[8] = ~parity[8];
    if (bad_data) parity[poison_word] = ~parity[poison_word];
    u_crossbar.push(data, header, parity, not_before);
  endfunction

  function automatic int send_packet(int port, int class_number, int length, bit multicast, logic [3:0] mask);
    int tag;
    int cells;
    tag = next_tag;
    next_tag++;
    cells = cells_of(length);
    for (int position = 0; position < cells; position++) begin
      push_cell(tag, position, position == 0, position == cells - 1, length, port, mask, class_number, multicast, 0, 0, 0);
    end
    return tag;
  endfunction

  // crossbar kept busy with packets for every port and unicast class, or for
  // one class on every port when feed_class is set
  task automatic feed();
    while (feeding) begin
      @(negedge clk);
      while (feeding && u_crossbar.backlog() < 48) begin
        int queue;
        queue = (feed_next * 5) % 16;
        feed_next++;
        void'(send_packet(queue % 4, feed_class < 0 ? queue / 4 : feed_class, feed_length, 0, 4'b0));
      end
    end
  endtask

  task automatic drain(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (waited < limit && quiet < 30) begin
      @(negedge clk);
      waited++;
      if (u_crossbar.backlog() == 0 && model.pending_items() == 0 && ports_idle() && !egr_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 30) begin
      fail($sformatf("traffic not drained after %0d cycles: %0d cells at the crossbar, %0d transfers expected",
                     limit, u_crossbar.backlog(), model.pending_items()));
      for (int port = 0; port < PORTS; port++) begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
          if (model.expected[port][candidate].size() > 0) begin
            $display("  port %0d candidate %0d: %0d transfers expected, first of tag %0d", port, candidate,
                     model.expected[port][candidate].size(), model.expected[port][candidate][0].tag);
          end
        end
        if (board.current[port] >= 0 || board.suppress[port] >= 0) begin
          $display("  port %0d still in packet tag %0d", port, board.current[port] >= 0 ? board.current_tag[port] : board.suppress_tag[port]);
        end
      end
    end
  endtask

  function automatic bit ports_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (board.current[port] >= 0 || board.suppress[port] >= 0) return 0;
    end
    return 1;
  endfunction

  // configuration ring

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    int attempts;
    u_ring.access(0, address, 32'h0, value, attempts);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    int attempts;
    logic [31:0] back;
    u_ring.access(1, address, value, back, attempts);
    model.ring_write(address, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // status crosses back continuously, so a read may lag by a few microseconds
  task automatic expect_status(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      if (tries > 0) wait_cycles(200);
      ring_read(address, value);
      tries++;
    end while (value !== expected && tries < 40);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end else begin
      $display("%s %h", name, value);
    end
  endtask

  task automatic check_status();
    expect_status(DROPS, model.ring_read(DROPS), "DROPS");
    expect_status(ECC_ERRORS, model.ring_read(ECC_ERRORS), "ECC_ERRORS");
    expect_status(PARITY_ERRORS, model.ring_read(PARITY_ERRORS), "PARITY_ERRORS");
  endtask

  task automatic set_inject(int value);
    model.inject_unsure = 1;
    ring_write(ECC_INJECT, 32'(value));
    wait_cycles(SETTLE);
    model.inject = value;
    model.inject_unsure = 0;
  endtask

  task automatic set_underrun(int value);
    ring_write(UNDERRUN, 32'(value));
    wait_cycles(SETTLE);
    model.underrun_limit = value;
  endtask

  // a port's editor holds back its credits until the slice stops sending,
  // which must be exactly when every credit returned has been used
  task automatic census(int port);
    int last_count;
    int quiet;
    u_editors.hold[port] = 1;
    for (int index = 0; index < PORT_CREDITS + 8; index++) begin
      void'(send_packet(port, index % 4, 64, 0, 4'b0));
    end
    last_count = board.received[port];
    quiet = 0;
    while (quiet < 200) begin
      @(negedge clk);
      if (board.received[port] != last_count) quiet = 0;
      else quiet++;
      last_count = board.received[port];
    end
    if (model.pending_port(port) == 0) begin
      fail($sformatf("port %0d census: no backlog left to show the credit count", port));
    end else if (board.given[port] != board.received[port]) begin
      fail($sformatf("port %0d stopped with %0d of its returned credits unused (%0d returned, %0d transfers)",
                     port, board.given[port] - board.received[port], board.given[port], board.received[port]));
    end else begin
      $display("port %0d census: %0d credits returned, %0d transfers", port, board.given[port], board.received[port]);
    end
    u_editors.hold[port] = 0;
  endtask

  // one credit pulse a cycle from each editor of the mask
  task automatic release_credits(logic [3:0] mask, int count);
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port]) u_editors.hold[port] = 0;
    end
    wait_cycles(count);
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port]) u_editors.hold[port] = 1;
    end
  endtask

  task automatic figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endtask

  task automatic figure_count(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic finish();
    int total;
    total = errors + board.errors + u_crossbar.errors + u_ring.errors;
    $display("cells taken %0d, transfers %0d (%0d cells, %0d stomps), suppressed reads %0d, underrun stomps %0d",
             model.next_number, board.transfers, board.cell_transfers, board.stomp_transfers, board.suppressed_reads,
             board.underruns.size());
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  task automatic run_workload(int length, string name);
    int start_cycle;
    int start_packets;
    int end_cycle;
    int end_packets;
    real gbps;
    watchdog = 24000;
    feed_length = length;
    apply_reset();

    for (int queue = 0; queue < 16; queue++) begin
      void'(send_packet(queue % 4, queue / 4, length, 0, 4'b0));
      wait_cycles(40);
    end
    drain(2000);

    feeding = 1;
    fork
      feed();
    join_none
    wait_cycles(2000);
    start_cycle = cycle;
    start_packets = board.packets_ended;
    wait_cycles(12000);
    end_cycle = cycle;
    end_packets = board.packets_ended;
    feeding = 0;
    drain(4000);

    gbps = real'(end_packets - start_packets) * real'(length + 20) * 8.0 / (real'(end_cycle - start_cycle) * period_ns);
    figure(name, gbps);
    if (length == 96) begin
      if (board.banks_read() != BANKS) begin
        fail($sformatf("only %0d of %0d banks were read, so the latency figures do not cover every bank", board.banks_read(), BANKS));
      end
      if (board.accept_count == 0) begin
        fail("no cell reached an empty queue on an idle port with credit, so accept_to_grant was not measured");
      end
      figure_count("read_latency_max_cycles", board.latency_maximum());
      figure_count("read_latency_spread_cycles", board.latency_spread());
      figure_count("accept_to_grant_max_cycles", board.accept_max);
      figure_count("accept_to_grant_min_cycles", board.accept_min);
      $display("accept to grant notice: %0d cells measured, %0d to %0d cycles", board.accept_count, board.accept_min, board.accept_max);
    end
    check_status();
  endtask

  task automatic run_drain();
    int start_cycle;
    int end_cycle;
    real gbps;
    watchdog = 8000;
    u_editors.hold[0] = 1;
    apply_reset();
    for (int index = 0; index < 240; index++) begin
      void'(send_packet(0, 0, 96, 0, 4'b0));
    end
    while (u_crossbar.backlog() > 0) @(negedge clk);
    wait_cycles(20);
    u_editors.hold[0] = 0;
    while (board.packets_ended < 20) @(negedge clk);
    start_cycle = cycle;
    while (board.packets_ended < 220) @(negedge clk);
    end_cycle = cycle;
    drain(2000);
    gbps = 200.0 * (96.0 + 20.0) * 8.0 / (real'(end_cycle - start_cycle) * period_ns);
    figure("queue_drain_gbps", gbps);
    check_status();
  endtask

  // fill the buffer and learn each cell's bank, then refill it identically with
  // one bank's cells queued to ports 0 and 1, which read that bank back to back
  task automatic run_full();
    int fill_cells;
    int first_number;
    int bank_cells[BANKS];
    int chosen;
    int second_cells;
    int other_bank;
    int probes_before;
    int chosen_cells;
    int reads_before[BANKS];
    int stored;
    watchdog = 60000;
    apply_reset();
    ring_write(QUANTUM, 32'h0101_0101);
    wait_cycles(SETTLE);

    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 1;
    u_crossbar.enable = 0;
    for (int index = 0; index < 2200; index++) begin
      void'(send_packet(index % 4, (index / 4) % 4, 64, 0, 4'b0));
    end
    core_reset(8);
    u_crossbar.enable = 1;
    first_number = model.next_number;
    wait_ready(3000);
    wait_fill(fill_cells);
    u_crossbar.clear();
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 0;
    drain(12000);
    for (int bank = 0; bank < BANKS; bank++) bank_cells[bank] = 0;
    for (int index = 0; index < fill_cells; index++) begin
      if (board.bank_of.exists(first_number + index)) bank_cells[board.bank_of[first_number + index]]++;
    end
    chosen = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("first fill: bank %0d holds %0d cells", bank, bank_cells[bank]);
      if (bank_cells[bank] > bank_cells[chosen]) chosen = bank;
    end
    figure_count("full_fill_cells", fill_cells);
    if (fill_cells < BANKS * 256 - 8) begin
      fail($sformatf("the buffer took %0d cells after a reset, below %0d bank cells less one bank's cache", fill_cells,
                     BANKS * 256));
    end

    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 1;
    u_crossbar.enable = 0;
    chosen_cells = 0;
    for (int index = 0; index < 2200; index++) begin
      if (index < fill_cells && board.bank_of.exists(first_number + index) && board.bank_of[first_number + index] == chosen) begin
        void'(send_packet(chosen_cells % 2, (chosen_cells / 2) % 4, 64, 0, 4'b0));
        chosen_cells++;
      end else if (index < fill_cells) begin
        void'(send_packet(3, index % 4, 64, 0, 4'b0));
      end else begin
        void'(send_packet(2, index % 4, 64, 0, 4'b0));
      end
    end
    core_reset(8);
    u_crossbar.enable = 1;
    wait_ready(3000);
    wait_fill(second_cells);
    if (second_cells != fill_cells) begin
      $display("second fill took %0d cells, the first %0d: the allocation was not repeated", second_cells, fill_cells);
    end
    figure_count("full_refill_cells", second_cells);

    board.accept_limit = 7;
    probes_before = board.accept_count;
    for (int bank = 0; bank < BANKS; bank++) begin
      reads_before[bank] = board.port_bank_reads[0][bank] + board.port_bank_reads[1][bank];
    end
    u_editors.hold[0] = 0;
    u_editors.hold[1] = 0;
    u_editors.hold[2] = 0;
    while (model.pending_port(0) + model.pending_port(1) > 0 && cycle < watchdog - 6000) @(negedge clk);
    wait_cycles(200);
    figure_count("full_bank_read_run", board.longest_run[chosen]);
    figure_count("full_probes_measured", board.accept_count - probes_before);
    other_bank = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank != chosen) other_bank += board.port_bank_reads[0][bank] + board.port_bank_reads[1][bank] - reads_before[bank];
    end
    figure_count("full_reads_outside_bank", other_bank);
    u_editors.hold[3] = 0;
    drain(12000);

    // copy counts of every cell index
    fill_multicast(0);
    fill_multicast(3);
    hold_copies();
    fill_stored(stored);
    figure_count("full_stored_after_multicast", stored);
    if (stored != fill_cells) begin
      fail($sformatf("the buffer holds %0d cells after multicast traffic has drained, %0d after a reset", stored, fill_cells));
    end
    check_status();
  endtask

  // every editor holds its credits and one-cell packets arrive until credits
  // stop. All the cells taken are then stored, so a cell that was never freed
  // after its last copy shows as one fewer.
  task automatic fill_stored(output int stored);
    int sent;
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 1;
    for (int index = 0; index < BANKS * 256 + 100; index++) begin
      void'(send_packet(index % 4, (index / 4) % 4, 64, 0, 4'b0));
    end
    wait_fill(sent);
    stored = model.pending_items();
    u_crossbar.clear();
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 0;
    drain(12000);
  endtask

  // buffer filled with multicast packets
  task automatic fill_multicast(int rotation);
    logic [3:0] masks[6];
    int sent;
    masks = '{4'b0011, 4'b0111, 4'b1111, 4'b1010, 4'b1101, 4'b1110};
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 1;
    for (int index = 0; index < 900; index++) begin
      int length;
      int tag;
      length = 1 + 64 * (index % 4) + 11 * (index % 5);
      tag = next_tag++;
      // a bad data parity bit in every 40th packet, on each word in turn
      poison_word = (index / 40) % 8;
      for (int position = 0; position < cells_of(length); position++) begin
        push_cell(tag, position, position == 0, position == cells_of(length) - 1, length, 0, masks[(index + rotation) % 6],
                  index % 4, 1, 0, index % 40 == 3 && position == 1, 0);
      end
    end
    poison_word = 3;
    wait_fill(sent);
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 0;
    drain(20000);
  endtask

  // ports 1 to 3 have used up their credits and the buffer is full. Port 0
  // copies the head packet of each multicast class, and those cells must stay
  // stored until the other ports of the mask have read them, so no credit
  // goes out and no cell is overwritten.
  task automatic hold_copies();
    int sent;
    int taken;
    for (int port = 1; port < PORTS; port++) u_editors.hold[port] = 1;
    for (int index = 0; index < 3 * (PORT_CREDITS + 4); index++) begin
      void'(send_packet(1 + index % 3, 0, 64, 0, 4'b0));
    end
    wait_cycles(200);
    void'(send_packet(0, 0, 1024, 1, 4'b0011));
    void'(send_packet(0, 1, 1000, 1, 4'b0101));
    void'(send_packet(0, 2, 960, 1, 4'b1001));
    void'(send_packet(0, 3, 1024, 1, 4'b1111));
    for (int index = 0; index < BANKS * 256; index++) begin
      void'(send_packet(1 + index % 3, index % 4, 64, 0, 4'b0));
    end
    wait_fill(sent);
    taken = u_crossbar.sent;
    wait_cycles(300);
    if (model.pending_port(0) != 0) begin
      fail($sformatf("port 0 holds %0d transfers of the head packets after the buffer filled", model.pending_port(0)));
    end
    if (u_crossbar.sent != taken) begin
      fail($sformatf("%0d cells accepted after port 0 copied the head packets into a full buffer", u_crossbar.sent - taken));
    end
    u_crossbar.clear();
    for (int port = 1; port < PORTS; port++) u_editors.hold[port] = 0;
    drain(12000);
  endtask

  // cells go out while credits come; the fill ends when none has for a while
  task automatic wait_fill(output int cells);
    int start;
    start = u_crossbar.sent;
    wait_cycles(50);
    while (cycle - u_crossbar.last_sent < 300) @(negedge clk);
    cells = u_crossbar.sent - start;
  endtask

  task automatic run_core_reset();
    int release_cycle;
    watchdog = 16000;
    feed_length = 512;
    apply_reset();
    ring_write(QUANTUM, 32'h0302_0104);

    push_cell(next_tag, 1, 0, 0, 128, 0, 4'b0001, 3, 1, 0, 0, 0);
    next_tag++;
    wait_cycles(20);
    expect_status(DROPS, model.ring_read(DROPS), "DROPS before the core reset");

    feeding = 1;
    fork
      feed();
    join_none
    wait_cycles(1500);
    while (!(crossbar_in_packet() && egress_in_packet()) && cycle < watchdog - 10000) @(negedge clk);
    if (!(crossbar_in_packet() && egress_in_packet())) begin
      fail("no cycle found with both links in mid-packet");
    end

    @(negedge clk);
    rst_n = 0;
    ring_write(UNDERRUN, 32'h0000_0050);
    wait_cycles(20);
    expect_quiet("while the core reset is held");
    rst_n = 1;
    release_cycle = cycle;
    u_crossbar.first_credit = -1;
    u_crossbar.first_sent = -1;
    wait_ready(3000);
    figure_count("core_reset_to_ready_cycles", cycle - release_cycle);
    while (u_crossbar.first_sent < 0 && cycle < watchdog - 8000) @(negedge clk);
    figure_count("core_reset_to_first_credit_cycles", u_crossbar.first_credit - release_cycle);
    if (u_crossbar.first_sent != u_crossbar.first_credit) begin
      fail($sformatf("first cell after the reset sent in cycle %0d, its credit came in %0d", u_crossbar.first_sent,
                     u_crossbar.first_credit));
    end
    expect_status(DROPS, 32'h0, "DROPS after the core reset");
    expect_register(QUANTUM, 32'h0302_0104, "QUANTUM after the core reset");
    expect_register(UNDERRUN, 32'h0000_0050, "UNDERRUN written during the core reset");
    model.underrun_limit = 32'h50;

    census(0);
    wait_cycles(2000);
    feeding = 0;
    drain(6000);
    census(1);
    drain(3000);
    check_status();

    short_resets();
    status_resets();
    check_status();
  endtask

  // Core resets of two and three cycles, each at the four phases of clk
  // against ring_clk, with ECC_INJECT written 2 before each. After that write
  // ECC_INJECT is the last register of the resend, so the first cell taken
  // with the double-bit error dates the whole resend. A late second cell
  // then shows that the core has UNDERRUN back too.
  task automatic short_resets();
    realtime ring_edge;
    real phase_ns;
    int release_cycle;
    int resend;
    int longest;
    watchdog = cycle + 30000;
    @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge ring_clk);
    if ($realtime - ring_edge != 4.0) begin
      fail($sformatf("ring_clk period is %0.3f ns, the short resets are for 4 ns", $realtime - ring_edge));
    end
    ring_write(UNDERRUN, 32'd48637);
    wait_cycles(SETTLE);
    model.underrun_limit = 48637;
    feed_length = 64;
    feed_class = 0;
    longest = -1;

    for (int length = 2; length <= 3; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        feeding = 1;
        fork
          feed();
        join_none
        model.poison_unsure = 1;
        ring_write(ECC_INJECT, 32'h2);
        wait_cycles(150);
        model.inject = 2;
        model.poison_unsure = 0;
        wait_cycles(200);

        @(posedge ring_clk);
        ring_edge = $realtime;
        @(negedge clk);
        wait_cycles(phase);
        phase_ns = $realtime - ring_edge;
        rst_n = 0;
        wait_cycles(length);
        rst_n = 1;
        release_cycle = cycle;
        model.inject = 0;
        model.poison_unsure = 1;
        wait_ready(3000);
        board.unsure_clean_last = -1;
        board.unsure_poisoned_first = -1;
        while (cycle < release_cycle + RESEND) @(negedge clk);
        model.inject = 2;
        model.poison_unsure = 0;
        wait_cycles(1000);
        feeding = 0;
        drain(4000);

        if (board.unsure_poisoned_first < 0) begin
          fail($sformatf("core reset of %0d cycles at %0.1f ns after a ring_clk edge: no cell taken in the %0d cycles after the release had the double-bit error",
                         length, phase_ns, RESEND));
        end else begin
          resend = board.unsure_poisoned_first - release_cycle;
          $display("core reset of %0d cycles at %0.1f ns after a ring_clk edge: first cell with the double-bit error taken %0d cycles after the release, last one without %0d",
                   length, phase_ns, resend, board.unsure_clean_last < 0 ? -1 : board.unsure_clean_last - release_cycle);
          if (board.unsure_clean_last > board.unsure_poisoned_first) begin
            fail($sformatf("a cell taken %0d cycles after the release had no double-bit error, one taken after %0d had",
                           board.unsure_clean_last - release_cycle, resend));
          end
          if (resend > longest) longest = resend;
        end

        ring_write(ECC_INJECT, 32'h0);
        wait_cycles(150);
        model.inject = 0;
        underrun_probe(phase);
      end
    end
    feed_class = -1;
    figure_count("core_reset_resend_cycles", longest);
  endtask

  // a packet whose second cell comes 100 cycles after the first one's grant,
  // past the default UNDERRUN and well inside the one written
  task automatic underrun_probe(int port);
    int tag;
    int waited;
    int stomps;
    stomps = board.underruns.size();
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 128, port, 4'b0, 1, 0, 0, 0, 0);
    waited = 0;
    while (!(egr_grant_valid && egr_grant_port == 2'(port)) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("no grant notice for the first cell of the underrun probe on port %0d", port));
    end
    wait_cycles(100);
    push_cell(tag, 1, 0, 1, 128, port, 4'b0, 1, 0, 0, 0, 0);
    drain(1000);
    if (board.underruns.size() != stomps) begin
      fail($sformatf("port %0d stomped a packet whose second cell came 100 cycles late, with UNDERRUN written %0d",
                     port, model.underrun_limit));
    end
  endtask

  // Core resets with the time from one release to the next reset growing in
  // 1 ns steps across a 24 ns round of the status handshake, so that several
  // come between an acknowledge and the fall of its request, which the
  // crossing's status_data_held watches. Cells with bad parity keep DROPS and
  // PARITY_ERRORS from zero.
  task automatic status_resets();
    watchdog = cycle + 8000;
    for (int step = 0; step < 24; step++) begin
      @(negedge clk);
      rst_n = 0;
      wait_cycles(2 + step % 3);
      rst_n = 1;
      for (int port = 0; port < PORTS; port++) begin
        push_cell(next_tag, 0, 1, 1, 64, port, 4'b0, 0, 0, 1, 1, 0);
        next_tag++;
      end
      wait_cycles(117 + step);
    end
    drain(2000);
  endtask

  function automatic bit crossbar_in_packet();
    for (int queue = 0; queue < 20; queue++) begin
      if (u_crossbar.open_tag[queue] >= 0) return 1;
    end
    return 0;
  endfunction

  function automatic bit egress_in_packet();
    for (int port = 0; port < PORTS; port++) begin
      if (board.current[port] >= 0) return 1;
    end
    return 0;
  endfunction

  task automatic ring_pass(logic [7:0] hop, logic [7:0] command, logic [7:0] address, logic [31:0] data, string what);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [31:0] data_back;
    u_ring.transfer(hop, command, address, data, hop_back, command_back, data_back);
    if (command_back[1] != command[1] || data_back != data) begin
      fail($sformatf("%s: came back with command %h and data %h, sent %h and %h", what, command_back, data_back,
                     command, data));
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [31:0] data_back;
    int attempts;
    int transfers_before;
    int low;
    int high;
    logic [31:0] settled;
    watchdog = 20000;
    apply_reset();

    for (int address = 0; address < 8; address++) begin
      expect_register(8'(address), model.register_default(8'(address)), $sformatf("register %h after reset", address));
    end
    expect_register(8'hff, 32'h0, "unknown register ff");
    ring_write(ID, 32'h0);
    expect_register(ID, 32'h5342_5546, "ID after a write");
    ring_write(8'h40, 32'h1234_5678);
    expect_register(8'h40, 32'h0, "unknown register 40 after a write");
    ring_write(DROPS, 32'h1111_1111);
    expect_register(DROPS, 32'h0, "DROPS after a write");
    ring_pass(8'd3, 8'h01, QUANTUM, 32'hdead_beef, "write for the third node");
    ring_pass(8'd5, 8'h02, ID, 32'h0bad_f00d, "taken read for the fifth node");
    expect_register(QUANTUM, 32'h0404_0404, "QUANTUM after a write for another node");

    ring_write(QUANTUM, 32'h0203_0405);
    ring_write(UNDERRUN, 32'h0000_0200);
    ring_write(ECC_INJECT, 32'h1);
    expect_register(QUANTUM, 32'h0203_0405, "QUANTUM");
    expect_register(UNDERRUN, 32'h0000_0200, "UNDERRUN");
    expect_register(ECC_INJECT, 32'h1, "ECC_INJECT");
    wait_cycles(SETTLE);
    model.inject = 1;
    model.underrun_limit = 32'h200;

    feed_length = 96;
    feeding = 1;
    fork
      feed();
    join_none
    wait_cycles(1500);

    // the node's reset synchroniser takes two ring cycles to act, so the
    // transfers start four cycles into the reset
    @(negedge ring_clk);
    ring_rst_n = 0;
    model.inject_unsure = 1;
    model.ring_reset();
    repeat (4) @(negedge ring_clk);
    transfers_before = board.transfers;
    u_ring.transfer(8'd0, 8'h01, QUANTUM, 32'h0101_0101, hop_back, command_back, data_back);
    if (command_back[1]) begin
      fail("write to the node in ring reset came back taken");
    end
    ring_pass(8'd4, 8'h02, ECC_ERRORS, 32'h0000_0000, "taken read passing the node in ring reset");
    ring_pass(8'd2, 8'h00, ID, 32'h1234_5678, "read passing the node in ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1;
    u_ring.access(1, UNDERRUN, 32'h0000_0300, value, attempts);
    model.ring_write(UNDERRUN, 32'h0000_0300);
    figure_count("ring_first_write_attempts", attempts);
    if (board.transfers == transfers_before) begin
      fail("no egress transfer while the ring was in reset");
    end
    expect_register(QUANTUM, 32'h0404_0404, "QUANTUM after the ring reset");
    expect_register(ECC_INJECT, 32'h0, "ECC_INJECT after the ring reset");
    expect_register(UNDERRUN, 32'h0000_0300, "UNDERRUN written in the first ring cycle after the reset");
    ring_write(QUANTUM, 32'h0101_0101);
    expect_register(QUANTUM, 32'h0101_0101, "QUANTUM write repeated after the ring reset");

    wait_cycles(SETTLE);
    model.inject = 0;
    model.inject_unsure = 0;
    model.underrun_limit = 32'h300;
    wait_cycles(1000);
    feeding = 0;
    drain(4000);

    low = model.corrected_reads;
    high = model.corrected_reads + model.corrected_unsure_reads;
    expect_corrected(low, high, settled);

    feeding = 1;
    fork
      feed();
    join_none
    wait_cycles(1500);
    feeding = 0;
    drain(4000);
    expect_status(ECC_ERRORS, settled, "ECC_ERRORS after traffic written with the default ECC_INJECT");
    expect_status(DROPS, 32'h0, "DROPS");
    expect_status(PARITY_ERRORS, 32'h0, "PARITY_ERRORS");

    whole_sample_reads();
  endtask

  // Cells with a bad header parity bit and a bad data parity bit come one a
  // cycle, so both halves of PARITY_ERRORS count together, while the register
  // is read back to back. Each read must keep the halves as far apart as
  // before, and none may be lower than the read before it.
  task automatic whole_sample_reads();
    logic [31:0] start_value;
    logic [31:0] previous;
    logic [31:0] values[$];
    int split;
    int lower;
    ring_read(PARITY_ERRORS, start_value);
    for (int index = 0; index < 4400; index++) begin
      push_cell(next_tag, 0, 1, 1, 64, index % 4, 4'b0, 0, 0, 1, 1, 0);
      next_tag++;
    end
    wait_cycles(20);
    u_ring.read_stream(PARITY_ERRORS, 144, values);

    split = 0;
    lower = 0;
    previous = start_value;
    foreach (values[index]) begin
      if (values[index][31:16] - values[index][15:0] != start_value[31:16] - start_value[15:0]) begin
        split++;
        fail($sformatf("PARITY_ERRORS read %0d of a back-to-back run gave %h, after %h: halves from two samples", index,
                       values[index], previous));
      end
      if (values[index][31:16] < previous[31:16] || values[index][15:0] < previous[15:0]) begin
        lower++;
        fail($sformatf("PARITY_ERRORS read %0d of a back-to-back run gave %h, lower than the read before, %h", index,
                       values[index], previous));
      end
      previous = values[index];
    end
    if (values.size() == 0 || values[values.size() - 1] == values[0]) begin
      fail("PARITY_ERRORS did not count during the back-to-back reads");
    end
    $display("PARITY_ERRORS read %0d times back to back from %h to %h: %0d split between samples, %0d lower than the read before",
             values.size(), values.size() > 0 ? values[0] : 32'h0, previous, split, lower);
    drain(6000);
    expect_status(DROPS, model.ring_read(DROPS), "DROPS after the back-to-back reads");
    expect_status(PARITY_ERRORS, model.ring_read(PARITY_ERRORS), "PARITY_ERRORS after the back-to-back reads");
  endtask

  // cells written around the ring reset may or may not carry the single error,
  // so the corrected count must settle within a range
  function automatic bit corrected_in_range(logic [31:0] value, int low, int high);
    return value[31:16] == 16'h0 && int'(value[15:0]) >= low && int'(value[15:0]) <= high;
  endfunction

  task automatic expect_corrected(input int low, input int high, output logic [31:0] value);
    logic [31:0] previous;
    int tries;
    ring_read(ECC_ERRORS, value);
    tries = 1;
    do begin
      previous = value;
      wait_cycles(200);
      ring_read(ECC_ERRORS, value);
      tries++;
    end while (!(value == previous && corrected_in_range(value, low, high)) && tries < 40);
    if (!corrected_in_range(value, low, high)) begin
      fail($sformatf("ECC_ERRORS reads %h, expected %0d to %0d corrected and none uncorrectable", value, low, high));
    end else begin
      $display("ECC_ERRORS %h, corrected reads expected %0d to %0d", value, low, high);
    end
  endtask

  task automatic run_framing();
    int tag;
    int sweep_tags[$];
    int sweep_notice[$];
    int coincident;
    int stride;
    int waited;
    watchdog = 24000;
    apply_reset();

    // header parity
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 128, 0, 4'b0, 0, 0, 1, 0, 0);
    push_cell(tag, 1, 0, 1, 128, 0, 4'b0, 0, 0, 0, 0, 0);
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 192, 0, 4'b0, 1, 0, 0, 0, 0);
    push_cell(tag, 1, 0, 0, 192, 0, 4'b0, 1, 0, 1, 0, 0);
    push_cell(tag, 2, 0, 1, 192, 0, 4'b0, 1, 0, 0, 0, 0);

    // data parity
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 256, 1, 4'b0, 0, 0, 0, 0, 0);
    push_cell(tag, 1, 0, 0, 256, 1, 4'b0, 0, 0, 0, 1, 0);
    push_cell(tag, 2, 0, 0, 256, 1, 4'b0, 0, 0, 0, 0, 0);
    push_cell(tag, 3, 0, 1, 256, 1, 4'b0, 0, 0, 0, 0, 0);
    tag = next_tag++;
    push_cell(tag, 0, 1, 1, 40, 1, 4'b0, 3, 0, 0, 1, 0);

    // length mismatch
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 256, 1, 4'b0, 1, 0, 0, 0, 0);
    push_cell(tag, 1, 0, 1, 256, 1, 4'b0, 1, 0, 0, 0, 0);
    tag = next_tag++;
    for (int position = 0; position < 4; position++) begin
      push_cell(tag, position, position == 0, position == 3, 100, 1, 4'b0, 2, 0, 0, 0, 0);
    end

    // empty multicast mask, then a stray cell
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 128, 0, 4'b0000, 0, 1, 0, 0, 0);
    push_cell(tag, 1, 0, 1, 128, 0, 4'b0000, 0, 1, 0, 0, 0);
    tag = next_tag++;
    push_cell(tag, 1, 0, 0, 128, 2, 4'b0, 1, 1, 0, 0, 0);
    void'(send_packet(0, 0, 128, 1, 4'b0110));
    void'(send_packet(0, 1, 192, 1, 4'b1001));

    // multicast cells with a bad header parity bit, in mid-packet and at the
    // start, and the end cell that then miscounts
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 192, 0, 4'b1011, 2, 1, 0, 0, 0);
    push_cell(tag, 1, 0, 0, 192, 0, 4'b1011, 2, 1, 1, 0, 0);
    push_cell(tag, 2, 0, 1, 192, 0, 4'b1011, 2, 1, 0, 0, 0);
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 128, 0, 4'b0111, 3, 1, 1, 0, 0);
    push_cell(tag, 1, 0, 1, 128, 0, 4'b0111, 3, 1, 0, 0, 0);
    void'(send_packet(0, 2, 64, 1, 4'b1100));
    void'(send_packet(0, 3, 130, 1, 4'b0011));

    // start cell at an open packet
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 192, 2, 4'b0, 0, 0, 0, 0, 0);
    push_cell(tag, 1, 0, 0, 192, 2, 4'b0, 0, 0, 0, 0, 0);
    void'(send_packet(2, 0, 128, 0, 4'b0));
    drain(3000);

    // truncated packets behind others in a long queue, longer than the
    // credits the editor returned at reset
    u_editors.hold[0] = 1;
    for (int index = 0; index < 12; index++) begin
      void'(send_packet(0, 3, 150, 0, 4'b0));
    end
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 256, 0, 4'b0, 3, 0, 0, 0, 0);
    push_cell(tag, 1, 0, 0, 256, 0, 4'b0, 3, 0, 0, 0, 0);
    void'(send_packet(0, 3, 128, 0, 4'b0));
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 192, 0, 4'b0, 3, 0, 0, 0, 0);
    push_cell(tag, 1, 0, 1, 192, 0, 4'b0, 3, 0, 0, 0, 0);
    void'(send_packet(0, 3, 64, 0, 4'b0));
    while (u_crossbar.backlog() > 0) @(negedge clk);
    wait_cycles(50);
    u_editors.hold[0] = 0;
    drain(3000);

    // underrun, with the second cell sent at a sweep of offsets from the first
    // cell's grant notice, so that one arrival lands in the stomp cycle
    set_underrun(24);
    for (int offset = 14; offset <= 36; offset++) begin
      tag = next_tag++;
      push_cell(tag, 0, 1, 0, 192, 3, 4'b0, offset % 4, 0, 0, 0, 0);
      waited = 0;
      while (!(egr_grant_valid && egr_grant_port == 2'd3) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      sweep_tags.push_back(tag);
      sweep_notice.push_back(cycle);
      wait_cycles(offset);
      push_cell(tag, 1, 0, 0, 192, 3, 4'b0, offset % 4, 0, 0, 0, 0);
      push_cell(tag, 2, 0, 1, 192, 3, 4'b0, offset % 4, 0, 0, 0, 0);
      wait_cycles(90);
    end
    drain(3000);

    stride = -1;
    foreach (board.underruns[index]) begin
      if (board.underruns[index].port != 3) continue;
      foreach (sweep_tags[entry]) begin
        if (sweep_tags[entry] == board.underruns[index].tag) begin
          int offset;
          offset = board.underruns[index].grant - (sweep_notice[entry] - 2);
          if (stride < 0) stride = offset;
          if (offset != stride) begin
            fail($sformatf("underrun stomps came %0d and %0d cycles after the last grant", stride, offset));
          end
        end
      end
    end
    if (stride < 0) begin
      fail("no underrun stomp in the sweep");
    end else if (stride > model.underrun_limit + 4) begin
      fail($sformatf("underrun stomp %0d cycles after the last grant, limit %0d", stride, model.underrun_limit));
    end
    coincident = 0;
    foreach (sweep_tags[entry]) begin
      int arrival;
      int grant;
      bit stomped;
      grant = sweep_notice[entry] - 2;
      arrival = model.follow_arrival.exists(sweep_tags[entry]) ? model.follow_arrival[sweep_tags[entry]] : -1;
      stomped = 0;
      foreach (board.underruns[index]) begin
        if (board.underruns[index].tag == sweep_tags[entry]) stomped = 1;
      end
      if (stride >= 0 && stomped && arrival == grant + stride) coincident++;
      if (stride >= 0 && !stomped && arrival >= grant + stride) begin
        fail($sformatf("packet tag %0d: next cell appended %0d cycles after the grant, in or after the stomp cycle, and not stomped",
                       sweep_tags[entry], arrival - grant));
      end
    end
    figure_count("underrun_stomp_cycles", stride);
    figure_count("underrun_coincident_arrivals", coincident);
    if (coincident == 0) begin
      fail("no cell of the sweep arrived in the cycle of its packet's underrun stomp");
    end
    set_underrun(64);
    check_status();
  endtask

  // a bad data parity bit on each word in turn, in mid-packet
  task automatic poisoned_words();
    int tag;
    for (int word = 0; word < 8; word++) begin
      poison_word = word;
      tag = next_tag++;
      push_cell(tag, 0, 1, 0, 192, word % 4, 4'b0, 1, 0, 0, 0, 0);
      push_cell(tag, 1, 0, 0, 192, word % 4, 4'b0, 1, 0, 0, 1, 0);
      push_cell(tag, 2, 0, 1, 192, word % 4, 4'b0, 1, 0, 0, 0, 0);
    end
    poison_word = 3;
  endtask

  task automatic run_ecc();
    int tag;
    watchdog = 26000;
    apply_reset();

    set_inject(1);
    for (int index = 0; index < 40; index++) begin
      void'(send_packet(index % 4, (index / 4) % 4, 64 + 37 * index % 300, 0, 4'b0));
    end
    void'(send_packet(0, 1, 200, 1, 4'b1011));
    void'(send_packet(0, 2, 64, 1, 4'b0110));
    void'(send_packet(0, 1, 129, 1, 4'b1111));
    poisoned_words();
    drain(4000);
    set_inject(0);
    expect_status(ECC_ERRORS, model.ring_read(ECC_ERRORS), "ECC_ERRORS after single errors");
    poisoned_words();
    drain(2000);

    set_inject(2);
    for (int index = 0; index < 8; index++) begin
      void'(send_packet(index % 4, index / 2 % 4, 33, 0, 4'b0));
    end
    void'(send_packet(0, 3, 64, 1, 4'b0110));
    drain(2000);
    set_inject(3);
    for (int index = 0; index < 4; index++) begin
      void'(send_packet(index, 2, 1, 0, 4'b0));
    end
    drain(2000);
    set_inject(0);

    // uncorrectable in mid-packet, and at a start cell
    set_underrun(32'hffff);
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 256, 1, 4'b0, 2, 0, 0, 0, 0);
    wait_cycles(100);
    set_inject(2);
    push_cell(tag, 1, 0, 0, 256, 1, 4'b0, 2, 0, 0, 0, 0);
    push_cell(tag + 1, 0, 1, 0, 192, 2, 4'b0, 0, 0, 0, 0, 0);
    wait_cycles(100);
    set_inject(0);
    push_cell(tag, 2, 0, 0, 256, 1, 4'b0, 2, 0, 0, 0, 0);
    push_cell(tag, 3, 0, 1, 256, 1, 4'b0, 2, 0, 0, 0, 0);
    push_cell(tag + 1, 1, 0, 0, 192, 2, 4'b0, 0, 0, 0, 0, 0);
    push_cell(tag + 1, 2, 0, 1, 192, 2, 4'b0, 0, 0, 0, 0, 0);
    next_tag += 2;
    drain(3000);
    figure_count("ecc_suppressed_reads", board.suppressed_reads);
    census(1);
    drain(3000);
    census(2);
    drain(3000);
    for (int index = 0; index < 24; index++) begin
      void'(send_packet(index % 4, index % 3, 96 + 40 * (index % 5), 0, 4'b0));
    end
    drain(3000);
    set_underrun(64);
    check_status();
  endtask

  task automatic run_multicast();
    int tag;
    watchdog = 20000;
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 1;
    apply_reset();

    void'(send_packet(0, 0, 150, 1, 4'b0011));
    void'(send_packet(1, 1, 96, 0, 4'b0));
    void'(send_packet(0, 0, 100, 1, 4'b1100));
    void'(send_packet(0, 0, 64, 1, 4'b1111));
    void'(send_packet(2, 0, 200, 0, 4'b0));
    void'(send_packet(0, 0, 256, 1, 4'b0101));
    void'(send_packet(0, 0, 65, 1, 4'b1000));
    void'(send_packet(0, 2, 300, 1, 4'b0110));
    void'(send_packet(3, 3, 64, 0, 4'b0));
    void'(send_packet(0, 2, 64, 1, 4'b1001));
    void'(send_packet(0, 2, 128, 1, 4'b0010));
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 256, 0, 4'b1110, 1, 1, 0, 0, 0);
    push_cell(tag, 1, 0, 0, 256, 0, 4'b1110, 1, 1, 0, 0, 0);
    void'(send_packet(0, 1, 128, 1, 4'b0111));
    tag = next_tag++;
    push_cell(tag, 0, 1, 0, 256, 0, 4'b1011, 3, 1, 0, 0, 0);
    push_cell(tag, 1, 0, 1, 256, 0, 4'b1011, 3, 1, 0, 0, 0);
    void'(send_packet(0, 3, 64, 1, 4'b0100));
    while (u_crossbar.backlog() > 0) @(negedge clk);
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 0;
    drain(4000);

    for (int index = 0; index < 300; index++) begin
      int length;
      length = 1 + random_below(400);
      if (random_below(10) < 3) begin
        logic [3:0] mask;
        mask = 4'(1 + random_below(15));
        void'(send_packet(0, random_below(4), length, 1, mask));
      end else begin
        void'(send_packet(random_below(4), random_below(4), length, 0, 4'b0));
      end
    end
    drain(12000);
    check_status();
  endtask

  function automatic int send_multicast(int class_number, int length, logic [3:0] mask, int not_before);
    int tag;
    tag = next_tag++;
    for (int position = 0; position < cells_of(length); position++) begin
      push_cell(tag, position, position == 0, position == cells_of(length) - 1, length, 0, mask, class_number, 1, 0, 0,
                not_before);
    end
    return tag;
  endfunction

  // notice number count, from 1, to the mask's ports since a cycle
  function automatic int nth_notice(logic [3:0] mask, int since, int count);
    int seen;
    seen = 0;
    foreach (notice_cycle[index]) begin
      if (notice_cycle[index] >= since && mask[notice_port[index]]) begin
        seen++;
        if (seen == count) return notice_cycle[index];
      end
    end
    return -1;
  endfunction

  function automatic int arrival_of(int tag, int position);
    if (!arrival_log.exists(tag) || arrival_log[tag].size() <= position) return -1;
    return arrival_log[tag][position];
  endfunction

  // the cycles are found at the pins. A cell on the pins in cycle L is
  // appended in L+1, an idle queue starts the copy of a packet in the cycle
  // after its end cell's append, and a grant notice in cycle N stands for a
  // grant in N-1 whose next-pointer response lands in N+5. Every class takes
  // an even number of cells per pass, so each first packet starts on list A.
  task automatic run_multicast_order();
    int first;
    int second;
    int start;
    int last;
    int copy_start_appends;
    int held_before_last;
    int after_copy_end;
    int in_copy_end;
    int read_grant;
    int next_grant;
    int reads_in_flight;
    watchdog = 16000;
    apply_reset();
    logging = 1;
    copy_start_appends = 0;
    held_before_last = 0;
    after_copy_end = 0;
    in_copy_end = 0;
    reads_in_flight = 0;

    // rule: the copy start counts for appends in its own cycle. The next
    // packet's start cell follows the end cell on the pins (gap 0), so it is
    // appended in the copy start cycle and must be held, on a list whose tail
    // is in the copied packet (two-cell packets) or on an empty list (one-cell).
    for (int length = 64; length <= 128; length += 64) begin
      for (int gap = 0; gap < 3; gap++) begin
        start = cycle + 4;
        first = send_multicast(3, length, 4'b0110, start);
        second = send_multicast(3, length, 4'b0110, start + cells_of(length) + gap);
        drain(1000);
        last = arrival_of(first, cells_of(length) - 1);
        if (last >= 0 && arrival_of(second, 0) == last + 1) copy_start_appends++;
      end
    end

    // rule: a cursor tests for the tail of a list against the tails latched
    // at the copy start. The next packet's cells are held on both lists, and
    // move their tails, before the third port's next-pointer read returns the
    // copied packet's last cell on list A.
    for (int gap = 1; gap <= 6; gap++) begin
      start = cycle + 4;
      first = send_multicast(2, 256, 4'b1011, start);
      second = send_multicast(2, 128, 4'b1011, start + 4 + gap);
      drain(1000);
      last = arrival_of(first, 3);
      if (last >= 0 && arrival_of(second, 0) >= last + 2 &&
          arrival_of(second, 0) + 1 <= nth_notice(4'b1011, start, 3) + 4) begin
        held_before_last++;
      end
    end

    // rule: when a copy ends, a list whose tail is still in the copied packet
    // becomes empty, since the last copy frees that tail. The next packet's
    // start cell is held on list A during the copy, and its end cell reaches
    // list B at a sweep of cycles across the end of the copy. The copy ends in
    // the cycle of the notice of its fourth and last grant.
    for (int delay = 0; delay < 16; delay++) begin
      start = cycle + 4;
      first = send_multicast(1, 128, 4'b1001, start);
      second = next_tag++;
      push_cell(second, 0, 1, 0, 128, 0, 4'b1001, 1, 1, 0, 0, start + 3);
      push_cell(second, 1, 0, 1, 128, 0, 4'b1001, 1, 1, 0, 0, start + 4 + delay);
      drain(1000);
      last = nth_notice(4'b1001, start, 4);
      if (last >= 0 && arrival_of(second, 1) + 1 == last) in_copy_end++;
      if (last >= 0 && arrival_of(second, 1) >= last) after_copy_end++;
    end

    // rule: a copy ends only when none of its next-pointer reads is in
    // flight. The start cell of the third packet is linked behind the first
    // cell of the second, whose copy waits behind a one-cell packet, so every
    // grant of that first cell reads the link. Port 1 takes the first cell
    // early, then port 0 takes both cells, and port 1's end cell follows at a
    // sweep of cycles, so that port 1 can finish while port 0's read is still
    // in flight. With the response in G+6, the copy ends no earlier than G+6,
    // the next copy starts after that and its first grant after the start,
    // so the third packet's first notice comes at least 8 cycles after port
    // 0's notice of the first cell.
    for (int port = 0; port < 2; port++) u_editors.hold[port] = 1;
    for (int index = 0; index < PORT_CREDITS; index++) begin
      void'(send_packet(0, 1, 64, 0, 4'b0));
      void'(send_packet(1, 1, 64, 0, 4'b0));
    end
    while (u_crossbar.backlog() > 0 || model.pending_port(0) + model.pending_port(1) > 0) @(negedge clk);
    for (int delay = 0; delay < 10; delay++) begin
      void'(send_multicast(0, 64, 4'b0011, 0));
      void'(send_multicast(0, 128, 4'b0011, 0));
      void'(send_multicast(0, 64, 4'b0011, 0));
      while (u_crossbar.backlog() > 0) @(negedge clk);
      wait_cycles(20);
      release_credits(4'b0011, 1);
      wait_cycles(30);
      release_credits(4'b0010, 1);
      wait_cycles(30);
      start = cycle;
      for (int step = 0; step < delay + 4; step++) begin
        u_editors.hold[0] = step >= 3;
        u_editors.hold[1] = step != delay;
        @(negedge clk);
      end
      for (int port = 0; port < 2; port++) u_editors.hold[port] = 1;
      wait_cycles(60);
      release_credits(4'b0010, 1);
      wait_cycles(30);
      read_grant = nth_notice(4'b0001, start, 1);
      last = nth_notice(4'b0010, start, 1);
      next_grant = nth_notice(4'b0011, start, 4);
      if (read_grant < 0 || last < 0 || next_grant < 0) begin
        fail($sformatf("a grant notice is missing in the sweep with port 1 at delay %0d", delay));
      end else begin
        if (last > nth_notice(4'b0001, start, 2) && last <= read_grant + 4) reads_in_flight++;
        if (next_grant - read_grant < 8) begin
          fail($sformatf("the next multicast packet was granted %0d cycles after a grant whose next-pointer read was in flight",
                         next_grant - read_grant));
        end
      end
    end
    for (int port = 0; port < 2; port++) u_editors.hold[port] = 0;
    drain(1000);

    logging = 0;
    figure_count("multicast_copy_start_appends", copy_start_appends);
    figure_count("multicast_held_before_last_cell", held_before_last);
    figure_count("multicast_appends_in_copy_end", in_copy_end);
    figure_count("multicast_appends_after_copy_end", after_copy_end);
    figure_count("multicast_copy_end_reads_in_flight", reads_in_flight);
    if (copy_start_appends == 0) fail("no start cell was appended in the copy start cycle of the packet ahead");
    if (held_before_last == 0) fail("no held cell moved a tail before a cursor reached the copied packet's last cell");
    if (after_copy_end == 0) fail("no cell reached a list after the copy that freed its tail had ended");
    if (reads_in_flight == 0) fail("no copy had its last port finish while another port's next-pointer read was in flight");
    check_status();
  endtask

  task automatic measure_shares(int port, int first, int second, int packets, int quantum_first, int quantum_second,
                                string name);
    int bytes_first;
    int bytes_second;
    int packets_first;
    int packets_second;
    real share;
    real expected;
    int quiet;
    int last_count;
    packets_first = board.class_packets[port][first];
    packets_second = board.class_packets[port][second];
    bytes_first = board.class_bytes[port][first];
    bytes_second = board.class_bytes[port][second];
    u_editors.hold[port] = 0;
    quiet = 0;
    last_count = board.received[port];
    while (board.class_packets[port][first] - packets_first < packets &&
           board.class_packets[port][second] - packets_second < packets && quiet < 2000) begin
      @(negedge clk);
      if (board.received[port] == last_count) quiet++;
      else quiet = 0;
      last_count = board.received[port];
    end
    if (quiet >= 2000) begin
      fail($sformatf("port %0d sent nothing for 2000 cycles with classes %0d and %0d backlogged and its credits returned",
                     port, first, second));
      return;
    end
    bytes_first = board.class_bytes[port][first] - bytes_first;
    bytes_second = board.class_bytes[port][second] - bytes_second;
    if (bytes_first + bytes_second == 0) begin
      fail($sformatf("port %0d delivered no bytes of classes %0d and %0d", port, first, second));
      return;
    end
    share = 100.0 * real'(bytes_second) / real'(bytes_first + bytes_second);
    expected = 100.0 * real'(quantum_second) / real'(quantum_first + quantum_second);
    figure(name, share);
    if (share < expected - 2.0 || share > expected + 2.0) begin
      fail($sformatf("class %0d took %0.1f%% of the bytes against class %0d, expected %0.1f%% within 2 points",
                     second, share, first, expected));
    end
  endtask

  // both classes backlogged on one port before its editor returns any credit
  task automatic drr_phase(int port, int first, int second, int length_first, int length_second, int packets,
                           logic [31:0] quantum, int quantum_first, int quantum_second, string name);
    ring_write(QUANTUM, quantum);
    wait_cycles(SETTLE);
    for (int index = 0; index < packets; index++) begin
      void'(send_packet(port, first, length_first, 0, 4'b0));
      void'(send_packet(port, second, length_second, 0, 4'b0));
    end
    while (u_crossbar.backlog() > 0) @(negedge clk);
    wait_cycles(20);
    measure_shares(port, first, second, packets, quantum_first, quantum_second, name);
    drain(4000);
  endtask

  // unicast class first against multicast class second, to this port alone
  task automatic multicast_phase(int port, int first, int second, int length, int packets, logic [31:0] quantum,
                                 int quantum_first, int quantum_second, string name);
    // the port's credits go to another class first
    u_editors.hold[port] = 1;
    for (int index = 0; index < PORT_CREDITS + 4; index++) begin
      void'(send_packet(port, (first + 1) % 4, 64, 0, 4'b0));
    end
    ring_write(QUANTUM, quantum);
    wait_cycles(SETTLE);
    for (int index = 0; index < packets; index++) begin
      void'(send_packet(port, first, length, 0, 4'b0));
      void'(send_packet(0, second, length, 1, 4'(1 << port)));
    end
    while (u_crossbar.backlog() > 0) @(negedge clk);
    wait_cycles(20);
    measure_shares(port, first, 4 + second, packets, quantum_first, quantum_second, name);
    drain(8000);
  endtask

  task automatic run_drr();
    watchdog = 50000;
    for (int port = 1; port < PORTS; port++) u_editors.hold[port] = 1;
    apply_reset();
    // 65-byte packets are charged two cells until the end cell's header returns
    drr_phase(1, 0, 1, 65, 128, 150, 32'h0404_0301, 1, 3, "drr_share_percent");
    // a quantum below the packet size leaves the deficit negative for a round
    drr_phase(2, 2, 3, 128, 128, 60, 32'h0201_0404, 1, 2, "drr_negative_share_percent");
    // a quantum of 0 acts as 1
    drr_phase(3, 2, 3, 128, 128, 60, 32'h0200_0404, 1, 2, "drr_zero_share_percent");
    // a multicast candidate, whose long packets leave its deficit negative
    multicast_phase(3, 0, 3, 512, 40, 32'h0104_0408, 8, 1, "drr_multicast_share_percent");
    // and whose short packets leave it positive, so it keeps the pointer
    // while its next packet is stored
    multicast_phase(3, 0, 3, 64, 200, 32'h0404_0404, 4, 4, "drr_multicast_short_share_percent");
    // the same on another port and multicast class, since each pair has its own wait
    multicast_phase(2, 0, 1, 64, 200, 32'h0404_0404, 4, 4, "drr_multicast_short_port2_share_percent");
    // two-cell packets, whose next packet's first cell is still being read
    // when the port ends its copy
    multicast_phase(3, 1, 0, 128, 100, 32'h0404_0404, 4, 4, "drr_multicast_pending_share_percent");
    check_status();
  endtask

  // interleaved packets, multicast, egress stalls and crossbar gaps, with
  // header parity errors, truncated packets and uncorrectable multicast cells
  task automatic run_random();
    int open_tags[3];
    int open_port[3];
    int open_class[3];
    int open_length[3];
    int open_position[3];
    int open_stop[3];
    int open_poison[3];
    bit open_multicast[3];
    logic [3:0] open_mask[3];
    int packets;
    int limit;
    watchdog = 30000;
    limit = 2000;
    apply_reset();
    u_editors.stall_percent = 20;
    u_crossbar.gap_percent = 10;
    for (int slot = 0; slot < 3; slot++) open_tags[slot] = -1;
    packets = 0;
    while (packets < limit && cycle < watchdog - 10000) begin
      @(negedge clk);
      if (random_below(400) == 0) begin
        u_editors.hold[random_below(4)] = 1;
      end
      if (random_below(100) == 0) begin
        for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 0;
      end
      while (u_crossbar.backlog() < 24) begin
        int slot;
        slot = random_below(3);
        if (open_tags[slot] < 0) begin
          bit clash;
          open_multicast[slot] = random_below(5) == 0;
          open_port[slot] = random_below(4);
          open_class[slot] = random_below(4);
          open_mask[slot] = open_multicast[slot] ? 4'(1 + random_below(15)) : 4'b0;
          open_length[slot] = random_below(4) == 0 ? 1 + random_below(700) : 1 + random_below(200);
          open_stop[slot] = random_below(40) == 0 ? random_below(cells_of(open_length[slot])) : cells_of(open_length[slot]);
          // a stomp for a start cell names no queue, so only class 3 may have one
          open_poison[slot] = open_multicast[slot] && random_below(8) == 0 ? random_below(cells_of(open_length[slot])) : -1;
          if (open_poison[slot] == 0 && open_class[slot] != 3) open_poison[slot] = -1;
          clash = 0;
          for (int other = 0; other < 3; other++) begin
            if (other != slot && open_tags[other] >= 0 && open_multicast[other] == open_multicast[slot] &&
                open_class[other] == open_class[slot] && (open_multicast[slot] || open_port[other] == open_port[slot])) clash = 1;
          end
          if (clash) continue;
          open_tags[slot] = next_tag++;
          open_position[slot] = 0;
          packets++;
        end
        random_cell(open_tags[slot], open_position[slot], open_length[slot], open_port[slot], open_mask[slot],
                    open_class[slot], open_multicast[slot], open_poison[slot]);
        open_position[slot]++;
        if (open_position[slot] >= open_stop[slot]) open_tags[slot] = -1;
      end
    end
    for (int slot = 0; slot < 3; slot++) begin
      while (open_tags[slot] >= 0) begin
        random_cell(open_tags[slot], open_position[slot], open_length[slot], open_port[slot], open_mask[slot],
                    open_class[slot], open_multicast[slot], open_poison[slot]);
        open_position[slot]++;
        if (open_position[slot] >= open_stop[slot]) open_tags[slot] = -1;
      end
    end
    // close every multicast class, so that truncated packets are copied
    for (int class_number = 0; class_number < CLASSES; class_number++) begin
      void'(send_packet(0, class_number, 64, 1, 4'b1111));
    end
    for (int port = 0; port < PORTS; port++) u_editors.hold[port] = 0;
    drain(8000);
    u_editors.stall_percent = 0;
    u_crossbar.gap_percent = 0;
    figure_count("random_underrun_stomps", board.underruns.size());
    check_status();
  endtask

  function automatic void random_cell(int tag, int position, int length, int port, logic [3:0] mask, int class_number,
                                      bit multicast, int poison);
    push_cell(tag, position, position == 0, position == cells_of(length) - 1, length, port, mask, class_number,
              multicast, random_below(200) == 0, position == poison, 0);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 32'(seed * 7919);
    wait (model != null);
    void'($value$plusargs("trace_tag=%d", model.trace_tag));
    case (test_name)
      "workload": run_workload(96, "egress_gbps");
      "drain": run_drain();
      "full": run_full();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "framing": run_framing();
      "ecc": run_ecc();
      "multicast": run_multicast();
      "multicast_order": run_multicast_order();
      "drr": run_drr();
      "size129": run_workload(129, "egress_gbps_129");
      "random": run_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (model.pending_items() != 0) begin
      fail($sformatf("%0d transfers still expected at the end of the run", model.pending_items()));
    end
    finish();
  end

endmodule


