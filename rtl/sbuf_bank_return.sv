module sbuf_bank_return
  import sbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // this bank's responses
  input  logic                        read_valid,
  input  logic [CELL_DATA_BITS-1:0]   read_data,
  input  logic [CELL_HEADER_BITS-1:0] read_header,
  input  logic [CELL_PARITY_BITS-1:0] read_parity,
  input  logic                        read_corrected,
  input  logic                        read_uncorrectable,
  input  logic                        next_valid,
  input  logic [ENTRY_BITS-1:0]       next_entry,
  input  logic                        free_valid,
  input  logic [CELL_INDEX_BITS-1:0]  free_index,
  input  logic                        busy,

  // westbound fields from the east
  input  logic                        rbus_in_rd_valid,
  input  logic [CELL_DATA_BITS-1:0]   rbus_in_rd_data,
  input  logic [CELL_HEADER_BITS-1:0] rbus_in_rd_header,
  input  logic [CELL_PARITY_BITS-1:0] rbus_in_rd_parity,
  input  logic                        rbus_in_rd_corrected,
  input  logic                        rbus_in_rd_uncorrectable,
  input  logic                        rbus_in_np_valid,
  input  logic [ENTRY_BITS-1:0]       rbus_in_np_entry,
  input  logic                        rbus_in_fl_valid,
  input  logic [CELL_INDEX_BITS-1:0]  rbus_in_fl_index,
  input  logic                        rbus_in_busy,

  // westbound fields to the west
  output logic                        rbus_out_rd_valid,
  output logic [CELL_DATA_BITS-1:0]   rbus_out_rd_data,
  output logic [CELL_HEADER_BITS-1:0] rbus_out_rd_header,
  output logic [CELL_PARITY_BITS-1:0] rbus_out_rd_parity,
  output logic                        rbus_out_rd_corrected,
  output logic                        rbus_out_rd_uncorrectable,
  output logic                        rbus_out_np_valid,
  output logic [ENTRY_BITS-1:0]       rbus_out_np_entry,
  output logic                        rbus_out_fl_valid,
  output logic [CELL_INDEX_BITS-1:0]  rbus_out_fl_index,
  output logic                        rbus_out_busy
);

  logic                        read_keep;
  logic                        read_clk;
  logic                        return_rd_valid;
  logic [CELL_DATA_BITS-1:0]   return_rd_data;
  logic [CELL_HEADER_BITS-1:0] return_rd_header;
  logic [CELL_PARITY_BITS-1:0] return_rd_parity;
  logic                        return_rd_corrected;
  logic                        return_rd_uncorrectable;
  logic                        return_np_valid;
  logic [ENTRY_BITS-1:0]       return_np_entry;
  logic                        return_fl_valid;
  logic [CELL_INDEX_BITS-1:0]  return_fl_index;

  // return registers hold zero when they have no response, because they are
  // ORed onto the westbound bus. the cell read register is clocked to load a
  // response, to clear after one, and in reset.
  assign read_keep = rst_n && read_valid;

  sbuf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid || return_rd_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    return_rd_valid <= read_keep;
    return_rd_data <= read_keep ? read_data : '0;
    return_rd_header <= read_keep ? read_header : '0;
    return_rd_parity <= read_keep ? read_parity : '0;
    return_rd_corrected <= read_keep && read_corrected;
    return_rd_uncorrectable <= read_keep && read_uncorrectable;
  end

  // next pointer and free index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_np_valid <= 1'b0;
      return_np_entry <= '0;
      return_fl_valid <= 1'b0;
      return_fl_index <= '0;
    end else begin
      return_np_valid <= next_valid;
      return_np_entry <= next_valid ? next_entry : '0;
      return_fl_valid <= free_valid;
      return_fl_index <= free_valid ? free_index : '0;
    end
  end

  // merge
  assign rbus_out_rd_valid = rbus_in_rd_valid | return_rd_valid;
  assign rbus_out_rd_data = rbus_in_rd_data | return_rd_data;
  assign rbus_out_rd_header = rbus_in_rd_header | return_rd_header;
  assign rbus_out_rd_parity = rbus_in_rd_parity | return_rd_parity;
  assign rbus_out_rd_corrected = rbus_in_rd_corrected | return_rd_corrected;
  assign rbus_out_rd_uncorrectable = rbus_in_rd_uncorrectable | return_rd_uncorrectable;
  assign rbus_out_np_valid = rbus_in_np_valid | return_np_valid;
  assign rbus_out_np_entry = rbus_in_np_entry | return_np_entry;
  assign rbus_out_fl_valid = rbus_in_fl_valid | return_fl_valid;
  assign rbus_out_fl_index = rbus_in_fl_index | return_fl_index;
  assign rbus_out_busy = rbus_in_busy | busy;

endmodule
