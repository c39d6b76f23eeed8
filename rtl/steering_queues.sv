// Steering queues

module steering_queues
  import fce_pkg::*;
#(
  parameter int ENTRIES = QUEUE_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  // writes from the lookup buffer
  input  logic [7:0] queue_write,
  input  logic [7:0] queue_abort,
  input  logic [33:0] queue_data,
  output logic [7:0] queue_room,

  // crossbar side
  input  logic [7:0] egress_allow,
  output logic [7:0] egress_request,
  output logic egress_valid,
  output logic [33:0] egress_data
);

  localparam logic [33:0] ABORT_ENTRY = {2'b10, EOF_ABORT_WORD};

  logic [33:0] head [QUEUES];
  logic [7:0] push;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic [2:0] count;
    logic [2:0] write_index;
    logic [2:0] read_index;
    logic [33:0] entry_data;
    logic [33:0] entries [ENTRIES];
    logic [ENTRIES-1:0] entry_clock;

    assign push[queue] = queue_write[queue] || queue_abort[queue];
    assign entry_data = queue_abort[queue] ? ABORT_ENTRY : queue_data;

    // A full queue takes a write in the cycle it pops.
    assign queue_room[queue] = (count != 3'(ENTRIES)) || egress_allow[queue];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        write_index <= '0;
        read_index <= '0;
      end else begin
        // step the count with push and pop as late selects
        if (push[queue] && !egress_allow[queue]) begin
          count <= count + 3'd1;
        end else if (!push[queue] && egress_allow[queue]) begin
          count <= count - 3'd1;
        end
        if (push[queue]) begin
          write_index <= (write_index == 3'(ENTRIES - 1)) ? 3'd0 : write_index + 3'd1;
        end
        if (egress_allow[queue]) begin
          read_index <= (read_index == 3'(ENTRIES - 1)) ? 3'd0 : read_index + 3'd1;
        end
      end
    end

    // gate each entry's clock with its write
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      clock_gate u_gate (
        .clk(clk),
        .enable(push[queue] && (write_index == 3'(entry))),
        .test_enable(scan_enable),
        .gated_clk(entry_clock[entry])
      );

      logic [33:0] stored;

      always_ff @(posedge entry_clock[entry] or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= entry_data;
        end
      end

      assign entries[entry] = stored;
    end

    // select the head without reading past the last entry
    always_comb begin
      head[queue] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_index == 3'(entry)) begin
          head[queue] = entries[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        // the crossbar allows only counted words, and the lookup buffer writes only where there is room
        assert (!(egress_allow[queue] && count == 3'd0));
        assert (!(push[queue] && !queue_room[queue]));
        assert (!(queue_write[queue] && queue_abort[queue]));
      end
    end
  end

  // one word out per allow
  logic [33:0] selected;

  always_comb begin
    selected = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      selected = selected | (egress_allow[queue] ? head[queue] : 34'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_request <= '0;
      egress_valid <= 1'b0;
      egress_data <= '0;
    end else begin
      egress_request <= push;
      egress_valid <= (egress_allow != 8'h00);
      egress_data <= selected;
    end
  end

endmodule
