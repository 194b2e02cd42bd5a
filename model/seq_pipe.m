-- TYPES

const
  MODULUS: 4;                         -- sequence numbers are kept modulo this

type
  SA: scalarset(2);
  Number: 0..MODULUS-1;
  Kind: enum { PACKET, LOAD };

  Op: record
    valid: boolean;
    kind: Kind;
    sa: SA;
    hit: boolean;                     -- base came from the write-back bypass
    base: Number;                     -- packet: number before its own
    value: Number;                    -- load: number written
    template: boolean;                -- packet: template version read in cycle 1
    expect: Number;                   -- ghost, packet: number in issue order
    epoch: boolean;                   -- ghost, packet: load count of its SA at issue
    superseded: boolean;              -- ghost, packet: a later load of its SA committed
  end;

  LoadState: enum { IDLE, PENDING, HOLD, COMMIT };

-- STATE

var
  -- encap gated clock
  stage1: Op;                         -- cycle 1, read issued
  stage2: Op;                         -- cycle 2, read data valid
  stage3: Op;                         -- cycle 3, write-back
  read_data: Number;                  -- register-file output
  seq_ram: array [SA] of Number;

  -- always-on core clock
  gate: boolean;                      -- encap root-gate enable
  template_ram: array [SA] of boolean;
  load: LoadState;
  load_sa: SA;
  load_value: Number;

  -- ghost
  issued: array [SA] of Number;       -- last number given out in issue order
  durable: array [SA] of Number;      -- last number that survives a core reset
  epoch: array [SA] of boolean;

function Busy(s: SA): boolean;
begin
  return (stage1.valid & stage1.sa = s)
       | (stage2.valid & stage2.sa = s)
       | (stage3.valid & stage3.sa = s);
end;

function HasPacket(op: Op): boolean;
begin
  return op.valid & op.kind = PACKET;
end;

