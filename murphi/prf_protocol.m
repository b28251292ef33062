-- Svir-PRF request, grant and replay between the scheduler and the register file

const
  NUM_SLOTS    : 3;
  NUM_ROWS     : 3;
  AGE_MAX      : 1;
  DRAIN        : 2;
  -- Arbitration replays a request at most once at each age below the top, and at most
  -- (NUM_SLOTS - 1) / 2 times at the top age, because each of those sends at least two
  -- slots from ahead of it to behind it in its bank's order, and its own slot stays
  -- put while no other request of its bank comes into it at the top age.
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
  Phase     : enum { FREE, ON_PINS, IN_REQUEST, IN_ANSWER };
  BistState : enum { IDLE, PENDING, RUNNING };

  -- own: sent by the slot's operation, not by other scheduler traffic
  Request : record
    valid : boolean;
    own   : boolean;
    tag   : Tag;
    age   : Age;
  end;

  -- age: of the request the register file took last, so a reissue on the
  -- pins is one step older and a new request on the pins equal
  Operation : record
    phase   : Phase;
    tag     : Tag;
    age     : Age;
    replays : Count;
  end;

var
  -- scheduler side
  op       : array [Slot] of Operation;
  decided  : array [Slot] of boolean;

  -- request pins in the current cycle R
  pins     : array [Slot] of Request;

  -- register file: request register (R+1) and replay register (R+2)
  request  : array [Slot] of Request;
  reply    : array [Slot] of Answer;

  -- tie order of each bank: slots ahead of each slot
  place    : array [Bank] of array [Slot] of Place;

  -- BIST sequencer, stepped after the register file at each edge
  bist     : BistState;
  drain    : 0..DRAIN;
  bist_due : boolean;


function BankOf(tag : Tag) : Bank;
begin
  return tag.bank;
end;

function Ahead(b : Bank; x : Slot; y : Slot) : boolean;
begin
  return place[b][x] < place[b][y];
end;


-- Grant logic, written the way the arbiter computes it

function LeaderBeats(a : Slot; b : Slot) : boolean;
begin
  return request[a].age > request[b].age
         | (request[a].age = request[b].age & Ahead(BankOf(request[b].tag), a, b));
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

-- a grant at the top age moves the slot in its request's bank only
function Moves(b : Bank; k : Slot; var next : array [Slot] of Answer) : boolean;
begin
  return next[k] = GRANT & request[k].age = AGE_MAX & BankOf(request[k].tag) = b;
end;


-- Grant rule as the interface states it, written per tag

procedure CheckReplies(var next : array [Slot] of Answer; var rank : array [Slot] of Rank);
var
  granted  : 0..NUM_ROWS;
  distinct : 0..NUM_ROWS;
  wanted   : 0..NUM_ROWS;
  row      : Row;
  present  : array [Row] of boolean;
  served   : array [Row] of boolean;
  age      : array [Row] of Age;
  first    : array [Row] of Slot;
  older    : array [Row] of array [Row] of boolean;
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
    -- each tag's age and its first oldest member in the bank's order
    for r : Row do
      present[r] := false;
      served[r] := false;
      undefine age[r];
      undefine first[r];
    end;
    for j : Slot do
      if request[j].valid & BankOf(request[j].tag) = b then
        row := request[j].tag.row;
        if !present[row] then
          age[row] := request[j].age;
          first[row] := j;
        elsif request[j].age > age[row]
              | (request[j].age = age[row] & Ahead(b, j, first[row])) then
          age[row] := request[j].age;
          first[row] := j;
        end;
        present[row] := true;
        if next[j] = GRANT then
          served[row] := true;
        end;
      end;
    end;
    for g : Row do
      for r : Row do
        if present[g] & present[r] then
          older[g][r] := age[g] > age[r]
                         | (age[g] = age[r] & Ahead(b, first[g], first[r]));
        else
          undefine older[g][r];
        end;
      end;
    end;

    granted := 0;
    distinct := 0;
    for r : Row do
      if present[r] then
        distinct := distinct + 1;
      end;
      if served[r] then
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

    for g : Row do
      for r : Row do
        if served[g] & present[r] & !served[r] then
          assert older[g][r] "a younger group was granted over an older one";
        end;
      end;
    end;

    -- the older granted group of a bank reads copy 0
    for i : Slot do
      for j : Slot do
        if next[i] = GRANT & next[j] = GRANT
           & BankOf(request[i].tag) = b & BankOf(request[j].tag) = b
           & request[i].tag.row != request[j].tag.row then
          assert rank[i] != rank[j] "two groups on one read copy";
          if older[request[i].tag.row][request[j].tag.row] then
            assert rank[i] = 0 "older group not on copy 0";
          end;
        end;
      end;
    end;
  end;
end;


-- Scheduler: each slot holds one operation, which may start a request
-- with any tag and a young age when it is free. A replayed request goes
-- out again in the cycle after the replay arrives, one step older.

-- Free slots decide one at a time, so a cycle's choices make one chain of
-- states. The order is the sum of a slot's places, which a swap of the
-- banks leaves alone, and slots that tie on it may go in either order.
function Before(j : Slot; k : Slot) : boolean;
var
  sum_j : 0..2*(NUM_SLOTS-1);
  sum_k : 0..2*(NUM_SLOTS-1);
begin
  sum_j := 0;
  sum_k := 0;
  for b : Bank do
    sum_j := sum_j + place[b][j];
    sum_k := sum_k + place[b][k];
  end;
  return sum_j < sum_k;
end;

