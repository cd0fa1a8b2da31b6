`timescale 1ns / 1ps

module fourstate_tb;

  localparam real RX_PERIOD = 10.0;
  localparam real DL_PERIOD = 20.0;
  localparam real CAPTURE_LEAD = 0.5;
  localparam int SETTLE_EDGES = 2;
  localparam int LINE_SAMPLES = 300;
  localparam int BIST_LIMIT = 14000;
  localparam int REPORT_LIMIT = 20;

  `include "tb/chip_harness.svh"

  integer unknowns = 0;
  integer unknown_reads = 0;
  integer clk_checks = 0;
  integer dl_checks = 0;
  integer beats_seen = 0;
  integer clk_edges = 0;
  integer dl_edges = 0;
  integer sram_reads [0:9];
  integer seed = 1;
  integer i;

  task report_unknown(input [8*24-1:0] name, input [15:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("[%0.3f ns] UNKNOWN %0s = %b", $realtime, name, value);
    end
  endtask

  // rst_n is low from time 0 and clears every output, so checks start at the third edge of each clock,
  // before rst_n rises, and run to the end
  task capture;
    begin
      dl_edges = dl_edges + 1;
      if (dl_edges > SETTLE_EDGES) begin
        dl_checks = dl_checks + 1;
        if ($isunknown(dl_fclk))
          report_unknown("dl_fclk", {15'd0, dl_fclk});
        if ($isunknown(dl_valid))
          report_unknown("dl_valid", {15'd0, dl_valid});
        else if (dl_valid && $isunknown(dl_data))
          report_unknown("dl_data", dl_data);
        if (dl_valid === 1'b1)
          beats_seen = beats_seen + 1;
      end
    end
  endtask

  // clk outputs, and the downlink outputs again at clk edges
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges > SETTLE_EDGES) begin
      clk_checks = clk_checks + 1;
      if ($isunknown(bist_done))
        report_unknown("bist_done", {15'd0, bist_done});
      if ($isunknown(bist_fail))
        report_unknown("bist_fail", {15'd0, bist_fail});
    end
    if (dl_edges > SETTLE_EDGES) begin
      if ($isunknown(dl_fclk))
        report_unknown("dl_fclk", {15'd0, dl_fclk});
      if ($isunknown(dl_valid))
        report_unknown("dl_valid", {15'd0, dl_valid});
      else if (dl_valid && $isunknown(dl_data))
        report_unknown("dl_data", dl_data);
    end
  end

  // functional-port reads of words that hold unknown bits
`define SRAM_WATCH(index, path) \
  always @(posedge path.A_CLK) begin \
    if (path.A_BIST_EN === 1'b0 && path.A_MEN === 1'b1 && path.A_REN === 1'b1 && path.A_WEN === 1'b0) begin \
      sram_reads[index] = sram_reads[index] + 1; \
      if ($isunknown(path.A_ADDR) || $isunknown(path.i_SRAM_1P_behavioral_bm_bist.memory[path.A_ADDR])) begin \
        unknown_reads = unknown_reads + 1; \
        if (unknown_reads <= REPORT_LIMIT) \
          $display("[%0.3f ns] UNKNOWN READ %0s address %h", $realtime, sram_name(index), path.A_ADDR); \
      end \
    end \
  end

  `SRAM_WATCH(0, dut.u_core.u_chan0.u_bbuf.u_ram.u_macro)
  `SRAM_WATCH(1, dut.u_core.u_chan1.u_bbuf.u_ram.u_macro)
  `SRAM_WATCH(2, dut.u_core.u_chan0.u_alloc.u_map0.u_macro)
  `SRAM_WATCH(3, dut.u_core.u_chan0.u_alloc.u_map1.u_macro)
  `SRAM_WATCH(4, dut.u_core.u_chan1.u_alloc.u_map0.u_macro)
  `SRAM_WATCH(5, dut.u_core.u_chan1.u_alloc.u_map1.u_macro)
  `SRAM_WATCH(6, dut.u_core.u_xbar.u_bank0.u_macro)
  `SRAM_WATCH(7, dut.u_core.u_xbar.u_bank1.u_macro)
  `SRAM_WATCH(8, dut.u_core.u_xbar.u_bank2.u_macro)
  `SRAM_WATCH(9, dut.u_core.u_xbar.u_bank3.u_macro)

  function [8*16-1:0] sram_name(input integer index);
    case (index)
      0: sram_name = "channel 0 ring";
      1: sram_name = "channel 1 ring";
      2: sram_name = "channel 0 map 0";
      3: sram_name = "channel 0 map 1";
      4: sram_name = "channel 1 map 0";
      5: sram_name = "channel 1 map 1";
      6: sram_name = "bank 0";
      7: sram_name = "bank 1";
      8: sram_name = "bank 2";
      default: sram_name = "bank 3";
    endcase
  endfunction

  // known sram contents, to tell register resets from sram reads
  task clear_srams;
    integer i;
    begin
      for (i = 0; i < 256; i = i + 1) begin
        dut.u_core.u_chan0.u_bbuf.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
        dut.u_core.u_chan1.u_bbuf.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
        dut.u_core.u_chan0.u_alloc.u_map0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
        dut.u_core.u_chan0.u_alloc.u_map1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
        dut.u_core.u_chan1.u_alloc.u_map0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
        dut.u_core.u_chan1.u_alloc.u_map1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
      end
      for (i = 0; i < 512; i = i + 1) begin
        dut.u_core.u_xbar.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
        dut.u_core.u_xbar.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
        dut.u_core.u_xbar.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
        dut.u_core.u_xbar.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
      end
    end
  endtask

  // receive words change on the falling edge of rx_clk
  task send_word(input control, input [31:0] payload);
    begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_ctl = control;
      {rx_i0, rx_q0, rx_i1, rx_q1} = payload;
    end
  endtask

  task send_idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(negedge rx_clk);
        rx_valid = 1'b0;
        rx_ctl = 1'b0;
      end
    end
  endtask

  task send_line(input [12:0] number, input integer samples);
    integer i;
    begin
      send_word(1'b1, {4'd1, 15'(samples - 1), number});
      for (i = 0; i < samples; i = i + 1)
        send_word(1'b0, $random(seed));
      send_idle(1);
    end
  endtask

  task wait_quiet(input integer dl_cycles);
    integer quiet;
    begin
      quiet = 0;
      while (quiet < dl_cycles) begin
        @(posedge dl_clk);
        if (dl_valid === 1'b1)
          quiet = 0;
        else
          quiet = quiet + 1;
      end
    end
  endtask

  task run_bist;
    integer cycles;
    begin
      @(negedge clk);
      bist_en = 1'b1;
      cycles = 0;
      while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (bist_done !== 1'b1) begin
        $display("FOURSTATE ERROR bist_done not seen within %0d cycles", BIST_LIMIT);
        unknowns = unknowns + 1;
      end else begin
        $display("[%0.3f ns] bist_done after %0d cycles, bist_fail %b", $realtime, cycles, bist_fail);
      end
      repeat (8) @(posedge clk);
      @(negedge clk);
      bist_en = 1'b0;
    end
  endtask

  initial begin
    for (i = 0; i < 10; i = i + 1)
      sram_reads[i] = 0;
    if ($test$plusargs("sram_known")) begin
      clear_srams();
      $display("sram contents cleared to zero");
    end else begin
      $display("sram contents left unknown");
    end

    // rst_n has been low since time 0 and is released between clock edges
    #300.7;
    rst_n = 1'b1;
    send_idle(20);

    // lines that read map entries of the line before, partly beyond the entries written, then a status request
    send_line(13'd1, LINE_SAMPLES);
    send_line(13'd2, LINE_SAMPLES + 100);
    send_line(13'd3, LINE_SAMPLES - 100);
    send_word(1'b1, {4'd4, 28'd0});
    send_idle(1);
    wait_quiet(400);

    // memory bist, then a line on the restarted pipeline
    run_bist();
    send_idle(50);
    wait_quiet(200);
    send_line(13'd4, LINE_SAMPLES / 2);
    wait_quiet(400);

    $display("checks: %0d at clk edges, %0d at dl_clk edges, %0d beats with dl_valid high",
             clk_checks, dl_checks, beats_seen);
    for (i = 0; i < 10; i = i + 1)
      $display("sram reads: %0d %0s", sram_reads[i], sram_name(i));
    $display("unknown outputs: %0d, unknown sram reads: %0d", unknowns, unknown_reads);
    if (beats_seen == 0)
      $display("FOURSTATE ERROR no downlink traffic");
    if (unknowns == 0 && unknown_reads == 0 && beats_seen > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $display("FOURSTATE END");
    $finish;
  end

endmodule
