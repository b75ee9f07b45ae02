-- Buncrana-ARE pop, credit and residual messages

-- Two ports stand for four, since a pop needs every head and two heads already meet on
-- one tag. FIFOs are two deep, and one inbound residual, one outbound slot and one egress
-- slot stand for 128, 128 and 64. Each residual carries the tag it belongs to. Credit
-- returns, egress slot returns and the core's view of a port reset are steps of their own,
-- in any order with the rest.
--
-- Tags run modulo 16. Until the senders settle they skip tags only within SPREAD
-- consecutive values of the tags in play and send within two more, so that repeated port
-- resets cannot run a sender away. An invariant checks that every tag stays within half
-- the tag space, where "ahead" and "behind" hold.
--
-- Left out: the datapath, the configuration registers, the header prefetch, the pop
-- bundle and header pipe (a pop takes effect at once), residual groups (one block a
-- group) and the header crossing (a header is visible once written, which only narrows
-- when a write lands). The link reset model covers the crossing cycle by cycle.

const
  PORTS: 2;
  DEPTH: 2;
  TAGS: 16;
  SPREAD: 3;
  WINDOW: 1;
  SLOTS: 1;
  EGRESS: 1;

type
  Port: 0..PORTS-1;
  Tag: 0..TAGS-1;
  Count: 0..DEPTH;
  Kind: enum { DATA, CONFIG, UNDEFINED };
  Entry: record
    kind: Kind;
    tag: Tag;
  end;
  Fifo: record
    entries: array [0..DEPTH-1] of Entry;
    count: Count;
  end;
  Link: enum { LINK_UP, LINK_RESET, LINK_CLEARED };

var
  -- port side and sender
  fifo: array [Port] of Fifo;
  link: array [Port] of Link;
  reset_seen: array [Port] of boolean;
  last_tag: array [Port] of Tag;
  credits: array [Port] of Count;
  returning: array [Port] of Count;
  owed: array [Port] of Count;

  -- pop control
  core_up: boolean;
  started: boolean;
  expected: Tag;
  egress_free: 0..EGRESS;

  -- residual streams
  fabric_resume: Tag;
  fabric_started: boolean;
  fabric_next: Tag;
  inbound: array [0..WINDOW-1] of Tag;
  inbound_count: 0..WINDOW;
  outbound_count: 0..SLOTS;
  outbound_next: Tag;

  -- egress and ring
  ring_up: boolean;
  egress_count: 0..EGRESS;
  egress_returns: 0..EGRESS;

  -- no more resets or skipped tags
  settled: boolean;

-- Tags

function next_tag(t: Tag): Tag;
begin
  return (t + 1) % TAGS;
end;

function behind(a: Tag; b: Tag): boolean;
begin
  return (a + TAGS - b) % TAGS >= TAGS / 2;
end;

function ahead(a: Tag; b: Tag): boolean;
var
  distance: 0..TAGS-1;
begin
  distance := (a + TAGS - b) % TAGS;
  return distance >= 1 & distance < TAGS / 2;
end;

-- Header FIFOs

function has_head(p: Port): boolean;
begin
  return fifo[p].count > 0 & !reset_seen[p];
end;

function head_data(p: Port): boolean;
begin
  return has_head(p) & fifo[p].entries[0].kind = DATA;
end;

procedure clear_fifo(p: Port);
begin
  fifo[p].count := 0;
  for i: 0..DEPTH-1 do
    undefine fifo[p].entries[i];
  end;
end;

procedure pop_head(p: Port);
begin
  assert fifo[p].count > 0 "pop of an empty FIFO";
  for i: 0..DEPTH-2 do
    if i + 1 < fifo[p].count then
      fifo[p].entries[i] := fifo[p].entries[i + 1];
    else
      undefine fifo[p].entries[i];
    end;
  end;
  undefine fifo[p].entries[DEPTH - 1];
  fifo[p].count := fifo[p].count - 1;

  -- Return the credit unless the port side is in reset, which grants a full count later
  if link[p] = LINK_UP then
    returning[p] := returning[p] + 1;
  end;
end;

-- Egress

