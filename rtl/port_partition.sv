// Port partition

module port_partition
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // PCS receive
  input  logic [31:0] rx_data,
  input  logic [3:0] rx_ctrl,
  input  logic rx_valid,

  // steering queues to crossbar
  output logic [7:0] egress_request,
  input  logic [7:0] egress_allow,
  output logic egress_valid,
  output logic [33:0] egress_data,

  // admission requests and replies
  output logic admit_login_valid,
  output logic [23:0] admit_login_sid,
  output logic admit_lun_valid,
  output logic [7:0] admit_lun,
  input  logic admit_reply_valid,
  input  logic admit_reply_known,
  input  logic admit_reply_permit,
  input  logic [2:0] admit_reply_queue,

  // register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_done,
  output logic [31:0] reg_read_data,

  // march steps and fail flags
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [2:0] bist_fail
);

  // exchange lookup handshake
  logic sweep_active;
  logic [2:0] exception_queue;
  logic [2:0] open_queue;
  logic lookup_valid;
  logic lookup_opens;
  logic lookup_command;
  logic lookup_last_sequence;
  logic [23:0] lookup_s_id;
  logic [15:0] lookup_ox_id;
  logic [15:0] lookup_rx_id;
  logic [7:0] lookup_seq_id;
  logic [15:0] lookup_seq_cnt;
  logic result_valid;
  logic [3:0] result_reason;
  logic [2:0] result_queue;
  logic [7:0] result_gap;
  logic [7:0] result_index;
  logic update_queue_valid;
  logic [2:0] update_queue;
  logic update_withdraw;
  logic update_commit;
  logic update_close;
  logic table_read_valid;
  logic [1:0] table_read_select;
  logic [7:0] table_read_set;
  logic table_read_done;
  logic [63:0] table_read_data;

  // parser to lookup buffer
  logic word_valid;
  logic word_start;
  logic word_end;
  logic word_bad;
  logic word_runt;
  logic word_ninth;
  logic [31:0] word_data;

  // lookup buffer to steering queues
  logic [7:0] queue_write;
  logic [7:0] queue_abort;
  logic [33:0] queue_data;
  logic [7:0] queue_room;

  // status and counter events
  logic [4:0] occupancy;
  logic [4:0] occupancy_peak;
  logic frame_received;
  logic frame_dropped_sweep;
  logic crc_error;
  logic runt;
  logic frame_steered;
  logic frame_cut;
  logic frame_dropped_abort;
  logic frame_exception;
  logic frame_out_of_order;
  logic frame_late;

  // the chains are stitched after synthesis
  assign scan_out = '0;

  logic lun_discard;

  receive_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .rx_valid(rx_valid),
    .sweep_active(sweep_active),
    .bist_enable(bist_enable),
    .word_valid(word_valid),
    .word_start(word_start),
    .word_end(word_end),
    .word_bad(word_bad),
    .word_runt(word_runt),
    .word_ninth(word_ninth),
    .word_data(word_data),
    .lookup_valid(lookup_valid),
    .lookup_opens(lookup_opens),
    .lookup_command(lookup_command),
    .lookup_last_sequence(lookup_last_sequence),
    .lookup_s_id(lookup_s_id),
    .lookup_ox_id(lookup_ox_id),
    .lookup_rx_id(lookup_rx_id),
    .lookup_seq_id(lookup_seq_id),
    .lookup_seq_cnt(lookup_seq_cnt),
    .admit_login_valid(admit_login_valid),
    .admit_login_sid(admit_login_sid),
    .admit_lun_valid(admit_lun_valid),
    .admit_lun(admit_lun),
    .admit_lun_discard(lun_discard),
    .frame_received(frame_received),
    .frame_dropped_sweep(frame_dropped_sweep),
    .crc_error(crc_error),
    .runt(runt)
  );

  exchange_lookup u_exchange (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .open_queue(open_queue),
    .lookup_valid(lookup_valid),
    .lookup_opens(lookup_opens),
    .lookup_s_id(lookup_s_id),
    .lookup_ox_id(lookup_ox_id),
    .lookup_rx_id(lookup_rx_id),
    .lookup_seq_id(lookup_seq_id),
    .lookup_seq_cnt(lookup_seq_cnt),
    .result_valid(result_valid),
    .result_reason(result_reason),
    .result_queue(result_queue),
    .result_gap(result_gap),
    .result_index(result_index),
    .update_queue_valid(update_queue_valid),
    .update_queue(update_queue),
    .update_withdraw(update_withdraw),
    .update_commit(update_commit),
    .update_close(update_close),
    .table_read_valid(table_read_valid),
    .table_read_select(table_read_select),
    .table_read_set(table_read_set),
    .table_read_done(table_read_done),
    .table_read_data(table_read_data),
    .sweep_active(sweep_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  lookup_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_start(word_start),
    .word_end(word_end),
    .word_bad(word_bad),
    .word_runt(word_runt),
    .word_ninth(word_ninth),
    .word_data(word_data),
    .lookup_valid(lookup_valid),
    .lookup_command(lookup_command),
    .lookup_last_sequence(lookup_last_sequence),
    .result_valid(result_valid),
    .result_reason(result_reason),
    .result_queue(result_queue),
    .result_gap(result_gap),
    .result_index(result_index),
    .update_queue_valid(update_queue_valid),
    .update_queue(update_queue),
    .update_withdraw(update_withdraw),
    .update_commit(update_commit),
    .update_close(update_close),
    .lun_discard(lun_discard),
    .admit_reply_valid(admit_reply_valid),
    .admit_reply_known(admit_reply_known),
    .admit_reply_permit(admit_reply_permit),
    .admit_reply_queue(admit_reply_queue),
    .exception_queue(exception_queue),
    .queue_room(queue_room),
    .queue_write(queue_write),
    .queue_abort(queue_abort),
    .queue_data(queue_data),
    .occupancy(occupancy),
    .occupancy_peak(occupancy_peak),
    .frame_steered(frame_steered),
    .frame_cut(frame_cut),
    .frame_dropped_abort(frame_dropped_abort),
    .frame_exception(frame_exception),
    .frame_out_of_order(frame_out_of_order),
    .frame_late(frame_late)
  );

  steering_queues u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .queue_write(queue_write),
    .queue_abort(queue_abort),
    .queue_data(queue_data),
    .queue_room(queue_room),
    .egress_allow(egress_allow),
    .egress_request(egress_request),
    .egress_valid(egress_valid),
    .egress_data(egress_data)
  );

  partition_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .exception_queue(exception_queue),
    .open_queue(open_queue),
    .sweep_active(sweep_active),
    .occupancy(occupancy),
    .occupancy_peak(occupancy_peak),
    .count_events({frame_late, frame_out_of_order, frame_exception, runt, crc_error,
                   frame_dropped_sweep, frame_dropped_abort, frame_cut, frame_steered, frame_received}),
    .table_read_valid(table_read_valid),
    .table_read_select(table_read_select),
    .table_read_set(table_read_set),
    .table_read_done(table_read_done),
    .table_read_data(table_read_data)
  );

endmodule
