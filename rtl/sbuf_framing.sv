module sbuf_framing
  import sbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [55:0]         in_header,
  input  logic                in_header_ok,

  // underrun stomp issued by port p in this cycle, on its candidate's class
  input  logic [PORTS-1:0]      stomp_port,
  input  logic [PORTS-1:0][1:0] stomp_class,

  output logic                in_append,
  output logic                in_drop,
  output logic [2:0]          in_copies,

  output logic [QUEUES-1:0]   cell_queue,
  output logic [QUEUES-1:0]   append_queue,
  output logic [PORTS*CLASSES-1:0] offer_queue,
  output logic                append_start,
  output logic                append_eop,
  output logic [3:0]          append_mask,

  // the open packet of a multicast queue is stomped in this cycle
  output logic [CLASSES-1:0]  close_queue,
  output logic                ingress_stomp,

  // unicast queues with an open packet
  output logic [PORTS*CLASSES-1:0] queue_open
);

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DISCARDING = 2'd2;

  logic [QUEUES-1:0][1:0]  state;
  logic [QUEUES-1:0][8:0]  position;
  logic [CLASSES-1:0][3:0] packet_mask;

  // header fields
  logic                       start;
  logic                       eop;
  logic [HDR_LENGTH_BITS-1:0] length;
  logic [1:0]                 port;
  logic [3:0]                 mask;
  logic [1:0]                 class_index;
  logic                       multicast;
  logic [4:0]                 queue;

  assign start = in_header[HDR_SOP];
  assign eop = in_header[HDR_EOP];
  assign length = in_header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
  assign port = in_header[HDR_PORT_LSB +: 2];
  assign mask = in_header[HDR_MASK_LSB +: 4];
  assign class_index = in_header[HDR_CLASS_LSB +: 2];
  assign multicast = in_header[HDR_MULTICAST];
  assign queue = multicast ? {3'b100, class_index} : {1'b0, port, class_index};

  // state of the addressed queue
  logic [1:0] queue_state;
  logic [8:0] queue_position;
  logic [3:0] queue_mask;

  assign queue_state = state[queue];
  assign queue_position = start ? 9'd1 : position[queue];
  assign queue_mask = start ? mask : packet_mask[class_index];

  logic [8:0] cells;
  logic       count_error;

  assign cells = {1'b0, length[13:6]} + {8'd0, |length[5:0]};
  assign count_error = eop & (queue_position != cells);

  // checks in the order of the framing table
  logic drop_table;
  logic stomp_open_table;
  logic stomp_end_table;

  always_comb begin
    drop_table = 1'b1;
    stomp_open_table = 1'b0;
    stomp_end_table = 1'b0;
    if (!in_header_ok) begin
      drop_table = 1'b1;
    end else if (start && multicast && mask == 4'd0) begin
      drop_table = 1'b1;
    end else if (!start && queue_state != OPEN) begin
      drop_table = 1'b1;
    end else if (start && queue_state == OPEN) begin
      drop_table = 1'b0;
      stomp_open_table = 1'b1;
    end else if (count_error) begin
      drop_table = 1'b1;
      stomp_end_table = 1'b1;
    end else begin
      drop_table = 1'b0;
    end
  end

  // an underrun stomp of the cell's queue in this cycle makes the queue
  // discarding for the cell. It is applied last because it follows the grant.
  logic underrun_hit;
  logic drop;
  logic stomp_open;
  logic stomp_end;

  always_comb begin
    underrun_hit = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (!multicast && port == 2'(p) && class_index == stomp_class[p]) begin
        underrun_hit = underrun_hit | stomp_port[p];
      end
    end
  end

  always_comb begin
    if (underrun_hit) begin
      drop = ~in_header_ok | ~start | count_error;
      stomp_open = 1'b0;
      stomp_end = in_header_ok & start & count_error;
    end else begin
      drop = drop_table;
      stomp_open = stomp_open_table;
      stomp_end = stomp_end_table;
    end
  end

  assign in_append = in_valid & ~drop;
  assign in_drop = in_valid & drop;
  logic [2:0] mask_count;

  assign mask_count = {2'b00, queue_mask[0]} + {2'b00, queue_mask[1]} + {2'b00, queue_mask[2]} + {2'b00, queue_mask[3]};
  assign in_copies = multicast ? mask_count : 3'd1;

  assign append_start = start;
  assign append_eop = eop;
  assign append_mask = start ? (multicast ? mask : 4'(1 << port)) : 4'd0;
  assign ingress_stomp = in_valid & (stomp_open | stomp_end);

  always_comb begin
    cell_queue = '0;
    cell_queue[queue] = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      if (q < PORTS * CLASSES) begin
        append_queue[q] = cell_queue[q] & in_append;
      end else begin
        append_queue[q] = cell_queue[q] & in_valid & ~drop_table;
      end
    end
    offer_queue = cell_queue[PORTS*CLASSES-1:0] & {(PORTS*CLASSES){in_valid & ~drop_table}};
    close_queue = '0;
    close_queue[class_index] = multicast & in_valid & (stomp_open_table | (stomp_end_table & ~start));
  end

  // open-packet state, each queue from its own terms so that a multicast
  // queue never waits for the grant
  logic [QUEUES-1:0] end_stomp_queue;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (q < PORTS * CLASSES) begin
        end_stomp_queue[q] = cell_queue[q] & in_valid & stomp_end;
      end else begin
        end_stomp_queue[q] = cell_queue[q] & in_valid & stomp_end_table;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (append_queue[q]) begin
          state[q] <= eop ? CLOSED : OPEN;
        end else if (end_stomp_queue[q]) begin
          state[q] <= CLOSED;
        end else if (q < PORTS * CLASSES && stomp_port[q/4] && stomp_class[q/4] == 2'(q%4)) begin
          state[q] <= DISCARDING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (append_queue[q]) begin
        position[q] <= (queue_position == 9'h1ff) ? queue_position : queue_position + 9'd1;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (append_queue[PORTS*CLASSES+c] && start) begin
        packet_mask[c] <= mask;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < PORTS * CLASSES; q++) begin
      queue_open[q] = state[q] == OPEN;
    end
  end

endmodule
