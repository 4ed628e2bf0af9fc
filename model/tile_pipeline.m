-- ------------------------------------------------------------------
-- tile_pipeline.m
-- One tile lane against the surface cache, per cycle
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes and switches
-- ------------------------------------------------------------------

const
  WINDOW_DEPTH    : 5;
  RETURN_DEPTH    : 4;
  WRITEBACK_DEPTH : 2;
  ADDRESSES       : 3;
  MAX_LATENCY     : 3;
  PROGRESS_BOUND  : 9;

  -- Cleared by the fault runs to rebuild the same-edge link
  RULE4           : true;
  CHECK_LINKS     : true;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  Address    : scalarset(ADDRESSES);
  EntryIndex : 0..WINDOW_DEPTH-1;
  EntryCount : 0..WINDOW_DEPTH;
  SlotIndex  : 0..RETURN_DEPTH-1;
  SlotCount  : 0..RETURN_DEPTH;
  QueueIndex : 0..WRITEBACK_DEPTH-1;
  QueueCount : 0..WRITEBACK_DEPTH;
  Merges     : 0..WINDOW_DEPTH+1;
  Age        : 0..MAX_LATENCY-1;
  Progress   : 0..PROGRESS_BOUND;

  -- A record is its address and the merges it holds beyond the
  -- cache's copy. Every accepted write lowers the count of every
  -- record of its address by one, so the cache's copy stays at 0.
  PixelRecord : record
    address : Address;
    merges  : Merges;
  end;

  EntryState : enum { Reading, Linked, Filled, Merging, Queued };

  Entry : record
    state   : EntryState;
    address : Address;
    link    : EntryIndex;
    slot    : SlotIndex;
  end;

  Slot : record
    filled : boolean;
    data   : PixelRecord;
  end;

  Holder : record
    valid : boolean;
    entry : EntryIndex;
    data  : PixelRecord;
  end;

  CacheRead : record
    entry : EntryIndex;
    data  : PixelRecord;
    age   : Age;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

-- Tables are kept with their oldest element at index 0 and idle
-- elements undefined. Freeing the oldest shifts the table and every
-- index that points into it.
var
  cam         : record valid : boolean; address : Address; end;
  window      : array [EntryIndex] of Entry;
  entries     : EntryCount;
  slots       : array [SlotIndex] of Slot;
  reserved    : SlotCount;
  read_port   : record valid : boolean; entry : EntryIndex; end;
  cache       : array [SlotIndex] of CacheRead;
  outstanding : SlotCount;
  stage1      : Holder;
  stage2      : Holder;
  queue       : array [QueueIndex] of Holder;
  queued      : QueueCount;
  write_port  : Holder;
  merged      : array [Address] of Merges;
  progress    : Progress;

-- ------------------------------------------------------------------
-- Window lookups
-- ------------------------------------------------------------------

function Youngest(address : Address) : EntryCount;
var
  found : EntryCount;
begin
  found := WINDOW_DEPTH;
  for i : EntryIndex do
    if i < entries then
      if window[i].address = address then
        found := i;
      end;
    end;
  end;
  return found;
end;

function Unmerged(i : EntryIndex) : boolean;
begin
  return window[i].state = Reading | window[i].state = Linked | window[i].state = Filled;
end;

function OldestUnmerged() : EntryCount;
begin
  for i : EntryIndex do
    if i < entries then
      if Unmerged(i) then
        return i;
      end;
    end;
  end;
  return WINDOW_DEPTH;
end;

function OldestReading() : EntryCount;
begin
  for i : EntryIndex do
    if i < entries then
      if window[i].state = Reading then
        return i;
      end;
    end;
  end;
  return WINDOW_DEPTH;
end;

function HeldRecord(match : EntryIndex) : PixelRecord;
begin
  if write_port.valid then
    if write_port.entry = match then
      return write_port.data;
    end;
  end;
  for k : QueueIndex do
    if k < queued then
      if queue[k].entry = match then
        return queue[k].data;
      end;
    end;
  end;
  error "queued entry has no record in the write-back queue";
end;

function Older(i : EntryIndex) : EntryIndex;
begin
  if i = 0 then
    return WINDOW_DEPTH - 1;
  end;
  return i - 1;
end;

-- ------------------------------------------------------------------
-- CAM stage decisions
-- ------------------------------------------------------------------

-- A hit on an entry whose write is accepted on this edge is a miss
function CamHit(wr_ready : boolean) : boolean;
var
  match : EntryCount;
begin
  match := Youngest(cam.address);
  if match = WINDOW_DEPTH then
    return false;
  end;
  if RULE4 & write_port.valid & wr_ready then
    if write_port.entry = match then
      return false;
    end;
  end;
  return true;
end;

