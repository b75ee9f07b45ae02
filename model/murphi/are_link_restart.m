-- Buncrana-ARE link restart as built

-- One header FIFO crossing as the RTL builds it: are_port_rx with are_link_remote on the
-- port side, are_header_fifo with are_link_core, the pop bundle and the slices' read pointer
-- on the core side. Each rule is one clock edge of one domain and computes every register of
-- that domain from the values before the edge. A synchroniser's first flop that samples a
-- level changed at the other side's latest edge may take the old or the new value, and a
-- copy taken while a pointer jumps is marked unusable. The FIFO is two entries deep with
-- two-bit pointers.
--
-- Clocks: the core (909 ps) is faster than a port (1,000 ps) but less than twice as fast.
-- Between two port edges there are one or two core edges, and between two core edges at
-- most one port edge. A flop takes an old value only within its aperture, taken as less than
-- 91 ps, after the change. So after a core flop took one the next edge is the core's, and
-- after a port flop took one exactly one core edge, which takes no old value, passes before
-- the next port edge. With a port clock up to twice as fast as the core the core side can
-- miss the port's echo after overlapping resets and stay in HALT.
--
-- Resets: each side's reset is its reset register, which may assert at any edge of its
-- domain and then holds for at least two edges, as it does for a pin pulse of one cycle.
--
-- Left out: the ring reset and the egress crossing, which use the same two link modules with
-- the core as writer; the other ports and the pop rules (any head may be popped); the reset
-- synchronisers ahead of the reset registers; entry contents (an entry holds its write
-- pointer); and a metastable second synchroniser flop, so the model does not check the
-- depth of a synchroniser.

const
  DEPTH: 2;
  POINTERS: 4;
  REMOTE_LAST: 5;
  CORE_LAST: 3;
  PORT_STREAK: 1;
  CORE_STREAK: 2;
  RESTART_LIMIT: 21;

type
  Pointer: 0..POINTERS-1;
  Credit: 0..DEPTH;
  RemoteState: enum { R_HALT, R_CLEAR, R_RUN };
  CoreState: enum { C_HALT, C_CLEAR, C_DONE, C_RUN };

var
  -- port side
  port_reset: boolean;
  remote_state: RemoteState;
  remote_count: 0..REMOTE_LAST;
  seen_low: boolean;
  up: boolean;
  echo: boolean;
  core_reset_sync1: boolean;
  core_reset_sync2: boolean;
  ready_sync1: boolean;
  ready_sync2: boolean;
  pop_sync1: Pointer;
  pop_sync2: Pointer;
  port_pop_ptr: Pointer;
  valid_q: boolean;
  accept: boolean;
  accept_q: boolean;
  port_clear: boolean;
  clear_q: boolean;
  wptr: Pointer;
  freed: Pointer;
  due: Credit;
  fresh: boolean;
  credit: boolean;

  -- sender
  sender_credits: Credit;

  -- core side
  core_reset: boolean;
  core_state: CoreState;
  core_count: 0..CORE_LAST;
  ready: boolean;
  port_reset_sync1: boolean;
  port_reset_sync2: boolean;
  up_sync1: boolean;
  up_sync2: boolean;
  echo_sync1: boolean;
  echo_sync2: boolean;
  write_sync1: Pointer;
  write_sync2: Pointer;
  read_ptr: Pointer;
  held: boolean;
  slot0_valid: boolean;
  slot1_valid: boolean;
  pop_ptr: Pointer;
  pop_valid: boolean;
  pop_clear: boolean;
  pop_address: Pointer;
  pop_valid_q: boolean;
  pop_clear_q: boolean;
  pop_address_q: Pointer;
  rptr: Pointer;

  -- entries not yet read at the slices
  memory: array [0..DEPTH-1] of Pointer;

  -- edge order
  port_streak: 0..PORT_STREAK;
  core_streak: 0..CORE_STREAK;
  port_took_old: boolean;
  core_took_old: boolean;
  port_reset_young: boolean;
  core_reset_young: boolean;

  -- port edges since both resets were released, while the link is down
  restart_edges: 0..RESTART_LIMIT;

  -- values before the latest change, for the first synchroniser flops
  write_old: Pointer;
  write_fresh: boolean;
  write_jumped: boolean;
  port_reset_old: boolean;
  port_reset_fresh: boolean;
  up_old: boolean;
  up_fresh: boolean;
  echo_old: boolean;
  echo_fresh: boolean;
  pop_old: Pointer;
  pop_fresh: boolean;
  pop_jumped: boolean;
  core_reset_old: boolean;
  core_reset_fresh: boolean;
  ready_old: boolean;
  ready_fresh: boolean;

  -- pointer copies sent after their side's latest clear and not taken mid-jump
  write_current: boolean;
  write_old_current: boolean;
  write_sync1_current: boolean;
  write_sync2_current: boolean;
  pop_current: boolean;
  pop_old_current: boolean;
  pop_sync1_current: boolean;
  pop_sync2_current: boolean;
  port_pop_current: boolean;

  -- whether both sides count entries from the same clear
  origins_match: boolean;
  port_moved: boolean;
  core_moved: boolean;
  port_clearing: boolean;

