-- Allocation pipeline of one scheduler column, cycle by cycle, at two inputs and two outputs

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  ROW_DEPTH: 2;
  DOWNSTREAM_CREDITS: 2;
  CREDITED_OUTPUT: 0;
  LAUNCH_CHOICES: 8;    -- one per VC, output and tail bit, 0 is no launch

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  vc_t: 0..VCS-1;
  slot_t: 0..ROW_DEPTH-1;
  count_t: 0..ROW_DEPTH;
  credit_t: 0..DOWNSTREAM_CREDITS;
  iteration_t: 1..2;
  launch_t: 0..LAUNCH_CHOICES;

  flit_t: record
    vc: vc_t;
    head: boolean;
    tail: boolean;
    output: output_t;
  end;

  entry_t: record
    valid: boolean;
    granted: boolean;
    age: slot_t;
    flit: flit_t;
  end;

  pick_t: record
    valid: boolean;
    slot: slot_t;
    flit: flit_t;
  end;

  picks_t: array [input_t] of pick_t;

  owner_t: record
    valid: boolean;
    input: input_t;
  end;

  ingress_slot_t: record
    busy: boolean;
    vc: vc_t;
  end;

  slot_credit_t: record
    valid: boolean;
    slot: slot_t;
  end;

  open_packet_t: record
    valid: boolean;
    output: output_t;
  end;

  delivery_t: record
    valid: boolean;
    input: input_t;
  end;

var
  -- ingress side
  source: array [input_t] of array [vc_t] of open_packet_t;
  ingress: array [input_t] of array [slot_t] of ingress_slot_t;
  slot_credit: array [input_t] of slot_credit_t;
  slot_credit_next: array [input_t] of slot_credit_t;

  -- second half of the cycle is due
  launch_pending: boolean;

  -- scheduler
  mirror: array [input_t] of array [slot_t] of entry_t;
  first_picks: picks_t;
  second_slot: array [input_t] of slot_credit_t;
  second_head: array [output_t] of array [vc_t] of boolean;
  credit: array [vc_t] of credit_t;
  owner: array [output_t] of array [vc_t] of owner_t;
  grant_pointer: array [output_t] of input_t;
  accept_pointer: array [input_t] of output_t;

  -- downstream
  held: array [vc_t] of credit_t;
  delivery: array [output_t] of array [vc_t] of delivery_t;

-- Launch choices

function launch_flit(n: input_t; choice: launch_t): flit_t;
var
  flit: flit_t;
  index: 0..LAUNCH_CHOICES-1;
begin
  index := choice - 1;
  flit.vc := index / (OUTPUTS * 2);
  flit.output := (index / 2) % OUTPUTS;
  flit.tail := index % 2 = 1;
  flit.head := !source[n][flit.vc].valid;
  return flit;
end;

function slot_free(n: input_t; s: slot_t): boolean;
begin
  return !ingress[n][s].busy | (slot_credit[n].valid & slot_credit[n].slot = s);
end;

function lowest_free_slot(n: input_t): slot_t;
begin
  for s: slot_t do
    if slot_free(n, s) then
      return s;
    end;
  end;
  error "no free slot";
end;

function can_launch(n: input_t; choice: launch_t): boolean;
var
  v: vc_t;
  free: count_t;
  other: count_t;
begin
  if choice = 0 then
    return true;
  end;
  v := (choice - 1) / (OUTPUTS * 2);

  -- a request has one or two flits, a response one
  if v = 1 & (choice - 1) % 2 = 0 then
    return false;
  end;
  if source[n][v].valid then
    if source[n][v].output != ((choice - 1) / 2) % OUTPUTS | (choice - 1) % 2 = 0 then
      return false;
    end;
  end;

  -- slot reservation
  free := 0;
  other := 0;
  for s: slot_t do
    if slot_free(n, s) then
      free := free + 1;
    elsif ingress[n][s].vc != v then
      other := other + 1;
    end;
  end;
  if other = 0 then
    return free > 1;
  end;
  return free > 0;
end;

-- VC arbitration

function oldest(n: input_t; s: slot_t): boolean;
begin
  for t: slot_t do
    if t != s & mirror[n][t].valid then
      if mirror[n][t].flit.vc = mirror[n][s].flit.vc
         & mirror[n][t].flit.output = mirror[n][s].flit.output
         & mirror[n][t].age < mirror[n][s].age then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Only one output's downstream runs short of credits, the other always has room.
