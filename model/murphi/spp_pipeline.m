-- Neston-SPP request, grant and credit pipeline

-- Left out: the link side of the tile (a head reaches the front of its input
-- VC in any cycle, which covers every link credit timing), the T0 to T3
-- stages, the crossbar and column registers after the grant (the column
-- carries flits in grant order), the other seven channels, resets, the CRCs
-- and the data. A packet has one or two flits, its tail is buffered by the
-- time its head is granted, and an input VC holds one packet at a time, so a
-- tile streams two-flit packets back to back on one output VC by alternating
-- its VCs. Late tails took the state count past a five-minute run, and
-- the message model covers them. A tile sees its grant one cycle after its
-- request and pops the entry then, which the model does at the grant,
-- because the tile's next request already counts the entry as gone. For the
-- same reason the tile's speculative VC order is its order of real grants
-- whenever its next request counts.

const
  TILE_COUNT: 3;
  VC_COUNT: 2;
  OUTPUT_VC_COUNT: 2;
  CORE_DEPTH: 2;
  STALL_BOUND: 5;
  WAIT_BOUND: 3;
  REPEAT_BOUND: 2;
  PACKET_BOUND: 1;
  OWN_VC_BOUND: 1;
  -- Set false for the waiting sets without age order, with served sets and
  -- the hold of a refused head winner.
  AGE_ORDER: true;
  -- Set false for release 1.6's turns with age order: xb_ready shows a free
  -- output VC to the oldest waiting tile, which alone may take it, in place of
  -- a turn that passes to the next waiting tile one cycle ahead, with the
  -- first body flit following its head without xb_ready.
  TURNS: true;
  -- With turns, set false to let the turn move on past a refused head winner.
  TURN_HOLD: true;
  -- Set false for the tile's VC pointer, which stays on the picked VC and
  -- moves past it at its grant, in place of the least recently granted VC.
  OLDEST_VC_FIRST: true;
  -- Set true for the earlier rules: xb_ready registered from the locks and
  -- credits before the cycle's grant, one round robin for the channel, and
  -- neither waiting sets nor priority for refused tiles.
  EARLIER_RULES: false;
  -- Without age order, set false to drop the served sets or the hold.
  SERVED_SETS: true;
  REFUSED_HOLD: true;
  -- Set 1 for a single bit of refusal priority.
  REFUSAL_LIMIT: 3;
  -- Set true to check one bound.
  WAIT_CHECK: false;
  REPEAT_CHECK: false;
  PACKET_CHECK: false;
  ALTERNATION_CHECK: false;
  OWN_VC_CHECK: false;
  -- Set true for tiles that stream one-flit packets back to back on every
  -- VC to output VC 0, and to check that every RATE_WINDOW cycles after the
  -- first grant to each tile hold at most one cycle without a grant.
  STREAM: false;
  RATE_CHECK: false;
  RATE_WINDOW: 4;
  -- Set true to start the packet count when the head reaches its input VC,
  -- which also counts a tile that is not shown the output VC and so never
  -- asks.
  WAIT_FROM_ARRIVAL: false;
  -- Set true to let tile 0 or tile 1 hold one packet at a time.
  TILE_0_ONE_PACKET: false;
  TILE_1_ONE_PACKET: false;
  -- Set true to keep tile 0's input VCs off a single output VC, so that with
  -- three VCs one goes to one output VC and two to the other.
  TILE_0_SPLIT: false;
  -- Tiles from ONE_FLIT_FIRST to ONE_FLIT_LAST also send one-flit packets.
  ONE_FLIT_FIRST: 0;
  ONE_FLIT_LAST: 2;
  -- Set false for a switch core that returns every column credit in time,
  -- so an output VC never runs out of credits.
  CREDIT_LOOP: true;