procedure egress_write();
begin
  if ring_up then
    if egress_count = EGRESS then
      error "egress write into a full FIFO";
    end;
    egress_count := egress_count + 1;
  else
    -- Refund the slot of a write that the core side drops while the ring is in reset
    if egress_returns = EGRESS then
      error "egress slot refunded twice";
    end;
    egress_returns := egress_returns + 1;
  end;
end;

-- Residuals

procedure take_residual(t: Tag);
begin
  if inbound_count = 0 then
    error "residual taken from an empty window";
  end;
  if inbound[0] != t then
    error "residual used by another tag";
  end;
  for i: 0..WINDOW-1 do
    if i + 1 < inbound_count then
      inbound[i] := inbound[i + 1];
    else
      undefine inbound[i];
    end;
  end;
  inbound_count := inbound_count - 1;

  if outbound_count = SLOTS then
    error "outbound residual without a slot";
  end;
  if t != outbound_next then
    error "outbound residual out of order";
  end;
  outbound_count := outbound_count + 1;
  outbound_next := next_tag(outbound_next);
end;

-- Pop rule, one action a cycle

procedure pop_control();
var
  acted: boolean;
  stale: array [Port] of boolean;
  tag: Tag;
  equal: boolean;
begin
  acted := false;

  -- configuration packet on port 0
  if has_head(0) & fifo[0].entries[0].kind = CONFIG & egress_free > 0 then
    pop_head(0);
    egress_free := egress_free - 1;
    egress_write();
    acted := true;
  end;

  -- type drops, lowest port first
  if !acted then
    for p: Port do
      if !acted & has_head(p) then
        if fifo[p].entries[0].kind = UNDEFINED | (p > 0 & fifo[p].entries[0].kind = CONFIG) then
          pop_head(p);
          acted := true;
        end;
      end;
    end;
  end;

  -- tag drops, every stale port at once
  if !acted then
    for p: Port do
      stale[p] := false;
      if head_data(p) then
        stale[p] := started & behind(fifo[p].entries[0].tag, expected);
        for q: Port do
          if head_data(q) & behind(fifo[p].entries[0].tag, fifo[q].entries[0].tag) then
            stale[p] := true;
          end;
        end;
      end;
    end;
    for p: Port do
      if stale[p] then
        pop_head(p);
        acted := true;
      end;
    end;
  end;

  -- four equal data heads
  if !acted & started & forall p: Port do head_data(p) end then
    tag := fifo[0].entries[0].tag;
    equal := forall p: Port do fifo[p].entries[0].tag = tag end;
    if equal & tag = expected then
      if egress_free > 0 & inbound_count > 0 & outbound_count < SLOTS then
        take_residual(tag);
        for p: Port do
          pop_head(p);
        end;
        egress_free := egress_free - 1;
        egress_write();
        expected := next_tag(expected);
      end;
    elsif equal & ahead(tag, expected) then
      if inbound_count > 0 & outbound_count < SLOTS then
        take_residual(expected);
        expected := next_tag(expected);
      end;
    end;
  end;
end;

-- Tag window

function in_window(t: Tag; base: Tag; width: Tag): boolean;
begin
  return (t + TAGS - base) % TAGS < width;
end;

function tags_in_window(base: Tag; width: Tag): boolean;
begin
  for p: Port do
    if !in_window(last_tag[p], base, width) then
      return false;
    end;
    for i: 0..DEPTH-1 do
      if i < fifo[p].count then
        if fifo[p].entries[i].kind = DATA & !in_window(fifo[p].entries[i].tag, base, width) then
          return false;
        end;
      end;
    end;
  end;
  if started & !in_window(expected, base, width) then
    return false;
  end;
  if !in_window(fabric_resume, base, width) then
    return false;
  end;
  return true;
end;

-- Rotate every tag so that the earliest live tag is 0. The protocol only compares tags
-- with each other, so rotated states behave alike and one of them is enough.
function shifted(t: Tag; base: Tag): Tag;
begin
  return (t + TAGS - base) % TAGS;
end;

procedure normalize();
var
  base: Tag;
  found: boolean;
