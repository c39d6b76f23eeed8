// Memory BIST controller

module bist_controller
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,

  // status handshake with the TAP, which may carry a start
  input  logic status_request,
  input  logic status_start,
  output logic status_acknowledge,
  output logic [17:0] status_hold,

  // march step broadcast
  output logic bist_enable,
  output logic bist_write,
  output logic bist_read,
  output logic [7:0] bist_address,
  output logic bist_data,
  output logic bist_compare,
  output logic bist_expect,
  output logic bist_clear,

  // fail flags and run status
  input  logic [15:0] fail,
  output logic running,
  output logic done,
  output logic finished
);

  // synchronize the request from the TAP clock
  logic request_synced;

  sync_cell u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_request),
    .q(request_synced)
  );

  // Take a snapshot on the request edge. A start rides on the same handshake,
  // so every snapshot the TAP sees after its start already shows the run.
  logic accept;
  logic start;

  assign accept = request_synced & ~status_acknowledge;
  assign start = accept & status_start & ~running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_synced;
    end
  end

  // Clear the snapshot with trst_n instead of the core reset, so that a core reset never
  // changes it while the TAP may still take it. The TAP's own result is in reset with trst_n.
  logic tap_side_rst_n;

  reset_sync u_reset_tap (
    .clk(clk),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_side_rst_n)
  );

  always_ff @(posedge clk or negedge tap_side_rst_n) begin
    if (!tap_side_rst_n) begin
      status_hold <= '0;
    end else if (start) begin
      status_hold <= {1'b0, 1'b1, 16'h0000};
    end else if (accept) begin
      status_hold <= {done, running, fail};
    end
  end

  // March C- elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam int DRAIN_CYCLES = 4;

  logic clearing;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic draining;
  logic [2:0] drain_count;
  logic step_last_address;
  logic step_two_ops;
  logic step_down;

  assign step_down = (element == 3'd3) | (element == 3'd4);
  assign step_two_ops = (element != 3'd0) & (element != ELEMENT_LAST);
  assign step_last_address = step_down ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      clearing <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        clearing <= 1'b1;
        element <= '0;
        address <= '0;
        second <= 1'b0;
      end else if (clearing) begin
        clearing <= 1'b0;
      end else if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
          draining <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
          finished <= 1'b1;
        end
      end else if (running) begin
        if (step_two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (step_last_address) begin
            if (element == ELEMENT_LAST) begin
              draining <= 1'b1;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end else if (step_down) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end
    end
  end

  // decode this cycle's step
  logic step_active;
  logic step_write;
  logic step_read;
  logic step_value;

  always_comb begin
    step_active = running & ~clearing & ~draining;
    step_write = 1'b0;
    step_read = 1'b0;
    step_value = 1'b0;
    case (element)
      3'd0: begin
        step_write = 1'b1;
        step_value = 1'b0;
      end
      3'd1, 3'd3: begin
        step_read = ~second;
        step_write = second;
        step_value = second;
      end
      3'd2, 3'd4: begin
        step_read = ~second;
        step_write = second;
        step_value = ~second;
      end
      default: begin
        step_read = 1'b1;
        step_value = 1'b0;
      end
    endcase
  end

  // the enable also gates the functional SRAM enables, so its reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= running;
    end
  end

  // register the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_write <= step_active & step_write;
      bist_read <= step_active & step_read;
      bist_address <= address;
      bist_data <= step_value;
      bist_compare <= step_active & step_read;
      bist_expect <= step_value;
      bist_clear <= clearing;
    end
  end

endmodule
