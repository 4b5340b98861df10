-- Allocation pipeline of one scheduler column, cycle by cycle, at two inputs and two outputs

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  ROW_DEPTH: 2;
  DOWNSTREAM_CREDITS: 2;
  CREDITED_OUTPUT: 0;
  LAUNCH_CHOICES: 8;    -- one per VC, output and tail bit, 0 is no launch
  STALL_LIMIT: 3;       -- cycles without a commit while a flit could leave
  RESPONSES: true;      -- VC 1 carries traffic
  RESPONSE_FLITS: 1;    -- longest response packet, 1 or 2
  REQUEST_OUTPUTS: 2;   -- requests go to outputs below this, from the credited output 0
  ITERATION_TWO: true;
  STALL_CHECK: true;

  -- ingress slot rules
  SLOT_SHARED: 0;          -- the other VC keeps a slot, held or free
  SLOT_KEPT_AT_LAUNCH: 1;  -- and an open packet a free one from the launch of its head
  SLOT_KEPT_AT_GRANT: 2;   -- or from the grant of its head
  SLOT_RULE: SLOT_KEPT_AT_GRANT;

  -- The downstream of the credited output returns a request credit only for a response packet
  -- delivered to it since its last request credit.
  REQUEST_CREDITS_AFTER_RESPONSES: false;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  vc_t: 0..VCS-1;
  slot_t: scalarset(ROW_DEPTH);
  age_t: 0..ROW_DEPTH-1;
  count_t: 0..ROW_DEPTH;
  credit_t: 0..DOWNSTREAM_CREDITS;
  iteration_t: 1..2;
  launch_t: 0..LAUNCH_CHOICES;
  stall_t: 0..STALL_LIMIT;

  flit_t: record
    vc: vc_t;
    head: boolean;
    tail: boolean;
    output: output_t;
  end;

  entry_t: record
    valid: boolean;
    granted: boolean;
    age: age_t;
    flit: flit_t;
  end;

  pick_t: record
    valid: boolean;
    slot: slot_t;
    flit: flit_t;
  end;

  picks_t: array [input_t] of pick_t;

  second_t: record
    valid: boolean;
    input: input_t;
    vc: vc_t;
    opens: boolean;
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
    left: boolean;      -- last flit granted, its slot returned
    slot: slot_t;       -- slot of the last flit while it waits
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
  second: array [output_t] of second_t;
  credit: array [vc_t] of credit_t;
  owned: array [output_t] of array [vc_t] of boolean;
  grant_pointer: array [output_t] of input_t;
  accept_pointer: array [input_t] of output_t;

  -- downstream and checks
  held: array [vc_t] of credit_t;
  response_delivered: boolean;
  delivery: array [output_t] of array [vc_t] of delivery_t;
  stall: stall_t;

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

-- The slots are a scalarset: an input takes any free slot, since no rule depends on which.
function free_slot(n: input_t): slot_t;
begin
  for s: slot_t do
    if slot_free(n, s) then
      return s;
    end;
  end;
  error "no free slot";
end;

-- An open packet of VC u whose next flit must find a free slot. Under the grant rule the keep
-- starts when the slot of the packet's last flit comes back, in the cycle its credit arrives.
function kept(n: input_t; u: vc_t): boolean;
begin
  if !source[n][u].valid then
    return false;
  end;
  switch SLOT_RULE
    case SLOT_KEPT_AT_LAUNCH:
      return true;
    case SLOT_KEPT_AT_GRANT:
      if source[n][u].left then
        return true;
      end;
      return slot_credit[n].valid & slot_credit[n].slot = source[n][u].slot;
  else
    return false;
  end;
end;

-- VC v may take a slot if afterwards every other VC still holds a slot or finds a free one,
-- and every other VC with a kept slot still finds a free one.
function slot_allowed(n: input_t; v: vc_t): boolean;
var
  free: count_t;
  held_by: array [vc_t] of count_t;
begin
  free := 0;
  for u: vc_t do
    held_by[u] := 0;
  end;
  for s: slot_t do
    if slot_free(n, s) then
      free := free + 1;
    else
      held_by[ingress[n][s].vc] := held_by[ingress[n][s].vc] + 1;
    end;
  end;
  if free = 0 then
    return false;
  end;
  for u: vc_t do
    if u != v & (held_by[u] = 0 | kept(n, u)) & free = 1 then
      return false;
    end;
  end;
  return true;
end;

function can_launch(n: input_t; choice: launch_t): boolean;
var
  v: vc_t;
  tail: boolean;
