// CRC checker testbench

module crc_checker_tb;
  import fce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic enable = 1'b0;
  logic [31:0] data = '0;
  logic good;
  int failures = 0;

  crc_checker dut (.clk(clk), .rst_n(rst_n), .restart(restart), .enable(enable), .data(data), .good(good));

  always #5 clk = ~clk;

  // reference CRC over words, first character first, with the final complement
  function automatic logic [31:0] reference_crc(input logic [31:0] frame_words [$]);
    logic [31:0] value = 32'hFFFFFFFF;
    foreach (frame_words[position]) begin
      for (int character = 3; character >= 0; character--) begin
        value = value ^ {24'h0, frame_words[position][character*8 +: 8]};
        for (int step = 0; step < 8; step++) begin
          value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'h0);
        end
      end
    end
    return ~value;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc);
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  // feed words 1 to the CRC word and sample the verdict with the EOF
  task automatic run_frame(input logic [31:0] frame_words [$], output logic verdict);
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    foreach (frame_words[position]) begin
      enable = 1'b1;
      data = frame_words[position];
      @(negedge clk);
    end
    enable = 1'b0;
    verdict = good;
  endtask

  initial begin
    logic [31:0] frame_words [$];
    logic [31:0] crc;
    logic verdict;

    #12 rst_n = 1'b1;

    // check the reference against the well-known value of "12345678"
    frame_words = '{32'h31323334, 32'h35363738};
    if (reference_crc(frame_words) !== 32'h9AE0DAAF) begin
      $display("FAIL reference CRC %h", reference_crc(frame_words));
      failures++;
    end

    // good and corrupted frames of several lengths
    $display("checking 200 frames of 6 to 45 words");
    for (int trial = 0; trial < 200; trial++) begin
      int length;
      int flip;
      length = 6 + (trial % 40);
      frame_words = {};
      for (int position = 0; position < length; position++) begin
        frame_words.push_back($urandom);
      end
      crc = reference_crc(frame_words);
      frame_words.push_back(crc_word(crc));
      run_frame(frame_words, verdict);
      if (verdict !== 1'b1) begin
        $display("FAIL good frame %0d of %0d words rejected", trial, length);
        failures++;
      end
      flip = $urandom_range(0, 32 * (length + 1) - 1);
      frame_words[flip / 32][flip % 32] = ~frame_words[flip / 32][flip % 32];
      run_frame(frame_words, verdict);
      if (verdict !== 1'b0) begin
        $display("FAIL corrupted frame %0d accepted", trial);
        failures++;
      end
    end

    if (failures == 0) $display("BENCH PASS crc_checker: 200 good and 200 corrupted frames");
    else $display("BENCH FAIL crc_checker: %0d failures", failures);
    $finish;
  end

endmodule
