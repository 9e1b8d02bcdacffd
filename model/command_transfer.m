const
  QUEUE_DEPTH: 2;
  COMMANDS: 3;
  RESET_MINIMUM: 4;
  PHASE_MAXIMUM: 2;
  INIT_CYCLES: 1;
  WAIT_LIMIT: 11;

  -- link reset variants: the plan (both false), one link reset from the axi_clk
  -- synchronizer for both ends, or each end ignoring the other end's toggles
  -- while that end is in reset
  SHARED_LINK_RESET: true;
  QUALIFIED_TOGGLES: false;

  -- with false, an unexpected message is handled as plain logic would, so that the
  -- checks on what software reads show its consequence
  STOP_AT_UNEXPECTED: true;

type
  command_t: 0..COMMANDS-1;
  count_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  entry_state_t: enum {QUEUED, OFFERED, TAKEN, DONE};
  entry_t: record
    command: command_t;
    state: entry_state_t;
    cancelled: boolean;
  end;
  phase_t: enum {ENGINE_RESET, ENGINE_INIT, ENGINE_IDLE, ENGINE_READ, ENGINE_WRITE, ENGINE_FINISH};
  action_t: enum {NOTHING, POST, READ, POST_AND_READ, CLEAR_STATUS, CLEAR_STATUS_AND_READ};
  synchronizer_t: record
    first: boolean;
    second: boolean;
  end;
  low_count_t: 0..RESET_MINIMUM;

var
  -- reset inputs and clock phase
  rst_n: boolean;
  rst_low: low_count_t;
  axi_rst_n: boolean;
  axi_rst_low: low_count_t;
  axi_edge: boolean;

  -- reset_sync instances; each link synchronizer takes the other side's reset input
  core_sync: synchronizer_t;
  core_link_sync: synchronizer_t;
  axi_sync: synchronizer_t;
  axi_link_sync: synchronizer_t;

  -- axi_regs
  queue: array [position_t] of entry_t;
  queue_count: count_t;
  offered: boolean;
  command_toggle: boolean;
  command_data: command_t;
  completion_ack_toggle: boolean;
  core_reset_status: boolean;

  -- update_engine
  phase: phase_t;
  phase_time: 0..PHASE_MAXIMUM;
  init_time: 0..INIT_CYCLES;
  engine_command: command_t;
  draining: boolean;
  core_ready: boolean;
  command_ack_toggle: boolean;
  completion_toggle: boolean;
  completion_sent: boolean;

  -- software and checks
  pending: array [position_t] of command_t;
  pending_count: count_t;
  offered_once: array [command_t] of boolean;
  taken: array [command_t] of 0..2;
  executed: array [command_t] of 0..2;
  cancel_allowed: array [command_t] of boolean;
  dropped: array [command_t] of boolean;
  wait_time: 0..WAIT_LIMIT;
  core_reset_unreported: boolean;

function core_reset_n(): boolean;
begin
  return core_sync.second;
end;

function axi_link_reset_n(): boolean;
begin
  return axi_sync.second & axi_link_sync.second;
end;

function core_link_reset_n(): boolean;
begin
  if SHARED_LINK_RESET then
    return axi_link_reset_n();
  endif;
  return core_sync.second & core_link_sync.second;
end;

function axi_reset_n(): boolean;
begin
  return axi_sync.second;
end;

function engine_busy(): boolean;
begin
  return phase = ENGINE_READ | phase = ENGINE_WRITE | phase = ENGINE_FINISH;
end;

function command_in_use(c: command_t): boolean;
begin
  for i: position_t do
    if i < pending_count & pending[i] = c then
      return true;
    endif;
    if i < queue_count & queue[i].command = c then
      return true;
    endif;
  endfor;
  if !isundefined(command_data) & command_data = c then
    return true;
  endif;
  if engine_busy() & engine_command = c then
    return true;
  endif;
  return false;
end;

procedure clear_queue_entry(i: position_t);
begin
  undefine queue[i];
end;

procedure pop_queue();
begin
  for i: position_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  clear_queue_entry(queue_count - 1);
  queue_count := queue_count - 1;
  for i: position_t do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    endif;
  endfor;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

procedure reset_engine();
begin
  phase := ENGINE_RESET;
  phase_time := 0;
  init_time := 0;
  undefine engine_command;
  draining := false;
  core_ready := false;
end;

procedure reset_core_link();
begin
  command_ack_toggle := false;
  completion_toggle := false;
  completion_sent := false;
end;

procedure reset_axi_link();
begin
  command_toggle := false;
  completion_ack_toggle := false;
