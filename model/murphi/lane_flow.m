-- lane side of the link, one rule per lane_clk edge: tx_rdy registers, lane control, launch flops

const
  LANES: 4;
  SHORT_PACKET: 3;
  LONG_PACKET: 4;
  NULL_WORDS: 4;

  -- fault switches, all false in the design
  FAULT_READY_THREE_EDGES: false;
  FAULT_BUBBLE_AFTER_PACKET: false;
  FAULT_CLOSE_IGNORES_READY: false;

type
  lane_t: 0..LANES-1;
  index_t: 0..LONG_PACKET-1;
  length_t: SHORT_PACKET..LONG_PACKET;
  null_count_t: 1..NULL_WORDS;

  source_t: enum { SOURCE_HEADER, SOURCE_BODY, SOURCE_ABORT };
  mode_t: enum { LANE_RESET, LANE_NULLS, LANE_IDLE, LANE_PACKET, LANE_CLOSE };
  word_kind_t: enum { NULL_WORD, HEADER_WORD, LENGTH_WORD, BODY_WORD, FILLER_WORD };
  crc_t: enum { NO_CRC, GOOD_CRC, BAD_CRC };
  word_t: record
    kind: word_kind_t;
    length: length_t;
    crc: crc_t;
  end;
  rx_mode_t: enum { RX_HUNT, RX_PACKET };

var
  -- link FIFO output as the lane side sees it
  fifo_word: boolean;
  fifo_abort: boolean;
  source_index: index_t;
  source_length: length_t;
  core_reset_lane: boolean;
  lane_reset: boolean;

  -- lane control
  ready: array [lane_t] of boolean;
  ready_late: array [lane_t] of boolean;
  mode: mode_t;
  word_index: index_t;
  packet_length: length_t;
  null_count: null_count_t;
  lane_valid: boolean;
  lane_word: word_t;
  bubble_pending: boolean;

  -- launch flops, one tx_v per lane
  tx_v: array [lane_t] of boolean;
  tx_word: word_t;

  -- PHY and receiver
  phy_ready_1: boolean;
  phy_ready_2: boolean;
  owed_word: boolean;
  rx_mode: rx_mode_t;
  rx_index: index_t;
  rx_length: length_t;
  rx_length_known: boolean;

function all_ready(): boolean;
begin
  for n: lane_t do
    if FAULT_READY_THREE_EDGES then
      if !ready_late[n] then
        return false;
      end;
    else
      if !ready[n] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure receive(word: word_t);
begin
  if rx_mode = RX_HUNT then
    if word.kind = NULL_WORD then
      return;
    end;
    assert word.kind = HEADER_WORD "receiver finds no header where one is due";
    rx_mode := RX_PACKET;
    rx_index := 1;
    rx_length_known := false;
    undefine rx_length;
    return;
  end;
  if rx_index = 1 then
    if word.kind = LENGTH_WORD then
      rx_length := word.length;
      rx_length_known := true;
      rx_index := 2;
      assert word.crc = NO_CRC "CRC where the length field is due";
      return;
    end;
    -- zero length field: the CRC sits in this word
    assert word.kind = FILLER_WORD | word.kind = NULL_WORD "receiver reads a length from a word that is not word 1";
    assert word.crc != GOOD_CRC "an empty packet passes its CRC";
    rx_mode := RX_HUNT;
    undefine rx_index;
    undefine rx_length_known;
    return;
  end;
  assert word.kind != HEADER_WORD "header inside a packet";
  if rx_index = rx_length - 1 then
    rx_mode := RX_HUNT;
    undefine rx_index;
    undefine rx_length;
    undefine rx_length_known;
  else
    assert word.crc = NO_CRC "CRC before the end of the packet";
    rx_index := rx_index + 1;
  end;
end;

procedure next_source_word();
begin
  if fifo_abort then
    source_index := 0;
    undefine source_length;
  elsif source_index = 0 then
    source_index := 1;
  elsif source_index = source_length - 1 then
    source_index := 0;
    undefine source_length;
  else
    source_index := source_index + 1;
  end;
end;

procedure close_word(var word: word_t);
begin
  word.kind := FILLER_WORD;
  if word_index = 1 then
    word.crc := BAD_CRC;
    mode := LANE_IDLE;
    undefine word_index;
    undefine packet_length;
  elsif word_index = packet_length - 1 then
    word.crc := BAD_CRC;
    mode := LANE_IDLE;
    undefine word_index;
    undefine packet_length;
  else
    word.crc := NO_CRC;
    word_index := word_index + 1;
    mode := LANE_CLOSE;
  end;
end;

startstate "lane side idle"
begin
  fifo_word := false;
  undefine fifo_abort;
  source_index := 0;
  undefine source_length;
  core_reset_lane := false;
  lane_reset := false;
  for n: lane_t do
    ready[n] := true;
    ready_late[n] := true;
    tx_v[n] := false;
  end;
  mode := LANE_IDLE;
  undefine word_index;
  undefine packet_length;
  undefine null_count;
  lane_valid := false;
  undefine lane_word;
  undefine tx_word;
  bubble_pending := false;
  phy_ready_1 := true;
  phy_ready_2 := true;
  owed_word := false;
  rx_mode := RX_HUNT;
  undefine rx_index;
  undefine rx_length;
  undefine rx_length_known;
