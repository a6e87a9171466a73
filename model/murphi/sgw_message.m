-- ============================================================================
-- sgw_message.m
-- Message model of media write ordering and recovery
-- ============================================================================

-- ============================================================================
-- Sizes and decisions
-- ============================================================================

const
  LINE_COUNT        : 2;
  BYTE_COUNT        : 2;
  RECORD_COUNT      : 3;
  TXN_COUNT         : 2;
  MAX_LINES         : 2;
  WRITE_TAGS        : 2;
  LOG_MAX           : 10;
  PENDING_MAX       : 6;
  READ_MAX          : 2;
  VALUE_MAX         : 4;

  -- Decisions under check, as specified. COMMIT_ORDER lets commit record k
  -- go out with no wait (0), after commit k-1 is accepted (1) or after it
  -- is acknowledged (2).
  R4_HOLD           : true;
  COMMIT_ORDER      : 2;
  FLUSH_EVERY_WRITE : true;
  FLUSH_ON_RELEASE  : true;
  TAIL_AT_COMMIT    : true;
  DATA_RECORD_ORDER : true;

type
  line_t        : 0 .. LINE_COUNT - 1;
  byte_t        : 0 .. BYTE_COUNT - 1;
  record_t      : 0 .. RECORD_COUNT - 1;
  record_span_t : 0 .. RECORD_COUNT;
  txn_t         : 0 .. TXN_COUNT - 1;
  txn_span_t    : 0 .. TXN_COUNT;
  committed_t   : -1 .. TXN_COUNT - 1;
  index_t       : 0 .. MAX_LINES - 1;
  count_t       : 0 .. MAX_LINES + 1;
  tag_t         : 0 .. WRITE_TAGS - 1;
  pos_t         : 0 .. LOG_MAX - 1;
  space_t       : 0 .. LOG_MAX;
  need_t        : 0 .. MAX_LINES + 2;
  value_t       : 0 .. VALUE_MAX;
  epoch_t       : 0 .. 1;
  slot_t        : 0 .. PENDING_MAX - 1;
  slot_count_t  : 0 .. PENDING_MAX;
  read_slot_t   : 0 .. READ_MAX - 1;
  read_count_t  : 0 .. READ_MAX;
  mask_t        : 0 .. 63;

  scenario_t    : enum { OVERLAP_WIDE_LOG, OVERLAP_TIGHT_LOG, CLOCK_RESET };
  phase_t       : enum { RUNNING, IN_RESET, DRAINING };
  kind_t        : enum { LOG_LINE, HEADER, DATA, COMMIT };
  entry_kind_t  : enum { EMPTY, OLD_LINE, RECORD_HEADER, COMMIT_RECORD };

  line_data_t   : array [byte_t] of value_t;
  image_t       : array [line_t] of line_data_t;

  log_entry_t : record
    kind      : entry_kind_t;
    record_id : record_t;
    index     : index_t;
    txn       : txn_t;
    data      : line_data_t;
  end;

  log_t : array [pos_t] of log_entry_t;

  -- Media write in the controller. Disabled bytes of a data write are left
  -- undefined in data.
  write_t : record
    tag       : tag_t;
    epoch     : epoch_t;
    kind      : kind_t;
    record_id : record_t;
    txn       : txn_t;
    line      : line_t;
    data      : line_data_t;
    position  : pos_t;
    entry     : log_entry_t;
    covered   : boolean;
    acked     : boolean;
    folded    : boolean;
  end;

  read_t : record
    epoch     : epoch_t;
    record_id : record_t;
    index     : index_t;
    data      : line_data_t;
  end;

  read_ref_t : record
    record_id : record_t;
    index     : index_t;
  end;

  owner_t : record
    busy      : boolean;
    kind      : kind_t;
    record_id : record_t;
    txn       : txn_t;
  end;

  record_state_t : record
    started    : boolean;
    position   : pos_t;
    reads      : count_t;
    returns    : count_t;
    buffer     : array [index_t] of line_data_t;
    log_sent   : count_t;
    log_acked  : count_t;
    data_sent  : count_t;
    data_acked : count_t;
  end;

  txn_state_t : record
    commit_sent  : boolean;
    commit_acked : boolean;
    commit_pos   : pos_t;
    completed    : boolean;
  end;

