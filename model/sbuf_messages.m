const
  BANKS: 2;
  CELLS: 2;
  PORTS: 2;
  CACHE_DEPTH: 1;
  CHANNEL_DEPTH: 3;
  EGRESS_DEPTH: 2;
  ORDER_DEPTH: 6;
  MAX_PACKETS: 5;
  MAX_MULTICAST_CELLS: 2;
  UNICAST_QUEUES: 1;
  MULTICAST: PORTS;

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

  east_kind_t: enum { M_WRITE, M_LINK, M_READ, M_POP };

  east_t: record
    kind: east_kind_t;
    bank: bank_t;
    index: index_t;
    copies: copies_t;
    token: token_t;
    entry: entry_t;
    port: port_t;
    next: boolean;
    queue: queue_t;
    list: list_t;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of east_t;
  end;

  bank_rec_t: record
    data: array [index_t] of token_t;
    entries: array [index_t] of entry_t;
    copies: array [index_t] of copies_t;
    free_count: 0..CELLS;
    free_list: array [position_t] of index_t;
  end;

  transfer_kind_t: enum { T_CELL, T_STOMP };

  transfer_t: record
    kind: transfer_kind_t;
    filled: boolean;
    cell: pointer_t;
    queue: queue_t;
    token: token_t;
  end;

  egress_t: record
    count: 0..EGRESS_DEPTH;
    slot: array [0..EGRESS_DEPTH-1] of transfer_t;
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

var
  banks: array [bank_t] of bank_rec_t;
  east: channel_t;
  cache: array [bank_t] of record
    count: 0..CACHE_DEPTH;
    slot: array [0..CACHE_DEPTH-1] of index_t;
    in_flight: 0..CACHE_DEPTH;
  end;

  unicast: array [port_t] of unicast_t;
  multicast: multicast_t;
  cursors: array [port_t] of cursor_t;
  port_state: array [port_t] of port_state_t;
  egress: array [port_t] of egress_t;

  -- ghost state for the checks
  ghost: array [bank_t] of array [index_t] of ghost_cell_t;
  order: array [queue_t] of order_t;
  egress_in_packet: array [port_t] of boolean;
  egress_queue: array [port_t] of queue_t;
  draining: boolean;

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

-- channels

procedure send(b: bank_t; m: east_t);
begin
  assert east.count < CHANNEL_DEPTH "eastbound channel overflow";
  east.slot[east.count] := m;
  east.slot[east.count].bank := b;
  east.count := east.count + 1;
end;

procedure drop_east();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < east.count then
      east.slot[i] := east.slot[i + 1];
    else
      undefine east.slot[i];
    end;
  end;
  east.count := east.count - 1;
end;

procedure push_transfer(p: port_t; t: transfer_t);
begin
  assert egress[p].count < EGRESS_DEPTH "egress overflow";
  egress[p].slot[egress[p].count] := t;
  egress[p].count := egress[p].count + 1;
end;

procedure send_write(c: pointer_t; copies: copies_t; token: token_t);
var m: east_t;
begin
  undefine m;
  m.kind := M_WRITE;
  m.index := c.index;
  m.copies := copies;
  m.token := token;
  send(c.bank, m);
end;

procedure send_link(tail: pointer_t; e: entry_t);
var m: east_t;
begin
  undefine m;
  m.kind := M_LINK;
  m.index := tail.index;
  m.entry := e;
  send(tail.bank, m);
end;

procedure send_read(c: pointer_t; p: port_t; next: boolean; q: queue_t; l: list_t);
var m: east_t;
    t: transfer_t;
begin
  undefine m;
  m.kind := M_READ;
  m.index := c.index;
  m.port := p;
  m.next := next;
  if next then
    m.queue := q;
    m.list := l;
  end;
  send(c.bank, m);

  undefine t;
  t.kind := T_CELL;
  t.filled := false;
  t.cell := c;
  t.queue := q;
  push_transfer(p, t);

  alias g: ghost[c.bank][c.index] do
    assert g.owner = STORED | g.owner = READING "grant of a cell that is not stored";
    assert g.grants < g.copies "grant beyond the cell's copies";
    g.owner := READING;
    g.grants := g.grants + 1;
  end;
