-- link framing across the link FIFO, with resets of either side and frame drop

const
  DEPTH: 4;
  PACKET_WORDS: 4;
  CHUNKS: 2;
  PACKETS: 2 * CHUNKS;
  NULL_WORDS: 4;
  EVENTS: 2;
  BLIND_WRITES: 3;

  -- fault switches, all false in the design
  FAULT_NO_FLUSH_HANDSHAKE: false;
  FAULT_CLOSE_TO_FULL_LENGTH: false;
  FAULT_ABORT_AFTER_FLUSH: false;
  FAULT_NO_NULL_WORDS: false;

type
  pointer_t: 0..2*DEPTH-1;
  slot_t: 0..DEPTH-1;
  packet_t: 0..PACKETS-1;
  expect_t: 0..PACKETS;
  frame_t: 0..7;
  index_t: 0..PACKET_WORDS-1;
  null_count_t: 1..PACKET_WORDS;
  settle_t: 0..2;
  blind_t: 0..BLIND_WRITES;

  entry_kind_t: enum { HEADER_ENTRY, BODY_ENTRY, ABORT_ENTRY };
  entry_t: record
    kind: entry_kind_t;
    packet: packet_t;
    frame: frame_t;
    index: index_t;
    fresh: boolean;
  end;

  word_kind_t: enum { NULL_WORD, FILLER_WORD, DATA_WORD };
  crc_t: enum { NO_CRC, GOOD_CRC, BAD_CRC };
  word_t: record
    kind: word_kind_t;
    data: entry_t;
    crc: crc_t;
  end;

  core_mode_t: enum { CORE_IDLE, CORE_READY, CORE_WRITE, CORE_ABORT };
  lane_mode_t: enum { LANE_RESET, LANE_NULLS, LANE_IDLE, LANE_PACKET, LANE_CLOSE };
  rx_mode_t: enum { RX_HUNT, RX_PACKET };

var
  -- core side
  core_reset: boolean;
  core_mode: core_mode_t;
  core_packet: packet_t;
  core_frame: frame_t;
  core_word: index_t;
  write_pointer: pointer_t;
  read_pointer_core: pointer_t;
  read_jump: boolean;
  flush_core: boolean;
  blind_writes: blind_t;

  -- link FIFO
  fifo: array [slot_t] of entry_t;

  -- lane side
  lane_reset: boolean;
  core_reset_lane: boolean;
  flushing: boolean;
  lane_mode: lane_mode_t;
  lane_index: index_t;
  lane_packet: packet_t;
  lane_frame: frame_t;
  null_count: null_count_t;
  read_pointer: pointer_t;
  write_pointer_lane: pointer_t;
  write_jump: boolean;

  -- receiver
  rx_mode: rx_mode_t;
  rx_index: index_t;
  rx_packet: packet_t;
  rx_packet_frame: frame_t;
  rx_intact: boolean;
  rx_fresh: boolean;
  rx_frame: frame_t;
  rx_expected: expect_t;
  gap_allowed: boolean;
  progress: boolean;

  events_left: 0..EVENTS;

  -- how far each reset's handshake has got since the reset started
  core_reset_settle: settle_t;
  lane_reset_settle: settle_t;

-- pointers and slots

function slot(pointer: pointer_t): slot_t;
begin
  return pointer % DEPTH;
end;

function next_pointer(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2 * DEPTH);
end;

function core_has_room(): boolean;
begin
  return (write_pointer + 2 * DEPTH - read_pointer_core) % (2 * DEPTH) < DEPTH;
end;

-- the core side sees a lane flush within three core cycles, so it writes at most three words unaware of it
function core_may_write(): boolean;
begin
  return core_has_room() & blind_writes < BLIND_WRITES;
end;

function lane_has_word(): boolean;
begin
  return write_pointer_lane != read_pointer;
end;

function fifo_clear(): boolean;
begin
  for s: slot_t do
    if !isundefined(fifo[s].kind) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_fifo();
begin
  for s: slot_t do
    undefine fifo[s];
  end;
end;

procedure push(entry: entry_t);
begin
  -- while the lane side flushes, its pointer can be seen as any value and nothing in the FIFO is live
  assert isundefined(fifo[slot(write_pointer)].kind) | flushing "core side overwrites an unread FIFO entry";
  fifo[slot(write_pointer)] := entry;
  write_pointer := next_pointer(write_pointer);
  if flushing & !flush_core then
    blind_writes := blind_writes + 1;
  end;
end;

procedure reset_write_pointer();
begin
  if write_pointer != 0 then
    write_pointer := 0;
    write_jump := true;
  end;
  clear_fifo();
end;

procedure reset_read_pointer();
begin
  if read_pointer != 0 then
    read_pointer := 0;
    read_jump := true;
  end;