begin
  if choice = 0 then
    return true;
  end;
  v := (choice - 1) / (OUTPUTS * 2);
  tail := (choice - 1) % 2 = 1;

  -- a request has one or two flits, a response up to RESPONSE_FLITS
  if v = 1 & (!RESPONSES | (RESPONSE_FLITS = 1 & !tail)) then
    return false;
  end;
  if v = 0 & ((choice - 1) / 2) % OUTPUTS >= REQUEST_OUTPUTS then
    return false;
  end;
  if source[n][v].valid then
    if source[n][v].output != ((choice - 1) / 2) % OUTPUTS | !tail then
      return false;
    end;
  end;

  return slot_allowed(n, v);
end;

-- Entry order

function same_queue(n: input_t; s: slot_t; t: slot_t): boolean;
begin
  return mirror[n][t].flit.vc = mirror[n][s].flit.vc
         & mirror[n][t].flit.output = mirror[n][s].flit.output;
end;

function live(n: input_t; s: slot_t): boolean;
begin
  return mirror[n][s].valid & !mirror[n][s].granted;
end;

-- The scheduler looks for the oldest live entry, so a granted entry does not hold back the
-- one behind it.
function oldest_live(n: input_t; s: slot_t): boolean;
begin
  if !live(n, s) then
    return false;
  end;
  for t: slot_t do
    if t != s & live(n, t) then
      if same_queue(n, s, t) & mirror[n][t].age < mirror[n][s].age then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_valid(n: input_t; s: slot_t): boolean;
begin
  if !mirror[n][s].valid then
    return false;
  end;
  for t: slot_t do
    if t != s & mirror[n][t].valid then
      if same_queue(n, s, t) & mirror[n][t].age < mirror[n][s].age then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Cancels of last cycle's iteration-1 picks

function same_entry(n: input_t): boolean;
var
  o: output_t;
begin
  if !first_picks[n].valid then
    return false;
  end;
  o := first_picks[n].flit.output;
  return second[o].valid & second[o].input = n & second[o].vc = first_picks[n].flit.vc;
end;

function same_owner(n: input_t): boolean;
var
  o: output_t;
begin
  if !first_picks[n].valid then
    return false;
  end;
  o := first_picks[n].flit.output;
  return first_picks[n].flit.head & second[o].valid & second[o].opens
         & second[o].vc = first_picks[n].flit.vc;
end;

function cancelled(n: input_t): boolean;
begin
  return same_entry(n) | same_owner(n);
end;

function output_blocked(o: output_t): boolean;
begin
  return exists n: input_t do
    first_picks[n].valid & first_picks[n].flit.output = o & same_owner(n)
  end;
end;

-- VC arbitration

function request_credit_withheld(v: vc_t): boolean;
begin
  return REQUEST_CREDITS_AFTER_RESPONSES & v = 0 & !response_delivered;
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
  if !oldest_live(n, s) then
    return false;
  end;
  o := mirror[n][s].flit.output;
  v := mirror[n][s].flit.vc;
  if mirror[n][s].flit.head then
    return !owned[o][v] & credit_for(o, v, k);
  end;
  return owned[o][v] & credit_for(o, v, k);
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
  -- iteration 1 leaves the output of a head it cancels, iteration 2 every port of iteration 1
  for j: output_t do
    if k = 1 then
      taken[j] := output_blocked(j);
    else
      taken[j] := exists i: input_t do first_picks[i].valid & first_picks[i].flit.output = j end;
    end;
  end;

  -- requests, VC 1 first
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

  -- grant; iteration 2 starts half way round
  for j: output_t do
    granted[j] := false;
    for step := 0 to INPUTS-1 do
      n := (grant_pointer[j] + (k - 1) * (INPUTS / 2) + step) % INPUTS;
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
      o := (accept_pointer[i] + (k - 1) * (OUTPUTS / 2) + step) % OUTPUTS;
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

-- Pick and commit

procedure spend(pick: pick_t);
var
  v: vc_t;
begin
  v := pick.flit.vc;
  if pick.flit.output = CREDITED_OUTPUT then
    assert credit[v] > 0 "egress credit overdrawn";
    credit[v] := credit[v] - 1;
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
  assert oldest_valid(n, pick.slot) "order lost per input, output and VC";

  -- packet integrity at the output
  if pick.flit.head then
    assert !delivery[o][v].valid "two packets interleaved on one output VC";
    if !pick.flit.tail then
      delivery[o][v].valid := true;
      delivery[o][v].input := n;
    end;
  else
    assert delivery[o][v].valid & delivery[o][v].input = n "two packets interleaved on one output VC";
    if pick.flit.tail then
      undefine delivery[o][v];
      delivery[o][v].valid := false;
    end;
  end;

  if o = CREDITED_OUTPUT then
    held[v] := held[v] + 1;
    if REQUEST_CREDITS_AFTER_RESPONSES & v = 1 & pick.flit.tail then
      response_delivered := true;
    end;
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