function CamAdvances(rd_ready : boolean; wr_ready : boolean) : boolean;
begin
  if !cam.valid then
    return false;
  end;
  if entries = WINDOW_DEPTH | reserved = RETURN_DEPTH then
    return false;
  end;
  if CamHit(wr_ready) then
    return true;
  end;
  return !read_port.valid | rd_ready;
end;

-- ------------------------------------------------------------------
-- Table shifts
-- ------------------------------------------------------------------

procedure ShiftSlots();
begin
  for k : SlotIndex do
    if k < RETURN_DEPTH - 1 then
      slots[k] := slots[k + 1];
    end;
  end;
  undefine slots[RETURN_DEPTH - 1];
  reserved := reserved - 1;
  for i : EntryIndex do
    if i < entries then
      if Unmerged(i) then
        assert window[i].slot > 0 "unmerged entry lost its slot";
        window[i].slot := window[i].slot - 1;
      end;
    end;
  end;
end;

procedure ShiftWindow();
begin
  for i : EntryIndex do
    if i < WINDOW_DEPTH - 1 then
      window[i] := window[i + 1];
    end;
  end;
  undefine window[WINDOW_DEPTH - 1];
  entries := entries - 1;

  -- References into the window
  for i : EntryIndex do
    if i < entries then
      if window[i].state = Linked then
        window[i].link := Older(window[i].link);
      end;
    end;
  end;
  if stage1.valid then
    stage1.entry := stage1.entry - 1;
  end;
  if stage2.valid then
    stage2.entry := stage2.entry - 1;
  end;
  if write_port.valid then
    write_port.entry := write_port.entry - 1;
  end;
  if read_port.valid then
    read_port.entry := read_port.entry - 1;
  end;
  for k : QueueIndex do
    if k < queued then
      queue[k].entry := queue[k].entry - 1;
    end;
  end;
  for k : SlotIndex do
    if k < outstanding then
      cache[k].entry := cache[k].entry - 1;
    end;
  end;
end;

procedure Lower(var data : PixelRecord; address : Address);
begin
  if data.address = address then
    assert data.merges > 0 "record older than the accepted write";
    data.merges := data.merges - 1;
  end;
end;

-- Rebase every record of the written address on the cache's new copy
procedure Rebase(address : Address);
begin
  for k : SlotIndex do
    if k < reserved then
      if slots[k].filled then
        Lower(slots[k].data, address);
      end;
    end;
  end;
  if stage1.valid then
    Lower(stage1.data, address);
  end;
  if stage2.valid then
    Lower(stage2.data, address);
  end;
  for k : QueueIndex do
    if k < queued then
      Lower(queue[k].data, address);
    end;
  end;
  if write_port.valid then
    Lower(write_port.data, address);
  end;
  for k : SlotIndex do
    if k < outstanding then
      assert cache[k].data.address != address "write accepted while a read of its address is outstanding";
    end;
  end;
  assert merged[address] > 0 "write with no merge behind it";
  merged[address] := merged[address] - 1;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "reset"
begin
  undefine cam;
  cam.valid := false;
  undefine window;
  entries := 0;
  undefine slots;
  reserved := 0;
  undefine read_port;
  read_port.valid := false;
  undefine cache;
  outstanding := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine queue;
  queued := 0;
  undefine write_port;
  write_port.valid := false;
  for a : Address do
    merged[a] := 0;
  end;
  progress := 0;
end;

-- ------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------

-- The rule choices are the environment of the cycle: a new pixel and
-- its address, sc_rd_ready, sc_wr_ready, and whether the oldest read
-- returns now. Choices that cannot differ are pruned in the guard.
ruleset address : Address do
ruleset arrive : boolean do
ruleset rd_ready : boolean do
ruleset wr_ready : boolean do
ruleset answer : boolean do
rule "cycle"
  (rd_ready | read_port.valid)
  & (wr_ready | write_port.valid)
  & (answer -> outstanding > 0)
  & (outstanding > 0 -> (cache[0].age = MAX_LATENCY - 1 -> answer))
  & (arrive -> (!cam.valid | CamAdvances(rd_ready, wr_ready)))
==>
var
  write_accept : boolean;
  read_accept  : boolean;
  port_load    : boolean;
  finish       : boolean;
  move         : boolean;
  load         : boolean;
  advance      : boolean;
  hit          : boolean;
  stalled      : boolean;
  match        : EntryCount;
  next_merge   : EntryCount;
  filler       : EntryCount;
  fill_data    : PixelRecord;
  fills        : EntryCount;
  finished     : EntryIndex;
  result       : PixelRecord;
  target       : EntryCount;
  written      : Address;
  fresh        : EntryIndex;
  linked       : EntryCount;
