`timescale 1ns/1ps

module sbuf_ring_master (
  input  logic       ring_clk,
  output logic       ring_in_valid,
  output logic       ring_in_start,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_start,
  input  logic [7:0] ring_out_data
);

  localparam int ATTEMPTS = 16;

  int ring_cycle = 0;
  int errors = 0;
  bit checking = 0;
  bit trace = 0;

  initial begin
    trace = $test$plusargs("ring_trace");
  end

  // returned transfers
  logic [7:0] collected[7];
  int collected_count = 0;
  int collected_start = 0;
  int sent_at[$];
  logic [55:0] returned[$];
  int returned_at[$];

  initial begin
    ring_in_valid = 0;
    ring_in_start = 0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    if (trace && (ring_in_valid || ring_out_valid)) begin
      $display("ring %0d: in %b%b %h out %b%b %h", ring_cycle, ring_in_valid, ring_in_start, ring_in_data,
               ring_out_valid, ring_out_start, ring_out_data);
    end
    if (ring_in_valid && ring_in_start) begin
      sent_at.push_back(ring_cycle);
    end
    if (checking && ring_out_valid) begin
      if (ring_out_start) begin
        if (collected_count != 0) begin
          errors++;
          $display("ERROR ring cycle %0d: ring transfer cut short after %0d bytes", ring_cycle, collected_count);
        end
        collected_count = 0;
        collected_start = ring_cycle;
      end
      if (collected_count < 7) begin
        collected[collected_count] = ring_out_data;
        collected_count++;
        if (collected_count == 7) begin
          returned.push_back({collected[0], collected[1], collected[2], collected[3], collected[4], collected[5], collected[6]});
          returned_at.push_back(collected_start);
          collected_count = 0;
        end
      end else begin
        errors++;
        $display("ERROR ring cycle %0d: ring byte outside a transfer", ring_cycle);
      end
    end else if (checking && collected_count != 0) begin
      errors++;
      $display("ERROR ring cycle %0d: gap inside a returned ring transfer", ring_cycle);
      collected_count = 0;
    end
    ring_cycle <= ring_cycle + 1;
  end

  // transfers of the same bytes sent back to back, and their return
  task automatic send(input logic [7:0] bytes[7], input int count);
    int waited;
    returned.delete();
    returned_at.delete();
    sent_at.delete();
    // bytes change on the falling edge, half a cycle from the node's sampling edge
    repeat (count) begin
      for (int index = 0; index < 7; index++) begin
        @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_start = (index == 0);
        ring_in_data = bytes[index];
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_start = 0;
    ring_in_data = '0;
    waited = 0;
    while (returned.size() < count && waited < 32) begin
      @(posedge ring_clk);
      waited++;
    end
  endtask

  // one transfer out and back, each byte forwarded one cycle later
  task automatic transfer(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                          input logic [31:0] data, output logic [7:0] hop_back, output logic [7:0] command_back,
                          output logic [31:0] data_back);
    logic [7:0] bytes[7];
    logic [55:0] back;
    bytes = '{hop, command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    send(bytes, 1);
    if (returned.size() == 0) begin
      errors++;
      $display("ERROR ring cycle %0d: transfer to address %h never came back", ring_cycle, address);
      hop_back = 'x;
      command_back = '0;
      data_back = '0;
      return;
    end
    back = returned.pop_front();
    if (sent_at.size() == 0 || returned_at[0] != sent_at[0] + 1) begin
      errors++;
      $display("ERROR ring cycle %0d: transfer came back %0d ring cycles after it was sent, not one",
               ring_cycle, sent_at.size() == 0 ? -1 : returned_at[0] - sent_at[0]);
    end
    hop_back = back[55:48];
    command_back = back[47:40];
    data_back = back[31:0];
    if (back[39:32] != address) begin
      errors++;
      $display("ERROR ring cycle %0d: address byte came back as %h, sent %h", ring_cycle, back[39:32], address);
    end
    if (hop_back != hop - 8'd1) begin
      errors++;
      $display("ERROR ring cycle %0d: hop count came back as %h, sent %h", ring_cycle, hop_back, hop);
    end
    if (command_back[7:2] != command[7:2] || command_back[0] != command[0]) begin
      errors++;
      $display("ERROR ring cycle %0d: command came back as %h, sent %h", ring_cycle, command_back, command);
    end
  endtask

  // reads of one register at the first node, sent back to back with no idle
  // cycle between transfers
  task automatic read_stream(input logic [7:0] address, input int count, output logic [31:0] values[$]);
    logic [7:0] bytes[7];
    logic [55:0] back;
    bytes = '{8'd0, 8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00};
    values.delete();
    send(bytes, count);
    if (returned.size() != count) begin
      errors++;
      $display("ERROR ring cycle %0d: %0d of %0d back-to-back reads of address %h came back", ring_cycle, returned.size(),
               count, address);
    end
    while (returned.size() > 0) begin
      back = returned.pop_front();
      if (back[55:48] != 8'hff || back[47:40] != 8'h02 || back[39:32] != address) begin
        errors++;
        $display("ERROR ring cycle %0d: back-to-back read came back with hop %h, command %h, address %h", ring_cycle,
                 back[55:48], back[47:40], back[39:32]);
      end
      values.push_back(back[31:0]);
    end
  endtask

  // a register access at the first node, repeated until it is taken
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output int attempts);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    attempts = 0;
    result = '0;
    do begin
      transfer(8'd0, {7'd0, write}, address, data, hop_back, command_back, result);
      attempts++;
    end while (!command_back[1] && attempts < ATTEMPTS);
    if (!command_back[1]) begin
      errors++;
      $display("ERROR ring cycle %0d: access to address %h not taken after %0d attempts", ring_cycle, address, attempts);
    end
    if (write && result != data) begin
      errors++;
      $display("ERROR ring cycle %0d: write to %h came back with data %h, sent %h", ring_cycle, address, result, data);
    end
  endtask

endmodule
