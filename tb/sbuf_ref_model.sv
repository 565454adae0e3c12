`timescale 1ns/1ps

package sbuf_ref_model;

  localparam int PORTS = 4;
  localparam int CLASSES = 4;
  localparam int QUEUES = 20;
  localparam int CANDIDATES = 8;
  localparam int BANKS = 8;
  localparam int PORT_CREDITS = 16;

  typedef enum int {
    FRAME_CLOSED,
    FRAME_OPEN,
    FRAME_DISCARDING
  } frame_state_t;

  // cell format

  function automatic logic [55:0] make_header(bit start, bit last, int length, int port, logic [3:0] mask,
                                              int class_number, bit multicast, int tag);
    logic [55:0] header;
    header = '0;
    header[0] = start;
    header[1] = last;
    header[15:2] = 14'(length);
    header[17:16] = 2'(port);
    header[21:18] = mask;
    header[23:22] = 2'(class_number);
    header[24] = multicast;
    header[55:25] = 31'(tag);
    return header;
  endfunction

  function automatic logic [8:0] make_parity(logic [511:0] data, logic [55:0] header);
    logic [8:0] parity;
    for (int word = 0; word < 8; word++) begin
      parity[word] = ^data[64*word +: 64];
    end
    parity[8] = ^header;
    return parity;
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] make_data(int tag, int position, int seed);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix({16'(seed), 16'(position), 29'(tag), 3'(word)});
    end
    return data;
  endfunction

  function automatic int cells_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int popcount4(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  class cell_record;
    logic [511:0] data;
    logic [55:0] header;
    logic [8:0] parity;
    int number;
    int tag;
    int arrival;
    bit start;
    bit last;
    int length;
    bit bad_data;
    bit poisoned;
    bit poisoned_unsure;
    bit corrected;
    bit corrected_unsure;
  endclass

  class egress_item;
    bit stomp;
    cell_record payload;
    int tag;
    int queue;
    int serial;
  endclass

  class multicast_packet;
    int serial;
    int class_number;
    int tag;
    logic [3:0] mask;
    cell_record cells[$];
    bit stomped;
    int copies_left;
  endclass

  class sbuf_model;

    egress_item expected[PORTS][CANDIDATES][$];

    frame_state_t state[QUEUES];
    int count[QUEUES];
    int open_tag[QUEUES];
    logic [3:0] open_mask[QUEUES];

    multicast_packet building[CLASSES];
    multicast_packet copying[CLASSES][$];
    int next_serial;
    int next_number;

    // register file, ring side
    logic [31:0] quantum;
    logic [31:0] underrun;
    logic [31:0] ecc_inject;

    // core copies as the bench knows them
    int inject;
    bit inject_unsure;
    bit poison_unsure;
    int underrun_limit;

    // status counters
    int dropped_cells;
    int stomped_packets;
    int corrected_reads;
    int corrected_unsure_reads;
    int uncorrectable_reads;
    int data_parity_cells;
    int header_parity_cells;

    int follow_arrival[int];
    int trace_tag = -1;

    function new();
      quantum = 32'h0404_0404;
      underrun = 32'h0000_0040;
      ecc_inject = 0;
      inject = 0;
      inject_unsure = 0;
      poison_unsure = 0;
      underrun_limit = 64;
      next_number = 0;
      flush();
    endfunction

    // a core reset loses the queues, the buffer and the status counters
    function void flush();
      for (int port = 0; port < PORTS; port++) begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
          expected[port][candidate].delete();
        end
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        state[queue] = FRAME_CLOSED;
        count[queue] = 0;
        open_tag[queue] = -1;
        open_mask[queue] = '0;
      end
      for (int class_number = 0; class_number < CLASSES; class_number++) begin
        building[class_number] = new();
        copying[class_number].delete();
      end
      next_serial = 0;
      dropped_cells = 0;
      stomped_packets = 0;
      corrected_reads = 0;
      corrected_unsure_reads = 0;
      uncorrectable_reads = 0;
      data_parity_cells = 0;
      header_parity_cells = 0;
    endfunction

    // register file

    function logic [31:0] register_default(logic [7:0] address);
      case (address)
        8'h00: return 32'h5342_5546;
        8'h01: return 32'h0404_0404;
        8'h02: return 32'h0000_0040;
        default: return 32'h0;
      endcase
    endfunction

    function void ring_reset();
      quantum = 32'h0404_0404;
      underrun = 32'h0000_0040;
      ecc_inject = 0;
    endfunction

    function void ring_write(logic [7:0] address, logic [31:0] value);
      case (address)
        8'h01: quantum = value;
        8'h02: underrun = {16'h0, value[15:0]};
        8'h03: ecc_inject = {30'h0, value[1:0]};
        default: ;
      endcase
    endfunction

    function logic [31:0] ring_read(logic [7:0] address);
      case (address)
        8'h00: return 32'h5342_5546;
        8'h01: return quantum;
        8'h02: return underrun;
        8'h03: return ecc_inject;
        8'h04: return {saturate(stomped_packets), saturate(dropped_cells)};
        8'h05: return {saturate(uncorrectable_reads), saturate(corrected_reads)};
        8'h06: return {saturate(header_parity_cells), saturate(data_parity_cells)};
        default: return 32'h0;
      endcase
    endfunction

    function logic [15:0] saturate(int value);
      return (value > 16'hffff) ? 16'hffff : 16'(value);
    endfunction

    function int queue_of(logic [55:0] header);
      return header[24] ? 16 + int'(header[23:22]) : 4 * int'(header[17:16]) + int'(header[23:22]);
    endfunction

    // ingress

    function void ingress(logic [511:0] data, logic [55:0] header, logic [8:0] parity, int label);
      cell_record payload;
      logic [8:0] good;
      int queue;
      int cell_count;
      bit multicast;

      payload = new();
      payload.data = data;
      payload.header = header;
      payload.parity = parity;
      payload.number = next_number;
      payload.tag = int'(header[55:25]);
      payload.arrival = label;
      payload.start = header[0];
      payload.last = header[1];
      payload.length = int'(header[15:2]);
      next_number++;

      if (!payload.start && !follow_arrival.exists(payload.tag)) begin
        follow_arrival[payload.tag] = label;
      end

      good = make_parity(data, header);
      multicast = header[24];
      if (payload.tag == trace_tag) begin
        $display("trace cycle %0d: ingress header %h parity %h, queue state %0d count %0d", label, header,
                 parity ^ good, state[queue_of(header)], count[queue_of(header)]);
      end
      queue = queue_of(header);
      payload.bad_data = (good[7:0] != parity[7:0]);
      if (payload.bad_data) begin
        data_parity_cells++;
      end

      if (good[8] != parity[8]) begin
        header_parity_cells++;
        dropped_cells++;
        return;
      end
      if (multicast && payload.start && header[21:18] == 4'b0) begin
        dropped_cells++;
        return;
      end
      if (!payload.start && state[queue] != FRAME_OPEN) begin
        dropped_cells++;
        return;
      end
      if (payload.start && state[queue] == FRAME_OPEN) begin
        stomp_open(queue);
      end

      cell_count = payload.start ? 1 : count[queue] + 1;
      if (payload.last && cell_count != cells_of(payload.length)) begin
        dropped_cells++;
        if (!payload.start) begin
          stomp_open(queue);
        end
        return;
      end

      // the injected single-bit error in word 0 is corrected unless that word
      // is poisoned too, whatever the other words hold
      payload.poisoned = payload.bad_data || inject >= 2;
      // while the core's copy of ECC_INJECT may be changing, the egress
      // tells whether the double error was written
      payload.poisoned_unsure = poison_unsure && !payload.poisoned;
      payload.corrected = inject == 1 && good[0] == parity[0] && !inject_unsure;
      payload.corrected_unsure = inject < 2 && good[0] == parity[0] && inject_unsure;

      if (payload.start) begin
        state[queue] = FRAME_OPEN;
        open_tag[queue] = payload.tag;
        open_mask[queue] = multicast ? header[21:18] : 4'(1 << header[17:16]);
      end
      count[queue] = cell_count;

      if (multicast) begin
        if (payload.start) begin
          building[queue - 16].tag = payload.tag;
          building[queue - 16].mask = open_mask[queue];
          building[queue - 16].class_number = queue - 16;
        end
        building[queue - 16].cells.push_back(payload);
      end else begin
        egress_item item;
        item = new();
        item.payload = payload;
        item.tag = open_tag[queue];
        item.queue = queue;
        item.serial = -1;
        expected[queue / 4][queue % 4].push_back(item);
      end

      if (payload.last) begin
        state[queue] = FRAME_CLOSED;
        if (multicast) begin
          complete_multicast(queue - 16, 0);
        end
      end
    endfunction

    function void stomp_open(int queue);
      stomped_packets++;
      state[queue] = FRAME_CLOSED;
      if (queue >= 16) begin
        complete_multicast(queue - 16, 1);
      end else begin
        egress_item item;
        item = new();
        item.stomp = 1;
        item.tag = open_tag[queue];
        item.queue = queue;
        item.serial = -1;
        expected[queue / 4][queue % 4].push_back(item);
      end
    endfunction

    function void complete_multicast(int class_number, bit stomped);
      multicast_packet packet;
      packet = building[class_number];
      packet.serial = next_serial;
      packet.stomped = stomped;
      packet.copies_left = popcount4(packet.mask);
      next_serial++;
      for (int port = 0; port < PORTS; port++) begin
        if (packet.mask[port]) begin
          foreach (packet.cells[index]) begin
            egress_item item;
            item = new();
            item.payload = packet.cells[index];
            item.tag = packet.tag;
            item.queue = 16 + class_number;
            item.serial = packet.serial;
            expected[port][4 + class_number].push_back(item);
          end
          if (stomped) begin
            egress_item item;
            item = new();
            item.stomp = 1;
            item.tag = packet.tag;
            item.queue = 16 + class_number;
            item.serial = packet.serial;
            expected[port][4 + class_number].push_back(item);
          end
        end
      end
      copying[class_number].push_back(packet);
      building[class_number] = new();
    endfunction

    // an underrun stomp decided in cycle grant drops every cell of the packet
    // appended from that cycle on and leaves the queue discarding
    function int underrun_stomp(int port, int class_number, int tag, int grant, output int early_arrival);
      int queue;
      int removed;
      queue = 4 * port + class_number;
      removed = 0;
      early_arrival = -1;
      while (expected[port][class_number].size() > 0 && expected[port][class_number][0].tag == tag) begin
        egress_item item;
        item = expected[port][class_number].pop_front();
        if (item.stomp) begin
          stomped_packets--;
        end else begin
          if (item.payload.arrival < grant && early_arrival < 0) begin
            early_arrival = item.payload.arrival;
          end
          dropped_cells++;
          removed++;
        end
      end
      stomped_packets++;
      if (open_tag[queue] == tag) begin
        state[queue] = FRAME_DISCARDING;
      end
      return removed;
    endfunction

    function int pending_items();
      int total;
      total = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
          total += expected[port][candidate].size();
        end
      end
      return total;
    endfunction

    function int pending_port(int port);
      int total;
      total = 0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        total += expected[port][candidate].size();
      end
      return total;
    endfunction

  endclass

endpackage