end;

procedure reset_axi_registers();
begin
  for i: position_t do
    clear_queue_entry(i);
  endfor;
  queue_count := 0;
  offered := false;
  undefine command_data;
  core_reset_status := false;
end;

procedure forget_pending();
begin
  -- software loses its completions, and commands not yet taken must never run
  for i: position_t do
    if i < pending_count then
      if taken[pending[i]] = 0 then
        dropped[pending[i]] := true;
      endif;
    endif;
    undefine pending[i];
  endfor;
  pending_count := 0;
end;

procedure advance_synchronizer(var s: synchronizer_t; input: boolean);
begin
  s.second := s.first;
  s.first := input;
end;

startstate "power on with both resets asserted"
begin
  rst_n := false;
  rst_low := 0;
  axi_rst_n := false;
  axi_rst_low := 0;
  axi_edge := true;
  core_sync.first := false;
  core_sync.second := false;
  core_link_sync := core_sync;
  axi_sync := core_sync;
  axi_link_sync := core_sync;
  reset_axi_registers();
  reset_axi_link();
  reset_engine();
  reset_core_link();
  for i: position_t do
    undefine pending[i];
  endfor;
  pending_count := 0;
  for c: command_t do
    offered_once[c] := false;
    taken[c] := 0;
    executed[c] := 0;
    cancel_allowed[c] := false;
    dropped[c] := false;
  endfor;
  wait_time := 0;
  core_reset_unreported := false;
end;

-- one rule firing is one rising edge of clk, and every second one is also an
-- axi_clk edge; a reset_sync output moves on its own clock's edge, so the registers
-- it clears are cleared right after that edge
ruleset next_rst_n: boolean; next_axi_rst_n: boolean; action: action_t; advance: boolean do
rule "clk edge"
  (next_rst_n -> (rst_n | rst_low = RESET_MINIMUM))
  & (next_axi_rst_n -> (axi_rst_n | axi_rst_low = RESET_MINIMUM))
  & (!axi_edge -> action = NOTHING)
  & (advance -> (phase = ENGINE_READ | phase = ENGINE_WRITE))
  & ((!advance & (phase = ENGINE_READ | phase = ENGINE_WRITE)) -> phase_time + 1 < PHASE_MAXIMUM)
==>
var
  core_up: boolean;
  core_link_up: boolean;
  axi_up: boolean;
  axi_link_up: boolean;
  offered_before: boolean;
  command_toggle_before: boolean;
  command_ack_before: boolean;
  completion_toggle_before: boolean;
  completion_ack_before: boolean;
  command_data_before: command_t;
  draining_before: boolean;
  core_ready_before: boolean;
  engine_sees_axi: boolean;
  axi_sees_core: boolean;
  first_open: count_t;
  first_queued: count_t;
  found: boolean;
  fresh: command_t;
  done_now: boolean;
  was_core_up: boolean;
  was_core_link_up: boolean;
  was_axi_up: boolean;
  was_axi_link_up: boolean;
  open_entries: boolean;