var
  scenario         : scenario_t;
  early_acks       : boolean;
  log_size         : space_t;
  epoch            : epoch_t;
  phase            : phase_t;

  -- Block
  records          : array [record_t] of record_state_t;
  txns             : array [txn_t] of txn_state_t;
  tags             : array [tag_t] of owner_t;
  reads_expected   : array [read_slot_t] of read_ref_t;
  expected_count   : read_count_t;
  flush_due        : boolean;
  head             : pos_t;
  tail             : pos_t;
  used             : space_t;

  -- Media controller
  stable           : image_t;
  stable_log       : log_t;
  pending          : array [slot_t] of write_t;
  pending_count    : slot_count_t;
  read_queue       : array [read_slot_t] of read_t;
  read_count       : read_count_t;

  -- Observer
  initial          : image_t;
  log_persisted    : array [record_t] of count_t;
  data_persisted   : array [record_t] of count_t;
  commit_persisted : array [txn_t] of boolean;
  held_at_reset    : array [tag_t] of boolean;

-- ============================================================================
-- Workload tables
-- ============================================================================

-- Both overlap workloads, with lines of two bytes:
--   record 0, transaction 0 segment 0: line 0 bytes 0-1, line 1 byte 0
--   record 1, transaction 1 segment 0: line 1 byte 1
--   record 2, transaction 1 segment 1: line 0 byte 1, line 1 bytes 0-1
-- CLOCK_RESET: record 0, transaction 0: line 0 bytes 0-1, run again with
-- new data after the reset.

function active_records() : record_span_t;
begin
  return (scenario != CLOCK_RESET) ? 3 : 1;
end;

function active_txns() : txn_span_t;
begin
  return (scenario != CLOCK_RESET) ? 2 : 1;
end;

function record_txn(r : record_t) : txn_t;
begin
  return (scenario != CLOCK_RESET & r > 0) ? 1 : 0;
end;

function record_lines(r : record_t) : count_t;
begin
  if scenario = CLOCK_RESET | r = 1 then
    return 1;
  end;
  return 2;
end;

function record_line(r : record_t; k : index_t) : line_t;
begin
  if scenario = CLOCK_RESET then
    return 0;
  end;
  if r = 1 then
    return 1;
  end;
  return k;
end;

function byte_enabled(r : record_t; k : index_t; b : byte_t) : boolean;
begin
  if scenario = CLOCK_RESET then
    return true;
  end;
  if r = 0 then
    return k = 0 | b = 0;
  end;
  if r = 1 then
    return b = 1;
  end;
  return k = 1 | b = 1;
end;

function last_record(t : txn_t) : record_t;
begin
  return (scenario != CLOCK_RESET & t = 1) ? 2 : 0;
end;

-- The wide log starts near its end, so the second transaction wraps.
function log_start() : pos_t;
begin
  return (scenario = OVERLAP_WIDE_LOG) ? 6 : 0;
end;

function record_value(r : record_t) : value_t;
begin
  return 1 + r + 3 * epoch;
end;

function log_need(r : record_t) : need_t;
begin
  return record_lines(r) + 1 + ((r = last_record(record_txn(r))) ? 1 : 0);
end;

-- ============================================================================
-- Media controller helpers
-- ============================================================================

function power_of_two(n : 0 .. PENDING_MAX) : 1 .. 64;
var v : 1 .. 64;
begin
  v := 1;
  for i : 1 .. PENDING_MAX do
    if i <= n then
      v := v * 2;
    end;
  end;
  return v;
end;

function same_target(a : write_t; b : write_t) : boolean;
begin
  if a.kind = DATA | b.kind = DATA then
    return a.kind = DATA & b.kind = DATA & a.line = b.line;
  end;
  return a.position = b.position;
end;

