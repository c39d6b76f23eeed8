// Pending exchange updates

module exchange_pending
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic flush,

  // slot of each lookup
  input  logic allocate,
  input  logic fill,
  input  logic fill_write,
  input  logic fill_way,
  input  logic [7:0] fill_index,
  input  exchange_entry_t fill_entry,
  input  logic [31:0] fill_bitmap,
  input  logic fill_bitmap_write,

  // events from the partition
  input  logic queue_valid,
  input  logic [2:0] queue,
  input  logic withdraw,
  input  logic commit,
  input  logic close,

  // forwarding into a lookup
  input  logic match_enable,
  input  logic [7:0] match_index,
  output logic forward_way0,
  output logic forward_way1,
  output logic forward_bitmap,
  output logic forward_recency,
  output logic forward_recent_way,
  output exchange_entry_t forward_entry0,
  output exchange_entry_t forward_entry1,
  output logic [31:0] forward_bitmap_data,

  // oldest committed slot to the SRAMs
  input  logic write_free,
  output logic write_issue,
  output logic [7:0] write_index,
  output logic write_way,
  output exchange_entry_t write_entry,
  output logic [31:0] write_bitmap,
  output logic write_bitmap_write
);

  // Slot pointers wrap by overflow, so PENDING_SLOTS must stay at 4.
  localparam int SLOT_BITS = 2;

  typedef struct packed {
    logic [7:0] index;
    logic way;
    logic [17:0] tag;
    logic owner;
    logic [15:0] rx_id;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
    logic [31:0] bitmap;
    logic bitmap_write;
  } slot_t;

  slot_t [PENDING_SLOTS-1:0] slot_data;
  logic [2:0] slot_queue [PENDING_SLOTS];
  logic [PENDING_SLOTS-1:0] slot_write;
  logic [PENDING_SLOTS-1:0] slot_close;

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS-1:0] youngest;
  logic [2:0] slot_count;
  logic [2:0] commit_count;
  logic [SLOT_BITS-1:0] fill_slot;
  logic fill_live;
  logic fill_now;
  logic head_committed;
  logic pop;
  slot_t fill_data;

  logic [PENDING_SLOTS-1:0] set_match;
  logic found_way0;
  logic found_way1;
  logic found_bitmap;
  logic found_any;
  logic recent_way;
  logic [SLOT_BITS-1:0] pick_way0;
  logic [SLOT_BITS-1:0] pick_way1;
  logic [SLOT_BITS-1:0] pick_bitmap;
  logic [SLOT_BITS-1:0] forward_slot0;
  logic [SLOT_BITS-1:0] forward_slot1;
  logic [SLOT_BITS-1:0] forward_slot_bitmap;

  function automatic exchange_entry_t slot_entry(input slot_t data, input logic closed, input logic [2:0] steering,
                                                 input logic lru);
    exchange_entry_t entry;
    entry.valid = !closed;
    entry.tag = data.tag;
    entry.lru = lru;
    entry.owner = data.owner && !closed;
    entry.rx_id = data.rx_id;
    entry.seq_id = data.seq_id;
    entry.seq_cnt = data.seq_cnt;
    entry.queue = steering;
    return entry;
  endfunction

  // locate the oldest, youngest and next slots
  assign tail = head + slot_count[SLOT_BITS-1:0];
  assign youngest = tail - 1'b1;

  // Fill the lookup's slot unless it was withdrawn first. A frame that is cut before its
  // result is withdrawn while the slot is still empty.
  assign fill_now = fill && fill_live && !withdraw;

  // retire the oldest committed slot, at once when it holds no write
  assign head_committed = commit_count != 3'd0;
  assign write_issue = head_committed && slot_write[head] && write_free;
  assign pop = head_committed && (!slot_write[head] || write_free);

  // count slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      slot_count <= '0;
      commit_count <= '0;
      fill_slot <= '0;
      fill_live <= 1'b0;
    end else begin
      head <= head + SLOT_BITS'(pop);
      slot_count <= slot_count + 3'(allocate) - 3'(withdraw) - 3'(pop);
      commit_count <= commit_count + 3'(commit) - 3'(pop);
      if (allocate) begin
        fill_slot <= tail;
        fill_live <= 1'b1;
      end else if (fill || withdraw) begin
        fill_live <= 1'b0;
      end
    end
  end

  // Track which slots hold a write. Slots lose their writes during BIST and the sweep, because
  // the tables are cleared after them, but they stay until the partition ends them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= '0;
    end else begin
      for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
        if (flush) begin
          slot_write[slot] <= 1'b0;
        end else if (fill_now && fill_slot == SLOT_BITS'(slot)) begin
          slot_write[slot] <= fill_write;
        end else if (withdraw && youngest == SLOT_BITS'(slot)) begin
          slot_write[slot] <= 1'b0;
        end else if (pop && head == SLOT_BITS'(slot)) begin
          slot_write[slot] <= 1'b0;
        end
      end
    end
  end

  // Mark the youngest slot closed when its frame ends with EOFt. The mark stays after the pop, like the
  // slot's other contents, for the forwarding a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_close <= '0;
    end else begin
      for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
        if (fill_now && fill_slot == SLOT_BITS'(slot)) begin
          slot_close[slot] <= 1'b0;
        end else if (close && youngest == SLOT_BITS'(slot)) begin
          slot_close[slot] <= 1'b1;
        end
      end
    end
  end

  // take the steering queue at fill, or later for an admitted command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
        slot_queue[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
        if (queue_valid && youngest == SLOT_BITS'(slot)) begin
          slot_queue[slot] <= queue;
        end else if (fill_now && fill_slot == SLOT_BITS'(slot)) begin
          slot_queue[slot] <= fill_entry.queue;
        end
      end
    end
  end

  // pack the update
  always_comb begin
    fill_data.index = fill_index;
    fill_data.way = fill_way;
    fill_data.tag = fill_entry.tag;
    fill_data.owner = fill_entry.owner;
    fill_data.rx_id = fill_entry.rx_id;
    fill_data.seq_id = fill_entry.seq_id;
    fill_data.seq_cnt = fill_entry.seq_cnt;
    fill_data.bitmap = fill_bitmap;
    fill_data.bitmap_write = fill_bitmap_write;
  end

  // store slot contents behind a clock gate each
  for (genvar slot = 0; slot < PENDING_SLOTS; slot++) begin : g_slot
    logic slot_load;
    logic slot_clk;
    slot_t stored;

    assign slot_load = fill_now && fill_slot == SLOT_BITS'(slot);

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_load),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= fill_data;
      end
    end

    assign slot_data[slot] = stored;
  end

  // find the youngest slot of the set for each way and for the bitmap
  always_comb begin
    for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
      set_match[slot] = slot_write[slot] && slot_data[slot].index == match_index;
    end
  end

  always_comb begin
    logic [SLOT_BITS-1:0] slot;
    found_way0 = 1'b0;
    found_way1 = 1'b0;
    found_bitmap = 1'b0;
    found_any = 1'b0;
    recent_way = 1'b0;
    pick_way0 = '0;
    pick_way1 = '0;
    pick_bitmap = '0;
    for (int age = 0; age < PENDING_SLOTS; age++) begin
      slot = head + SLOT_BITS'(age);
      if (set_match[slot]) begin
        found_any = 1'b1;
        recent_way = slot_data[slot].way;
        if (slot_data[slot].way) begin
          found_way1 = 1'b1;
          pick_way1 = slot;
        end else begin
          found_way0 = 1'b1;
          pick_way0 = slot;
        end
        if (slot_data[slot].bitmap_write) begin
          found_bitmap = 1'b1;
          pick_bitmap = slot;
        end
      end
    end
  end

  // Match one cycle before the SRAM read. A slot still here now is written after that read, and
  // its registers keep their contents after the pop, so they can still be forwarded a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_way0 <= 1'b0;
      forward_way1 <= 1'b0;
      forward_bitmap <= 1'b0;
      forward_recency <= 1'b0;
      forward_recent_way <= 1'b0;
      forward_slot0 <= '0;
      forward_slot1 <= '0;
      forward_slot_bitmap <= '0;
    end else begin
      forward_way0 <= match_enable && found_way0;
      forward_way1 <= match_enable && found_way1;
      forward_bitmap <= match_enable && found_bitmap;
      forward_recency <= match_enable && found_any;
      forward_recent_way <= recent_way;
      forward_slot0 <= pick_way0;
      forward_slot1 <= pick_way1;
      forward_slot_bitmap <= pick_bitmap;
    end
  end

  // select forwarded contents
  assign forward_entry0 = slot_entry(slot_data[forward_slot0], slot_close[forward_slot0], slot_queue[forward_slot0],
                                     !forward_recent_way);
  assign forward_entry1 = slot_entry(slot_data[forward_slot1], slot_close[forward_slot1], slot_queue[forward_slot1],
                                     forward_recent_way);
  assign forward_bitmap_data = slot_data[forward_slot_bitmap].bitmap;

  // present the oldest slot for writing
  assign write_index = slot_data[head].index;
  assign write_way = slot_data[head].way;
  assign write_entry = slot_entry(slot_data[head], slot_close[head], slot_queue[head], 1'b1);
  assign write_bitmap = slot_data[head].bitmap;
  assign write_bitmap_write = slot_data[head].bitmap_write;

  // check the partition's use of the slots
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || slot_count < 3'(PENDING_SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && withdraw));
  assert property (@(posedge clk) disable iff (!rst_n) !withdraw || slot_count > commit_count);
  assert property (@(posedge clk) disable iff (!rst_n) !commit || slot_count > commit_count + 3'(withdraw));
  assert property (@(posedge clk) disable iff (!rst_n) !(commit && fill_live) || slot_count > commit_count + 3'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !queue_valid || (slot_count != 3'd0 && !fill_live));
  assert property (@(posedge clk) disable iff (!rst_n) !close || (slot_count > commit_count && !fill_live && !withdraw));

endmodule
