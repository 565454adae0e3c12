module sbuf_queue_manager #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // cell in the ingress register
  input  logic        in_valid,
  input  logic [55:0] in_header,
  input  logic        in_header_ok,

  // allocation for that cell
  input  logic [2:0]  alloc_bank,
  input  logic [7:0]  alloc_index,

  // the allocator's first bank, and whether this cycle's read is from it
  input  logic [2:0]  alloc_choice,
  output logic        alloc_conflict,
  output logic        in_append,
  output logic        in_drop,
  output logic [2:0]  in_copies,

  // link write
  output logic        ln_valid,
  output logic [2:0]  ln_bank,
  output logic [7:0]  ln_index,
  output logic [15:0] ln_entry,

  // grant
  input  logic [3:0]  port_credit,
  output logic        gr_valid,
  output logic [2:0]  gr_bank,
  output logic [7:0]  gr_index,
  output logic        gr_next,
  output logic        gr_stomp,
  output logic [1:0]  gr_port,

  // next-pointer responses on both rows' westbound buses
  input  logic [1:0]        np_bus_valid,
  input  logic [1:0][15:0]  np_bus_entry,

  // header of a returned cell read, both rows merged
  input  logic        rt_valid,
  input  logic [55:0] rt_header,

  // configuration
  input  logic [31:0] quantum,
  input  logic [15:0] underrun_limit,

  output logic        stomp_event
);

  import sbuf_pkg::*;

  localparam int SOURCES = 8 * PORTS;

  // framing
  logic [QUEUES-1:0]        cell_queue;
  logic [QUEUES-1:0]        append_queue;
  logic [PORTS*CLASSES-1:0] offer_queue;
  logic                     append_start;
  logic                     append_eop;
  logic [3:0]               append_mask;
  logic [CLASSES-1:0]       close_queue;
  logic                     ingress_stomp;
  logic [PORTS*CLASSES-1:0] queue_open;

  logic [POINTER_BITS-1:0] gr_pointer;
  logic [4:0]              gr_source;
  logic                    gr_list;
  logic [SOURCES-1:0]      gr_hit;
  logic [SOURCES-1:0]      gr_finish;
  logic [PORTS-1:0]        underrun_port;
  logic [PORTS-1:0][1:0]   candidate_class;

  sbuf_framing u_framing (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_header     (in_header),
    .in_header_ok  (in_header_ok),
    .stomp_port    (underrun_port),
    .stomp_class   (candidate_class),
    .in_append     (in_append),
    .in_drop       (in_drop),
    .in_copies     (in_copies),
    .cell_queue    (cell_queue),
    .append_queue  (append_queue),
    .offer_queue   (offer_queue),
    .append_start  (append_start),
    .append_eop    (append_eop),
    .append_mask   (append_mask),
    .close_queue   (close_queue),
    .ingress_stomp (ingress_stomp),
    .queue_open    (queue_open)
  );

  logic [POINTER_BITS-1:0] append_pointer;

  assign append_pointer = {alloc_bank, alloc_index};

  // Next-pointer responses, at most one row at a time, are captured here
  // rather than at the rows, beside the scheduler that reads them in the
  // cycle after. The start bit is formed before the register.
  logic                  np_coming;
  logic                  np_valid;
  logic [15:0]           np_entry;
  logic                  np_start;
  logic [15:0]           np_bus_choice;

  assign np_coming = |np_bus_valid;
  assign np_bus_choice = np_bus_valid[1] ? np_bus_entry[1] : np_bus_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_valid <= 1'b0;
    end else begin
      np_valid <= np_coming;
    end
  end

  always_ff @(posedge clk) begin
    np_entry <= np_bus_choice;
    np_start <= |np_bus_choice[ENTRY_MASK_LSB +: 4];
  end

  // next-pointer reads in flight, six stages
  logic [5:0]      tag_valid;
  logic [5:0][4:0] tag_source;
  logic [5:0]      tag_list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:0], gr_valid & gr_next};
    end
  end

  always_ff @(posedge clk) begin
    tag_source <= {tag_source[4:0], gr_source};
    tag_list <= {tag_list[4:0], gr_list};
  end

  logic                    arrival;
  logic [4:0]              arrival_source;
  logic                    arrival_list;
  logic [POINTER_BITS-1:0] arrival_pointer;
  logic                    arrival_eop;
  logic [3:0]              arrival_mask;
  logic                    arrival_start;
  logic                    arrival_last;

  assign arrival = tag_valid[5] & np_valid;
  assign arrival_source = tag_source[5];
  assign arrival_list = tag_list[5];
  assign arrival_pointer = np_entry[POINTER_BITS-1:0];
  assign arrival_eop = np_entry[ENTRY_EOP];
  assign arrival_mask = np_entry[ENTRY_MASK_LSB +: 4];
  assign arrival_start = np_start;

  // heads in turn, source 8p+c being unicast queue 4p+c for c < 4 and the
  // cursor of port p in multicast queue c-4 above
  logic [SOURCES-1:0]                   source_valid;
  logic [SOURCES-1:0]                   source_pending;
  logic [SOURCES-1:0]                   source_start;
  logic [SOURCES-1:0]                   source_eop;
  logic [SOURCES-1:0]                   source_last;
  logic [SOURCES-1:0]                   source_turn;
  logic [SOURCES-1:0]                   source_open;
  logic [SOURCES-1:0]                   source_ready;
  logic [SOURCES-1:0]                   source_wait;
  logic [SOURCES-1:0]                   source_stay;
  logic [SOURCES-1:0][POINTER_BITS-1:0] source_pointer;

  logic [QUEUES-1:0]                    link_ready;
  logic [PORTS*CLASSES-1:0]             append_list;
  logic [QUEUES-1:0][POINTER_BITS-1:0]  link_pointer;

  // list tails and copy ends, list l of queue q at 2q+l
  logic [2*PORTS*CLASSES-1:0][POINTER_BITS-1:0] unicast_tail;
  logic [2*CLASSES-1:0]                         end_valid;
  logic [2*CLASSES-1:0][POINTER_BITS-1:0]       end_pointer;

  // unicast queues
  for (genvar q = 0; q < PORTS * CLASSES; q++) begin : g_unicast
    localparam int S = 8 * (q / 4) + (q % 4);

    logic [1:0] arrive;
    logic       head_valid;
    logic       head_start;
    logic       head_pending;

    assign arrive[0] = arrival & (arrival_source == 5'(S)) & ~arrival_list;
    assign arrive[1] = arrival & (arrival_source == 5'(S)) & arrival_list;

    sbuf_unicast_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .append          (append_queue[q]),
      .append_start    (append_start),
      .append_eop      (append_eop),
      .append_pointer  (append_pointer),
      .offer           (offer_queue[q]),
      .grant           (gr_hit[S]),
      .grant_next      (gr_next),
      .arrive          (arrive),
      .arrival_pointer (arrival_pointer),
      .arrival_start   (arrival_start),
      .arrival_eop     (arrival_eop),
      .arrival_last    (arrival_last),
      .head_valid      (head_valid),
      .head_pending    (head_pending),
      .head_start      (head_start),
      .head_eop        (source_eop[S]),
      .head_last       (source_last[S]),
      .head_pointer    (source_pointer[S]),
      .read_turn       (source_turn[S]),
      .append_list     (append_list[q]),
      .link_ready      (link_ready[q]),
      .link_pointer    (link_pointer[q]),
      .tail_pointer    (unicast_tail[2*q +: 2])
    );

    assign source_valid[S] = head_valid;
    assign source_pending[S] = head_pending;
    assign source_start[S] = head_start;
    assign source_open[S] = queue_open[q];
    assign source_ready[S] = head_valid & head_start;
    assign source_wait[S] = head_pending;
    assign source_stay[S] = 1'b0;
  end

  // multicast queues
  for (genvar m = 0; m < CLASSES; m++) begin : g_multicast
    logic [2*PORTS-1:0]                 arrive;
    logic [PORTS-1:0]                   grant;
    logic [PORTS-1:0]                   finish;
    logic [PORTS-1:0]                   head_valid;
    logic [PORTS-1:0]                   head_pending;
    logic [PORTS-1:0]                   head_start;
    logic [PORTS-1:0]                   head_eop;
    logic [PORTS-1:0]                   head_last;
    logic [PORTS-1:0][POINTER_BITS-1:0] head_pointer;
    logic [PORTS-1:0]                   read_turn;
    logic [PORTS-1:0]                   loaded;
    logic [PORTS-1:0]                   upcoming;

    for (genvar p = 0; p < PORTS; p++) begin : g_cursor
      localparam int S = 8 * p + 4 + m;

      assign arrive[2*p] = arrival & (arrival_source == 5'(S)) & ~arrival_list;
      assign arrive[2*p+1] = arrival & (arrival_source == 5'(S)) & arrival_list;
      assign grant[p] = gr_hit[S];
      assign finish[p] = gr_finish[S];

      assign source_valid[S] = head_valid[p];
      assign source_pending[S] = head_pending[p];
      assign source_start[S] = head_start[p];
      assign source_eop[S] = head_eop[p];
      assign source_last[S] = head_last[p];
      assign source_pointer[S] = head_pointer[p];
      assign source_turn[S] = read_turn[p];
      assign source_open[S] = 1'b0;
      assign source_ready[S] = loaded[p];
      assign source_wait[S] = 1'b0;
      assign source_stay[S] = upcoming[p] & ~loaded[p];
    end

    sbuf_multicast_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .append          (append_queue[16+m]),
      .append_start    (append_start),
      .append_eop      (append_eop),
      .append_mask     (append_mask),
      .append_pointer  (append_pointer),
      .close           (close_queue[m]),
      .grant           (grant),
      .grant_next      (gr_next),
      .finish          (finish),
      .arrive          (arrive),
      .arrival_pointer (arrival_pointer),
      .arrival_eop     (arrival_eop),
      .arrival_mask    (arrival_mask),
      .arrival_last    (arrival_last),
      .head_valid      (head_valid),
      .head_pending    (head_pending),
      .head_start      (head_start),
      .head_eop        (head_eop),
      .head_last       (head_last),
      .head_pointer    (head_pointer),
      .read_turn       (read_turn),
      .loaded          (loaded),
      .upcoming        (upcoming),
      .link_ready      (link_ready[16+m]),
      .link_pointer    (link_pointer[16+m]),
      .end_valid       (end_valid[2*m +: 2]),
      .end_pointer     (end_pointer[2*m +: 2])
    );
  end

  // the arriving cell is the last of its list when it matches the list's tail,
  // or for a cursor the last cell of the copied packet on that list
  logic [POINTER_BITS-1:0] compare_pointer;
  logic                    compare_valid;

  always_comb begin
    if (arrival_source[2]) begin
      compare_pointer = end_pointer[{arrival_source[1:0], arrival_list}];
      compare_valid = end_valid[{arrival_source[1:0], arrival_list}];
    end else begin
      compare_pointer = unicast_tail[{arrival_source[4:3], arrival_source[1:0], arrival_list}];
      compare_valid = 1'b1;
    end
  end

  assign arrival_last = compare_valid & (arrival_pointer == compare_pointer);

  // scheduler
  logic [PORTS*CLASSES-1:0] ingress_queue;

  assign ingress_queue = cell_queue[PORTS*CLASSES-1:0] & {(PORTS*CLASSES){in_valid}};

  sbuf_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .source_valid    (source_valid),
    .source_pending  (source_pending),
    .source_start    (source_start),
    .source_eop      (source_eop),
    .source_last     (source_last),
    .source_turn     (source_turn),
    .source_open     (source_open),
    .source_ready    (source_ready),
    .source_wait     (source_wait),
    .source_stay     (source_stay),
    .source_pointer  (source_pointer),
    .coming_valid    (tag_valid[4]),
    .coming_source   (tag_source[4]),
    .coming_list     (tag_list[4]),
    .np_coming       (np_coming),
    .arrival_pointer (arrival_pointer),
    .arrival_start   (arrival_start),
    .arrival_eop     (arrival_eop),
    .arrival_last    (arrival_last),
    .ingress_queue   (ingress_queue),
    .port_credit     (port_credit),
    .quantum         (quantum),
    .underrun_limit  (underrun_limit),
    .rt_valid        (rt_valid),
    .rt_length       (rt_header[HDR_LENGTH_LSB +: 6]),
    .write_bank      (alloc_choice),
    .gr_conflict     (alloc_conflict),
    .gr_valid        (gr_valid),
    .gr_stomp        (gr_stomp),
    .gr_port         (gr_port),
    .gr_pointer      (gr_pointer),
    .gr_next         (gr_next),
    .gr_source       (gr_source),
    .gr_list         (gr_list),
    .gr_end          (),
    .gr_hit          (gr_hit),
    .gr_finish       (gr_finish),
    .underrun_port   (underrun_port),
    .candidate_class (candidate_class)
  );

  assign gr_bank = gr_pointer[POINTER_BITS-1:CELL_INDEX_BITS];
  assign gr_index = gr_pointer[CELL_INDEX_BITS-1:0];

  // link write into the tail of the appended list. The target follows the
  // cell's queue alone, so only ln_valid waits for the grant.
  logic [POINTER_BITS-1:0] link_target;

  always_comb begin
    link_target = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (cell_queue[q]) begin
        link_target = link_target | link_pointer[q];
      end
    end
  end

  // a unicast list whose tail is granted in this cycle takes the append as
  // empty. The grant is compared with the cell's queue directly, to keep the
  // late grant out of the queue select.
  logic [4:0] cell_source;
  logic       cell_list;
  logic       cell_link;
  logic       tail_granted;

  assign cell_source = {in_header[HDR_PORT_LSB +: 2], 1'b0, in_header[HDR_CLASS_LSB +: 2]};
  assign cell_list = |(cell_queue[PORTS*CLASSES-1:0] & append_list);
  assign cell_link = |(cell_queue[PORTS*CLASSES-1:0] & link_ready[PORTS*CLASSES-1:0]);
  assign tail_granted = gr_hit[cell_source] & ~gr_next & (gr_list == cell_list);

  assign ln_valid = (in_append & ~in_header[HDR_MULTICAST] & cell_link & ~tail_granted)
                    | (|(append_queue[QUEUES-1:PORTS*CLASSES] & link_ready[QUEUES-1:PORTS*CLASSES]));
  assign ln_bank = link_target[POINTER_BITS-1:CELL_INDEX_BITS];
  assign ln_index = link_target[CELL_INDEX_BITS-1:0];
  assign ln_entry = {append_mask, append_eop, alloc_bank, alloc_index};

  // stomped packets, one pulse each and one cycle late. An ingress stomp and
  // an underrun stomp in one cycle leave a pulse for a later cycle.
  logic       ingress_stomped;
  logic       underrun_stomped;
  logic [1:0] stomp_backlog;
  logic [2:0] stomp_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_stomped <= 1'b0;
      underrun_stomped <= 1'b0;
    end else begin
      ingress_stomped <= ingress_stomp;
      underrun_stomped <= |underrun_port;
    end
  end

  assign stomp_total = {2'b00, ingress_stomped} + {2'b00, underrun_stomped} + {1'b0, stomp_backlog};
  assign stomp_event = stomp_total != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stomp_backlog <= '0;
    end else if (stomp_total > 3'd3) begin
      stomp_backlog <= 2'd3;
    end else if (stomp_total != 3'd0) begin
      stomp_backlog <= 2'(stomp_total - 3'd1);
    end
  end

endmodule
