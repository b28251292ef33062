-- Svir-PRF request, grant and replay between the scheduler and the register file

const
  NUM_SLOTS    : 4;
  NUM_ROWS     : 3;
  AGE_MAX      : 2;
  DRAIN        : 2;
  -- Arbitration replays a request at most once at each age below the top, and at most
  -- (NUM_SLOTS - 1) / 2 times at the top age, because each of those sends at least two
  -- slots from ahead of it to behind it.
  REPLAY_BOUND : AGE_MAX + (NUM_SLOTS - 1) / 2;

type
  Slot      : scalarset(NUM_SLOTS);
  Place     : 0..NUM_SLOTS-1;
  Bank      : scalarset(2);
  Row       : scalarset(NUM_ROWS);
  Tag       : record bank : Bank; row : Row; end;
  Age       : 0..AGE_MAX;
  NewAge    : 0..AGE_MAX-1;
  Rank      : 0..NUM_SLOTS;
  -- one above the bound, so that the invariant and not a range error reports it
  Count     : 0..REPLAY_BOUND+1;
  Answer    : enum { NONE, GRANT, REPLAY };
  Phase     : enum { FREE, RESTING, ON_PINS, IN_REQUEST, IN_ANSWER };
  BistState : enum { IDLE, PENDING, RUNNING };

  Request : record
    valid : boolean;
    tag   : Tag;
    age   : Age;
  end;

  Operation : record
    phase   : Phase;
    tag     : Tag;
    age     : Age;
    replays : Count;
  end;

var
  -- scheduler side
  op       : array [Slot] of Operation;

  -- request pins in the current cycle R
  pins     : array [Slot] of Request;

  -- register file: request register (R+1) and replay register (R+2)
  request  : array [Slot] of Request;
  reply    : array [Slot] of Answer;

  -- tie order: slots ahead of each slot
  place    : array [Slot] of Place;

  -- BIST sequencer
  bist     : BistState;
  drain    : 0..DRAIN;


function BankOf(tag : Tag) : Bank;
begin
  return tag.bank;
end;

function Ahead(a : Slot; b : Slot) : boolean;
begin
  return place[a] < place[b];
end;


-- Grant logic, written the way the arbiter computes it

function LeaderBeats(a : Slot; b : Slot) : boolean;
begin
  return request[a].age > request[b].age
         | (request[a].age = request[b].age & Ahead(a, b));
end;

-- oldest member of request i's group
function Leader(i : Slot) : Slot;
var
  best : Slot;
begin
  best := i;
  for j : Slot do
    if request[j].valid then
      if request[j].tag = request[i].tag & LeaderBeats(j, best) then
        best := j;
      end;
    end;
  end;
  return best;
end;

-- groups of the same bank that are older than each request's group
procedure RankGroups(var rank : array [Slot] of Rank);
var
  leader : array [Slot] of Slot;
begin
  for i : Slot do
    if request[i].valid then
      leader[i] := Leader(i);
    end;
  end;
  for i : Slot do
    if request[i].valid then
      rank[i] := 0;
      for j : Slot do
        if request[j].valid & leader[j] = j & j != leader[i]
           & BankOf(request[j].tag) = BankOf(request[i].tag) then
          if LeaderBeats(j, leader[i]) then
            rank[i] := rank[i] + 1;
          end;
        end;
      end;
    else
      undefine rank[i];
    end;
  end;
end;

-- BIST refuses every request in its grant cycle R+1
function Refusing() : boolean;
begin
  return bist != IDLE;
end;


-- Grant rule as the interface states it, written per tag

function TagValid(tag : Tag) : boolean;
begin
  return exists j : Slot do request[j].valid & request[j].tag = tag end;
end;

function TagAge(tag : Tag) : Age;
var
  age : Age;
begin
  age := 0;
  for j : Slot do
    if request[j].valid & request[j].tag = tag & request[j].age > age then
      age := request[j].age;
    end;
  end;
  return age;
end;

-- first in tie order of the tag's oldest members
function TagFirst(tag : Tag) : Slot;
var
  first : Slot;
  found : boolean;
  age   : Age;
