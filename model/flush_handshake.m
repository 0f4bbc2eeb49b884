const
  -- flush request rule
  RULE_ENTRY  : 0;   -- raised in the first reset cycle, no wait
  RULE_AFTER  : 1;   -- raised after the reset is released and the old acknowledgement is seen low
  RULE_FREEZE : 2;   -- raised in reset once the old acknowledgement is seen low, launch flops frozen till then
  FLUSH_RULE  : RULE_FREEZE;

type
  side_t   : enum { APB, CORE };
  access_t : 0..2;                    -- 0 is the reset value of the request fields
  tag_t    : 1..2;
  status_t : enum { PENDING, DONE, FAILED };

  sync2_t : record
    stage : array [0..1] of boolean;
    late  : boolean;                  -- first stage went metastable and kept the old value
  end;

  sync3_t : record
    stage : array [0..2] of boolean;
    late  : boolean;
  end;

  flush_t : record
    release  : 0..2;                  -- reset synchronizer, released when 2
    pin      : boolean;               -- raw reset pin asserted
    wait     : boolean;
    request  : boolean;
    ack      : boolean;
    sees_req : sync2_t;               -- far request
    sees_ack : sync2_t;               -- far acknowledgement
  end;

var
  flush : array [side_t] of flush_t;

  -- APB SLAVE
  req_toggle    : boolean;
  ack_sync      : sync3_t;
  ack_seen      : boolean;
  apb_busy      : boolean;
  pready        : boolean;
  pslverr       : boolean;
  field_access  : access_t;
  read_tag      : access_t;           -- the access whose answer prdata carries

  -- REGISTER BUS
  req_sync      : sync3_t;
  req_seen      : boolean;
  core_busy     : boolean;
  ack_toggle    : boolean;
  core_access   : access_t;
  answer_access : access_t;           -- prdata and error, loaded only with the toggle

  -- APB MASTER
  in_access     : boolean;
  tag           : tag_t;
  write         : boolean;
  odd_toggle    : boolean;            -- the access launched the request toggle to 1
  core_reset    : boolean;            -- core reset asserted before the core executed the access

  -- BOOKKEEPING
  status        : array [tag_t] of status_t;
  executed      : array [tag_t] of boolean;

-- SYNCHRONIZERS

function in_reset(side : side_t) : boolean;
begin
  return flush[side].release < 2;
end;

function other(side : side_t) : side_t;
begin
  if side = APB then return CORE; else return APB; end;
end;

function hold(side : side_t) : boolean;
begin
  return in_reset(side) | flush[side].wait | flush[side].request | flush[side].sees_req.stage[1];
end;

procedure shift2(var chain : sync2_t; input : boolean; miss : boolean);
begin
  chain.stage[1] := chain.stage[0];
  if input != chain.stage[0] & miss & !chain.late then
    chain.late := true;
  else
    chain.stage[0] := input;
    chain.late := false;
  end;
end;

procedure shift3(var chain : sync3_t; input : boolean; miss : boolean);
begin
  chain.stage[2] := chain.stage[1];
  chain.stage[1] := chain.stage[0];
  if input != chain.stage[0] & miss & !chain.late then
    chain.late := true;
  else
    chain.stage[0] := input;
    chain.late := false;
  end;
end;

procedure clear2(var chain : sync2_t; value : boolean);
begin
  chain.stage[0] := value;
  chain.stage[1] := value;
  chain.late := false;
end;

procedure clear3(var chain : sync3_t);
begin
  chain.stage[0] := false;
  chain.stage[1] := false;
  chain.stage[2] := false;
  chain.late := false;
end;

-- FLUSH HANDSHAKE
-- Returns whether the side clears its launch flops in this edge.

function flush_edge(side : side_t; miss_req : boolean) : boolean;
var
  now   : flush_t;
  far   : flush_t;
  rst   : boolean;
  launch_clear : boolean;
begin
  now := flush[side];
  far := flush[other(side)];
  rst := in_reset(side);

  if FLUSH_RULE = RULE_ENTRY then
    if rst then
      flush[side].request := true;
    elsif now.request & now.sees_ack.stage[1] then
      flush[side].request := false;
    end;
    launch_clear := rst | now.request | now.sees_req.stage[1];
  elsif FLUSH_RULE = RULE_AFTER then
    if rst then
      flush[side].wait := true;
      flush[side].request := false;
    elsif now.wait & !now.sees_ack.stage[1] then
      flush[side].wait := false;
      flush[side].request := true;
    elsif now.request & now.sees_ack.stage[1] then
      flush[side].request := false;
    end;
    launch_clear := hold(side);
  else
    if (rst | now.wait) & !now.request then
      flush[side].wait := now.sees_ack.stage[1];
      flush[side].request := !now.sees_ack.stage[1];
    elsif !rst & now.request & now.sees_ack.stage[1] then
      flush[side].request := false;
    end;
    launch_clear := flush[side].request | now.sees_req.stage[1];
  end;

  -- Only the after-release rule resets the flush synchronizers and the acknowledgement.
  -- Cleared on reset, they hide a far request that is still high for two cycles after
  -- the release, and the side can launch a toggle inside that window.
  if rst & FLUSH_RULE = RULE_AFTER then
    flush[side].ack := false;
    clear2(flush[side].sees_req, false);
    clear2(flush[side].sees_ack, true);
  else
    flush[side].ack := now.sees_req.stage[1];
    shift2(flush[side].sees_req, far.request, miss_req);
    -- No metastable delay on the acknowledgement. It races no toggle, because the side that
    -- waits for it keeps its own toggle synchronizers clear until then.
    shift2(flush[side].sees_ack, far.ack, false);
  end;

  if flush[side].pin then
    flush[side].release := 0;
  elsif flush[side].release < 2 then
    flush[side].release := flush[side].release + 1;
  end;

  return launch_clear;
