-- Row-buffer slots of one column, event by event, at two inputs and two outputs

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  ROW_DEPTH: 3;
  CREDITED_OUTPUT: 0;
  REQUEST_CREDITS: 1;
  REQUEST_OUTPUTS: 2;   -- requests go to outputs below this, from the credited output 0
  PACKET_FLITS: 3;      -- longest packet, 1 to 3 flits

  -- ingress slot rules
  SLOT_SHARED: 0;          -- the other VC keeps a slot, held or free
  SLOT_KEPT_AT_LAUNCH: 1;  -- and an open packet a free one from the launch of its head
  SLOT_KEPT_AT_GRANT: 2;   -- or from the grant of its head or body
  SLOT_RULE: SLOT_KEPT_AT_GRANT;

type
  input_t: scalarset(INPUTS);
  output_t: 0..OUTPUTS-1;
  vc_t: 0..VCS-1;
  position_t: 0..ROW_DEPTH-1;
  count_t: 0..ROW_DEPTH;
  credit_t: 0..REQUEST_CREDITS;

  kind_t: enum { SINGLE, HEAD, BODY, TAIL };

  -- The slot that a flit sits in matters to no rule, so the row buffer of an input is kept as
  -- its queues per output and VC, oldest first.
  queue_t: record
    length: count_t;
    flits: array [position_t] of kind_t;
  end;

  open_packet_t: record
    valid: boolean;
    output: output_t;
    body: boolean;      -- body flit launched
  end;

  owner_t: record
    valid: boolean;
    input: input_t;
  end;

var
  buffer: array [input_t] of array [output_t] of array [vc_t] of queue_t;
  source: array [input_t] of array [vc_t] of open_packet_t;
  owner: array [output_t] of array [vc_t] of owner_t;
  request_credit: credit_t;
  response_delivered: boolean;

-- Slots