-- Gray code of two-bit pointers

function gray(b: Pointer): Pointer;
begin
  switch b
    case 0: return 0;
    case 1: return 1;
    case 2: return 3;
    else return 2;
  end;
end;

function binary(g: Pointer): Pointer;
begin
  switch g
    case 0: return 0;
    case 1: return 1;
    case 3: return 2;
    else return 3;
  end;
end;

function gray_step(a: Pointer; b: Pointer): boolean;
begin
  return a = b | binary(a) = (binary(b) + 1) % POINTERS;
end;

function step(p: Pointer; enable: boolean): Pointer;
begin
  if enable then
    return (p + 1) % POINTERS;
  end;
  return p;
end;

function live_entries(): Credit;
var
  count: Credit;
begin
  count := 0;
  for i: 0..DEPTH-1 do
    if !isundefined(memory[i]) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Levels that cross

procedure set_write(value: Pointer; current: boolean);
begin
  if value != gray(wptr) then
    if !gray_step(value, gray(wptr)) & core_state = C_RUN then
      error "write pointer jumps while the core uses it";
    end;
    write_old := gray(wptr);
    write_old_current := write_current;
    write_fresh := true;
    write_jumped := !gray_step(value, gray(wptr));
  end;
  write_current := current;
end;

procedure set_pop(value: Pointer; current: boolean);
begin
  if value != gray(pop_ptr) then
    if !gray_step(value, gray(pop_ptr)) & remote_state = R_RUN then
      error "pop pointer jumps while the port uses it";
    end;
    pop_old := gray(pop_ptr);
    pop_old_current := pop_current;
    pop_fresh := true;
    pop_jumped := !gray_step(value, gray(pop_ptr));
  end;
  pop_current := current;
end;

procedure set_port_reset(value: boolean);
begin
  if value != port_reset then
    port_reset_old := port_reset;
    port_reset_fresh := true;
    port_reset := value;
  end;
end;

procedure set_up(value: boolean);
begin
  if value != up then
    up_old := up;
    up_fresh := true;
    up := value;
  end;
end;

procedure set_echo(value: boolean);
begin
  if value != echo then
    echo_old := echo;
    echo_fresh := true;
    echo := value;
  end;
end;

procedure set_core_reset(value: boolean);
begin
  if value != core_reset then
    core_reset_old := core_reset;
    core_reset_fresh := true;
    core_reset := value;
  end;
end;

procedure set_ready(value: boolean);
begin
  if value != ready then
    ready_old := ready;
    ready_fresh := true;
    ready := value;
  end;
end;

