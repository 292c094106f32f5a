-- cycle model of the EX, MEM and WB stages around the cache data macros

const
  -- lines 0 and 1 share set 0, line 2 sits alone in set 1
  LINE_COUNT: 3;
  CONTEXT_COUNT: 2;

  -- positions in a line: 0 and 1 are the two words of the beat-0 low row,
  -- 2 is in the beat-1 low row; high rows are written only by refill beats
  POSITION_COUNT: 3;

  -- only line 0 position 0 carries data, the others read as zero
  WATCHED_LINE: 0;
  WATCHED_POSITION: 0;

  INSTRUCTION_COUNT: 15;

  -- planted faults are made by setting one of these to false
  EX_SCOREBOARD_CHECK: true;
  LOAD_OVERWRITE_HOLD: true;
  MACRO_WRITE_HOLDS: true;
  WRITE_REGISTER: true;
  WB_ROW_BYPASS: true;
  REFILL_WAITS_FOR_STORE_BUFFER: true;
  REFILL_WAITS_FOR_VICTIM_WRITE: true;
  HELD_SELECTS_REMADE: true;
  HELD_OPERAND_LOADED_BACK: true;

type
  line_t: 0..LINE_COUNT-1;
  context_t: 0..CONTEXT_COUNT-1;
  position_t: 0..POSITION_COUNT-1;
  bit_t: 0..1;
  set_t: 0..1;
  beat_t: 0..1;
  half_t: 0..1;
  kind_t: enum { bubble, load, store, add_immediate };
  source_t: enum { from_register, from_mem, from_wb };

  row_t: record
    owner: line_t;
    value: bit_t;
  end;

  stage_t: record
    kind: kind_t;
    context: context_t;
    line: line_t;
    position: position_t;
    value: bit_t;
    expected: bit_t;
    has_row: boolean;
    row: row_t;
    miss: boolean;
    writes_row: boolean;
  end;

  write_register_t: record
    valid: boolean;
    line: line_t;
    position: position_t;
    row: row_t;
  end;

  refill_phase_t: enum { refill_idle, refill_waiting, refill_requested };

var
  ex: stage_t;
  mem: stage_t;
  wb: stage_t;
  write_register: write_register_t;

  -- operand selects and register of the store in ex, loaded from de; the
  -- other kinds read only x0
  ex_source: source_t;
  ex_operand: bit_t;

  -- set-0 rows by beat and half; set 1 holds only line 2, so its rows carry no state
  macro: array [beat_t] of array [half_t] of row_t;
  tag_valid: array [set_t] of boolean;
  tag: line_t;

  lmem_value: bit_t;
  store_buffer_valid: boolean;
  store_buffer_line: line_t;
  store_buffer_position: position_t;
  store_buffer_value: bit_t;

  refill_phase: refill_phase_t;
  refill_line: line_t;
  refill_beats: 0..1;
  pending: boolean;
  pending_context: context_t;
  pending_position: position_t;
  pending_expected: bit_t;

  register_file: array [context_t] of bit_t;
  program_register: array [context_t] of bit_t;
  program_memory: bit_t;

function set_of(line: line_t): set_t;
begin
  return (line = 2 ? 1 : 0);
end;

function beat_of(position: position_t): beat_t;
begin
  return (position = 2 ? 1 : 0);
end;

function half_of(position: position_t): half_t;
begin
  return 0;
end;

function same_row(line_a: line_t; position_a: position_t; line_b: line_t; position_b: position_t): boolean;
begin
  return set_of(line_a) = set_of(line_b) & beat_of(position_a) = beat_of(position_b)
         & half_of(position_a) = half_of(position_b);
end;

function watched(line: line_t; position: position_t): boolean;
begin
  return line = WATCHED_LINE & position = WATCHED_POSITION;
end;

function macro_row(line: line_t; position: position_t): row_t;
var row: row_t;
begin
  if set_of(line) = 1 then
    row.owner := 2;
    row.value := 0;
    return row;
  end;
  row := macro[beat_of(position)][half_of(position)];
  if !(beat_of(position) = 0 & half_of(position) = 0) then
    row.value := 0;
  end;
  return row;
end;

function line_valid(line: line_t): boolean;
begin
  if set_of(line) = 1 then
    return tag_valid[1];
  end;
  return tag_valid[0] & tag = line;
end;

function writes_register(stage: stage_t): boolean;
begin
  return stage.kind = load | stage.kind = add_immediate;
end;

function reads_register(kind: kind_t): boolean;
begin
  return kind = store;
end;