end;

procedure send_stomp(p: port_t; q: queue_t);
var t: transfer_t;
begin
  undefine t;
  t.kind := T_STOMP;
  t.filled := true;
  t.queue := q;
  push_transfer(p, t);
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

function take_index(b: bank_t): index_t;
begin
  return cache[b].slot[0];
end;

procedure cache_remove(b: bank_t);
begin
  cache[b].count := cache[b].count - 1;
  for i: 0..CACHE_DEPTH-1 do
    if i < cache[b].count then
      cache[b].slot[i] := cache[b].slot[i + 1];
    else
      undefine cache[b].slot[i];
    end;
  end;
end;

procedure store_cell(q: queue_t; c: pointer_t; sop: boolean; eop: boolean; copies: copies_t; pending: mask_t; var token: token_t);
begin
  alias g: ghost[c.bank][c.index] do
    assert g.owner = CACHED "allocated cell is not in the cache";
    g.owner := STORED;
    g.queue := q;
    g.written := false;
    g.linked := false;
    g.copies := copies;
    g.grants := 0;
    token.queue := q;
    token.sop := sop;
    token.eop := eop;
  end;
  order_push(q, c, token, pending);
  send_write(c, copies, token);
end;

procedure unicast_append(q: port_t; b: bank_t; sop: boolean; eop: boolean);
var c: pointer_t;
    e: entry_t;
    token: token_t;
    l: list_t;
begin
  c.bank := b;
  c.index := take_index(b);
  cache_remove(b);
  store_cell(q, c, sop, eop, 1, one_hot(q), token);

  e.next := c;
  e.eop := eop;
  if sop then
    e.mask := one_hot(q);
  else
    e.mask := zero_mask();
  end;

  l := unicast[q].append_list;
  alias list: unicast[q].lists[l] do
    if !list.tail_valid then
      list.head := head_from(e);
    else
      send_link(list.tail, e);
    end;
    list.tail_valid := true;
    list.tail := c;
  end;
  unicast[q].append_list := 1 - l;
end;

procedure multicast_append(b: bank_t; sop: boolean; eop: boolean);
var c: pointer_t;
    e: entry_t;
    token: token_t;
    l: list_t;
begin
  c.bank := b;
  c.index := take_index(b);
  cache_remove(b);
  store_cell(MULTICAST, c, sop, eop, bit_count(multicast.open_mask), multicast.open_mask, token);

  e.next := c;
  e.eop := eop;
  if sop then
    e.mask := multicast.open_mask;
  else
    e.mask := zero_mask();
  end;

  l := multicast.append_list;
  alias list: multicast.lists[l] do
    if !list.tail_valid | (multicast.copying & multicast.tail_packet[l] = 0) then
      -- a tail in the packet being copied counts as empty, so the cell waits
      -- as the next packet's head
      if multicast.copying then
        cover list.tail_valid "append held, its list's tail is in the packet being copied";
        assert multicast.held[l].state = EMPTY "second held cell";
        multicast.held[l] := head_from(e);
      else
        list.head := head_from(e);
      end;
    else
      send_link(list.tail, e);
    end;
    list.tail_valid := true;
    list.tail := c;
  end;
  multicast.tail_packet[l] := multicast.packets - 1;
  multicast.append_list := 1 - l;
end;

-- grants

procedure unicast_grant(p: port_t);
var l: list_t;
    next: boolean;
begin
  l := unicast[p].read_list;
  alias list: unicast[p].lists[l] do
    assert list.head.state = VALID "grant of a list without a head";
    next := !same(list.head.cell, list.tail);
    send_read(list.head.cell, p, next, p, l);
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
    send_read(h.cell, p, next, MULTICAST, l);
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

-- egress checks

procedure egress_check(p: port_t; t: transfer_t);
var found: boolean;
    k: 0..ORDER_DEPTH;