-- A flit that its output could take now: the oldest of its input for its output VC, with room
-- downstream, and either a head on a free output VC or the next flit of the packet open there.
function servable(n: input_t; s: slot_t): boolean;
var
  o: output_t;
  v: vc_t;
begin
  if !oldest_valid(n, s) then
    return false;
  end;
  o := mirror[n][s].flit.output;
  v := mirror[n][s].flit.vc;
  if o = CREDITED_OUTPUT & held[v] = DOWNSTREAM_CREDITS then
    return false;
  end;
  if mirror[n][s].flit.head then
    return !delivery[o][v].valid;
  end;
  return delivery[o][v].valid & delivery[o][v].input = n;
end;

-- Deadlock check

function credit_possible(o: output_t; v: vc_t): boolean;
begin
  if o != CREDITED_OUTPUT | credit[v] > 0 then
    return true;
  end;
  return held[v] > 0 & !request_credit_withheld(v);
end;

-- An entry that could commit once the downstream has returned what it may
function could_leave(n: input_t; s: slot_t): boolean;
var
  o: output_t;
  v: vc_t;
begin
  if !oldest_valid(n, s) then
    return false;
  end;
  o := mirror[n][s].flit.output;
  v := mirror[n][s].flit.vc;
  if !credit_possible(o, v) then
    return false;
  end;
  if mirror[n][s].flit.head then
    return !delivery[o][v].valid;
  end;
  return delivery[o][v].valid & delivery[o][v].input = n;
end;

-- The next flit of an open packet, or a head for a free output VC with credit to come
function useful_launch(n: input_t; choice: launch_t): boolean;
var
  flit: flit_t;
begin
  if choice = 0 then
    return false;
  end;
  if !can_launch(n, choice) then
    return false;
  end;
  flit := launch_flit(n, choice);
  if !flit.head then
    return true;
  end;
  return !delivery[flit.output][flit.vc].valid & credit_possible(flit.output, flit.vc);
end;

-- Allocation half of a cycle

procedure allocate();
var
  cancel: array [input_t] of boolean;
  first: picks_t;
  second_picks: picks_t;
  waiting: boolean;
  committed: boolean;
  o: output_t;
  v: vc_t;
