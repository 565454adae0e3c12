module sbuf_unicast_queue
  import sbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          append,
  input  logic                          append_start,
  input  logic                          append_eop,
  input  logic [POINTER_BITS-1:0]       append_pointer,

  // the append as decided before an underrun stomp in the same cycle. Such a
  // stomp finds both lists empty, so the head and tail fields take the cell
  // early.
  input  logic                          offer,

  // cell grant of the head in turn
  input  logic                          grant,
  input  logic                          grant_next,

  // next-pointer response for list A (bit 0) or B (bit 1)
  input  logic [1:0]                    arrive,
  input  logic [POINTER_BITS-1:0]       arrival_pointer,
  input  logic                          arrival_start,
  input  logic                          arrival_eop,
  input  logic                          arrival_last,

  output logic                          head_valid,
  output logic                          head_pending,
  output logic                          head_start,
  output logic                          head_eop,
  output logic                          head_last,
  output logic [POINTER_BITS-1:0]       head_pointer,
  output logic                          read_turn,

  // the list of the next append holds cells, so the append links into its
  // tail unless that tail is granted in the same cycle
  output logic                          append_list,
  output logic                          link_ready,
  output logic [POINTER_BITS-1:0]       link_pointer,
  output logic [1:0][POINTER_BITS-1:0]  tail_pointer
);

  logic [1:0]                     valid;
  logic [1:0]                     pending;
  logic [1:0]                     start;
  logic [1:0]                     eop;
  logic [1:0]                     last;
  logic [1:0][POINTER_BITS-1:0]   pointer;
  logic [1:0][POINTER_BITS-1:0]   tail;
  logic                           append_turn;

  // the head of a list granted as its tail leaves the list empty for this append
  logic [1:0] granted;
  logic [1:0] appended;
  logic [1:0] empty;
  logic [1:0] linked;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      granted[l] = grant & (read_turn == l[0]);
      appended[l] = append & (append_turn == l[0]);
      empty[l] = ~(valid[l] | pending[l]) | (granted[l] & ~grant_next);
      linked[l] = appended[l] & ~empty[l];
    end
  end

  assign append_list = append_turn;
  assign link_ready = valid[append_turn] | pending[append_turn];
  assign link_pointer = tail[append_turn];
  assign tail_pointer = tail;

  assign head_valid = valid[read_turn];
  assign head_pending = pending[read_turn];
  assign head_start = start[read_turn];
  assign head_eop = eop[read_turn];
  assign head_last = last[read_turn];
  assign head_pointer = pointer[read_turn];

  // heads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (appended[l] && empty[l]) begin
          valid[l] <= 1'b1;
          pending[l] <= 1'b0;
        end else if (granted[l]) begin
          valid[l] <= 1'b0;
          pending[l] <= grant_next;
        end else if (arrive[l]) begin
          valid[l] <= 1'b1;
          pending[l] <= 1'b0;
        end
      end
    end
  end

  // the head fields are free while the head is pending, so an append loads
  // them whenever the head is not kept
  logic [1:0] offered;
  logic [1:0] load_append;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      offered[l] = offer & (append_turn == l[0]);
      load_append[l] = offered[l] & (~(valid[l] | pending[l]) | granted[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (load_append[l]) begin
        pointer[l] <= append_pointer;
        start[l] <= append_start;
        eop[l] <= append_eop;
      end else if (arrive[l]) begin
        pointer[l] <= arrival_pointer;
        start[l] <= arrival_start;
        eop[l] <= arrival_eop;
      end

      if (appended[l] && empty[l]) begin
        last[l] <= 1'b1;
      end else if (arrive[l] && !granted[l]) begin
        last[l] <= arrival_last & ~linked[l];
      end else if (linked[l]) begin
        last[l] <= 1'b0;
      end

      if (offered[l]) begin
        tail[l] <= append_pointer;
      end
    end
  end

  // turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
      append_turn <= 1'b0;
    end else begin
      read_turn <= read_turn ^ grant;
      append_turn <= append_turn ^ append;
    end
  end

  // Assertions are held off until the reset has been low at a clock edge,
  // as in the scheduler. Synthesis removes them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // appends and reads alternate, so a list in turn that is empty leaves the
  // other one empty too, as an underrun stomp needs
  turn_list_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    valid[read_turn] || pending[read_turn] || !(valid[!read_turn] || pending[!read_turn]));

endmodule