begin
  -- Handshakes and stage moves, all from the state at the clock edge
  write_accept := write_port.valid & wr_ready;
  read_accept := read_port.valid & rd_ready;
  stalled := (write_port.valid & !wr_ready) | (read_port.valid & !rd_ready);
  port_load := queued > 0 & (!write_port.valid | write_accept);
  finish := stage2.valid & (queued < WRITEBACK_DEPTH | port_load);
  move := stage1.valid & (!stage2.valid | finish);
  next_merge := OldestUnmerged();
  load := false;
  if next_merge < WINDOW_DEPTH & (!stage1.valid | move) then
    if window[next_merge].state = Filled then
      load := true;
    end;

    -- Forward from stage 2 to a linked head, so a back-to-back repeat waits one cycle
    if window[next_merge].state = Linked & finish then
      if window[next_merge].link = stage2.entry then
        load := true;
        cover "back-to-back repeat forwarded from stage 2" next_merge = stage2.entry + 1;
      end;
    end;
  end;

  -- Linked slot waiting on a match that has already merged
  filler := WINDOW_DEPTH;
  fills := 0;
  for c : EntryIndex do
    if c < entries then
      if window[c].state = Linked then
        if window[c].link < entries then
          if window[window[c].link].state = Queued then
            fills := fills + 1;
            filler := c;
            fill_data := HeldRecord(window[c].link);
            cover "linked slot filled from the write register" write_port.valid & write_port.entry = window[c].link;
            cover "linked slot filled while that write stalls" write_port.valid & write_port.entry = window[c].link & !wr_ready;
          end;
        end;
      end;
    end;
  end;
  assert fills <= 1 "two linked slots read the write-back queue in one cycle";

  -- CAM
  advance := false;
  hit := false;
  if cam.valid then
    advance := CamAdvances(rd_ready, wr_ready);
    hit := CamHit(wr_ready);
    match := Youngest(cam.address);
    if advance & match < WINDOW_DEPTH then
      cover "hit on an entry whose write is accepted on this edge" write_port.valid & write_accept & write_port.entry = match;
      if hit then
        cover "hit on an entry waiting on a stalled write" window[match].state = Queued & write_port.valid & !wr_ready;
      end;
    end;
  end;

  -- Merge stage 2 finishes and fills its linked slot
  if finish then
    finished := stage2.entry;
    assert window[finished].state = Merging "stage 2 holds an entry that is not merging";
    assert stage2.data.address = window[finished].address "merged a record of another address";
    assert stage2.data.merges = merged[window[finished].address] "merged a stale record";
    result.address := window[finished].address;
    result.merges := stage2.data.merges + 1;
    merged[result.address] := merged[result.address] + 1;
    window[finished].state := Queued;
    linked := 0;
    for c : EntryIndex do
      if c < entries then
        if window[c].state = Linked then
          if window[c].link = finished then
            linked := linked + 1;
            slots[window[c].slot].filled := true;
            slots[window[c].slot].data := result;
            window[c].state := Filled;
            undefine window[c].link;
          end;
        end;
      end;
    end;
    assert linked <= 1 "two entries linked to one match";
  end;

  -- Merge stage 1 to stage 2
  if move then
    stage2 := stage1;
  elsif finish then
    undefine stage2;
    stage2.valid := false;
  end;

  -- Merge stage 1 takes the oldest record, forwarded or from the return buffer
  if load then
    assert window[next_merge].slot = 0 "return buffer out of entry order";
    assert slots[0].filled "merge of an empty slot";
    stage1.valid := true;
    stage1.entry := next_merge;
    stage1.data := slots[0].data;
    window[next_merge].state := Merging;
    undefine window[next_merge].slot;
  elsif move then
    undefine stage1;
    stage1.valid := false;
  end;

  -- Linked slot filled from the write-back queue
  if filler < WINDOW_DEPTH then
    slots[window[filler].slot].filled := true;
    slots[window[filler].slot].data := fill_data;
    window[filler].state := Filled;
    undefine window[filler].link;
  end;

  -- Cache return fills the oldest read slot
  if outstanding > 0 & answer then
    target := OldestReading();
    assert target = cache[0].entry "return filled the slot of another entry";
    slots[window[target].slot].filled := true;
    slots[window[target].slot].data := cache[0].data;
    window[target].state := Filled;
    for k : SlotIndex do
      if k < RETURN_DEPTH - 1 then
        cache[k] := cache[k + 1];
      end;
    end;
    undefine cache[RETURN_DEPTH - 1];
    outstanding := outstanding - 1;
  end;
  for k : SlotIndex do
    if k < outstanding then
      cache[k].age := cache[k].age + 1;
    end;
  end;

  -- Read accepted by the cache
  if read_accept then
    assert window[read_port.entry].state = Reading "read for an entry that is not reading";
    cache[outstanding].entry := read_port.entry;
    cache[outstanding].data.address := window[read_port.entry].address;
    cache[outstanding].data.merges := 0;
    cache[outstanding].age := 0;
    outstanding := outstanding + 1;
    undefine read_port;
    read_port.valid := false;
  end;

  -- Write accepted by the cache
  if write_accept then
    assert write_port.entry = 0 "write left out of entry order";
    assert write_port.data.address = window[0].address "wrote a record of another address";
    assert write_port.data.merges = 1 "write lost or repeated a merge";
    written := window[0].address;
    undefine write_port;
    write_port.valid := false;
  end;

  -- Write register takes the queue head
  if port_load then
    write_port := queue[0];
    for k : QueueIndex do
      if k < WRITEBACK_DEPTH - 1 then
        queue[k] := queue[k + 1];
      end;
    end;
    undefine queue[WRITEBACK_DEPTH - 1];
    queued := queued - 1;
  end;
  if finish then
    queue[queued].valid := true;
    queue[queued].entry := finished;
    queue[queued].data := result;
    queued := queued + 1;
  end;

  -- CAM allocates an entry and reserves the next slot
  if advance then
    fresh := entries;
    window[fresh].address := cam.address;
    window[fresh].slot := reserved;
    slots[reserved].filled := false;
    reserved := reserved + 1;
    if hit then
      window[fresh].state := Linked;
      window[fresh].link := match;
    else
      window[fresh].state := Reading;
      read_port.valid := true;
      read_port.entry := fresh;
    end;
    entries := entries + 1;
  end;

  -- Next pixel
  if advance | !cam.valid then
    if arrive then
      cam.valid := true;
      cam.address := address;
    else
      undefine cam;
      cam.valid := false;
    end;
  end;

  -- Free what left on this edge
  if load then
    ShiftSlots();
  end;
  if write_accept then
    ShiftWindow();
    Rebase(written);
  end;

  -- Bounded progress while no port stalls
  if entries = 0 | write_accept then
    progress := 0;
  elsif !stalled then
    if progress = PROGRESS_BOUND then
      error "no write accepted within the progress bound";
    end;
    progress := progress + 1;
  end;