begin
  found := false;
  age := TagAge(tag);
  for j : Slot do
    if request[j].valid & request[j].tag = tag & request[j].age = age then
      if !found | Ahead(j, first) then
        first := j;
        found := true;
      end;
    end;
  end;
  return first;
end;

function TagOlder(a : Tag; b : Tag) : boolean;
begin
  return TagAge(a) > TagAge(b)
         | (TagAge(a) = TagAge(b) & Ahead(TagFirst(a), TagFirst(b)));
end;

function TagGranted(tag : Tag; var next : array [Slot] of Answer) : boolean;
begin
  return exists j : Slot do
    request[j].valid & request[j].tag = tag & next[j] = GRANT
  end;
end;

procedure CheckReplies(var next : array [Slot] of Answer; var rank : array [Slot] of Rank);
var
  granted  : 0..NUM_ROWS;
  distinct : 0..NUM_ROWS;
  wanted   : 0..NUM_ROWS;
  present  : array [Row] of boolean;
  served   : array [Row] of boolean;
  t        : Tag;
  g        : Tag;
  r        : Tag;
begin
  for i : Slot do
    if request[i].valid then
      assert next[i] != NONE "valid request without an answer";
    else
      assert next[i] = NONE "answer to an invalid request";
    end;
    if Refusing() then
      assert next[i] != GRANT "grant while BIST is busy";
    end;
  end;

  for b : Bank do
    granted := 0;
    distinct := 0;
    for row : Row do
      t.bank := b;
      t.row := row;
      present[row] := TagValid(t);
      served[row] := present[row] & TagGranted(t, next);
      if present[row] then
        distinct := distinct + 1;
      end;
      if served[row] then
        granted := granted + 1;
      end;
    end;
    assert granted <= 2 "more than two groups granted in one bank";
    if Refusing() then
      wanted := 0;
    elsif distinct > 2 then
      wanted := 2;
    else
      wanted := distinct;
    end;
    assert granted = wanted "bank left a read port idle";

    for i : Slot do
      if request[i].valid & BankOf(request[i].tag) = b then
        assert (next[i] = GRANT) = served[request[i].tag.row]
          "equal tags answered differently";
      end;
    end;

    for row_g : Row do
      for row_r : Row do
        if served[row_g] & present[row_r] & !served[row_r] then
          g.bank := b;
          g.row := row_g;
          r.bank := b;
          r.row := row_r;
          assert TagOlder(g, r) "a younger group was granted over an older one";
        end;
      end;
    end;
  end;

  -- the older granted group of a bank reads copy 0
  for i : Slot do
    for j : Slot do
      if next[i] = GRANT & next[j] = GRANT
         & request[i].tag != request[j].tag
         & BankOf(request[i].tag) = BankOf(request[j].tag) then
        assert rank[i] != rank[j] "two groups on one read copy";
        if TagOlder(request[i].tag, request[j].tag) then
          assert rank[i] = 0 "older group not on copy 0";
        end;
      end;
    end;
  end;
end;


-- Scheduler: each free slot may start a request with any tag and a
-- young age. A replayed request goes out again in the cycle after the
-- replay arrives, one step older.

-- Free slots decide one at a time in tie order, so a cycle's choices
-- make one chain of states.
function NextToDecide(k : Slot) : boolean;
begin
  return op[k].phase = FREE
         & forall j : Slot do op[j].phase != FREE | !Ahead(j, k) end;
end;

ruleset k : Slot; bank : Bank; row : Row; age : NewAge do
  rule "issue"
    NextToDecide(k)
  ==>
  begin
    pins[k].valid := true;
    pins[k].tag.bank := bank;
    pins[k].tag.row := row;
    pins[k].age := age;
    op[k].phase := ON_PINS;
    op[k].tag := pins[k].tag;
    op[k].age := age;
    op[k].replays := 0;
  end;
end;

ruleset k : Slot do
  rule "stay idle"
    NextToDecide(k)
  ==>
  begin
    op[k].phase := RESTING;
  end;
end;


-- One clock edge, with the BIST start from AXI and the march end as inputs