type
  Tile: 0..TILE_COUNT - 1;
  InputVc: scalarset(VC_COUNT);
  OutputVc: scalarset(OUTPUT_VC_COUNT);
  VcAge: 0..VC_COUNT - 1;
  Place: 0..TILE_COUNT;
  CoreFill: 0..CORE_DEPTH;
  FlightStage: 0..2;
  WaitCount: 0..WAIT_BOUND;
  RepeatCount: 0..REPEAT_BOUND;
  RefusalCount: 0..REFUSAL_LIMIT;
  StallCount: 0..STALL_BOUND;
  PacketCount: 0..PACKET_BOUND;
  OwnCount: 0..OWN_VC_BOUND;
  RateAge: 0..RATE_WINDOW;

  InputState: record
    waiting: boolean;
    head: boolean;
    single: boolean;
    route: OutputVc;
  end;

  Request: record
    valid: boolean;
    vc: InputVc;
    head: boolean;
    single: boolean;
    route: OutputVc;
  end;

  -- The age of a VC is 0 for the least recently granted one. The pointer
  -- takes its place when OLDEST_VC_FIRST is false. A refused request stays
  -- in place through the ignored cycle.
  TileState: record
    vc: array [InputVc] of InputState;
    age: array [InputVc] of VcAge;
    pointer: InputVc;
    xb_ready: array [OutputVc] of boolean;
    request: Request;
    ignored: boolean;
  end;

  Owner: record
    held: boolean;
    tile: Tile;
    vc: InputVc;
  end;

  Holder: record
    held: boolean;
    tile: Tile;
  end;

  PacketWait: record
    active: boolean;
    route: OutputVc;
  end;

var
  tile: array [Tile] of TileState;
  lock: array [OutputVc] of Owner;
  credits: array [OutputVc] of CoreFill;
  flight: array [OutputVc] of array [FlightStage] of boolean;
  credit_pin: array [OutputVc] of boolean;
  credit_reg: array [OutputVc] of boolean;
  channel_pointer: Tile;
  head_pointer: array [OutputVc] of Tile;
  -- The place of each tile in the waiting set: 0 outside, 1 for the front.
  -- Without age order every member has place 1.
  waiting_set: array [OutputVc] of array [Tile] of Place;
  served_set: array [OutputVc] of array [Tile] of boolean;
  refusals: array [Tile] of RefusalCount;
  -- Without age order, the refused head winner of the last cycle, and the
  -- tile that xb_ready reserves each free output VC for.
  hold: array [OutputVc] of Holder;
  reserve: array [OutputVc] of Holder;
  -- With turns, the waiting tile that xb_ready shows each free output VC to,
  -- the one whose request counts in this cycle, and whether the output VC is
  -- closed in this cycle after a refused head winner, which keeps the turn.
  turn: array [OutputVc] of Holder;
  expected: array [OutputVc] of Holder;
  turn_held: array [OutputVc] of boolean;
  -- Checkers: the packet open at the switch core on each output VC, the
  -- grants and head grants to other tiles while tile 0 waits, the last head
  -- granted on each output VC with the tiles that waited then, the head
  -- grants to tile 0's other VCs while a head of tile 0 waits, and the
  -- cycles without a grant.
  -- Tiles differ only by their place in the round robins, and every start
  -- position of the channel and head round robins is a start state, so tile
  -- 0 stands for every tile.
  column: array [OutputVc] of Owner;
  passed: array [InputVc] of WaitCount;
  watched: Request;
  repeats: array [Tile] of RepeatCount;
  packet_wait: PacketWait;
  packets: array [Tile] of PacketCount;
  last_head: array [OutputVc] of Holder;
  rivals: array [OutputVc] of array [Tile] of boolean;
  own_passes: array [InputVc] of array [InputVc] of OwnCount;
  stall: StallCount;
  -- Rate checker: cycles since the last cycle without a grant, the tiles
  -- granted at least once, and whether an idle cycle came at the bound.
  since_idle: RateAge;
  served_once: array [Tile] of boolean;
  rate_reached: boolean;

-- Helpers

function NextTile(t: Tile): Tile;
begin
  if t = TILE_COUNT - 1 then
    return 0;
  end;
  return t + 1;
end;

function NextVc(v: InputVc): InputVc;
var found: boolean;
begin
  found := false;
  for u: InputVc do
    if found then
      return u;
    end;
    if u = v then
      found := true;
    end;
  end;
  for u: InputVc do
    return u;
  end;
  error "an input VC has no successor";
end;

function IsOwner(owner: Owner; t: Tile; v: InputVc): boolean;
begin
  return owner.held & owner.tile = t & owner.vc = v;
end;

procedure FreeOwner(var owner: Owner);
begin
  owner.held := false;
  undefine owner.tile;
  undefine owner.vc;
end;

procedure FreeHolder(var h: Holder);
begin
  h.held := false;
  undefine h.tile;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.vc;
  undefine r.head;
  undefine r.single;
  undefine r.route;
