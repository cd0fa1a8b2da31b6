module ctrl_decoder #(
  parameter int RATE_TABLE_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [32:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_pop,
  input  logic        line_ready0,
  input  logic        line_ready1,
  output logic        smp_valid,
  output logic [31:0] smp_word,
  output logic        blk_first,
  output logic        smp_last,
  output logic        blk_close,
  output logic [7:0]  blk_range,
  output logic [12:0] blk_line,
  output logic        blk_parity,
  output logic [15:0] drain_rate0,
  output logic [15:0] drain_rate1,
  output logic [10:0] loop_setpoint,
  output logic [2:0]  loop_gain,
  output logic        loop_enable,
  output logic [1:0]  tbl_we,
  output logic [8:0]  tbl_index,
  output logic [2:0]  tbl_rate,
  output logic        status_req_ctrl,
  output logic [2:0]  soft_rst_req,
  output logic        ev_sample_dropped,
  output logic        ev_line_dropped,
  output logic        ev_unknown_word,
  output logic        ev_line_accepted,
  output logic [12:0] last_line
);

  localparam logic [3:0] LINE_START = 4'd1;
  localparam logic [3:0] REG_WRITE = 4'd2;
  localparam logic [3:0] TABLE_WRITE = 4'd3;
  localparam logic [3:0] STATUS_REQUEST = 4'd4;
  localparam logic [3:0] SOFT_RESET = 4'd5;

  logic        word_valid;
  logic        word_ctl;
  logic [31:0] payload;
  logic        take;
  logic        sample_word;
  logic        line_start;
  logic        reg_write;
  logic        table_write;
  logic        status_request;
  logic        soft_reset;
  logic        unknown_opcode;
  logic        line_accept;
  logic        sample_kept;
  logic        block_full;
  logic        line_end;
  logic [8:0]  table_index;
  logic        table_index_valid;
  logic        line_open;
  logic [14:0] remaining;
  logic [6:0]  block_fill;
  logic [7:0]  range_index;
  logic [12:0] line_number;
  logic        next_parity;
  logic        control_word;
  logic        in_reset;
  logic        register_clk;
  logic        line_clk;

  // fifo word register
  assign fifo_pop = !fifo_empty;

  // the read data is the slot that rx_clk writes next while the FIFO is empty, so the register
  // loads only when the synchronized write pointer shows a word
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      word_ctl <= 1'b0;
      payload <= '0;
    end else if (!fifo_empty) begin
      word_ctl <= fifo_data[32];
      payload <= fifo_data[31:0];
    end
  end

  word_loaded: assert property (
    @(posedge clk)
      !clk_rst_n || !$past(clk_rst_n) || $past(!fifo_empty)
      || ({word_ctl, payload} == $past({word_ctl, payload}))
  );

  // words are dropped from the request of a core reset until it ends
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= !fifo_empty;
    end
  end

  assign take = word_valid && !soft_rst_req[0];

  assign sample_word = take && !word_ctl;
  assign line_start = take && word_ctl && payload[31:28] == LINE_START;
  assign reg_write = take && word_ctl && payload[31:28] == REG_WRITE;
  assign table_write = take && word_ctl && payload[31:28] == TABLE_WRITE;
  assign status_request = take && word_ctl && payload[31:28] == STATUS_REQUEST;
  assign soft_reset = take && word_ctl && payload[31:28] == SOFT_RESET;
  assign unknown_opcode = take && word_ctl && (payload[31:28] < LINE_START || payload[31:28] > SOFT_RESET);

  assign table_index = payload[25:17];
  assign table_index_valid = {23'd0, table_index} < RATE_TABLE_ENTRIES;

  assign line_accept = line_start && line_ready0 && line_ready1;
  assign sample_kept = sample_word && line_open;
  assign block_full = block_fill == 7'd127;
  assign line_end = remaining == 15'd0;

  // line and block sequencing
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_open <= 1'b0;
      remaining <= '0;
      block_fill <= '0;
      range_index <= '0;
    end else if (line_start) begin
      line_open <= line_accept;
      remaining <= payload[27:13];
      block_fill <= '0;
      range_index <= '0;
    end else if (sample_kept) begin
      line_open <= !line_end;
      remaining <= remaining - 15'd1;
      if (block_full || line_end) begin
        block_fill <= '0;
      end else begin
        block_fill <= block_fill + 7'd1;
      end
      if (block_full) begin
        range_index <= range_index + 8'd1;
      end
    end
  end

  // channel stream
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      smp_word <= '0;
      blk_first <= 1'b0;
      smp_last <= 1'b0;
      blk_close <= 1'b0;
      blk_range <= '0;
      blk_line <= '0;
      blk_parity <= 1'b0;
    end else begin
      smp_valid <= sample_kept;
      smp_word <= payload;
      blk_first <= sample_kept && block_fill == 7'd0;
      smp_last <= sample_kept && (block_full || line_end);
      blk_close <= line_start && line_open && block_fill != 7'd0;
      blk_range <= range_index;
      blk_line <= line_number;
      blk_parity <= !next_parity;
    end
  end

  // every gate stays open in reset, so that its flops also clear in a simulation whose reset
  // starts low without an edge
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // registers and line fields change only on a control word
  assign control_word = (word_valid && word_ctl) || in_reset;

  clock_gate u_register_gate (
    .clk(clk),
    .enable(control_word),
    .scan_en(scan_en),
    .gated_clk(register_clk)
  );

  clock_gate u_line_gate (
    .clk(clk),
    .enable(control_word),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge register_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      drain_rate0 <= 16'h1AAB;
      drain_rate1 <= 16'h1AAB;
      loop_setpoint <= 11'd256;
      loop_gain <= 3'd5;
      loop_enable <= 1'b1;
    end else begin
      if (reg_write && payload[27:24] == 4'd0) begin
        drain_rate0 <= payload[15:0];
      end
      if (reg_write && payload[27:24] == 4'd1) begin
        drain_rate1 <= payload[15:0];
      end
      if (reg_write && payload[27:24] == 4'd2) begin
        loop_setpoint <= payload[10:0];
        loop_gain <= payload[14:12];
        loop_enable <= payload[15];
      end
    end
  end

  always_ff @(posedge line_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_number <= '0;
      next_parity <= 1'b0;
    end else if (line_accept) begin
      line_number <= payload[12:0];
      next_parity <= !next_parity;
    end
  end

  always_ff @(posedge line_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      last_line <= '0;
    end else if (line_accept) begin
      last_line <= payload[12:0];
    end
  end

  // table writes and requests
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tbl_we <= '0;
      tbl_index <= '0;
      tbl_rate <= '0;
      status_req_ctrl <= 1'b0;
      soft_rst_req <= '0;
      ev_sample_dropped <= 1'b0;
      ev_line_dropped <= 1'b0;
      ev_unknown_word <= 1'b0;
      ev_line_accepted <= 1'b0;
    end else begin
      if (!(table_write && table_index_valid)) begin
        tbl_we <= 2'b00;
      end else if (payload[26]) begin
        tbl_we <= 2'b11;
      end else if (payload[27]) begin
        tbl_we <= 2'b10;
      end else begin
        tbl_we <= 2'b01;
      end
      tbl_index <= table_index;
      tbl_rate <= payload[2:0] > 3'd4 ? 3'd4 : payload[2:0];

      status_req_ctrl <= status_request;
      soft_rst_req <= soft_reset ? payload[2:0] : 3'b000;

      ev_sample_dropped <= sample_word && !line_open;
      ev_line_dropped <= line_start && !line_accept;
      ev_unknown_word <= unknown_opcode || (reg_write && payload[27:24] > 4'd2) || (table_write && !table_index_valid);
      ev_line_accepted <= line_accept;
    end
  end

endmodule