procedure Empty(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

-- One clock edge. The encap stages move only when the root gate is open or
-- the core reset forces it open.
procedure Edge(rst: boolean; accept: boolean; accept_sa: SA);
var
  tick: boolean;
  commit: boolean;
  cycle1: Op;
  next1: Op;
  next2: Op;
  next3: Op;
  write: boolean;
  write_value: Number;
begin
  tick := gate | rst;
  commit := load = COMMIT & !rst;

  -- the load takes the stage 1 slot that load_hold left empty
  cycle1 := stage1;
  if load = COMMIT then
    assert !stage1.valid "packet in the slot of a committing load";
    if commit then
      Empty(cycle1);
      cycle1.valid := true;
      cycle1.kind := LOAD;
      cycle1.sa := load_sa;
      cycle1.value := load_value;
    end;
  end;

  if tick then

    -- write-back in cycle 3
    write := stage3.valid;
    if write then
      if stage3.kind = PACKET then
        write_value := (stage3.base + 1) % MODULUS;
        assert write_value = stage3.expect "sequence number out of order";
        assert stage3.template = stage3.epoch "template and sequence number from different loads";
        if !stage3.superseded then
          durable[stage3.sa] := write_value;
        end;
      else
        write_value := stage3.value;
      end;
    end;

    -- cycle 2 to 3: bypass, else the earlier bypass, else the read data
    next3 := stage2;
    if HasPacket(stage2) then
      if write & stage3.sa = stage2.sa then
        next3.base := write_value;
      elsif !stage2.hit then
        next3.base := read_data;
      end;
      undefine next3.hit;
    end;

    -- cycle 1 to 2: bypass
    next2 := cycle1;
    if HasPacket(cycle1) then
      next2.template := template_ram[cycle1.sa];
      if write & stage3.sa = cycle1.sa then
        next2.base := write_value;
        next2.hit := true;
      else
        next2.hit := false;
      end;
    end;

    -- register file, read before write
    if HasPacket(cycle1) then
      read_data := seq_ram[cycle1.sa];
    else
      undefine read_data;
    end;
    if write then
      seq_ram[stage3.sa] := write_value;
    end;

  else
    assert !commit "load committed with the encap clock stopped";
    next3 := stage3;
    next2 := stage2;
  end;

  -- commit: template and sequence number for every packet issued after it
  if commit then
    template_ram[load_sa] := !template_ram[load_sa];
    epoch[load_sa] := !epoch[load_sa];
    issued[load_sa] := load_value;
    durable[load_sa] := load_value;
    if HasPacket(next2) & next2.sa = load_sa then
      next2.superseded := true;
    end;
    if HasPacket(next3) & next3.sa = load_sa then
      next3.superseded := true;
    end;
  end;

  -- issue from the ingress
  Empty(next1);
  if accept then
    issued[accept_sa] := (issued[accept_sa] + 1) % MODULUS;
    next1.valid := true;
    next1.kind := PACKET;
    next1.sa := accept_sa;
    next1.expect := issued[accept_sa];
    next1.epoch := epoch[accept_sa];
    next1.superseded := false;
  end;

  -- core reset drops the packets in flight. A committed load stays in the
  -- pipeline, because its valid bit is cleared only at power-on.
  if rst then
    if HasPacket(next2) then
      Empty(next2);
    end;
    if HasPacket(next3) then
      Empty(next3);
    end;
    undefine read_data;
    for s: SA do
      issued[s] := durable[s];
    end;
  end;

  if tick then
    stage1 := next1;
    stage2 := next2;
    stage3 := next3;
  end;

  -- SA load sequence in sa_store
  if rst then
    if load != IDLE then
      load := PENDING;
    end;
  else
    switch load
    case PENDING:
      if gate then
        load := HOLD;
      end;
    case HOLD:
      load := COMMIT;
    case COMMIT:
      load := IDLE;
      undefine load_sa;
      undefine load_value;
    end;
  end;
end;

startstate "after power-on"
begin
  Empty(stage1);
  Empty(stage2);
  Empty(stage3);
  undefine read_data;
  gate := true;
  load := IDLE;
  undefine load_sa;
  undefine load_value;
  for s: SA do
    seq_ram[s] := 0;
    template_ram[s] := false;
    issued[s] := 0;
    durable[s] := 0;
    epoch[s] := false;
  end;
end;

-- CLOCK EDGES

-- The ingress issues no first segment in reset, with its gate closed, or in
-- the load_hold cycle.
-- A closed gate may stay closed for any number of cycles. An open one closes
-- only with no packet in flight and no load in sa_store.
ruleset s: SA; rst: boolean; close: boolean do
  rule "edge, no issue"
    !close | !gate | (!rst & load = IDLE & !HasPacket(stage1) & !HasPacket(stage2))
  ==>
  begin
    Edge(rst, false, s);
    gate := !close;
  end;
end;

ruleset s: SA do
  rule "edge, packet issued"
    gate & load != HOLD
  ==>
  begin
    Edge(false, true, s);
    gate := true;
  end;
end;

-- SA LOAD REQUEST

ruleset s: SA; v: Number do
  rule "load request reaches sa_store"
    load = IDLE
  ==>
  begin
    load := PENDING;
    load_sa := s;
    load_value := v;
  end;
end;

-- PROPERTIES

invariant "register file holds the last number of an idle SA"
  forall s: SA do
    !Busy(s) -> (seq_ram[s] = durable[s] & issued[s] = durable[s])
  end;

liveness "pipeline drains and the load sequence returns to idle"
  load = IDLE & !stage1.valid & !stage2.valid & !stage3.valid;

cover "bypass in cycle 1"
  HasPacket(stage2) & stage2.hit;

cover "one SA in every stage"
  HasPacket(stage1) & HasPacket(stage2) & HasPacket(stage3)
  & stage1.sa = stage2.sa & stage2.sa = stage3.sa;

cover "load behind an earlier packet of its SA"
  stage2.valid & stage2.kind = LOAD & HasPacket(stage3) & stage3.sa = stage2.sa;

cover "packet right behind a load of its SA"
  HasPacket(stage1) & stage2.valid & stage2.kind = LOAD & stage1.sa = stage2.sa;

cover "load held in the pipeline by a closed gate"
  !gate & (stage2.valid | stage3.valid);

cover "load waiting for the gate"
  !gate & load = PENDING;