function held(n: input_t; v: vc_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for o: output_t do
    total := total + buffer[n][o][v].length;
  end;
  return total;
end;

-- An open packet of VC u whose next flit must find a free slot. Under the grant rule that is
-- once its last flit has left, that is when no head or body ends its queue.
function kept(n: input_t; u: vc_t): boolean;
var
  o: output_t;
  last: kind_t;
begin
  if !source[n][u].valid then
    return false;
  end;
  o := source[n][u].output;
  switch SLOT_RULE
    case SLOT_KEPT_AT_LAUNCH:
      return true;
    case SLOT_KEPT_AT_GRANT:
      if buffer[n][o][u].length = 0 then
        return true;
      end;
      last := buffer[n][o][u].flits[buffer[n][o][u].length - 1];
      return last != HEAD & last != BODY;
  else
    return false;
  end;
end;

-- VC v may take a slot if afterwards every other VC still holds a slot or finds a free one,
-- and every other VC with a kept slot still finds a free one.
function slot_allowed(n: input_t; v: vc_t): boolean;
var
  free: count_t;
begin
  free := ROW_DEPTH;
  for u: vc_t do
    free := free - held(n, u);
  end;
  if free = 0 then
    return false;
  end;
  for u: vc_t do
    if u != v & (held(n, u) = 0 | kept(n, u)) & free = 1 then
      return false;
    end;
  end;
  return true;
end;

function can_launch(n: input_t; o: output_t; v: vc_t; kind: kind_t): boolean;
begin
  if v = 0 & o >= REQUEST_OUTPUTS then
    return false;
  end;
  if source[n][v].valid then
    if source[n][v].output != o | kind = SINGLE | kind = HEAD then
      return false;
    end;
    if kind = BODY & (source[n][v].body | PACKET_FLITS < 3) then
      return false;
    end;
  else
    if kind = BODY | kind = TAIL | (kind = HEAD & PACKET_FLITS < 2) then
      return false;
    end;
  end;
  return slot_allowed(n, v);
end;

-- Grants

function request_credit_possible(): boolean;
begin
  return request_credit > 0 | response_delivered;
end;

-- The oldest flit of a queue, on a free output VC for a head or on its own packet's for a
-- body or tail. A request for the credited output also needs a credit, now or one that the
-- downstream may still return.
function could_leave(n: input_t; o: output_t; v: vc_t; now: boolean): boolean;
var
  kind: kind_t;
begin
  if buffer[n][o][v].length = 0 then
    return false;
  end;
  if v = 0 & o = CREDITED_OUTPUT then
    if now & request_credit = 0 then
      return false;
    end;
    if !request_credit_possible() then
      return false;
    end;
  end;
  kind := buffer[n][o][v].flits[0];
  if kind = BODY | kind = TAIL then
    return owner[o][v].valid & owner[o][v].input = n;
  end;
  return !owner[o][v].valid;
end;

-- The next flit of an open packet, or a head for a free output VC that may get a credit
function useful_launch(n: input_t; o: output_t; v: vc_t; kind: kind_t): boolean;
begin
  if !can_launch(n, o, v, kind) then
    return false;
  end;
  if kind = BODY | kind = TAIL then
    return true;
  end;
  if owner[o][v].valid then
    return false;
  end;
  return v = 1 | o != CREDITED_OUTPUT | request_credit_possible();
end;

-- Initial state

startstate "reset"
begin
  for n: input_t do
    for o: output_t do
      for v: vc_t do
        undefine buffer[n][o][v];
        buffer[n][o][v].length := 0;
      end;
    end;
    for v: vc_t do
      undefine source[n][v];
      source[n][v].valid := false;
    end;
  end;
  for o: output_t do
    for v: vc_t do
      undefine owner[o][v];
      owner[o][v].valid := false;
    end;
  end;
  request_credit := 0;
  response_delivered := false;
end;

-- Rules

ruleset n: input_t; o: output_t; v: vc_t; kind: kind_t do
  rule "launch"
    can_launch(n, o, v, kind)
  ==>
  begin
    buffer[n][o][v].flits[buffer[n][o][v].length] := kind;
    buffer[n][o][v].length := buffer[n][o][v].length + 1;
    if kind = HEAD then
      source[n][v].valid := true;
      source[n][v].output := o;
      source[n][v].body := false;
    elsif kind = BODY then
      source[n][v].body := true;
    else
      undefine source[n][v];
      source[n][v].valid := false;
    end;
  end;
end;

-- A grant commits the flit and returns its slot at once. Launches of the same input in the
-- cycles between the two events commute with the return, so nothing is lost by joining them.
ruleset n: input_t; o: output_t; v: vc_t do
  rule "grant"
    could_leave(n, o, v, true)
  ==>
  var
    kind: kind_t;
  begin
    kind := buffer[n][o][v].flits[0];
    if v = 0 & o = CREDITED_OUTPUT then
      request_credit := request_credit - 1;
    end;
    if v = 1 & o = CREDITED_OUTPUT & (kind = SINGLE | kind = TAIL) then
      response_delivered := true;
    end;

    if kind = HEAD then
      owner[o][v].valid := true;
      owner[o][v].input := n;
    elsif kind != BODY then
      undefine owner[o][v];
      owner[o][v].valid := false;
    end;

    for p: position_t do
      if p + 1 < buffer[n][o][v].length then
        buffer[n][o][v].flits[p] := buffer[n][o][v].flits[p + 1];
      end;
    end;
    buffer[n][o][v].length := buffer[n][o][v].length - 1;
    undefine buffer[n][o][v].flits[buffer[n][o][v].length];
  end;
end;

-- The downstream of the credited output returns a request credit only for a response packet
-- delivered to it since its last request credit.
rule "request credit"
  request_credit < REQUEST_CREDITS & response_delivered
==>
begin
  request_credit := request_credit + 1;
  response_delivered := false;
end;

-- Properties

-- No flit can ever be granted again, whatever the sources, the scheduler and the downstream
-- do: every flit waits for an output VC that another packet holds or for a request credit that
-- the downstream withholds, and no input can launch the next flit of an open packet or a head
-- for an output VC that could take it.
invariant "no deadlock"
  (exists n: input_t do exists o: output_t do exists v: vc_t do
     could_leave(n, o, v, false)
   end end end)
  | (exists n: input_t do exists o: output_t do exists v: vc_t do exists kind: kind_t do
       useful_launch(n, o, v, kind)
     end end end end);
