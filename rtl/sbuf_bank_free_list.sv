module sbuf_bank_free_list
  import sbuf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       push,
  input  logic [CELL_INDEX_BITS-1:0] push_index,
  input  logic                       pop,

  output logic                       busy,
  output logic                       response_valid,
  output logic [CELL_INDEX_BITS-1:0] response_index
);

  // entry pointers: word in bits 8:3, lane in bits 2:0
  logic [8:0]  head;
  logic [8:0]  tail;
  logic        pop_taken;
  logic        push_taken;
  logic        read_pending;
  logic [2:0]  read_lane;
  logic [63:0] fill_data;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  // head and tail never differ by more than 256, so equal pointers mean empty
  assign pop_taken = pop && !busy && head != tail;
  assign push_taken = push && !busy;

  // fill after reset, one word of eight indices a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      head <= 9'd0;
      tail <= 9'd0;
    end else if (busy) begin
      busy <= tail[7:3] != 5'd31;
      tail <= tail + 9'd8;
    end else begin
      if (pop_taken) begin
        head <= head + 9'd1;
      end
      if (push_taken) begin
        tail <= tail + 9'd1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_fill
    assign fill_data[8*lane +: 8] = {tail[7:3], 3'(lane)};
  end

  assign write_data = busy ? fill_data : {8{push_index}};
  assign write_mask = busy ? '1 : 64'(8'hff) << {tail[2:0], 3'd0};

  sbuf_sram_64x64_2p u_fifo (
    .clk           (clk),
    .read_enable   (pop_taken),
    .read_address  (head[8:3]),
    .read_data     (read_data),
    .write_enable  (busy || push_taken),
    .write_address (tail[8:3]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // lane select after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_pending <= pop_taken;
      response_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= head[2:0];
    response_index <= read_data[8*read_lane +: 8];
  end

endmodule
