-- Buncrana-ARE egress restart

const
  DEPTH: 2;
  POINTERS: 4;
  RING_DEPTH: 1;
  REMOTE_LAST: 5;
  CORE_LAST: 3;
  DRAIN_LAST: 3;
  WINDOW: 2;
  RESTART_LIMIT: 21;
  DRAIN_LIMIT: 28;

  -- The core clock is faster than the ring clock but less than twice as fast, and a flop
  -- takes an old level only within 91 ps of its change. So two ring edges have one or two
  -- core edges between them. After a core flop took an old level the next edge is the
  -- core's, and after a ring flop took one exactly one core edge, taking none, comes next.
  RING_STREAK: 1;
  CORE_STREAK: 2;

type
  Pointer: 0..POINTERS-1;
  Slots: 0..DEPTH;
  Credits: 0..RING_DEPTH;
  Blocks: 0..WINDOW;
  RemoteState: enum { R_HALT, R_CLEAR, R_RUN, R_DRAIN };
  CoreState: enum { C_HALT, C_CLEAR, C_DONE, C_RUN };

  -- An answer, or a block and the state of its residual. A lost block's residual is never
  -- taken, because a core reset took effect first.
  Content: enum { ANSWER, BLOCK_WAITING, BLOCK_TAKEN, BLOCK_LOST };

  -- A block that left the FIFO, or never entered it, before its residual was taken
  Gone: enum { GONE_EMPTIED, GONE_UNEXCUSED };

var
  -- core side
  core_reset: boolean;
  core_state: CoreState;
  core_count: 0..CORE_LAST;
  ready: boolean;
  ring_reset_sync1: boolean;
  ring_reset_sync2: boolean;
  up_sync1: boolean;
  up_sync2: boolean;
  echo_sync1: boolean;
  echo_sync2: boolean;
  read_sync1: Pointer;
  read_sync2: Pointer;
  write_ptr: Pointer;
  core_fresh: boolean;
  read_seen: Pointer;
  slots_freed: 0..POINTERS;

  -- release and skip counts, and blocks written since the clear and not released
  release: Pointer;
  skips: Blocks;
  pending: 0..DEPTH+1;
  taken_pulse: boolean;

  -- the top's registers of the pulse and of the block written or dropped, without reset
  taken_q: boolean;
  written_q: boolean;
  dropped_q: boolean;

  -- pop control and the requantizer's egress register, one edge after the reservation
  egress_slots: Slots;
  egr_valid: boolean;
  egr_block: boolean;

  -- ring side
  ring_reset: boolean;
  remote_state: RemoteState;
  remote_count: 0..REMOTE_LAST;
  seen_low: boolean;
  up: boolean;
  echo: boolean;
  core_reset_sync1: boolean;
  core_reset_sync2: boolean;
  ready_sync1: boolean;
  ready_sync2: boolean;
  write_sync1: Pointer;
  write_sync2: Pointer;
  release_sync1: Pointer;
  release_sync2: Pointer;
  read_ptr: Pointer;
  sent: Pointer;
  held: boolean;
  read_data: Pointer;
  read_content: Content;
  credit_q: boolean;
  credits: Credits;

  -- ring receiver
  granted: Credits;
  expect: Pointer;

  -- entries written and not yet read by the ring side
  memory: array [0..DEPTH-1] of Pointer;
  memory_content: array [0..DEPTH-1] of Content;

  -- blocks out of the FIFO whose residual is still to be taken, oldest first
  gone: array [0..WINDOW-1] of Gone;
  gone_count: Blocks;

  -- a ring reset since the core side last entered RUN
  ring_reset_since_run: boolean;

  -- edge order
  ring_streak: 0..RING_STREAK;
  core_streak: 0..CORE_STREAK;
  ring_took_old: boolean;
  core_took_old: boolean;
  ring_reset_young: boolean;
  core_reset_young: boolean;

  -- values before the latest change, for the first synchronizer flops
  write_old: Pointer;
  write_fresh: boolean;
  write_jumped: boolean;
  release_old: Pointer;
  release_fresh: boolean;
  release_jumped: boolean;
  core_reset_old: boolean;
  core_reset_fresh: boolean;
  ready_old: boolean;
  ready_fresh: boolean;
  read_old: Pointer;
  read_fresh: boolean;
  read_jumped: boolean;
  ring_reset_old: boolean;
  ring_reset_fresh: boolean;
  up_old: boolean;
  up_fresh: boolean;
  echo_old: boolean;
  echo_fresh: boolean;

  -- pointer copies sent after their side's latest clear and not taken mid-jump
  write_current: boolean;
  write_old_current: boolean;
  write_sync1_current: boolean;
  write_sync2_current: boolean;
  release_current: boolean;
  release_old_current: boolean;
  release_sync1_current: boolean;
  release_sync2_current: boolean;
  read_current: boolean;
  read_old_current: boolean;
  read_sync1_current: boolean;
  read_sync2_current: boolean;

  -- whether both sides count from the same clear
  origins_match: boolean;
  release_origins_match: boolean;
  core_moved: boolean;
  release_moved: boolean;
  ring_moved: boolean;
  core_clearing: boolean;

  -- restart and drain bounds
  restart_edges: 0..RESTART_LIMIT;
  settling: boolean;
  drain_edges: 0..DRAIN_LIMIT;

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