function credit_for(o: output_t; v: vc_t; k: iteration_t): boolean;
begin
  return o != CREDITED_OUTPUT | credit[v] >= k;
end;

function eligible(n: input_t; s: slot_t; k: iteration_t): boolean;
var
  o: output_t;
  v: vc_t;
begin
  if !mirror[n][s].valid then
    return false;
  end;
  if mirror[n][s].granted | !oldest(n, s) then
    return false;
  end;
  o := mirror[n][s].flit.output;
  v := mirror[n][s].flit.vc;
  if mirror[n][s].flit.head then
    return !owner[o][v].valid & credit_for(o, v, k);
  end;
  if !owner[o][v].valid then
    return false;
  end;
  return owner[o][v].input = n & credit_for(o, v, k);
end;

-- One request-grant-accept iteration on registered state

procedure iterate(k: iteration_t; var picks: picks_t);
var
  taken: array [output_t] of boolean;
  request: array [input_t] of array [output_t] of boolean;
  request_slot: array [input_t] of array [output_t] of slot_t;
  granted: array [output_t] of boolean;
  granted_input: array [output_t] of input_t;
  n: input_t;
  o: output_t;
  s: slot_t;
begin
  -- iteration 2 skips the ports of iteration 1, cancelled or not
  for j: output_t do
    taken[j] := false;
  end;
  if k = 2 then
    for i: input_t do
      if first_picks[i].valid then
        taken[first_picks[i].flit.output] := true;
      end;
    end;
  end;

  -- requests
  for i: input_t do
    for j: output_t do
      request[i][j] := false;
    end;
    if k = 1 | !first_picks[i].valid then
      for t: slot_t do
        if eligible(i, t, k) then
          o := mirror[i][t].flit.output;
          if !taken[o] then
            if !request[i][o] then
              request[i][o] := true;
              request_slot[i][o] := t;
            elsif mirror[i][t].flit.vc > mirror[i][request_slot[i][o]].flit.vc then
              request_slot[i][o] := t;
            end;
          end;
        end;
      end;
    end;
  end;

  -- grant
  for j: output_t do
    granted[j] := false;
    for step := 0 to INPUTS-1 do
      n := (grant_pointer[j] + step) % INPUTS;
      if !granted[j] & request[n][j] then
        granted[j] := true;
        granted_input[j] := n;
      end;
    end;
  end;

  -- accept
  for i: input_t do
    undefine picks[i];
    picks[i].valid := false;
    for step := 0 to OUTPUTS-1 do
      o := (accept_pointer[i] + step) % OUTPUTS;
      if !picks[i].valid & granted[o] then
        if granted_input[o] = i then
          s := request_slot[i][o];
          picks[i].valid := true;
          picks[i].slot := s;
          picks[i].flit := mirror[i][s].flit;
        end;
      end;
    end;
  end;
end;

-- Cancels of last cycle's iteration-1 picks

function cancelled(n: input_t): boolean;
begin
  if !first_picks[n].valid then
    return false;
  end;
  if second_slot[n].valid then
    if second_slot[n].slot = first_picks[n].slot then
      return true;
    end;
  end;
  return first_picks[n].flit.head
         & second_head[first_picks[n].flit.output][first_picks[n].flit.vc];
end;

-- Pick and commit

procedure spend(pick: pick_t);
var
  o: output_t;
  v: vc_t;
begin
  o := pick.flit.output;
  v := pick.flit.vc;
  if o = CREDITED_OUTPUT then
    assert credit[v] > 0 "egress credit overdrawn";
    credit[v] := credit[v] - 1;
  end;
end;

procedure claim_output_vc(n: input_t; pick: pick_t);
var
  o: output_t;
  v: vc_t;
begin
  o := pick.flit.output;
  v := pick.flit.vc;
  if pick.flit.tail then
    undefine owner[o][v];
    owner[o][v].valid := false;
  elsif pick.flit.head then
    owner[o][v].valid := true;
    owner[o][v].input := n;
  end;
end;

procedure commit(n: input_t; pick: pick_t; var credit_out: slot_credit_t);
var
  o: output_t;
  v: vc_t;
