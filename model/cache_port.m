-- ------------------------------------------------------------------
-- cache_port.m
-- Messages on one lane's surface-cache port
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes and switches
-- ------------------------------------------------------------------

const
  ADDRESSES       : 3;
  RETURN_DEPTH    : 3;
  WRITEBACK_DEPTH : 3;
  LINKS           : 3;

  -- Cleared by the fault run: a line is given up once its last pixel
  -- has merged instead of once its last write is accepted
  LIVE_TO_ACCEPT  : true;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  Address    : scalarset(ADDRESSES);
  Merges     : 0..LINKS+2;
  SlotCount  : 0..RETURN_DEPTH;
  QueueCount : 0..WRITEBACK_DEPTH;
  LinkCount  : 0..LINKS;

  MessageKind : enum { ReadRequest, ReadReturn, WriteRequest };

  -- A record is the count of merges beyond the cache's copy. An
  -- accepted write lowers every record of its address by one.
  Message : record
    kind    : MessageKind;
    address : Address;
    merges  : Merges;
  end;

  -- Lane view of one address
  LineState : enum { Idle, Requested, Outstanding, Returned, Owned };

  Line : record
    state  : LineState;
    merges : Merges;
    linked : LinkCount;
    writes : 0..WRITEBACK_DEPTH+1;
  end;

  -- Cache view of one address
  CacheState : enum { Quiet, Reading };

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  line        : array [Address] of Line;
  reserved    : SlotCount;
  read_port   : record valid : boolean; message : Message; end;
  write_port  : record valid : boolean; message : Message; end;
  queue       : array [0..WRITEBACK_DEPTH-1] of Message;
  queued      : QueueCount;
  order       : array [0..RETURN_DEPTH-1] of Address;
  outstanding : SlotCount;
  cache_state : array [Address] of CacheState;
  returns     : array [0..RETURN_DEPTH-1] of Message;
  pending     : SlotCount;

-- ------------------------------------------------------------------
-- Lane receives
-- ------------------------------------------------------------------

-- The return channel has no ready, so the lane takes every return on
-- the cycle it arrives, into the slot its read reserved.
procedure LaneReceive(message : Message);
var
  address : Address;
begin
  switch message.kind
  case ReadReturn:
    if outstanding = 0 then
      error "return with no read outstanding";
    end;
    address := order[0];
    if message.address != address then
      error "return out of request order";
    end;
    switch line[address].state
    case Outstanding:
      line[address].state := Returned;
      line[address].merges := message.merges;
    else
      error "return for a line that is not reading";
    end;
    for k : 0..RETURN_DEPTH-1 do
      if k + 1 < outstanding then
        order[k] := order[k + 1];
      else
        undefine order[k];
      end;
    end;
    outstanding := outstanding - 1;
  else
    error "lane received a request";
  end;
end;

-- ------------------------------------------------------------------
-- Cache receives
-- ------------------------------------------------------------------

procedure Rebase(address : Address);
begin
  if line[address].state = Owned | line[address].state = Returned then
    assert line[address].merges > 0 "lane holds a record older than the write";
    line[address].merges := line[address].merges - 1;
  end;
  for k : 0..WRITEBACK_DEPTH-1 do
    if k < queued then
      if queue[k].address = address then
        queue[k].merges := queue[k].merges - 1;
      end;
    end;
  end;
end;

procedure CacheReceive(message : Message);
begin
  switch message.kind
  case ReadRequest:
    switch cache_state[message.address]
    case Quiet:
      cache_state[message.address] := Reading;
      returns[pending].kind := ReadReturn;
      returns[pending].address := message.address;
      returns[pending].merges := 0;
      pending := pending + 1;
    else
      error "second read of an address before its return";
    end;
  case WriteRequest:
    switch cache_state[message.address]
    case Quiet:
      if message.merges != 1 then
        error "write lost or repeated a merge";
      end;
      Rebase(message.address);
    else
      error "write to an address with a read outstanding";
    end;
  else
    error "cache received a return";
  end;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "reset"
