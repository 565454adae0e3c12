module sbuf_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sbuf_pkg::*;

  parameter bit BANK_ALONE = 1'b0;
  parameter int BANKS = 8;
  parameter int RESET_CYCLES = 16;
  parameter int RING_RESET_CYCLES = 4;
  parameter int RUN_CYCLES = 600;
  parameter int TRAFFIC_CYCLES = 400;
  parameter int FIRST_CHECKED_CYCLE = 0;

  localparam int CHAINS = TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * BANKS;
  localparam int EDITOR_CREDITS = 8;
  localparam int SIGNALS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // cycle 0 is the first rising edge at which the reset pin is high
  int cycle = -1;

  always @(posedge clk) begin
    if (rst_n)
      cycle <= cycle + 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  // unknown outputs
  string names [SIGNALS];
  int misses [SIGNALS];
  int first_miss [SIGNALS];
  int checked_cycles = 0;

  task automatic observe(input int id, input string name, input logic [63:0] value, input int at);
    names[id] = name;
    if ((^value) === 1'bx) begin
      if (misses[id] == 0)
        first_miss[id] = at;
      misses[id]++;
    end
  endtask

  function automatic logic [CELL_PARITY_BITS-1:0] parity_of(
    input logic [CELL_DATA_BITS-1:0] data,
    input logic [CELL_HEADER_BITS-1:0] header
  );
    logic [CELL_PARITY_BITS-1:0] parity;
    for (int word = 0; word < 8; word++)
      parity[word] = ^data[64*word +: 64];
    parity[8] = ^header;
    return parity;
  endfunction

  function automatic logic [CELL_DATA_BITS-1:0] random_data();
    logic [CELL_DATA_BITS-1:0] data;
    for (int word = 0; word < CELL_DATA_BITS / 32; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  task automatic finish(input string level, input string traffic_problem);
    int failed;
    int outputs;
    failed = 0;
    outputs = 0;
    for (int id = 0; id < SIGNALS; id++) begin
      if (names[id] != "")
        outputs++;
      if (names[id] != "" && misses[id] > 0) begin
        $display("xprop %s: %s is unknown in %0d checked cycles, first in cycle %0d",
                 level, names[id], misses[id], first_miss[id]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("xprop %s: FAIL, %0d of %0d control outputs unknown after reset", level, failed, outputs);
      $fatal(1, "xprop %s failed", level);
    end
    if (traffic_problem != "") begin
      $display("xprop %s: FAIL, the run proves nothing because %s", level, traffic_problem);
      $fatal(1, "xprop %s failed", level);
    end
    $display("xprop %s: PASS, %0d control outputs known in every cycle from cycle %0d on (%0d cycles sampled)",
             level, outputs, FIRST_CHECKED_CYCLE, checked_cycles);
    $finish;
  endtask

  if (!BANK_ALONE) begin : g_slice

    logic ring_clk = 1'b0;
    logic ring_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic ing_valid = 1'b0;
    logic [CELL_DATA_BITS-1:0] ing_data = '0;
    logic [CELL_HEADER_BITS-1:0] ing_header = '0;
    logic [CELL_PARITY_BITS-1:0] ing_parity = '0;
    logic ing_credit;
    logic ing_ready;
    logic egr_valid;
    logic [1:0] egr_port;
    logic egr_stomp;
    logic [CELL_DATA_BITS-1:0] egr_data;
    logic [CELL_HEADER_BITS-1:0] egr_header;
    logic [CELL_PARITY_BITS-1:0] egr_parity;
    logic egr_grant_valid;
    logic [1:0] egr_grant_port;
    logic [BANK_BITS-1:0] egr_grant_bank;
    logic [PORTS-1:0] egr_credit = '0;
    logic egr_ready;
    logic ring_in_valid = 1'b0;
    logic ring_in_start = 1'b0;
    logic [7:0] ring_in_data = '0;
    logic ring_out_valid;
    logic ring_out_start;
    logic [7:0] ring_out_data;

    sbuf_slice #(
      .BANKS(BANKS)
    ) dut (.*);

    // ring clock, asynchronous to the core clock
    initial begin
      #0.3;
      forever #2 ring_clk = !ring_clk;
    end

    int ring_cycle = -1;

    always @(posedge ring_clk) begin
      if (ring_rst_n)
        ring_cycle <= ring_cycle + 1;
    end

    initial begin
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end

    // core outputs
    always @(negedge clk) begin
      if (cycle >= FIRST_CHECKED_CYCLE) begin
        observe(0, "ing_credit", 64'(ing_credit), cycle);
        observe(1, "ing_ready", 64'(ing_ready), cycle);
        observe(2, "egr_valid", 64'(egr_valid), cycle);
        observe(3, "egr_port", 64'(egr_port), cycle);
        observe(4, "egr_stomp", 64'(egr_stomp), cycle);
        observe(5, "egr_grant_valid", 64'(egr_grant_valid), cycle);
        observe(6, "egr_grant_port", 64'(egr_grant_port), cycle);
        observe(7, "egr_grant_bank", 64'(egr_grant_bank), cycle);
        observe(8, "egr_ready", 64'(egr_ready), cycle);
        checked_cycles++;
      end
    end

    // ring outputs, cycles of ring_clk
    always @(negedge ring_clk) begin
      if (ring_cycle >= FIRST_CHECKED_CYCLE) begin
        observe(9, "ring_out_valid", 64'(ring_out_valid), ring_cycle);
        observe(10, "ring_out_start", 64'(ring_out_start), ring_cycle);
        observe(11, "ring_out_data", 64'(ring_out_data), ring_cycle);
        checked_cycles++;
      end
    end

    // crossbar: one cell per credit, packets of one to four cells
    int credits = 0;
    int cells_sent = 0;
    int cells_left = 0;
    int cell_count = 0;
    logic [CELL_HEADER_BITS-1:0] packet_header;

    always @(negedge clk) begin
      ing_valid = 1'b0;
      if (ing_credit === 1'b1)
        credits++;
      if (credits > 0 && ing_ready === 1'b1 && cycle < TRAFFIC_CYCLES && $urandom % 4 != 0) begin
        if (cells_left == 0) begin
          packet_header = '0;
          packet_header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS] = 14'(1 + $urandom % 256);
          packet_header[HDR_PORT_LSB +: 2] = 2'($urandom);
          packet_header[HDR_CLASS_LSB +: 2] = 2'($urandom);
          if ($urandom % 4 == 0) begin
            packet_header[HDR_MULTICAST] = 1'b1;
            packet_header[HDR_MASK_LSB +: 4] = 4'(1 + $urandom % 15);
          end
          packet_header[CELL_HEADER_BITS-1:25] = 31'($urandom);
          cells_left = (packet_header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS] + 63) / 64;
          cell_count = cells_left;
        end
        ing_header = packet_header;
        ing_header[HDR_SOP] = cells_left == cell_count;
        ing_header[HDR_EOP] = cells_left == 1;
        ing_data = random_data();
        ing_parity = parity_of(ing_data, ing_header);
        ing_valid = 1'b1;
        cells_left--;
        credits--;
        cells_sent++;
      end
    end

    // packet editors: full count once ready, then one credit per transfer
    int owed [PORTS];
    int transfers = 0;
    logic editors_up = 1'b0;

    always @(negedge clk) begin
      if (egr_ready === 1'b1 && !editors_up) begin
        editors_up = 1'b1;
        for (int port = 0; port < PORTS; port++)
          owed[port] += EDITOR_CREDITS;
      end
      if (egr_valid === 1'b1) begin
        transfers++;
        if ((^egr_port) !== 1'bx)
          owed[egr_port]++;
      end
      for (int port = 0; port < PORTS; port++) begin
        egr_credit[port] = editors_up && owed[port] > 0;
        if (egr_credit[port])
          owed[port]--;
      end
    end

    // ring master
    int ring_sent = 0;
    int ring_returned = 0;

    task automatic ring_send(input logic [7:0] hops, input logic [7:0] command,
                             input logic [7:0] address, input logic [31:0] data);
      logic [7:0] bytes [7];
      bytes[0] = hops;
      bytes[1] = command;
      bytes[2] = address;
      for (int i = 0; i < 4; i++)
        bytes[3+i] = data[8*(3-i) +: 8];
      for (int i = 0; i < 7; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_start = i == 0;
        ring_in_data = bytes[i];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_start = 1'b0;
      ring_in_data = '0;
      ring_sent++;
      repeat (4) @(negedge ring_clk);
    endtask

    initial begin
      wait (ring_cycle >= 4);
      ring_send(8'd0, 8'h01, REG_QUANTUM, 32'h0203_0405);
      ring_send(8'd0, 8'h00, REG_ID, 32'h0);
      ring_send(8'd3, 8'h01, REG_UNDERRUN, 32'h0000_0080);
      ring_send(8'd0, 8'h01, REG_UNDERRUN, 32'h0000_0100);
      ring_send(8'd0, 8'h00, REG_DROPS, 32'h0);
      ring_send(8'd0, 8'h00, REG_ECC_ERRORS, 32'h0);
    end

    always @(negedge ring_clk) begin
      if (ring_out_valid === 1'b1 && ring_out_start === 1'b1)
        ring_returned++;
    end

    // end of run
    initial begin
      string problem;
      wait (cycle == RUN_CYCLES);
      @(negedge clk);
      problem = "";
      if (!editors_up)
        problem = "egr_ready never rose";
      else if (cells_sent < 32)
        problem = $sformatf("only %0d cells were sent", cells_sent);
      else if (transfers < 32)
        problem = $sformatf("only %0d egress transfers came out", transfers);
      else if (ring_returned != ring_sent || ring_sent == 0)
        problem = $sformatf("%0d of %0d ring transfers came back", ring_returned, ring_sent);
      $display("xprop slice: %0d cells sent, %0d egress transfers, %0d ring transfers sent and %0d returned",
               cells_sent, transfers, ring_sent, ring_returned);
      finish("slice", problem);
    end

  end else begin : g_bank

    logic [BANK_BITS-1:0] bank_id = 3'd5;
    logic [BANK_SCAN_CHAINS-1:0] scan_in = '0;
    logic [BANK_SCAN_CHAINS-1:0] scan_out;

    logic wbus_in_wr_valid = 1'b0;
    logic [BANK_BITS-1:0] wbus_in_wr_bank = '0;
    logic [CELL_INDEX_BITS-1:0] wbus_in_wr_index = '0;
    logic [2:0] wbus_in_wr_copies = '0;
    logic [1:0] wbus_in_wr_inject = '0;
    logic [CELL_DATA_BITS-1:0] wbus_in_wr_data = '0;
    logic [CELL_HEADER_BITS-1:0] wbus_in_wr_header = '0;
    logic [CELL_PARITY_BITS-1:0] wbus_in_wr_parity = '0;
    logic wbus_in_ln_valid = 1'b0;
    logic [BANK_BITS-1:0] wbus_in_ln_bank = '0;
    logic [CELL_INDEX_BITS-1:0] wbus_in_ln_index = '0;
    logic [ENTRY_BITS-1:0] wbus_in_ln_entry = '0;
    logic wbus_in_rd_valid = 1'b0;
    logic [BANK_BITS-1:0] wbus_in_rd_bank = '0;
    logic [CELL_INDEX_BITS-1:0] wbus_in_rd_index = '0;
    logic wbus_in_np_valid = 1'b0;
    logic [BANK_BITS-1:0] wbus_in_np_bank = '0;
    logic [CELL_INDEX_BITS-1:0] wbus_in_np_index = '0;
    logic wbus_in_pop_valid = 1'b0;
    logic [BANK_BITS-1:0] wbus_in_pop_bank = '0;

    logic wbus_out_wr_valid;
    logic [BANK_BITS-1:0] wbus_out_wr_bank;
    logic [CELL_INDEX_BITS-1:0] wbus_out_wr_index;
    logic [2:0] wbus_out_wr_copies;
    logic [1:0] wbus_out_wr_inject;
    logic [CELL_DATA_BITS-1:0] wbus_out_wr_data;
    logic [CELL_HEADER_BITS-1:0] wbus_out_wr_header;
    logic [CELL_PARITY_BITS-1:0] wbus_out_wr_parity;
    logic wbus_out_ln_valid;
    logic [BANK_BITS-1:0] wbus_out_ln_bank;
    logic [CELL_INDEX_BITS-1:0] wbus_out_ln_index;
    logic [ENTRY_BITS-1:0] wbus_out_ln_entry;
    logic wbus_out_rd_valid;
    logic [BANK_BITS-1:0] wbus_out_rd_bank;
    logic [CELL_INDEX_BITS-1:0] wbus_out_rd_index;
    logic wbus_out_np_valid;
    logic [BANK_BITS-1:0] wbus_out_np_bank;
    logic [CELL_INDEX_BITS-1:0] wbus_out_np_index;
    logic wbus_out_pop_valid;
    logic [BANK_BITS-1:0] wbus_out_pop_bank;

    // the bank stands as the eastmost of its row
    logic rbus_in_rd_valid = 1'b0;
    logic [CELL_DATA_BITS-1:0] rbus_in_rd_data = '0;
    logic [CELL_HEADER_BITS-1:0] rbus_in_rd_header = '0;
    logic [CELL_PARITY_BITS-1:0] rbus_in_rd_parity = '0;
    logic rbus_in_rd_corrected = 1'b0;
    logic rbus_in_rd_uncorrectable = 1'b0;
    logic rbus_in_np_valid = 1'b0;
    logic [ENTRY_BITS-1:0] rbus_in_np_entry = '0;
    logic rbus_in_fl_valid = 1'b0;
    logic [CELL_INDEX_BITS-1:0] rbus_in_fl_index = '0;
    logic rbus_in_busy = 1'b0;

    logic rbus_out_rd_valid;
    logic [CELL_DATA_BITS-1:0] rbus_out_rd_data;
    logic [CELL_HEADER_BITS-1:0] rbus_out_rd_header;
    logic [CELL_PARITY_BITS-1:0] rbus_out_rd_parity;
    logic rbus_out_rd_corrected;
    logic rbus_out_rd_uncorrectable;
    logic rbus_out_np_valid;
    logic [ENTRY_BITS-1:0] rbus_out_np_entry;
    logic rbus_out_fl_valid;
    logic [CELL_INDEX_BITS-1:0] rbus_out_fl_index;
    logic rbus_out_busy;

    sbuf_bank dut (.*);

    // every output but the cell data, header and parity
    always @(negedge clk) begin
      if (cycle >= FIRST_CHECKED_CYCLE) begin
        observe(0, "wbus_out_wr_valid", 64'(wbus_out_wr_valid), cycle);
        observe(1, "wbus_out_wr_bank", 64'(wbus_out_wr_bank), cycle);
        observe(2, "wbus_out_wr_index", 64'(wbus_out_wr_index), cycle);
        observe(3, "wbus_out_wr_copies", 64'(wbus_out_wr_copies), cycle);
        observe(4, "wbus_out_wr_inject", 64'(wbus_out_wr_inject), cycle);
        observe(5, "wbus_out_ln_valid", 64'(wbus_out_ln_valid), cycle);
        observe(6, "wbus_out_ln_bank", 64'(wbus_out_ln_bank), cycle);
        observe(7, "wbus_out_ln_index", 64'(wbus_out_ln_index), cycle);
        observe(8, "wbus_out_ln_entry", 64'(wbus_out_ln_entry), cycle);
        observe(9, "wbus_out_rd_valid", 64'(wbus_out_rd_valid), cycle);
        observe(10, "wbus_out_rd_bank", 64'(wbus_out_rd_bank), cycle);
        observe(11, "wbus_out_rd_index", 64'(wbus_out_rd_index), cycle);
        observe(12, "wbus_out_np_valid", 64'(wbus_out_np_valid), cycle);
        observe(13, "wbus_out_np_bank", 64'(wbus_out_np_bank), cycle);
        observe(14, "wbus_out_np_index", 64'(wbus_out_np_index), cycle);
        observe(15, "wbus_out_pop_valid", 64'(wbus_out_pop_valid), cycle);
        observe(16, "wbus_out_pop_bank", 64'(wbus_out_pop_bank), cycle);
        observe(17, "rbus_out_rd_valid", 64'(rbus_out_rd_valid), cycle);
        observe(18, "rbus_out_rd_corrected", 64'(rbus_out_rd_corrected), cycle);
        observe(19, "rbus_out_rd_uncorrectable", 64'(rbus_out_rd_uncorrectable), cycle);
        observe(20, "rbus_out_np_valid", 64'(rbus_out_np_valid), cycle);
        observe(21, "rbus_out_np_entry", 64'(rbus_out_np_entry), cycle);
        observe(22, "rbus_out_fl_valid", 64'(rbus_out_fl_valid), cycle);
        observe(23, "rbus_out_fl_index", 64'(rbus_out_fl_index), cycle);
        observe(24, "rbus_out_busy", 64'(rbus_out_busy), cycle);
        checked_cycles++;
      end
    end

    // responses
    logic [CELL_INDEX_BITS-1:0] popped [16];
    int pops_returned = 0;
    int reads_returned = 0;
    int nexts_returned = 0;

    always @(negedge clk) begin
      if (rbus_out_fl_valid === 1'b1 && pops_returned < 16) begin
        popped[pops_returned] = rbus_out_fl_index;
        pops_returned++;
      end
      if (rbus_out_rd_valid === 1'b1)
        reads_returned++;
      if (rbus_out_np_valid === 1'b1)
        nexts_returned++;
    end

    task automatic idle();
      wbus_in_wr_valid = 1'b0;
      wbus_in_ln_valid = 1'b0;
      wbus_in_rd_valid = 1'b0;
      wbus_in_np_valid = 1'b0;
      wbus_in_pop_valid = 1'b0;
    endtask

    // eight cells popped, written with links, read and followed, with
    // requests for another bank in between
    int reads_sent = 0;
    int nexts_sent = 0;
    logic [BANK_BITS-1:0] other_bank;

    initial begin
      other_bank = bank_id ^ 3'd1;
      for (int i = 0; i < 16; i++)
        popped[i] = 8'(i);
      wait (cycle >= 0);
      @(negedge clk);
      while (rbus_out_busy !== 1'b0 && cycle < 200)
        @(negedge clk);

      for (int i = 0; i < 10; i++) begin
        wbus_in_pop_valid = 1'b1;
        wbus_in_pop_bank = i % 5 == 4 ? other_bank : bank_id;
        @(negedge clk);
      end
      idle();
      repeat (8) @(negedge clk);

      for (int i = 0; i < 8; i++) begin
        wbus_in_wr_valid = 1'b1;
        wbus_in_wr_bank = bank_id;
        wbus_in_wr_index = popped[i];
        wbus_in_wr_copies = 3'(1 + i % 2);
        wbus_in_wr_inject = i == 3 ? 2'd1 : 2'd0;
        wbus_in_wr_header = 56'($urandom);
        wbus_in_wr_data = random_data();
        wbus_in_wr_parity = parity_of(wbus_in_wr_data, wbus_in_wr_header);
        if (i == 5)
          wbus_in_wr_parity[2] = !wbus_in_wr_parity[2];
        wbus_in_ln_valid = i > 0;
        wbus_in_ln_bank = bank_id;
        wbus_in_ln_index = i > 0 ? popped[i-1] : '0;
        wbus_in_ln_entry = {4'(i == 1), 1'(i == 7), bank_id, popped[i]};
        @(negedge clk);
        idle();
        wbus_in_wr_valid = 1'b1;
        wbus_in_wr_bank = other_bank;
        @(negedge clk);
      end
      idle();
      @(negedge clk);

      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 8; i++) begin
          if (pass == 0 || i % 2 == 1) begin
            wbus_in_rd_valid = 1'b1;
            wbus_in_rd_bank = bank_id;
            wbus_in_rd_index = popped[i];
            reads_sent++;
          end
          wbus_in_np_valid = pass == 0 && i < 7;
          wbus_in_np_bank = bank_id;
          wbus_in_np_index = popped[i];
          if (wbus_in_np_valid)
            nexts_sent++;
          wbus_in_pop_valid = i % 3 == 0;
          wbus_in_pop_bank = bank_id;
          @(negedge clk);
          idle();
        end
      end
    end

    // end of run
    initial begin
      string problem;
      wait (cycle == RUN_CYCLES);
      @(negedge clk);
      problem = "";
      if (pops_returned < 8)
        problem = $sformatf("only %0d pops were answered", pops_returned);
      else if (reads_sent == 0 || reads_returned != reads_sent)
        problem = $sformatf("%0d of %0d cell reads were answered", reads_returned, reads_sent);
      else if (nexts_sent == 0 || nexts_returned != nexts_sent)
        problem = $sformatf("%0d of %0d next-pointer reads were answered", nexts_returned, nexts_sent);
      $display("xprop bank: %0d pops, %0d cell reads and %0d next-pointer reads answered",
               pops_returned, reads_returned, nexts_returned);
      finish("bank", problem);
    end

  end

endmodule
