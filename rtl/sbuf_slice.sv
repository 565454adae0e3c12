module sbuf_slice
  import sbuf_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                              clk,
  input  logic                                              rst_n,

  // ingress
  input  logic                                              ing_valid,
  input  logic [CELL_DATA_BITS-1:0]                         ing_data,
  input  logic [CELL_HEADER_BITS-1:0]                       ing_header,
  input  logic [CELL_PARITY_BITS-1:0]                       ing_parity,
  output logic                                              ing_credit,
  output logic                                              ing_ready,

  // egress
  output logic                                              egr_valid,
  output logic [1:0]                                        egr_port,
  output logic                                              egr_stomp,
  output logic [CELL_DATA_BITS-1:0]                         egr_data,
  output logic [CELL_HEADER_BITS-1:0]                       egr_header,
  output logic [CELL_PARITY_BITS-1:0]                       egr_parity,
  output logic                                              egr_grant_valid,
  output logic [1:0]                                        egr_grant_port,
  output logic [BANK_BITS-1:0]                              egr_grant_bank,
  input  logic [PORTS-1:0]                                  egr_credit,
  output logic                                              egr_ready,

  // configuration ring
  input  logic                                              ring_clk,
  input  logic                                              ring_rst_n,
  input  logic                                              ring_in_valid,
  input  logic                                              ring_in_start,
  input  logic [7:0]                                        ring_in_data,
  output logic                                              ring_out_valid,
  output logic                                              ring_out_start,
  output logic [7:0]                                        ring_out_data,

  // test
  input  logic                                              scan_en,
  input  logic                                              test_mode,
  input  logic [TOP_SCAN_CHAINS+BANK_SCAN_CHAINS*BANKS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS+BANK_SCAN_CHAINS*BANKS-1:0] scan_out
);

  localparam int ROWS = 2;
  localparam int POSITIONS = BANKS / 2;

  typedef struct packed {
    logic                        wr_valid;
    logic [BANK_BITS-1:0]        wr_bank;
    logic [CELL_INDEX_BITS-1:0]  wr_index;
    logic [2:0]                  wr_copies;
    logic [1:0]                  wr_inject;
    logic [CELL_DATA_BITS-1:0]   wr_data;
    logic [CELL_HEADER_BITS-1:0] wr_header;
    logic [CELL_PARITY_BITS-1:0] wr_parity;
    logic                        ln_valid;
    logic [BANK_BITS-1:0]        ln_bank;
    logic [CELL_INDEX_BITS-1:0]  ln_index;
    logic [ENTRY_BITS-1:0]       ln_entry;
    logic                        rd_valid;
    logic [BANK_BITS-1:0]        rd_bank;
    logic [CELL_INDEX_BITS-1:0]  rd_index;
    logic                        np_valid;
    logic [BANK_BITS-1:0]        np_bank;
    logic [CELL_INDEX_BITS-1:0]  np_index;
    logic                        pop_valid;
    logic [BANK_BITS-1:0]        pop_bank;
  } eastbound_t;

  typedef struct packed {
    logic                        rd_valid;
    logic [CELL_DATA_BITS-1:0]   rd_data;
    logic [CELL_HEADER_BITS-1:0] rd_header;
    logic [CELL_PARITY_BITS-1:0] rd_parity;
    logic                        rd_corrected;
    logic                        rd_uncorrectable;
    logic                        np_valid;
    logic [ENTRY_BITS-1:0]       np_entry;
    logic                        fl_valid;
    logic [CELL_INDEX_BITS-1:0]  fl_index;
    logic                        busy;
  } westbound_t;

  // resets
  logic                                   core_rst_n;
  logic [BANKS-1:0]                       bank_rst_n;
  logic                                   ready;

  // ingress register
  logic                                   in_valid;
  logic [CELL_DATA_BITS-1:0]              in_data;
  logic [CELL_HEADER_BITS-1:0]            in_header;
  logic [CELL_PARITY_BITS-1:0]            in_parity;
  logic                                   in_header_ok;
  logic                                   in_data_ok;

  // queue manager
  logic [BANK_BITS-1:0]                   alloc_bank;
  logic [CELL_INDEX_BITS-1:0]             alloc_index;
  logic                                   in_append;
  logic                                   in_drop;
  logic [2:0]                             in_copies;
  logic                                   ln_valid;
  logic [BANK_BITS-1:0]                   ln_bank;
  logic [CELL_INDEX_BITS-1:0]             ln_index;
  logic [ENTRY_BITS-1:0]                  ln_entry;
  logic [PORTS-1:0]                       port_credit;
  logic                                   gr_valid;
  logic [BANK_BITS-1:0]                   gr_bank;
  logic [CELL_INDEX_BITS-1:0]             gr_index;
  logic                                   gr_next;
  logic                                   gr_stomp;
  logic [1:0]                             gr_port;
  logic                                   rt_valid;
  logic [CELL_HEADER_BITS-1:0]            rt_header;
  logic                                   stomp_event;

  // allocator
  logic [ROWS-1:0]                        pop_valid;
  logic [ROWS-1:0][BANK_BITS-1:0]         pop_bank;

  // rows
  logic [ROWS-1:0]                        read_due;
  logic [ROWS-1:0]                        capture_rd_valid;
  logic [ROWS-1:0][CELL_DATA_BITS-1:0]    capture_rd_data;
  logic [ROWS-1:0][CELL_HEADER_BITS-1:0]  capture_rd_header;
  logic [ROWS-1:0][CELL_PARITY_BITS-1:0]  capture_rd_parity;
  logic [ROWS-1:0]                        capture_rd_corrected;
  logic [ROWS-1:0]                        capture_rd_uncorrectable;
  logic [ROWS-1:0]                        bus_np_valid;
  logic [ROWS-1:0][ENTRY_BITS-1:0]        bus_np_entry;
  logic [BANK_BITS-1:0]                   write_choice;
  logic                                   write_conflict;
  logic [ROWS-1:0]                        capture_fl_valid;
  logic [ROWS-1:0][CELL_INDEX_BITS-1:0]   capture_fl_index;
  logic [ROWS-1:0]                        capture_busy;

  // status and configuration
  logic                                   corrected_read;
  logic                                   uncorrectable_read;
  logic [31:0]                            drops;
  logic [31:0]                            ecc_errors;
  logic [31:0]                            parity_errors;
  logic [31:0]                            quantum;
  logic [15:0]                            underrun_limit;
  logic [1:0]                             ecc_inject;
  logic                                   config_request;
  logic [1:0]                             config_select;
  logic [31:0]                            config_data;
  logic                                   config_acknowledge;
  logic                                   status_request;
  logic [1:0]                             status_select;
  logic                                   status_acknowledge;
  logic [31:0]                            status_data;
  logic                                   core_up;
  logic                                   core_up_acknowledge;

  // resets and ready
  sbuf_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  // One reset register for each bank, placed beside its pins. The registers
  // are equal, so each is kept from being merged with the others.
  for (genvar BANK = 0; BANK < BANKS; BANK++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[BANK] <= core_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ready <= 1'b0;
    else
      ready <= !(|capture_busy);
  end

  assign ing_ready = ready;
  assign egr_ready = ready;

  // ingress
  sbuf_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_header(ing_header),
    .ing_parity(ing_parity),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_header(in_header),
    .in_parity(in_parity),
    .in_header_ok(in_header_ok),
    .in_data_ok(in_data_ok)
  );

  sbuf_allocator #(
    .BANKS(BANKS)
  ) u_allocator (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready(ready),
    .in_valid(in_valid),
    .in_append(in_append),
    .gr_valid(gr_valid),
    .gr_bank(gr_bank),
    .first_choice(write_choice),
    .conflict(write_conflict),
    .alloc_bank(alloc_bank),
    .alloc_index(alloc_index),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .fl_valid(capture_fl_valid),
    .fl_index(capture_fl_index),
    .ing_credit(ing_credit)
  );

  // queues and scheduler
  sbuf_queue_manager #(
    .BANKS(BANKS)
  ) u_queue_manager (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_header(in_header),
    .in_header_ok(in_header_ok),
    .alloc_bank(alloc_bank),
    .alloc_index(alloc_index),
    .alloc_choice(write_choice),
    .alloc_conflict(write_conflict),
    .in_append(in_append),
    .in_drop(in_drop),
    .in_copies(in_copies),
    .ln_valid(ln_valid),
    .ln_bank(ln_bank),
    .ln_index(ln_index),
    .ln_entry(ln_entry),
    .port_credit(port_credit),
    .gr_valid(gr_valid),
    .gr_bank(gr_bank),
    .gr_index(gr_index),
    .gr_next(gr_next),
    .gr_stomp(gr_stomp),
    .gr_port(gr_port),
    .np_bus_valid(bus_np_valid),
    .np_bus_entry(bus_np_entry),
    .rt_valid(rt_valid),
    .rt_header(rt_header),
    .quantum(quantum),
    .underrun_limit(underrun_limit),
    .stomp_event(stomp_event)
  );

  // rows of banks, position 0 next to the top
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    eastbound_t launch;
    westbound_t capture;

    // next-pointer responses go to the queue manager's capture register
    assign bus_np_valid[row] = capture.np_valid;
    assign bus_np_entry[row] = capture.np_entry;

    sbuf_row_launch #(
      .BANKS(BANKS),
      .ROW(row)
    ) u_launch (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid),
      .in_append(in_append),
      .alloc_bank(alloc_bank),
      .alloc_index(alloc_index),
      .in_copies(in_copies),
      .ecc_inject(ecc_inject),
      .in_data(in_data),
      .in_header(in_header),
      .in_parity(in_parity),
      .ln_valid(ln_valid),
      .ln_bank(ln_bank),
      .ln_index(ln_index),
      .ln_entry(ln_entry),
      .gr_valid(gr_valid),
      .gr_bank(gr_bank),
      .gr_index(gr_index),
      .gr_next(gr_next),
      .pop_valid(pop_valid[row]),
      .pop_bank(pop_bank[row]),
      .east_wr_valid(launch.wr_valid),
      .east_wr_bank(launch.wr_bank),
      .east_wr_index(launch.wr_index),
      .east_wr_copies(launch.wr_copies),
      .east_wr_inject(launch.wr_inject),
      .east_wr_data(launch.wr_data),
      .east_wr_header(launch.wr_header),
      .east_wr_parity(launch.wr_parity),
      .east_ln_valid(launch.ln_valid),
      .east_ln_bank(launch.ln_bank),
      .east_ln_index(launch.ln_index),
      .east_ln_entry(launch.ln_entry),
      .east_rd_valid(launch.rd_valid),
      .east_rd_bank(launch.rd_bank),
      .east_rd_index(launch.rd_index),
      .east_np_valid(launch.np_valid),
      .east_np_bank(launch.np_bank),
      .east_np_index(launch.np_index),
      .east_pop_valid(launch.pop_valid),
      .east_pop_bank(launch.pop_bank)
    );

    sbuf_row_capture u_capture (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .read_due(read_due[row]),
      .west_rd_valid(capture.rd_valid),
      .west_rd_data(capture.rd_data),
      .west_rd_header(capture.rd_header),
      .west_rd_parity(capture.rd_parity),
      .west_rd_corrected(capture.rd_corrected),
      .west_rd_uncorrectable(capture.rd_uncorrectable),
      .west_fl_valid(capture.fl_valid),
      .west_fl_index(capture.fl_index),
      .west_busy(capture.busy),
      .rd_valid(capture_rd_valid[row]),
      .rd_data(capture_rd_data[row]),
      .rd_header(capture_rd_header[row]),
      .rd_parity(capture_rd_parity[row]),
      .rd_corrected(capture_rd_corrected[row]),
      .rd_uncorrectable(capture_rd_uncorrectable[row]),
      .fl_valid(capture_fl_valid[row]),
      .fl_index(capture_fl_index[row]),
      .busy(capture_busy[row])
    );

    for (genvar position = 0; position < POSITIONS; position++) begin : g_bank
      localparam int BANK = row*POSITIONS + position;
      localparam int CHAIN = TOP_SCAN_CHAINS + BANK_SCAN_CHAINS*BANK;

      eastbound_t east_in;
      eastbound_t east_out;
      westbound_t west_in;
      westbound_t west_out;

      if (position == 0) begin : g_west_end
        assign east_in = launch;
        assign capture = west_out;
      end else begin : g_west_link
        assign east_in = g_bank[position-1].east_out;
      end

      // the eastmost bank sees an idle westbound bus
      if (position == POSITIONS - 1) begin : g_east_end
        assign west_in = '0;
      end else begin : g_east_link
        assign west_in = g_bank[position+1].west_out;
      end

      sbuf_bank u_bank (
        .clk(clk),
        .rst_n(bank_rst_n[BANK]),
        .bank_id(BANK_BITS'(BANK)),
        .scan_en(scan_en),
        .scan_in(scan_in[CHAIN +: BANK_SCAN_CHAINS]),
        .scan_out(scan_out[CHAIN +: BANK_SCAN_CHAINS]),
        .wbus_in_wr_valid(east_in.wr_valid),
        .wbus_in_wr_bank(east_in.wr_bank),
        .wbus_in_wr_index(east_in.wr_index),
        .wbus_in_wr_copies(east_in.wr_copies),
        .wbus_in_wr_inject(east_in.wr_inject),
        .wbus_in_wr_data(east_in.wr_data),
        .wbus_in_wr_header(east_in.wr_header),
        .wbus_in_wr_parity(east_in.wr_parity),
        .wbus_in_ln_valid(east_in.ln_valid),
        .wbus_in_ln_bank(east_in.ln_bank),
        .wbus_in_ln_index(east_in.ln_index),
        .wbus_in_ln_entry(east_in.ln_entry),
        .wbus_in_rd_valid(east_in.rd_valid),
        .wbus_in_rd_bank(east_in.rd_bank),
        .wbus_in_rd_index(east_in.rd_index),
        .wbus_in_np_valid(east_in.np_valid),
        .wbus_in_np_bank(east_in.np_bank),
        .wbus_in_np_index(east_in.np_index),
        .wbus_in_pop_valid(east_in.pop_valid),
        .wbus_in_pop_bank(east_in.pop_bank),
        .wbus_out_wr_valid(east_out.wr_valid),
        .wbus_out_wr_bank(east_out.wr_bank),
        .wbus_out_wr_index(east_out.wr_index),
        .wbus_out_wr_copies(east_out.wr_copies),
        .wbus_out_wr_inject(east_out.wr_inject),
        .wbus_out_wr_data(east_out.wr_data),
        .wbus_out_wr_header(east_out.wr_header),
        .wbus_out_wr_parity(east_out.wr_parity),
        .wbus_out_ln_valid(east_out.ln_valid),
        .wbus_out_ln_bank(east_out.ln_bank),
        .wbus_out_ln_index(east_out.ln_index),
        .wbus_out_ln_entry(east_out.ln_entry),
        .wbus_out_rd_valid(east_out.rd_valid),
        .wbus_out_rd_bank(east_out.rd_bank),
        .wbus_out_rd_index(east_out.rd_index),
        .wbus_out_np_valid(east_out.np_valid),
        .wbus_out_np_bank(east_out.np_bank),
        .wbus_out_np_index(east_out.np_index),
        .wbus_out_pop_valid(east_out.pop_valid),
        .wbus_out_pop_bank(east_out.pop_bank),
        .rbus_in_rd_valid(west_in.rd_valid),
        .rbus_in_rd_data(west_in.rd_data),
        .rbus_in_rd_header(west_in.rd_header),
        .rbus_in_rd_parity(west_in.rd_parity),
        .rbus_in_rd_corrected(west_in.rd_corrected),
        .rbus_in_rd_uncorrectable(west_in.rd_uncorrectable),
        .rbus_in_np_valid(west_in.np_valid),
        .rbus_in_np_entry(west_in.np_entry),
        .rbus_in_fl_valid(west_in.fl_valid),
        .rbus_in_fl_index(west_in.fl_index),
        .rbus_in_busy(west_in.busy),
        .rbus_out_rd_valid(west_out.rd_valid),
        .rbus_out_rd_data(west_out.rd_data),
        .rbus_out_rd_header(west_out.rd_header),
        .rbus_out_rd_parity(west_out.rd_parity),
        .rbus_out_rd_corrected(west_out.rd_corrected),
        .rbus_out_rd_uncorrectable(west_out.rd_uncorrectable),
        .rbus_out_np_valid(west_out.np_valid),
        .rbus_out_np_entry(west_out.np_entry),
        .rbus_out_fl_valid(west_out.fl_valid),
        .rbus_out_fl_index(west_out.fl_index),
        .rbus_out_busy(west_out.busy)
      );
    end
  end

  // egress
  sbuf_egress #(
    .BANKS(BANKS)
  ) u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .gr_valid(gr_valid),
    .gr_bank(gr_bank),
    .gr_stomp(gr_stomp),
    .gr_port(gr_port),
    .port_credit(port_credit),
    .read_due(read_due),
    .rd_valid(capture_rd_valid),
    .rd_data(capture_rd_data),
    .rd_header(capture_rd_header),
    .rd_parity(capture_rd_parity),
    .rd_corrected(capture_rd_corrected),
    .rd_uncorrectable(capture_rd_uncorrectable),
    .rt_valid(rt_valid),
    .rt_header(rt_header),
    .corrected_read(corrected_read),
    .uncorrectable_read(uncorrectable_read),
    .egr_valid(egr_valid),
    .egr_port(egr_port),
    .egr_stomp(egr_stomp),
    .egr_data(egr_data),
    .egr_header(egr_header),
    .egr_parity(egr_parity),
    .egr_grant_valid(egr_grant_valid),
    .egr_grant_port(egr_grant_port),
    .egr_grant_bank(egr_grant_bank),
    .egr_credit(egr_credit)
  );

  // status and configuration
  sbuf_status_counters u_status_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .dropped_cell(in_valid && in_drop),
    .stomped_packet(stomp_event),
    .corrected_read(corrected_read),
    .uncorrectable_read(uncorrectable_read),
    .data_parity_error(in_valid && !in_data_ok),
    .header_parity_error(in_valid && !in_header_ok),
    .drops(drops),
    .ecc_errors(ecc_errors),
    .parity_errors(parity_errors)
  );

  sbuf_ring_crossing u_ring_crossing (
    .clk(clk),
    .rst_n(core_rst_n),
    .config_request(config_request),
    .config_select(config_select),
    .config_data(config_data),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_select(status_select),
    .status_acknowledge(status_acknowledge),
    .status_data(status_data),
    .core_up(core_up),
    .core_up_acknowledge(core_up_acknowledge),
    .drops(drops),
    .ecc_errors(ecc_errors),
    .parity_errors(parity_errors),
    .quantum(quantum),
    .underrun_limit(underrun_limit),
    .ecc_inject(ecc_inject)
  );

  sbuf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .config_request(config_request),
    .config_select(config_select),
    .config_data(config_data),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_select(status_select),
    .status_acknowledge(status_acknowledge),
    .status_data(status_data),
    .core_up(core_up),
    .core_up_acknowledge(core_up_acknowledge)
  );

  // top chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  two_equal_rows: assert property (@(posedge clk) BANKS == 6 || BANKS == 8);

endmodule
