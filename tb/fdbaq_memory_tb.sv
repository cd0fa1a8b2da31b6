`timescale 1ns / 1ps

module fdbaq_memory_tb;

  localparam real RX_PERIOD = 10.0;
  localparam real DL_PERIOD = 20.0;
  localparam real CAPTURE_LEAD = 0.5;
  localparam int SRAMS = 10;
  localparam int LONGEST_PACKET = 37;
  localparam int TRIALS = 96;
  localparam int RESET_RATE = 2;

  // chip ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_ctl = 1'b0;
  logic [7:0] rx_i0 = 8'h00;
  logic [7:0] rx_q0 = 8'h00;
  logic [7:0] rx_i1 = 8'h00;
  logic [7:0] rx_q1 = 8'h00;
  logic dl_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;
  wire dl_fclk;
  wire dl_valid;
  wire [15:0] dl_data;
  wire bist_done;
  wire bist_fail;

  fdbaq_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_valid(rx_valid),
    .rx_ctl(rx_ctl),
    .rx_i0(rx_i0),
    .rx_q0(rx_q0),
    .rx_i1(rx_i1),
    .rx_q1(rx_q1),
    .dl_clk(dl_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .dl_fclk(dl_fclk),
    .dl_valid(dl_valid),
    .dl_data(dl_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run state

  string test_name;
  real clk_period = 8.333;
  bit monitor_on = 1'b0;

  task automatic fail(input string message);
    $display("[%0.1f ns] MISMATCH %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // clocks

  initial begin
    real high_time;
    real low_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_time = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    low_time = $floor(clk_period * 1000.0 + 0.5) / 1000.0 - high_time;
    #(1.3);
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  real rx_delay = 0.0;

  initial begin
    #(3.1);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
      if (rx_delay > 0.0) begin
        #(rx_delay);
        rx_delay = 0.0;
      end
    end
  end

  // dl_data is captured just ahead of each edge of dl_clk, where the
  // formatter's edge of the forwarded clock lands in a zero-delay simulation
  initial begin
    #(7.9);
    forever begin
      #(DL_PERIOD / 2.0 - CAPTURE_LEAD);
      capture();
      #(CAPTURE_LEAD);
      dl_clk = ~dl_clk;
    end
  end

  // downlink packets

  int beat = 0;
  int gap = 0;
  logic [63:0] word_shift = '0;
  bit in_packet = 1'b0;
  int packet_length = 0;
  int packet_count = 0;
  logic [63:0] packet [LONGEST_PACKET];
  int status_causes [8] = '{default: 0};

  logic [63:0] block_words [2][TRIALS][LONGEST_PACKET];
  int block_length [2][TRIALS] = '{default: '{default: 0}};

  task automatic capture();
    logic valid;
    logic [15:0] data;
    valid = dl_valid;
    data = dl_data;
    if (!monitor_on)
      return;
    if ($isunknown(valid) || (valid && $isunknown(data)))
      fail("dl_valid or dl_data unknown");
    if (valid) begin
      word_shift = {word_shift[47:0], data};
      beat++;
      if (beat == 4) begin
        beat = 0;
        take_word(word_shift);
        gap = 0;
      end
    end else begin
      if (beat != 0)
        fail($sformatf("dl_valid fell after %0d beats of a word", beat));
      gap++;
    end
  endtask

  task automatic take_word(input logic [63:0] word);
    if (in_packet && gap > 0)
      fail($sformatf("dl_valid low inside a packet, %0d of %0d words", packet_count, packet_length));
    if (!in_packet) begin
      packet_length = int'(word[61:52]);
      if (word[63:62] == 2'd3 || packet_length < 2 || packet_length > LONGEST_PACKET ||
          (word[63:62] == 2'd2 && packet_length != 4))
        fail($sformatf("word %h is not a packet header", word));
      packet_count = 0;
      in_packet = 1'b1;
    end
    packet[packet_count] = word;
    packet_count++;
    if (packet_count == packet_length) begin
      in_packet = 1'b0;
      if (packet[0][63:62] == 2'd2)
        status_causes[packet[0][38:36]]++;
      else
        keep_block();
    end
  endtask

  task automatic keep_block();
    int channel;
    int line;
    channel = int'(packet[0][62]);
    line = int'(packet[0][51:39]);
    if (line >= TRIALS || packet[0][38:31] != 8'd0) begin
      fail($sformatf("unexpected block packet %h", packet[0]));
      return;
    end
    if (block_length[channel][line] != 0) begin
      fail($sformatf("block packet of channel %0d line %0d repeated", channel, line));
      return;
    end
    for (int w = 0; w < packet_length; w++)
      block_words[channel][line][w] = packet[w];
    block_length[channel][line] = packet_length;
  endtask

  // memory bist outputs

  int bist_stable = 0;
  int bist_low_wait = 0;
  logic last_done = 1'b0;
  logic last_fail = 1'b0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({bist_done, bist_fail}))
        fail("bist_done or bist_fail unknown");
      if (bist_done !== last_done || bist_fail !== last_fail) begin
        if (bist_en && bist_stable < 4)
          fail($sformatf("bist_done or bist_fail changed %0d cycles after the last change", bist_stable));
        if (bist_fail && !last_fail && (last_done || !bist_en))
          fail("bist_fail rose after bist_done or without bist_en");
        if (bist_en && ((!bist_done && last_done) || (!bist_fail && last_fail)))
          fail("bist_done or bist_fail fell while bist_en is high");
        bist_stable = 0;
      end else if (bist_stable < 1000) begin
        bist_stable++;
      end
      bist_low_wait = bist_en ? 0 : bist_low_wait + 1;
      if (!bist_en && bist_low_wait > 8 && (bist_done || bist_fail))
        fail("bist_done or bist_fail high without bist_en");
      last_done = bist_done;
      last_fail = bist_fail;
    end
  end

  // receive words

  task automatic send_word(input bit control, input int idle, input logic [31:0] payload);
    repeat (idle) begin
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_ctl = 1'b0;
    end
    @(negedge rx_clk);
    rx_valid = 1'b1;
    rx_ctl = control;
    {rx_i0, rx_q0, rx_i1, rx_q1} = payload;
  endtask

  task automatic release_rx();
    if (rx_valid) begin
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_ctl = 1'b0;
    end
  endtask

  // memory bist with a fault in one sram

  task automatic run_bist(input bit faulty, input string where);
    realtime limit;
    int causes;
    causes = status_causes[4];
    bist_en = 1'b1;
    limit = $realtime + 200_000.0;
    while (bist_done !== 1'b1 && $realtime < limit)
      @(posedge clk);
    if (bist_done !== 1'b1)
      fail({"bist_done did not rise within 200 us, ", where});
    $display("[%0.1f ns] %s: bist_done with bist_fail %b, %s", $realtime, test_name, bist_fail, where);
    if (faulty && bist_fail !== 1'b1)
      fail({"memory BIST passed a faulty SRAM: ", where});
    if (!faulty && bist_fail !== 1'b0)
      fail({"memory BIST failed fault-free SRAMs: ", where});
    #(500.0);
    if (bist_done !== 1'b1 || bist_fail !== faulty)
      fail("bist_done or bist_fail did not hold until bist_en fell");
    bist_en = 1'b0;
    #(200.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail still high after bist_en fell");
    limit = $realtime + 20_000.0;
    while (status_causes[4] == causes && $realtime < limit)
      #(100.0);
    if (status_causes[4] == causes)
      fail("no status packet with cause 4 after memory BIST");
  endtask

  // march c- with a checkerboard background must show a bridge between two
  // neighbouring bits of one word, whichever SRAM holds it; a failed run
  // must leave nothing behind for the next run on fault-free SRAMs
  task automatic bist_faults();
    int address;
    int position;
    #(100.0);
    if (sram_fault::instances != SRAMS)
      fail($sformatf("%0d SRAM models with fault control, %0d expected", sram_fault::instances, SRAMS));

    for (int target = 0; target < SRAMS; target++) begin
      // odd addresses, below 256 so that the smaller SRAMs hold them too
      address = 2 * ((37 * target + 11) % 128) + 1;
      position = 2 * ((5 * target + 3) % 16);
      sram_fault::target = target;
      sram_fault::kind = sram_fault::BRIDGE;
      sram_fault::address = address;
      sram_fault::position = position;
      run_bist(1'b1, $sformatf("SRAM %0d, bits %0d and %0d of word %0d bridged", target, position, position + 1, address));
    end

    sram_fault::target = 3;
    sram_fault::kind = sram_fault::STUCK_HIGH;
    sram_fault::address = 200;
    sram_fault::position = 17;
    run_bist(1'b1, "SRAM 3, bit 17 of word 200 stuck high");

    sram_fault::target = 8;
    sram_fault::kind = sram_fault::STUCK_LOW;
    sram_fault::address = 6;
    sram_fault::position = 30;
    run_bist(1'b1, "SRAM 8, bit 30 of word 6 stuck low");

    sram_fault::clear();
    run_bist(1'b0, "no fault");
  endtask

  // rate-table write beside the rate choice

  // both channels carry the same samples, so a both-channel table write must
  // give both channels the same rate for each block, on whichever side of the
  // rate choice it lands; the writes sweep across that cycle at six phases of
  // rx_clk against clk
  localparam int TABLE_INDEX = 80;
  localparam int LINE_SAMPLES = 4;
  localparam int FIRST_DELAY = 4;
  localparam int DELAYS = TRIALS / 6;
  localparam real PHASE_STEP = 1.4;
  localparam logic [31:0] LOOP_OFF = 32'h2200_5100;
  localparam logic [31:0] SAMPLE = 32'h0AF6_0AF6;

  function automatic int trial_rate(input int trial);
    return trial < 0 ? RESET_RATE : (trial % 2 == 0 ? 3 : 1);
  endfunction

  task automatic table_write();
    int delay;
    int old_taken;
    int new_taken;
    int rate;
    logic [63:0] header [2];
    realtime limit;

    send_word(1'b1, 4, LOOP_OFF);
    for (int trial = 0; trial < TRIALS; trial++) begin
      delay = FIRST_DELAY + trial % DELAYS;
      if (trial > 0 && trial % DELAYS == 0) begin
        release_rx();
        rx_delay = PHASE_STEP;
      end
      send_word(1'b1, 60, {4'h1, 15'(LINE_SAMPLES - 1), 13'(trial)});
      for (int s = 0; s < LINE_SAMPLES; s++)
        send_word(1'b0, 0, SAMPLE);
      send_word(1'b1, delay, {4'h3, 1'b0, 1'b1, 9'(TABLE_INDEX), 14'd0, 3'(trial_rate(trial))});
    end
    release_rx();

    limit = $realtime + 50_000.0;
    while ((block_length[0][TRIALS - 1] == 0 || block_length[1][TRIALS - 1] == 0) && $realtime < limit)
      #(100.0);
    #(2000.0);

    old_taken = 0;
    new_taken = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int channel = 0; channel < 2; channel++)
        if (block_length[channel][trial] == 0)
          fail($sformatf("no block packet of channel %0d line %0d", channel, trial));
      header[0] = block_words[0][trial][0];
      header[1] = block_words[1][trial][0];
      rate = int'(header[0][18:16]);
      if (header[0][63:62] != 2'd0 || header[1][63:62] != 2'd1)
        fail($sformatf("line %0d: packet types %0d and %0d", trial, header[0][63:62], header[1][63:62]));
      if (header[0][61:0] != header[1][61:0])
        fail($sformatf("line %0d: channel headers %h and %h differ for the same samples and table write",
                       trial, header[0], header[1]));
      for (int w = 1; w < block_length[0][trial]; w++)
        if (block_words[0][trial][w] != block_words[1][trial][w])
          fail($sformatf("line %0d: payload word %0d differs between the channels", trial, w));
      if (header[0][23:19] != 5'd16 || header[0][14:11] != 4'd2)
        fail($sformatf("line %0d: sigma %0d class %0d, the table write expects sigma 16 class 2",
                       trial, header[0][23:19], header[0][14:11]));
      if (rate == trial_rate(trial - 1))
        old_taken++;
      else if (rate == trial_rate(trial))
        new_taken++;
      else
        fail($sformatf("line %0d: rate %0d, neither the entry before (%0d) nor after (%0d) its write",
                       trial, rate, trial_rate(trial - 1), trial_rate(trial)));
    end
    $display("%s: %0d blocks took the entry before the write and %0d the entry after it",
             test_name, old_taken, new_taken);
    if (old_taken == 0 || new_taken == 0)
      fail("the writes do not straddle the rate choice");
  endtask

  // run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #(300.0);
    @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1'b1;
    #(1000.0);

    case (test_name)
      "bist_faults": bist_faults();
      "table_write": table_write();
      default: fail({"unknown test ", test_name});
    endcase

    if (in_packet)
      fail($sformatf("downlink stopped inside a packet, %0d of %0d words", packet_count, packet_length));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(1_500_000.0);
    fail("watchdog: run not finished after 1.5 ms");
  end

endmodule