begin
  -- both iterations and the cancels, all from registered state
  for n: input_t do
    cancel[n] := cancelled(n);
  end;
  waiting := exists n: input_t do exists s: slot_t do servable(n, s) end end;
  iterate(1, first);
  if ITERATION_TWO then
    iterate(2, second_picks);
  else
    for n: input_t do
      undefine second_picks[n];
      second_picks[n].valid := false;
    end;
  end;

  -- the cancel compares input, output and VC, which must name one entry
  for n: input_t do
    if first[n].valid & second_picks[n].valid then
      if first[n].flit.output = second_picks[n].flit.output
         & first[n].flit.vc = second_picks[n].flit.vc then
        assert first[n].slot = second_picks[n].slot "iterations took two entries of one output VC";
      end;
    end;
  end;

  -- credits spent by this cycle's picks
  for n: input_t do
    if first[n].valid then
      spend(first[n]);
    end;
    if second_picks[n].valid then
      spend(second_picks[n]);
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

  -- commit of last cycle's allocation, pointers only on iteration-1 picks
  committed := false;
  for n: input_t do
    undefine slot_credit_next[n];
    slot_credit_next[n].valid := false;
    if first_picks[n].valid & !cancel[n] then
      commit(n, first_picks[n], slot_credit_next[n]);
      o := first_picks[n].flit.output;
      grant_pointer[o] := (n + 1) % INPUTS;
      accept_pointer[n] := (o + 1) % OUTPUTS;
      committed := true;
    end;
    if second_picks[n].valid then
      commit(n, second_picks[n], slot_credit_next[n]);
      committed := true;
    end;
  end;

  -- owners: iteration 1 writes every head, iteration 2 writes last and leaves a lone head alone
  for n: input_t do
    if first[n].valid then
      o := first[n].flit.output;
      v := first[n].flit.vc;
      if first[n].flit.head then
        owned[o][v] := !first[n].flit.tail;
      elsif first[n].flit.tail then
        owned[o][v] := false;
      end;
    end;
  end;
  for n: input_t do
    if second_picks[n].valid then
      o := second_picks[n].flit.output;
      v := second_picks[n].flit.vc;
      if second_picks[n].flit.head & !second_picks[n].flit.tail then
        owned[o][v] := true;
      elsif !second_picks[n].flit.head & second_picks[n].flit.tail then
        owned[o][v] := false;
      end;
    end;
  end;

  -- what the cancels of the next cycle need
  for j: output_t do
    undefine second[j];
    second[j].valid := false;
  end;
  for n: input_t do
    if second_picks[n].valid then
      o := second_picks[n].flit.output;
      second[o].valid := true;
      second[o].input := n;
      second[o].vc := second_picks[n].flit.vc;
      second[o].opens := second_picks[n].flit.head & !second_picks[n].flit.tail;
    end;
  end;

  -- cycles in a row in which a flit could leave and nothing commits
  if committed | !waiting | !STALL_CHECK then
    stall := 0;
  else
    stall := stall + 1;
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
  -- the credit that arrives now frees its slot for this launch
  if slot_credit[n].valid then
    assert ingress[n][slot_credit[n].slot].busy "row-buffer credit for a free slot";
    undefine ingress[n][slot_credit[n].slot];
    ingress[n][slot_credit[n].slot].busy := false;
    if SLOT_RULE = SLOT_KEPT_AT_GRANT then
      for u: vc_t do
        if source[n][u].valid & !source[n][u].left then
          if source[n][u].slot = slot_credit[n].slot then
            source[n][u].left := true;
            undefine source[n][u].slot;
          end;
        end;
      end;
    end;
  end;

  if choice != 0 then
    flit := launch_flit(n, choice);
    s := free_slot(n);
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
    ingress[n][s].busy := true;
    ingress[n][s].vc := flit.vc;

    undefine source[n][flit.vc];
    source[n][flit.vc].valid := !flit.tail;
    if !flit.tail then
      source[n][flit.vc].output := flit.output;
      source[n][flit.vc].left := false;
      if SLOT_RULE = SLOT_KEPT_AT_GRANT then
        source[n][flit.vc].slot := s;
      end;
    end;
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
    accept_pointer[n] := 0;
  end;
  launch_pending := false;
  for v: vc_t do
    credit[v] := 0;
    held[v] := DOWNSTREAM_CREDITS;
  end;
  response_delivered := false;
  for o: output_t do
    undefine second[o];
    second[o].valid := false;
    for v: vc_t do
      owned[o][v] := false;
      undefine delivery[o][v];
      delivery[o][v].valid := false;
    end;
    grant_pointer[o] := 0;
  end;
  stall := 0;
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
    !launch_pending & held[v] > 0 & !request_credit_withheld(v)
  ==>
  begin
    held[v] := held[v] - 1;
    credit[v] := credit[v] + 1;
    if REQUEST_CREDITS_AFTER_RESPONSES & v = 0 then
      response_delivered := false;
    end;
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

-- A slot is busy at the ingress exactly while the mirror holds its flit or its credit is on
-- the way back.
invariant "row-buffer slots accounted for"
  forall n: input_t do forall s: slot_t do
    ingress[n][s].busy
      = (mirror[n][s].valid
         | (slot_credit[n].valid & slot_credit[n].slot = s)
         | (launch_pending & slot_credit_next[n].valid & slot_credit_next[n].slot = s))
    & (mirror[n][s].valid -> ingress[n][s].vc = mirror[n][s].flit.vc)
    & (slot_credit[n].valid & slot_credit[n].slot = s -> !mirror[n][s].valid)
  end end;

invariant "granted entries are the open iteration-1 picks"
  forall n: input_t do forall s: slot_t do
    mirror[n][s].valid -> (mirror[n][s].granted = (first_picks[n].valid & first_picks[n].slot = s))
  end end;

invariant "owner matches the packets on the output"
  forall o: output_t do forall v: vc_t do
    !(exists n: input_t do
        first_picks[n].valid & first_picks[n].flit.output = o & first_picks[n].flit.vc = v end)
    -> owned[o][v] = delivery[o][v].valid
  end end;

-- No flit can ever commit again, whatever the sources and the downstream do: no pick or slot
-- credit is on its way, every entry waits for an output VC that another packet holds or for a
-- request credit that the downstream withholds, and no input can launch the next flit of an
-- open packet or a head for an output VC that could take it.
invariant "no deadlock"
  launch_pending
  | (exists n: input_t do first_picks[n].valid | slot_credit[n].valid end)
  | (exists n: input_t do exists s: slot_t do could_leave(n, s) end end)
  | (exists n: input_t do exists choice: launch_t do useful_launch(n, choice) end end);

-- This replaces a liveness property, because rumur runs the liveness pass on one thread and it
-- never finished on a seeded fault. It is also stricter: a scheduler that waits for the
-- downstream to return more credits than it needs fails here but would pass liveness.
invariant "a waiting flit leaves within the stall limit"
  stall < STALL_LIMIT;