end;
end;
end;
end;
end;
end;

-- ------------------------------------------------------------------
-- Ownership
-- ------------------------------------------------------------------

invariant "a reading entry is the oldest live entry of its address"
  forall j : EntryIndex do
    (j < entries) -> (window[j].state = Reading ->
      forall i : EntryIndex do
        (i < j) -> window[i].address != window[j].address
      end)
  end;

invariant "a link names the youngest older entry of its address"
  CHECK_LINKS -> forall j : EntryIndex do
    (j < entries) -> (window[j].state = Linked ->
      (window[j].link < j
       & window[window[j].link].address = window[j].address
       & forall i : EntryIndex do
           (window[j].link < i & i < j) -> window[i].address != window[j].address
         end))
  end;

invariant "no read and write of one address in flight together"
  forall j : EntryIndex do
    (j < entries) -> (window[j].state = Reading ->
      forall i : EntryIndex do
        (i < entries & (window[i].state = Merging | window[i].state = Queued))
          -> window[i].address != window[j].address
      end)
  end;

-- ------------------------------------------------------------------
-- Order
-- ------------------------------------------------------------------

invariant "entries merge and write in entry order"
  forall i : EntryIndex do
    forall j : EntryIndex do
      (i < j & j < entries) ->
        ((window[j].state = Queued -> window[i].state = Queued)
         & (window[j].state = Merging -> (window[i].state = Queued | window[i].state = Merging)))
    end
  end;

invariant "the write register holds the oldest entry"
  write_port.valid -> write_port.entry = 0;

-- ------------------------------------------------------------------
-- Data
-- ------------------------------------------------------------------

invariant "a filled slot holds the merge of every older pixel of its address"
  forall j : EntryIndex do
    (j < entries) -> (window[j].state = Filled ->
      (slots[window[j].slot].data.address = window[j].address
       & slots[window[j].slot].data.merges = merged[window[j].address]))
  end;

invariant "an address with no live entry has every merge written"
  forall a : Address do
    (forall i : EntryIndex do (i < entries) -> window[i].address != a end)
      -> merged[a] = 0
  end;

-- ------------------------------------------------------------------
-- Progress and reach
-- ------------------------------------------------------------------

liveness "the lane drains" entries = 0 & !cam.valid;

cover "window full behind a full write-back queue"
  entries = WINDOW_DEPTH & queued = WRITEBACK_DEPTH & write_port.valid
  & exists i : EntryIndex do window[i].state = Linked end;

cover "return buffer full" reserved = RETURN_DEPTH;

cover "three live entries of one address with the oldest on the write port"
  entries >= 3 & write_port.valid
  & window[1].address = window[0].address
  & window[2].address = window[0].address;