function mem_writes_to(context: context_t): boolean;
begin
  return writes_register(mem) & mem.context = context;
end;

function wb_writes_to(context: context_t): boolean;
begin
  return writes_register(wb) & !wb.miss & wb.context = context;
end;

-- a load in mem holds its address there and a missing load writes nothing,
-- so a reader that selects either gets the wrong value
function mem_result(stage: stage_t): bit_t;
begin
  if stage.kind = add_immediate then
    return stage.value;
  end;
  return 1 - stage.expected;
end;

function wb_result(stage: stage_t): bit_t;
begin
  if stage.kind = add_immediate | stage.kind = load & !stage.miss then
    return stage.value;
  end;
  return 1 - stage.expected;
end;

-- ex operand without the refill write
function ex_bypass(): bit_t;
begin
  if ex_source = from_mem then
    return mem_result(mem);
  elsif ex_source = from_wb then
    return wb_result(wb);
  end;
  return ex_operand;
end;

-- selects for the next cycle. the bundle now in ex can be the mem source
-- only of the bundle entering from de, and a load never is.
function next_source(context: context_t; entering, mem_ready, wb_ready, mem_passes: boolean): source_t;
begin
  if entering & mem_ready & ex.kind = add_immediate & ex.context = context
     | !mem_ready & mem_writes_to(context) then
    return from_mem;
  end;
  if wb_ready & mem_passes & mem.context = context
     | !wb_ready & wb_writes_to(context) then
    return from_wb;
  end;
  return from_register;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := bubble;
end;

startstate
begin
  clear_stage(ex);
  clear_stage(mem);
  clear_stage(wb);
  undefine write_register;
  write_register.valid := false;
  ex_source := from_register;
  undefine ex_operand;
  for beat: beat_t do
    for half: half_t do
      macro[beat][half].owner := 0;
      macro[beat][half].value := 0;
    end;
  end;
  tag_valid[0] := false;
  tag_valid[1] := false;
  undefine tag;
  lmem_value := 0;
  store_buffer_valid := false;
  undefine store_buffer_line;
  undefine store_buffer_position;
  undefine store_buffer_value;
  refill_phase := refill_idle;
  undefine refill_line;
  undefine refill_beats;
  pending := false;
  undefine pending_context;
  undefine pending_position;
  undefine pending_expected;
  for context: context_t do
    register_file[context] := 0;
    program_register[context] := 0;
  end;
  program_memory := 0;
end;