-- Settle a side's levels. Old values that can no longer be sampled are dropped, so that they
-- do not split states.

procedure settle_port_levels();
begin
  write_old := gray(wptr);
  write_old_current := write_current;
  write_fresh := false;
  write_jumped := false;
  port_reset_old := port_reset;
  port_reset_fresh := false;
  up_old := up;
  up_fresh := false;
  echo_old := echo;
  echo_fresh := false;
end;

procedure settle_core_levels();
begin
  pop_old := gray(pop_ptr);
  pop_old_current := pop_current;
  pop_fresh := false;
  pop_jumped := false;
  core_reset_old := core_reset;
  core_reset_fresh := false;
  ready_old := ready;
  ready_fresh := false;
end;

-- Power-up with both resets asserted and the unreset pointers at any value

ruleset w: Pointer; p: Pointer do
  startstate "power-up"
  begin
    port_reset := true;
    remote_state := R_HALT;
    remote_count := 0;
    seen_low := false;
    up := false;
    echo := false;
    core_reset_sync1 := true;
    core_reset_sync2 := true;
    ready_sync1 := false;
    ready_sync2 := false;
    pop_sync1 := gray(p);
    pop_sync2 := gray(p);
    port_pop_ptr := p;
    valid_q := false;
    accept := false;
    accept_q := false;
    port_clear := false;
    clear_q := false;
    wptr := w;
    freed := w;
    due := 0;
    fresh := true;
    credit := false;

    sender_credits := 0;

    core_reset := true;
    core_state := C_HALT;
    core_count := 0;
    ready := false;
    port_reset_sync1 := true;
    port_reset_sync2 := true;
    up_sync1 := false;
    up_sync2 := false;
    echo_sync1 := false;
    echo_sync2 := false;
    write_sync1 := gray(w);
    write_sync2 := gray(w);
    read_ptr := 0;
    held := false;
    slot0_valid := false;
    slot1_valid := false;
    pop_ptr := p;
    pop_valid := false;
    pop_clear := false;
    undefine pop_address;
    pop_valid_q := false;
    pop_clear_q := false;
    undefine pop_address_q;
    rptr := 0;

    undefine memory;

    port_streak := 0;
    core_streak := 0;
    port_took_old := false;
    core_took_old := false;
    port_reset_young := false;
    core_reset_young := false;
    restart_edges := 0;

    write_current := false;
    pop_current := false;
    settle_port_levels();
    settle_core_levels();
    write_sync1_current := false;
    write_sync2_current := false;
    pop_sync1_current := false;
    pop_sync2_current := false;
    port_pop_current := false;

    origins_match := false;
    port_moved := true;
    core_moved := true;
    port_clearing := false;
  end;
end;

-- Port clock edge

