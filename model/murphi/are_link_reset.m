-- Buncrana-ARE port link reset, cycle by cycle

-- One header FIFO crossing between a port domain and the core, stepped one clock edge at a
-- time in either domain. Each rule is one edge and computes every register of its domain
-- from the values before the edge. A synchroniser's first flop that samples a signal
-- changed at the other side's latest edge may take the old or the new value, and always
-- resolves by its next edge. The FIFO is two deep with two-bit pointers.
--
-- Left out: the core reset and the ring reset, which run the same handshake with the
-- roles of the sides changed, the top's header prefetch, credits granted one pulse per
-- cycle (a port grants them at once here), and a metastable second flop, so the model
-- does not check the depth of a synchroniser.

const
  DEPTH: 2;
  POINTERS: 4;

type
  Pointer: 0..POINTERS-1;
  Sequence: 0..POINTERS-1;
  PortState: enum { P_RUN, P_HOLD, P_CLEARED, P_WAIT };
  CoreState: enum { C_RUN, C_DRAIN, C_ACKED };
  Bundle: record
    valid: boolean;
    clearing: boolean;
    address: Pointer;
  end;

var
  -- port domain
  pin: boolean;
  port_reset: boolean;
  port_state: PortState;
  write_pointer: Pointer;
  write_gray: Pointer;
  write_sequence: Sequence;
  request: boolean;
  ack_sync1: boolean;
  ack_sync2: boolean;
  read_sync1: Pointer;
  read_sync2: Pointer;
  credited: Pointer;
  credits: 0..DEPTH;
  memory: array [0..DEPTH-1] of Sequence;

  -- core domain
  core_state: CoreState;
  read_pointer: Pointer;
  read_gray: Pointer;
  read_sequence: Sequence;
  write_sync1: Pointer;
  write_sync2: Pointer;
  request_sync1: boolean;
  request_sync2: boolean;
  ack: boolean;
  pop_stage: Bundle;
  slice_stage: Bundle;
  slice_pointer: Pointer;

  -- values before the last change, for the first synchroniser flops
  write_gray_old: Pointer;
  write_gray_fresh: boolean;
  request_old: boolean;
  request_fresh: boolean;
  read_gray_old: Pointer;
  read_gray_fresh: boolean;
  ack_old: boolean;
  ack_fresh: boolean;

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
  return a = b | binary(a) = (binary(b) + 1) % POINTERS | binary(b) = (binary(a) + 1) % POINTERS;
end;

function distance(a: Pointer; b: Pointer): Pointer;
begin
  return (a + POINTERS - b) % POINTERS;
end;

-- Registers that cross

procedure set_write_gray(value: Pointer);
begin
  if value != write_gray then
    if !gray_step(value, write_gray) & core_state != C_ACKED then
      error "write pointer jumps while the core uses it";
    end;
    write_gray_old := write_gray;
    write_gray_fresh := true;
    write_gray := value;
  end;
end;

procedure set_read_gray(value: Pointer);
begin
  if value != read_gray then
    if !gray_step(value, read_gray) & port_state = P_RUN then
      error "read pointer jumps while the port uses it";
    end;
    read_gray_old := read_gray;
    read_gray_fresh := true;
    read_gray := value;
  end;
end;

procedure set_request(value: boolean);
begin
  if value != request then
    request_old := request;
    request_fresh := true;
    request := value;
  end;
end;

procedure set_ack(value: boolean);
begin
  if value != ack then
    ack_old := ack;
    ack_fresh := true;
    ack := value;
  end;
end;

startstate "running"
begin
  pin := false;
  port_reset := false;
  port_state := P_RUN;
  write_pointer := 0;
  write_gray := 0;
  write_sequence := 0;
  request := false;
  ack_sync1 := false;
  ack_sync2 := false;
  read_sync1 := 0;
  read_sync2 := 0;
  credited := 0;
  credits := DEPTH;
  undefine memory;

  core_state := C_RUN;
  read_pointer := 0;
  read_gray := 0;
  read_sequence := 0;
  write_sync1 := 0;
  write_sync2 := 0;
  request_sync1 := false;
  request_sync2 := false;
  ack := false;
  pop_stage.valid := false;
  pop_stage.clearing := false;
  undefine pop_stage.address;
  slice_stage.valid := false;
  slice_stage.clearing := false;
  undefine slice_stage.address;
  slice_pointer := 0;

  write_gray_old := 0;
  write_gray_fresh := false;
  request_old := false;
  request_fresh := false;
  read_gray_old := 0;
  read_gray_fresh := false;
  ack_old := false;
  ack_fresh := false;
end;

-- Reset pin: asserted at once, released at the next port edge

rule "port reset pin asserts"
  !pin
==>
begin
  pin := true;
  port_reset := true;
  credits := 0;

  -- A port that waits for the acknowledge to fall raises its request only after it fell
  if port_state = P_RUN then
    port_state := P_HOLD;
    set_request(true);
  end;
end;

rule "port reset pin releases"
  pin
==>
begin
  pin := false;
end;

-- Port clock edge