-- instruction 0 is a bubble, 1 to 5 loads from context 0 by slot, 6 and 7 loads
-- from context 1 at slots 0 and 4, 8 to 12 stores from context 0 by slot, 13 and 14
-- add_immediate of 1 by context; slots are line 0 positions 0 to 2, then line 1
-- and line 2 at position 0
ruleset instruction: 0..INSTRUCTION_COUNT-1; beat_arrives: boolean; acknowledge: boolean do
  rule "cycle"
    (!beat_arrives | refill_phase = refill_requested)
    & (!acknowledge | store_buffer_valid)
  ==>
  var
    kind: kind_t;
    context: context_t;
    line: line_t;
    position: position_t;
    value: bit_t;
    slot: 0..4;
    tag_busy: boolean;
    port_users: array [half_t] of 0..4;
    beat_index: beat_t;
    refill_writes: boolean;
    refill_value: bit_t;
    drain: boolean;
    wb_stall: boolean;
    wb_to_register: boolean;
    mem_stall: boolean;
    mem_leaves: boolean;
    mem_row: row_t;
    mem_hit: boolean;
    result: bit_t;
    ex_hold: boolean;
    mem_ready: boolean;
    wb_ready: boolean;
    mem_passes: boolean;
    operand: bit_t;
    entering_source: source_t;
    entering_value: bit_t;
    next_ex_source: source_t;
    next_ex_operand: bit_t;
    next_ex: stage_t;
    next_mem: stage_t;
    next_wb: stage_t;
    next_write_register: write_register_t;
    store_buffer_free: boolean;
    launch_reads: boolean;
    replay_reads: boolean;
    old_buffer_valid: boolean;
    old_buffer_line: line_t;
    old_buffer_position: position_t;
    old_buffer_value: bit_t;
  begin
    slot := 0;
    context := 0;
    value := 0;
    if instruction = 0 then
      kind := bubble;
    elsif instruction <= 5 then
      kind := load;
      slot := instruction - 1;
    elsif instruction <= 7 then
      kind := load;
      context := 1;
      slot := (instruction = 6 ? 0 : 4);
    elsif instruction <= 12 then
      kind := store;
      slot := instruction - 8;
    else
      kind := add_immediate;
      context := instruction - 13;
      value := 1;
    end;
    line := (slot < 3 ? 0 : slot - 2);
    position := (slot < 3 ? slot : 0);

    next_write_register := write_register;
    old_buffer_valid := store_buffer_valid;
    if store_buffer_valid then
      old_buffer_line := store_buffer_line;
      old_buffer_position := store_buffer_position;
      old_buffer_value := store_buffer_value;
    end;
    for half: half_t do
      port_users[half] := 0;
    end;
    tag_busy := false;
    refill_writes := false;

    -- refill beat, which has no ready
    if beat_arrives then
      beat_index := refill_beats;
      port_users[0] := port_users[0] + 1;
      port_users[1] := port_users[1] + 1;
      if beat_index = 1 then
        tag_busy := true;
      end;
      if pending & beat_of(pending_position) = beat_index then
        refill_writes := true;
        refill_value := (watched(refill_line, pending_position) ? lmem_value : 0);
        assert refill_value = pending_expected "refill returns the latest store";
      end;
    end;

    -- write register drains when its macro is free
    drain := false;
    if write_register.valid & !beat_arrives then
      drain := true;
      port_users[half_of(write_register.position)] := port_users[half_of(write_register.position)] + 1;
      next_write_register.valid := false;
    end;

    -- wb
    wb_stall := false;
    wb_to_register := false;
    if wb.kind = store & wb.writes_row then
      if beat_arrives | drain & half_of(write_register.position) = half_of(wb.position) then
        if WRITE_REGISTER then
          if !write_register.valid | drain then
            wb_to_register := true;
          else
            wb_stall := true;
          end;
        else
          port_users[half_of(wb.position)] := port_users[half_of(wb.position)] + 1;
        end;
      else
        port_users[half_of(wb.position)] := port_users[half_of(wb.position)] + 1;
      end;
    end;
    if writes_register(wb) & !wb.miss & refill_writes & pending_context = wb.context then
      wb_stall := true;
    end;

    -- mem
    mem_stall := wb_stall;
    mem_leaves := false;
    store_buffer_free := !store_buffer_valid | acknowledge;
    if mem.kind = load | mem.kind = store then
      if mem.has_row then
        mem_row := mem.row;
        if write_register.valid & same_row(write_register.line, write_register.position, mem.line, mem.position) then
          mem_row := write_register.row;
        end;
        if WB_ROW_BYPASS & wb.kind = store & wb.writes_row
           & same_row(wb.line, wb.position, mem.line, mem.position) then
          mem_row := wb.row;
        end;
      end;
      mem_hit := line_valid(mem.line);
      if !mem.has_row then
        mem_stall := true;
      elsif mem.kind = load & !mem_hit & refill_phase != refill_idle then
        mem_stall := true;
      elsif mem.kind = store & refill_phase != refill_idle & refill_line = mem.line then
        mem_stall := true;
      elsif mem.kind = store & !store_buffer_free then
        mem_stall := true;
      end;
    end;
    mem_leaves := mem.kind != bubble & !mem_stall;

    -- ex
    ex_hold := mem_stall;
    if ex.kind != bubble & pending & pending_context = ex.context & EX_SCOREBOARD_CHECK
       & !refill_writes then
      ex_hold := true;
    end;
    if ex.kind != bubble & mem.kind = load & mem.context = ex.context
       & (ex.kind = store | LOAD_OVERWRITE_HOLD & writes_register(ex)) then
      ex_hold := true;
    end;
    launch_reads := ex.kind = load | ex.kind = store;
    if launch_reads & MACRO_WRITE_HOLDS & (port_users[half_of(ex.position)] > 0 | tag_busy) then
      ex_hold := true;
    end;
    replay_reads := (mem.kind = load | mem.kind = store) & !mem.has_row & refill_phase = refill_idle
                    & port_users[half_of(mem.position)] = 0 & !tag_busy;
    if replay_reads then
      port_users[half_of(mem.position)] := port_users[half_of(mem.position)] + 1;
    end;
    if ex.kind != bubble & !ex_hold & launch_reads then
      port_users[half_of(ex.position)] := port_users[half_of(ex.position)] + 1;
    end;

    -- one user per macro port and cycle
    for half: half_t do
      assert port_users[half] <= 1 "two users of one macro port";
    end;

    -- operand multiplexer
    mem_ready := mem.kind = bubble | mem_leaves;
    wb_ready := wb.kind = bubble | !wb_stall;
    mem_passes := mem_leaves & (mem.kind = add_immediate | mem.kind = load & mem_hit);
    if reads_register(ex.kind) then
      operand := ex_bypass();
      -- the refill write is compared in ex, in its own cycle. the multiplexer
      -- is and-or, so a refill that met a bypass select would be ored in.
      if refill_writes & pending_context = ex.context then
        if ex_source = from_register then
          operand := refill_value;
        elsif refill_value = 1 then
          operand := 1;
        end;
      end;
    end;

    -- selects and register read in de
    if reads_register(kind) then
      entering_source := next_source(context, true, mem_ready, wb_ready, mem_passes);
      entering_value := register_file[context];
      if wb_writes_to(context) then
        entering_value := wb_result(wb);
      elsif refill_writes & pending_context = context then
        entering_value := refill_value;
      end;
    end;

    -- held reader remakes its selects and loads the operand back
    next_ex_source := from_register;
    if reads_register(ex.kind) & ex_hold then
      next_ex_source := ex_source;
      if HELD_SELECTS_REMADE then
        next_ex_source := next_source(ex.context, false, mem_ready, wb_ready, mem_passes);
      end;
      next_ex_operand := ex_operand;
      if HELD_OPERAND_LOADED_BACK then
        next_ex_operand := operand;
      end;
    end;

    -- next wb and register writes
    next_wb := wb;
    if !wb_stall then
      if writes_register(wb) & !wb.miss then
        assert wb.value = wb.expected "register write";
        register_file[wb.context] := wb.value;
      end;
      if wb.kind = store & wb.writes_row then
        if wb_to_register then
          next_write_register.valid := true;
          next_write_register.line := wb.line;
          next_write_register.position := wb.position;
          next_write_register.row := wb.row;
        elsif set_of(wb.line) = 0 then
          macro[beat_of(wb.position)][half_of(wb.position)] := wb.row;
        end;
      end;
      clear_stage(next_wb);
    end;
    if drain & set_of(write_register.line) = 0 then
      macro[beat_of(write_register.position)][half_of(write_register.position)] := write_register.row;
    end;
    if refill_writes then
      register_file[pending_context] := refill_value;
      pending := false;
      undefine pending_context;
      undefine pending_position;
      undefine pending_expected;
    end;

    -- mem into wb
    next_mem := mem;
    if mem_leaves then
      next_wb := mem;
      next_wb.has_row := false;
      undefine next_wb.row;
      next_wb.miss := false;
      next_wb.writes_row := false;
      if mem.kind = load then
        if mem_hit then
          assert mem_row.owner = mem.line "load reads a row of another line";
          result := (watched(mem.line, mem.position) ? mem_row.value : 0);
          if old_buffer_valid & old_buffer_line = mem.line & old_buffer_position = mem.position
             & watched(mem.line, mem.position) then
            result := old_buffer_value;
          end;
          assert result = mem.expected "load returns the latest store";
          next_wb.value := result;
        else
          next_wb.miss := true;
          refill_phase := refill_waiting;
          refill_line := mem.line;
          pending := true;
          pending_context := mem.context;
          pending_position := mem.position;
          pending_expected := mem.expected;
        end;
      elsif mem.kind = store then
        assert mem.value = mem.expected "store data";
        if mem_hit then
          assert mem_row.owner = mem.line "store merges into a row of another line";
          next_wb.writes_row := true;
          next_wb.row := mem_row;
          if watched(mem.line, mem.position) then
            next_wb.row.value := mem.value;
          end;
        end;
        store_buffer_valid := true;
        store_buffer_line := mem.line;
        store_buffer_position := mem.position;
        store_buffer_value := (watched(mem.line, mem.position) ? mem.value : 0);
      end;
      clear_stage(next_mem);
    elsif mem.kind != bubble & mem.has_row then
      next_mem.row := mem_row;
      if mem.kind = load & !mem_hit & refill_phase != refill_idle
         | mem.kind = store & refill_phase != refill_idle & refill_line = mem.line then
        next_mem.has_row := false;
        undefine next_mem.row;
      end;
    elsif replay_reads then
      -- a held access repeats its read once the refill is finished
      next_mem.has_row := true;
      next_mem.row := macro_row(mem.line, mem.position);
    end;

    -- ex into mem
    next_ex := ex;
    if ex.kind != bubble & !ex_hold then
      next_mem := ex;
      if launch_reads then
        next_mem.has_row := true;
        next_mem.row := macro_row(ex.line, ex.position);
      end;
      if ex.kind = store then
        next_mem.value := operand;
      end;
      clear_stage(next_ex);
    end;

    -- de into ex; the decode check uses this cycle's scoreboard
    if next_ex.kind = bubble & kind != bubble & !(pending & pending_context = context) then
      next_ex.kind := kind;
      next_ex.context := context;
      next_ex.line := line;
      next_ex.position := position;
      next_ex.has_row := false;
      next_ex.miss := false;
      next_ex.writes_row := false;
      if kind = load then
        next_ex.expected := (watched(line, position) ? program_memory : 0);
        program_register[context] := next_ex.expected;
      elsif kind = store then
        next_ex_source := entering_source;
        next_ex_operand := entering_value;
        next_ex.expected := program_register[context];
        if watched(line, position) then
          program_memory := program_register[context];
        end;
      else
        next_ex.value := value;
        next_ex.expected := value;
        program_register[context] := value;
      end;
    end;

    -- store buffer and local memory
    if acknowledge then
      if watched(old_buffer_line, old_buffer_position) then
        lmem_value := old_buffer_value;
      end;
      if !(mem_leaves & mem.kind = store) then
        store_buffer_valid := false;
        undefine store_buffer_line;
        undefine store_buffer_position;
        undefine store_buffer_value;
      end;
    end;

    -- refill engine
    if beat_arrives then
      if set_of(refill_line) = 0 then
        macro[beat_index][0].owner := refill_line;
        macro[beat_index][1].owner := refill_line;
        if beat_index = 0 then
          macro[0][0].value := (refill_line = WATCHED_LINE ? lmem_value : 0);
        end;
      end;
      if beat_index = 0 then
        refill_beats := 1;
      else
        if set_of(refill_line) = 0 then
          tag := refill_line;
        end;
        tag_valid[set_of(refill_line)] := true;
        refill_phase := refill_idle;
        undefine refill_line;
        undefine refill_beats;
      end;
    elsif refill_phase = refill_waiting
          & !(REFILL_WAITS_FOR_STORE_BUFFER & store_buffer_valid & store_buffer_line = refill_line)
          & !(REFILL_WAITS_FOR_VICTIM_WRITE
              & (wb.kind = store & wb.writes_row & set_of(wb.line) = set_of(refill_line)
                 | write_register.valid & set_of(write_register.line) = set_of(refill_line)
                 | mem.kind = store & mem.has_row & set_of(mem.line) = set_of(refill_line))) then
      tag_valid[set_of(refill_line)] := false;
      refill_phase := refill_requested;
      refill_beats := 0;
    end;

    ex := next_ex;
    ex_source := next_ex_source;
    if reads_register(ex.kind) then
      ex_operand := next_ex_operand;
    else
      undefine ex_operand;
    end;
    mem := next_mem;
    wb := next_wb;
    write_register := next_write_register;
    if !write_register.valid then
      undefine write_register;
      write_register.valid := false;
    end;
  end;