end;

procedure EndPacketWait();
begin
  packet_wait.active := false;
  undefine packet_wait.route;
  for k: Tile do
    packets[k] := 0;
  end;
end;

function SameRequest(a: Request; b: Request): boolean;
begin
  if !a.valid | !b.valid then
    return false;
  end;
  return a.vc = b.vc & a.head = b.head & a.route = b.route
         & (!a.head | a.single = b.single);
end;

-- Turns apply to the age-ordered waiting sets of the current rules
function Turns(): boolean;
begin
  return TURNS & AGE_ORDER & !EARLIER_RULES;
end;

function Members(x: OutputVc): Place;
var n: Place;
begin
  n := 0;
  for k: Tile do
    if waiting_set[x][k] != 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function SetEmpty(x: OutputVc): boolean;
begin
  return forall k: Tile do waiting_set[x][k] = 0 end;
end;

function OthersWait(x: OutputVc; t: Tile): boolean;
begin
  return exists k: Tile do k != t & waiting_set[x][k] != 0 end;
end;

-- A free output VC with a credit takes a head of this tile
function Candidate(x: OutputVc; t: Tile): boolean;
begin
  if Turns() then
    return SetEmpty(x) | (!turn_held[x] & expected[x].held & expected[x].tile = t);
  end;
  if AGE_ORDER then
    return SetEmpty(x) | waiting_set[x][t] = 1;
  end;
  if reserve[x].held then
    return reserve[x].tile = t;
  end;
  return SetEmpty(x) | waiting_set[x][t] != 0 | (SERVED_SETS & !served_set[x][t]);
end;

-- With age order a free output VC is shown to every tile but the members
-- behind the front, so a tile outside the set can ask and join it. With turns
-- the members are shown only in their turn.
function ReadyBit(x: OutputVc; t: Tile): boolean;
begin
  if credits[x] = 0 then
    return false;
  end;
  if lock[x].held then
    return lock[x].tile = t;
  end;
  if Turns() then
    return waiting_set[x][t] = 0 | (turn[x].held & turn[x].tile = t);
  end;
  if AGE_ORDER then
    return waiting_set[x][t] <= 1;
  end;
  return Candidate(x, t);
end;

-- A VC is ready when its output VC shows ready and, for a head, no other VC
-- of the same tile holds that output VC.
-- With turns the first body flit of a packet follows its granted head
-- without xb_ready, which then still shows the next tile's turn.
function VcReady(t: Tile; v: InputVc; follow: boolean): boolean;
begin
  alias s: tile[t].vc[v] do
    if !s.waiting then
      return false;
    end;
    if !tile[t].xb_ready[s.route] & !(Turns() & follow & !s.head) then
      return false;
    end;
    if s.head then
      return !exists u: InputVc do
        u != v & tile[t].vc[u].waiting & !tile[t].vc[u].head
        & tile[t].vc[u].route = s.route
      end;
    end;
    return true;
  end;
end;

procedure MakeRecent(k: Tile; v: InputVc);
begin
  for u: InputVc do
    if tile[k].age[u] > tile[k].age[v] then
      tile[k].age[u] := tile[k].age[u] - 1;
    end;
  end;
  tile[k].age[v] := VC_COUNT - 1;
end;

-- Pick the next request of a tile whose request counted or was ignored
-- Follow is set when the tile's head was granted in this cycle and its
-- packet goes on.
procedure PickRequest(k: Tile; follow: boolean);
var found: boolean;
    pick: InputVc;
    v: InputVc;
    follow_vc: InputVc;
    here: boolean;
begin
  undefine follow_vc;
  if follow then
    follow_vc := tile[k].request.vc;
  end;
  ClearRequest(tile[k].request);
  tile[k].ignored := false;
  found := false;
  undefine pick;
  if OLDEST_VC_FIRST then
    for u: InputVc do
      here := false;
      if follow then
        here := follow_vc = u;
      end;
      if VcReady(k, u, here) & (!found | tile[k].age[u] < tile[k].age[pick]) then
        found := true;
        pick := u;
      end;
    end;
  else
    v := tile[k].pointer;
    for n: InputVc do
      here := false;
      if follow then
        here := follow_vc = v;
      end;
      if !found & VcReady(k, v, here) then
        found := true;
        pick := v;
      end;
      v := NextVc(v);
    end;
    if found then
      tile[k].pointer := pick;
    end;
  end;
  if found then
    alias r: tile[k].request do
    alias s: tile[k].vc[pick] do
      r.valid := true;
      r.vc := pick;
      r.head := s.head;
      r.route := s.route;
      if s.head then
        r.single := s.single;
      end;
    end;
    end;
  end;
