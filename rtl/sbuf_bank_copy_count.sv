module sbuf_bank_copy_count
  import sbuf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write_valid,
  input  logic [CELL_INDEX_BITS-1:0] write_index,
  input  logic [2:0]                 write_copies,

  input  logic                       read_valid,
  input  logic [CELL_INDEX_BITS-1:0] read_index,

  output logic                       free_push
);

  localparam int CELLS = 1 << CELL_INDEX_BITS;

  logic [CELLS-1:0][2:0] count;

  // counts
  for (genvar entry = 0; entry < CELLS; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[entry] <= 3'd0;
      end else if (write_valid && write_index == CELL_INDEX_BITS'(entry)) begin
        count[entry] <= write_copies;
      end else if (read_valid && read_index == CELL_INDEX_BITS'(entry)) begin
        count[entry] <= count[entry] - 3'd1;
      end
    end
  end

  // last copy read
  assign free_push = read_valid && count[read_index] == 3'd1;

endmodule