ruleset send: boolean; reset_next: boolean;
        old_pop: boolean; old_core_reset: boolean; old_ready: boolean do
  rule "port edge"
    port_streak < PORT_STREAK
    & !core_took_old
    & (!send | (!port_reset & sender_credits > 0))
    & (reset_next | !port_reset_young)
    & (!old_pop | pop_fresh)
    & (!old_core_reset | core_reset_fresh)
    & (!old_ready | ready_fresh)
  ==>
  var
    pop_sample: Pointer;
    pop_sample_current: boolean;
    core_reset_sample: boolean;
    ready_sample: boolean;
    state_next: RemoteState;
    run: boolean;
    link_clear: boolean;
    write_enable: boolean;
    drop: boolean;
    wptr_next: Pointer;
    release: boolean;
    emptied: Pointer;
    issue: boolean;
    due_kept: 0..2*POINTERS;
    reset_before: boolean;
  begin
    -- sample the core's levels
    pop_sample := old_pop ? pop_old : gray(pop_ptr);
    pop_sample_current := (old_pop ? pop_old_current : pop_current) & !(pop_fresh & pop_jumped);
    core_reset_sample := old_core_reset ? core_reset_old : core_reset;
    ready_sample := old_ready ? ready_old : ready;
    settle_core_levels();

    -- settle what this side changed an edge ago
    settle_port_levels();

    -- choose the next link state
    state_next := remote_state;
    switch remote_state
      case R_HALT:
        if !core_reset_sync2 & seen_low & ready_sync2 then
          state_next := R_CLEAR;
        end;
      case R_CLEAR:
        if core_reset_sync2 then
          state_next := R_HALT;
        elsif remote_count = REMOTE_LAST then
          state_next := R_RUN;
        end;
      case R_RUN:
        if core_reset_sync2 then
          state_next := R_HALT;
        end;
    end;
    if port_reset then
      state_next := R_HALT;
    end;

    run := remote_state = R_RUN;
    link_clear := remote_state = R_CLEAR;

    if run & !(port_pop_current & origins_match) then
      error "port resumes before the cleared pop pointer arrived";
    end;

    -- write the header FIFO
    write_enable := valid_q & accept_q;
    drop := valid_q & !accept_q;
    if write_enable then
      if !isundefined(memory[wptr % DEPTH]) then
        error "write over an entry not yet popped and read";
      end;
      memory[wptr % DEPTH] := wptr;
    end;
    if clear_q then
      wptr_next := 0;
      undefine memory;
    else
      wptr_next := step(wptr, write_enable);
    end;

    -- count credits due
    release := run & port_pop_ptr != freed;
    emptied := 0;
    if link_clear | clear_q then
      emptied := (wptr + POINTERS - freed) % POINTERS;
    end;
    issue := run & due != 0;
    due_kept := due + emptied;
    if drop then
      due_kept := due_kept + 1;
    end;
    if release then
      due_kept := due_kept + 1;
    end;
    if issue then
      due_kept := due_kept - 1;
    end;

    if port_reset then
      due := 0;
      fresh := true;
    else
      if link_clear & fresh then
        due := DEPTH;
      elsif due_kept > DEPTH then
        error "credits due exceed the FIFO depth";
      else
        due := due_kept;
      end;
      if run then
        fresh := false;
      end;
    end;

    if link_clear | clear_q then
      freed := wptr_next;
    elsif release then
      freed := (freed + 1) % POINTERS;
    end;

    -- take a credit pulse and send
    if credit & !port_reset then
      if sender_credits = DEPTH then
        error "sender holds more credits than the FIFO depth";
      end;
      sender_credits := sender_credits + 1;
    end;
    if send then
      sender_credits := sender_credits - 1;
    end;
    credit := !port_reset & issue;

    -- step the link
    if port_reset | remote_state != R_HALT | core_reset_sync2 then
      seen_low := false;
    elsif !ready_sync2 then
      seen_low := true;
    end;

    -- keep the count only where it is read, in CLEAR
    if !port_reset & remote_state = R_CLEAR & state_next = R_CLEAR then
      remote_count := remote_count + 1;
    else
      remote_count := 0;
    end;

    set_up(!port_reset & state_next = R_RUN);
    set_echo(!port_reset & core_reset_sync2);
    remote_state := state_next;

    -- drive the write sides
    accept_q := accept;
    clear_q := port_clear;
    accept := !port_reset & run;
    port_clear := !port_reset & link_clear;
    valid_q := !port_reset & send;

    set_write(gray(wptr_next), write_current | clear_q);
    wptr := wptr_next;

    -- mark the copies in flight stale at a new clear, which sets the origin of both counts
    if clear_q & !port_clearing then
      write_old_current := false;
      write_sync1_current := false;
      write_sync2_current := false;
      origins_match := !core_moved;
      port_moved := false;
    elsif write_enable & !clear_q then
      port_moved := true;
    end;
    port_clearing := clear_q;

    -- assert or release the reset, and drop the sender's credits with it
    reset_before := port_reset;
    set_port_reset(reset_next);
    port_reset_young := reset_next & !reset_before;
    if port_reset then
      sender_credits := 0;
    end;

    -- step the synchronisers
    port_pop_ptr := binary(pop_sync2);
    port_pop_current := pop_sync2_current;
    pop_sync2 := pop_sync1;
    pop_sync2_current := pop_sync1_current;
    pop_sync1 := pop_sample;
    pop_sync1_current := pop_sample_current;
    core_reset_sync2 := core_reset_sync1;
    core_reset_sync1 := core_reset_sample;
    ready_sync2 := ready_sync1;
    ready_sync1 := ready_sample;

    -- count the edges of a restart
    if port_reset | core_reset | (remote_state = R_RUN & core_state = C_RUN) then
      restart_edges := 0;
    elsif restart_edges < RESTART_LIMIT then
      restart_edges := restart_edges + 1;
    end;

    port_took_old := old_pop | old_core_reset | old_ready;
    port_streak := port_streak + 1;
    core_streak := 0;
  end;