begin
  found := false;
  for p: Port do
    if !found & tags_in_window(last_tag[p], TAGS / 2) then
      base := last_tag[p];
      found := true;
    end;
    for i: 0..DEPTH-1 do
      if !found & i < fifo[p].count then
        if fifo[p].entries[i].kind = DATA then
          if tags_in_window(fifo[p].entries[i].tag, TAGS / 2) then
            base := fifo[p].entries[i].tag;
            found := true;
          end;
        end;
      end;
    end;
  end;
  if !found & started then
    if tags_in_window(expected, TAGS / 2) then
      base := expected;
      found := true;
    end;
  end;
  if !found & tags_in_window(fabric_resume, TAGS / 2) then
    base := fabric_resume;
    found := true;
  end;
  if found then
    for p: Port do
      last_tag[p] := shifted(last_tag[p], base);
      for i: 0..DEPTH-1 do
        if i < fifo[p].count then
          if fifo[p].entries[i].kind = DATA then
            fifo[p].entries[i].tag := shifted(fifo[p].entries[i].tag, base);
          end;
        end;
      end;
    end;
    if started then
      expected := shifted(expected, base);
    end;
    fabric_resume := shifted(fabric_resume, base);
    if fabric_started then
      fabric_next := shifted(fabric_next, base);
      outbound_next := shifted(outbound_next, base);
      for i: 0..WINDOW-1 do
        if i < inbound_count then
          inbound[i] := shifted(inbound[i], base);
        end;
      end;
    end;
  end;
end;

-- Start

startstate "reset"
begin
  for p: Port do
    clear_fifo(p);
    link[p] := LINK_UP;
    reset_seen[p] := false;
    last_tag[p] := TAGS - 1;
    credits[p] := DEPTH;
    returning[p] := 0;
    owed[p] := 0;
  end;
  core_up := true;
  started := false;
  undefine expected;
  egress_free := EGRESS;
  fabric_resume := 0;
  fabric_started := false;
  undefine fabric_next;
  undefine inbound;
  inbound_count := 0;
  outbound_count := 0;
  undefine outbound_next;
  ring_up := true;
  egress_count := 0;
  egress_returns := 0;
  settled := false;
end;

-- Senders

ruleset p: Port do
  rule "send data block"
    link[p] = LINK_UP & credits[p] > 0 &
    (settled | exists base: Tag do tags_in_window(base, SPREAD + 2) & in_window(next_tag(last_tag[p]), base, SPREAD + 2) end)
  ==>
  begin
    credits[p] := credits[p] - 1;
    if core_up then
      if fifo[p].count = DEPTH then
        error "write into a full FIFO";
      end;
      fifo[p].entries[fifo[p].count].kind := DATA;
      fifo[p].entries[fifo[p].count].tag := next_tag(last_tag[p]);
      fifo[p].count := fifo[p].count + 1;
    else
      owed[p] := owed[p] + 1;
    end;
    last_tag[p] := next_tag(last_tag[p]);
    normalize();
  end;

  rule "send other type"
    link[p] = LINK_UP & credits[p] > 0
  ==>
  begin
    credits[p] := credits[p] - 1;
    if core_up then
      if fifo[p].count = DEPTH then
        error "write into a full FIFO";
      end;
      fifo[p].entries[fifo[p].count].kind := (p = 0) ? CONFIG : UNDEFINED;
      undefine fifo[p].entries[fifo[p].count].tag;
      fifo[p].count := fifo[p].count + 1;
    else
      owed[p] := owed[p] + 1;
    end;
  end;

  -- A sender that lost a block, or came back from its own reset, moves on
  rule "skip a tag"
    !settled & exists base: Tag do tags_in_window(base, SPREAD) & in_window(next_tag(last_tag[p]), base, SPREAD) end
  ==>
  begin
    last_tag[p] := next_tag(last_tag[p]);
    normalize();
  end;

  rule "credit arrives"
    returning[p] > 0
  ==>
  begin
    if credits[p] = DEPTH then
      error "credit beyond the FIFO depth";
    end;
    returning[p] := returning[p] - 1;
    credits[p] := credits[p] + 1;
  end;
end;

-- Port reset alone

ruleset p: Port do
  rule "port reset asserts"
    link[p] = LINK_UP & !settled
  ==>
  begin
    link[p] := LINK_RESET;
    credits[p] := 0;
    returning[p] := 0;
    owed[p] := 0;
  end;

  rule "core sees the port reset"
    link[p] = LINK_RESET & core_up & !reset_seen[p]
  ==>
  begin
    reset_seen[p] := true;
  end;

  rule "core clears the port"
    link[p] = LINK_RESET & (reset_seen[p] | !core_up)
  ==>
  begin
    clear_fifo(p);
    link[p] := LINK_CLEARED;
    normalize();
  end;

  rule "port reset releases"
    link[p] = LINK_CLEARED
  ==>
  begin
    link[p] := LINK_UP;
    reset_seen[p] := false;
    returning[p] := DEPTH;
  end;