function NextToDecide(k : Slot) : boolean;
begin
  return !bist_due & !decided[k]
         & forall j : Slot do decided[j] | !Before(j, k) end;
end;

ruleset k : Slot; bank : Bank; row : Row; age : NewAge do
  rule "issue"
    NextToDecide(k)
  ==>
  begin
    pins[k].valid := true;
    pins[k].own := true;
    pins[k].tag.bank := bank;
    pins[k].tag.row := row;
    pins[k].age := age;
    op[k].phase := ON_PINS;
    op[k].tag := pins[k].tag;
    op[k].age := age;
    op[k].replays := 0;
    decided[k] := true;
  end;
end;

ruleset k : Slot do
  rule "stay idle"
    NextToDecide(k)
  ==>
  begin
    decided[k] := true;
  end;
end;


-- One clock edge of the register file and the scheduler

procedure Clock();
var
  next_reply   : array [Slot] of Answer;
  next_pins    : array [Slot] of Request;
  next_place   : array [Bank] of array [Slot] of Place;
  rank         : array [Slot] of Rank;
  moving       : array [Slot] of boolean;
  staying      : 0..NUM_SLOTS;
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
      if request[k].own & !Refusing() then
        op[k].replays := op[k].replays + 1;
      end;
    end;
  end;
  CheckReplies(next_reply, rank);

  -- tie orders: moving slots go behind the others, keeping their order
  for b : Bank do
    staying := 0;
    for k : Slot do
      moving[k] := Moves(b, k, next_reply);
      if !moving[k] then
        staying := staying + 1;
      end;
    end;
    for k : Slot do
      next_place[b][k] := 0;
      for j : Slot do
        if moving[j] = moving[k] & Ahead(b, j, k) then
          next_place[b][k] := next_place[b][k] + 1;
        end;
      end;
      if moving[k] then
        next_place[b][k] := next_place[b][k] + staying;
      end;
    end;
  end;

  -- scheduler reaction
  for k : Slot do
    next_pins[k].valid := false;
    undefine next_pins[k].own;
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
        op[k].phase := ON_PINS;
        next_pins[k].valid := true;
        next_pins[k].own := true;
        next_pins[k].tag := op[k].tag;
        next_pins[k].age := op[k].age;
        if op[k].age < AGE_MAX then
          next_pins[k].age := op[k].age + 1;
        end;
      end;
    case IN_REQUEST:
      op[k].phase := IN_ANSWER;
    case ON_PINS:
      op[k].phase := IN_REQUEST;
      op[k].age := pins[k].age;
    else
    end;
  end;

  -- registers
  for k : Slot do
    if request[k].valid & request[k].own then
      reply[k] := next_reply[k];
    else
      reply[k] := NONE;
    end;
    decided[k] := op[k].phase != FREE;
  end;
  place := next_place;
  request := pins;
  pins := next_pins;
  bist_due := true;
end;

function ClockReady() : boolean;
begin
  return !bist_due & forall k : Slot do decided[k] end;
end;

rule "clock"
  ClockReady()
==>
begin
  Clock();
end;

-- R+2 of a replayed request, or its reissue on the pins (new requests are below the top)
function BetweenIssues(k : Slot) : boolean;
begin
  return (op[k].phase = IN_ANSWER & reply[k] = REPLAY)
         | (op[k].phase = ON_PINS & (pins[k].age != op[k].age | op[k].age = AGE_MAX));
end;

-- Between a replayed request's issues, other operations of the scheduler may
-- use its slot, one request per cycle in all. Such a request goes straight
-- into the request register, since nothing sees its pin cycle, and its
-- answer is dropped. Once the replayed request was at the top age, no
-- request of its bank at the top age may come into the slot (the condition
-- of the bound).
ruleset k : Slot; bank : Bank; row : Row; age : Age do
  rule "clock with other traffic"
    ClockReady() & BetweenIssues(k)
    & !(op[k].age = AGE_MAX & bank = BankOf(op[k].tag) & age = AGE_MAX)
  ==>
  begin
    request[k].valid := true;
    request[k].own := false;
    request[k].tag.bank := bank;
    request[k].tag.row := row;
    request[k].age := age;
    Clock();
  end;
end;

-- The same edge for the BIST sequencer, with the start from AXI and the
-- march end as inputs. Pending drains the read pipeline, then the march runs.
-- It is a step of its own so that these inputs do not multiply the clock's
-- choices of other traffic.
ruleset start : boolean; finish : boolean do
  rule "BIST edge"
    bist_due & (start -> bist = IDLE) & (finish -> bist = RUNNING)
  ==>
  begin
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
    bist_due := false;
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
    decided[k] := false;
    pins[k].valid := false;
    undefine pins[k].own;
    undefine pins[k].tag;
    undefine pins[k].age;
    request[k].valid := false;
    undefine request[k].own;
    undefine request[k].tag;
    undefine request[k].age;
    reply[k] := NONE;
    for b : Bank do
      place[b][k] := position;
    end;
    if position < NUM_SLOTS - 1 then
      position := position + 1;
    end;
  end;
  bist := IDLE;
  undefine drain;
  bist_due := false;
end;


invariant "one request of the operation in flight"
  forall k : Slot do
    (op[k].phase = ON_PINS) = pins[k].valid
    & (op[k].phase = IN_REQUEST) = (request[k].valid & request[k].own)
    & (op[k].phase = IN_ANSWER) = (reply[k] != NONE)
  end;

invariant "request replayed beyond the bound"
  forall k : Slot do
    isundefined(op[k].replays) | op[k].replays <= REPLAY_BOUND
  end;
