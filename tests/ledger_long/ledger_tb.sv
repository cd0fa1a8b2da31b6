`timescale 1ns / 1ps

module ledger_tb;

  localparam real RX_PERIOD = 10.0;
  // the downlink reference runs 1% below its 50 MHz
  localparam real DL_PERIOD = 20.2;
  localparam real CAPTURE_LEAD = 0.5;

  localparam longint RUN_CYCLES = 1_000_000;
  localparam int LINE_SAMPLES = 1000;
  localparam int BLOCKS_PER_LINE = (LINE_SAMPLES + 127) / 128;
  localparam int NOISE_SPAN = 87;

  localparam logic [23:0] DRAIN_HALF_LINK = 24'h001AAB;
  localparam logic [23:0] LOOP_ENABLED = 24'h00D100;

  localparam int GUARD_WORDS = 768;
  localparam int LONGEST_BLOCK = 37;
  // charged blocks not yet committed: one waiting in the allocator, one in the quantizer,
  // and two in the packer, one being packed and one whose header waits in its word FIFO
  localparam int BLOCKS_IN_FLIGHT = 4;
  // the ledger applies each event a few cycles after the queue pointers move
  localparam int EVENT_LAG_WORDS = 4;
  localparam int REPORT_LIMIT = 20;

  `include "tb/chip_harness.svh"

  int errors = 0;
  bit verbose = 1'b0;
  int charge_span = BLOCKS_IN_FLIGHT * LONGEST_BLOCK + EVENT_LAG_WORDS;
  longint cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("[%0.1f ns] LEDGER ERROR %s", $realtime, message);
  endtask

  // clk cycles
  always @(posedge clk)
    cycles++;

  // packet framing

  int beat = 0;
  int idle_beats = 0;
  logic [63:0] shift = '0;
  logic [63:0] packet [4];
  int packet_words = 0;
  int packet_length = 0;
  longint busy_beats = 0;
  longint all_beats = 0;
  realtime last_valid_time = 0.0;

  task automatic capture();
    if (rst_n !== 1'b1)
      return;
    all_beats++;
    if (dl_valid === 1'b1) begin
      busy_beats++;
      last_valid_time = $realtime;
      if (beat == 0 && dl_fclk !== 1'b1)
        fail("a word does not start after a rising edge of dl_fclk");
      shift = {shift[47:0], dl_data};
      beat++;
      if (beat == 4) begin
        take_word(shift);
        beat = 0;
        idle_beats = 0;
      end
    end else begin
      if (dl_valid !== 1'b0)
        fail("dl_valid unknown");
      if (beat != 0)
        fail($sformatf("dl_valid fell after %0d beats of a word", beat));
      beat = 0;
      idle_beats++;
    end
  endtask

  task automatic take_word(input logic [63:0] word);
    if (packet_words == 0) begin
      if (idle_beats == 0)
        fail($sformatf("header %h follows the last packet without a gap", word));
      packet_length = int'(word[61:52]);
      if (word[63:62] == 2'd3 || packet_length < 2 || (word[63:62] == 2'd2 && packet_length != 4)
          || (word[63:62] != 2'd2 && packet_length > LONGEST_BLOCK)) begin
        fail($sformatf("word %h is not a packet header", word));
        return;
      end
    end else if (idle_beats != 0) begin
      fail($sformatf("gap of %0d beats inside a packet at word %0d of %0d", idle_beats, packet_words, packet_length));
    end

    if (packet_words < 4)
      packet[packet_words] = word;
    packet_words++;
    if (packet_words == packet_length) begin
      if (packet[0][63:62] == 2'd2)
        take_status();
      else
        take_block();
      packet_words = 0;
    end
  endtask

  // block packets

  int blocks [2] = '{0, 0};
  int next_sequence [2] = '{0, 0};
  longint rate_count [2][5];
  longint block_words [2] = '{0, 0};

  task automatic take_block();
    int channel;
    int sequence_number;
    int rate;
    channel = int'(packet[0][62]);
    sequence_number = int'(packet[0][10:1]);
    rate = int'(packet[0][18:16]);
    if (sequence_number != next_sequence[channel])
      fail($sformatf("channel %0d block sequence %0d, expected %0d", channel, sequence_number, next_sequence[channel]));
    next_sequence[channel] = (sequence_number + 1) % 1024;
    if (rate > 4)
      fail($sformatf("channel %0d block rate %0d", channel, rate));
    else
      rate_count[channel][rate]++;
    blocks[channel]++;
    block_words[channel] += longint'(packet_length);
  endtask

  // status packets

  int statuses = 0;
  int ledger_high [2] = '{0, 0};
  int span_high [2] = '{0, 0};
  int span_low [2] = '{4096, 4096};
  longint ledger_total [2] = '{0, 0};
  int last_ledger [2];
  int last_occupancy [2];
  int last_committed [2];
  int last_lines;

  task automatic take_status();
    int ledger [2];
    int occupancy [2];
    if (packet[0][38:36] != 3'd0)
      fail($sformatf("status cause %0d", packet[0][38:36]));
    if (int'(packet[0][35:26]) != statuses % 1024)
      fail($sformatf("status sequence %0d, expected %0d", packet[0][35:26], statuses % 1024));
    if (packet[1] != 64'd0)
      fail($sformatf("dropped samples, dropped lines, unknown words or aborted packets: %h", packet[1]));
    if (packet[2][63:32] != 32'd0)
      fail($sformatf("blocks dropped: %0d on channel 0, %0d on channel 1", packet[2][63:48], packet[2][47:32]));

    ledger[0] = int'(packet[3][63:53]);
    ledger[1] = int'(packet[3][52:42]);
    occupancy[0] = int'(packet[3][41:31]);
    occupancy[1] = int'(packet[3][30:20]);
    for (int c = 0; c < 2; c++) begin
      if (ledger[c] > GUARD_WORDS)
        fail($sformatf("status %0d: channel %0d ledger %0d is above the guard", statuses, c, ledger[c]));
      if (ledger[c] < occupancy[c])
        fail($sformatf("status %0d: channel %0d ledger %0d below committed occupancy %0d", statuses, c, ledger[c], occupancy[c]));
      if (ledger[c] - occupancy[c] > charge_span)
        fail($sformatf("status %0d: channel %0d ledger %0d exceeds committed occupancy %0d by more than %0d",
                       statuses, c, ledger[c], occupancy[c], charge_span));
      if (ledger[c] > ledger_high[c])
        ledger_high[c] = ledger[c];
      if (ledger[c] - occupancy[c] > span_high[c])
        span_high[c] = ledger[c] - occupancy[c];
      if (ledger[c] - occupancy[c] < span_low[c])
        span_low[c] = ledger[c] - occupancy[c];
      ledger_total[c] += longint'(ledger[c]);
      last_ledger[c] = ledger[c];
      last_occupancy[c] = occupancy[c];
    end
    last_committed[0] = int'(packet[2][31:16]);
    last_committed[1] = int'(packet[2][15:0]);
    last_lines = int'(packet[3][19:0]);
    if (verbose)
      $display("[%0.1f ns] status %0d: ledger %0d %0d, committed occupancy %0d %0d, committed %0d %0d, lines %0d",
               $realtime, statuses, ledger[0], ledger[1], occupancy[0], occupancy[1], last_committed[0], last_committed[1], last_lines);
    statuses++;
  endtask

  // receive words, driven on the falling edge of rx_clk

  int lines = 0;
  int requests = 0;
  logic [31:0] noise_state = 32'h1234_5678;

  task automatic send_word(input bit control, input logic [31:0] payload);
    @(negedge rx_clk);
    rx_valid = 1'b1;
    rx_ctl = control;
    {rx_i0, rx_q0, rx_i1, rx_q1} = payload;
  endtask

  task automatic send_idle();
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_ctl = 1'b0;
  endtask

  function automatic logic [31:0] next_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // near-gaussian noise, the sum of four uniform values, about 50 lsb rms
  function automatic logic [7:0] noise();
    int sum;
    logic [31:0] bits;
    bits = next_random();
    sum = 0;
    for (int k = 0; k < 4; k++)
      sum += int'(bits[8 * k +: 8]) % NOISE_SPAN - NOISE_SPAN / 2;
    if (sum > 127)
      sum = 127;
    if (sum < -128)
      sum = -128;
    return 8'(sum);
  endfunction

  task automatic send_line();
    int request_at;
    request_at = int'(next_random() % LINE_SAMPLES);
    send_word(1'b1, {4'd1, 15'(LINE_SAMPLES - 1), 13'(lines)});
    lines++;
    for (int i = 0; i < LINE_SAMPLES; i++) begin
      if (i == request_at) begin
        send_word(1'b1, {4'd4, 28'd0});
        requests++;
      end
      send_word(1'b0, {noise(), noise(), noise(), noise()});
    end
  endtask

  task automatic wait_quiet(input int status_count);
    realtime limit;
    limit = $realtime + 200_000.0;
    while ($realtime - last_valid_time < 2000.0 || packet_words != 0 || statuses < status_count) begin
      #(100.0);
      if ($realtime > limit) begin
        fail($sformatf("the downlink did not go quiet with %0d status packets within 200 us", status_count));
        return;
      end
    end
  endtask

  // run

  initial begin
    void'($value$plusargs("charge_span=%d", charge_span));
    verbose = $test$plusargs("verbose");
    $display("ledger bound: committed occupancy plus %0d words, guard %0d words", charge_span, GUARD_WORDS);

    #300.7;
    rst_n = 1'b1;
    repeat (20)
      send_idle();

    // drain rates that together fill the link, and the loop enabled
    send_word(1'b1, {4'd2, 4'd0, DRAIN_HALF_LINK});
    send_word(1'b1, {4'd2, 4'd1, DRAIN_HALF_LINK});
    send_word(1'b1, {4'd2, 4'd2, LOOP_ENABLED});

    // full-rate noise on both channels, a status request in every line
    while (cycles < RUN_CYCLES)
      send_line();
    send_idle();
    $display("%0d lines of %0d samples in %0d clk cycles, %0d status requests", lines, LINE_SAMPLES, cycles, requests);
    $display("downlink busy %0.1f%% of beats", 100.0 * real'(busy_beats) / real'(all_beats));

    // at idle the ledger must equal the committed occupancy, and every committed block must have arrived
    wait_quiet(requests);
    send_word(1'b1, {4'd4, 28'd0});
    requests++;
    send_idle();
    wait_quiet(requests);

    if (statuses != requests)
      fail($sformatf("%0d status packets for %0d requests", statuses, requests));
    if (last_lines != lines)
      fail($sformatf("status shows %0d lines accepted, %0d sent", last_lines, lines));
    for (int c = 0; c < 2; c++) begin
      if (last_ledger[c] != last_occupancy[c])
        fail($sformatf("channel %0d at idle: ledger %0d, committed occupancy %0d", c, last_ledger[c], last_occupancy[c]));
      if (blocks[c] != lines * BLOCKS_PER_LINE)
        fail($sformatf("channel %0d: %0d block packets for %0d blocks", c, blocks[c], lines * BLOCKS_PER_LINE));
      if (last_committed[c] != blocks[c] % 65536 && last_committed[c] != 65535)
        fail($sformatf("channel %0d: %0d blocks committed, %0d packets received", c, last_committed[c], blocks[c]));
      $display("channel %0d: %0d blocks, %0d words, rates 0 to 4: %0d %0d %0d %0d %0d", c, blocks[c], block_words[c],
               rate_count[c][0], rate_count[c][1], rate_count[c][2], rate_count[c][3], rate_count[c][4]);
      $display("channel %0d: ledger highest %0d, mean %0.1f; ledger above committed occupancy %0d to %0d words",
               c, ledger_high[c], real'(ledger_total[c]) / real'(statuses), span_low[c], span_high[c]);
    end
    $display("%0d status packets checked, %0.3f ms simulated", statuses, $realtime / 1.0e6);

    if (errors == 0)
      $display("LEDGER PASS");
    else
      $display("LEDGER FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000.0;
    fail("time-out at 20 ms");
    $display("LEDGER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
