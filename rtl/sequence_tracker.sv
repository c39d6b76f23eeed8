// Sequence tracking rules

module sequence_tracker
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // merged set and the frame's fields
  input  logic check,
  input  exchange_entry_t way0,
  input  exchange_entry_t way1,
  input  logic [31:0] bitmap,
  input  logic [17:0] tag,
  input  logic opens,
  input  logic [15:0] rx_id,
  input  logic [7:0] seq_id,
  input  logic [15:0] seq_cnt,
  input  logic [2:0] open_queue,

  // decision, one cycle after the check
  output logic decide,
  output logic [3:0] reason,
  output logic [2:0] queue,
  output logic [7:0] gap,
  output logic update_write,
  output logic update_way,
  output exchange_entry_t update_entry,
  output logic [31:0] update_bitmap,
  output logic update_bitmap_write
);

  logic hit0;
  logic hit1;
  logic accept0;
  logic accept1;
  logic same0;
  logic same1;
  logic [15:0] distance0;
  logic [15:0] distance1;
  logic [7:0] gap0;
  logic [7:0] gap1;
  logic victim_way;
  logic [5:0] run;
  logic [31:0] rest;
  logic check_clk;

  logic hit_q;
  logic hit_way_q;
  logic victim_way_q;
  logic victim_owner_q;
  logic accept_q;
  logic same_q;
  logic owner_q;
  logic other_owner_q;
  logic [15:0] entry_rx_id_q;
  logic [15:0] expected_q;
  logic [2:0] entry_queue_q;
  logic [1:0] in_order_q;
  logic [1:0] late_q;
  logic [1:0] near_q;
  logic [7:0] gap0_q;
  logic [7:0] gap1_q;
  logic [5:0] run_q;
  logic [31:0] bitmap_q;
  logic [31:0] rest_q;

  logic in_order;
  logic late;
  logic near;
  logic [7:0] gap_hit;
  logic restart;
  logic tracked;
  logic step;
  logic step_owned;
  logic take;
  logic skip;
  logic [31:0] gap_bit;
  logic [15:0] count_plain;
  logic [15:0] count_run;
  reason_t decision;

  // compare tags
  assign hit0 = way0.valid && way0.tag == tag;
  assign hit1 = way1.valid && way1.tag == tag;

  // Check RX_ID and sequence in both ways. The distances stay per way up to the register,
  // so that the tag compare does not feed the subtractors.
  assign accept0 = way0.rx_id == RX_ID_UNASSIGNED || way0.rx_id == rx_id;
  assign accept1 = way1.rx_id == RX_ID_UNASSIGNED || way1.rx_id == rx_id;
  assign same0 = way0.seq_id == seq_id;
  assign same1 = way1.seq_id == seq_id;
  assign distance0 = seq_cnt - way0.seq_cnt;
  assign distance1 = seq_cnt - way1.seq_cnt;
  assign gap0 = distance0[15:8] != 8'd0 ? 8'd255 : distance0[7:0];
  assign gap1 = distance1[15:8] != 8'd0 ? 8'd255 : distance1[7:0];

  // pick an invalid way, else the older one
  assign victim_way = way0.valid && (!way1.valid || (way0.lru && !way1.lru));

  // count the frames already in after the expected one
  always_comb begin
    run = 6'd32;
    for (int position = 31; position >= 0; position--) begin
      if (!bitmap[position]) begin
        run = 6'(position);
      end
    end
  end

  assign rest = (bitmap >> run) >> 1;

  // register the check
  clock_gate u_check_gate (
    .clk(clk),
    .enable(check),
    .test_enable(test_mode),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      hit_way_q <= 1'b0;
      victim_way_q <= 1'b0;
      victim_owner_q <= 1'b0;
      accept_q <= 1'b0;
      same_q <= 1'b0;
      owner_q <= 1'b0;
      other_owner_q <= 1'b0;
      entry_rx_id_q <= '0;
      expected_q <= '0;
      entry_queue_q <= '0;
      in_order_q <= '0;
      late_q <= '0;
      near_q <= '0;
      gap0_q <= '0;
      gap1_q <= '0;
      run_q <= '0;
      bitmap_q <= '0;
      rest_q <= '0;
    end else begin
      hit_q <= hit0 || hit1;
      hit_way_q <= !hit0;
      victim_way_q <= victim_way;
      victim_owner_q <= victim_way ? way1.owner : way0.owner;
      accept_q <= hit0 ? accept0 : accept1;
      same_q <= hit0 ? same0 : same1;
      owner_q <= hit0 ? way0.owner : way1.owner;
      other_owner_q <= hit0 ? way1.owner : way0.owner;
      entry_rx_id_q <= hit0 ? way0.rx_id : way1.rx_id;
      expected_q <= hit0 ? way0.seq_cnt : way1.seq_cnt;
      entry_queue_q <= hit0 ? way0.queue : way1.queue;
      in_order_q <= {seq_cnt == way1.seq_cnt, seq_cnt == way0.seq_cnt};
      late_q <= {distance1[15], distance0[15]};
      near_q <= {distance1 <= 16'd32, distance0 <= 16'd32};
      gap0_q <= gap0;
      gap1_q <= gap1;
      run_q <= run;
      bitmap_q <= bitmap;
      rest_q <= rest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= check;
    end
  end

  // select the hit way's distance
  assign in_order = in_order_q[hit_way_q];
  assign late = late_q[hit_way_q];
  assign near = near_q[hit_way_q];
  assign gap_hit = hit_way_q ? gap1_q : gap0_q;

  // Take a free or owned bitmap only for a gap of 32 or less. A wider gap is reason 3 and
  // leaves the owner bits alone, even when the bitmap is free.
  assign tracked = near && (owner_q || !other_owner_q);
  assign gap_bit = 32'd1 << (gap_hit[4:0] - 5'd1);

  // decide the reason
  always_comb begin
    decision = REASON_IN_ORDER;
    update_way = hit_way_q;
    update_write = 1'b1;
    if (opens) begin
      if (hit_q) begin
        decision = REASON_NEW_EXCHANGE;
      end else if (victim_owner_q) begin
        decision = REASON_TABLE_FULL;
        update_write = 1'b0;
      end else begin
        decision = REASON_NEW_EXCHANGE;
        update_way = victim_way_q;
      end
    end else if (!hit_q) begin
      decision = REASON_UNKNOWN_EXCHANGE;
      update_write = 1'b0;
    end else if (!accept_q) begin
      decision = REASON_ALIAS;
      update_write = 1'b0;
    end else if (!same_q || in_order) begin
      decision = REASON_IN_ORDER;
    end else if (late) begin
      decision = REASON_LATE;
    end else if (tracked) begin
      decision = REASON_GAP_TRACKED;
    end else begin
      decision = REASON_GAP_NOT_TRACKED;
    end
  end

  assign reason = decision;

  // classify the update
  assign restart = opens || !same_q;
  assign step = !restart && in_order;
  assign step_owned = step && owner_q;
  assign take = decision == REASON_GAP_TRACKED;

  // An untracked gap moves the expected count past the frame, so the frames it overtook read as
  // late instead of leaving the sequence out of step for good.
  assign skip = decision == REASON_GAP_NOT_TRACKED;

  // add the run in parallel with the decision
  assign count_plain = seq_cnt + 16'd1;
  assign count_run = seq_cnt + 16'd1 + 16'(run_q);

  // build the new entry
  always_comb begin
    update_entry.valid = 1'b1;
    update_entry.tag = tag;
    update_entry.lru = 1'b1;
    update_entry.seq_id = seq_id;
    update_entry.queue = opens ? open_queue : entry_queue_q;
    if (restart || skip) begin
      update_entry.owner = 1'b0;
    end else if (step) begin
      update_entry.owner = owner_q && rest_q != 32'd0;
    end else begin
      update_entry.owner = owner_q || take;
    end
    // A late frame changes only recency, so it does not teach its RX_ID either.
    if (!restart && late) begin
      update_entry.rx_id = entry_rx_id_q;
    end else begin
      update_entry.rx_id = rx_id;
    end
    if (step_owned) begin
      update_entry.seq_cnt = count_run;
    end else if (restart || step || skip) begin
      update_entry.seq_cnt = count_plain;
    end else begin
      update_entry.seq_cnt = expected_q;
    end
  end

  // shift the owned bitmap, or mark the frame in it
  assign update_bitmap_write = step_owned || take;
  assign update_bitmap = step_owned ? rest_q : ((owner_q ? bitmap_q : 32'd0) | gap_bit);

  // report the queue and gap, with queue 0 for refused frames
  always_comb begin
    queue = 3'd0;
    gap = 8'd0;
    if (decision == REASON_NEW_EXCHANGE) begin
      queue = open_queue;
    end else if (update_write) begin
      queue = entry_queue_q;
    end
    if (decision == REASON_GAP_TRACKED || decision == REASON_GAP_NOT_TRACKED) begin
      gap = gap_hit;
    end
  end

endmodule