begin
  found := false;
  k := 0;
  for i: 0..ORDER_DEPTH-1 do
    if !found & i < order[t.queue].count then
      if order[t.queue].slot[i].pending[p] then
        found := true;
        k := i;
      end;
    end;
  end;

  if t.kind = T_STOMP then
    assert egress_in_packet[p] "stomp outside a packet";
    assert egress_queue[p] = t.queue "stomp from another queue";
    if found then
      assert order[t.queue].slot[k].token.sop "stomp ahead of a cell of the packet";
    end;
    egress_in_packet[p] := false;
    undefine egress_queue[p];
    return;
  end;

  assert found "cell that was never appended for this port";
  alias o: order[t.queue].slot[k] do
    assert same(o.cell, t.cell) "cell out of append order";
    assert o.token = t.token "read returned other data";
    if egress_in_packet[p] then
      assert !t.token.sop "start cell inside a packet";
      assert egress_queue[p] = t.queue "packets interleaved";
    else
      assert t.token.sop "packet without its start cell";
    end;
    egress_in_packet[p] := !t.token.eop;
    if t.token.eop then
      undefine egress_queue[p];
    else
      egress_queue[p] := t.queue;
    end;
    o.pending[p] := false;
  end;

  while order[t.queue].count > 0 & !any_bit(order[t.queue].slot[0].pending) do
    for i: 0..ORDER_DEPTH-2 do
      order[t.queue].slot[i] := order[t.queue].slot[i + 1];
    end;
    undefine order[t.queue].slot[ORDER_DEPTH-1];
    order[t.queue].count := order[t.queue].count - 1;
  end;
end;

