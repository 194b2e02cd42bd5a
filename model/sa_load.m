-- TYPES

type
  Part: enum { SA_INDEX, TMPL, CTX, SEQ };
  Bit: 0..1;
  Mask: 0..7;                         -- SA_CMD bits TEMPLATE, CONTEXT, SEQUENCE

  Load: record                        -- staged record
    word: array [Part] of Bit;
    mask: Mask;
  end;

  Transfer: enum { NONE, WRITE_WORD, WRITE_CMD };

  Phase: record                       -- AHB address phase, applied in the next cycle
    kind: Transfer;
    part: Part;
    value: Bit;
    mask: Mask;
  end;

  CoreState: enum { IDLE, HOLD, COMMIT };

-- STATE

var
  -- clk_fab
  fab_rst: boolean;
  staged: Load;                       -- power-on reset only
  req: boolean;                       -- power-on reset only
  ack_fab: boolean;                   -- ack after its synchronizer, power-on reset only
  address: Phase;

  -- clk_core
  core_rst: boolean;
  req_core: boolean;                  -- req after its synchronizer, power-on reset only
  ack: boolean;                       -- power-on reset only
  core: CoreState;

  -- ghost
  pending: boolean;                   -- SA_CMD accepted, not yet committed
  committed: boolean;                 -- committed, BUSY not yet fallen
  requested: Load;                    -- staged record as SA_CMD found it
  spare_power_on: boolean;            -- one power-on besides the first

function Busy(): boolean;
begin
  return req != ack_fab;
end;

procedure ClearAddress();
begin
  undefine address;
  address.kind := NONE;
end;

procedure PowerOn();
begin
  for p: Part do
    staged.word[p] := 0;
  end;
  staged.mask := 0;
  req := false;
  ack_fab := false;
  req_core := false;
  ack := false;
  core := IDLE;
  ClearAddress();

  pending := false;
  committed := false;
  undefine requested;
end;

-- AHB data phase, then the next address phase. Whether a write is ignored is
-- decided in the data phase, with BUSY as it is in that cycle.
procedure FabEdge(kind: Transfer; part: Part; value: Bit; mask: Mask);
var busy_now: boolean;
begin
  busy_now := Busy();

  if address.kind = WRITE_WORD & !busy_now then
    staged.word[address.part] := address.value;
  end;

  if address.kind = WRITE_CMD & !busy_now then
    assert !pending & !committed "SA_CMD accepted while a load is outstanding";
    staged.mask := address.mask;
    req := !req;
    pending := true;
    requested := staged;
  end;

  ClearAddress();
  address.kind := kind;
  if kind = WRITE_WORD then
    address.part := part;
    address.value := value;
  end;
  if kind = WRITE_CMD then
    address.mask := mask;
  end;
end;

startstate "power-on"
begin
  fab_rst := true;
  core_rst := true;
  PowerOn();
  spare_power_on := true;
end;

-- CLK_FAB

rule "fab edge, bus idle"
  !fab_rst
==>
begin
  FabEdge(NONE, SA_INDEX, 0, 0);
end;

ruleset p: Part; v: Bit do
  rule "fab edge, write staged word"
    !fab_rst
  ==>
  begin
    FabEdge(WRITE_WORD, p, v, 0);
  end;
end;

ruleset m: 1..7 do
  rule "fab edge, write SA_CMD"
    !fab_rst
  ==>
  begin
    FabEdge(WRITE_CMD, SA_INDEX, 0, m);
  end;
end;

-- SYNCHRONIZERS

-- Each toggle changes at most once per load, so a two-flop synchronizer is a
-- delay of any length that keeps the order of changes.
rule "req reaches clk_core"
  req != req_core & !(fab_rst & core_rst)
==>
begin
  assert req_core = ack "request while a load is in progress";
  req_core := req;
end;

rule "ack reaches clk_fab"
  ack != ack_fab & !(fab_rst & core_rst)
==>
begin
  assert Busy() "acknowledge with no load outstanding";
  assert committed "BUSY falls before the commit";
  ack_fab := ack;
  committed := false;
  undefine requested;
end;

-- CLK_CORE

rule "core edge"
  !core_rst
==>
begin
  switch core
  case IDLE:
    if req_core != ack then
      core := HOLD;
    end;
  case HOLD:
    core := COMMIT;
  case COMMIT:
    -- template, context and sequence parts written, sequence sent to the pipeline
    assert pending "commit with no load outstanding";
    assert staged = requested "committed record differs from the requested one";
    ack := !ack;
    pending := false;
    committed := true;
    core := IDLE;
  end;
end;

rule "core edge in reset"
  core_rst & core != IDLE
==>
begin
  core := IDLE;
end;

-- RESETS

-- Both reset pins low at once is a power-on, however they came to overlap.
-- Only one power-on follows the first one. Every state reached before it is
-- reached again after it, and the liveness check then cannot lean on a reset.
rule "fab reset asserted"
  !fab_rst & (!core_rst | spare_power_on)
==>
begin
  fab_rst := true;
  ClearAddress();
  if core_rst then
    PowerOn();
    spare_power_on := false;
  end;
end;

rule "fab reset released"
  fab_rst
==>
begin
  fab_rst := false;
end;

rule "core reset asserted"
  !core_rst & (!fab_rst | spare_power_on)
==>
begin
  core_rst := true;
  if fab_rst then
    PowerOn();
    spare_power_on := false;
  end;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
end;

rule "power-on"
  (!fab_rst | !core_rst) & spare_power_on
==>
begin
  fab_rst := true;
  core_rst := true;
  PowerOn();
  spare_power_on := false;
end;

-- PROPERTIES

invariant "BUSY exactly while a load is outstanding"
  Busy() = (pending | committed);

invariant "pending and committed never together"
  !(pending & committed);

invariant "staged record held while BUSY"
  Busy() -> staged = requested;

liveness "exchange returns to idle"
  req = req_core & req = ack & req = ack_fab & core = IDLE;

cover "load requested during a core reset"
  core_rst & req_core != ack;

cover "core reset in the hold or commit cycle"
  core_rst & core != IDLE;

cover "fab reset with a load outstanding"
  fab_rst & Busy();

cover "staged write arriving while BUSY"
  Busy() & address.kind = WRITE_WORD & address.value != staged.word[address.part];