begin
  -- values before the edge
  core_up := core_reset_n();
  core_link_up := core_link_reset_n();
  axi_up := axi_reset_n();
  axi_link_up := axi_link_reset_n();
  offered_before := offered;
  command_toggle_before := command_toggle;
  command_ack_before := command_ack_toggle;
  completion_toggle_before := completion_toggle;
  completion_ack_before := completion_ack_toggle;
  if isundefined(command_data) then
    undefine command_data_before;
  else
    command_data_before := command_data;
  endif;
  draining_before := draining;
  core_ready_before := core_ready;
  done_now := false;
  engine_sees_axi := !QUALIFIED_TOGGLES | axi_link_up;
  axi_sees_core := !QUALIFIED_TOGGLES | core_link_up;

  -- inputs sampled at this edge
  rst_n := next_rst_n;
  if next_rst_n then
    rst_low := 0;
  elsif rst_low < RESET_MINIMUM then
    rst_low := rst_low + 1;
  endif;
  axi_rst_n := next_axi_rst_n;
  if next_axi_rst_n then
    axi_rst_low := 0;
  elsif axi_rst_low < RESET_MINIMUM then
    axi_rst_low := axi_rst_low + 1;
  endif;

  -- core side of the transfer
  if core_link_up then
    if completion_toggle_before = completion_ack_before then
      completion_sent := false;
    elsif !completion_sent & engine_sees_axi & STOP_AT_UNEXPECTED then
      error "core sees a completion acknowledge that it did not expect";
    endif;
  endif;

  -- update engine
  if core_up then
    if !core_link_up & engine_busy() then
      draining := true;
    endif;
    switch phase
    case ENGINE_RESET:
      phase := ENGINE_INIT;
      init_time := 0;
    case ENGINE_INIT:
      if init_time + 1 = INIT_CYCLES then
        phase := ENGINE_IDLE;
        core_ready := true;
      else
        init_time := init_time + 1;
      endif;
    case ENGINE_IDLE:
      if core_link_up & engine_sees_axi & command_toggle_before != command_ack_before then
        if isundefined(command_data_before) then
          error "engine takes a command whose registers the AXI reset cleared";
        endif;
        if !offered_once[command_data_before] | taken[command_data_before] != 0 | dropped[command_data_before] then
          error "engine takes a command that was not offered, was taken before, or was discarded";
        endif;
        taken[command_data_before] := 1;
        engine_command := command_data_before;
        command_ack_toggle := !command_ack_before;
        phase := ENGINE_READ;
        phase_time := 0;
      endif;
    case ENGINE_READ:
      if advance then
        phase := ENGINE_WRITE;
        phase_time := 0;
      else
        phase_time := phase_time + 1;
      endif;
    case ENGINE_WRITE:
      if advance then
        -- the last write slot is granted: the command has taken effect
        if executed[engine_command] != 0 then
          error "a command executes twice";
        endif;
        executed[engine_command] := 1;
        phase := ENGINE_FINISH;
        phase_time := 0;
      else
        phase_time := phase_time + 1;
      endif;
    case ENGINE_FINISH:
      if draining_before then
        draining := false;
        phase := ENGINE_IDLE;
        undefine engine_command;
      elsif core_link_up & completion_toggle_before = completion_ack_before then
        completion_toggle := !completion_toggle_before;
        completion_sent := true;
        phase := ENGINE_IDLE;
        undefine engine_command;
      endif;
    endswitch;
  endif;

  -- axi_regs
  if axi_edge & axi_up then

    -- completion read, on the queue as it stood before the edge
    if (action = READ | action = POST_AND_READ | action = CLEAR_STATUS_AND_READ) & queue_count > 0 then
      if queue[0].state = DONE then
        if pending_count = 0 | pending[0] != queue[0].command then
          error "a completion does not belong to the oldest posted command";
        endif;
        if queue[0].cancelled then
          if !cancel_allowed[queue[0].command] then
            error "a command is cancelled without a core reset";
          endif;
        elsif executed[queue[0].command] != 1 | (engine_busy() & engine_command = queue[0].command) then
          error "a completion reports a command that has not taken effect";
        endif;
        pop_queue();
      endif;
    endif;

    if !axi_link_up then
      -- core reset: every open command completes as cancelled, in order
      for i: position_t do
        if i < queue_count then
          if queue[i].state != DONE then
            queue[i].state := DONE;
            queue[i].cancelled := true;
            done_now := true;
          endif;
        endif;
      endfor;
      offered := false;
      undefine command_data;
      core_reset_status := true;
    elsif axi_sees_core then

      -- acknowledge of the offered command
      if offered_before then
        if command_toggle_before = command_ack_before then
          for i: position_t do
            if i < queue_count then
              if queue[i].state = OFFERED then
                queue[i].state := TAKEN;
              endif;
            endif;
          endfor;
          offered := false;
          undefine command_data;
        endif;
      elsif command_toggle_before != command_ack_before & STOP_AT_UNEXPECTED then
        error "axi side sees a command acknowledge that it did not expect";
      endif;

      -- completion of the oldest open command
      if completion_toggle_before != completion_ack_before then
        first_open := queue_count;
        for i: position_t do
          if i < queue_count & first_open = queue_count then
            if queue[i].state != DONE then
              first_open := i;
            endif;
          endif;
        endfor;
        if STOP_AT_UNEXPECTED then
          if first_open = queue_count then
            error "axi side sees a completion with no command open";
          endif;
          if queue[first_open].state != TAKEN then
            error "axi side sees a completion for a command the engine has not taken";
          endif;
        endif;
        if first_open < queue_count then
          if queue[first_open].state = OFFERED then
            offered := false;
            undefine command_data;
          endif;
          queue[first_open].state := DONE;
          queue[first_open].cancelled := false;
          done_now := true;
        endif;
        completion_ack_toggle := !completion_ack_before;
      endif;

      -- offer the oldest queued command
      if !offered_before then
        first_queued := queue_count;
        for i: position_t do
          if i < queue_count & first_queued = queue_count then
            if queue[i].state = QUEUED then
              first_queued := i;
            endif;
          endif;
        endfor;
        if first_queued < queue_count then
          queue[first_queued].state := OFFERED;
          command_data := queue[first_queued].command;
          offered_once[queue[first_queued].command] := true;
          command_toggle := !command_toggle_before;
          offered := true;
        endif;
      endif;
    endif;

    -- post, refused while not READY or when OUTSTANDING is at its limit
    if (action = POST | action = POST_AND_READ)
       & core_ready_before & !draining_before & axi_link_up & queue_count < QUEUE_DEPTH then
      if core_reset_unreported then
        error "a post is accepted before CORE_RESET reports the last core reset";
      endif;
      found := false;
      for c: command_t do
        if !found & !command_in_use(c) then
          fresh := c;
          found := true;
        endif;
      endfor;
      if !found then
        error "model has too few command identities";
      endif;
      offered_once[fresh] := false;
      taken[fresh] := 0;
      executed[fresh] := 0;
      cancel_allowed[fresh] := false;
      dropped[fresh] := false;
      queue[queue_count].command := fresh;
      queue[queue_count].state := QUEUED;
      queue[queue_count].cancelled := false;
      queue_count := queue_count + 1;
      pending[pending_count] := fresh;
      pending_count := pending_count + 1;
    endif;

    -- CORE_RESET clear loses to a set in the same cycle
    if (action = CLEAR_STATUS | action = CLEAR_STATUS_AND_READ) & axi_link_up then
      core_reset_status := false;
    endif;
  endif;

  -- synchronizers move on their own clock edges
  was_core_up := core_reset_n();
  was_core_link_up := core_link_reset_n();
  was_axi_up := axi_reset_n();
  was_axi_link_up := axi_link_reset_n();
  advance_synchronizer(core_sync, next_rst_n);
  advance_synchronizer(core_link_sync, next_axi_rst_n);
  if axi_edge then
    advance_synchronizer(axi_sync, next_axi_rst_n);
    advance_synchronizer(axi_link_sync, next_rst_n);
  endif;

  -- resets asserted at this edge clear their registers at once
  if !core_reset_n() then
    if was_core_up then
      core_reset_unreported := true;
    endif;
    reset_engine();
    for i: position_t do
      if i < pending_count then
        cancel_allowed[pending[i]] := true;
      endif;
    endfor;
  endif;
  if !core_link_reset_n() then
    reset_core_link();
  endif;
  if !axi_reset_n() then
    if was_axi_up then
      forget_pending();
    endif;
    reset_axi_registers();
    core_reset_unreported := false;
  endif;
  if !axi_link_reset_n() then
    reset_axi_link();
  endif;
  if core_reset_status then
    core_reset_unreported := false;
  endif;

  -- bounded wait of the oldest open command while no reset is active
  open_entries := false;
  for i: position_t do
    if i < queue_count then
      if queue[i].state != DONE then
        open_entries := true;
      endif;
    endif;
  endfor;
  if !open_entries | done_now | !rst_n | !axi_rst_n
     | !core_reset_n() | !core_link_reset_n() | !axi_reset_n() | !axi_link_reset_n() then
    wait_time := 0;
  else
    if wait_time + 1 = WAIT_LIMIT then
      error "the oldest open command waits too long without a reset";
    endif;
    wait_time := wait_time + 1;
  endif;

  axi_edge := !axi_edge;
end;
end;

invariant "a command is taken at most once"
  forall c: command_t do taken[c] <= 1 & executed[c] <= taken[c] end;

invariant "the engine holds a command only while busy"
  engine_busy() | isundefined(engine_command);

invariant "software and the queue agree"
  pending_count = queue_count
  & forall i: position_t do i < queue_count -> pending[i] = queue[i].command end;

invariant "at most one command offered"
  (offered -> !isundefined(command_data))
  & forall i: position_t do
      forall j: position_t do
        (i < queue_count & j < queue_count & i != j) -> !(queue[i].state = OFFERED & queue[j].state = OFFERED)
      end
    end;

invariant "commands are taken and completed in posting order"
  forall i: position_t do
    forall j: position_t do
      (i < j & j < queue_count) ->
        ((queue[j].state = TAKEN | queue[j].state = DONE) -> (queue[i].state = TAKEN | queue[i].state = DONE))
        & ((queue[j].state = DONE & !queue[j].cancelled) -> queue[i].state = DONE)
    end
  end;

invariant "draining only while busy"
  draining -> engine_busy();
