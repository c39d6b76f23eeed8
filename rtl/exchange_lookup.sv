// Exchange lookup

module exchange_lookup
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] open_queue,

  // lookup request
  input  logic lookup_valid,
  input  logic lookup_opens,
  input  logic [23:0] lookup_s_id,
  input  logic [15:0] lookup_ox_id,
  input  logic [15:0] lookup_rx_id,
  input  logic [7:0] lookup_seq_id,
  input  logic [15:0] lookup_seq_cnt,

  // result
  output logic result_valid,
  output logic [3:0] result_reason,
  output logic [2:0] result_queue,
  output logic [7:0] result_gap,
  output logic [7:0] result_index,

  // finishing pending updates
  input  logic update_queue_valid,
  input  logic [2:0] update_queue,
  input  logic update_withdraw,
  input  logic update_commit,
  input  logic update_close,

  // table reads for the register bus
  input  logic table_read_valid,
  input  logic [1:0] table_read_select,
  input  logic [7:0] table_read_set,
  output logic table_read_done,
  output logic [63:0] table_read_data,

  // clearing sweep
  output logic sweep_active,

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

  // held lookup fields
  logic field_clk;
  logic [7:0] index_now;
  logic [7:0] lookup_index;
  logic [17:0] lookup_tag;
  logic held_opens;
  logic [15:0] held_rx_id;
  logic [7:0] held_seq_id;
  logic [15:0] held_seq_cnt;
  logic [2:0] held_open_queue;

  // lookup pipeline
  logic stage1;
  logic stage2;
  logic stage3;

  // sweep and port arbitration
  logic bist_enable_q;
  logic [7:0] sweep_count;
  logic functional;
  logic write_free;
  logic table_issue;
  logic table_pending;
  logic [1:0] table_select;
  logic [7:0] table_set;
  logic table_stage1;
  logic table_stage2;
  logic table_stage3;
  logic table_clk;

  // SRAM pins
  logic way0_enable;
  logic way1_enable;
  logic bitmap_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic pins_clk;
  logic pins_load;
  exchange_entry_t write_data;
  logic write_lru0;
  logic write_lru1;
  logic write_full0;
  logic write_full1;
  logic [31:0] write_bitmap_data;
  logic [63:0] way0_write_data;
  logic [63:0] way1_write_data;
  logic [63:0] way0_mask;
  logic [63:0] way1_mask;
  logic [63:0] way0_out;
  logic [63:0] way1_out;
  logic [31:0] bitmap_out;

  // read registers with forwarding
  logic read_clk;
  exchange_entry_t read_way0;
  exchange_entry_t read_way1;
  logic [31:0] read_bitmap;
  logic [63:0] merge_mask0;
  logic [63:0] merge_mask1;
  logic [63:0] merge_data0;
  logic [63:0] merge_data1;

  // pending slots
  logic forward_way0;
  logic forward_way1;
  logic forward_bitmap;
  logic forward_recency;
  logic forward_recent_way;
  exchange_entry_t forward_entry0;
  exchange_entry_t forward_entry1;
  logic [31:0] forward_bitmap_data;
  logic write_issue;
  logic [7:0] write_index;
  logic write_way;
  exchange_entry_t write_entry;
  logic [31:0] write_bitmap;
  logic write_bitmap_write;

  // decision
  logic decide;
  logic [3:0] reason;
  logic [2:0] queue;
  logic [7:0] gap;
  logic update_write;
  logic update_way;
  exchange_entry_t update_entry;
  logic [31:0] update_bitmap;
  logic update_bitmap_write;

  // hold the fields until the next lookup
  assign index_now = exchange_index(lookup_s_id, lookup_ox_id);

  clock_gate u_field_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(test_mode),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_index <= '0;
      lookup_tag <= '0;
      held_opens <= 1'b0;
      held_rx_id <= '0;
      held_seq_id <= '0;
      held_seq_cnt <= '0;
      held_open_queue <= '0;
    end else begin
      lookup_index <= index_now;
      lookup_tag <= exchange_tag(lookup_s_id, lookup_ox_id);
      held_opens <= lookup_opens;
      held_rx_id <= lookup_rx_id;
      held_seq_id <= lookup_seq_id;
      held_seq_cnt <= lookup_seq_cnt;
      held_open_queue <= open_queue;
    end
  end

  // step the lookup pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= lookup_valid;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Clear the tables after reset and after BIST. A BIST run that starts during a sweep stops
  // it, and the sweep starts over when the run ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      sweep_active <= 1'b1;
      sweep_count <= '0;
    end else begin
      bist_enable_q <= bist_enable;
      if (bist_enable) begin
        sweep_active <= 1'b0;
        sweep_count <= '0;
      end else if (bist_enable_q) begin
        sweep_active <= 1'b1;
      end else if (sweep_active) begin
        sweep_count <= sweep_count + 8'd1;
        if (sweep_count == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // The wrappers register the march steps, so functional access waits one cycle after BIST.
  assign functional = !bist_enable && !bist_enable_q && !sweep_active;

  // give the port to lookups, then commits, then table reads
  assign write_free = functional && !lookup_valid;
  assign table_issue = functional && table_pending && !lookup_valid && !write_issue;

  // Hold one table read. It shows the SRAMs as written, without the pending updates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_select <= '0;
      table_set <= '0;
    end else begin
      if (table_read_valid) begin
        table_pending <= 1'b1;
        table_select <= table_read_select;
        table_set <= table_read_set;
      end else if (table_issue) begin
        table_pending <= 1'b0;
      end
    end
  end

  // The SRAM pins take a synchronous reset, so that a reset mid-write leaves the write whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way0_enable <= 1'b0;
      way1_enable <= 1'b0;
      bitmap_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      way0_enable <= sweep_active || lookup_valid || write_issue || (table_issue && table_select == 2'd0);
      way1_enable <= sweep_active || lookup_valid || write_issue || (table_issue && table_select == 2'd1);
      bitmap_enable <= sweep_active || lookup_valid || (write_issue && write_bitmap_write) || (table_issue && table_select == 2'd2);
      memory_write <= sweep_active || write_issue;
      if (sweep_active) begin
        memory_address <= sweep_count;
      end else if (lookup_valid) begin
        memory_address <= index_now;
      end else if (write_issue) begin
        memory_address <= write_index;
      end else if (table_issue) begin
        memory_address <= table_set;
      end
    end
  end

  // load write data for a commit or the sweep
  assign pins_load = sweep_active || write_issue || !rst_n;

  clock_gate u_pins_gate (
    .clk(clk),
    .enable(pins_load),
    .test_enable(test_mode),
    .gated_clk(pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    if (!rst_n || sweep_active) begin
      write_data <= '0;
      write_lru0 <= 1'b0;
      write_lru1 <= 1'b0;
      write_full0 <= 1'b1;
      write_full1 <= 1'b1;
      write_bitmap_data <= '0;
    end else begin
      write_data <= write_entry;
      write_lru0 <= !write_way;
      write_lru1 <= write_way;
      write_full0 <= !write_way;
      write_full1 <= write_way;
      write_bitmap_data <= write_bitmap;
    end
  end

  // write the frame's way whole and only the lru bit of the other way
  assign way0_write_data = {write_data[63:45], write_lru0, write_data[43:0]};
  assign way1_write_data = {write_data[63:45], write_lru1, write_data[43:0]};
  assign way0_mask = {{19{write_full0}}, 1'b1, {44{write_full0}}};
  assign way1_mask = {{19{write_full1}}, 1'b1, {44{write_full1}}};

  sram_256x64 u_way0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(way0_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(way0_write_data),
    .write_mask(way0_mask),
    .read_data(way0_out),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sram_256x64 u_way1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(way1_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(way1_write_data),
    .write_mask(way1_mask),
    .read_data(way1_out),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  sram_256x32 u_bitmap (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(bitmap_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(write_bitmap_data),
    .write_mask({32{1'b1}}),
    .read_data(bitmap_out),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  // hold pending updates and match them to the lookup
  exchange_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flush(!functional),
    .allocate(lookup_valid),
    .fill(decide),
    .fill_write(update_write),
    .fill_way(update_way),
    .fill_index(lookup_index),
    .fill_entry(update_entry),
    .fill_bitmap(update_bitmap),
    .fill_bitmap_write(update_bitmap_write),
    .queue_valid(update_queue_valid),
    .queue(update_queue),
    .withdraw(update_withdraw),
    .commit(update_commit),
    .close(update_close),
    .match_enable(stage1),
    .match_index(lookup_index),
    .forward_way0(forward_way0),
    .forward_way1(forward_way1),
    .forward_bitmap(forward_bitmap),
    .forward_recency(forward_recency),
    .forward_recent_way(forward_recent_way),
    .forward_entry0(forward_entry0),
    .forward_entry1(forward_entry1),
    .forward_bitmap_data(forward_bitmap_data),
    .write_free(write_free),
    .write_issue(write_issue),
    .write_index(write_index),
    .write_way(write_way),
    .write_entry(write_entry),
    .write_bitmap(write_bitmap),
    .write_bitmap_write(write_bitmap_write)
  );

  // Merge pending slots into the SRAM data with one mux level. Any slot of the set decides
  // both lru bits, because every update sets its own way's bit and clears the other's.
  assign merge_mask0 = {{19{forward_way0}}, forward_recency, {44{forward_way0}}};
  assign merge_mask1 = {{19{forward_way1}}, forward_recency, {44{forward_way1}}};
  assign merge_data0 = {forward_entry0[63:45], !forward_recent_way, forward_entry0[43:0]};
  assign merge_data1 = {forward_entry1[63:45], forward_recent_way, forward_entry1[43:0]};

  clock_gate u_read_gate (
    .clk(clk),
    .enable(stage2 || table_stage2),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_way0 <= '0;
      read_way1 <= '0;
      read_bitmap <= '0;
    end else begin
      read_way0 <= (merge_data0 & merge_mask0) | (way0_out & ~merge_mask0);
      read_way1 <= (merge_data1 & merge_mask1) | (way1_out & ~merge_mask1);
      read_bitmap <= forward_bitmap ? forward_bitmap_data : bitmap_out;
    end
  end

  // apply the rules
  sequence_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .check(stage3),
    .way0(read_way0),
    .way1(read_way1),
    .bitmap(read_bitmap),
    .tag(lookup_tag),
    .opens(held_opens),
    .rx_id(held_rx_id),
    .seq_id(held_seq_id),
    .seq_cnt(held_seq_cnt),
    .open_queue(held_open_queue),
    .decide(decide),
    .reason(reason),
    .queue(queue),
    .gap(gap),
    .update_write(update_write),
    .update_way(update_way),
    .update_entry(update_entry),
    .update_bitmap(update_bitmap),
    .update_bitmap_write(update_bitmap_write)
  );

  // register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_reason <= '0;
      result_queue <= '0;
      result_gap <= '0;
      result_index <= '0;
    end else begin
      result_valid <= decide;
      if (decide) begin
        result_reason <= reason;
        result_queue <= queue;
        result_gap <= gap;
        result_index <= lookup_index;
      end
    end
  end

  // answer table reads four cycles after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage1 <= 1'b0;
      table_stage2 <= 1'b0;
      table_stage3 <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      table_stage1 <= table_issue;
      table_stage2 <= table_stage1;
      table_stage3 <= table_stage2;
      table_read_done <= table_stage3;
    end
  end

  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_stage3),
    .test_enable(test_mode),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_data <= '0;
    end else begin
      case (table_select)
        2'd0: table_read_data <= read_way0;
        2'd1: table_read_data <= read_way1;
        2'd2: table_read_data <= {32'd0, read_bitmap};
        default: table_read_data <= '0;
      endcase
    end
  end

  // check the partition's lookup timing
  assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || functional);
  assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || !(stage1 || stage2 || stage3 || decide));
  assert property (@(posedge clk) disable iff (!rst_n) !update_close || !(stage1 || stage2 || stage3 || decide));
  assert property (@(posedge clk) disable iff (!rst_n) !table_read_valid || !(table_pending || table_stage1 || table_stage2 || table_stage3));

endmodule
