-- one bank index (array A bank and array B bank) seen from the T stage on
const
  PARTS : 2;
  ROWS : 2;
  DEPTH : 2;
  DELAY : 3;
  FAULT : 0;

type
  part_t : 0..PARTS-1;
  row_t : 0..ROWS-1;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  stage_t : 1..DELAY;
  word_t : enum { STALE, FRESH, UNDEFINED };

  bundle_t : record
    valid : boolean;
    reads : 0..PARTS;
    writes : 0..PARTS;
    read_row : array [part_t] of row_t;
    write_row : array [part_t] of row_t;
    inner_read_row : row_t;
    inner_write_row : row_t;
  end;

  write_entry_t : record
    row : row_t;
    word : word_t;
  end;

  read_entry_t : record
    row : row_t;
  end;

  inner_t : record
    valid : boolean;
    row : row_t;
    word : word_t;
  end;

var
  line : array [stage_t] of bundle_t;
  pending : bundle_t;
  vcnt_read : count_t;
  vcnt_write : count_t;
  write_queue : array [slot_t] of write_entry_t;
  write_count : count_t;
  read_queue : array [slot_t] of read_entry_t;
  read_count : count_t;
  inner_read : inner_t;
  inner_write : inner_t;
  bank_a : array [row_t] of word_t;
  bank_b : array [row_t] of word_t;
  stall_run : 0..DEPTH;

-- occupancy that the queue will have once every decided bundle has reached it
function predicted(count : count_t; reads : boolean) : 0..PARTS*DELAY+DEPTH;
var n : 0..PARTS*DELAY+DEPTH;
begin
  n := count;
  for j : stage_t do
    if n > 0 then n := n - 1; endif;
    if line[DELAY - j + 1].valid then
      if reads then n := n + line[DELAY - j + 1].reads; else n := n + line[DELAY - j + 1].writes; endif;
    endif;
  endfor;
  return n;
end;

procedure mark_stale_a(r : row_t);
begin
  bank_a[r] := STALE;
  for i : slot_t do
    if i < write_count then
      if write_queue[i].row = r then write_queue[i].word := STALE; endif;
    endif;
  endfor;
end;

procedure clear_line(k : stage_t);
begin
  undefine line[k];
  line[k].valid := false;
end;

-- the bundle at T has every row it needs
function rows_chosen() : boolean;
begin
  if !line[DELAY].valid then return true; endif;
  for p : part_t do
    if p < line[DELAY].reads & isundefined(line[DELAY].read_row[p]) then return false; endif;
    if p < line[DELAY].writes & isundefined(line[DELAY].write_row[p]) then return false; endif;
  endfor;
  return !isundefined(line[DELAY].inner_read_row) & !isundefined(line[DELAY].inner_write_row);
end;

startstate
begin
  for k : stage_t do clear_line(k); endfor;
  undefine pending;
  pending.valid := true;
  pending.reads := 0;
  pending.writes := 0;
  vcnt_read := 0;
  vcnt_write := 0;
  undefine write_queue;
  write_count := 0;
  undefine read_queue;
  read_count := 0;
  inner_read.valid := false;
  undefine inner_read.row;
  undefine inner_read.word;
  inner_write.valid := false;
  undefine inner_write.row;
  undefine inner_write.word;
  for r : row_t do
    bank_a[r] := FRESH;
    bank_b[r] := FRESH;
  endfor;
  stall_run := 0;
end;

-- rows of the requests at T are free choices, made one at a time before the cycle
ruleset row : row_t do
rule "choose row"
  !rows_chosen()
==>
var done : boolean;
begin
  done := false;
  for p : part_t do
    if !done & p < line[DELAY].reads & isundefined(line[DELAY].read_row[p]) then
      line[DELAY].read_row[p] := row;
      done := true;
    endif;
  endfor;
  for p : part_t do
    if !done & p < line[DELAY].writes & isundefined(line[DELAY].write_row[p]) then
      line[DELAY].write_row[p] := row;
      done := true;
    endif;
  endfor;
  if !done & isundefined(line[DELAY].inner_read_row) then
    line[DELAY].inner_read_row := row;
    done := true;
  endif;
  if !done then line[DELAY].inner_write_row := row; endif;
end;
endruleset;

-- one run cycle, with the requests of the next step as a free choice
ruleset next_reads : 0..PARTS; next_writes : 0..PARTS do
rule "cycle"
  rows_chosen()
  & (next_reads + next_writes = 0
     | vcnt_read - (vcnt_read > 0 ? 1 : 0) + pending.reads <= DEPTH
       & vcnt_write - (vcnt_write > 0 ? 1 : 0) + pending.writes <= DEPTH)
