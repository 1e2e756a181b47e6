-- requests and responses of one bank index, with frames, flags and core reset
const
  PARTS : 2;
  ROWS : 2;
  DEPTH : 2;
  PIPE : 2;
  FAULT : 0;

type
  part_t : 0..PARTS-1;
  row_t : 0..ROWS-1;
  pick_t : 0..ROWS;
  array_t : enum { ARRAY_A, ARRAY_B };
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  pipe_slot_t : 0..PIPE-1;
  pipe_count_t : 0..PIPE;

  word_t : record
    flag : 0..1;
    newest : boolean;
  end;

  request_t : record
    valid : boolean;
    row : row_t;
  end;

  bundle_t : record
    outer_read : array [part_t] of request_t;
    outer_write : array [part_t] of request_t;
    inner_read : request_t;
    inner_write : request_t;
  end;

  read_entry_t : record
    part : part_t;
    row : row_t;
  end;

  write_entry_t : record
    row : row_t;
    word : word_t;
  end;

  response_t : record
    valid : boolean;
    row : row_t;
  end;

var
  parity : 0..1;
  active : boolean;
  claimed : array [array_t] of array [row_t] of boolean;
  written : array [array_t] of array [row_t] of boolean;

  pipe : array [pipe_slot_t] of bundle_t;
  pipe_count : pipe_count_t;
  read_credit : 0..DEPTH+PIPE*PARTS;
  write_credit : 0..DEPTH+PIPE*PARTS;

  read_queue : array [slot_t] of read_entry_t;
  read_count : count_t;
  write_queue : array [slot_t] of write_entry_t;
  write_count : count_t;
  inner_read : request_t;
  inner_write : write_entry_t;
  inner_write_valid : boolean;

  bank : array [array_t] of array [row_t] of word_t;

  outer_wait : array [part_t] of response_t;
  outer_back : array [part_t] of response_t;
  inner_wait : response_t;
  inner_back : response_t;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_response(var r : response_t);
begin
  undefine r;
  r.valid := false;
end;

procedure core_reset();
begin
  parity := 0;
  active := false;
  for a : array_t do
    for r : row_t do
      claimed[a][r] := false;
      written[a][r] := false;
      bank[a][r].flag := 0;
      bank[a][r].newest := true;
    endfor;
  endfor;
  undefine pipe;
  pipe_count := 0;
  read_credit := 0;
  write_credit := 0;
  undefine read_queue;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  clear_request(inner_read);
  undefine inner_write;
  inner_write_valid := false;
  for p : part_t do
    clear_response(outer_wait[p]);
    clear_response(outer_back[p]);
  endfor;
  clear_response(inner_wait);
  clear_response(inner_back);
end;

-- a write that passes T becomes the newest copy of its word
procedure make_newest(a : array_t; r : row_t);
begin
  bank[a][r].newest := false;
  if a = ARRAY_A then
    for i : slot_t do
      if i < write_count then
        if write_queue[i].row = r then write_queue[i].word.newest := false; endif;
      endif;
    endfor;
  else
    if inner_write_valid & inner_write.row = r then inner_write.word.newest := false; endif;
  endif;
  written[a][r] := true;
end;

-- what a reader does with a word: the flag test of the current frame
procedure check_read(a : array_t; r : row_t; w : word_t);
begin
  if !w.newest then error "read did not return the newest write before its access"; endif;
  if w.flag = parity & !written[a][r] then error "a word of an older frame passed the flag test"; endif;
end;

function idle() : boolean;
begin
  if pipe_count > 0 | read_count > 0 | write_count > 0 | inner_read.valid | inner_write_valid then
    return false;
  endif;
  for p : part_t do
    if outer_wait[p].valid | outer_back[p].valid then return false; endif;
  endfor;
  return !inner_wait.valid & !inner_back.valid;
end;

function all_written() : boolean;
begin
  for a : array_t do
    for r : row_t do
      if !written[a][r] then return false; endif;
    endfor;
  endfor;
  return true;