ruleset write: boolean; settle_ack: boolean; settle_read: boolean do
  rule "port edge"
    !write | (port_state = P_RUN & credits > 0)
  ==>
  var
    ack_sample: boolean;
    read_sample: Pointer;
  begin
    -- sample the core's signals
    ack_sample := (ack_fresh & !settle_ack) ? ack_old : ack;
    read_sample := (read_gray_fresh & !settle_read) ? read_gray_old : read_gray;
    ack_fresh := false;
    read_gray_fresh := false;

    -- settle what this side changed an edge ago, a full period before any later sample
    write_gray_fresh := false;
    request_fresh := false;

    switch port_state
      case P_RUN:
        -- return a credit for each entry popped
        if binary(read_sync2) != credited then
          if credits = DEPTH then
            error "credit beyond the FIFO depth";
          end;
          credits := credits + 1;
          credited := (credited + 1) % POINTERS;
        end;

        -- write one entry
        if write then
          if distance(write_pointer, read_pointer) >= DEPTH then
            error "write over an entry not yet popped";
          end;
          memory[write_pointer % DEPTH] := write_sequence;
          write_sequence := (write_sequence + 1) % POINTERS;
          write_pointer := (write_pointer + 1) % POINTERS;
          set_write_gray(gray(write_pointer));
          credits := credits - 1;
        end;

      case P_HOLD:
        -- clear once the core has stopped and acknowledged
        if ack_sync2 then
          write_pointer := 0;
          write_sequence := 0;
          credited := 0;
          set_write_gray(0);
          port_state := P_CLEARED;
        end;

      case P_CLEARED:
        if !port_reset then
          set_request(false);
          port_state := P_WAIT;
        end;

      case P_WAIT:
        -- grant every credit once the core uses the pointers again
        if !ack_sync2 & port_reset then
          set_request(true);
          port_state := P_HOLD;
        elsif !ack_sync2 then
          if read_sync2 != 0 then
            error "port resumes before the cleared read pointer arrived";
          end;
          credits := DEPTH;
          port_state := P_RUN;
        end;
    end;

    -- release the port reset synchronously
    if !pin then
      port_reset := false;
    end;

    ack_sync2 := ack_sync1;
    ack_sync1 := ack_sample;
    read_sync2 := read_sync1;
    read_sync1 := read_sample;
  end;
end;

-- Core clock edge

ruleset pop: boolean; settle_write: boolean; settle_request: boolean do
  rule "core edge"
    !pop | (core_state = C_RUN & !request_sync2 & distance(binary(write_sync2), read_pointer) > 0)
  ==>
  var
    write_sample: Pointer;
    request_sample: boolean;
    next_pop: Bundle;
  begin
    -- sample the port's signals
    write_sample := (write_gray_fresh & !settle_write) ? write_gray_old : write_gray;
    request_sample := (request_fresh & !settle_request) ? request_old : request;
    write_gray_fresh := false;
    request_fresh := false;

    -- settle what this side changed an edge ago
    read_gray_fresh := false;
    ack_fresh := false;

    -- read the lane FIFO at the slice
    if slice_stage.valid then
      if slice_pointer != slice_stage.address then
        error "lane entry read at another address than its header";
      end;
    end;
    if slice_stage.clearing then
      slice_pointer := 0;
    elsif slice_stage.valid then
      slice_pointer := (slice_pointer + 1) % POINTERS;
    end;

    next_pop.valid := false;
    next_pop.clearing := false;
    undefine next_pop.address;

    switch core_state
      case C_RUN:
        if request_sync2 then
          core_state := C_DRAIN;
        elsif pop then
          if isundefined(memory[read_pointer % DEPTH]) then
            error "pop of an entry never written";
          elsif memory[read_pointer % DEPTH] != read_sequence then
            error "pop of an entry written before the clear";
          end;
          undefine memory[read_pointer % DEPTH];
          next_pop.valid := true;
          next_pop.address := read_pointer;
          read_sequence := (read_sequence + 1) % POINTERS;
          read_pointer := (read_pointer + 1) % POINTERS;
          set_read_gray(gray(read_pointer));
        end;

      case C_DRAIN:
        -- clear once every pop has left the bundle, and send the clear after them
        if !pop_stage.valid & !slice_stage.valid then
          read_pointer := 0;
          read_sequence := 0;
          set_read_gray(0);
          undefine memory;
          next_pop.clearing := true;
          set_ack(true);
          core_state := C_ACKED;
        end;

      case C_ACKED:
        if !request_sync2 then
          if write_sync2 != 0 then
            error "core resumes before the cleared write pointer arrived";
          end;
          set_ack(false);
          core_state := C_RUN;
        end;
    end;

    slice_stage := pop_stage;
    pop_stage := next_pop;
    write_sync2 := write_sync1;
    write_sync1 := write_sample;
    request_sync2 := request_sync1;
    request_sync1 := request_sample;
  end;
end;

-- Properties

invariant "credits never exceed the free entries"
  port_state = P_RUN -> credits + distance(write_pointer, read_pointer) <= DEPTH;

liveness "the link comes back up"
  !pin & port_state = P_RUN & core_state = C_RUN & credits = DEPTH;