ruleset start : boolean; finish : boolean do
  rule "clock"
    forall k : Slot do op[k].phase != FREE end
    & (start -> bist = IDLE)
    & (finish -> bist = RUNNING)
  ==>
  var
    next_reply   : array [Slot] of Answer;
    next_pins    : array [Slot] of Request;
    next_place   : array [Slot] of Place;
    rank         : array [Slot] of Rank;
    waiting      : 0..NUM_SLOTS;
  begin
    -- answers at the scheduler (R+2)
    for k : Slot do
      if reply[k] != NONE then
        if op[k].phase != IN_ANSWER then
          error "answer the scheduler does not expect";
        end;
      elsif op[k].phase = IN_ANSWER then
        error "request left without an answer";
      end;
    end;

    -- grant (R+1)
    RankGroups(rank);
    for k : Slot do
      if !request[k].valid then
        next_reply[k] := NONE;
      elsif !Refusing() & rank[k] < 2 then
        next_reply[k] := GRANT;
      else
        next_reply[k] := REPLAY;
        if !Refusing() then
          op[k].replays := op[k].replays + 1;
        end;
      end;
    end;
    CheckReplies(next_reply, rank);

    -- tie order: granted slots go behind the others, keeping their order
    waiting := 0;
    for k : Slot do
      if next_reply[k] != GRANT then
        waiting := waiting + 1;
      end;
    end;
    for k : Slot do
      next_place[k] := 0;
      for j : Slot do
        if Ahead(j, k) & ((next_reply[j] = GRANT) = (next_reply[k] = GRANT)) then
          next_place[k] := next_place[k] + 1;
        end;
      end;
      if next_reply[k] = GRANT then
        next_place[k] := next_place[k] + waiting;
      end;
    end;

    -- scheduler reaction
    for k : Slot do
      next_pins[k].valid := false;
      undefine next_pins[k].tag;
      undefine next_pins[k].age;
      switch op[k].phase
      case IN_ANSWER:
        if reply[k] = GRANT then
          op[k].phase := FREE;
          undefine op[k].tag;
          undefine op[k].age;
          undefine op[k].replays;
        else
          if op[k].age < AGE_MAX then
            op[k].age := op[k].age + 1;
          end;
          op[k].phase := ON_PINS;
          next_pins[k].valid := true;
          next_pins[k].tag := op[k].tag;
          next_pins[k].age := op[k].age;
        end;
      case IN_REQUEST:
        op[k].phase := IN_ANSWER;
      case ON_PINS:
        op[k].phase := IN_REQUEST;
      case RESTING:
        op[k].phase := FREE;
      else
      end;
    end;

    -- registers
    reply := next_reply;
    place := next_place;
    request := pins;
    pins := next_pins;

    -- BIST: pending drains the read pipeline, then the march runs
    switch bist
    case IDLE:
      if start then
        bist := PENDING;
        drain := 0;
      end;
    case PENDING:
      if drain = DRAIN - 1 then
        bist := RUNNING;
        undefine drain;
      else
        drain := drain + 1;
      end;
    case RUNNING:
      if finish then
        bist := IDLE;
      end;
    end;
  end;
end;


-- Slots are a scalarset, so Rumur merges states that differ only by a renaming of
-- slots and their places. Any reset order is one such renaming of the index order.
startstate "after reset"
var
  position : Place;
begin
  position := 0;
  for k : Slot do
    op[k].phase := FREE;
    undefine op[k].tag;
    undefine op[k].age;
    undefine op[k].replays;
    pins[k].valid := false;
    undefine pins[k].tag;
    undefine pins[k].age;
    request[k].valid := false;
    undefine request[k].tag;
    undefine request[k].age;
    reply[k] := NONE;
    place[k] := position;
    if position < NUM_SLOTS - 1 then
      position := position + 1;
    end;
  end;
  bist := IDLE;
  undefine drain;
end;


invariant "one request in flight per slot"
  forall k : Slot do
    (op[k].phase = ON_PINS) = pins[k].valid
    & (op[k].phase = IN_REQUEST) = request[k].valid
    & (op[k].phase = IN_ANSWER) = (reply[k] != NONE)
  end;

invariant "request replayed beyond the bound"
  forall k : Slot do
    isundefined(op[k].replays) | op[k].replays <= REPLAY_BOUND
  end;