end;

-- the core side has seen the lane side flush since each reset started

function flush_news(): boolean;
begin
  if core_reset then
    if core_reset_settle = 1 then
      return true;
    end;
  end;
  if lane_reset then
    if lane_reset_settle = 1 then
      return true;
    end;
  end;
  return false;
end;

procedure flush_seen();
begin
  if core_reset then
    if core_reset_settle = 1 then
      core_reset_settle := 2;
    end;
  end;
  if lane_reset then
    if lane_reset_settle = 1 then
      lane_reset_settle := 2;
    end;
  end;
end;

-- every packet in flight may now be lost

procedure mark_event();
begin
  for s: slot_t do
    if !isundefined(fifo[s].kind) then
      if fifo[s].kind = HEADER_ENTRY then
        fifo[s].fresh := false;
      end;
    end;
  end;
  if rx_mode = RX_PACKET then
    rx_fresh := false;
  end;
  gap_allowed := true;
  events_left := events_left - 1;
end;

-- receiver

procedure rx_drop();
begin
  assert !rx_fresh "receiver drops a packet that no reset or frame drop touched";
  rx_mode := RX_HUNT;
  undefine rx_index;
  undefine rx_packet;
  undefine rx_packet_frame;
  undefine rx_intact;
  undefine rx_fresh;
end;

procedure rx_accept();
begin
  assert rx_intact "receiver accepts a packet with a good CRC and wrong contents";
  if rx_packet_frame = rx_frame then
    assert rx_expected != PACKETS & rx_packet >= rx_expected "packet repeated or out of order";
    assert rx_packet = rx_expected | gap_allowed "packet lost without a reset or frame drop";
  else
    assert (rx_packet = 0 & rx_expected = PACKETS) | gap_allowed "frame changed with packets lost and no reset or frame drop";
    rx_frame := rx_packet_frame;
  end;
  rx_expected := rx_packet + 1;
  if rx_fresh then
    gap_allowed := false;
    progress := true;
  end;
  rx_mode := RX_HUNT;
  undefine rx_index;
  undefine rx_packet;
  undefine rx_packet_frame;
  undefine rx_intact;
  undefine rx_fresh;
end;

function is_body(word: word_t; index: index_t): boolean;
begin
  if word.kind != DATA_WORD then
    return false;
  end;
  if word.data.kind != BODY_ENTRY then
    return false;
  end;
  return word.data.packet = rx_packet & word.data.frame = rx_packet_frame & word.data.index = index;
end;

procedure receive(word: word_t);
begin
  if rx_mode = RX_HUNT then
    if word.kind = NULL_WORD then
      return;
    end;
    assert word.kind = DATA_WORD "receiver finds no header where one is due";
    assert word.data.kind = HEADER_ENTRY "receiver finds no header where one is due";
    rx_mode := RX_PACKET;
    rx_index := 1;
    rx_packet := word.data.packet;
    rx_packet_frame := word.data.frame;
    rx_fresh := word.data.fresh;
    rx_intact := true;
    return;
  end;

  -- the length field sits in word 1, and a zero length puts the CRC in the same word
  if rx_index = 1 then
    if word.kind != DATA_WORD then
      rx_drop();
      return;
    end;
    assert is_body(word, 1) "receiver reads the length field from a word of another packet";
    rx_index := 2;
    return;
  end;

  rx_intact := rx_intact & is_body(word, rx_index);
  if rx_index = PACKET_WORDS - 1 then
    if word.crc = GOOD_CRC then
      rx_accept();
    else
      rx_drop();
    end;
  else
    rx_index := rx_index + 1;
  end;
end;

-- lane side sending one word

procedure lane_idle();
begin
  lane_mode := LANE_IDLE;
  undefine lane_index;
  undefine lane_packet;
  undefine lane_frame;
end;

procedure send(kind: word_kind_t; data: entry_t; crc: crc_t);
var word: word_t;
begin
  word.kind := kind;
  if kind = DATA_WORD then
    word.data := data;
  end;
  word.crc := crc;
  receive(word);
end;

procedure send_filler();
var none: entry_t;
begin
  undefine none;
  if lane_index = PACKET_WORDS - 1 | (lane_index = 1 & !FAULT_CLOSE_TO_FULL_LENGTH) then
    send(FILLER_WORD, none, BAD_CRC);
    lane_idle();
  else
    send(FILLER_WORD, none, NO_CRC);
    lane_index := lane_index + 1;
    lane_mode := LANE_CLOSE;
  end;
end;