end;

procedure ResetTile(k: Tile);
var n: VcAge;
begin
  n := 0;
  undefine tile[k].pointer;
  for v: InputVc do
    tile[k].vc[v].waiting := false;
    undefine tile[k].vc[v].head;
    undefine tile[k].vc[v].single;
    undefine tile[k].vc[v].route;
    if OLDEST_VC_FIRST then
      tile[k].age[v] := n;
      if n < VC_COUNT - 1 then
        n := n + 1;
      end;
    else
      undefine tile[k].age[v];
      if isundefined(tile[k].pointer) then
        tile[k].pointer := v;
      end;
    end;
  end;
  for x: OutputVc do
    tile[k].xb_ready[x] := true;
  end;
  ClearRequest(tile[k].request);
  tile[k].ignored := false;
end;

-- Link side delivers a head

ruleset t: Tile; v: InputVc; w: OutputVc; single: boolean do
  rule "head reaches its input VC"
    !STREAM
    & !tile[t].vc[v].waiting
    & (!single | (t >= ONE_FLIT_FIRST & t <= ONE_FLIT_LAST))
    & !(TILE_0_ONE_PACKET & t = 0 & exists u: InputVc do tile[0].vc[u].waiting end)
    & !(TILE_1_ONE_PACKET & t = 1 & exists u: InputVc do tile[1].vc[u].waiting end)
    & !(TILE_0_SPLIT & t = 0 & forall u: InputVc do
          u = v | (tile[0].vc[u].waiting & tile[0].vc[u].route = w)
        end)
  ==>
  begin
    tile[t].vc[v].waiting := true;
    tile[t].vc[v].head := true;
    tile[t].vc[v].single := single;
    tile[t].vc[v].route := w;
  end;
end;

-- One core clock cycle

rule "clock edge"
  true
==>
var counted: array [Tile] of boolean;
    eligible: array [Tile] of boolean;
    granted: array [Tile] of boolean;
    head_found: array [OutputVc] of boolean;
    head_tile: array [OutputVc] of Tile;
    winner_found: boolean;
    winner: Tile;
    t: Tile;
    old_lock: array [OutputVc] of Owner;
    old_credits: array [OutputVc] of CoreFill;
    old_waiting: array [OutputVc] of array [Tile] of Place;
    old_head_pointer: array [OutputVc] of Tile;
    keep_watch: boolean;
    used: boolean;
    granted_route: OutputVc;
    old_turn: Holder;
