module dsc_lane_control
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] tx_rdy,
  input  logic core_reset_lane,
  input  logic read_valid,
  input  logic [32:0] read_data,
  output logic read_ready,
  output logic [3:0][7:0] lane_data,
  output logic lane_valid
);

  typedef enum logic [1:0] {
    SEND_NULLS,
    WAIT_HEADER,
    IN_PACKET,
    CLOSING
  } mode_t;

  mode_t mode;
  logic [3:0] ready_sample;
  logic [7:0] null_count;
  logic [7:0] word_index;
  logic [7:0] last_index;
  logic [15:0] crc;

  logic all_ready;
  logic in_packet;
  logic take;
  logic abort_taken;
  logic close_mode;
  logic closing;
  logic close_final;
  logic data_final;
  logic zero_word;
  logic send;
  logic [31:0] data_word;
  logic [15:0] crc_start;
  logic [15:0] crc_half;
  logic [15:0] crc_word;
  logic [15:0] crc_sent;
  logic [31:0] word_out;
  logic [7:0] length_words;

  // tx_rdy sampled here and used at the next edge, so tx_v falls two edges after any tx_rdy
  always_ff @(posedge clk) begin
    ready_sample <= tx_rdy;
  end

  assign all_ready = &ready_sample;

  // word selection
  assign in_packet = mode == IN_PACKET;
  assign take = all_ready & read_valid & (mode == WAIT_HEADER | in_packet);
  assign read_ready = take;
  assign abort_taken = take & in_packet & read_data[32];
  assign close_mode = mode == CLOSING | (in_packet & core_reset_lane);
  assign closing = all_ready & close_mode | abort_taken;

  // a packet closed before its length field goes out becomes an empty packet, with the CRC in word 1
  assign close_final = closing & (word_index == 8'd1 | word_index == last_index);
  assign data_final = take & in_packet & ~read_data[32] & word_index == last_index;

  assign zero_word = closing | mode == SEND_NULLS;
  assign data_word = zero_word ? 32'd0 : read_data[31:0];
  assign send = take & ~abort_taken | closing | all_ready & mode == SEND_NULLS;

  // CRC over the bytes as sent
  assign crc_start = mode == WAIT_HEADER ? 16'hFFFF : crc;

  dsc_crc16 u_crc_low (
    .crc_in(crc_start),
    .data(data_word[15:0]),
    .crc_out(crc_half)
  );

  dsc_crc16 u_crc_high (
    .crc_in(crc_half),
    .data(data_word[31:16]),
    .crc_out(crc_word)
  );

  assign crc_sent = closing ? ~crc_half : crc_half;
  assign word_out = close_final | data_final ? {crc_sent[7:0], crc_sent[15:8], data_word[15:0]} : data_word;

  // chunk length in words, from bytes 4 and 5 of the packet
  assign length_words = {read_data[1:0], read_data[15:10]};

  // lane words
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_data <= '0;
    end else begin
      lane_valid <= send;
      if (send) begin
        lane_data <= word_out;
      end
    end
  end

  // packet framing
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= SEND_NULLS;
      null_count <= 8'(LONGEST_PACKET_WORDS);
      word_index <= '0;
      last_index <= '0;
      crc <= '0;
    end else begin
      case (mode)
        SEND_NULLS: begin
          if (all_ready) begin
            null_count <= null_count - 8'd1;
            if (null_count == 8'd1) begin
              mode <= WAIT_HEADER;
            end
          end
        end
        WAIT_HEADER: begin
          if (take) begin
            mode <= IN_PACKET;
            word_index <= 8'd1;
            crc <= crc_word;
          end
        end
        default: begin
          if (closing) begin
            if (close_final) begin
              mode <= WAIT_HEADER;
            end else begin
              mode <= CLOSING;
              word_index <= word_index + 8'd1;
              crc <= crc_word;
            end
          end else if (close_mode) begin
            mode <= CLOSING;
          end else if (take) begin
            if (data_final) begin
              mode <= WAIT_HEADER;
            end else begin
              word_index <= word_index + 8'd1;
              crc <= crc_word;
            end
            if (word_index == 8'd1) begin
              last_index <= length_words + 8'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