end;

startstate
begin
  core_reset();
end;

rule "frame start"
  !active & idle()
==>
begin
  parity := 1 - parity;
  for a : array_t do
    for r : row_t do
      claimed[a][r] := false;
      written[a][r] := false;
    endfor;
  endfor;
  active := true;
end;

rule "frame end"
  active & (all_written() | FAULT = 3)
==>
begin
  active := false;
end;

rule "core reset"
  active
==>
begin
  core_reset();
end;

-- a step is taken only when its partitions can take it and the queues have room
function step_allowed(read0 : pick_t; read1 : pick_t; write0 : pick_t; write1 : pick_t;
                      iread : pick_t; iwrite : pick_t) : boolean;
var
  reads : 0..PARTS;
  writes : 0..PARTS;
  pick_read : array [part_t] of pick_t;
  pick_write : array [part_t] of pick_t;
begin
  pick_read[0] := read0;
  pick_read[PARTS - 1] := read1;
  pick_write[0] := write0;
  pick_write[PARTS - 1] := write1;
  reads := 0;
  writes := 0;
  for p : part_t do
    if pick_read[p] < ROWS then
      if outer_wait[p].valid then return false; endif;
      reads := reads + 1;
    endif;
    if pick_write[p] < ROWS then
      if claimed[ARRAY_A][pick_write[p]] then return false; endif;
      for q : part_t do
        if q < p & pick_write[q] = pick_write[p] then return false; endif;
      endfor;
      writes := writes + 1;
    endif;
  endfor;
  if iread < ROWS & inner_wait.valid then return false; endif;
  if iwrite < ROWS & claimed[ARRAY_B][iwrite] then return false; endif;
  return read_credit + reads <= DEPTH & write_credit + writes <= DEPTH;
end;

-- one lockstep step: each partition may emit an outer read and an outer write,
-- the bank's own partition also an inner read and an inner write
ruleset read0 : pick_t; read1 : pick_t; write0 : pick_t; write1 : pick_t; iread : pick_t; iwrite : pick_t do
rule "advance"
  active & pipe_count < PIPE & step_allowed(read0, read1, write0, write1, iread, iwrite)
==>
var
  b : bundle_t;
  pick_read : array [part_t] of pick_t;
  pick_write : array [part_t] of pick_t;
begin
  pick_read[0] := read0;
  pick_read[PARTS - 1] := read1;
  pick_write[0] := write0;
  pick_write[PARTS - 1] := write1;
  for p : part_t do
    clear_request(b.outer_read[p]);
    clear_request(b.outer_write[p]);
    if pick_read[p] < ROWS then
      b.outer_read[p].valid := true;
      b.outer_read[p].row := pick_read[p];
      outer_wait[p].valid := true;
      outer_wait[p].row := pick_read[p];
      read_credit := read_credit + 1;
    endif;
    if pick_write[p] < ROWS then
      claimed[ARRAY_A][pick_write[p]] := true;
      b.outer_write[p].valid := true;
      b.outer_write[p].row := pick_write[p];
      write_credit := write_credit + 1;
    endif;
  endfor;
  clear_request(b.inner_read);
  clear_request(b.inner_write);
  if iread < ROWS then
    b.inner_read.valid := true;
    b.inner_read.row := iread;
    inner_wait.valid := true;
    inner_wait.row := iread;
  endif;
  if iwrite < ROWS then
    claimed[ARRAY_B][iwrite] := true;
    b.inner_write.valid := true;
    b.inner_write.row := iwrite;
  endif;
  pipe[pipe_count] := b;
  pipe_count := pipe_count + 1;
end;
endruleset;

-- T stage: the oldest step's requests, in partition order, after the inner pair of the previous step
rule "request at T"
  pipe_count > 0 & !inner_read.valid & !inner_write_valid