begin
  o := pick.flit.output;
  v := pick.flit.vc;
  assert mirror[n][pick.slot].valid "row-buffer entry granted twice";
  assert mirror[n][pick.slot].flit = pick.flit "grant names another flit";
  for t: slot_t do
    if t != pick.slot & mirror[n][t].valid then
      assert !(mirror[n][t].flit.vc = v & mirror[n][t].flit.output = o
               & mirror[n][t].age < mirror[n][pick.slot].age) "order lost per input, output and VC";
    end;
  end;

  -- packet integrity at the output
  if pick.flit.head then
    assert !delivery[o][v].valid "two packets interleaved on one output VC";
    if !pick.flit.tail then
      delivery[o][v].valid := true;
      delivery[o][v].input := n;
    end;
  else
    assert delivery[o][v].valid "body flit without its head on the output VC";
    assert delivery[o][v].input = n "two packets interleaved on one output VC";
    if pick.flit.tail then
      undefine delivery[o][v];
      delivery[o][v].valid := false;
    end;
  end;

  -- downstream buffer
  if o = CREDITED_OUTPUT then
    assert held[v] < DOWNSTREAM_CREDITS "downstream buffer overrun";
    held[v] := held[v] + 1;
  end;

  -- free the entry
  for t: slot_t do
    if t != pick.slot & mirror[n][t].valid then
      if mirror[n][t].flit.vc = v & mirror[n][t].age > mirror[n][pick.slot].age then
        mirror[n][t].age := mirror[n][t].age - 1;
      end;
    end;
  end;
  undefine mirror[n][pick.slot];
  mirror[n][pick.slot].valid := false;

  -- row-buffer credit
  assert !credit_out.valid "two row-buffer credits to one input";
  credit_out.valid := true;
  credit_out.slot := pick.slot;
end;

-- Allocation half of a cycle

procedure allocate();
var
  cancel: array [input_t] of boolean;
  first: picks_t;
  second: picks_t;
  o: output_t;
begin
  -- both iterations and the cancels, all from registered state
  for n: input_t do
    cancel[n] := cancelled(n);
  end;
  iterate(1, first);
  iterate(2, second);

  -- credits spent by this cycle's picks
  for n: input_t do
    if first[n].valid then
      spend(first[n]);
    end;
    if second[n].valid then
      spend(second[n]);
    end;
  end;

  -- cancelled picks give back their credit and entry
  for n: input_t do
    if cancel[n] then
      if first_picks[n].flit.output = CREDITED_OUTPUT then
        credit[first_picks[n].flit.vc] := credit[first_picks[n].flit.vc] + 1;
      end;
      if mirror[n][first_picks[n].slot].valid then
        mirror[n][first_picks[n].slot].granted := false;
      end;
    end;
  end;

  -- iteration-1 picks hold their entries until they commit
  for n: input_t do
    if first[n].valid then
      mirror[n][first[n].slot].granted := true;
    end;
  end;

  -- commit of last cycle's allocation
  for n: input_t do
    undefine slot_credit_next[n];
    slot_credit_next[n].valid := false;
    if first_picks[n].valid & !cancel[n] then
      commit(n, first_picks[n], slot_credit_next[n]);
      o := first_picks[n].flit.output;
      grant_pointer[o] := (n + 1) % INPUTS;
      accept_pointer[n] := (o + 1) % OUTPUTS;
    end;
    if second[n].valid then
      commit(n, second[n], slot_credit_next[n]);
    end;
  end;

  -- owners; iteration 2 writes last because an iteration-1 head that clashes with it is cancelled
  for n: input_t do
    if first[n].valid then
      claim_output_vc(n, first[n]);
    end;
  end;
  for n: input_t do
    if second[n].valid then
      claim_output_vc(n, second[n]);
    end;
  end;

  -- what the cancels of the next cycle need
  for n: input_t do
    undefine second_slot[n];
    second_slot[n].valid := second[n].valid;
    if second[n].valid then
      second_slot[n].slot := second[n].slot;
    end;
  end;
  for j: output_t do
    for v: vc_t do
      second_head[j][v] := exists n: input_t do
        second[n].valid & second[n].flit.head & second[n].flit.output = j & second[n].flit.vc = v
      end;
    end;
  end;

  first_picks := first;
end;

-- Launch half of a cycle

procedure launch(n: input_t; choice: launch_t);
var
  flit: flit_t;
  s: slot_t;
  age: count_t;