begin
  old_lock := lock;
  old_credits := credits;
  old_waiting := waiting_set;
  old_head_pointer := head_pointer;
  undefine head_tile;
  undefine winner;
  undefine granted_route;

  -- Take the requests that count this cycle
  for k: Tile do
    counted[k] := tile[k].request.valid & !tile[k].ignored;
    granted[k] := false;
    eligible[k] := false;
  end;

  -- Check that tail requests find their lock
  for k: Tile do
    if counted[k] & !tile[k].request.head then
      assert IsOwner(lock[tile[k].request.route], k, tile[k].request.vc)
        "tail request from an input VC without the lock";
    end;
  end;

  -- Pick one head for each free output VC
  for x: OutputVc do
    head_found[x] := false;
    if !EARLIER_RULES then
      t := head_pointer[x];
      for n: Tile do
        if !head_found[x] & counted[t] then
          alias r: tile[t].request do
            if r.head & r.route = x & !lock[x].held & credits[x] > 0 & Candidate(x, t) then
              head_found[x] := true;
              head_tile[x] := t;
            end;
          end;
        end;
        t := NextTile(t);
      end;
    end;
  end;

  -- Find the eligible requests
  for k: Tile do
    if counted[k] then
      alias r: tile[k].request do
        if credits[r.route] > 0 then
          if !r.head then
            eligible[k] := IsOwner(lock[r.route], k, r.vc);
          elsif EARLIER_RULES then
            eligible[k] := !lock[r.route].held;
          else
            eligible[k] := head_found[r.route] & head_tile[r.route] = k;
          end;
        end;
      end;
    end;
  end;

  -- Grant one request, tiles refused more often in a row first
  winner_found := false;
  for level: RefusalCount do
    t := channel_pointer;
    for n: Tile do
      if !winner_found & eligible[t] & refusals[t] = REFUSAL_LIMIT - level then
        winner_found := true;
        winner := t;
      end;
      t := NextTile(t);
    end;
  end;
  if winner_found then
    granted[winner] := true;
  end;

  -- Count grants to other tiles while tile 0 waits
  for v: InputVc do
    if tile[0].request.valid & tile[0].request.vc != v then
      passed[v] := 0;
    end;
  end;
  if WAIT_CHECK & winner_found & winner != 0 then
    for v: InputVc do
      if tile[0].vc[v].waiting & tile[0].vc[v].route = tile[winner].request.route
         & tile[0].request.valid & tile[0].request.vc = v then
        assert passed[v] < WAIT_BOUND "tile 0 passed too often on its output VC";
        passed[v] := passed[v] + 1;
      end;
    end;
  end;

  -- Count grants to each other tile while tile 0 stays eligible
  keep_watch := false;
  if !REPEAT_CHECK then
    keep_watch := true;
  elsif counted[0] then
    keep_watch := eligible[0] & !granted[0] & SameRequest(tile[0].request, watched);
  elsif tile[0].ignored then
    keep_watch := watched.valid;
  end;
  if !keep_watch then
    for k: Tile do
      repeats[k] := 0;
    end;
    ClearRequest(watched);
    if counted[0] & eligible[0] & !granted[0] then
      watched := tile[0].request;
    end;
  end;
  if REPEAT_CHECK & winner_found & winner != 0 & watched.valid then
    assert repeats[winner] < REPEAT_BOUND
      "another tile granted too often while tile 0 stays eligible";
    repeats[winner] := repeats[winner] + 1;
  end;

  -- Count head grants to each other tile while tile 0 waits for an output VC
  -- The wait starts at tile 0's first counted head request and ends at a
  -- head grant of tile 0 on that output VC or at a request of tile 0 for
  -- another output VC. A packet that holds the lock at the start counts for
  -- its tile.
  if PACKET_CHECK then
    alias r: tile[0].request do
      if counted[0] & packet_wait.active & r.route != packet_wait.route then
        EndPacketWait();
      end;
      if !packet_wait.active then
        if WAIT_FROM_ARRIVAL then
          for v: InputVc do
            if !packet_wait.active & tile[0].vc[v].waiting & tile[0].vc[v].head
               & !(counted[0] & r.route != tile[0].vc[v].route) then
              packet_wait.active := true;
              packet_wait.route := tile[0].vc[v].route;
            end;
          end;
        elsif counted[0] & r.head then
          packet_wait.active := true;
          packet_wait.route := r.route;
        end;
        if packet_wait.active then
          alias x: packet_wait.route do
            if lock[x].held & lock[x].tile != 0 then
              packets[lock[x].tile] := 1;
            end;
          end;
        end;
      end;
    end;
    if packet_wait.active & winner_found & tile[winner].request.head
       & tile[winner].request.route = packet_wait.route then
      if winner = 0 then
        EndPacketWait();
      else
        assert packets[winner] < PACKET_BOUND
          "another tile granted too many packets while tile 0 waits";
        packets[winner] := packets[winner] + 1;
      end;
    end;
  end;

  -- Check that a tile takes no two heads in a row while another tile waits
  if ALTERNATION_CHECK & winner_found & tile[winner].request.head then
    alias x: tile[winner].request.route do
      assert !(last_head[x].held & last_head[x].tile = winner
               & exists k: Tile do rivals[x][k] end)
        "a tile granted two heads in a row while another tile waits";
      last_head[x].held := true;
      last_head[x].tile := winner;
      for k: Tile do
        rivals[x][k] := k != winner & exists v: InputVc do
          tile[k].vc[v].waiting & tile[k].vc[v].head & tile[k].vc[v].route = x
        end;
      end;
    end;
  end;

  -- Count head grants to each other VC of tile 0 while a head of tile 0 waits
  if OWN_VC_CHECK & winner_found & winner = 0 & tile[0].request.head then
    alias u: tile[0].request.vc do
      for v: InputVc do
        if v != u & tile[0].vc[v].waiting & tile[0].vc[v].head
           & tile[0].vc[v].route = tile[0].request.route then
          assert own_passes[v][u] < OWN_VC_BOUND
            "an input VC passed too often by another VC of its tile";
          own_passes[v][u] := own_passes[v][u] + 1;
        end;
      end;
      for v: InputVc do
        own_passes[u][v] := 0;
      end;
    end;
  end;

  -- Count cycles without a grant while a packet waits
  if winner_found | forall k: Tile do forall v: InputVc do !tile[k].vc[v].waiting end end then
    stall := 0;
  else
    assert stall < STALL_BOUND "no grant for too long while a packet waits";
    stall := stall + 1;
  end;

  -- Check the rate once every tile has been granted
  if winner_found then
    if since_idle < RATE_WINDOW then
      since_idle := since_idle + 1;
    end;
  else
    if RATE_CHECK & forall k: Tile do served_once[k] end then
      assert since_idle >= RATE_WINDOW - 1 "two cycles without a grant in too short a window";
      if since_idle = RATE_WINDOW - 1 then
        rate_reached := true;
      end;
    end;
    since_idle := 0;
  end;

  -- Apply the grant to lock, credit, pointers, waiting set and column
  if winner_found then
    alias r: tile[winner].request do
    alias s: tile[winner].vc[r.vc] do
      assert s.waiting & s.head = r.head & s.route = r.route
        "granted request does not match the front of its input VC";
      if CREDIT_LOOP then
        credits[r.route] := credits[r.route] - 1;
      end;
      granted_route := r.route;
      channel_pointer := NextTile(winner);

      if r.head then
        assert !column[r.route].held "two packets interleaved on one output VC";
        assert s.single = r.single "granted head has the wrong length";
        if !EARLIER_RULES then
          head_pointer[r.route] := NextTile(winner);
        end;
        if AGE_ORDER & waiting_set[r.route][winner] != 0 then
          for k: Tile do
            if waiting_set[r.route][k] > waiting_set[r.route][winner] then
              waiting_set[r.route][k] := waiting_set[r.route][k] - 1;
            end;
          end;
        end;
        waiting_set[r.route][winner] := 0;
        if r.single then
          s.waiting := false;
          undefine s.head;
          undefine s.route;
        else
          lock[r.route].held := true;
          lock[r.route].tile := winner;
          lock[r.route].vc := r.vc;
          column[r.route] := lock[r.route];
          s.head := false;
        end;
        undefine s.single;
      else
        assert IsOwner(column[r.route], winner, r.vc)
          "flit from an input VC that has no packet open on this output VC";
        FreeOwner(lock[r.route]);
        FreeOwner(column[r.route]);
        s.waiting := false;
        undefine s.head;
        undefine s.route;
      end;

      if winner = 0 then
        passed[r.vc] := 0;
      end;

      -- A streaming tile has its next one-flit packet right behind
      if STREAM & r.head & r.single then
        s.waiting := true;
        s.head := true;
        s.single := true;
        s.route := r.route;
      end;
      served_once[winner] := true;
    end;
    end;
  end;

  -- Hold a free output VC for its refused head winner
  -- The reservation covers the ignored cycle and the repeated request after
  -- it, and a grant on the output VC ends it. Age order implies it.
  for x: OutputVc do
    used := winner_found & granted_route = x;
    if used | !REFUSED_HOLD | AGE_ORDER then
      FreeHolder(reserve[x]);
    elsif head_found[x] then
      reserve[x].held := true;
      reserve[x].tile := head_tile[x];
    else
      reserve[x] := hold[x];
    end;
    if !used & head_found[x] & REFUSED_HOLD & !AGE_ORDER then
      hold[x] := reserve[x];
    else
      FreeHolder(hold[x]);
    end;
  end;

  -- Add refused heads to the waiting sets
  -- Tiles that join in one cycle are placed in the order of the head round
  -- robin from its pointer at the start of the cycle. Without age order a
  -- served tile stays out of a set that has members, so it cannot pass a
  -- waiting tile twice.
  if !EARLIER_RULES then
    for x: OutputVc do
      t := old_head_pointer[x];
      for n: Tile do
        if counted[t] & !granted[t] & tile[t].request.head & tile[t].request.route = x then
          if AGE_ORDER then
            if waiting_set[x][t] = 0 then
              waiting_set[x][t] := Members(x) + 1;
            end;
          elsif !(SERVED_SETS & served_set[x][t]
                  & exists j: Tile do old_waiting[x][j] != 0 end) then
            waiting_set[x][t] := 1;
          end;
        end;
        t := NextTile(t);
      end;
    end;
  end;

  -- Count refusals in a row
  for k: Tile do
    if counted[k] then
      if EARLIER_RULES | !eligible[k] | granted[k] then
        refusals[k] := 0;
      elsif refusals[k] < REFUSAL_LIMIT then
        refusals[k] := refusals[k] + 1;
      end;
    end;
  end;

  -- Add the head winner to the served set
  -- A grant that takes the last tile out of the waiting set starts a new
  -- round with the granted tile alone.
  if SERVED_SETS & !AGE_ORDER & !EARLIER_RULES & winner_found & tile[winner].request.head then
    alias x: tile[winner].request.route do
      if (exists j: Tile do old_waiting[x][j] != 0 end) & SetEmpty(x) then
        for k: Tile do
          served_set[x][k] := false;
        end;
      end;
      served_set[x][winner] := true;
    end;
  end;

  -- Compute the next request of each tile
  -- A refused tile asked as if granted, so the top ignores its next request,
  -- and its VC order stays as the real grants left it.
  for k: Tile do
    if counted[k] & !granted[k] then
      if !OLDEST_VC_FIRST then
        tile[k].pointer := tile[k].request.vc;
      end;
      tile[k].ignored := true;
    else
      if granted[k] then
        if OLDEST_VC_FIRST then
          MakeRecent(k, tile[k].request.vc);
        else
          tile[k].pointer := NextVc(tile[k].request.vc);
        end;
      end;
      PickRequest(k, granted[k] & tile[k].request.head & !tile[k].request.single);
    end;
  end;

  -- Move flits to the column and count returned credits
  for x: OutputVc do
    if credit_reg[x] then
      assert credits[x] < CORE_DEPTH "column credit above the core depth";
      credits[x] := credits[x] + 1;
    end;
    credit_reg[x] := credit_pin[x];
    credit_pin[x] := flight[x][2];
    flight[x][2] := flight[x][1];
    flight[x][1] := flight[x][0];
    flight[x][0] := CREDIT_LOOP & winner_found & granted_route = x;
  end;

  -- Pass each free output VC's turn
  -- The tile whose turn it was asks in the next cycle, so the turn goes to
  -- the oldest other waiting tile. A refused head winner keeps the turn and
  -- closes the output VC to heads through its ignored cycle.
  if Turns() then
    for x: OutputVc do
      expected[x] := turn[x];
      turn_held[x] := TURN_HOLD & head_found[x] & !(winner_found & granted_route = x);
      old_turn := turn[x];
      FreeHolder(turn[x]);
      if !lock[x].held & !SetEmpty(x) & credits[x] > 0 then
        if turn_held[x] then
          turn[x].held := true;
          turn[x].tile := head_tile[x];
        else
          for place: Place do
            for k: Tile do
              if !turn[x].held & place != 0 & waiting_set[x][k] = place
                 & !(old_turn.held & old_turn.tile = k) then
                turn[x].held := true;
                turn[x].tile := k;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Register xb_ready
  for k: Tile do
    for x: OutputVc do
      if EARLIER_RULES then
        tile[k].xb_ready[x] := old_credits[x] > 0
                               & (!old_lock[x].held | old_lock[x].tile = k);
      else
        tile[k].xb_ready[x] := ReadyBit(x, k);
      end;
    end;
  end;