==>
var b : bundle_t;
begin
  b := pipe[0];
  for i : pipe_slot_t do
    if i + 1 < pipe_count then pipe[i] := pipe[i + 1]; endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  for p : part_t do
    if b.outer_write[p].valid then
      if write_count = DEPTH then error "outer write arrived at a full write queue"; endif;
      make_newest(ARRAY_A, b.outer_write[p].row);
      write_queue[write_count].row := b.outer_write[p].row;
      write_queue[write_count].word.flag := parity;
      write_queue[write_count].word.newest := true;
      write_count := write_count + 1;
    endif;
  endfor;
  for p : part_t do
    if b.outer_read[p].valid then
      if read_count = DEPTH then error "outer read arrived at a full read queue"; endif;
      read_queue[read_count].part := p;
      read_queue[read_count].row := b.outer_read[p].row;
      read_count := read_count + 1;
    endif;
  endfor;
  if b.inner_read.valid then inner_read := b.inner_read; endif;
  if b.inner_write.valid then
    make_newest(ARRAY_B, b.inner_write.row);
    inner_write.row := b.inner_write.row;
    inner_write.word.flag := parity;
    inner_write.word.newest := true;
    inner_write_valid := true;
  endif;
end;

-- port A of bank A: inner read, forwarded from the newest queued outer write
rule "inner read at bank"
  inner_read.valid
==>
var
  w : word_t;
  found : boolean;
begin
  found := false;
  for i : slot_t do
    if i < write_count then
      if write_queue[i].row = inner_read.row then
        w := write_queue[i].word;
        found := true;
      endif;
    endif;
  endfor;
  if !found then w := bank[ARRAY_A][inner_read.row]; endif;
  check_read(ARRAY_A, inner_read.row, w);
  if inner_back.valid then error "inner response channel already busy"; endif;
  inner_back.valid := true;
  inner_back.row := inner_read.row;
  clear_request(inner_read);
end;

-- port A of bank B: inner write
rule "inner write at bank"
  inner_write_valid
==>
begin
  bank[ARRAY_B][inner_write.row] := inner_write.word;
  undefine inner_write;
  inner_write_valid := false;
end;

-- port B of bank A: head of the write queue
rule "outer write issues"
  write_count > 0
==>
begin
  bank[ARRAY_A][write_queue[0].row] := write_queue[0].word;
  for i : slot_t do
    if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
  endfor;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  write_credit := write_credit - 1;
end;

-- port B of bank B: head of the read queue, forwarded from an inner write not yet in the bank
rule "outer read issues"
  read_count > 0
==>
var
  w : word_t;
  p : part_t;
  r : row_t;
begin
  p := read_queue[0].part;
  r := read_queue[0].row;
  if inner_write_valid & inner_write.row = r & FAULT != 1 then
    w := inner_write.word;
  else
    w := bank[ARRAY_B][r];
  endif;
  check_read(ARRAY_B, r, w);
  if outer_back[p].valid then error "outer response channel already busy"; endif;
  outer_back[p].valid := true;
  if FAULT = 2 then outer_back[p].row := read_queue[read_count - 1].row; else outer_back[p].row := r; endif;
  for i : slot_t do
    if i + 1 < read_count then read_queue[i] := read_queue[i + 1]; endif;
  endfor;
  read_count := read_count - 1;
  undefine read_queue[read_count];
  read_credit := read_credit - 1;
end;

-- responses at the partitions
ruleset p : part_t do
rule "outer response"
  outer_back[p].valid
==>
begin
  if !outer_wait[p].valid then error "outer response with no read outstanding"; endif;
  if outer_wait[p].row != outer_back[p].row then error "outer response for another address"; endif;
  clear_response(outer_wait[p]);
  clear_response(outer_back[p]);
end;
endruleset;

rule "inner response"
  inner_back.valid
==>
begin
  if !inner_wait.valid then error "inner response with no read outstanding"; endif;
  if inner_wait.row != inner_back.row then error "inner response for another address"; endif;
  clear_response(inner_wait);
  clear_response(inner_back);
end;
