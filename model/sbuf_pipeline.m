const
  BANKS: 2;
  CELLS: 2;
  PORTS: 2;
  CACHE_DEPTH: 1;
  ORDER_DEPTH: 5;
  MAX_PACKETS: 4;
  MAX_MULTICAST_CELLS: 2;
  MULTICAST: PORTS;
  STALL_LIMIT: 6;

type
  bank_t: scalarset(BANKS);
  index_t: scalarset(CELLS);
  position_t: 0..CELLS-1;
  port_t: 0..PORTS-1;
  queue_t: 0..PORTS;
  list_t: 0..1;
  copies_t: 0..PORTS;
  mask_code_t: 2..3;
  packets_t: 0..MAX_PACKETS;
  mask_t: array [port_t] of boolean;

  pointer_t: record
    bank: bank_t;
    index: index_t;
  end;

  entry_t: record
    next: pointer_t;
    eop: boolean;
    mask: mask_t;
  end;

  token_t: record
    queue: queue_t;
    sop: boolean;
    eop: boolean;
  end;

  head_state_t: enum { EMPTY, VALID, PENDING };

  head_t: record
    state: head_state_t;
    cell: pointer_t;
    eop: boolean;
    mask: mask_t;
  end;

  list_rec_t: record
    head: head_t;
    tail_valid: boolean;
    tail: pointer_t;
  end;

  framing_t: enum { CLOSED, OPEN, DISCARDING };

  unicast_t: record
    lists: array [list_t] of list_rec_t;
    append_list: list_t;
    read_list: list_t;
    framing: framing_t;
  end;

  multicast_t: record
    lists: array [list_t] of list_rec_t;
    tail_packet: array [list_t] of packets_t;
    held: array [list_t] of head_t;
    copy_tail_valid: array [list_t] of boolean;
    copy_tail: array [list_t] of pointer_t;
    copying: boolean;
    copy_mask: mask_t;
    started: mask_t;
    packets: packets_t;
    append_list: list_t;
    read_list: list_t;
    framing: framing_t;
    open_mask: mask_t;
    open_cells: 0..MAX_MULTICAST_CELLS;
  end;

  cursor_t: record
    active: boolean;
    done: boolean;
    heads: array [list_t] of head_t;
    read_list: list_t;
  end;

  port_state_t: enum { IDLE, IN_UNICAST, IN_MULTICAST };

  write_t: record
    valid: boolean;
    cell: pointer_t;
    copies: copies_t;
    token: token_t;
  end;

  link_t: record
    valid: boolean;
    target: pointer_t;
    entry: entry_t;
  end;

  read_t: record
    valid: boolean;
    stomp: boolean;
    port: port_t;
    queue: queue_t;
    cell: pointer_t;
    next: boolean;
    list: list_t;
  end;

  next_return_t: record
    valid: boolean;
    entry: entry_t;
    queue: queue_t;
    list: list_t;
    port: port_t;
  end;

  pop_return_t: record
    valid: boolean;
    found: boolean;
    index: index_t;
  end;

  bank_rec_t: record
    data: array [index_t] of token_t;
    entries: array [index_t] of entry_t;
    copies: array [index_t] of copies_t;
    free_count: 0..CELLS;
    free_list: array [position_t] of index_t;
  end;

  owner_t: enum { FREE, CACHED, STORED, READING, UNUSED };

  ghost_cell_t: record
    owner: owner_t;
    queue: queue_t;
    written: boolean;
    linked: boolean;
    copies: copies_t;
    grants: copies_t;
  end;

  order_entry_t: record
    cell: pointer_t;
    token: token_t;
    pending: mask_t;
  end;

  order_t: record
    count: 0..ORDER_DEPTH;
    slot: array [0..ORDER_DEPTH-1] of order_entry_t;
  end;

  -- one cycle's choices
  arrival_kind_t: enum { NONE, START, SINGLE, MIDDLE, FINISH, FINISH_BAD };
  action_t: enum { NO_GRANT, UNICAST_GRANT, MULTICAST_GRANT, UNDERRUN };
  arrival_t: 0..17;
  choice_t: 0..3*PORTS;

var
  banks: array [bank_t] of bank_rec_t;

  -- the append (A = P+1) and the grant (G) load the row launch registers,
  -- which hold in A+1 and G+1 as specified, and the banks act on them
  -- directly. Cell write and link write take effect in A+1 and cell read,
  -- count and next-pointer read in G+1, one cycle early for all alike, which
  -- keeps every difference between them.
  -- the westbound returns take one cycle, so a next pointer is usable in G+2
  -- (G+6 in the slice) and a popped index is cached in P+3 (P+6). The banks
  -- never look at that path, so this only removes cycles in which a head or
  -- the allocator waits and brings a freed index back sooner, the harder case
  -- for reuse. Both lists of a queue can still be pending at once.
  write_new: write_t;
  write_launch: write_t;
  link_new: link_t;
  link_launch: link_t;
  read_new: read_t;
  read_launch: read_t;
  next_return: next_return_t;
  pop_launch: array [bank_t] of boolean;
  pop_capture: array [bank_t] of boolean;
  pop_return: array [bank_t] of pop_return_t;

  cache: array [bank_t] of record
    count: 0..CACHE_DEPTH;
    slot: array [0..CACHE_DEPTH-1] of index_t;
    in_flight: 0..CACHE_DEPTH;
  end;

  unicast: array [port_t] of unicast_t;
  multicast: multicast_t;
  cursors: array [port_t] of cursor_t;
  port_state: array [port_t] of port_state_t;

  -- ghost state for the checks
  ghost: array [bank_t] of array [index_t] of ghost_cell_t;
  order: array [queue_t] of order_t;
  egress_in_packet: array [port_t] of boolean;
  egress_queue: array [port_t] of queue_t;
  draining: boolean;
  tail_granted: array [list_t] of boolean;
  copy_started: boolean;
  stalled: 0..STALL_LIMIT;