end;

-- Start idle from any round robin position
-- Every tile starts with its VCs in reset order, and traffic reaches the
-- other orders.

ruleset c: Tile; h: Tile do
  startstate "idle, credits returned"
  begin
    for k: Tile do
      ResetTile(k);
      for x: OutputVc do
        waiting_set[x][k] := 0;
        served_set[x][k] := false;
        rivals[x][k] := false;
      end;
      refusals[k] := 0;
      repeats[k] := 0;
    end;
    channel_pointer := c;
    since_idle := RATE_WINDOW;
    rate_reached := false;
    for k: Tile do
      served_once[k] := false;
      if STREAM then
        for v: InputVc do
          for x: OutputVc do
            tile[k].vc[v].waiting := true;
            tile[k].vc[v].head := true;
            tile[k].vc[v].single := true;
            tile[k].vc[v].route := x;
          end;
        end;
      end;
    end;
    for x: OutputVc do
      head_pointer[x] := h;
      FreeHolder(turn[x]);
      FreeHolder(expected[x]);
      turn_held[x] := false;
      FreeHolder(hold[x]);
      FreeHolder(reserve[x]);
      FreeHolder(last_head[x]);
      FreeOwner(lock[x]);
      FreeOwner(column[x]);
      credits[x] := CORE_DEPTH;
      credit_pin[x] := false;
      credit_reg[x] := false;
      for f: FlightStage do
        flight[x][f] := false;
      end;
    end;
    for v: InputVc do
      passed[v] := 0;
      for u: InputVc do
        own_passes[v][u] := 0;
      end;
    end;
    ClearRequest(watched);
    EndPacketWait();
    stall := 0;
  end;