function occurrences(b: bank_t; i: index_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for k: position_t do
    if k < banks[b].free_count then
      if banks[b].free_list[k] = i then
        n := n + 1;
      end;
    end;
  end;
  for k: 0..CACHE_DEPTH-1 do
    if k < cache[b].count then
      if cache[b].slot[k] = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function space(n: 0..2): boolean;
begin
  return east.count + n <= CHANNEL_DEPTH;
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

function room(): boolean;
begin
  return space(2);
end;

procedure deliver();
begin
  for p: port_t do
    while egress[p].count > 0 & egress[p].slot[0].filled do
      egress_check(p, egress[p].slot[0]);
      for i: 0..EGRESS_DEPTH-1 do
        if i + 1 < egress[p].count then
          egress[p].slot[i] := egress[p].slot[i + 1];
        else
          undefine egress[p].slot[i];
        end;
      end;
      egress[p].count := egress[p].count - 1;
    end;
  end;
end;

-- allocator

procedure pop_requests();
var m: east_t;
begin
  for b: bank_t do
    if cache[b].count + cache[b].in_flight < CACHE_DEPTH & space(1) then
      undefine m;
      m.kind := M_POP;
      send(b, m);
      cache[b].in_flight := cache[b].in_flight + 1;
    end;
  end;
end;

procedure next_pointer(e: entry_t; q: queue_t; l: list_t; p: port_t);
begin
  if q = MULTICAST then
    assert cursors[p].active "next pointer for an idle cursor";
    assert cursors[p].heads[l].state = PENDING "unexpected next pointer";
    cursors[p].heads[l] := head_from(e);
  else
    assert unicast[q].lists[l].head.state = PENDING "unexpected next pointer";
    unicast[q].lists[l].head := head_from(e);
  end;
end;

-- banks

procedure bank_step();
var m: east_t;
    b: bank_t;
    found: boolean;
begin
  m := east.slot[0];
  b := m.bank;
  drop_east();
  switch m.kind
  case M_WRITE:
    alias g: ghost[b][m.index] do
      assert g.owner = STORED | g.owner = READING "write of a cell that is not allocated";
      assert !g.written "second write of a cell";
      g.written := true;
    end;
    banks[b].data[m.index] := m.token;
    banks[b].copies[m.index] := m.copies;

  case M_LINK:
    alias g: ghost[b][m.index] do
      assert g.owner = STORED | g.owner = READING "link into a cell that is not stored";
      assert g.written "link into a cell before its write";
      assert !g.linked "second link into a cell";
      assert banks[b].copies[m.index] = g.copies "link into a cell already read";
      assert ghost[m.entry.next.bank][m.entry.next.index].queue = g.queue "link into another queue";
      g.linked := true;
    end;
    banks[b].entries[m.index] := m.entry;

  case M_READ:
    alias g: ghost[b][m.index] do
      assert g.owner = READING "read of a cell that was not granted";
      assert g.written "read before write";
      assert banks[b].copies[m.index] > 0 "read of a freed cell";
      found := false;
      for k: 0..EGRESS_DEPTH-1 do
        if !found & k < egress[m.port].count then
          alias t: egress[m.port].slot[k] do
            if t.kind = T_CELL & !t.filled & t.cell.bank = b then
              assert t.cell.index = m.index "read returns to another transfer";
              t.filled := true;
              t.token := banks[b].data[m.index];
              found := true;
            end;
          end;
        end;
      end;
      assert found "read data without a transfer";

      if m.next then
        assert g.linked "next-pointer read of an entry never linked";
        next_pointer(banks[b].entries[m.index], m.queue, m.list, m.port);
      end;

      banks[b].copies[m.index] := banks[b].copies[m.index] - 1;
      if banks[b].copies[m.index] = 0 then
        assert g.grants = g.copies "cell freed before its last copy";
        undefine g;
        g.owner := FREE;
        banks[b].free_list[banks[b].free_count] := m.index;
        banks[b].free_count := banks[b].free_count + 1;
        undefine banks[b].entries[m.index];
        undefine banks[b].data[m.index];
      end;
    end;

  case M_POP:
    assert cache[b].in_flight > 0 "free index without a pop";
    cache[b].in_flight := cache[b].in_flight - 1;
    if banks[b].free_count > 0 then
      assert ghost[b][banks[b].free_list[0]].owner = FREE "free list holds a used cell";
      ghost[b][banks[b].free_list[0]].owner := CACHED;
      cache[b].slot[cache[b].count] := banks[b].free_list[0];
      cache[b].count := cache[b].count + 1;
      banks[b].free_count := banks[b].free_count - 1;
      for k: position_t do
        if k < banks[b].free_count then
          banks[b].free_list[k] := banks[b].free_list[k + 1];
        else
          undefine banks[b].free_list[k];
        end;
      end;
    end;
  end;
  deliver();
end;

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

-- writes, links and pops change nothing that the top sees until a later read,
-- so the banks take them at once and only reads interleave with the top
procedure settle();
begin
  while east.count > 0 & east.slot[0].kind != M_READ do
    bank_step();
  end;
  pop_requests();
  while east.count > 0 & east.slot[0].kind != M_READ do
    bank_step();
  end;
  normalize();
end;

-- start

startstate "reset"
var spare: boolean;
begin
  undefine banks;
  undefine east;
  east.count := 0;
  undefine cache;
  undefine unicast;
  undefine multicast;
  undefine cursors;
  undefine egress;
  undefine ghost;
  undefine order;
  undefine egress_queue;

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
  end;

  for q: port_t do
    for l: list_t do
      unicast[q].lists[l].head := empty_head();
      unicast[q].lists[l].tail_valid := false;
    end;
    unicast[q].append_list := 0;
    unicast[q].read_list := 0;
    unicast[q].framing := CLOSED;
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

  for p: port_t do
    cursors[p].active := false;
    cursors[p].done := false;
    for l: list_t do
      cursors[p].heads[l] := empty_head();
    end;
    port_state[p] := IDLE;
    egress[p].count := 0;
    egress_in_packet[p] := false;
  end;

  for q: queue_t do
    order[q].count := 0;
  end;
  draining := false;
  settle();
end;

-- ingress: unicast

ruleset q: port_t; b: bank_t do
  rule "unicast start"
    q < UNICAST_QUEUES & !draining & cache[b].count > 0 & room()
  ==>
  begin
    -- a start stomps an open packet, then opens its own
    unicast_append(q, b, true, false);
    unicast[q].framing := OPEN;
    settle();
  end;

  rule "unicast single"
    q < UNICAST_QUEUES & !draining & cache[b].count > 0 & room()
  ==>
  begin
    unicast_append(q, b, true, true);
    unicast[q].framing := CLOSED;
    settle();
  end;

  rule "unicast middle"
    !draining & cache[b].count > 0 & room() & unicast[q].framing = OPEN
  ==>
  begin
    unicast_append(q, b, false, false);
    settle();
  end;

  rule "unicast end"
    cache[b].count > 0 & room() & unicast[q].framing = OPEN
  ==>
  begin
    unicast_append(q, b, false, true);
    unicast[q].framing := CLOSED;
    settle();
  end;
end;

ruleset q: port_t do
  rule "unicast end, wrong length"
    unicast[q].framing = OPEN
  ==>
  begin
    unicast[q].framing := CLOSED;
    settle();
  end;
end;

-- ingress: multicast

ruleset b: bank_t; code: mask_code_t do
  rule "multicast start"
    !draining & cache[b].count > 0 & room() & multicast.packets < MAX_PACKETS
  ==>
  begin
    multicast.framing := OPEN;
    multicast.open_mask := mask_of(code);
    multicast.open_cells := 1;
    multicast.packets := multicast.packets + 1;
    multicast_append(b, true, false);
    settle();
  end;

  rule "multicast single"
    !draining & cache[b].count > 0 & room() & multicast.packets < MAX_PACKETS
  ==>
  begin
    multicast.framing := CLOSED;
    multicast.open_mask := mask_of(code);
    multicast.open_cells := 0;
    multicast.packets := multicast.packets + 1;
    multicast_append(b, true, true);
    undefine multicast.open_mask;
    settle();
  end;
end;

ruleset b: bank_t do
  rule "multicast middle"
    !draining & cache[b].count > 0 & room() & multicast.framing = OPEN
    & multicast.open_cells < MAX_MULTICAST_CELLS - 1
  ==>
  begin
    multicast.open_cells := multicast.open_cells + 1;
    multicast_append(b, false, false);
    settle();
  end;

  rule "multicast end"
    cache[b].count > 0 & room() & multicast.framing = OPEN
  ==>
  begin
    multicast.framing := CLOSED;
    multicast.open_cells := 0;
    multicast_append(b, false, true);
    undefine multicast.open_mask;
    settle();
  end;
end;

rule "multicast end, wrong length"
  multicast.framing = OPEN
==>
begin
  multicast.framing := CLOSED;
  multicast.open_cells := 0;
  undefine multicast.open_mask;
  settle();
end;

-- scheduler

ruleset p: port_t do
  rule "grant unicast start"
    port_state[p] = IDLE & egress[p].count < EGRESS_DEPTH & space(1)
    & unicast[p].lists[unicast[p].read_list].head.state = VALID
  ==>
  begin
    assert is_start(unicast[p].lists[unicast[p].read_list].head) "idle port finds a cell that is not a start";
    unicast_grant(p);
    settle();
  end;

  rule "grant multicast start"
    port_state[p] = IDLE & egress[p].count < EGRESS_DEPTH & space(1)
    & multicast_ready(p)
  ==>
  begin
    start_copy(p);
    settle();
  end;

  rule "grant unicast cell"
    port_state[p] = IN_UNICAST & egress[p].count < EGRESS_DEPTH & space(1)
    & unicast[p].lists[unicast[p].read_list].head.state = VALID
    & !is_start(unicast[p].lists[unicast[p].read_list].head)
  ==>
  begin
    unicast_grant(p);
    settle();
  end;

  rule "unicast stomp transfer"
    port_state[p] = IN_UNICAST & egress[p].count < EGRESS_DEPTH
    & ((unicast[p].lists[unicast[p].read_list].head.state = VALID
        & is_start(unicast[p].lists[unicast[p].read_list].head))
      | (unicast[p].lists[unicast[p].read_list].head.state = EMPTY
        & unicast[p].framing != OPEN))
  ==>
  begin
    assert unicast[p].framing != DISCARDING "port in a discarded packet";
    cover unicast[p].lists[unicast[p].read_list].head.state = VALID
      "stomp transfer, the truncated packet is followed by the next start";
    cover unicast[p].lists[unicast[p].read_list].head.state = EMPTY
      "stomp transfer, the truncated packet has no next cell";
    send_stomp(p, p);
    port_state[p] := IDLE;
    deliver();
    settle();
  end;

  rule "underrun stomp transfer"
    port_state[p] = IN_UNICAST & egress[p].count < EGRESS_DEPTH
    & unicast[p].lists[unicast[p].read_list].head.state = EMPTY
    & unicast[p].framing = OPEN
  ==>
  begin
    send_stomp(p, p);
    unicast[p].framing := DISCARDING;
    port_state[p] := IDLE;
    deliver();
    settle();
  end;

  rule "grant multicast cell"
    port_state[p] = IN_MULTICAST & egress[p].count < EGRESS_DEPTH & space(1)
    & cursors[p].heads[cursors[p].read_list].state = VALID
    & !is_start(cursors[p].heads[cursors[p].read_list])
  ==>
  begin
    cursor_grant(p);
    settle();
  end;

  rule "multicast stomp transfer"
    port_state[p] = IN_MULTICAST & egress[p].count < EGRESS_DEPTH
    & (cursors[p].heads[cursors[p].read_list].state = EMPTY
      | (cursors[p].heads[cursors[p].read_list].state = VALID
        & is_start(cursors[p].heads[cursors[p].read_list])))
  ==>
  begin
    cover cursors[p].heads[cursors[p].read_list].state = VALID
      "multicast stomp transfer, the truncated packet is followed by the next start";
    send_stomp(p, MULTICAST);
    cursors[p].done := true;
    port_state[p] := IDLE;
    deliver();
    settle();
  end;
end;

rule "multicast copy done"
  multicast.copying
  & (forall p: port_t do
       !multicast.copy_mask[p]
       | (cursors[p].active & cursors[p].done
          & forall l: list_t do cursors[p].heads[l].state != PENDING end)
     end)
==>
begin
  finish_copy();
  settle();
end;

-- banks

rule "bank read"
  east.count > 0
==>
begin
  bank_step();
  settle();
end;

-- once traffic stops, apart from the ends of open packets, the buffer must drain

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & in_use() = 0 & east.count = 0
==>
begin
end;

-- properties

invariant "every cell has exactly one owner"
  forall b: bank_t do forall i: index_t do
    (ghost[b][i].owner = FREE | ghost[b][i].owner = CACHED)
      -> occurrences(b, i) = 1
  end end
  & forall b: bank_t do forall i: index_t do
    (ghost[b][i].owner = STORED | ghost[b][i].owner = READING)
      -> occurrences(b, i) = 0
  end end;

invariant "free list holds only free cells"
  forall b: bank_t do forall k: position_t do
    k < banks[b].free_count -> ghost[b][banks[b].free_list[k]].owner = FREE
  end end;

invariant "a list's tail is a stored cell of its queue"
  forall q: port_t do forall l: list_t do
    unicast[q].lists[l].tail_valid ->
      (ghost[unicast[q].lists[l].tail.bank][unicast[q].lists[l].tail.index].owner = STORED
       & ghost[unicast[q].lists[l].tail.bank][unicast[q].lists[l].tail.index].queue = q)
  end end
  & forall l: list_t do
    (multicast.lists[l].tail_valid & !(multicast.copying & multicast.tail_packet[l] = 0)) ->
      (ghost[multicast.lists[l].tail.bank][multicast.lists[l].tail.index].owner = STORED
       & ghost[multicast.lists[l].tail.bank][multicast.lists[l].tail.index].queue = MULTICAST)
  end;

invariant "a queue without packets has empty lists"
  multicast.packets = 0 ->
    forall l: list_t do !multicast.lists[l].tail_valid & multicast.lists[l].head.state = EMPTY end;