procedure apply_write(w : write_t; var image : image_t; var log : log_t);
begin
  if w.folded then
    return;
  end;
  if w.kind = DATA then
    for b : byte_t do
      if !isundefined(w.data[b]) then
        image[w.line][b] := w.data[b];
      end;
    end;
  else
    log[w.position] := w.entry;
  end;
end;

-- A line as a read sees it: every accepted write applied in order.
function visible_line(x : line_t) : line_data_t;
var image : image_t;
var log   : log_t;
begin
  image := stable;
  log := stable_log;
  for i : slot_t do
    if i < pending_count then
      apply_write(pending[i], image, log);
    end;
  end;
  return image[x];
end;

procedure remove_pending(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < pending_count then
      pending[j] := pending[j + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- Fold acknowledged writes into the persistent image once no earlier
-- unacknowledged write to the same target remains.
procedure retire_acknowledged();
var i       : slot_count_t;
var blocked : boolean;
begin
  i := 0;
  while i < pending_count do
    blocked := !pending[i].acked;
    for j : slot_t do
      if j < i & !pending[j].acked & same_target(pending[j], pending[i]) then
        blocked := true;
      end;
    end;
    if blocked then
      i := i + 1;
    else
      apply_write(pending[i], stable, stable_log);
      remove_pending(i);
    end;
  end;
end;

-- ============================================================================
-- Recovery and the data invariant
-- ============================================================================

function header_valid(log : log_t; p : pos_t) : boolean;
var q : pos_t;
begin
  for k : index_t do
    if k < record_lines(log[p].record_id) then
      q := (p + log_size - record_lines(log[p].record_id) + k) % log_size;
      if log[q].kind != OLD_LINE then
        return false;
      end;
      if log[q].record_id != log[p].record_id | log[q].index != k then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure recover(var image : image_t; log : log_t);
var newest : committed_t;
var q      : pos_t;
begin
  newest := -1;
  for p : pos_t do
    if log[p].kind = COMMIT_RECORD then
      if log[p].txn > newest then
        newest := log[p].txn;
      end;
    end;
  end;

  -- Record numbers stand for sequence numbers.
  for r := RECORD_COUNT - 1 to 0 by -1 do
    for p : pos_t do
      if log[p].kind = RECORD_HEADER then
        if log[p].record_id = r & log[p].txn > newest & header_valid(log, p) then
          for k : index_t do
            if k < record_lines(r) then
              q := (p + log_size - record_lines(r) + k) % log_size;
              image[record_line(r, k)] := log[q].data;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Image with the transactions in applied_mask applied whole, in order.
function expected_image(applied_mask : mask_t) : image_t;
var image : image_t;
begin
  image := initial;
  for r : record_t do
    if r < active_records() then
      if (applied_mask / (power_of_two(record_txn(r)))) % 2 = 1 then
        for k : index_t do
          if k < record_lines(r) then
            for b : byte_t do
              if byte_enabled(r, k, b) then
                image[record_line(r, k)][b] := record_value(r);
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return image;
end;

-- The image must be that of transactions 0 to j applied whole, in order,
-- with every completed transaction among them.
function image_consistent(image : image_t) : boolean;
var holds : boolean;
begin
  for j : committed_t do
    if j < active_txns() then
      holds := true;
      for t : txn_t do
        if t < active_txns() & txns[t].completed & t > j then
          holds := false;
        end;
      end;
      if holds & expected_image(power_of_two(j + 1) - 1) = image then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Power loss now: each unacknowledged write survives by persist_mask, in order.
function crash_recovers(persist_mask : mask_t) : boolean;
var image  : image_t;
var log    : log_t;
var bit    : 0 .. PENDING_MAX;
begin
  image := stable;
  log := stable_log;
  bit := 0;
  for i : slot_t do
    if i < pending_count then
      if pending[i].acked then
        apply_write(pending[i], image, log);
      else
        if (persist_mask / (power_of_two(bit))) % 2 = 1 then
          apply_write(pending[i], image, log);
        end;
        bit := bit + 1;
      end;
    end;
  end;
  recover(image, log);
  return image_consistent(image);
end;

function unacked_count() : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for i : slot_t do
    if i < pending_count then
      if !pending[i].acked then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Block helpers
-- ============================================================================

-- R4: an earlier transaction covers the line and has not had its write accepted.
function read_hazard(r : record_t; k : index_t) : boolean;
begin
  if !R4_HOLD then
    return false;
  end;
  for q : record_t do
    if q < r & record_txn(q) < record_txn(r) then
      for j : index_t do
        if j < record_lines(q) then
          if record_line(q, j) = record_line(r, k) & records[q].data_sent <= j then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function commit_order_allows(t : txn_t) : boolean;
begin
  if t = 0 | COMMIT_ORDER = 0 then
    return true;
  end;
  if COMMIT_ORDER = 1 then
    return txns[t - 1].commit_sent;
  end;
  return txns[t - 1].commit_acked;
end;

function read_held() : boolean;
begin
  for r : record_t do
    if phase = RUNNING & r < active_records() & records[r].started then
      if records[r].reads < record_lines(r) then
        if read_hazard(r, records[r].reads) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function space_stall() : boolean;
begin
  for r : record_t do
    if phase = RUNNING & r < active_records() & !records[r].started then
      if (forall q : record_t do q < r -> records[q].started end) & used + log_need(r) > log_size then
        return true;
      end;
    end;
  end;
  return false;
end;

function records_done(t : txn_t) : boolean;
begin
  for r : record_t do
    if r < active_records() & record_txn(r) = t then
      if !records[r].started | records[r].data_acked != record_lines(r) then
        return false;
      end;
    end;
  end;
  return true;
end;

function workload_done() : boolean;
begin
  if phase != RUNNING | pending_count != 0 | read_count != 0 then
    return false;
  end;
  for t : txn_t do
    if t < active_txns() & !txns[t].completed then
      return false;
    end;
  end;
  return true;
end;

procedure reset_block();
begin
  for r : record_t do
    records[r].started := false;
    records[r].reads := 0;
    records[r].returns := 0;
    records[r].log_sent := 0;
    records[r].log_acked := 0;
    records[r].data_sent := 0;
    records[r].data_acked := 0;
    undefine records[r].position;
    undefine records[r].buffer;
  end;
  for t : txn_t do
    txns[t].commit_sent := false;
    txns[t].commit_acked := false;
    txns[t].completed := false;
    undefine txns[t].commit_pos;
  end;
  for t : tag_t do
    tags[t].busy := false;
    undefine tags[t].kind;
    undefine tags[t].record_id;
    undefine tags[t].txn;
  end;
  undefine reads_expected;
  expected_count := 0;
  flush_due := false;
  head := log_start();
  tail := log_start();
  used := 0;
end;

procedure clear_observer();
begin
  for r : record_t do
    log_persisted[r] := 0;
    data_persisted[r] := 0;
  end;
  for t : txn_t do
    commit_persisted[t] := false;
  end;
end;

-- One write presented with a free tag and accepted into the controller's queue
procedure accept_write(var w : write_t; tag : tag_t);
begin
  if epoch = 1 & held_at_reset[tag] then
    cover "tag of a write outstanding at the reset is reused" true;
  end;

  for i : slot_t do
    if i < pending_count then
      assert !(pending[i].tag = tag & !pending[i].acked)
        "ownership: tag presented while a write that holds it is outstanding";
    end;
  end;

  tags[tag].busy := true;
  tags[tag].kind := w.kind;
  if w.kind = COMMIT then
    tags[tag].txn := w.txn;
  else
    tags[tag].record_id := w.record_id;
  end;

  w.tag := tag;
  w.epoch := epoch;
  w.covered := false;
  w.acked := false;
  w.folded := false;
  assert pending_count < PENDING_MAX "model size: controller queue full";
  pending[pending_count] := w;
  pending_count := pending_count + 1;

  if FLUSH_EVERY_WRITE then
    flush_due := true;
  end;
end;

-- Tail moves, in commit order, to the newest acknowledged commit record.
procedure advance_tail();
var newest   : committed_t;
var new_tail : pos_t;
begin
  newest := -1;
  for t : txn_t do
    if t < active_txns() & txns[t].commit_acked & newest = t - 1 then
      newest := t;
    end;
  end;
  if newest >= 0 then
    new_tail := TAIL_AT_COMMIT ? txns[newest].commit_pos : (txns[newest].commit_pos + 1) % log_size;
    if new_tail != tail then
      used := used - (new_tail + log_size - tail) % log_size;
      tail := new_tail;
    end;
  end;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset s : scenario_t; early : boolean do
  startstate "workload"
  begin
    scenario := s;
    early_acks := early;
    log_size := (s = OVERLAP_WIDE_LOG) ? 10 : 7;
    epoch := 0;
    phase := RUNNING;
    reset_block();
    clear_observer();
    for t : tag_t do
      held_at_reset[t] := false;
    end;
    for x : line_t do
      for b : byte_t do
        stable[x][b] := 0;
      end;
    end;
    initial := stable;
    for p : pos_t do
      stable_log[p].kind := EMPTY;
    end;
    pending_count := 0;
    read_count := 0;
  end;
end;

-- ============================================================================
-- Block: walker and read port
-- ============================================================================

ruleset r : record_t do

  rule "allocate log space"
    phase = RUNNING
    & r < active_records()
    & !records[r].started
    & (forall q : record_t do q < r -> records[q].started end)
    & used + log_need(r) <= log_size
  ==>
  begin
    records[r].started := true;
    records[r].position := head;
    if r = last_record(record_txn(r)) then
      txns[record_txn(r)].commit_pos := (head + record_lines(r) + 1) % log_size;
    end;
    head := (head + log_need(r)) % log_size;
    used := used + log_need(r);
  end;

  rule "issue old-line read"
    phase = RUNNING
    & r < active_records()
    & records[r].started
    & records[r].reads < record_lines(r)
    & (forall q : record_t do q < r -> records[q].reads = record_lines(q) end)
    & read_count < READ_MAX
    & expected_count < READ_MAX
    & !read_hazard(r, records[r].reads)
  ==>
  var k : index_t;
  begin
    k := records[r].reads;
    if scenario != CLOCK_RESET & r = 2 & k = 1 & records[1].data_sent = 0 then
      cover "second segment reads a shared line before the first segment writes it" true;
    end;
    read_queue[read_count].epoch := epoch;
    read_queue[read_count].record_id := r;
    read_queue[read_count].index := k;
    read_queue[read_count].data := visible_line(record_line(r, k));
    read_count := read_count + 1;
    reads_expected[expected_count].record_id := r;
    reads_expected[expected_count].index := k;
    expected_count := expected_count + 1;
    records[r].reads := k + 1;
  end;

end;

-- ============================================================================
-- Block: write port
-- ============================================================================

ruleset r : record_t; free_tag : tag_t do

  rule "write log line or header"
    phase = RUNNING
    & r < active_records()
    & records[r].started
    & records[r].log_sent <= record_lines(r)
    & (records[r].log_sent = record_lines(r) | records[r].returns > records[r].log_sent)
    & (forall q : record_t do q < r -> records[q].log_sent = record_lines(q) + 1 end)
    & !tags[free_tag].busy
  ==>
  var w : write_t;
  var k : count_t;
  begin
    k := records[r].log_sent;
    w.record_id := r;
    w.position := (records[r].position + k) % log_size;
    if w.position < records[r].position then
      cover "log record wraps" true;
    end;
    if k < record_lines(r) then
      w.kind := LOG_LINE;
      w.entry.kind := OLD_LINE;
      w.entry.record_id := r;
      w.entry.index := k;
      w.entry.data := records[r].buffer[k];
      undefine records[r].buffer[k];
    else
      w.kind := HEADER;
      w.entry.kind := RECORD_HEADER;
      w.entry.record_id := r;
      w.entry.txn := record_txn(r);
    end;
    accept_write(w, free_tag);
    records[r].log_sent := k + 1;
    if !FLUSH_EVERY_WRITE & k = record_lines(r) then
      flush_due := true;
    end;
  end;

  rule "write data line"
    phase = RUNNING
    & r < active_records()
    & records[r].started
    & records[r].log_acked = record_lines(r) + 1
    & records[r].data_sent < record_lines(r)
    & (!DATA_RECORD_ORDER
       | forall q : record_t do
           (q < r & record_txn(q) = record_txn(r)) -> records[q].data_sent = record_lines(q)
         end)
    & !tags[free_tag].busy
  ==>
  var w : write_t;
  var k : index_t;
  begin
    k := records[r].data_sent;
    assert log_persisted[r] = record_lines(r) + 1
      "R1: data write presented before its record's log is persistent";
    w.kind := DATA;
    w.record_id := r;
    w.line := record_line(r, k);
    for b : byte_t do
      if byte_enabled(r, k, b) then
        w.data[b] := record_value(r);
      end;
    end;
    accept_write(w, free_tag);
    records[r].data_sent := k + 1;
    if !FLUSH_EVERY_WRITE & k + 1 = record_lines(r) then
      flush_due := true;
    end;
  end;

end;

ruleset t : txn_t; free_tag : tag_t do

  rule "write commit record"
    phase = RUNNING
    & t < active_txns()
    & !txns[t].commit_sent
    & records_done(t)
    & commit_order_allows(t)
    & !tags[free_tag].busy
  ==>
  var w : write_t;
  begin
    for r : record_t do
      if r < active_records() & record_txn(r) = t then
        assert data_persisted[r] = record_lines(r)
          "R2: commit record presented before every data write is persistent";
      end;
    end;
    w.kind := COMMIT;
    w.txn := t;
    w.position := txns[t].commit_pos;
    w.entry.kind := COMMIT_RECORD;
    w.entry.txn := t;
    accept_write(w, free_tag);
    txns[t].commit_sent := true;
    if !FLUSH_EVERY_WRITE then
      flush_due := true;
    end;
  end;

end;

-- ============================================================================
-- Block: completions and flush
-- ============================================================================

ruleset t : txn_t do

  rule "return completion"
    phase = RUNNING
    & t < active_txns()
    & txns[t].commit_acked
    & !txns[t].completed
    & (t = 0 | txns[t - 1].completed)
  ==>
  begin
    assert commit_persisted[t] "R2: completion returned before its commit record is persistent";
    txns[t].completed := true;
  end;

end;

rule "raise pf_flush"
  phase = RUNNING & flush_due
==>
begin
  for i : slot_t do
    if i < pending_count then
      pending[i].covered := true;
    end;
  end;
  flush_due := false;
end;

-- ============================================================================
-- Media controller: acknowledges and read returns
-- ============================================================================

ruleset i : slot_t do
  rule "acknowledge"
    i < pending_count & (pending[i].covered | early_acks) & !pending[i].acked
  ==>
  var w   : write_t;
  var tag : tag_t;
  begin
    pending[i].acked := true;
    w := pending[i];
    tag := w.tag;

    -- Observer
    if w.epoch = epoch & !w.folded then
      switch w.kind
      case LOG_LINE, HEADER:
        log_persisted[w.record_id] := log_persisted[w.record_id] + 1;
      case DATA:
        data_persisted[w.record_id] := data_persisted[w.record_id] + 1;
      case COMMIT:
        commit_persisted[w.txn] := true;
      endswitch;
    end;

    -- Block
    if phase = RUNNING then
      assert tags[tag].busy "unexpected acknowledge: no write holds the tag";
      assert w.epoch = epoch & tags[tag].kind = w.kind
        "ownership: acknowledge taken by a write that does not hold the tag";
      if w.kind = COMMIT then
        assert tags[tag].txn = w.txn "ownership: acknowledge taken by another commit record";
      else
        assert tags[tag].record_id = w.record_id "ownership: acknowledge taken by another record";
      end;

      switch w.kind
      case LOG_LINE, HEADER:
        records[w.record_id].log_acked := records[w.record_id].log_acked + 1;
      case DATA:
        records[w.record_id].data_acked := records[w.record_id].data_acked + 1;
      case COMMIT:
        txns[w.txn].commit_acked := true;
        advance_tail();
      endswitch;
      tags[tag].busy := false;
      undefine tags[tag].kind;
      undefine tags[tag].record_id;
      undefine tags[tag].txn;
    end;

    if phase != RUNNING then
      cover "acknowledge ignored in reset or drain" true;
    end;

    retire_acknowledged();
  end;
end;

rule "read return"
  read_count > 0
==>
var returned : read_t;
begin
  returned := read_queue[0];
  for j : read_slot_t do
    if j + 1 < read_count then
      read_queue[j] := read_queue[j + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_queue[read_count];

  if phase = RUNNING then
    assert expected_count > 0 "unexpected read return";
    assert returned.epoch = epoch
           & returned.record_id = reads_expected[0].record_id
           & returned.index = reads_expected[0].index
      "ownership: read return taken by another read";
    records[returned.record_id].buffer[returned.index] := returned.data;
    records[returned.record_id].returns := records[returned.record_id].returns + 1;
    for j : read_slot_t do
      if j + 1 < expected_count then
        reads_expected[j] := reads_expected[j + 1];
      end;
    end;
    expected_count := expected_count - 1;
    undefine reads_expected[expected_count];
  end;
end;

-- ============================================================================
-- Clock reset of the block alone
-- ============================================================================

rule "assert rst_n"
  scenario = CLOCK_RESET & epoch = 0 & phase = RUNNING & !txns[0].completed
==>
begin
  for i : slot_t do
    if i < pending_count then
      if !pending[i].acked then
        held_at_reset[pending[i].tag] := true;
        cover "clk reset with a write outstanding" true;
      end;
    end;
  end;
  reset_block();
  phase := IN_RESET;
end;

rule "release rst_n"
  phase = IN_RESET
==>
begin
  if FLUSH_ON_RELEASE then
    for i : slot_t do
      if i < pending_count then
        pending[i].covered := true;
      end;
    end;
  end;
  phase := DRAINING;
end;

-- The drain window outlasts ACK_BOUND after the release flush and the
-- longest read, so it ends only when no covered write and no read is left.
-- Software recovery then runs on the media and clears the log.
rule "end of drain window"
  phase = DRAINING
  & read_count = 0
  & (forall i : slot_t do i < pending_count -> !(pending[i].covered & !pending[i].acked) end)
==>
var image : image_t;
var log   : log_t;
begin
  image := stable;
  log := stable_log;
  for i : slot_t do
    if i < pending_count then
      apply_write(pending[i], image, log);
    end;
  end;
  recover(image, log);
  assert image_consistent(image) "data: recovery after clk reset";

  for i : slot_t do
    if i < pending_count then
      pending[i].folded := true;
    end;
  end;
  stable := image;
  for p : pos_t do
    undefine stable_log[p];
    stable_log[p].kind := EMPTY;
  end;
  retire_acknowledged();

  initial := image;
  epoch := 1;
  clear_observer();
  reset_block();
  phase := RUNNING;
end;

rule "idle"
  workload_done()
==>
begin
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "data: every crash point recovers to whole transactions"
  forall persist_mask : mask_t do
    persist_mask < power_of_two(unacked_count()) -> crash_recovers(persist_mask)
  end;

invariant "flush: every accepted write is covered or a flush is due"
  !FLUSH_EVERY_WRITE
  | phase != RUNNING
  | flush_due
  | forall i : slot_t do
      i < pending_count -> (pending[i].covered | pending[i].acked)
    end;

liveness "every transaction completes"
  workload_done();

cover "R4 holds an old-line read" read_held();

cover "log space stalls the walker" space_stall();

cover "both overlapping transactions complete"
  scenario != CLOCK_RESET & txns[1].completed;

cover "transaction completes after the clk reset"
  epoch = 1 & txns[0].completed;
