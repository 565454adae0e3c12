module sbuf_status_counters (
  input  logic        clk,
  input  logic        rst_n,

  // events
  input  logic        dropped_cell,
  input  logic        stomped_packet,
  input  logic        corrected_read,
  input  logic        uncorrectable_read,
  input  logic        data_parity_error,
  input  logic        header_parity_error,

  // register images
  output logic [31:0] drops,
  output logic [31:0] ecc_errors,
  output logic [31:0] parity_errors
);

  localparam int EVENTS = 6;
  localparam int COUNT_BITS = 16;

  logic [EVENTS-1:0]     event_in;
  logic [EVENTS-1:0]     event_seen;
  logic [COUNT_BITS-1:0] count [EVENTS];

  assign event_in = {header_parity_error, data_parity_error, uncorrectable_read, corrected_read, stomped_packet, dropped_cell};

  // the events come late in their cycle, so they are counted one cycle on
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_seen <= '0;
    else
      event_seen <= event_in;
  end

  // saturating counts
  always_ff @(posedge clk) begin
    for (int index = 0; index < EVENTS; index++) begin
      if (!rst_n)
        count[index] <= '0;
      else if (event_seen[index] && count[index] != '1)
        count[index] <= count[index] + 1'b1;
    end
  end

  assign drops = {count[1], count[0]};
  assign ecc_errors = {count[3], count[2]};
  assign parity_errors = {count[5], count[4]};

endmodule