end;

-- Core clock edge

ruleset pop: boolean; reset_next: boolean;
        old_write: boolean; old_port_reset: boolean; old_up: boolean; old_echo: boolean do
  rule "core edge"
    core_streak < (port_took_old ? 1 : CORE_STREAK)
    & (!port_took_old | !(old_write | old_port_reset | old_up | old_echo))
    & (!pop | (core_state = C_RUN & slot0_valid))
    & (reset_next | !core_reset_young)
    & (!old_write | write_fresh)
    & (!old_port_reset | port_reset_fresh)
    & (!old_up | up_fresh)
    & (!old_echo | echo_fresh)
  ==>
  var
    write_sample: Pointer;
    write_sample_current: boolean;
    port_reset_sample: boolean;
    up_sample: boolean;
    echo_sample: boolean;
    state_next: CoreState;
    run: boolean;
    link_clear: boolean;
    capture: boolean;
    read_enable: boolean;
    pop_ptr_next: Pointer;
    first_clear: boolean;
    reset_before: boolean;
  begin
    -- sample the port's levels
    write_sample := old_write ? write_old : gray(wptr);
    write_sample_current := (old_write ? write_old_current : write_current) & !(write_fresh & write_jumped);
    port_reset_sample := old_port_reset ? port_reset_old : port_reset;
    up_sample := old_up ? up_old : up;
    echo_sample := old_echo ? echo_old : echo;
    settle_port_levels();

    -- settle what this side changed an edge ago
    settle_core_levels();

    -- choose the next link state
    state_next := core_state;
    switch core_state
      case C_HALT:
        if port_reset_sync2 | echo_sync2 then
          state_next := C_CLEAR;
        end;
      case C_CLEAR:
        if !port_reset_sync2 & core_count = CORE_LAST then
          state_next := C_DONE;
        end;
      case C_DONE:
        if port_reset_sync2 then
          state_next := C_CLEAR;
        elsif up_sync2 then
          state_next := C_RUN;
        end;
      case C_RUN:
        if port_reset_sync2 then
          state_next := C_CLEAR;
        end;
    end;
    if core_reset then
      state_next := C_HALT;
    end;

    run := core_state = C_RUN;
    link_clear := core_state = C_CLEAR;
    first_clear := link_clear & !pop_clear;

    if run & !(write_sync2_current & origins_match) then
      error "core resumes before the cleared write pointer arrived";
    end;

    -- read the lane FIFOs at the slices
    if pop_valid_q then
      if rptr != pop_address_q then
        error "lane entry read at another address than its header";
      end;
      undefine memory[rptr % DEPTH];
    end;

    -- prefetch and pop heads
    capture := held & !slot1_valid;
    read_enable := run & gray(read_ptr) != write_sync2 & (!held | capture);
    if read_enable then
      if isundefined(memory[read_ptr % DEPTH]) then
        error "read of an entry never written";
      elsif memory[read_ptr % DEPTH] != read_ptr then
        error "read of an entry written before the clear";
      end;
    end;
    if pop then
      if isundefined(memory[pop_ptr % DEPTH]) then
        error "pop of an entry emptied after its read";
      elsif memory[pop_ptr % DEPTH] != pop_ptr then
        error "pop of an entry overwritten after its read";
      end;
    end;

    -- empty the entries of pops that the reset drops from the bundle
    if core_reset then
      if pop then
        undefine memory[pop_ptr % DEPTH];
      end;
      if pop_valid then
        undefine memory[pop_address % DEPTH];
      end;
    end;

    if link_clear then
      pop_ptr_next := 0;
    else
      pop_ptr_next := step(pop_ptr, pop);
    end;

    -- step the pop bundle and the slices' read pointer
    if core_reset | pop_clear_q then
      rptr := 0;
    else
      rptr := step(rptr, pop_valid_q);
    end;
    if core_reset | !pop_valid then
      pop_valid_q := false;
      undefine pop_address_q;
    else
      pop_valid_q := true;
      pop_address_q := pop_address;
    end;
    pop_clear_q := !core_reset & pop_clear;
    if core_reset | !pop then
      pop_valid := false;
      undefine pop_address;
    else
      pop_valid := true;
      pop_address := pop_ptr;
    end;
    pop_clear := !core_reset & link_clear;

    -- step the read side
    if core_reset | link_clear then
      slot0_valid := false;
      slot1_valid := false;
      held := false;
      read_ptr := 0;
    else
      if pop then
        slot0_valid := slot1_valid | capture;
        slot1_valid := false;
      elsif capture then
        slot1_valid := slot0_valid;
        slot0_valid := true;
      end;
      held := read_enable | (held & !capture);
      read_ptr := step(read_ptr, read_enable);
    end;

    -- step the link, keeping the count only where it is read, in CLEAR
    if !core_reset & core_state = C_CLEAR & state_next = C_CLEAR & !port_reset_sync2 then
      core_count := core_count + 1;
    else
      core_count := 0;
    end;

    set_ready(!core_reset & state_next = C_DONE);
    core_state := state_next;

    set_pop(gray(pop_ptr_next), pop_current | link_clear);
    pop_ptr := pop_ptr_next;

    -- mark the copies in flight stale at a new clear, which sets the origin of both counts.
    -- A reset clears the read pointer but not the pop pointer, so it moves the core's count.
    if first_clear then
      pop_old_current := false;
      pop_sync1_current := false;
      pop_sync2_current := false;
      port_pop_current := false;
    end;
    if link_clear then
      origins_match := !port_moved;
      core_moved := false;
    elsif core_reset | read_enable | pop then
      core_moved := true;
    end;

    -- assert or release the reset
    reset_before := core_reset;
    set_core_reset(reset_next);
    core_reset_young := reset_next & !reset_before;

    -- step the synchronisers
    write_sync2 := write_sync1;
    write_sync2_current := write_sync1_current;
    write_sync1 := write_sample;
    write_sync1_current := write_sample_current;
    port_reset_sync2 := port_reset_sync1;
    port_reset_sync1 := port_reset_sample;
    up_sync2 := up_sync1;
    up_sync1 := up_sample;
    echo_sync2 := echo_sync1;
    echo_sync1 := echo_sample;

    if core_reset | (remote_state = R_RUN & core_state = C_RUN) then
      restart_edges := 0;
    end;

    core_took_old := old_write | old_port_reset | old_up | old_echo;
    core_streak := core_streak + 1;
    port_streak := 0;
  end;
end;

-- Properties

invariant "credits never exceed the free entries"
  sender_credits + (credit & !port_reset ? 1 : 0) + (valid_q ? 1 : 0) + live_entries() <= DEPTH;

invariant "the link comes back up"
  restart_edges < RESTART_LIMIT;