begin
  for a : Address do
    line[a].state := Idle;
    undefine line[a].merges;
    line[a].linked := 0;
    line[a].writes := 0;
    cache_state[a] := Quiet;
  end;
  reserved := 0;
  undefine read_port;
  read_port.valid := false;
  undefine write_port;
  write_port.valid := false;
  undefine queue;
  queued := 0;
  undefine order;
  outstanding := 0;
  undefine returns;
  pending := 0;
end;

-- ------------------------------------------------------------------
-- Lane
-- ------------------------------------------------------------------

ruleset a : Address do

  -- A pixel of an idle line reads; every other pixel links
  rule "pixel"
    reserved < RETURN_DEPTH
    & (line[a].state = Idle -> !read_port.valid)
    & (line[a].state != Idle -> line[a].linked < LINKS)
  ==>
  begin
    reserved := reserved + 1;
    if line[a].state = Idle then
      line[a].state := Requested;
      read_port.valid := true;
      read_port.message.kind := ReadRequest;
      read_port.message.address := a;
      undefine read_port.message.merges;
    else
      line[a].linked := line[a].linked + 1;
    end;
  end;

  -- The first pixel merges the returned record, then each linked
  -- pixel merges the record before it
  rule "merge"
    queued < WRITEBACK_DEPTH
    & (line[a].state = Returned | (line[a].state = Owned & line[a].linked > 0))
  ==>
  begin
    if line[a].state = Owned then
      line[a].linked := line[a].linked - 1;
    end;
    line[a].state := Owned;
    line[a].merges := line[a].merges + 1;
    queue[queued].kind := WriteRequest;
    queue[queued].address := a;
    queue[queued].merges := line[a].merges;
    queued := queued + 1;
    line[a].writes := line[a].writes + 1;
    reserved := reserved - 1;
    if !LIVE_TO_ACCEPT & line[a].linked = 0 then
      line[a].state := Idle;
      undefine line[a].merges;
    end;
  end;

end;

rule "write register loads"
  !write_port.valid & queued > 0
==>
begin
  write_port.valid := true;
  write_port.message := queue[0];
  for k : 0..WRITEBACK_DEPTH-2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[WRITEBACK_DEPTH - 1];
  queued := queued - 1;
end;

-- ------------------------------------------------------------------
-- Port handshakes
-- ------------------------------------------------------------------

rule "read accepted"
  read_port.valid
==>
var
  address : Address;
begin
  address := read_port.message.address;
  CacheReceive(read_port.message);
  if line[address].state != Requested then
    error "read accepted for a line that did not request it";
  end;
  line[address].state := Outstanding;
  order[outstanding] := address;
  outstanding := outstanding + 1;
  undefine read_port;
  read_port.valid := false;
end;

rule "return"
  pending > 0
==>
var
  message : Message;
begin
  message := returns[0];
  cache_state[message.address] := Quiet;
  for k : 0..RETURN_DEPTH-2 do
    returns[k] := returns[k + 1];
  end;
  undefine returns[RETURN_DEPTH - 1];
  pending := pending - 1;
  LaneReceive(message);
end;

rule "write accepted"
  write_port.valid
==>
var
  address : Address;
begin
  address := write_port.message.address;
  CacheReceive(write_port.message);
  undefine write_port;
  write_port.valid := false;
  if line[address].writes = 0 then
    error "write accepted for a line with no write";
  end;
  line[address].writes := line[address].writes - 1;
  if line[address].state = Owned & line[address].writes = 0 & line[address].linked = 0 then
    line[address].state := Idle;
    undefine line[address].merges;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "one reader per address"
  forall a : Address do
    (line[a].state = Requested | line[a].state = Outstanding) -> line[a].writes = 0
  end;

invariant "every read has a reserved slot"
  outstanding + (read_port.valid ? 1 : 0) <= reserved;

invariant "lane and cache agree on outstanding reads"
  outstanding = pending;

liveness "the port goes quiet"
  forall a : Address do line[a].state = Idle end
  & !read_port.valid & !write_port.valid & queued = 0 & pending = 0;

cover "linked pixel merges after its match's write is accepted"
  exists a : Address do
    line[a].state = Owned & line[a].writes = 0 & line[a].linked > 0
  end;

cover "every slot holds an outstanding read" pending = RETURN_DEPTH;
