const
  PORTS     : 4;
  BLOCKS    : 3;     -- client blocks of a codeword
  DEPTH     : 2;     -- output buffer, plus the reserved slot
  OWED_MAX  : 3;     -- two-bit counter of owed turns
  IN_FLIGHT : 2;     -- codewords leaving the decoders at once

type
  port_t  : 0..PORTS-1;
  age_t   : 0..7;    -- codewords of the port ahead of the one the client reads
  count_t : 0..BLOCKS;

  entry_t : record
    age : age_t;
    last  : boolean;
  end;

  decoder_t : record
    left  : count_t;           -- blocks still to come from the decoder
    age : age_t;
  end;

  transcoder_t : record
    fill       : 0..DEPTH;
    slot       : array [0..DEPTH-1] of entry_t;
    cut        : boolean;      -- reserved slot holds the error block of a cut codeword
    cut_age  : age_t;
    owed       : 0..OWED_MAX;
    owed_age : age_t;      -- age of the oldest owed codeword
    dropping   : boolean;      -- rest of the incoming codeword is dropped
  end;

var
  next_port   : port_t;        -- aligner deals the next codeword here
  decoder     : array [port_t] of decoder_t;
  transcoder  : array [port_t] of transcoder_t;
  reading     : port_t;        -- client reads this port up to client_rx_last
  pending     : array [port_t] of 0..7;      -- codewords dealt to the port whose last the client has not taken

-- GROUP RESET

procedure reset_group();
begin
  next_port := 0;
  reading := 0;
  for p : port_t do
    decoder[p].left := 0;
    undefine decoder[p].age;
    transcoder[p].fill := 0;
    undefine transcoder[p].slot;
    transcoder[p].cut := false;
    undefine transcoder[p].cut_age;
    transcoder[p].owed := 0;
    undefine transcoder[p].owed_age;
    transcoder[p].dropping := false;
    pending[p] := 0;
  end;
end;

function busy_decoders() : 0..PORTS;
var
  busy : 0..PORTS;
begin
  busy := 0;
  for p : port_t do
    if decoder[p].left > 0 then
      busy := busy + 1;
    end;
  end;
  return busy;
end;

startstate
begin
  reset_group();
end;

-- ALIGNER DEALS A CODEWORD

rule "aligner deals a codeword"
  decoder[next_port].left = 0 & busy_decoders() < IN_FLIGHT
==>
begin
  decoder[next_port].left := BLOCKS;
  decoder[next_port].age := pending[next_port];
  pending[next_port] := pending[next_port] + 1;
  next_port := (next_port + 1) % PORTS;
end;

-- DECODER DELIVERS A BLOCK
-- The decoder cannot be stopped, so this rule never waits for the buffer.

ruleset p : port_t do
  rule "block into rx_transcoder"
    decoder[p].left > 0
  ==>
  var
    first : boolean;
    last  : boolean;
    age : age_t;
  begin
    first := decoder[p].left = BLOCKS;
    last := decoder[p].left = 1;
    age := decoder[p].age;
    decoder[p].left := decoder[p].left - 1;
    if decoder[p].left = 0 then
      undefine decoder[p].age;
    end;

    alias t : transcoder[p] do
      if first then
        t.dropping := false;
      end;

      if t.dropping then
        -- rest of a cut or lost codeword

      -- A codeword that starts while a cut or an owed turn is unpaid is lost whole, because
      -- its blocks would otherwise pass the error blocks of the earlier codewords.
      elsif first & (t.cut | t.owed > 0) then
        if t.owed = OWED_MAX then
          reset_group();
        else
          if t.owed = 0 then
            t.owed_age := age;
          else
            assert age = t.owed_age + t.owed "owed codewords not consecutive";
          end;
          t.owed := t.owed + 1;
          t.dropping := !last;
        end;

      elsif t.fill < DEPTH then
        t.slot[t.fill].age := age;
        t.slot[t.fill].last := last;
        t.fill := t.fill + 1;

      else
        t.cut := true;
        t.cut_age := age;
        t.dropping := !last;
      end;
    end;
  end;
end;

-- Ages count from the codeword the client reads next, so they drop when it takes a last.

procedure age_down(p : port_t);
begin
  alias t : transcoder[p] do
    for i := 0 to DEPTH - 1 do
      if i < t.fill then
        t.slot[i].age := t.slot[i].age - 1;
      end;
    end;
    if t.cut then
      t.cut_age := t.cut_age - 1;
    end;
    if t.owed > 0 then
      t.owed_age := t.owed_age - 1;
    end;
  end;
  -- The client can take the error block of a cut codeword before the decoder has sent the
  -- dropped rest of it.
  if decoder[p].left > 0 then
    if decoder[p].age = 0 then
      assert transcoder[p].dropping "last taken before its codeword was complete";
    else
      decoder[p].age := decoder[p].age - 1;
    end;
  end;
end;

-- CLIENT TAKES A BLOCK
-- The client holds ready low on every port but the one it reads, and may stall that one too.

rule "client takes a block"
  transcoder[reading].fill > 0 | transcoder[reading].cut | transcoder[reading].owed > 0
==>
var
  taken : entry_t;
begin
  alias p : reading do
    alias t : transcoder[p] do
      if t.fill > 0 then
        taken := t.slot[0];
        for i := 0 to DEPTH - 2 do
          t.slot[i] := t.slot[i + 1];
        end;
        undefine t.slot[DEPTH - 1];
        t.fill := t.fill - 1;
      elsif t.cut then
        taken.age := t.cut_age;
        taken.last := true;
        t.cut := false;
        undefine t.cut_age;
      else
        taken.age := t.owed_age;
        taken.last := true;
        t.owed := t.owed - 1;
        if t.owed = 0 then
          undefine t.owed_age;
        else
          t.owed_age := t.owed_age + 1;
        end;
      end;
    end;

    assert taken.age = 0 "client took a block of a later codeword";
    if taken.last then
      pending[p] := pending[p] - 1;
      age_down(p);
      p := (p + 1) % PORTS;
    end;
  end;
end;

-- PROPERTIES

function quiet() : boolean;
begin
  return busy_decoders() = 0 &
    forall p : port_t do
      transcoder[p].fill = 0 & !transcoder[p].cut & transcoder[p].owed = 0
    end;
end;

invariant "every dealt codeword gave exactly one last"
  quiet() ->
    forall p : port_t do
      pending[p] = 0
    end;

liveness "every dealt codeword reaches its last"
  quiet();

cover "all turns owed on a port"
  exists p : port_t do transcoder[p].owed = OWED_MAX end;

cover "cut and owed turns waiting behind a full buffer"
  exists p : port_t do
    transcoder[p].fill = DEPTH & transcoder[p].cut & transcoder[p].owed > 0
  end;