end;

-- Credit conservation and lock ownership

invariant "column credits conserved per VC"
  forall x: OutputVc do
    credits[x] + (credit_pin[x] ? 1 : 0) + (credit_reg[x] ? 1 : 0)
      + (flight[x][0] ? 1 : 0) + (flight[x][1] ? 1 : 0) + (flight[x][2] ? 1 : 0)
      = CORE_DEPTH
  end;

invariant "lock matches the packet open at the switch core"
  forall x: OutputVc do
    lock[x].held = column[x].held
    & (lock[x].held -> (lock[x].tile = column[x].tile & lock[x].vc = column[x].vc))
  end;

invariant "lock held exactly while its input VC owes a tail"
  forall k: Tile do forall v: InputVc do forall x: OutputVc do
    IsOwner(lock[x], k, v)
      = (tile[k].vc[v].waiting & !tile[k].vc[v].head & tile[k].vc[v].route = x)
  end end end;

invariant "waiting set places run from the front without gaps"
  !AGE_ORDER
  | forall x: OutputVc do forall k: Tile do
      waiting_set[x][k] <= Members(x)
      & (waiting_set[x][k] != 0 -> forall j: Tile do j = k | waiting_set[x][j] != waiting_set[x][k] end)
    end end;

-- Bounds reached

