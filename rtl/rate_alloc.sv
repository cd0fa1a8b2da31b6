module rate_alloc #(
  parameter int RATE_TABLE_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         clk_rst_n,
  input  logic         scan_en,
  input  logic         q_valid,
  output logic         q_pop,
  input  logic [7:0]   q_start_word,
  input  logic [7:0]   q_count,
  input  logic [15:0]  q_sum,
  input  logic [7:0]   q_range,
  input  logic [12:0]  q_line,
  input  logic         q_parity,
  input  logic [9:0]   q_seq,
  input  logic [10:0]  loop_setpoint,
  input  logic [2:0]   loop_gain,
  input  logic         loop_enable,
  input  logic         tbl_we,
  input  logic [8:0]   tbl_index,
  input  logic [2:0]   tbl_rate,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [7:0]   desc_start_word,
  output logic [7:0]   desc_count,
  output logic [4:0]   desc_sigma,
  output logic [2:0]   desc_rate,
  output logic [3:0]   desc_class,
  output logic         desc_map_valid,
  output logic         desc_parity,
  output logic [7:0]   desc_range,
  output logic [12:0]  desc_line,
  output logic [9:0]   desc_seq,
  output logic [5:0]   desc_charge,
  output logic [149:0] desc_thresholds,
  input  logic         commit_valid,
  input  logic [5:0]   commit_length,
  input  logic [5:0]   commit_charge,
  input  logic         drop_valid,
  input  logic [5:0]   drop_charge,
  input  logic         word_taken,
  input  logic         skip_valid,
  input  logic [10:0]  skip_words,
  output logic [10:0]  ledger,
  input  logic         mbist_active,
  input  logic         mbist_men,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_checker,
  input  logic         mbist_clear,
  output logic         mbist_fail
);

  localparam int CLASSES = RATE_TABLE_ENTRIES / 32;
  localparam int CLASS_BITS = $clog2(CLASSES);
  localparam int CLASS_SHIFT = 5 - CLASS_BITS;
  localparam int INDEX_BITS = CLASS_BITS + 5;

  // least mean magnitude of sigma index k + 1
  function automatic logic [10:0] sigma_threshold(input int k);
    case (k)
      0: return 11'd6;
      1: return 11'd7;
      2: return 11'd8;
      3: return 11'd9;
      4: return 11'd11;
      5: return 11'd13;
      6: return 11'd16;
      7: return 11'd18;
      8: return 11'd22;
      9: return 11'd26;
      10: return 11'd31;
      11: return 11'd37;
      12: return 11'd44;
      13: return 11'd52;
      14: return 11'd62;
      15: return 11'd74;
      16: return 11'd88;
      17: return 11'd105;
      18: return 11'd124;
      19: return 11'd148;
      20: return 11'd176;
      21: return 11'd209;
      22: return 11'd249;
      23: return 11'd296;
      24: return 11'd352;
      25: return 11'd419;
      26: return 11'd498;
      27: return 11'd592;
      28: return 11'd704;
      29: return 11'd837;
      30: return 11'd996;
      default: return 11'd2047;
    endcase
  endfunction

  function automatic logic [10:0] sigma_scale(input logic [4:0] sigma);
    case (sigma)
      5'd0: return 11'd5;
      5'd1: return 11'd6;
      5'd2: return 11'd7;
      5'd3: return 11'd8;
      5'd4: return 11'd10;
      5'd5: return 11'd12;
      5'd6: return 11'd14;
      5'd7: return 11'd17;
      5'd8: return 11'd20;
      5'd9: return 11'd24;
      5'd10: return 11'd29;
      5'd11: return 11'd34;
      5'd12: return 11'd40;
      5'd13: return 11'd48;
      5'd14: return 11'd57;
      5'd15: return 11'd68;
      5'd16: return 11'd81;
      5'd17: return 11'd96;
      5'd18: return 11'd114;
      5'd19: return 11'd136;
      5'd20: return 11'd161;
      5'd21: return 11'd192;
      5'd22: return 11'd228;
      5'd23: return 11'd271;
      5'd24: return 11'd323;
      5'd25: return 11'd384;
      5'd26: return 11'd456;
      5'd27: return 11'd543;
      5'd28: return 11'd646;
      5'd29: return 11'd768;
      5'd30: return 11'd913;
      5'd31: return 11'd1086;
      default: return 11'd0;
    endcase
  endfunction

  // zero past the last threshold of the rate
  function automatic logic [6:0] coefficient(input logic [2:0] rate, input logic [3:0] level);
    case ({rate, level})
      {3'd0, 4'd0}: return 7'd13;
      {3'd0, 4'd1}: return 7'd30;
      {3'd1, 4'd0}: return 7'd10;
      {3'd1, 4'd1}: return 7'd20;
      {3'd1, 4'd2}: return 7'd34;
      {3'd2, 4'd0}: return 7'd6;
      {3'd2, 4'd1}: return 7'd14;
      {3'd2, 4'd2}: return 7'd22;
      {3'd2, 4'd3}: return 7'd30;
      {3'd2, 4'd4}: return 7'd42;
      {3'd3, 4'd0}: return 7'd4;
      {3'd3, 4'd1}: return 7'd9;
      {3'd3, 4'd2}: return 7'd14;
      {3'd3, 4'd3}: return 7'd18;
      {3'd3, 4'd4}: return 7'd24;
      {3'd3, 4'd5}: return 7'd30;
      {3'd3, 4'd6}: return 7'd36;
      {3'd3, 4'd7}: return 7'd43;
      {3'd3, 4'd8}: return 7'd53;
      {3'd4, 4'd0}: return 7'd3;
      {3'd4, 4'd1}: return 7'd6;
      {3'd4, 4'd2}: return 7'd9;
      {3'd4, 4'd3}: return 7'd12;
      {3'd4, 4'd4}: return 7'd15;
      {3'd4, 4'd5}: return 7'd18;
      {3'd4, 4'd6}: return 7'd22;
      {3'd4, 4'd7}: return 7'd26;
      {3'd4, 4'd8}: return 7'd30;
      {3'd4, 4'd9}: return 7'd34;
      {3'd4, 4'd10}: return 7'd38;
      {3'd4, 4'd11}: return 7'd43;
      {3'd4, 4'd12}: return 7'd49;
      {3'd4, 4'd13}: return 7'd55;
      {3'd4, 4'd14}: return 7'd64;
      default: return 7'd0;
    endcase
  endfunction

  localparam logic [5:0] STEP_IDLE = 6'd0;
  localparam logic [5:0] STEP_MAP_READ = 6'd1;
  localparam logic [5:0] STEP_CLASS = 6'd4;
  localparam logic [5:0] STEP_DIVIDE_LAST = 6'd11;
  localparam logic [5:0] STEP_SIGMA = 6'd12;
  localparam logic [5:0] STEP_MAP_WRITE = 6'd13;
  localparam logic [5:0] STEP_TABLE = 6'd14;
  localparam logic [5:0] STEP_OFFSET = 6'd15;
  localparam logic [5:0] STEP_RATE = 6'd16;
  localparam logic [5:0] STEP_CHARGE = 6'd17;
  localparam logic [5:0] STEP_COEF_LAST = 6'd31;
  localparam logic [5:0] STEP_DONE = 6'd33;

  logic [5:0]   step;
  logic         setup_phase;
  logic         threshold_phase;
  logic         in_reset;
  logic         desc_clk;
  logic         divide_clk;
  logic         map_clk;
  logic         rate_clk;
  logic [2:0]   threshold_clk;
  logic [10:0]  quotient;
  logic [6:0]   remainder;
  logic [7:0]   partial;
  logic [8:0]   trial;

  logic [10:0]  sigma_in;
  logic [31:0]  above;
  logic [4:0]   sigma_out;

  logic [8:0]   valid_count0;
  logic [8:0]   valid_count1;
  logic         map_hit;
  logic         map0_men;
  logic         map1_men;
  logic         map_wen;
  logic         map_ren;
  logic [14:0]  map_wdata;
  logic [31:0]  map0_rdata;
  logic [31:0]  map1_rdata;
  logic         map0_fail;
  logic         map1_fail;
  logic [14:0]  map0_data;
  logic [14:0]  map1_data;
  logic [14:0]  average;
  logic [15:0]  difference;
  logic [12:0]  average_step;
  logic [14:0]  average_next;

  logic [INDEX_BITS-1:0] table_index;
  logic [2:0]   table_rate;
  logic [2:0]   entry_rate;
  logic [12:0]  error;
  logic [2:0]   gain;
  logic         loop_on;
  logic         force_low;
  logic [12:0]  error_shifted;
  logic [3:0]   offset;
  logic [4:0]   rate_sum;
  logic [10:0]  scale;
  logic [10:0]  charge_bits;
  logic [5:0]   charge_next;
  logic         charge_add;

  logic [3:0]   level;
  logic [6:0]   coef;
  logic         threshold_step;
  logic [17:0]  product;
  logic [10:0]  rounded;
  logic [9:0]   threshold;

  logic [5:0]   event_commit_length;
  logic [5:0]   event_commit_charge;
  logic [5:0]   event_drop_charge;
  logic         event_taken;
  logic [10:0]  event_skip;
  logic [12:0]  event_delta;
  logic [11:0]  ledger_words;
  logic [13:0]  ledger_sum;

  // block sequence
  assign q_pop = (step == STEP_IDLE) & q_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= STEP_IDLE;
      desc_valid <= 1'b0;
    end else begin
      if (q_pop) begin
        step <= STEP_MAP_READ;
      end else if (desc_valid & desc_ready) begin
        step <= STEP_IDLE;
      end else if ((step != STEP_IDLE) && (step != STEP_DONE)) begin
        step <= step + 6'd1;
      end
      desc_valid <= (step == STEP_DONE - 6'd1) | (desc_valid & ~desc_ready);
    end
  end

  // gate enables, set a cycle ahead from the step, which always advances by one from MAP_READ to
  // DONE. setup_phase is high in steps 1 to 17 and threshold_phase in steps 16 to 32. All three
  // are high in reset, so that the gated flops also clear in a simulation whose reset starts low
  // without an edge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      setup_phase <= 1'b1;
      threshold_phase <= 1'b1;
      in_reset <= 1'b1;
    end else begin
      setup_phase <= q_pop | ((step >= STEP_MAP_READ) && (step < STEP_CHARGE));
      threshold_phase <= (step >= STEP_OFFSET) && (step < STEP_DONE - 6'd1);
      in_reset <= 1'b0;
    end
  end

  clock_gate u_desc_gate (
    .clk(clk),
    .enable(q_valid | in_reset),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_start_word <= '0;
      desc_count <= '0;
      desc_range <= '0;
      desc_line <= '0;
      desc_parity <= 1'b0;
      desc_seq <= '0;
    end else if (q_pop) begin
      desc_start_word <= q_start_word;
      desc_count <= q_count;
      desc_range <= q_range;
      desc_line <= q_line;
      desc_parity <= q_parity;
      desc_seq <= q_seq;
    end
  end

  // mean magnitude, floor(4 * S / n), one quotient bit a step
  assign partial = {remainder, quotient[10]};
  assign trial = {1'b0, partial} - {1'b0, desc_count};

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(q_valid | setup_phase),
    .scan_en(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (q_pop) begin
      remainder <= q_sum[15:9];
      quotient <= {q_sum[8:0], 2'b00};
    end else if ((step >= STEP_MAP_READ) && (step <= STEP_DIVIDE_LAST)) begin
      remainder <= trial[8] ? partial[6:0] : trial[6:0];
      quotient <= {quotient[9:0], ~trial[8]};
    end
  end

  // sigma index, shared by the class and the block
  assign sigma_in = (step == STEP_CLASS) ? average[14:4] : quotient;

  always_comb begin
    above[31] = 1'b0;
    for (int k = 0; k < 31; k++) begin
      above[k] = sigma_in >= sigma_threshold(k);
    end
  end

  always_comb begin
    sigma_out = '0;
    for (int k = 1; k < 32; k++) begin
      if (above[k-1] && !above[k]) begin
        sigma_out = sigma_out | 5'(k);
      end
    end
  end

  // intensity map, the read data of bank 1 - p stays on its outputs until that bank is read again
  assign average = desc_parity ? map0_data : map1_data;
  assign map_hit = {1'b0, desc_range} < (desc_parity ? valid_count0 : valid_count1);
  assign difference = {1'b0, quotient, 4'd0} - {1'b0, average};
  assign average_next = desc_map_valid ? average + {{2{average_step[12]}}, average_step} : {quotient, 4'd0};

  // map port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map0_men <= 1'b0;
      map1_men <= 1'b0;
      map_wen <= 1'b0;
      map_ren <= 1'b0;
    end else begin
      map0_men <= 1'b0;
      map1_men <= 1'b0;
      map_wen <= 1'b0;
      map_ren <= 1'b0;

      // read bank 1 - p only where the entry has been written
      if (step == STEP_MAP_READ) begin
        map0_men <= map_hit & desc_parity;
        map1_men <= map_hit & ~desc_parity;
        map_ren <= map_hit;
      end

      if (step == STEP_MAP_WRITE) begin
        map0_men <= ~desc_parity;
        map1_men <= desc_parity;
        map_wen <= 1'b1;
      end
    end
  end

  // map state
  clock_gate u_map_gate (
    .clk(clk),
    .enable(setup_phase),
    .scan_en(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_count0 <= '0;
      valid_count1 <= '0;
      map_wdata <= '0;
      desc_map_valid <= 1'b0;
      average_step <= '0;
      desc_class <= '0;
      desc_sigma <= '0;
    end else begin
      if (step == STEP_MAP_READ) begin
        desc_map_valid <= map_hit;
      end

      if (step == STEP_CLASS) begin
        if (desc_map_valid) begin
          desc_class <= 4'(sigma_out >> CLASS_SHIFT);
        end else begin
          desc_class <= 4'(CLASSES / 2);
        end
      end

      if (step == STEP_SIGMA) begin
        desc_sigma <= sigma_out;
        average_step <= 13'($signed(difference) >>> 3);
      end

      if (step == STEP_MAP_WRITE) begin
        map_wdata <= average_next;
        // a range block lost before this unit would leave a hole, so the count only grows by one entry
        if (desc_parity && ({1'b0, desc_range} <= valid_count1)) begin
          valid_count1 <= {1'b0, desc_range} + 9'd1;
        end
        if (!desc_parity && ({1'b0, desc_range} <= valid_count0)) begin
          valid_count0 <= {1'b0, desc_range} + 9'd1;
        end
      end
    end
  end

  sram_256x32 u_map0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .men(map0_men),
    .wen(map_wen),
    .ren(map_ren),
    .addr(desc_range),
    .wdata({17'd0, map_wdata}),
    .rdata(map0_rdata),
    .mbist_active(mbist_active),
    .mbist_men(mbist_men),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_checker(mbist_checker),
    .mbist_clear(mbist_clear),
    .mbist_fail(map0_fail)
  );

  sram_256x32 u_map1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .men(map1_men),
    .wen(map_wen),
    .ren(map_ren),
    .addr(desc_range),
    .wdata({17'd0, map_wdata}),
    .rdata(map1_rdata),
    .mbist_active(mbist_active),
    .mbist_men(mbist_men),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_checker(mbist_checker),
    .mbist_clear(mbist_clear),
    .mbist_fail(map1_fail)
  );

  assign mbist_fail = map0_fail | map1_fail;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map0_data <= '0;
      map1_data <= '0;
    end else begin
      map0_data <= map0_rdata[14:0];
      map1_data <= map1_rdata[14:0];
    end
  end

  // rate table
  rate_table #(
    .ENTRIES(RATE_TABLE_ENTRIES)
  ) u_table (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .scan_en(scan_en),
    .write_enable(tbl_we),
    .write_index(tbl_index),
    .write_rate(tbl_rate),
    .read_index(table_index),
    .read_rate(table_rate)
  );

  // occupancy offset and rate
  assign error_shifted = $signed(error) >>> gain;
  assign rate_sum = {2'd0, entry_rate} + {offset[3], offset};

  always_comb begin
    case (desc_rate)
      3'd0: charge_bits = {3'd0, desc_count} * 11'd3;
      3'd1: charge_bits = {3'd0, desc_count} * 11'd4;
      3'd2: charge_bits = {3'd0, desc_count} * 11'd4;
      3'd3: charge_bits = {3'd0, desc_count} * 11'd6;
      default: charge_bits = {3'd0, desc_count} * 11'd9;
    endcase
  end

  // W(rate, n) = 1 + ceil(n * MAXBITS / 32)
  assign charge_next = 6'((charge_bits + 11'd31) >> 5) + 6'd1;

  // rate state
  clock_gate u_rate_gate (
    .clk(clk),
    .enable(setup_phase),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_index <= '0;
      scale <= '0;
      entry_rate <= '0;
      error <= '0;
      gain <= '0;
      loop_on <= 1'b0;
      force_low <= 1'b0;
      offset <= '0;
      desc_rate <= '0;
      desc_charge <= '0;
    end else begin
      if (step == STEP_MAP_WRITE) begin
        table_index <= {desc_class[CLASS_BITS-1:0], desc_sigma};
        scale <= sigma_scale(desc_sigma);
      end

      // every loop field of one choice is taken in the same cycle, so that a LOOP write never
      // splits a choice between its old and new values
      if (step == STEP_TABLE) begin
        entry_rate <= table_rate;
        error <= {2'd0, loop_setpoint} - {1'b0, ledger_words};
        gain <= loop_gain;
        loop_on <= loop_enable;
        force_low <= ledger_words > 12'd768;
      end

      if (step == STEP_OFFSET) begin
        if (!loop_on) begin
          offset <= '0;
        end else if ($signed(error_shifted) > 13'sd4) begin
          offset <= 4'd4;
        end else if ($signed(error_shifted) < -13'sd4) begin
          offset <= 4'b1100;
        end else begin
          offset <= error_shifted[3:0];
        end
      end

      if (step == STEP_RATE) begin
        if (force_low || rate_sum[4]) begin
          desc_rate <= 3'd0;
        end else if (rate_sum > 5'd4) begin
          desc_rate <= 3'd4;
        end else begin
          desc_rate <= rate_sum[2:0];
        end
      end

      if (step == STEP_CHARGE) begin
        desc_charge <= charge_next;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      charge_add <= 1'b0;
    end else begin
      charge_add <= step == STEP_CHARGE;
    end
  end

  // thresholds, one product a step
  assign threshold_step = (step > STEP_CHARGE) && (step < STEP_DONE);
  assign product = {7'd0, scale} * {11'd0, coef};
  assign rounded = 11'((product + 18'd64) >> 7);
  assign threshold = ((coef == 7'd0) || rounded[10]) ? 10'd1023 : rounded[9:0];

  for (genvar i = 0; i < 3; i++) begin : g_threshold_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(threshold_phase),
      .scan_en(scan_en),
      .gated_clk(threshold_clk[i])
    );
  end

  // threshold 15 enters at the top and threshold 1 ends in bits [9:0]
  always_ff @(posedge threshold_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      level <= '0;
      coef <= '0;
      desc_thresholds[149:100] <= '0;
    end else begin
      if (step == STEP_RATE) begin
        level <= 4'd0;
      end else if ((step >= STEP_CHARGE) && (step <= STEP_COEF_LAST)) begin
        coef <= coefficient(desc_rate, level);
        level <= level + 4'd1;
      end

      if (threshold_step) begin
        desc_thresholds[149:100] <= {threshold, desc_thresholds[149:110]};
      end
    end
  end

  always_ff @(posedge threshold_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_thresholds[99:50] <= '0;
    end else if (threshold_step) begin
      desc_thresholds[99:50] <= desc_thresholds[109:60];
    end
  end

  always_ff @(posedge threshold_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_thresholds[49:0] <= '0;
    end else if (threshold_step) begin
      desc_thresholds[49:0] <= desc_thresholds[59:10];
    end
  end

  // ledger, with the events of one cycle applied together three cycles later
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_commit_length <= '0;
      event_commit_charge <= '0;
      event_drop_charge <= '0;
      event_taken <= 1'b0;
      event_skip <= '0;
      event_delta <= '0;
      ledger_words <= '0;
    end else begin
      event_commit_length <= commit_valid ? commit_length : 6'd0;
      event_commit_charge <= commit_valid ? commit_charge : 6'd0;
      event_drop_charge <= drop_valid ? drop_charge : 6'd0;
      event_taken <= word_taken;
      event_skip <= skip_valid ? skip_words : 11'd0;
      event_delta <= {7'd0, event_commit_length} - {7'd0, event_commit_charge} - {7'd0, event_drop_charge} - {12'd0, event_taken} - {2'd0, event_skip};
      // saturate, so that a stray event can never wrap the ledger and pin the rate at 0
      if (ledger_sum[13]) begin
        ledger_words <= 12'd0;
      end else if (ledger_sum[12]) begin
        ledger_words <= 12'hfff;
      end else begin
        ledger_words <= ledger_sum[11:0];
      end
    end
  end

  assign ledger_sum = {2'd0, ledger_words} + {event_delta[12], event_delta} + {8'd0, charge_add ? desc_charge : 6'd0};
  assign ledger = ledger_words[11] ? 11'h7ff : ledger_words[10:0];

endmodule