function live_entries(): Slots;
var
  count: Slots;
begin
  count := 0;
  for i: 0..DEPTH-1 do
    if !isundefined(memory[i]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function reading(): boolean;
begin
  return remote_state = R_RUN | remote_state = R_DRAIN;
end;

-- Blocks whose residual can still be taken

function waiting_entries(): 0..DEPTH+1;
var
  count: 0..DEPTH+1;
begin
  count := 0;
  if held & read_content = BLOCK_WAITING then
    count := count + 1;
  end;
  for i: 0..DEPTH-1 do
    if !isundefined(memory_content[i]) then
      if memory_content[i] = BLOCK_WAITING then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Allow one answer in flight, and one sent between two clears of the ring side. More answers
-- only move the sent count further from the read pointer, which nothing compares.

function answer_allowed(): boolean;
begin
  if egr_valid & !egr_block then
    return false;
  end;
  if held & read_content = ANSWER then
    return false;
  end;
  for i: 0..DEPTH-1 do
    if !isundefined(memory_content[i]) then
      if memory_content[i] = ANSWER then
        return false;
      end;
    end;
  end;
  return !reading() | (sent + (held ? 1 : 0)) % POINTERS = read_ptr;
end;

function untaken(): 0..WINDOW+DEPTH+2;
begin
  return gone_count + waiting_entries() + (egr_valid & egr_block ? 1 : 0);
end;

function take_ready(): boolean;
begin
  return gone_count != 0 | waiting_entries() != 0;
end;

function drained(): boolean;
begin
  return core_state = C_RUN & remote_state = R_RUN
         & !egr_valid & slots_freed = 0 & egress_slots = DEPTH
         & live_entries() = 0 & !held & !credit_q & credits = RING_DEPTH
         & gone_count = 0 & !taken_pulse & !taken_q & !written_q & !dropped_q & skips = 0 & pending = 0;
end;

-- Blocks that leave the FIFO without going on the ring

procedure push_gone(value: Gone);
begin
  if gone_count = WINDOW then
    error "more blocks out of the FIFO than the window holds";
  end;
  gone[gone_count] := value;
  gone_count := gone_count + 1;
end;

procedure lose(content: Content);
begin
  if content = BLOCK_TAKEN & !ring_reset_since_run then
    error "block whose residual was taken is lost without a ring reset";
  elsif content = BLOCK_WAITING then
    push_gone(ring_reset_since_run ? GONE_EMPTIED : GONE_UNEXCUSED);
  end;
end;

-- Take the oldest residual not yet taken

procedure take_residual();
var
  found: boolean;
  index: 0..DEPTH-1;
begin
  if gone_count != 0 then
    if gone[0] = GONE_UNEXCUSED then
      error "residual taken for a block lost without a ring reset";
    end;
    for i: 1..WINDOW do
      if i = WINDOW then
        undefine gone[i-1];
      elsif isundefined(gone[i]) then
        undefine gone[i-1];
      else
        gone[i-1] := gone[i];
      end;
    end;
    gone_count := gone_count - 1;
    return;
  end;

  if held & read_content = BLOCK_WAITING then
    read_content := BLOCK_TAKEN;
    return;
  end;

  found := false;
  for i: 0..DEPTH-1 do
    index := (read_ptr + i) % DEPTH;
    if !found & !isundefined(memory_content[index]) then
      if memory_content[index] = BLOCK_WAITING then
        memory_content[index] := BLOCK_TAKEN;
        found := true;
      end;
    end;
  end;
end;

-- Levels that cross

procedure set_write(value: Pointer; current: boolean);
begin
  if value != gray(write_ptr) then
    if !gray_step(value, gray(write_ptr)) & reading() then
      error "egress write pointer jumps while the ring side reads it";
    end;
    write_old := gray(write_ptr);
    write_old_current := write_current;
    write_fresh := true;
    write_jumped := !gray_step(value, gray(write_ptr));
  end;
  write_current := current;
end;

procedure set_release(value: Pointer; current: boolean);
begin
  if value != gray(release) then
    if !gray_step(value, gray(release)) & reading() then
      error "release count jumps while the ring side reads it";
    end;
    release_old := gray(release);
    release_old_current := release_current;
    release_fresh := true;
    release_jumped := !gray_step(value, gray(release));
  end;
  release_current := current;
end;

procedure set_read(value: Pointer; current: boolean);
begin
  if value != gray(read_ptr) then
    if !gray_step(value, gray(read_ptr)) & core_state = C_RUN then
      error "egress read pointer jumps while the core side reads it";
    end;
    read_old := gray(read_ptr);
    read_old_current := read_current;
    read_fresh := true;
    read_jumped := !gray_step(value, gray(read_ptr));
  end;
  read_current := current;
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

procedure set_ring_reset(value: boolean);
begin
  if value != ring_reset then
    ring_reset_old := ring_reset;
    ring_reset_fresh := true;
    ring_reset := value;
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

-- Settle a side's levels. Old values that can no longer be sampled are dropped, so that they
-- do not split states.

procedure settle_core_levels();
begin
  write_old := gray(write_ptr);
  write_old_current := write_current;
  write_fresh := false;
  write_jumped := false;
  release_old := gray(release);
  release_old_current := release_current;
  release_fresh := false;
  release_jumped := false;
  core_reset_old := core_reset;
  core_reset_fresh := false;
  ready_old := ready;
  ready_fresh := false;
end;

procedure settle_ring_levels();
begin
  read_old := gray(read_ptr);
  read_old_current := read_current;
  read_fresh := false;
  read_jumped := false;
  ring_reset_old := ring_reset;
  ring_reset_fresh := false;
  up_old := up;
  up_fresh := false;
  echo_old := echo;
  echo_fresh := false;
end;

-- Power-up with both resets asserted and the unreset pointers and counts at any value

ruleset w: Pointer; r: Pointer do
  startstate "power-up"
  begin
    core_reset := true;
    core_state := C_HALT;
    core_count := 0;
    ready := false;
    ring_reset_sync1 := true;
    ring_reset_sync2 := true;
    up_sync1 := false;
    up_sync2 := false;
    echo_sync1 := false;
    echo_sync2 := false;
    read_sync1 := gray(r);
    read_sync2 := gray(r);
    write_ptr := w;
    core_fresh := true;
    read_seen := 0;
    slots_freed := 0;

    release := w;
    skips := 0;
    pending := 0;
    taken_pulse := false;
    taken_q := false;
    written_q := false;
    dropped_q := false;

    egress_slots := DEPTH;
    egr_valid := false;
    egr_block := false;

    ring_reset := true;
    remote_state := R_HALT;
    remote_count := 0;
    seen_low := false;
    up := false;
    echo := false;
    core_reset_sync1 := true;
    core_reset_sync2 := true;
    ready_sync1 := false;
    ready_sync2 := false;
    write_sync1 := gray(w);
    write_sync2 := gray(w);
    release_sync1 := gray(w);
    release_sync2 := gray(w);
    read_ptr := r;
    sent := r;
    held := false;
    undefine read_data;
    undefine read_content;
    credit_q := false;
    credits := 0;

    granted := 0;
    undefine expect;
    undefine memory;
    undefine memory_content;
    undefine gone;
    gone_count := 0;
    ring_reset_since_run := true;

    ring_streak := 0;
    core_streak := 0;
    ring_took_old := false;
    core_took_old := false;
    ring_reset_young := false;
    core_reset_young := false;

    write_current := false;
    release_current := false;
    read_current := false;
    settle_core_levels();
    settle_ring_levels();
    write_sync1_current := false;
    write_sync2_current := false;
    release_sync1_current := false;
    release_sync2_current := false;
    read_sync1_current := false;
    read_sync2_current := false;

    origins_match := false;
    release_origins_match := false;
    core_moved := true;
    release_moved := true;
    ring_moved := true;
    core_clearing := false;

    restart_edges := 0;
    settling := false;
    drain_edges := 0;
  end;
end;

-- Stop resets and new blocks from here on, so that the restart and the drain must finish. The
-- fabric then takes each residual and the ring grants each credit at once, and no
-- synchronizer takes an old level. Settling starts only just after a ring edge with no write,
-- pulse or changed core level pending, which every state reaches within a few edges.

rule "settle"
  !settling & core_streak = 0 & !egr_valid & !taken_pulse & !taken_q & !written_q & !dropped_q
  & !write_fresh & !release_fresh & !core_reset_fresh & !ready_fresh
==>
begin
  settling := true;
end;

-- Ring clock edge

ruleset grant: boolean; reset_next: boolean; old_write: boolean; old_release: boolean;
        old_core_reset: boolean; old_ready: boolean do
  rule "ring edge"
    (!old_write | write_fresh)
    & (!old_release | release_fresh)
    & (!old_core_reset | core_reset_fresh)
    & (!old_ready | ready_fresh)
    & (reset_next | !ring_reset_young)
    & (!grant | (!ring_reset & granted < RING_DEPTH))
    & ring_streak < RING_STREAK
    & !core_took_old
    & (!settling | (reset_next = ring_reset_young & grant = (!ring_reset & granted < RING_DEPTH)
                    & !old_write & !old_release & !old_core_reset & !old_ready))
  ==>
  var
    write_sample: Pointer;
    write_sample_current: boolean;
    release_sample: Pointer;
    release_sample_current: boolean;
    core_reset_sample: boolean;
    ready_sample: boolean;
    state_next: RemoteState;
    run: boolean;
    link_clear: boolean;
    first_clear: boolean;
    behind: boolean;
    stop: boolean;
    send: boolean;
    read_enable: boolean;
    read_next: Pointer;
    credits_kept: 0..RING_DEPTH+1;
    reset_before: boolean;
  begin
    -- sample the core's levels
    if reading() & write_fresh & write_jumped then
      error "ring edge samples the egress write pointer in mid-jump while it reads";
    end;
    if reading() & release_fresh & release_jumped then
      error "ring edge samples the release count in mid-jump while it reads";
    end;
    write_sample := old_write ? write_old : gray(write_ptr);
    write_sample_current := (old_write ? write_old_current : write_current) & !(write_fresh & write_jumped);
    release_sample := old_release ? release_old : gray(release);
    release_sample_current := (old_release ? release_old_current : release_current) & !(release_fresh & release_jumped);
    core_reset_sample := old_core_reset ? core_reset_old : core_reset;
    ready_sample := old_ready ? ready_old : ready;
    settle_core_levels();

    -- settle what this side changed an edge ago
    settle_ring_levels();

    -- A drain ends at the first block not released, or once the FIFO is empty
    behind := sent != binary(release_sync2);
    stop := !held & gray(read_ptr) = write_sync2;
    if held then
      stop := read_content != ANSWER & !behind;
    end;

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
          state_next := R_DRAIN;
        end;
      case R_DRAIN:
        if remote_count = DRAIN_LAST & stop then
          state_next := R_HALT;
        end;
    end;
    if ring_reset then
      state_next := R_HALT;
    end;

    run := reading();
    link_clear := remote_state = R_CLEAR;
    first_clear := link_clear & remote_count = 0;

    if run & !(write_sync2_current & origins_match) then
      error "ring side resumes before the cleared write pointer arrived";
    end;
    if run & !(release_sync2_current & release_origins_match) then
      error "ring side resumes before the cleared release count arrived";
    end;

    -- send the held entry on a credit, a block only once released, unless the reset drops
    -- it from ring_valid
    send := run & held & credits != 0 & (read_content = ANSWER | behind);
    if send & ring_reset then
      lose(read_content);
    elsif send then
      if granted = 0 then
        error "entry sent without a ring credit";
      end;
      granted := granted - 1;
      if read_data != expect then
        error "entry sent out of order";
      end;
      expect := (expect + 1) % POINTERS;
      if read_content = BLOCK_WAITING then
        error "block sent before its residual was taken";
      elsif read_content = BLOCK_LOST then
        error "block sent whose residual is never taken";
      end;
    end;
    if held & !send & (ring_reset | link_clear) then
      lose(read_content);
    end;
    if link_clear then
      sent := 0;
    elsif send & read_content != ANSWER then
      sent := (sent + 1) % POINTERS;
    end;

    -- read the next entry into the memory output
    read_enable := run & gray(read_ptr) != write_sync2 & (!held | send);
    if read_enable then
      if isundefined(memory[read_ptr % DEPTH]) then
        error "read of an entry never written";
      elsif memory[read_ptr % DEPTH] != read_ptr then
        error "read of an entry written before the clear";
      end;
      read_data := memory[read_ptr % DEPTH];
      read_content := memory_content[read_ptr % DEPTH];
      undefine memory[read_ptr % DEPTH];
      undefine memory_content[read_ptr % DEPTH];
      if ring_reset then
        lose(read_content);
      end;
    end;

    if ring_reset | link_clear then
      held := false;
    else
      held := read_enable | (held & !send);
    end;
    if !held then
      undefine read_data;
      undefine read_content;
    end;

    if link_clear then
      read_next := 0;
      expect := 0;
    else
      read_next := step(read_ptr, read_enable);
    end;

    -- count ring credits. The receiver forgets its grants with the ring reset and grants
    -- again only once the ring side is out of it.
    if ring_reset then
      credit_q := false;
      credits := 0;
      granted := 0;
    else
      credits_kept := credits + (credit_q ? 1 : 0) - (send ? 1 : 0);
      if credits_kept > RING_DEPTH then
        error "ring credits exceed what the ring granted";
      end;
      credits := credits_kept;
      credit_q := grant;
      if grant then
        granted := granted + 1;
      end;
    end;

    -- step the link
    if ring_reset | remote_state != R_HALT | core_reset_sync2 then
      seen_low := false;
    elsif !ready_sync2 then
      seen_low := true;
    end;

    -- keep the count only where it is read, in CLEAR and DRAIN
    if !ring_reset & remote_state = R_CLEAR & state_next = R_CLEAR then
      remote_count := remote_count + 1;
    elsif !ring_reset & remote_state = R_DRAIN & state_next = R_DRAIN then
      if remote_count < DRAIN_LAST then
        remote_count := remote_count + 1;
      end;
    else
      remote_count := 0;
    end;

    -- Hold echo until HALT is left, since a short core reset can end within the drain
    set_up(!ring_reset & state_next = R_RUN);
    set_echo(!ring_reset & state_next = R_HALT
             & (core_reset_sync2 | echo | remote_state = R_DRAIN));
    remote_state := state_next;

    -- zero what HALT does not read, to merge states
    if remote_state = R_HALT then
      undefine expect;
      sent := 0;
    end;

    -- mark the copies in flight stale at a new clear, which sets the origin of both counts
    if first_clear then
      read_old_current := false;
      read_sync1_current := false;
      read_sync2_current := false;
    end;
    set_read(gray(read_next), read_current | link_clear);
    if link_clear then
      origins_match := !core_moved;
      release_origins_match := !release_moved;
      ring_moved := false;
    elsif read_enable then
      ring_moved := true;
    end;
    read_ptr := read_next;

    -- assert or release the reset
    reset_before := ring_reset;
    set_ring_reset(reset_next);
    ring_reset_young := reset_next & !reset_before;
    if reset_next then
      ring_reset_since_run := true;
    end;

    -- step the synchronizers
    write_sync2 := write_sync1;
    write_sync2_current := write_sync1_current;
    write_sync1 := write_sample;
    write_sync1_current := write_sample_current;
    release_sync2 := release_sync1;
    release_sync2_current := release_sync1_current;
    release_sync1 := release_sample;
    release_sync1_current := release_sample_current;
    core_reset_sync2 := core_reset_sync1;
    core_reset_sync1 := core_reset_sample;
    ready_sync2 := ready_sync1;
    ready_sync1 := ready_sample;

    -- count the edges of a restart once the drain is over, and of the final drain
    if ring_reset | core_reset | remote_state = R_DRAIN
       | (remote_state = R_RUN & core_state = C_RUN) then
      restart_edges := 0;
    elsif restart_edges < RESTART_LIMIT then
      restart_edges := restart_edges + 1;
    end;
    if !settling | drained() then
      drain_edges := 0;
    elsif drain_edges < DRAIN_LIMIT then
      drain_edges := drain_edges + 1;
    end;

    ring_took_old := old_write | old_release | old_core_reset | old_ready;
    ring_streak := ring_streak + 1;
    core_streak := 0;
  end;
end;

-- Core clock edge

ruleset reserve: boolean; block: boolean; take: boolean; reset_next: boolean;
        old_read: boolean; old_ring_reset: boolean; old_up: boolean; old_echo: boolean do
  rule "core edge"
    (reserve | !block)
    & (!old_read | read_fresh)
    & (!old_ring_reset | ring_reset_fresh)
    & (!old_up | up_fresh)
    & (!old_echo | echo_fresh)
    & (reset_next | !core_reset_young)
    & (!reserve | (!core_reset & egress_slots != 0))
    & core_streak < (ring_took_old ? 1 : CORE_STREAK)
    & (!ring_took_old | !(old_read | old_ring_reset | old_up | old_echo))
    & (!settling | (!reserve & reset_next = core_reset_young
                    & !old_read & !old_ring_reset & !old_up & !old_echo))
    & (!block | (!core_fresh & untaken() < WINDOW))
    & (!reserve | block | answer_allowed())
    & (take = (take & take_ready()))
    & (!settling | take = take_ready())
  ==>
  var
    read_sample: Pointer;
    read_sample_current: boolean;
    ring_reset_sample: boolean;
    up_sample: boolean;
    echo_sample: boolean;
    state_next: CoreState;
    run: boolean;
    link_clear: boolean;
    first_clear: boolean;
    write_enable: boolean;
    drop: boolean;
    write_next: Pointer;
    progress: Pointer;
    slots_kept: 0..DEPTH+POINTERS;
    release_step: boolean;
    skip_step: boolean;
    release_next: Pointer;
    index: 0..DEPTH-1;
    reset_before: boolean;
  begin
    -- sample the ring's levels
    if core_state = C_RUN & read_fresh & read_jumped then
      error "core edge samples the egress read pointer in mid-jump while it reads";
    end;
    read_sample := old_read ? read_old : gray(read_ptr);
    read_sample_current := (old_read ? read_old_current : read_current) & !(read_fresh & read_jumped);
    ring_reset_sample := old_ring_reset ? ring_reset_old : ring_reset;
    up_sample := old_up ? up_old : up;
    echo_sample := old_echo ? echo_old : echo;
    settle_ring_levels();

    -- settle what this side changed an edge ago
    settle_core_levels();

    -- take the oldest residual
    if take then
      take_residual();
    end;

    -- choose the next link state
    state_next := core_state;
    switch core_state
      case C_HALT:
        if ring_reset_sync2 | echo_sync2 then
          state_next := C_CLEAR;
        end;
      case C_CLEAR:
        if !ring_reset_sync2 & core_count = CORE_LAST then
          state_next := C_DONE;
        end;
      case C_DONE:
        if ring_reset_sync2 then
          state_next := C_CLEAR;
        elsif up_sync2 then
          state_next := C_RUN;
        end;
      case C_RUN:
        if ring_reset_sync2 then
          state_next := C_CLEAR;
        end;
    end;
    if core_reset then
      state_next := C_HALT;
    end;

    run := core_state = C_RUN;
    link_clear := core_state = C_CLEAR;
    first_clear := link_clear & !core_clearing;

    if run & !(read_sync2_current & origins_match) then
      error "core side resumes before the cleared read pointer arrived";
    end;

    -- empty the entries that the restart leaves behind
    if first_clear then
      if held & read_content = BLOCK_WAITING then
        error "entries emptied out of the order of their residuals";
      end;
      for i: 0..DEPTH-1 do
        index := (read_ptr + i) % DEPTH;
        if !isundefined(memory_content[index]) then
          lose(memory_content[index]);
        end;
      end;
      undefine memory;
      undefine memory_content;
    end;

    -- write the egress FIFO, or drop the write while the crossing is down
    write_enable := egr_valid & run;
    drop := egr_valid & !run;
    if write_enable then
      if !isundefined(memory[write_ptr % DEPTH]) then
        error "write over an entry not yet read";
      end;
      memory[write_ptr % DEPTH] := write_ptr;
      memory_content[write_ptr % DEPTH] := egr_block ? BLOCK_WAITING : ANSWER;
    end;
    if drop & egr_block then
      if waiting_entries() != 0 then
        error "entries emptied out of the order of their residuals";
      end;
      lose(BLOCK_WAITING);
    end;

    -- count the registered pulse, first against the blocks emptied or dropped, and the
    -- registered writes and drops of blocks
    release_step := taken_q & skips = 0;
    skip_step := taken_q & skips != 0;
    if release_step & pending + (written_q ? 1 : 0) = 0 then
      error "release counted with no block written";
    end;
    if link_clear & core_fresh then
      skips := 0;
    else
      skips := skips - (skip_step ? 1 : 0) + (dropped_q ? 1 : 0)
               + (link_clear ? pending + (written_q ? 1 : 0) - (release_step ? 1 : 0) : 0);
    end;
    if link_clear then
      pending := 0;
      release_next := 0;
    else
      pending := pending - (release_step ? 1 : 0) + (written_q ? 1 : 0);
      release_next := step(release, release_step);
    end;
    taken_q := taken_pulse;
    taken_pulse := take;
    written_q := write_enable & egr_block;
    dropped_q := drop & egr_block;

    -- return slots read by the ring side, emptied by its restart or dropped
    progress := 0;
    if run then
      progress := (binary(read_sync2) + POINTERS - read_seen) % POINTERS;
    elsif link_clear & !core_fresh then
      progress := (write_ptr + POINTERS - read_seen) % POINTERS;
    end;

    slots_kept := egress_slots + slots_freed;
    if reserve then
      slots_kept := slots_kept - 1;
    end;

    if core_reset then
      slots_freed := 0;
      egress_slots := DEPTH;
      egr_valid := false;
      egr_block := false;
    else
      if slots_kept > DEPTH then
        error "egress slots exceed the FIFO depth";
      end;
      slots_freed := progress + (drop ? 1 : 0);
      egress_slots := slots_kept;
      egr_valid := reserve;
      egr_block := block;
    end;

    if core_reset | link_clear then
      read_seen := 0;
    elsif run then
      read_seen := binary(read_sync2);
    end;
    if core_reset then
      core_fresh := true;
    elsif run then
      core_fresh := false;
    end;

    -- Once a core reset's last pulse is counted, nothing reads these counts before the clear
    -- zeroes them, so zero them now to merge states
    if core_reset & !take & !taken_q & !written_q & !dropped_q then
      pending := 0;
      skips := 0;
    end;

    -- Residuals not taken by the edge that resets the requantizer are never taken
    if core_reset then
      if held & read_content = BLOCK_WAITING then
        read_content := BLOCK_LOST;
      end;
      for i: 0..DEPTH-1 do
        if !isundefined(memory_content[i]) then
          if memory_content[i] = BLOCK_WAITING then
            memory_content[i] := BLOCK_LOST;
          end;
        end;
      end;
      undefine gone;
      gone_count := 0;
    end;

    if link_clear then
      write_next := 0;
    else
      write_next := step(write_ptr, write_enable);
    end;

    -- step the link, keeping the count only where it is read, in CLEAR
    if !core_reset & core_state = C_CLEAR & state_next = C_CLEAR & !ring_reset_sync2 then
      core_count := core_count + 1;
    else
      core_count := 0;
    end;

    set_ready(!core_reset & state_next = C_DONE);
    if state_next = C_RUN & core_state != C_RUN & remote_state = R_RUN & !ring_reset then
      ring_reset_since_run := false;
    end;
    core_state := state_next;

    -- mark the copies in flight stale at a new clear, which sets the origin of both counts
    if first_clear then
      write_old_current := false;
      write_sync1_current := false;
      write_sync2_current := false;
      release_old_current := false;
      release_sync1_current := false;
      release_sync2_current := false;
    end;
    set_write(gray(write_next), write_current | link_clear);
    set_release(gray(release_next), release_current | link_clear);
    if link_clear then
      origins_match := !ring_moved;
      release_origins_match := !ring_moved;
      core_moved := false;
      release_moved := false;
    else
      core_moved := core_moved | write_enable;
      release_moved := release_moved | release_step;
    end;
    write_ptr := write_next;
    release := release_next;
    core_clearing := link_clear;

    -- assert or release the reset
    reset_before := core_reset;
    set_core_reset(reset_next);
    core_reset_young := reset_next & !reset_before;

    -- step the synchronizers
    read_sync2 := read_sync1;
    read_sync2_current := read_sync1_current;
    read_sync1 := read_sample;
    read_sync1_current := read_sample_current;
    ring_reset_sync2 := ring_reset_sync1;
    ring_reset_sync1 := ring_reset_sample;
    up_sync2 := up_sync1;
    up_sync1 := up_sample;
    echo_sync2 := echo_sync1;
    echo_sync1 := echo_sample;

    if core_reset | (remote_state = R_RUN & core_state = C_RUN) then
      restart_edges := 0;
    end;

    core_took_old := old_read | old_ring_reset | old_up | old_echo;
    core_streak := core_streak + 1;
    ring_streak := 0;
  end;
end;

-- Properties

invariant "ring credits match the credits granted"
  credits + (credit_q ? 1 : 0) = granted;

invariant "the link comes back up"
  restart_edges < RESTART_LIMIT;

invariant "the FIFO drains and every slot and credit returns"
  drain_edges < DRAIN_LIMIT;

-- Cases that must be reached

cover "ring reset with an entry in the FIFO"
  ring_reset_young & !core_reset & live_entries() != 0;

cover "core reset with an entry in the FIFO"
  core_reset_young & !ring_reset & live_entries() != 0;

cover "both resets with an entry in the FIFO"
  ring_reset & core_reset & live_entries() != 0;

cover "FIFO full"
  live_entries() = DEPTH;

cover "egress write dropped"
  egr_valid & core_state != C_RUN & !core_reset;

cover "entry sent during a core reset"
  core_reset & remote_state = R_RUN & held & credits != 0;

cover "block held for its release with a credit"
  remote_state = R_RUN & held & read_content = BLOCK_TAKEN & sent = binary(release_sync2)
  & credits != 0;

cover "answer sent with no block released"
  remote_state = R_RUN & held & read_content = ANSWER & sent = binary(release_sync2)
  & credits != 0;

cover "block taken at the edge where a core reset takes effect"
  core_reset & !core_reset_young & taken_pulse;

cover "released block sent while draining"
  remote_state = R_DRAIN & held & read_content = BLOCK_TAKEN & sent != binary(release_sync2)
  & credits != 0;

cover "drain ends at a block not released"
  remote_state = R_HALT & echo & held & read_content = BLOCK_LOST;

cover "pulse counted against a block emptied or dropped"
  taken_q & skips != 0;

cover "drained after settling"
  settling & drained();
