`timescale 1ns/1ps

package sbuf_scoreboard;

  import sbuf_ref_model::*;

  localparam int HISTORY = 64;
  localparam int LATENCY = 8;
  localparam int NOTICE_TO_TRANSFER = LATENCY - 1;
  localparam int MESSAGE_LIMIT = 40;

  class underrun_event;
    int port;
    int tag;
    int grant;
  endclass

  class sbuf_checker;

    sbuf_model model;
    int errors;
    int messages;
    int label;

    // port state
    int current[PORTS];
    int current_tag[PORTS];
    int suppress[PORTS];
    int suppress_tag[PORTS];
    int budget[PORTS];
    int last_grant[PORTS];
    int last_transfer[PORTS];
    bit last_ended[PORTS];
    int queue_last_grant[QUEUES];

    // grant notices by label
    bit notice_valid[HISTORY];
    int notice_label[HISTORY];
    int notice_port[HISTORY];
    int notice_bank[HISTORY];
    bit notice_used[HISTORY];

    // port credits seen on the pins, per label
    int given[PORTS];
    int received[PORTS];
    int grants[PORTS];
    int given_at[];
    int grants_at[];
    int max_label;

    // figures
    int latency_min[BANKS];
    int latency_max[BANKS];
    int latency_reads[BANKS];
    int port_bank_reads[PORTS][BANKS];
    int accept_min;
    int accept_max;
    int accept_count;
    int accept_limit;
    int transfers;
    int cell_transfers;
    int stomp_transfers;
    int packets_ended;
    int class_bytes[PORTS][CANDIDATES];
    int class_packets[PORTS][CANDIDATES];
    int suppressed_reads;
    int bank_of[int];
    underrun_event underruns[$];

    // arrivals of cells taken while ECC_INJECT was changing, by what they showed
    int unsure_clean_last;
    int unsure_poisoned_first;

    // notices to one bank in consecutive cycles
    int run_bank;
    int run_length;
    int run_last;
    int longest_run[BANKS];

    function new(sbuf_model model_handle, int labels);
      model = model_handle;
      errors = 0;
      messages = 0;
      max_label = labels;
      given_at = new[labels * PORTS];
      grants_at = new[labels * PORTS];
      for (int bank = 0; bank < BANKS; bank++) begin
        latency_min[bank] = 1 << 30;
        latency_max[bank] = -1;
        latency_reads[bank] = 0;
        longest_run[bank] = 0;
      end
      accept_min = 1 << 30;
      accept_max = -1;
      accept_count = 0;
      accept_limit = 1 << 30;
      run_bank = -1;
      run_length = 0;
      run_last = -10;
      unsure_clean_last = -1;
      unsure_poisoned_first = -1;
      link_reset();
    endfunction

    function void error(string text);
      errors++;
      if (messages < MESSAGE_LIMIT) begin
        $display("ERROR cycle %0d: %s", label, text);
      end else if (messages == MESSAGE_LIMIT) begin
        $display("ERROR cycle %0d: further messages suppressed", label);
      end
      messages++;
    endfunction

    // a core reset loses everything in flight
    function void link_reset();
      for (int port = 0; port < PORTS; port++) begin
        current[port] = -1;
        current_tag[port] = -1;
        suppress[port] = -1;
        suppress_tag[port] = -1;
        budget[port] = 0;
        last_grant[port] = -1000;
        last_transfer[port] = -1000;
        last_ended[port] = 1;
        given[port] = 0;
        received[port] = 0;
        grants[port] = 0;
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_last_grant[queue] = -1000;
      end
      for (int index = 0; index < HISTORY; index++) begin
        notice_valid[index] = 0;
        notice_used[index] = 0;
      end
    endfunction

    // per-cycle inputs, in this order

    function void credits(int now, bit ready, logic [3:0] pulses);
      label = now;
      for (int port = 0; port < PORTS; port++) begin
        if (ready && pulses[port]) begin
          given[port]++;
        end
        if (now < max_label) begin
          given_at[now * PORTS + port] = given[port];
        end
      end
    endfunction

    function void notice(bit valid, int port, int bank);
      int slot;
      slot = label % HISTORY;
      notice_valid[slot] = valid;
      notice_label[slot] = label;
      notice_port[slot] = port;
      notice_bank[slot] = bank;
      notice_used[slot] = 0;
      if (valid) begin
        if (bank == run_bank && run_last == label - 1) begin
          run_length++;
        end else begin
          run_bank = bank;
          run_length = 1;
        end
        run_last = label;
        if (run_length > longest_run[bank]) begin
          longest_run[bank] = run_length;
        end
      end
    endfunction

    // the read's notice is expected exactly NOTICE_TO_TRANSFER cycles before.
    // An older unmatched one of the same port gives the latency for the message,
    // while newer ones belong to later grants.
    int latency_port;

    function bit find_notice(int port, output int bank, output int latency);
      int slot;
      int at;
      latency_port = port;
      at = label - NOTICE_TO_TRANSFER;
      slot = ((at % HISTORY) + HISTORY) % HISTORY;
      bank = -1;
      latency = -1;
      if (at >= 0 && notice_valid[slot] && notice_label[slot] == at && !notice_used[slot]) begin
        if (notice_port[slot] == port) begin
          bank = notice_bank[slot];
          latency = LATENCY;
          notice_used[slot] = 1;
          return 1;
        end
        return 0;
      end
      for (int back = 16; back > NOTICE_TO_TRANSFER; back--) begin
        at = label - back;
        slot = ((at % HISTORY) + HISTORY) % HISTORY;
        if (at >= 0 && notice_valid[slot] && notice_label[slot] == at && !notice_used[slot] && notice_port[slot] == port) begin
          bank = notice_bank[slot];
          latency = back + 1;
          notice_used[slot] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function string describe_notices(int port);
      string text;
      text = "";
      for (int back = 2; back < 16; back++) begin
        int slot;
        slot = (((label - back) % HISTORY) + HISTORY) % HISTORY;
        if (notice_valid[slot] && notice_label[slot] == label - back && notice_port[slot] == port && !notice_used[slot]) begin
          text = {text, $sformatf(" unmatched notice %0d cycles before (bank %0d);", back, notice_bank[slot])};
        end
      end
      return text;
    endfunction

    function string kind_of(bit stomp);
      if (stomp) return "stomp";
      return "cell";
    endfunction

    function string describe_heads(int port);
      string text;
      text = " heads:";
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        if (model.expected[port][candidate].size() > 0) begin
          egress_item item;
          item = model.expected[port][candidate][0];
          text = {text, $sformatf(" %0d:tag %0d %s;", candidate, item.tag,
                                  (!item.stomp && item.payload.start) ? "start" : kind_of(item.stomp))};
        end
      end
      return text;
    endfunction

    function void record_latency(int bank, int latency);
      if (bank < 0 || bank >= BANKS) begin
        return;
      end
      latency_reads[bank]++;
      port_bank_reads[latency_port][bank]++;
      if (latency < latency_min[bank]) latency_min[bank] = latency;
      if (latency > latency_max[bank]) latency_max[bank] = latency;
      if (latency != LATENCY) begin
        error($sformatf("read of bank %0d reached the egress %0d cycles after its grant, not %0d", bank, latency, LATENCY));
      end
    endfunction

    function void transfer(bit valid, int port, bit stomp, logic [511:0] data, logic [55:0] header, logic [8:0] parity);
      int grant;
      int bank;
      int latency;
      bit read;
      int candidate;
      egress_item item;

      if (label >= 9 && label - 9 < max_label) begin
        for (int index = 0; index < PORTS; index++) begin
          grants_at[(label - 9) * PORTS + index] = grants[index];
        end
      end
      if (!valid) begin
        return;
      end

      grant = label - 9;
      if (int'(header[55:25]) == model.trace_tag || (current[port] >= 0 && current_tag[port] == model.trace_tag)) begin
        $display("trace cycle %0d: port %0d transfer stomp %0d header %h, port in candidate %0d", label, port, stomp, header,
                 current[port]);
      end
      transfers++;
      received[port]++;
      grants[port]++;
      if (grant >= 0 && grant < max_label && received[port] > given_at[grant * PORTS + port]) begin
        error($sformatf("port %0d: transfer number %0d, granted in cycle %0d with only %0d credits returned",
                        port, received[port], grant, given_at[grant * PORTS + port]));
      end
      if (grant >= 0 && grant < max_label) begin
        grants_at[grant * PORTS + port] = grants[port];
      end

      read = find_notice(port, bank, latency);
      if (stomp && (data != '0 || header != '0 || parity != '0)) begin
        error($sformatf("port %0d: stomp with nonzero data, header or parity", port));
      end
      if (suppress[port] >= 0) begin
        error($sformatf("port %0d: transfer while its packet (tag %0d) after an uncorrectable read is still open",
                        port, suppress_tag[port]));
        suppress[port] = -1;
      end

      candidate = current[port];
      if (candidate < 0) begin
        candidate = choose(port, stomp, read, data, header, parity);
        if (candidate < 0) begin
          error($sformatf("port %0d: unexpected %s (tag %0d, header %h) at an idle port;%s%s",
                          port, kind_of(stomp), int'(header[55:25]), header, describe_notices(port),
                          describe_heads(port)));
          if (read) record_latency(bank, latency);
          last_transfer[port] = label;
          last_ended[port] = 1;
          return;
        end
        item = model.expected[port][candidate][0];
        if (candidate >= 4) begin
          start_copy(candidate - 4, item.serial);
        end
        if (!stomp) begin
          measure_accept(port, candidate, item);
        end
        current[port] = candidate;
        current_tag[port] = item.tag;
      end

      if (model.expected[port][candidate].size() == 0 || model.expected[port][candidate][0].tag != current_tag[port]) begin
        if (stomp && !read && candidate < 4) begin
          resolve_underrun(port, candidate, grant);
        end else begin
          error($sformatf("port %0d: %s (header %h) in packet tag %0d of candidate %0d, whose next cell has not arrived",
                          port, kind_of(stomp), header, current_tag[port], candidate));
          end_packet(port, candidate);
        end
        last_transfer[port] = label;
        return;
      end

      item = model.expected[port][candidate][0];
      if (!item.stomp && item.payload.poisoned_unsure) begin
        settle_poison(item.payload, stomp && read);
      end
      if (item.stomp) begin
        if (!stomp) begin
          error($sformatf("port %0d: cell (header %h) where packet tag %0d ends with a stomp", port, header, item.tag));
        end
        if (read) begin
          error($sformatf("port %0d: the stomp of packet tag %0d has a grant notice", port, item.tag));
          record_latency(bank, latency);
        end
        void'(model.expected[port][candidate].pop_front());
        stomp_transfers++;
        end_packet(port, candidate);
      end else if (item.payload.poisoned) begin
        if (!stomp) begin
          error($sformatf("port %0d: cell tag %0d number %0d should read back uncorrectable and leave as a stomp",
                          port, item.tag, item.payload.number));
        end
        if (!read) begin
          error($sformatf("port %0d: uncorrectable read of tag %0d has no grant notice %0d cycles before;%s",
                          port, item.tag, NOTICE_TO_TRANSFER, describe_notices(port)));
        end else begin
          record_latency(bank, latency);
          bank_of[item.payload.number] = bank;
        end
        void'(model.expected[port][candidate].pop_front());
        model.uncorrectable_reads++;
        count_corrected(item.payload);
        stomp_transfers++;
        if (item.payload.last) begin
          end_packet(port, candidate);
        end else begin
          suppress[port] = candidate;
          suppress_tag[port] = item.tag;
          current[port] = -1;
          last_ended[port] = 0;
          settle_port(port);
        end
      end else if (stomp && !read && candidate < 4) begin
        resolve_underrun(port, candidate, grant);
      end else begin
        if (stomp) begin
          error($sformatf("port %0d: unexpected stomp in packet tag %0d, expected cell number %0d", port, item.tag,
                          item.payload.number));
        end else if (data != item.payload.data || header != item.payload.header || parity != item.payload.parity) begin
          error($sformatf("port %0d: cell mismatch in packet tag %0d, cell number %0d: header %h expected %h, data %s, parity %h expected %h",
                          port, item.tag, item.payload.number, header, item.payload.header,
                          data == item.payload.data ? "equal" : "differs", parity, item.payload.parity));
        end
        if (!read) begin
          error($sformatf("port %0d: cell tag %0d has no grant notice %0d cycles before;%s", port, item.tag,
                          NOTICE_TO_TRANSFER, describe_notices(port)));
        end else begin
          record_latency(bank, latency);
          bank_of[item.payload.number] = bank;
        end
        count_corrected(item.payload);
        void'(model.expected[port][candidate].pop_front());
        cell_transfers++;
        queue_last_grant[item.queue] = grant;
        if (item.payload.last) begin
          packets_ended++;
          class_bytes[port][candidate] += item.payload.length;
          class_packets[port][candidate]++;
          end_packet(port, candidate);
        end
      end
      last_grant[port] = grant;
      last_transfer[port] = label;
    endfunction

    function void settle_poison(cell_record payload, bit poisoned);
      payload.poisoned = poisoned;
      payload.poisoned_unsure = 0;
      if (poisoned && (unsure_poisoned_first < 0 || payload.arrival < unsure_poisoned_first)) begin
        unsure_poisoned_first = payload.arrival;
      end
      if (!poisoned && payload.arrival > unsure_clean_last) begin
        unsure_clean_last = payload.arrival;
      end
    endfunction

    function void count_corrected(cell_record payload);
      if (payload.corrected) begin
        model.corrected_reads++;
      end
      if (payload.corrected_unsure) begin
        model.corrected_unsure_reads++;
      end
    endfunction

    function void end_packet(int port, int candidate);
      if (candidate >= 4 && current_tag[port] >= 0) begin
        end_copy(candidate - 4, current_tag[port]);
      end
      current[port] = -1;
      current_tag[port] = -1;
      last_ended[port] = 1;
    endfunction

    // an idle port starts the packet at the head of one of its candidates
    function int choose(int port, bit stomp, bit read, logic [511:0] data, logic [55:0] header, logic [8:0] parity);
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        egress_item item;
        if (model.expected[port][candidate].size() == 0) continue;
        item = model.expected[port][candidate][0];
        if (item.stomp || !item.payload.start) continue;
        if (stomp) begin
          if (read && (item.payload.poisoned || item.payload.poisoned_unsure)) return candidate;
        end else if (!item.payload.poisoned && item.payload.data == data && item.payload.header == header) begin
          return candidate;
        end
      end
      return -1;
    endfunction

    // multicast head-of-line order
    function void start_copy(int class_number, int serial);
      while (model.copying[class_number].size() > 0 && model.copying[class_number][0].copies_left == 0) begin
        void'(model.copying[class_number].pop_front());
      end
      if (model.copying[class_number].size() == 0 || model.copying[class_number][0].serial != serial) begin
        string ahead;
        ahead = "";
        foreach (model.copying[class_number][index]) begin
          if (model.copying[class_number][index].serial == serial) break;
          ahead = {ahead, $sformatf(" tag %0d mask %b with %0d copies open;", model.copying[class_number][index].tag,
                                    model.copying[class_number][index].mask, model.copying[class_number][index].copies_left)};
        end
        error($sformatf("multicast class %0d: copy of packet %0d starts before every copy of the packets ahead has ended:%s",
                        class_number, serial, ahead));
      end
    endfunction

    function void end_copy(int class_number, int tag);
      foreach (model.copying[class_number][index]) begin
        if (model.copying[class_number][index].tag == tag) begin
          if (model.copying[class_number][index].copies_left > 0) begin
            model.copying[class_number][index].copies_left--;
          end
          return;
        end
      end
    endfunction

    function void resolve_underrun(int port, int candidate, int grant);
      underrun_event event_record;
      int early;
      event_record = new();
      event_record.port = port;
      event_record.tag = current_tag[port];
      event_record.grant = grant;
      if (grant - last_grant[port] < model.underrun_limit) begin
        error($sformatf("port %0d: underrun stomp in cycle %0d only %0d cycles after the last grant, limit %0d",
                        port, grant, grant - last_grant[port], model.underrun_limit));
      end
      void'(model.underrun_stomp(port, candidate, current_tag[port], grant, early));
      if (early >= 0) begin
        error($sformatf("port %0d: underrun stomp in cycle %0d, but the packet's next cell was appended in cycle %0d",
                        port, grant, early));
      end
      underruns.push_back(event_record);
      stomp_transfers++;
      current[port] = -1;
      current_tag[port] = -1;
      last_ended[port] = 1;
    endfunction

    // accept to grant notice, for a start cell that found its queue empty
    // and its port idle with a credit; the notice cycle counts as the grant
    function void measure_accept(int port, int candidate, egress_item item);
      int arrival;
      int value;
      int credit;
      if (candidate >= 4 || item.payload.poisoned) begin
        return;
      end
      arrival = item.payload.arrival;
      if (queue_last_grant[item.queue] > arrival) return;
      if (last_transfer[port] - 9 > arrival || !last_ended[port]) return;
      if (arrival < 0 || arrival >= max_label) return;
      credit = given_at[arrival * PORTS + port] - grants_at[arrival * PORTS + port];
      if (credit < 1) return;
      value = (label - NOTICE_TO_TRANSFER) - arrival;
      accept_count++;
      if (value < accept_min) accept_min = value;
      if (value > accept_max) accept_max = value;
      if (value > accept_limit) begin
        error($sformatf("port %0d: cell tag %0d accepted in cycle %0d reached an empty queue on an idle port with credit, grant notice after %0d cycles",
                        port, item.tag, arrival, value));
      end
    endfunction

    // suppressed cells of a packet after an uncorrectable read
    function void settle_port(int port);
      int candidate;
      candidate = suppress[port];
      if (candidate < 0) begin
        return;
      end
      while (model.expected[port][candidate].size() > 0 && model.expected[port][candidate][0].tag == suppress_tag[port]) begin
        egress_item item;
        item = model.expected[port][candidate].pop_front();
        if (!item.stomp && item.payload.poisoned_unsure) begin
          error($sformatf("port %0d: suppressed cell number %0d was taken while ECC_INJECT was changing, so its read is unknown",
                          port, item.payload.number));
        end
        if (item.stomp) begin
          if (candidate >= 4) end_copy(candidate - 4, suppress_tag[port]);
          suppress[port] = -1;
              return;
        end
        budget[port]++;
        suppressed_reads++;
        if (item.payload.poisoned) begin
          model.uncorrectable_reads++;
        end
        count_corrected(item.payload);
        if (item.payload.last) begin
          if (candidate >= 4) end_copy(candidate - 4, suppress_tag[port]);
          suppress[port] = -1;
              return;
        end
      end
    endfunction

    function void end_of_cycle();
      int slot;
      int at;
      for (int port = 0; port < PORTS; port++) begin
        settle_port(port);
      end
      at = label - NOTICE_TO_TRANSFER;
      slot = ((at % HISTORY) + HISTORY) % HISTORY;
      if (at >= 0 && notice_valid[slot] && notice_label[slot] == at && !notice_used[slot]) begin
        int port;
        port = notice_port[slot];
        notice_used[slot] = 1;
        if (budget[port] > 0) begin
          budget[port]--;
        end else begin
          error($sformatf("grant notice in cycle %0d (port %0d, bank %0d) has no transfer %0d cycles later",
                          at, port, notice_bank[slot], NOTICE_TO_TRANSFER));
        end
      end
    endfunction

    function int latency_maximum();
      int value;
      value = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (latency_reads[bank] > 0 && latency_max[bank] > value) value = latency_max[bank];
      end
      return value;
    endfunction

    function int latency_spread();
      int low;
      int high;
      low = 1 << 30;
      high = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (latency_reads[bank] > 0) begin
          if (latency_min[bank] < low) low = latency_min[bank];
          if (latency_max[bank] > high) high = latency_max[bank];
        end
      end
      return high - low;
    endfunction

    function int banks_read();
      int total;
      total = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (latency_reads[bank] > 0) total++;
      end
      return total;
    endfunction

  endclass

endpackage
