module sbuf_bank_next_list
  import sbuf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       link_valid,
  input  logic [CELL_INDEX_BITS-1:0] link_index,
  input  logic [ENTRY_BITS-1:0]      link_entry,

  input  logic                       read_valid,
  input  logic [CELL_INDEX_BITS-1:0] read_index,

  output logic                       response_valid,
  output logic [ENTRY_BITS-1:0]      response_entry
);

  logic        read_pending;
  logic [1:0]  read_lane;
  logic [63:0] read_data;

  // four entries to a word, lane in index bits 1:0
  sbuf_sram_64x64_2p u_list (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_index[7:2]),
    .read_data     (read_data),
    .write_enable  (link_valid),
    .write_address (link_index[7:2]),
    .write_data    ({4{link_entry}}),
    .write_mask    (64'(16'hffff) << {link_index[1:0], 4'd0})
  );

  // lane select after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_pending <= read_valid;
      response_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= read_index[1:0];
    response_entry <= read_data[ENTRY_BITS*read_lane +: ENTRY_BITS];
  end

endmodule