end;

-- Core reset alone

rule "core reset asserts"
  core_up & !settled
==>
begin
  core_up := false;
  for p: Port do
    if link[p] = LINK_UP then
      owed[p] := owed[p] + fifo[p].count;
    end;
    clear_fifo(p);
    reset_seen[p] := false;
  end;
  started := false;
  undefine expected;
  egress_free := EGRESS;
  egress_count := 0;
  egress_returns := 0;
  fabric_started := false;
  undefine fabric_next;
  undefine inbound;
  inbound_count := 0;
  outbound_count := 0;
  undefine outbound_next;
  normalize();
end;

rule "core reset releases"
  !core_up
==>
begin
  core_up := true;
  for p: Port do
    if link[p] = LINK_UP then
      returning[p] := returning[p] + owed[p];
    end;
    owed[p] := 0;
  end;
end;

-- Pop control

rule "pop control cycle"
  core_up
==>
begin
  pop_control();
  normalize();
end;

-- Memory fabric

-- The fabric restarts at the first tag whose new residual it has not received
rule "start beat"
  core_up & !fabric_started
==>
begin
  fabric_started := true;
  fabric_next := fabric_resume;
  started := true;
  expected := fabric_resume;
  outbound_next := fabric_resume;
  normalize();
end;

rule "inbound residual"
  fabric_started & inbound_count < WINDOW
==>
begin
  inbound[inbound_count] := fabric_next;
  inbound_count := inbound_count + 1;
  fabric_next := next_tag(fabric_next);
end;

rule "outbound residual leaves"
  outbound_count > 0
==>
begin
  outbound_count := outbound_count - 1;
  fabric_resume := next_tag(fabric_resume);
  normalize();
end;

-- Ring

rule "ring reads"
  ring_up & egress_count > 0
==>
begin
  egress_count := egress_count - 1;
  if egress_returns = EGRESS then
    error "egress slot returned beyond the FIFO depth";
  end;
  egress_returns := egress_returns + 1;
end;

rule "egress slot returns"
  core_up & egress_returns > 0
==>
begin
  if egress_free = EGRESS then
    error "egress slot beyond the FIFO depth";
  end;
  egress_returns := egress_returns - 1;
  egress_free := egress_free + 1;
end;

rule "ring reset asserts"
  ring_up & !settled
==>
begin
  ring_up := false;

  -- Correct the slot count for the entries that the reset empties
  if egress_returns + egress_count > EGRESS then
    error "egress slot count corrected beyond the FIFO depth";
  end;
  egress_returns := egress_returns + egress_count;
  egress_count := 0;
end;

rule "ring reset releases"
  !ring_up
==>
begin
  ring_up := true;
end;

-- From here on, once every domain is out of reset, the senders send every tag in turn and
-- no reset starts, so that a reset cannot stand in for the drain that the liveness
-- property asks for. Settled senders are not held to the spread, since their credits
-- alone keep them near the pops.
rule "environment settles"
  !settled & core_up & ring_up & forall p: Port do link[p] = LINK_UP end
==>
begin
  settled := true;
end;

-- Properties

invariant "credits add up on a live port"
  forall p: Port do
    (link[p] = LINK_UP & !reset_seen[p]) ->
      credits[p] + returning[p] + owed[p] + fifo[p].count = DEPTH
  end;

invariant "egress slots add up"
  core_up -> egress_free + egress_count + egress_returns = EGRESS;

invariant "the next inbound residual belongs to the expected tag"
  (started & inbound_count > 0) -> inbound[0] = expected;

liveness "the engine drains once the senders settle"
  settled & core_up & ring_up & started & egress_count = 0 & outbound_count = 0 &
  forall p: Port do
    link[p] = LINK_UP & fifo[p].count = 0 & returning[p] = 0 & credits[p] = DEPTH
  end;

invariant "tags stay within half the tag space"
  exists base: Tag do tags_in_window(base, TAGS / 2) end;