begin
  if choice != 0 then
    flit := launch_flit(n, choice);
    s := lowest_free_slot(n);
    assert !mirror[n][s].valid "launch overwrites a waiting entry";
    age := 0;
    for t: slot_t do
      if mirror[n][t].valid then
        if mirror[n][t].flit.vc = flit.vc then
          age := age + 1;
        end;
      end;
    end;
    mirror[n][s].valid := true;
    mirror[n][s].granted := false;
    mirror[n][s].age := age;
    mirror[n][s].flit := flit;
    if flit.tail then
      undefine source[n][flit.vc];
      source[n][flit.vc].valid := false;
    else
      source[n][flit.vc].valid := true;
      source[n][flit.vc].output := flit.output;
    end;
  end;

  -- the credit that this launch could use is spent now, the new one is registered
  if slot_credit[n].valid then
    assert ingress[n][slot_credit[n].slot].busy "row-buffer credit for a free slot";
    undefine ingress[n][slot_credit[n].slot];
    ingress[n][slot_credit[n].slot].busy := false;
  end;
  if choice != 0 then
    ingress[n][s].busy := true;
    ingress[n][s].vc := flit.vc;
  end;
  slot_credit[n] := slot_credit_next[n];
  undefine slot_credit_next[n];
end;

-- Initial state

startstate "reset"
begin
  for n: input_t do
    for v: vc_t do
      undefine source[n][v];
      source[n][v].valid := false;
    end;
    for s: slot_t do
      undefine ingress[n][s];
      ingress[n][s].busy := false;
      undefine mirror[n][s];
      mirror[n][s].valid := false;
    end;
    undefine slot_credit[n];
    slot_credit[n].valid := false;
    undefine slot_credit_next[n];
    undefine first_picks[n];
    first_picks[n].valid := false;
    undefine second_slot[n];
    second_slot[n].valid := false;
    accept_pointer[n] := 0;
  end;
  launch_pending := false;
  for v: vc_t do
    credit[v] := 0;
    held[v] := DOWNSTREAM_CREDITS;
  end;
  for o: output_t do
    for v: vc_t do
      undefine owner[o][v];
      owner[o][v].valid := false;
      second_head[o][v] := false;
      undefine delivery[o][v];
      delivery[o][v].valid := false;
    end;
    grant_pointer[o] := 0;
  end;
end;

-- Rules

-- A cycle is split in two rules so that the allocation, which does not depend on this cycle's
-- launches, is computed once per state rather than once per launch choice.
rule "allocate"
  !launch_pending
==>
begin
  allocate();
  launch_pending := true;
end;

ruleset first_choice: launch_t; second_choice: launch_t do
  rule "launch"
    launch_pending & can_launch(0, first_choice) & can_launch(1, second_choice)
  ==>
  begin
    launch(0, first_choice);
    launch(1, second_choice);
    launch_pending := false;
  end;
end;

-- The downstream frees an entry and sends its credit. The initial advertisement is the same
-- rule, because held starts at the full count.
ruleset v: vc_t do
  rule "credit return"
    !launch_pending & held[v] > 0
  ==>
  begin
    held[v] := held[v] - 1;
    credit[v] := credit[v] + 1;
  end;
end;

-- Properties

invariant "egress credits conserved"
  forall v: vc_t do
    credit[v] + held[v]
      + (exists n: input_t do first_picks[n].valid
           & first_picks[n].flit.output = CREDITED_OUTPUT & first_picks[n].flit.vc = v end ? 1 : 0)
      = DOWNSTREAM_CREDITS
  end;

invariant "mirror entry backed by an ingress slot"
  forall n: input_t do forall s: slot_t do
    (mirror[n][s].valid -> ingress[n][s].busy & ingress[n][s].vc = mirror[n][s].flit.vc)
    & (slot_credit[n].valid & slot_credit[n].slot = s -> ingress[n][s].busy & !mirror[n][s].valid)
  end end;

invariant "granted entries are the open iteration-1 picks"
  forall n: input_t do forall s: slot_t do
    mirror[n][s].valid -> (mirror[n][s].granted = (first_picks[n].valid & first_picks[n].slot = s))
  end end;

invariant "owner matches the packets on the output"
  forall o: output_t do forall v: vc_t do
    !(exists n: input_t do
        first_picks[n].valid & first_picks[n].flit.output = o & first_picks[n].flit.vc = v end)
    -> owner[o][v].valid = delivery[o][v].valid
       & (owner[o][v].valid -> owner[o][v].input = delivery[o][v].input)
  end end;

-- Every input either gets all its row-buffer slots back or commits a grant again, whatever state
-- it is in. An input whose picks were all cancelled for ever would fail this, as well as one that
-- deadlocks or leaks a slot.
ruleset n: input_t do
  liveness "input keeps draining"
    (forall s: slot_t do slot_free(n, s) end)
    | second_slot[n].valid
    | (first_picks[n].valid & !cancelled(n))
end;