procedure lane_send();
var entry: entry_t;
var none: entry_t;
begin
  undefine none;
  if lane_mode = LANE_NULLS then
    send(NULL_WORD, none, NO_CRC);
    if null_count = 1 then
      lane_idle();
      undefine null_count;
    else
      null_count := null_count - 1;
    end;
  elsif lane_mode = LANE_CLOSE then
    send_filler();
  elsif lane_mode = LANE_IDLE | lane_mode = LANE_PACKET then
    if core_reset_lane | !lane_has_word() then
      return;
    end;
    entry := fifo[slot(read_pointer)];
    assert !isundefined(entry.kind) "lane side reads a FIFO entry that holds no word";
    undefine fifo[slot(read_pointer)];
    read_pointer := next_pointer(read_pointer);
    if lane_mode = LANE_IDLE then
      assert entry.kind = HEADER_ENTRY "lane side expects a header and reads another entry";
      lane_mode := LANE_PACKET;
      lane_index := 1;
      lane_packet := entry.packet;
      lane_frame := entry.frame;
      send(DATA_WORD, entry, NO_CRC);
    elsif entry.kind = ABORT_ENTRY then
      send_filler();
    else
      assert entry.kind = BODY_ENTRY "lane side reads a header inside a packet";
      assert entry.packet = lane_packet & entry.frame = lane_frame & entry.index = lane_index "lane side reads a word of another packet";
      if lane_index = PACKET_WORDS - 1 then
        send(DATA_WORD, entry, GOOD_CRC);
        lane_idle();
      else
        send(DATA_WORD, entry, NO_CRC);
        lane_index := lane_index + 1;
      end;
    end;
  end;
end;

-- core side packet sequence

procedure core_next_packet();
begin
  if core_packet = PACKETS - 1 then
    core_mode := CORE_IDLE;
    undefine core_packet;
  else
    core_packet := core_packet + 1;
    core_mode := CORE_READY;
  end;
  undefine core_word;
end;

procedure core_new_frame();
begin
  core_frame := (core_frame + 1) % 8;
  core_packet := 0;
  core_mode := CORE_READY;
  undefine core_word;
end;

startstate "both sides idle after power-on"
begin
  core_reset := false;
  core_mode := CORE_IDLE;
  undefine core_packet;
  core_frame := 0;
  undefine core_word;
  write_pointer := 0;
  read_pointer_core := 0;
  read_jump := false;
  flush_core := false;
  blind_writes := 0;
  clear_fifo();

  lane_reset := false;
  core_reset_lane := false;
  flushing := false;
  lane_mode := LANE_IDLE;
  undefine lane_index;
  undefine lane_packet;
  undefine lane_frame;
  undefine null_count;
  read_pointer := 0;
  write_pointer_lane := 0;
  write_jump := false;

  rx_mode := RX_HUNT;
  undefine rx_index;
  undefine rx_packet;
  undefine rx_packet_frame;
  undefine rx_intact;
  undefine rx_fresh;
  rx_frame := 0;
  rx_expected := PACKETS;
  gap_allowed := false;
  progress := false;

  events_left := EVENTS;
  undefine core_reset_settle;
  undefine lane_reset_settle;
end;

-- core clock

rule "core cycle in reset"
  core_reset & ((flush_core & (write_pointer != 0 | !fifo_clear() | flush_news()))
               | (FAULT_NO_FLUSH_HANDSHAKE & (write_pointer != 0 | !fifo_clear())))
==>
begin
  progress := false;
  reset_write_pointer();
  if flush_core then
    flush_seen();
  end;
end;

rule "core side sees the lane flush"
  !core_reset & flush_core & (write_pointer != 0 | core_mode = CORE_WRITE | core_mode = CORE_ABORT | !fifo_clear() | flush_news())
==>
begin
  progress := false;
  reset_write_pointer();
  flush_seen();
  if core_mode = CORE_WRITE then
    core_next_packet();
  elsif core_mode = CORE_ABORT & !FAULT_ABORT_AFTER_FLUSH then
    core_mode := CORE_READY;
  end;
end;

rule "core side starts a packet"
  !core_reset & !flush_core & core_mode = CORE_READY & core_may_write()
==>
var entry: entry_t;
begin
  progress := false;
  entry.kind := HEADER_ENTRY;
  entry.packet := core_packet;
  entry.frame := core_frame;
  entry.index := 0;
  entry.fresh := true;
  push(entry);
  core_mode := CORE_WRITE;
  core_word := 1;
end;

rule "core side writes a packet word"
  !core_reset & !flush_core & core_mode = CORE_WRITE & core_may_write()
==>
var entry: entry_t;
begin
  progress := false;
  entry.kind := BODY_ENTRY;
  entry.packet := core_packet;
  entry.frame := core_frame;
  entry.index := core_word;
  undefine entry.fresh;
  push(entry);
  if core_word = PACKET_WORDS - 1 then
    core_next_packet();
  else
    core_word := core_word + 1;
  end;