end;

-- data

function effective_row(beat: beat_t; half: half_t): row_t;
var row: row_t;
begin
  row := macro[beat][half];
  if write_register.valid & set_of(write_register.line) = 0
     & beat_of(write_register.position) = beat & half_of(write_register.position) = half then
    row := write_register.row;
  end;
  if wb.kind = store & wb.writes_row & set_of(wb.line) = 0
     & beat_of(wb.position) = beat & half_of(wb.position) = half then
    row := wb.row;
  end;
  return row;
end;

function set_zero_matches(): boolean;
var row: row_t;
begin
  if !tag_valid[0] then
    return true;
  end;
  for beat: beat_t do
    for half: half_t do
      row := effective_row(beat, half);
      if row.owner != tag then
        return false;
      end;
      if beat = 0 & half = 0 & tag = WATCHED_LINE then
        if row.value != (store_buffer_valid & watched(store_buffer_line, store_buffer_position)
                         ? store_buffer_value : lmem_value) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "valid line equals local memory with buffered stores"
  set_zero_matches();

invariant "memory follows program order when idle"
  (ex.kind = bubble & mem.kind = bubble & wb.kind = bubble & !write_register.valid & !store_buffer_valid)
  -> lmem_value = program_memory;

-- order

invariant "register file follows program order"
  forall context: context_t do
    (!(pending & pending_context = context)
     & !(writes_register(ex) & ex.context = context)
     & !(writes_register(mem) & mem.context = context)
     & !(writes_register(wb) & wb.context = context))
    -> register_file[context] = program_register[context]
  end;

-- operand

invariant "ex operand is the latest register value"
  (reads_register(ex.kind)
   & !(mem.kind = load & mem.context = ex.context)
   & !(pending & pending_context = ex.context))
  -> ex_bypass() = ex.expected;