end;

-- STARTUP

startstate
begin
  for side : side_t do
    flush[side].release := 0;
    flush[side].pin := true;
    flush[side].wait := false;
    flush[side].request := false;
    flush[side].ack := false;
    clear2(flush[side].sees_req, false);
    clear2(flush[side].sees_ack, false);
  end;

  req_toggle := false;
  clear3(ack_sync);
  ack_seen := false;
  apb_busy := false;
  pready := false;
  pslverr := false;
  field_access := 0;
  read_tag := 0;

  clear3(req_sync);
  req_seen := false;
  core_busy := false;
  ack_toggle := false;
  core_access := 0;
  answer_access := 0;

  in_access := false;
  tag := 1;
  undefine write;
  undefine odd_toggle;
  undefine core_reset;
  for t : tag_t do
    undefine status[t];
    undefine executed[t];
  end;
end;

-- RESET PINS

ruleset side : side_t do
  rule "reset asserted"
    !flush[side].pin
  ==>
  begin
    flush[side].pin := true;
    flush[side].release := 0;
    if side = CORE & in_access then
      if !executed[tag] then
        core_reset := true;
      end;
    end;
  end;

  rule "reset released"
    flush[side].pin
  ==>
  begin
    flush[side].pin := false;
  end;
end;

-- APB CLOCK EDGE
-- Each rule is one edge of one clock, so the clocks interleave freely and either can stop.

ruleset miss_req : boolean; miss_toggle : boolean; start : boolean; start_write : boolean do
  rule "apb_clk edge"
    (start | !start_write)
  ==>
  var
    held   : boolean;
    launch_clear : boolean;
    access : boolean;
    seen   : boolean;
  begin
    held := hold(APB);
    access := in_access & !pready;
    seen := ack_sync.stage[2];

    -- master takes the answer
    if in_access & pready then
      if pslverr then
        status[tag] := FAILED;
      else
        assert executed[tag] "access reported done but never executed";
        assert read_tag = tag "access answered with the data of another";
        status[tag] := DONE;
      end;
      in_access := false;
      undefine write;
      undefine odd_toggle;
      undefine core_reset;
    end;

    -- slave
    launch_clear := flush_edge(APB, miss_req);
    if held then
      if launch_clear then
        req_toggle := false;
      end;
      ack_seen := false;
      apb_busy := false;
      pready := access;
      pslverr := true;
      read_tag := 0;
      clear3(ack_sync);
    else
      pready := false;
      if apb_busy then
        if seen != ack_seen then
          ack_seen := seen;
          apb_busy := false;
          pready := true;
          pslverr := false;
          read_tag := answer_access;
        end;
      elsif access then
        req_toggle := !req_toggle;
        odd_toggle := req_toggle;
        apb_busy := true;
        field_access := tag;
      end;
      shift3(ack_sync, ack_toggle, miss_toggle);
    end;

    -- master starts the next access
    if !in_access & start then
      in_access := true;
      tag := (tag = 1) ? 2 : 1;
      write := start_write;
      odd_toggle := false;
      core_reset := false;
      status[tag] := PENDING;
      executed[tag] := false;
    end;
  end;
end;

-- CORE CLOCK EDGE

ruleset miss_req : boolean; miss_toggle : boolean; answer : boolean do
  rule "core_clk edge"
    true
  ==>
  var
    held : boolean;
    seen : boolean;
  begin
    held := hold(CORE);
    seen := req_sync.stage[2];

    if flush_edge(CORE, miss_req) | held then
      ack_toggle := false;
    end;

    if held then
      req_seen := false;
      core_busy := false;
      core_access := 0;
      clear3(req_sync);
    else
      if seen != req_seen & !core_busy then
        req_seen := seen;
        core_busy := true;
        core_access := field_access;
        assert field_access != 0 "request fields at their reset value executed";
        assert !executed[field_access] "access executed twice";
        assert status[field_access] = PENDING | (status[field_access] = FAILED & hold(APB))
          "access executed after it was answered";
        executed[field_access] := true;
      elsif core_busy & answer then
        core_busy := false;
        ack_toggle := !ack_toggle;
        answer_access := core_access;
      end;
      shift3(req_sync, req_toggle, miss_toggle);
    end;
  end;
end;

-- PROPERTIES

invariant "pready only in an access"
  pready -> in_access;

cover "odd write, core reset before it executes, pslverr"
  in_access & pready & pslverr & write & odd_toggle & core_reset & !executed[tag];

liveness "every access ends and both sides resume"
  !in_access & !hold(APB) & !hold(CORE);