end;

rule "core side closes a dropped frame's packet"
  !core_reset & !flush_core & core_mode = CORE_ABORT & core_may_write()
==>
var entry: entry_t;
begin
  progress := false;
  undefine entry;
  entry.kind := ABORT_ENTRY;
  push(entry);
  core_mode := CORE_READY;
end;

rule "frame start"
  !core_reset & core_mode = CORE_IDLE
==>
begin
  progress := false;
  core_new_frame();
end;

rule "frame drop"
  !core_reset & core_mode != CORE_IDLE & events_left > 0
==>
begin
  progress := false;
  mark_event();
  if core_mode = CORE_WRITE then
    core_frame := (core_frame + 1) % 8;
    core_packet := 0;
    core_mode := CORE_ABORT;
    undefine core_word;
  elsif core_mode != CORE_ABORT then
    core_new_frame();
  else
    core_frame := (core_frame + 1) % 8;
    core_packet := 0;
  end;
end;

rule "core reset starts"
  !core_reset & events_left > 0
==>
begin
  progress := false;
  mark_event();
  core_reset := true;
  core_reset_settle := 0;
  core_mode := CORE_IDLE;
  undefine core_packet;
  undefine core_word;
end;

-- the minimum reset length covers every handshake that the reset starts
rule "core reset ends"
  core_reset & (core_reset_settle = 2 | (FAULT_NO_FLUSH_HANDSHAKE & core_reset_settle = 1))
  & write_pointer = 0 & write_pointer_lane = 0 & !write_jump
  & read_pointer = 0 & read_pointer_core = 0 & !read_jump
==>
begin
  progress := false;
  core_reset := false;
  undefine core_reset_settle;
end;

-- lane clock

ruleset send_now: boolean do
  rule "lane cycle"
    true
  ==>
  begin
    progress := false;
    flushing := lane_reset | (core_reset_lane & !FAULT_NO_FLUSH_HANDSHAKE);
    if core_reset & core_reset_lane then
      if core_reset_settle = 0 then
        core_reset_settle := 1;
      end;
    end;
    if lane_reset then
      if lane_reset_settle = 0 then
        lane_reset_settle := 1;
      end;
      lane_mode := LANE_RESET;
      undefine lane_index;
      undefine lane_packet;
      undefine lane_frame;
      undefine null_count;
      reset_read_pointer();
      return;
    end;
    if lane_mode = LANE_RESET then
      if FAULT_NO_NULL_WORDS then
        lane_idle();
      else
        lane_mode := LANE_NULLS;
        null_count := NULL_WORDS;
      end;
    end;
    if core_reset_lane then
      reset_read_pointer();
      if lane_mode = LANE_PACKET then
        lane_mode := LANE_CLOSE;
      end;
    end;
    if send_now then
      lane_send();
    end;
  end;
end;

rule "lane reset starts"
  !lane_reset & events_left > 0
==>
begin
  progress := false;
  mark_event();
  lane_reset := true;
  lane_reset_settle := 0;
end;

rule "lane reset ends"
  lane_reset & lane_reset_settle = 2
  & write_pointer = 0 & write_pointer_lane = 0 & !write_jump
  & read_pointer = 0 & read_pointer_core = 0 & !read_jump
==>
begin
  progress := false;
  lane_reset := false;
  undefine lane_reset_settle;
end;

-- synchronizers

rule "core reset reaches the lane side"
  core_reset_lane != core_reset
==>
begin
  progress := false;
  core_reset_lane := core_reset;
end;

rule "lane flush reaches the core side"
  flush_core != flushing
==>
begin
  progress := false;
  flush_core := flushing;
  blind_writes := 0;
end;

rule "write pointer reaches the lane side"
  write_pointer_lane != write_pointer | write_jump
==>
begin
  progress := false;
  write_pointer_lane := write_pointer;
  write_jump := false;
end;

-- a pointer that moved by more than one step can be sampled with any mix of bits
ruleset value: pointer_t do
  rule "write pointer sampled while it jumps"
    write_jump & write_pointer_lane != value
  ==>
  begin
    progress := false;
    write_pointer_lane := value;
  end;

  rule "read pointer sampled while it jumps"
    read_jump & read_pointer_core != value
  ==>
  begin
    progress := false;
    read_pointer_core := value;
  end;
end;

rule "read pointer reaches the core side"
  read_pointer_core != read_pointer | read_jump
==>
begin
  progress := false;
  read_pointer_core := read_pointer;
  read_jump := false;
end;

rule "no more resets or frame drops"
  events_left > 0
==>
begin
  progress := false;
  events_left := 0;
end;

-- properties

liveness "a fresh packet is accepted again"
  progress;