-- shared functions

function same(a: pointer_t; b: pointer_t): boolean;
begin
  return a.bank = b.bank & a.index = b.index;
end;

function any_bit(m: mask_t): boolean;
begin
  return exists p: port_t do m[p] end;
end;

function bit_count(m: mask_t): copies_t;
var n: copies_t;
begin
  n := 0;
  for p: port_t do
    if m[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function mask_of(code: mask_code_t): mask_t;
var m: mask_t;
    rest: 0..3;
begin
  rest := code;
  for p: port_t do
    m[p] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return m;
end;

function one_hot(port: port_t): mask_t;
var m: mask_t;
begin
  for p: port_t do
    m[p] := p = port;
  end;
  return m;
end;

function zero_mask(): mask_t;
var m: mask_t;
begin
  for p: port_t do
    m[p] := false;
  end;
  return m;
end;

function empty_head(): head_t;
var h: head_t;
begin
  undefine h;
  h.state := EMPTY;
  return h;
end;

function pending_head(): head_t;
var h: head_t;
begin
  undefine h;
  h.state := PENDING;
  return h;
end;

function head_from(e: entry_t): head_t;
var h: head_t;
begin
  h.state := VALID;
  h.cell := e.next;
  h.eop := e.eop;
  h.mask := e.mask;
  return h;
end;

function is_start(h: head_t): boolean;
begin
  return any_bit(h.mask);
end;

function in_use(): 0..BANKS*CELLS;
var n: 0..BANKS*CELLS;
begin
  n := 0;
  for b: bank_t do
    for i: index_t do
      if ghost[b][i].owner = STORED | ghost[b][i].owner = READING then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- grants

procedure grant_read(c: pointer_t; p: port_t; next: boolean; q: queue_t; l: list_t);
begin
  assert !read_new.valid "two grants in one cycle";
  read_new.valid := true;
  read_new.stomp := false;
  read_new.port := p;
  read_new.queue := q;
  read_new.cell := c;
  read_new.next := next;
  if next then
    read_new.list := l;
  end;

  alias g: ghost[c.bank][c.index] do
    assert g.owner = STORED | g.owner = READING "grant of a cell that is not stored";
    assert g.grants < g.copies "grant beyond the cell's copies";
    g.owner := READING;
    g.grants := g.grants + 1;
  end;
end;

procedure grant_stomp(p: port_t; q: queue_t);
begin
  assert !read_new.valid "two grants in one cycle";
  read_new.valid := true;
  read_new.stomp := true;
  read_new.port := p;
  read_new.queue := q;
end;

procedure unicast_grant(p: port_t);
var l: list_t;
    next: boolean;
begin
  l := unicast[p].read_list;
  alias list: unicast[p].lists[l] do
    assert list.head.state = VALID "grant of a list without a head";
    next := !same(list.head.cell, list.tail);
    grant_read(list.head.cell, p, next, p, l);
    if list.head.eop then
      port_state[p] := IDLE;
    else
      port_state[p] := IN_UNICAST;
    end;
    if next then
      list.head := pending_head();
    else
      list.head := empty_head();
      list.tail_valid := false;
      undefine list.tail;
      if p = 0 then
        tail_granted[l] := true;
      end;
    end;
  end;
  unicast[p].read_list := 1 - l;
end;

procedure cursor_grant(p: port_t);
var l: list_t;
    next: boolean;
begin
  l := cursors[p].read_list;
  alias h: cursors[p].heads[l] do
    assert h.state = VALID "cursor grant without a head";
    next := !(multicast.copy_tail_valid[l] & same(h.cell, multicast.copy_tail[l]));
    grant_read(h.cell, p, next, MULTICAST, l);
    if h.eop then
      cursors[p].done := true;
      port_state[p] := IDLE;
    else
      port_state[p] := IN_MULTICAST;
    end;
    if next then
      h := pending_head();
    else
      h := empty_head();
    end;
  end;
  cursors[p].read_list := 1 - l;
end;

function multicast_complete(): boolean;
begin
  return multicast.packets >= 2 | (multicast.packets = 1 & multicast.framing = CLOSED);
end;

function multicast_ready(p: port_t): boolean;
begin
  return multicast_complete()
       & !multicast.started[p]
       & multicast.lists[multicast.read_list].head.state = VALID
       & multicast.lists[multicast.read_list].head.mask[p];
end;

procedure start_copy(p: port_t);
begin
  if !multicast.copying then
    copy_started := true;
    multicast.copying := true;
    multicast.copy_mask := multicast.lists[multicast.read_list].head.mask;
    for l: list_t do
      multicast.copy_tail_valid[l] := multicast.lists[l].tail_valid;
      if multicast.lists[l].tail_valid then
        multicast.copy_tail[l] := multicast.lists[l].tail;
      else
        undefine multicast.copy_tail[l];
      end;
    end;
  end;
  multicast.started[p] := true;
  cursors[p].active := true;
  cursors[p].done := false;
  for l: list_t do
    cursors[p].heads[l] := multicast.lists[l].head;
  end;
  cursors[p].read_list := multicast.read_list;
  cursor_grant(p);
end;

function copy_done(): boolean;
begin
  return multicast.copying
       & forall p: port_t do
           !multicast.copy_mask[p]
           | (cursors[p].active & cursors[p].done
              & forall l: list_t do cursors[p].heads[l].state != PENDING end)
         end;
end;

-- heads move to the next packet
procedure finish_copy();
var first: port_t;
    found: boolean;
begin
  found := false;
  for p: port_t do
    if multicast.copy_mask[p] & !found then
      first := p;
      found := true;
    end;
  end;
  assert found "copy without ports";
  for p: port_t do
    if multicast.copy_mask[p] then
      assert cursors[p].read_list = cursors[first].read_list "cursors end on different lists";
      for l: list_t do
        assert cursors[p].heads[l].state = cursors[first].heads[l].state "cursors end with different heads";
        if cursors[p].heads[l].state = VALID then
          assert same(cursors[p].heads[l].cell, cursors[first].heads[l].cell) "cursors end with different heads";
        end;
      end;
    end;
  end;

  for l: list_t do
    alias list: multicast.lists[l] do
      if multicast.held[l].state = VALID then
        list.head := multicast.held[l];
      elsif !list.tail_valid | multicast.tail_packet[l] = 0 then
        cover list.tail_valid & ghost[list.tail.bank][list.tail.index].owner != STORED
          "list emptied at the end of a copy, its tail already freed";
        list.head := empty_head();
        list.tail_valid := false;
        undefine list.tail;
      else
        assert cursors[first].heads[l].state = VALID "next packet's head lost";
        cover l = cursors[first].read_list & is_start(cursors[first].heads[l])
          "queued packet's start and mask reach the head through a next-cell entry";
        list.head := cursors[first].heads[l];
      end;
      if list.tail_valid then
        multicast.tail_packet[l] := multicast.tail_packet[l] - 1;
      else
        multicast.tail_packet[l] := 0;
      end;
    end;
    multicast.held[l] := empty_head();
    multicast.copy_tail_valid[l] := false;
    undefine multicast.copy_tail[l];
  end;
  multicast.read_list := cursors[first].read_list;
  multicast.packets := multicast.packets - 1;
  multicast.copying := false;
  multicast.copy_mask := zero_mask();
  multicast.started := zero_mask();
  for p: port_t do
    cursors[p].active := false;
    cursors[p].done := false;
    for l: list_t do
      cursors[p].heads[l] := empty_head();
    end;
    undefine cursors[p].read_list;
  end;
end;

-- port actions

function reads(p: port_t; a: action_t): boolean;
begin
  switch a
  case UNICAST_GRANT:
    return unicast[p].lists[unicast[p].read_list].head.state = VALID
         & (port_state[p] = IDLE | !is_start(unicast[p].lists[unicast[p].read_list].head));
  case MULTICAST_GRANT:
    return port_state[p] = IDLE
         | (cursors[p].heads[cursors[p].read_list].state = VALID & !is_start(cursors[p].heads[cursors[p].read_list]));
  else
    return false;
  end;
end;

function read_bank(p: port_t; a: action_t): bank_t;
begin
  if a = UNICAST_GRANT then
    return unicast[p].lists[unicast[p].read_list].head.cell.bank;
  elsif port_state[p] = IDLE then
    return multicast.lists[multicast.read_list].head.cell.bank;
  else
    return cursors[p].heads[cursors[p].read_list].cell.bank;
  end;
end;

function can_act(p: port_t; a: action_t): boolean;
begin
  switch a
  case UNICAST_GRANT:
    if port_state[p] = IDLE then
      return unicast[p].lists[unicast[p].read_list].head.state = VALID;
    elsif port_state[p] = IN_UNICAST then
      return unicast[p].lists[unicast[p].read_list].head.state = VALID
           | (unicast[p].lists[unicast[p].read_list].head.state = EMPTY & unicast[p].framing != OPEN);
    else
      return false;
    end;
  case MULTICAST_GRANT:
    if port_state[p] = IDLE then
      return multicast_ready(p);
    elsif port_state[p] = IN_MULTICAST then
      return cursors[p].heads[cursors[p].read_list].state != PENDING;
    else
      return false;
    end;
  case UNDERRUN:
    return port_state[p] = IN_UNICAST & unicast[p].lists[unicast[p].read_list].head.state = EMPTY
         & unicast[p].framing = OPEN;
  else
    return false;
  end;
end;

procedure act(p: port_t; a: action_t);
begin
  switch a
  case UNICAST_GRANT:
    if port_state[p] = IDLE then
      assert is_start(unicast[p].lists[unicast[p].read_list].head) "idle port finds a cell that is not a start";
      unicast_grant(p);
    elsif unicast[p].lists[unicast[p].read_list].head.state = VALID & !is_start(unicast[p].lists[unicast[p].read_list].head) then
      unicast_grant(p);
    else
      -- next cell is a start, or the packet was closed without its end
      assert unicast[p].framing != DISCARDING "port in a discarded packet";
      cover unicast[p].lists[unicast[p].read_list].head.state = VALID
        "stomp transfer, the truncated packet is followed by the next start";
      cover unicast[p].lists[unicast[p].read_list].head.state = EMPTY
        "stomp transfer, the truncated packet has no next cell";
      grant_stomp(p, p);
      port_state[p] := IDLE;
    end;
  case MULTICAST_GRANT:
    if port_state[p] = IDLE then
      start_copy(p);
    elsif cursors[p].heads[cursors[p].read_list].state = VALID & !is_start(cursors[p].heads[cursors[p].read_list]) then
      cursor_grant(p);
    else
      cover cursors[p].heads[cursors[p].read_list].state = VALID
        "multicast stomp transfer, the truncated packet is followed by the next start";
      grant_stomp(p, MULTICAST);
      cursors[p].done := true;
      port_state[p] := IDLE;
    end;
  case UNDERRUN:
    grant_stomp(p, p);
    unicast[p].framing := DISCARDING;
    port_state[p] := IDLE;
  end;
end;

-- ingress

procedure order_push(q: queue_t; c: pointer_t; token: token_t; pending: mask_t);
begin
  assert order[q].count < ORDER_DEPTH "order record overflow";
  alias o: order[q].slot[order[q].count] do
    o.cell := c;
    o.token := token;
    o.pending := pending;
  end;
  order[q].count := order[q].count + 1;
end;

procedure allocate(b: bank_t; var c: pointer_t);
begin
  assert cache[b].count > 0 "allocation from an empty cache";
  c.bank := b;
  c.index := cache[b].slot[0];
  cache[b].count := cache[b].count - 1;
  for i: 0..CACHE_DEPTH-1 do
    if i < cache[b].count then
      cache[b].slot[i] := cache[b].slot[i + 1];
    else
      undefine cache[b].slot[i];
    end;
  end;
end;

procedure store_cell(q: queue_t; c: pointer_t; sop: boolean; eop: boolean; copies: copies_t; pending: mask_t);
var token: token_t;
begin
  alias g: ghost[c.bank][c.index] do
    assert g.owner = CACHED "allocated cell is not in the cache";
    g.owner := STORED;
    g.queue := q;
    g.written := false;
    g.linked := false;
    g.copies := copies;
    g.grants := 0;
  end;
  token.queue := q;
  token.sop := sop;
  token.eop := eop;
  order_push(q, c, token, pending);

  write_new.valid := true;
  write_new.cell := c;
  write_new.copies := copies;
  write_new.token := token;
end;

procedure append_link(tail: pointer_t; e: entry_t);
begin
  link_new.valid := true;
  link_new.target := tail;
  link_new.entry := e;
end;

procedure unicast_append(q: port_t; b: bank_t; sop: boolean; eop: boolean);
var c: pointer_t;
    e: entry_t;
    l: list_t;
begin
  allocate(b, c);
  store_cell(q, c, sop, eop, 1, one_hot(q));

  e.next := c;
  e.eop := eop;
  if sop then
    e.mask := one_hot(q);
  else
    e.mask := zero_mask();
  end;

  -- a tail granted earlier in this cycle has already emptied the list
  l := unicast[q].append_list;
  alias list: unicast[q].lists[l] do
    cover q = 0 & tail_granted[l] "tail granted in the cycle of an append to its list";
    if !list.tail_valid then
      list.head := head_from(e);
    else
      append_link(list.tail, e);
    end;
    list.tail_valid := true;
    list.tail := c;
  end;
  unicast[q].append_list := 1 - l;
end;

procedure multicast_append(b: bank_t; sop: boolean; eop: boolean);
var c: pointer_t;
    e: entry_t;
    l: list_t;
begin
  allocate(b, c);
  store_cell(MULTICAST, c, sop, eop, bit_count(multicast.open_mask), multicast.open_mask);

  e.next := c;
  e.eop := eop;
  if sop then
    e.mask := multicast.open_mask;
  else
    e.mask := zero_mask();
  end;

  -- a copy started earlier in this cycle already counts as being copied
  l := multicast.append_list;
  alias list: multicast.lists[l] do
    cover copy_started & list.tail_valid & multicast.tail_packet[l] = 0
      "first copy starts in the cycle of an append to a list with its tail in the packet";
    if !list.tail_valid | (multicast.copying & multicast.tail_packet[l] = 0) then
      if multicast.copying then
        cover list.tail_valid "append held, its list's tail is in the packet being copied";
        assert multicast.held[l].state = EMPTY "second held cell";
        multicast.held[l] := head_from(e);
      else
        list.head := head_from(e);
      end;
    else
      append_link(list.tail, e);
    end;
    list.tail_valid := true;
    list.tail := c;
  end;
  multicast.tail_packet[l] := multicast.packets - 1;
  multicast.append_list := 1 - l;
end;

function allocates(k: arrival_kind_t): boolean;
begin
  return k = START | k = SINGLE | k = MIDDLE | k = FINISH;
end;

-- a cell that framing drops at once changes nothing and is left out
function arrival_ok(q: queue_t; k: arrival_kind_t; code: mask_code_t): boolean;
begin
  if k = NONE then
    -- while draining, an open multicast packet must get its end
    return !(draining & multicast.framing = OPEN);
  end;
  if draining & (k = START | k = SINGLE | k = MIDDLE) then
    return false;
  end;

  if q = MULTICAST then
    switch k
    case START, SINGLE:
      return multicast.packets < MAX_PACKETS;
    case MIDDLE:
      return multicast.framing = OPEN & multicast.open_cells < MAX_MULTICAST_CELLS - 1;
    else
      return multicast.framing = OPEN;
    end;
  elsif q = 0 then
    switch k
    case START, SINGLE:
      return true;
    else
      return unicast[q].framing = OPEN;
    end;
  else
    -- port 1's own queue carries one-cell packets only
    return k = SINGLE;
  end;
end;

-- end cell with a wrong length
procedure arrive_bad_end(q: queue_t);
begin
  if q = MULTICAST then
    multicast.framing := CLOSED;
    multicast.open_cells := 0;
    undefine multicast.open_mask;
  elsif unicast[q].framing = OPEN then
    unicast[q].framing := CLOSED;
  end;
end;

-- framing and append
procedure arrive(q: queue_t; k: arrival_kind_t; b: bank_t; code: mask_code_t);
begin
  if q = MULTICAST then
    switch k
    case START:
      multicast.framing := OPEN;
      multicast.open_mask := mask_of(code);
      multicast.open_cells := 1;
      multicast.packets := multicast.packets + 1;
      multicast_append(b, true, false);
    case SINGLE:
      multicast.framing := CLOSED;
      multicast.open_mask := mask_of(code);
      multicast.open_cells := 0;
      multicast.packets := multicast.packets + 1;
      multicast_append(b, true, true);
      undefine multicast.open_mask;
    case MIDDLE:
      multicast.open_cells := multicast.open_cells + 1;
      multicast_append(b, false, false);
    case FINISH:
      multicast.framing := CLOSED;
      multicast.open_cells := 0;
      multicast_append(b, false, true);
      undefine multicast.open_mask;
    end;
  elsif k = START | k = SINGLE then
    unicast_append(q, b, true, k = SINGLE);
    if k = SINGLE then
      unicast[q].framing := CLOSED;
    else
      unicast[q].framing := OPEN;
    end;
  elsif unicast[q].framing != OPEN then
    -- an underrun stomp decided in this cycle has already dropped the cell
    cover true "cell dropped by an underrun stomp of the same cycle";
  else
    switch k
    case MIDDLE:
      unicast_append(q, b, false, false);
    case FINISH:
      unicast_append(q, b, false, true);
      unicast[q].framing := CLOSED;
    end;
  end;
end;

-- egress checks in grant order

function next_for(p: port_t; q: queue_t): 0..ORDER_DEPTH;
begin
  for i: 0..ORDER_DEPTH-1 do
    if i < order[q].count then
      if order[q].slot[i].pending[p] then
        return i;
      end;
    end;
  end;
  return ORDER_DEPTH;
end;

procedure egress_stomp(p: port_t; q: queue_t);
var k: 0..ORDER_DEPTH;
begin
  k := next_for(p, q);
  assert egress_in_packet[p] "stomp outside a packet";
  assert egress_queue[p] = q "stomp from another queue";
  if k < ORDER_DEPTH then
    assert order[q].slot[k].token.sop "stomp ahead of a cell of the packet";
  end;
  egress_in_packet[p] := false;
  undefine egress_queue[p];
end;

procedure egress_cell(p: port_t; q: queue_t; c: pointer_t; token: token_t);
var k: 0..ORDER_DEPTH;
begin
  k := next_for(p, q);
  assert k < ORDER_DEPTH "cell that was never appended for this port";
  alias o: order[q].slot[k] do
    assert same(o.cell, c) "cell out of append order";
    assert o.token = token "read returned other data";
    if egress_in_packet[p] then
      assert !token.sop "start cell inside a packet";
      assert egress_queue[p] = q "packets interleaved";
    else
      assert token.sop "packet without its start cell";
    end;
    egress_in_packet[p] := !token.eop;
    if token.eop then
      undefine egress_queue[p];
    else
      egress_queue[p] := q;
    end;
    o.pending[p] := false;
  end;

  while order[q].count > 0 & !any_bit(order[q].slot[0].pending) do
    for i: 0..ORDER_DEPTH-1 do
      if i + 1 < order[q].count then
        order[q].slot[i] := order[q].slot[i + 1];
      else
        undefine order[q].slot[i];
      end;
    end;
    order[q].count := order[q].count - 1;
  end;
end;

-- westbound returns

procedure capture_returns();
begin
  if next_return.valid then
    alias r: next_return do
      if r.queue = MULTICAST then
        assert cursors[r.port].active "next pointer for an idle cursor";
        assert cursors[r.port].heads[r.list].state = PENDING "unexpected next pointer";
        cursors[r.port].heads[r.list] := head_from(r.entry);
      else
        assert unicast[r.queue].lists[r.list].head.state = PENDING "unexpected next pointer";
        unicast[r.queue].lists[r.list].head := head_from(r.entry);
      end;
    end;
  end;
  undefine next_return;
  next_return.valid := false;

  for b: bank_t do
    if pop_return[b].valid then
      assert cache[b].in_flight > 0 "free index without a pop";
      cache[b].in_flight := cache[b].in_flight - 1;
      if pop_return[b].found then
        cache[b].slot[cache[b].count] := pop_return[b].index;
        cache[b].count := cache[b].count + 1;
      end;
    end;
    undefine pop_return[b];
    pop_return[b].valid := false;
  end;
end;

-- bank work, done at the end of the cycle

procedure bank_cycle();
var free_push: array [bank_t] of boolean;
    pushed: array [bank_t] of index_t;
begin
  for b: bank_t do
    free_push[b] := false;
    undefine pushed[b];
  end;

  assert !(write_launch.valid & read_launch.valid & !read_launch.stomp
           & write_launch.cell.bank = read_launch.cell.bank)
    "cell write and cell read to one bank in one cycle";

  -- pops read the free list as it was at the start of the cycle
  for b: bank_t do
    if pop_capture[b] then
      pop_return[b].valid := true;
      if banks[b].free_count > 0 then
        pop_return[b].found := true;
        pop_return[b].index := banks[b].free_list[0];
        assert ghost[b][banks[b].free_list[0]].owner = FREE "free list holds a used cell";
        ghost[b][banks[b].free_list[0]].owner := CACHED;
        banks[b].free_count := banks[b].free_count - 1;
        for k: position_t do
          if k < banks[b].free_count then
            banks[b].free_list[k] := banks[b].free_list[k + 1];
          else
            undefine banks[b].free_list[k];
          end;
        end;
      else
        pop_return[b].found := false;
      end;
    end;
  end;

  -- cell read and next-pointer read, which sees the entry before this cycle's link write
  if read_launch.valid then
    alias r: read_launch do
      if r.stomp then
        egress_stomp(r.port, r.queue);
      else
        alias g: ghost[r.cell.bank][r.cell.index] do
          assert g.owner = READING "read of a cell that was not granted";
          assert g.written "read before write";
          assert banks[r.cell.bank].copies[r.cell.index] > 0 "read of a freed cell";
          egress_cell(r.port, r.queue, r.cell, banks[r.cell.bank].data[r.cell.index]);

          if r.next then
            assert g.linked "next-pointer read of an entry never linked";
            assert !(link_launch.valid & same(link_launch.target, r.cell))
              "next-pointer read in the cycle of the entry's link write";
            next_return.valid := true;
            next_return.entry := banks[r.cell.bank].entries[r.cell.index];
            next_return.queue := r.queue;
            next_return.list := r.list;
            next_return.port := r.port;
          end;

          banks[r.cell.bank].copies[r.cell.index] := banks[r.cell.bank].copies[r.cell.index] - 1;
          if banks[r.cell.bank].copies[r.cell.index] = 0 then
            assert g.grants = g.copies "cell freed before its last copy";
            assert !(read_new.valid & !read_new.stomp & same(read_new.cell, r.cell))
              "cell freed with a read in flight";
            undefine g;
            g.owner := FREE;
            free_push[r.cell.bank] := true;
            pushed[r.cell.bank] := r.cell.index;
            undefine banks[r.cell.bank].entries[r.cell.index];
            undefine banks[r.cell.bank].data[r.cell.index];
          end;
        end;
      end;
    end;
  end;

  if write_launch.valid then
    alias w: write_launch do
      alias g: ghost[w.cell.bank][w.cell.index] do
        assert g.owner = STORED | g.owner = READING "write of a cell that is not allocated";
        assert !g.written "second write of a cell";
        g.written := true;
      end;
      banks[w.cell.bank].data[w.cell.index] := w.token;
      banks[w.cell.bank].copies[w.cell.index] := w.copies;
    end;
  end;

  if link_launch.valid then
    alias n: link_launch do
      cover read_new.valid & !read_new.stomp & read_new.next & same(read_new.cell, n.target)
        "next-pointer read one cycle after the link write of its entry";
      alias g: ghost[n.target.bank][n.target.index] do
        assert g.owner = STORED | g.owner = READING "link into a cell that is not stored";
        assert g.written "link into a cell before its write";
        assert !g.linked "second link into a cell";
        assert banks[n.target.bank].copies[n.target.index] = g.copies "link into a cell already read";
        assert ghost[n.entry.next.bank][n.entry.next.index].queue = g.queue "link into another queue";
        g.linked := true;
      end;
      banks[n.target.bank].entries[n.target.index] := n.entry;
    end;
  end;

  for b: bank_t do
    if free_push[b] then
      banks[b].free_list[banks[b].free_count] := pushed[b];
      banks[b].free_count := banks[b].free_count + 1;
    end;
  end;
end;

-- one clock cycle

-- an empty queue behaves the same whichever list comes next, so the model
-- starts it on list A again, which only merges states that mirror each other
procedure normalize();
begin
  for u: port_t do
    if port_state[u] != IN_UNICAST
       & forall l: list_t do
           unicast[u].lists[l].head.state = EMPTY & !unicast[u].lists[l].tail_valid
         end then
      assert unicast[u].append_list = unicast[u].read_list "empty queue with lists out of step";
      unicast[u].append_list := 0;
      unicast[u].read_list := 0;
    end;
  end;
  if multicast.packets = 0 & !multicast.copying then
    assert multicast.append_list = multicast.read_list "empty queue with lists out of step";
    multicast.append_list := 0;
    multicast.read_list := 0;
  end;
end;

procedure cycle_start(p: port_t; a: action_t);
begin
  capture_returns();

  -- scheduler
  if a != NO_GRANT then
    act(p, a);
  end;
end;

procedure cycle_end();
begin
  -- banks, at the end of the cycle
  bank_cycle();

  -- a pop of an empty free list only returns fl_valid low, so the model
  -- leaves those pops out
  for r: bank_t do
    pop_capture[r] := pop_launch[r];
    pop_launch[r] := false;
    if cache[r].count + cache[r].in_flight < CACHE_DEPTH
       & banks[r].free_count > (pop_capture[r] ? 1 : 0) then
      pop_launch[r] := true;
      cache[r].in_flight := cache[r].in_flight + 1;
    end;
  end;

  if copy_done() then
    finish_copy();
  end;

  -- pipeline registers
  write_launch := write_new;
  link_launch := link_new;
  read_launch := read_new;
  undefine write_new;
  write_new.valid := false;
  undefine link_new;
  link_new.valid := false;
  undefine read_new;
  read_new.valid := false;

  normalize();
  for l: list_t do
    tail_granted[l] := false;
  end;
  copy_started := false;
end;

function idle_pipeline(): boolean;
begin
  return !write_launch.valid & !link_launch.valid & !read_launch.valid
       & !next_return.valid;
end;

-- start

startstate "reset"
var spare: boolean;
begin
  undefine banks;
  undefine cache;
  undefine unicast;
  undefine multicast;
  undefine cursors;
  undefine ghost;
  undefine order;
  undefine egress_queue;
  undefine write_new;
  undefine write_launch;
  undefine link_new;
  undefine link_launch;
  undefine read_new;
  undefine read_launch;
  undefine next_return;
  undefine pop_return;

  write_new.valid := false;
  write_launch.valid := false;
  link_new.valid := false;
  link_launch.valid := false;
  read_new.valid := false;
  read_launch.valid := false;
  next_return.valid := false;

  -- one cell is kept out of the free list, so three cells circulate
  spare := true;
  for b: bank_t do
    banks[b].free_count := 0;
    for i: index_t do
      banks[b].copies[i] := 0;
      if spare then
        ghost[b][i].owner := UNUSED;
        spare := false;
      else
        banks[b].free_list[banks[b].free_count] := i;
        banks[b].free_count := banks[b].free_count + 1;
        ghost[b][i].owner := FREE;
      end;
    end;
    cache[b].count := 0;
    cache[b].in_flight := 0;
    pop_launch[b] := false;
    pop_capture[b] := false;
    pop_return[b].valid := false;
  end;

  for u: port_t do
    for l: list_t do
      unicast[u].lists[l].head := empty_head();
      unicast[u].lists[l].tail_valid := false;
    end;
    unicast[u].append_list := 0;
    unicast[u].read_list := 0;
    unicast[u].framing := CLOSED;
  end;

  for l: list_t do
    multicast.lists[l].head := empty_head();
    multicast.lists[l].tail_valid := false;
    multicast.tail_packet[l] := 0;
    multicast.held[l] := empty_head();
    multicast.copy_tail_valid[l] := false;
  end;
  multicast.copying := false;
  multicast.copy_mask := zero_mask();
  multicast.started := zero_mask();
  multicast.packets := 0;
  multicast.append_list := 0;
  multicast.read_list := 0;
  multicast.framing := CLOSED;
  multicast.open_cells := 0;

  for u: port_t do
    cursors[u].active := false;
    cursors[u].done := false;
    for l: list_t do
      cursors[u].heads[l] := empty_head();
    end;
    port_state[u] := IDLE;
    egress_in_packet[u] := false;
  end;

  for u: queue_t do
    order[u].count := 0;
  end;
  draining := false;
  stalled := 0;
  for l: list_t do
    tail_granted[l] := false;
  end;
  copy_started := false;
end;

-- one cell and one grant or stomp a cycle

function drained(): boolean;
begin
  return in_use() = 0 & idle_pipeline() & multicast.framing != OPEN;
end;

function some_port_can_act(): boolean;
begin
  return exists u: port_t do
           can_act(u, UNICAST_GRANT) | can_act(u, MULTICAST_GRANT) | can_act(u, UNDERRUN)
         end;
end;

function action_ok(p: port_t; a: action_t): boolean;
begin
  if a = NO_GRANT then
    return !(draining & some_port_can_act());
  end;
  return can_act(p, a);
end;

procedure account(busy: boolean);
begin
  if draining then
    if busy | drained() then
      stalled := 0;
    else
      assert stalled < STALL_LIMIT "deadlock: nothing moves and the buffer does not drain";
      stalled := stalled + 1;
    end;
  end;
end;

-- ingress choices, five kinds for each unicast queue, the multicast cells with
-- each mask, and no cell
function arrival_queue(i: arrival_t): queue_t;
begin
  if i < 5 then
    return 0;
  elsif i < 10 then
    return 1;
  else
    return MULTICAST;
  end;
end;

function arrival_kind(i: arrival_t): arrival_kind_t;
begin
  if i < 10 then
    switch i % 5
    case 0: return START;
    case 1: return SINGLE;
    case 2: return MIDDLE;
    case 3: return FINISH;
    else return FINISH_BAD;
    end;
  end;
  switch i
  case 10, 11: return START;
  case 12, 13: return SINGLE;
  case 14: return MIDDLE;
  case 15: return FINISH;
  case 16: return FINISH_BAD;
  else return NONE;
  end;
end;

function arrival_code(i: arrival_t): mask_code_t;
begin
  if i = 10 | i = 12 then
    return 2;
  end;
  return 3;
end;

function choice_port(c: choice_t): port_t;
begin
  if c = 0 then
    return 0;
  end;
  return (c - 1) / 3;
end;

function choice_action(c: choice_t): action_t;
begin
  if c = 0 then
    return NO_GRANT;
  end;
  switch (c - 1) % 3
  case 0: return UNICAST_GRANT;
  case 1: return MULTICAST_GRANT;
  else return UNDERRUN;
  end;
end;

-- a cell and a grant share a cycle only when they are for the same queue, which
-- keeps every same-cycle rule of the queues and cuts the model down
function same_queue(i: arrival_t; c: choice_t): boolean;
begin
  if c = 0 | arrival_kind(i) = NONE then
    return true;
  elsif choice_action(c) = MULTICAST_GRANT then
    return arrival_queue(i) = MULTICAST;
  else
    return arrival_queue(i) = choice_port(c);
  end;
end;

ruleset i: arrival_t; b: bank_t; c: choice_t do
  rule "cycle with a cell"
    allocates(arrival_kind(i)) & cache[b].count > 0
    & same_queue(i, c)
    & action_ok(choice_port(c), choice_action(c))
    & arrival_ok(arrival_queue(i), arrival_kind(i), arrival_code(i))
    & !(reads(choice_port(c), choice_action(c)) & read_bank(choice_port(c), choice_action(c)) = b)
  ==>
  begin
    cycle_start(choice_port(c), choice_action(c));
    arrive(arrival_queue(i), arrival_kind(i), b, arrival_code(i));
    cycle_end();
    account(true);
  end;
end;

ruleset i: arrival_t; c: choice_t do
  rule "cycle without a cell"
    !allocates(arrival_kind(i)) & same_queue(i, c)
    & action_ok(choice_port(c), choice_action(c))
    & arrival_ok(arrival_queue(i), arrival_kind(i), arrival_code(i))
  ==>
  var busy: boolean;
  begin
    busy := c != 0 | arrival_kind(i) != NONE | !idle_pipeline();
    cycle_start(choice_port(c), choice_action(c));
    if arrival_kind(i) = FINISH_BAD then
      arrive_bad_end(arrival_queue(i));
    end;
    cycle_end();
    account(busy);
  end;
end;

-- once traffic stops, apart from the ends of open packets, the buffer must drain
-- with every port granted whenever it can be

rule "stop traffic"
  !draining & idle_pipeline()
==>
begin
  draining := true;
  stalled := 0;
end;

rule "drained"
  draining & drained()
==>
begin
  draining := false;
  stalled := 0;
end;

-- properties

invariant "every cell has exactly one owner"
  forall b: bank_t do forall i: index_t do
    (ghost[b][i].owner = FREE ->
       exists k: position_t do k < banks[b].free_count & banks[b].free_list[k] = i end)
    & (ghost[b][i].owner = CACHED ->
       (exists k: 0..CACHE_DEPTH-1 do k < cache[b].count & cache[b].slot[k] = i end
        | (pop_return[b].valid & pop_return[b].found & pop_return[b].index = i)))
  end end;

invariant "free list holds only free cells, once"
  forall b: bank_t do forall k: position_t do
    k < banks[b].free_count ->
      (ghost[b][banks[b].free_list[k]].owner = FREE
       & forall j: position_t do (j < banks[b].free_count & j != k) -> banks[b].free_list[j] != banks[b].free_list[k] end)
  end end;

invariant "a list's tail is a stored cell of its queue"
  forall u: port_t do forall l: list_t do
    unicast[u].lists[l].tail_valid ->
      (ghost[unicast[u].lists[l].tail.bank][unicast[u].lists[l].tail.index].owner = STORED
       & ghost[unicast[u].lists[l].tail.bank][unicast[u].lists[l].tail.index].queue = u)
  end end
  & forall l: list_t do
    (multicast.lists[l].tail_valid & !(multicast.copying & multicast.tail_packet[l] = 0)) ->
      (ghost[multicast.lists[l].tail.bank][multicast.lists[l].tail.index].owner = STORED
       & ghost[multicast.lists[l].tail.bank][multicast.lists[l].tail.index].queue = MULTICAST)
  end;

invariant "a queue without packets has empty lists"
  multicast.packets = 0 ->
    forall l: list_t do !multicast.lists[l].tail_valid & multicast.lists[l].head.state = EMPTY end;
