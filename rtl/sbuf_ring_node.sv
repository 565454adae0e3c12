module sbuf_ring_node
  import sbuf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  // ring
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  // writable registers to the core
  output logic        config_request,
  output logic [1:0]  config_select,
  output logic [31:0] config_data,
  input  logic        config_acknowledge,

  // status registers from the core
  output logic        status_request,
  output logic [1:0]  status_select,
  input  logic        status_acknowledge,
  input  logic [31:0] status_data,

  input  logic        core_up,
  output logic        core_up_acknowledge
);

  localparam int WRITABLE = 3;
  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_TAKEN = 1;
  localparam logic [2:0] NO_TRANSFER = 3'd7;

  logic                ring_reset_n;
  logic                config_done;
  logic                status_done;
  logic                core_up_synced;
  logic                core_up_seen;
  logic                core_restarted;

  logic [2:0]          position;
  logic                selected;
  logic                active;
  logic                writing;
  logic [7:0]          address;
  logic [23:0]         write_data;
  logic [31:0]         written;
  logic                commit;
  logic [31:0]         read_value;
  logic [31:0]         read_copy;
  logic [7:0]          read_byte;
  logic [7:0]          forward_data;

  logic [31:0]         quantum;
  logic [15:0]         underrun_limit;
  logic [1:0]          ecc_inject;
  logic [31:0]         drops;
  logic [31:0]         ecc_errors;
  logic [31:0]         parity_errors;

  logic [WRITABLE-1:0] pending;
  logic [WRITABLE-1:0] written_mask;
  logic [WRITABLE-1:0] sent_mask;
  logic [1:0]          last_sent;
  logic [1:0]          next_send;
  logic                start_config;
  logic                start_status;

  sbuf_reset_sync u_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(ring_reset_n)
  );

  sbuf_sync u_config_sync (
    .clk(ring_clk),
    .d(config_acknowledge),
    .q(config_done)
  );

  sbuf_sync u_status_sync (
    .clk(ring_clk),
    .d(status_acknowledge),
    .q(status_done)
  );

  sbuf_sync u_core_up_sync (
    .clk(ring_clk),
    .d(core_up),
    .q(core_up_synced)
  );

  // byte position within a transfer
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      position <= NO_TRANSFER;
    else if (ring_in_valid && ring_in_start)
      position <= 3'd1;
    else if (ring_in_valid && position != NO_TRANSFER)
      position <= position + 1'b1;
  end

  // a hop count of zero selects this node
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      selected <= 1'b0;
    else if (ring_in_valid && ring_in_start)
      selected <= ring_in_data == 8'd0;
  end

  assign active = selected && ring_reset_n;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 3'd1)
      writing <= ring_in_data[COMMAND_WRITE];
    if (ring_in_valid && position == 3'd2)
      address <= ring_in_data;
    if (ring_in_valid && position >= 3'd3 && position <= 3'd5)
      write_data <= {write_data[15:0], ring_in_data};
  end

  assign written = {write_data, ring_in_data};
  assign commit = active && writing && ring_in_valid && position == 3'd6;

  // ring registers
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      quantum <= QUANTUM_DEFAULT;
      underrun_limit <= UNDERRUN_DEFAULT[15:0];
      ecc_inject <= '0;
    end else if (commit) begin
      if (address == REG_QUANTUM)
        quantum <= written;
      if (address == REG_UNDERRUN)
        underrun_limit <= written[15:0];
      if (address == REG_ECC_INJECT)
        ecc_inject <= written[1:0];
    end
  end

  always_comb begin
    case (address)
      REG_ID:            read_value = ID_VALUE;
      REG_QUANTUM:       read_value = quantum;
      REG_UNDERRUN:      read_value = {16'd0, underrun_limit};
      REG_ECC_INJECT:    read_value = {30'd0, ecc_inject};
      REG_DROPS:         read_value = drops;
      REG_ECC_ERRORS:    read_value = ecc_errors;
      REG_PARITY_ERRORS: read_value = parity_errors;
      default:           read_value = '0;
    endcase
  end

  // A read sends byte 3 from the register and bytes 4 to 6 from a copy
  // taken with byte 3, so all four come from one sample.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 3'd3)
      read_copy <= read_value;
  end

  always_comb begin
    case (position)
      3'd3:    read_byte = read_value[31:24];
      3'd4:    read_byte = read_copy[23:16];
      3'd5:    read_byte = read_copy[15:8];
      default: read_byte = read_copy[7:0];
    endcase
  end

  // forwarding
  always_comb begin
    forward_data = ring_in_data;
    if (ring_in_valid && ring_in_start)
      forward_data = ring_in_data - 1'b1;
    else if (ring_in_valid && active && position == 3'd1)
      forward_data[COMMAND_TAKEN] = 1'b1;
    else if (ring_in_valid && active && !writing && position >= 3'd3 && position <= 3'd6)
      forward_data = read_byte;
  end

  // The forwarding registers have no reset, so a node in reset still
  // passes every transfer on, hop count decremented and taken bit unchanged.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_start <= ring_in_start;
    ring_out_data <= forward_data;
  end

  // writable registers waiting to cross, bit n for address n + 1
  always_comb begin
    for (int index = 0; index < WRITABLE; index++)
      written_mask[index] = commit && address == REG_QUANTUM + 8'(index);
  end

  always_comb begin
    next_send = last_sent;
    for (int offset = WRITABLE; offset >= 1; offset--) begin
      if (pending[(int'(last_sent) + offset) % WRITABLE])
        next_send = 2'((int'(last_sent) + offset) % WRITABLE);
    end
  end

  // resend all after every core reset
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      core_up_seen <= 1'b0;
    else
      core_up_seen <= core_up_synced;
  end

  assign core_restarted = core_up_synced && !core_up_seen;
  assign core_up_acknowledge = core_up_synced;

  // Registers are sent round robin. A write taken as its register starts to
  // cross sets the bit again, so the new value follows after the other two.
  assign start_config = !config_request && !config_done && |pending;
  assign sent_mask = start_config ? WRITABLE'(1) << next_send : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pending <= '1;
      last_sent <= 2'(WRITABLE - 1);
      config_request <= 1'b0;
    end else begin
      pending <= (pending & ~sent_mask) | written_mask | {WRITABLE{core_restarted}};
      if (start_config)
        last_sent <= next_send;
      if (start_config)
        config_request <= 1'b1;
      else if (config_done)
        config_request <= 1'b0;
    end
  end

  // held while the request is up, and outside the ring reset
  always_ff @(posedge ring_clk) begin
    if (start_config) begin
      config_select <= next_send + 1'b1;
      case (next_send)
        2'd0:    config_data <= quantum;
        2'd1:    config_data <= {16'd0, underrun_limit};
        default: config_data <= {30'd0, ecc_inject};
      endcase
    end
  end

  // status registers, fetched in turn without a break
  assign start_status = !status_request && !status_done;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_request <= 1'b0;
      status_select <= REG_DROPS[1:0];
      drops <= '0;
      ecc_errors <= '0;
      parity_errors <= '0;
    end else if (start_status) begin
      status_request <= 1'b1;
    end else if (status_request && status_done) begin
      status_request <= 1'b0;
      status_select <= status_select == REG_PARITY_ERRORS[1:0] ? REG_DROPS[1:0] : status_select + 1'b1;
      if (status_select == REG_DROPS[1:0])
        drops <= status_data;
      if (status_select == REG_ECC_ERRORS[1:0])
        ecc_errors <= status_data;
      if (status_select == REG_PARITY_ERRORS[1:0])
        parity_errors <= status_data;
    end
  end

endmodule