==>
var
  word : word_t;
  found : boolean;
  r : row_t;
  admit : boolean;
  arrival : bundle_t;
  reads : 0..PARTS;
  writes : 0..PARTS;
begin
  -- array A: inner read on port A, write queue head on port B
  if inner_read.valid then
    found := false;
    for i : slot_t do
      if i < write_count & write_queue[i].row = inner_read.row then
        if !found | FAULT != 2 then word := write_queue[i].word; endif;
        found := true;
      endif;
    endfor;
    if !found then
      if write_count > 0 & write_queue[0].row = inner_read.row then
        word := UNDEFINED;
      else
        word := bank_a[inner_read.row];
      endif;
    endif;
    if word != FRESH then error "inner read did not return the newest write"; endif;
  endif;
  if write_count > 0 then
    bank_a[write_queue[0].row] := write_queue[0].word;
    for i : slot_t do
      if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
    endfor;
    write_count := write_count - 1;
    undefine write_queue[write_count];
  endif;

  -- array B: inner write on port A, read queue head on port B
  if read_count > 0 then
    r := read_queue[0].row;
    if inner_write.valid & inner_write.row = r then
      if FAULT = 1 then word := UNDEFINED; else word := inner_write.word; endif;
    else
      word := bank_b[r];
    endif;
    if word != FRESH then error "outer read did not return the newest write"; endif;
    for i : slot_t do
      if i + 1 < read_count then read_queue[i] := read_queue[i + 1]; endif;
    endfor;
    read_count := read_count - 1;
    undefine read_queue[read_count];
  endif;
  if inner_write.valid then bank_b[inner_write.row] := inner_write.word; endif;
  inner_write.valid := false;
  undefine inner_write.row;
  undefine inner_write.word;
  inner_read.valid := false;
  undefine inner_read.row;

  -- T stage: writes become newest here, queues fill at the end of the cycle
  arrival := line[DELAY];
  if arrival.valid then
    for p : part_t do
      if p < arrival.writes then
        r := arrival.write_row[p];
        mark_stale_a(r);
        if write_count = DEPTH then error "write queue full at enqueue"; endif;
        write_queue[write_count].row := r;
        write_queue[write_count].word := FRESH;
        write_count := write_count + 1;
      endif;
    endfor;
    for p : part_t do
      if p < arrival.reads then
        if read_count = DEPTH then error "read queue full at enqueue"; endif;
        read_queue[read_count].row := arrival.read_row[p];
        read_count := read_count + 1;
      endif;
    endfor;
    inner_read.valid := true;
    inner_read.row := arrival.inner_read_row;
    inner_write.valid := true;
    inner_write.row := arrival.inner_write_row;
    inner_write.word := FRESH;
    bank_b[inner_write.row] := STALE;
  endif;

  -- frame control: advance decision and virtual queue counters
  reads := pending.reads;
  writes := pending.writes;
  if FAULT = 3 then
    admit := read_count - (read_count > 0 ? 1 : 0) + reads <= DEPTH
           & write_count - (write_count > 0 ? 1 : 0) + writes <= DEPTH;
  else
    admit := vcnt_read - (vcnt_read > 0 ? 1 : 0) + reads <= DEPTH
           & vcnt_write - (vcnt_write > 0 ? 1 : 0) + writes <= DEPTH;
  endif;
  if vcnt_read > 0 then vcnt_read := vcnt_read - 1; endif;
  if vcnt_write > 0 then vcnt_write := vcnt_write - 1; endif;
  for k : stage_t do
    if k < DELAY then line[DELAY - k + 1] := line[DELAY - k]; endif;
  endfor;
  undefine line[1];
  if admit then
    vcnt_read := vcnt_read + reads;
    vcnt_write := vcnt_write + writes;
    line[1] := pending;
    undefine pending;
    pending.valid := true;
    pending.reads := next_reads;
    pending.writes := next_writes;
    stall_run := 0;
  else
    clear_line(1);
    if stall_run = DEPTH then error "advance stalled for more than DEPTH-1 cycles"; endif;
    stall_run := stall_run + 1;
  endif;
end;
endruleset;

invariant "read vcnt equals the read queue occupancy DELAY cycles ahead"
  predicted(read_count, true) = vcnt_read;

invariant "write vcnt equals the write queue occupancy DELAY cycles ahead"
  predicted(write_count, false) = vcnt_write;
