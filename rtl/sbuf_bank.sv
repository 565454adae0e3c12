module sbuf_bank
  import sbuf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [BANK_BITS-1:0]         bank_id,
  input  logic                         scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out,

  // eastbound bus from the west
  input  logic                         wbus_in_wr_valid,
  input  logic [BANK_BITS-1:0]         wbus_in_wr_bank,
  input  logic [CELL_INDEX_BITS-1:0]   wbus_in_wr_index,
  input  logic [2:0]                   wbus_in_wr_copies,
  input  logic [1:0]                   wbus_in_wr_inject,
  input  logic [CELL_DATA_BITS-1:0]    wbus_in_wr_data,
  input  logic [CELL_HEADER_BITS-1:0]  wbus_in_wr_header,
  input  logic [CELL_PARITY_BITS-1:0]  wbus_in_wr_parity,
  input  logic                         wbus_in_ln_valid,
  input  logic [BANK_BITS-1:0]         wbus_in_ln_bank,
  input  logic [CELL_INDEX_BITS-1:0]   wbus_in_ln_index,
  input  logic [ENTRY_BITS-1:0]        wbus_in_ln_entry,
  input  logic                         wbus_in_rd_valid,
  input  logic [BANK_BITS-1:0]         wbus_in_rd_bank,
  input  logic [CELL_INDEX_BITS-1:0]   wbus_in_rd_index,
  input  logic                         wbus_in_np_valid,
  input  logic [BANK_BITS-1:0]         wbus_in_np_bank,
  input  logic [CELL_INDEX_BITS-1:0]   wbus_in_np_index,
  input  logic                         wbus_in_pop_valid,
  input  logic [BANK_BITS-1:0]         wbus_in_pop_bank,

  // eastbound bus to the east
  output logic                         wbus_out_wr_valid,
  output logic [BANK_BITS-1:0]         wbus_out_wr_bank,
  output logic [CELL_INDEX_BITS-1:0]   wbus_out_wr_index,
  output logic [2:0]                   wbus_out_wr_copies,
  output logic [1:0]                   wbus_out_wr_inject,
  output logic [CELL_DATA_BITS-1:0]    wbus_out_wr_data,
  output logic [CELL_HEADER_BITS-1:0]  wbus_out_wr_header,
  output logic [CELL_PARITY_BITS-1:0]  wbus_out_wr_parity,
  output logic                         wbus_out_ln_valid,
  output logic [BANK_BITS-1:0]         wbus_out_ln_bank,
  output logic [CELL_INDEX_BITS-1:0]   wbus_out_ln_index,
  output logic [ENTRY_BITS-1:0]        wbus_out_ln_entry,
  output logic                         wbus_out_rd_valid,
  output logic [BANK_BITS-1:0]         wbus_out_rd_bank,
  output logic [CELL_INDEX_BITS-1:0]   wbus_out_rd_index,
  output logic                         wbus_out_np_valid,
  output logic [BANK_BITS-1:0]         wbus_out_np_bank,
  output logic [CELL_INDEX_BITS-1:0]   wbus_out_np_index,
  output logic                         wbus_out_pop_valid,
  output logic [BANK_BITS-1:0]         wbus_out_pop_bank,

  // westbound bus from the east
  input  logic                         rbus_in_rd_valid,
  input  logic [CELL_DATA_BITS-1:0]    rbus_in_rd_data,
  input  logic [CELL_HEADER_BITS-1:0]  rbus_in_rd_header,
  input  logic [CELL_PARITY_BITS-1:0]  rbus_in_rd_parity,
  input  logic                         rbus_in_rd_corrected,
  input  logic                         rbus_in_rd_uncorrectable,
  input  logic                         rbus_in_np_valid,
  input  logic [ENTRY_BITS-1:0]        rbus_in_np_entry,
  input  logic                         rbus_in_fl_valid,
  input  logic [CELL_INDEX_BITS-1:0]   rbus_in_fl_index,
  input  logic                         rbus_in_busy,

  // westbound bus to the west
  output logic                         rbus_out_rd_valid,
  output logic [CELL_DATA_BITS-1:0]    rbus_out_rd_data,
  output logic [CELL_HEADER_BITS-1:0]  rbus_out_rd_header,
  output logic [CELL_PARITY_BITS-1:0]  rbus_out_rd_parity,
  output logic                         rbus_out_rd_corrected,
  output logic                         rbus_out_rd_uncorrectable,
  output logic                         rbus_out_np_valid,
  output logic [ENTRY_BITS-1:0]        rbus_out_np_entry,
  output logic                         rbus_out_fl_valid,
  output logic [CELL_INDEX_BITS-1:0]   rbus_out_fl_index,
  output logic                         rbus_out_busy
);

  logic                        write_valid;
  logic [CELL_INDEX_BITS-1:0]  write_index;
  logic [2:0]                  write_copies;
  logic [1:0]                  write_inject;
  logic [CELL_DATA_BITS-1:0]   write_data;
  logic [CELL_HEADER_BITS-1:0] write_header;
  logic [CELL_PARITY_BITS-1:0] write_parity;
  logic                        link_valid;
  logic [CELL_INDEX_BITS-1:0]  link_index;
  logic [ENTRY_BITS-1:0]       link_entry;
  logic                        read_valid;
  logic [CELL_INDEX_BITS-1:0]  read_index;
  logic                        next_valid;
  logic [CELL_INDEX_BITS-1:0]  next_index;
  logic                        pop;
  logic                        free_push;
  logic                        busy;
  logic                        cell_valid;
  logic [CELL_DATA_BITS-1:0]   cell_data;
  logic [CELL_HEADER_BITS-1:0] cell_header;
  logic [CELL_PARITY_BITS-1:0] cell_parity;
  logic                        cell_corrected;
  logic                        cell_uncorrectable;
  logic                        entry_valid;
  logic [ENTRY_BITS-1:0]       entry;
  logic                        free_valid;
  logic [CELL_INDEX_BITS-1:0]  free_index;

  // chains are stitched by the flow
  assign scan_out = '0;

  // feed-through
  assign wbus_out_wr_valid = wbus_in_wr_valid;
  assign wbus_out_wr_bank = wbus_in_wr_bank;
  assign wbus_out_wr_index = wbus_in_wr_index;
  assign wbus_out_wr_copies = wbus_in_wr_copies;
  assign wbus_out_wr_inject = wbus_in_wr_inject;
  assign wbus_out_wr_data = wbus_in_wr_data;
  assign wbus_out_wr_header = wbus_in_wr_header;
  assign wbus_out_wr_parity = wbus_in_wr_parity;
  assign wbus_out_ln_valid = wbus_in_ln_valid;
  assign wbus_out_ln_bank = wbus_in_ln_bank;
  assign wbus_out_ln_index = wbus_in_ln_index;
  assign wbus_out_ln_entry = wbus_in_ln_entry;
  assign wbus_out_rd_valid = wbus_in_rd_valid;
  assign wbus_out_rd_bank = wbus_in_rd_bank;
  assign wbus_out_rd_index = wbus_in_rd_index;
  assign wbus_out_np_valid = wbus_in_np_valid;
  assign wbus_out_np_bank = wbus_in_np_bank;
  assign wbus_out_np_index = wbus_in_np_index;
  assign wbus_out_pop_valid = wbus_in_pop_valid;
  assign wbus_out_pop_bank = wbus_in_pop_bank;

  // capture
  sbuf_bank_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_id      (bank_id),
    .scan_en      (scan_en),
    .wr_valid     (wbus_in_wr_valid),
    .wr_bank      (wbus_in_wr_bank),
    .wr_index     (wbus_in_wr_index),
    .wr_copies    (wbus_in_wr_copies),
    .wr_inject    (wbus_in_wr_inject),
    .wr_data      (wbus_in_wr_data),
    .wr_header    (wbus_in_wr_header),
    .wr_parity    (wbus_in_wr_parity),
    .ln_valid     (wbus_in_ln_valid),
    .ln_bank      (wbus_in_ln_bank),
    .ln_index     (wbus_in_ln_index),
    .ln_entry     (wbus_in_ln_entry),
    .rd_valid     (wbus_in_rd_valid),
    .rd_bank      (wbus_in_rd_bank),
    .rd_index     (wbus_in_rd_index),
    .np_valid     (wbus_in_np_valid),
    .np_bank      (wbus_in_np_bank),
    .np_index     (wbus_in_np_index),
    .pop_valid    (wbus_in_pop_valid),
    .pop_bank     (wbus_in_pop_bank),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_copies (write_copies),
    .write_inject (write_inject),
    .write_data   (write_data),
    .write_header (write_header),
    .write_parity (write_parity),
    .link_valid   (link_valid),
    .link_index   (link_index),
    .link_entry   (link_entry),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .next_valid   (next_valid),
    .next_index   (next_index),
    .pop          (pop)
  );

  // cell data
  sbuf_bank_array u_array (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .write_valid            (write_valid),
    .write_index            (write_index),
    .write_inject           (write_inject),
    .write_data             (write_data),
    .write_header           (write_header),
    .write_parity           (write_parity),
    .read_valid             (read_valid),
    .read_index             (read_index),
    .response_valid         (cell_valid),
    .response_data          (cell_data),
    .response_header        (cell_header),
    .response_parity        (cell_parity),
    .response_corrected     (cell_corrected),
    .response_uncorrectable (cell_uncorrectable)
  );

  // copy counts
  sbuf_bank_copy_count u_copy_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_copies (write_copies),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .free_push    (free_push)
  );

  // free list
  sbuf_bank_free_list u_free_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (free_push),
    .push_index     (read_index),
    .pop            (pop),
    .busy           (busy),
    .response_valid (free_valid),
    .response_index (free_index)
  );

  // next-cell list
  sbuf_bank_next_list u_next_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_valid     (link_valid),
    .link_index     (link_index),
    .link_entry     (link_entry),
    .read_valid     (next_valid),
    .read_index     (next_index),
    .response_valid (entry_valid),
    .response_entry (entry)
  );

  // return and merge
  sbuf_bank_return u_return (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .read_valid                (cell_valid),
    .read_data                 (cell_data),
    .read_header               (cell_header),
    .read_parity               (cell_parity),
    .read_corrected            (cell_corrected),
    .read_uncorrectable        (cell_uncorrectable),
    .next_valid                (entry_valid),
    .next_entry                (entry),
    .free_valid                (free_valid),
    .free_index                (free_index),
    .busy                      (busy),
    .rbus_in_rd_valid          (rbus_in_rd_valid),
    .rbus_in_rd_data           (rbus_in_rd_data),
    .rbus_in_rd_header         (rbus_in_rd_header),
    .rbus_in_rd_parity         (rbus_in_rd_parity),
    .rbus_in_rd_corrected      (rbus_in_rd_corrected),
    .rbus_in_rd_uncorrectable  (rbus_in_rd_uncorrectable),
    .rbus_in_np_valid          (rbus_in_np_valid),
    .rbus_in_np_entry          (rbus_in_np_entry),
    .rbus_in_fl_valid          (rbus_in_fl_valid),
    .rbus_in_fl_index          (rbus_in_fl_index),
    .rbus_in_busy              (rbus_in_busy),
    .rbus_out_rd_valid         (rbus_out_rd_valid),
    .rbus_out_rd_data          (rbus_out_rd_data),
    .rbus_out_rd_header        (rbus_out_rd_header),
    .rbus_out_rd_parity        (rbus_out_rd_parity),
    .rbus_out_rd_corrected     (rbus_out_rd_corrected),
    .rbus_out_rd_uncorrectable (rbus_out_rd_uncorrectable),
    .rbus_out_np_valid         (rbus_out_np_valid),
    .rbus_out_np_entry         (rbus_out_np_entry),
    .rbus_out_fl_valid         (rbus_out_fl_valid),
    .rbus_out_fl_index         (rbus_out_fl_index),
    .rbus_out_busy             (rbus_out_busy)
  );

endmodule