end;

-- one lane_clk edge; the environment picks tx_rdy, the FIFO state, the core reset as seen here and the lane reset
ruleset rdy0: boolean; rdy1: boolean; rdy2: boolean; rdy3: boolean;
        arrive: boolean; abort: boolean; length: length_t;
        core_reset_next: boolean; lane_reset_next: boolean do
  rule "lane clock edge"
    true
  ==>
  var word: word_t;
  var send: boolean;
  var pop: boolean;
  var rdy: array [lane_t] of boolean;
  var allowed: boolean;
  begin
    rdy[0] := rdy0;
    rdy[1] := rdy1;
    rdy[2] := rdy2;
    rdy[3] := rdy3;

    -- launch flops and the PHY check
    for n: lane_t do
      tx_v[n] := lane_valid;
    end;
    if lane_valid then
      tx_word := lane_word;
    else
      undefine tx_word;
    end;
    assert phy_ready_2 | !tx_v[0] "word launched although a tx_rdy was low two edges before";
    if tx_v[0] then
      receive(tx_word);
    end;

    -- lane control
    allowed := all_ready();
    send := false;
    pop := false;
    undefine word;
    if lane_reset then
      mode := LANE_RESET;
      undefine word_index;
      undefine packet_length;
      undefine null_count;
    elsif mode = LANE_RESET then
      mode := LANE_NULLS;
      null_count := NULL_WORDS;
    else
      if core_reset_lane & mode = LANE_PACKET then
        mode := LANE_CLOSE;
      end;
      if mode = LANE_NULLS & allowed then
        send := true;
        word.kind := NULL_WORD;
        word.crc := NO_CRC;
        if null_count = 1 then
          mode := LANE_IDLE;
          undefine null_count;
        else
          null_count := null_count - 1;
        end;
      elsif mode = LANE_CLOSE & (allowed | FAULT_CLOSE_IGNORES_READY) then
        send := true;
        close_word(word);
      elsif (mode = LANE_IDLE | mode = LANE_PACKET) & allowed & fifo_word & !core_reset_lane & !bubble_pending then
        send := true;
        pop := true;
        if mode = LANE_IDLE then
          assert source_index = 0 "lane side expects a header and reads another entry";
          word.kind := HEADER_WORD;
          word.crc := NO_CRC;
          mode := LANE_PACKET;
          word_index := 1;
        elsif fifo_abort then
          close_word(word);
        elsif word_index = 1 then
          word.kind := LENGTH_WORD;
          word.length := source_length;
          word.crc := NO_CRC;
          packet_length := source_length;
          word_index := 2;
        else
          word.kind := BODY_WORD;
          if word_index = packet_length - 1 then
            word.crc := GOOD_CRC;
            mode := LANE_IDLE;
            undefine word_index;
            undefine packet_length;
            bubble_pending := FAULT_BUBBLE_AFTER_PACKET;
          else
            word.crc := NO_CRC;
            word_index := word_index + 1;
          end;
        end;
      else
        bubble_pending := false;
      end;
    end;

    -- no bubble while a word waits and every lane was ready
    assert send | !owed_word "lane side idles while a word waits and every lane is ready";

    lane_valid := send;
    if send then
      lane_word := word;
    else
      undefine lane_word;
    end;

    -- the FIFO output for the next edge; words stay put until they are read
    if pop then
      next_source_word();
      fifo_word := false;
      undefine fifo_abort;
    end;
    if core_reset_lane | lane_reset | core_reset_next | lane_reset_next then
      fifo_word := false;
      undefine fifo_abort;
      source_index := 0;
      undefine source_length;
    elsif !fifo_word & arrive then
      fifo_word := true;
      fifo_abort := abort & source_index != 0;
      if source_index = 0 then
        source_length := length;
      end;
    end;

    -- what the control owes at the next edge
    owed_word := !lane_reset_next & rdy0 & rdy1 & rdy2 & rdy3
                 & (mode = LANE_NULLS | mode = LANE_CLOSE | (mode = LANE_PACKET & core_reset_next)
                    | ((mode = LANE_IDLE | mode = LANE_PACKET) & fifo_word & !core_reset_next));
    if lane_reset then
      owed_word := false;
    end;

    -- tx_rdy registers
    for n: lane_t do
      ready_late[n] := ready[n];
      ready[n] := rdy[n];
    end;
    phy_ready_2 := phy_ready_1;
    phy_ready_1 := rdy0 & rdy1 & rdy2 & rdy3;

    core_reset_lane := core_reset_next;
    lane_reset := lane_reset_next;
  end;
end;

invariant "the four lanes launch together"
  forall n: lane_t do tx_v[n] = tx_v[0] end;

liveness "packets keep flowing"
  tx_v[0];
