// Receive parser

module receive_parser
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // PCS receive, straight from the pins
  input  logic [31:0] rx_data,
  input  logic [3:0] rx_ctrl,
  input  logic rx_valid,

  // tables unavailable
  input  logic sweep_active,
  input  logic bist_enable,

  // frame words to the lookup buffer
  output logic word_valid,
  output logic word_start,
  output logic word_end,
  output logic word_bad,
  output logic word_runt,
  output logic word_ninth,
  output logic [31:0] word_data,

  // exchange lookup request
  output logic lookup_valid,
  output logic lookup_opens,
  output logic lookup_command,
  output logic [23:0] lookup_s_id,
  output logic [15:0] lookup_ox_id,
  output logic [15:0] lookup_rx_id,
  output logic [7:0] lookup_seq_id,
  output logic [15:0] lookup_seq_cnt,
  output logic lookup_last_sequence,

  // admission requests
  output logic admit_login_valid,
  output logic [23:0] admit_login_sid,
  output logic admit_lun_valid,
  output logic [7:0] admit_lun,
  output logic admit_lun_discard,

  // counter events
  output logic frame_received,
  output logic frame_dropped_sweep,
  output logic crc_error,
  output logic runt
);

  // Register the sweep beside the word, so that a frame is dropped when its SOF is at the pins
  // during the sweep or a BIST run.
  logic rx_valid_q;
  logic rx_control_q;
  logic [31:0] rx_data_q;
  logic sweep_q;
  logic bist_ending;

  // The sweep starts the second cycle after BIST ends, so the drop also covers the cycle between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_control_q <= 1'b0;
      rx_data_q <= '0;
      sweep_q <= 1'b0;
      bist_ending <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_control_q <= rx_ctrl[3];
      rx_data_q <= rx_data;
      bist_ending <= bist_enable;
      sweep_q <= sweep_active | bist_enable | bist_ending;
    end
  end

  // classify the word
  logic ordered_set;
  logic repeated;
  logic sof_code;
  logic eof_second;
  logic eof_code;
  logic is_sof;
  logic is_eof;
  logic is_data;
  logic opening_sof;

  assign ordered_set = rx_control_q && (rx_data_q[31:24] == K28_5);
  assign repeated = (rx_data_q[15:8] == rx_data_q[7:0]);
  assign sof_code = rx_data_q[15:8] inside {SOF_I1, SOF_I2, SOF_I3, SOF_N1, SOF_N2, SOF_N3, SOF_C1, SOF_F};
  assign eof_second = rx_data_q[23:16] inside {8'h95, 8'hB5, 8'h8A, 8'hAA};
  assign eof_code = rx_data_q[15:8] inside {EOF_N, EOF_T, EOF_A};
  assign is_sof = ordered_set && (rx_data_q[23:16] == SOF_SECOND) && repeated && sof_code;
  assign is_eof = ordered_set && eof_second && repeated && eof_code;
  assign is_data = !rx_control_q;
  assign opening_sof = rx_data_q[15:8] inside {SOF_I1, SOF_I2, SOF_I3};

  // frame state
  logic in_frame;
  logic dropped;
  logic [3:0] position;
  logic opens_sof;
  logic command_control;
  logic opens;
  logic command;

  logic frame_begins;
  logic frame_word;
  logic frame_ends;
  logic crc_good;

  assign frame_begins = rx_valid_q && !in_frame && is_sof;
  assign frame_word = rx_valid_q && in_frame && is_data;
  assign frame_ends = rx_valid_q && in_frame && !is_data;

  crc_checker u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .restart(frame_begins),
    .enable(frame_word),
    .data(rx_data_q),
    .good(crc_good)
  );

  // A terminator at position 7 or less ends a runt.
  logic ends_runt;
  logic ends_bad;

  assign ends_runt = (position <= 4'd7);
  assign ends_bad = !is_eof || !crc_good;

  // A lookup that would meet BIST or the sweep is refused, and its frame is dropped whole. The sweep
  // register covers every cycle but the first of BIST, which only the pin shows.
  logic lookup_request;
  logic refused;

  assign lookup_valid = lookup_request && !bist_enable && !sweep_q;
  assign refused = lookup_request && (bist_enable || sweep_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      position <= '0;
      opens_sof <= 1'b0;
      command_control <= 1'b0;
      opens <= 1'b0;
      command <= 1'b0;
    end else if (frame_begins) begin
      in_frame <= 1'b1;
      position <= 4'd1;
      opens_sof <= opening_sof;
      command_control <= 1'b0;
      opens <= 1'b0;
      command <= 1'b0;
    end else if (frame_word) begin
      if (position != 4'd15) begin
        position <= position + 4'd1;
      end
      if (position == 4'd1) begin
        command_control <= (rx_data_q[31:24] == R_CTL_UNSOLICITED_COMMAND);
      end
      if (position == 4'd3) begin
        opens <= opens_sof && rx_data_q[F_CTL_FIRST_SEQUENCE];
        command <= opens_sof && rx_data_q[F_CTL_FIRST_SEQUENCE] && command_control
                   && (rx_data_q[31:24] == TYPE_FCP);
      end
    end else if (frame_ends) begin
      in_frame <= 1'b0;
    end
  end

  // drop from the SOF in the sweep or BIST, or from a refused lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (frame_begins) begin
      dropped <= sweep_q;
    end else if (refused) begin
      dropped <= 1'b1;
    end
  end

  // capture the header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_s_id <= '0;
      lookup_seq_id <= '0;
      lookup_seq_cnt <= '0;
      lookup_last_sequence <= 1'b0;
      lookup_ox_id <= '0;
      lookup_rx_id <= '0;
    end else if (frame_word) begin
      if (position == 4'd2) begin
        lookup_s_id <= rx_data_q[23:0];
      end
      if (position == 4'd3) begin
        lookup_last_sequence <= rx_data_q[F_CTL_LAST_SEQUENCE];
      end
      if (position == 4'd4) begin
        lookup_seq_id <= rx_data_q[31:24];
        lookup_seq_cnt <= rx_data_q[15:0];
      end
      if (position == 4'd5) begin
        lookup_ox_id <= rx_data_q[31:16];
        lookup_rx_id <= rx_data_q[15:0];
      end
    end
  end

  assign admit_login_sid = lookup_s_id;

  // issue the lookup and admission requests
  logic command_now;

  assign command_now = opens_sof && rx_data_q[F_CTL_FIRST_SEQUENCE] && command_control
                       && (rx_data_q[31:24] == TYPE_FCP);

  // The LUN request goes out with the word after word 7, which the pins show a cycle ahead. A data
  // word makes word 7 the LUN word, and a terminator leaves the command without one.
  logic lun_word;
  logic lun_waiting;
  logic lun_due;
  logic [7:0] lun_value;
  logic [7:0] lun_held;

  assign lun_word = frame_word && (position == 4'd7);
  assign lun_due = lun_word || lun_waiting;
  assign lun_value = lun_waiting ? lun_held : {(rx_data_q[31:23] != 9'd0), rx_data_q[22:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lun_waiting <= 1'b0;
      lun_held <= '0;
    end else begin
      lun_waiting <= !dropped && command && lun_due && !rx_valid;
      if (lun_word) begin
        lun_held <= lun_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_request <= 1'b0;
      lookup_opens <= 1'b0;
      lookup_command <= 1'b0;
      admit_login_valid <= 1'b0;
      admit_lun_valid <= 1'b0;
      admit_lun <= '0;
      admit_lun_discard <= 1'b0;
    end else begin
      lookup_request <= frame_word && !dropped && (position == 4'd5);
      if (frame_word && (position == 4'd5)) begin
        lookup_opens <= opens;
        lookup_command <= command;
      end
      admit_login_valid <= frame_word && !dropped && (position == 4'd3) && command_now;

      // A command that is dropped after its login request still sends its LUN request, so that requests
      // stay in pairs, and the reply to it is thrown away.
      admit_lun_valid <= !dropped && command
                         && ((lun_due && rx_valid) || (frame_ends && (position <= 4'd7)) || refused);
      admit_lun_discard <= !dropped && command && ((frame_ends && (position <= 4'd7)) || refused);
      if (lun_due && rx_valid) begin
        admit_lun <= rx_ctrl[3] ? 8'h80 : lun_value;
      end else if (frame_ends || refused) begin
        admit_lun <= 8'h80;
      end
    end
  end

  // pass the words on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
      word_end <= 1'b0;
      word_bad <= 1'b0;
      word_runt <= 1'b0;
      word_ninth <= 1'b0;
      word_data <= '0;
    end else begin
      // A refused frame ends at once as a runt does, which takes its words out of the lookup buffer.
      word_valid <= (frame_begins && !sweep_q) || ((frame_word || frame_ends) && !dropped) || refused;
      word_start <= frame_begins;
      word_end <= frame_ends || refused;
      word_bad <= frame_ends && ends_bad;
      word_runt <= (frame_ends && ends_runt) || refused;
      word_ninth <= (frame_word || frame_ends) && (position == 4'd8);
      word_data <= (frame_ends && ends_bad) ? EOF_INVALID_WORD : rx_data_q;
    end
  end

  // count frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_received <= 1'b0;
      frame_dropped_sweep <= 1'b0;
      crc_error <= 1'b0;
      runt <= 1'b0;
    end else begin
      frame_received <= frame_begins;
      frame_dropped_sweep <= (frame_begins && sweep_q) || refused;
      crc_error <= frame_ends && !dropped && !ends_runt && ends_bad;
      runt <= frame_ends && !dropped && !refused && ends_runt;
    end
  end

endmodule