cover "tile 0 passed the full bound on its output VC"
  !WAIT_CHECK | exists v: InputVc do passed[v] = WAIT_BOUND end;

cover "another tile granted the full bound while tile 0 stays eligible"
  !REPEAT_CHECK | exists k: Tile do repeats[k] = REPEAT_BOUND end;

cover "another tile granted the full packet bound while tile 0 waits"
  !PACKET_CHECK
  | (packet_wait.active & exists k: Tile do packets[k] = PACKET_BOUND end);

cover "an input VC of tile 0 passed the full bound by another of its VCs"
  !OWN_VC_CHECK
  | exists v: InputVc do exists u: InputVc do own_passes[v][u] = OWN_VC_BOUND end end;

cover "no grant for the full bound while a packet waits"
  stall = STALL_BOUND;

cover "two cycles without a grant in a window of the full length"
  !RATE_CHECK | rate_reached;

-- Cases reached

cover "a head granted while another tile waits for the output VC"
  !ALTERNATION_CHECK
  | exists x: OutputVc do exists k: Tile do rivals[x][k] end end;

cover "tile 0 asks while other tiles wait for its output VC"
  !PACKET_CHECK
  | (tile[0].request.valid & !tile[0].ignored & tile[0].request.head
     & waiting_set[tile[0].request.route][0] = 0
     & OthersWait(tile[0].request.route, 0));

cover "tile 0 asks again for an output VC after asking for another one"
  !PACKET_CHECK | TILE_0_ONE_PACKET | OUTPUT_VC_COUNT = 1
  | (tile[0].request.valid & !tile[0].ignored & tile[0].request.head
     & waiting_set[tile[0].request.route][0] != 0 & !packet_wait.active);

cover "tile 0 has heads for two output VCs on three VCs"
  !TILE_0_SPLIT
  | ((forall v: InputVc do tile[0].vc[v].waiting end)
     & exists u: InputVc do exists v: InputVc do
         tile[0].vc[u].route != tile[0].vc[v].route
       end end);
