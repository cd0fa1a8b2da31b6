module fdbaq_channel #(
  parameter int CHANNEL = 0,
  parameter int RATE_TABLE_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        clk_rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        blk_first,
  input  logic        smp_last,
  input  logic        blk_close,
  input  logic [7:0]  blk_range,
  input  logic [12:0] blk_line,
  input  logic        blk_parity,
  output logic        line_ready,

  input  logic [10:0] loop_setpoint,
  input  logic [2:0]  loop_gain,
  input  logic        loop_enable,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_index,
  input  logic [2:0]  tbl_rate,

  output logic        wr_valid,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_header,
  output logic [10:0] wr_end_ptr,
  input  logic        wr_accept,
  input  logic [10:0] rd_ptr,
  input  logic        word_taken,
  input  logic        skip_valid,
  input  logic [10:0] skip_words,

  output logic [10:0] ledger,
  output logic        ev_block_dropped,
  output logic        ev_block_committed,
  output logic        ev_ring_dropped,

  input  logic        mbist_active,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  logic         smp_keep;
  logic [15:0]  block_sum;

  logic         q_valid;
  logic         q_pop;
  logic [7:0]   q_start_word;
  logic [7:0]   q_count;
  logic [15:0]  q_sum;
  logic [7:0]   q_range;
  logic [12:0]  q_line;
  logic         q_parity;
  logic [9:0]   q_seq;

  logic         alloc_valid;
  logic         alloc_ready;
  logic [7:0]   alloc_start_word;
  logic [7:0]   alloc_count;
  logic [4:0]   alloc_sigma;
  logic [2:0]   alloc_rate;
  logic [3:0]   alloc_class;
  logic         alloc_map_valid;
  logic         alloc_parity;
  logic [7:0]   alloc_range;
  logic [12:0]  alloc_line;
  logic [9:0]   alloc_seq;
  logic [5:0]   alloc_charge;
  logic [149:0] alloc_thresholds;
  logic [216:0] alloc_desc;

  logic         desc_valid;
  logic         desc_ready;
  logic [7:0]   desc_start_word;
  logic [7:0]   desc_count;
  logic [4:0]   desc_sigma;
  logic [2:0]   desc_rate;
  logic [3:0]   desc_class;
  logic         desc_map_valid;
  logic         desc_parity;
  logic [7:0]   desc_range;
  logic [12:0]  desc_line;
  logic [9:0]   desc_seq;
  logic [5:0]   desc_charge;
  logic [149:0] desc_thresholds;
  logic [216:0] slot_desc;

  logic         rd_req;
  logic [7:0]   rd_addr;
  logic         rd_gnt;
  logic [31:0]  rd_data;
  logic         rd_data_valid;
  logic         release_valid;
  logic [7:0]   release_word;

  logic         code_valid;
  logic         code_ready;
  logic [17:0]  code_bits;
  logic [4:0]   code_length;
  logic         code_first;
  logic         code_last;
  logic [7:0]   hdr_count;
  logic [4:0]   hdr_sigma;
  logic [2:0]   hdr_rate;
  logic [3:0]   hdr_class;
  logic         hdr_map_valid;
  logic         hdr_parity;
  logic [7:0]   hdr_range;
  logic [12:0]  hdr_line;
  logic [9:0]   hdr_seq;
  logic [5:0]   hdr_charge;

  logic         commit_valid;
  logic [5:0]   commit_length;
  logic [5:0]   commit_charge;
  logic         drop_valid;
  logic [5:0]   drop_charge;
  logic         close_dropped;
  logic         pack_dropped;
  logic         drop_pending;

  logic         buffer_fail;
  logic         map_fail;

  block_stats u_stats (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .blk_first(blk_first),
    .smp_keep(smp_keep),
    .block_sum(block_sum)
  );

  block_buffer u_bbuf (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .clk_rst_n(clk_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .blk_first(blk_first),
    .smp_last(smp_last),
    .blk_close(blk_close),
    .blk_range(blk_range),
    .blk_line(blk_line),
    .blk_parity(blk_parity),
    .smp_keep(smp_keep),
    .block_sum(block_sum),
    .line_ready(line_ready),
    .q_valid(q_valid),
    .q_pop(q_pop),
    .q_start_word(q_start_word),
    .q_count(q_count),
    .q_sum(q_sum),
    .q_range(q_range),
    .q_line(q_line),
    .q_parity(q_parity),
    .q_seq(q_seq),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .release_valid(release_valid),
    .release_word(release_word),
    .ev_ring_dropped(ev_ring_dropped),
    .ev_block_dropped(close_dropped),
    .mbist_active(mbist_active),
    .mbist_men(mbist_men),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_checker(mbist_checker),
    .mbist_clear(mbist_clear),
    .mbist_fail(buffer_fail)
  );

  rate_alloc #(
    .RATE_TABLE_ENTRIES(RATE_TABLE_ENTRIES)
  ) u_alloc (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .clk_rst_n(clk_rst_n),
    .scan_en(scan_en),
    .q_valid(q_valid),
    .q_pop(q_pop),
    .q_start_word(q_start_word),
    .q_count(q_count),
    .q_sum(q_sum),
    .q_range(q_range),
    .q_line(q_line),
    .q_parity(q_parity),
    .q_seq(q_seq),
    .loop_setpoint(loop_setpoint),
    .loop_gain(loop_gain),
    .loop_enable(loop_enable),
    .tbl_we(tbl_we),
    .tbl_index(tbl_index),
    .tbl_rate(tbl_rate),
    .desc_valid(alloc_valid),
    .desc_ready(alloc_ready),
    .desc_start_word(alloc_start_word),
    .desc_count(alloc_count),
    .desc_sigma(alloc_sigma),
    .desc_rate(alloc_rate),
    .desc_class(alloc_class),
    .desc_map_valid(alloc_map_valid),
    .desc_parity(alloc_parity),
    .desc_range(alloc_range),
    .desc_line(alloc_line),
    .desc_seq(alloc_seq),
    .desc_charge(alloc_charge),
    .desc_thresholds(alloc_thresholds),
    .commit_valid(commit_valid),
    .commit_length(commit_length),
    .commit_charge(commit_charge),
    .drop_valid(drop_valid),
    .drop_charge(drop_charge),
    .word_taken(word_taken),
    .skip_valid(skip_valid),
    .skip_words(skip_words),
    .ledger(ledger),
    .mbist_active(mbist_active),
    .mbist_men(mbist_men),
    .mbist_wen(mbist_wen),
    .mbist_ren(mbist_ren),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_checker(mbist_checker),
    .mbist_clear(mbist_clear),
    .mbist_fail(map_fail)
  );

  // one descriptor waits here, so that the allocator's steps for the next block overlap the
  // quantizer's work on a short block
  assign alloc_desc = {alloc_start_word, alloc_count, alloc_sigma, alloc_rate, alloc_class, alloc_map_valid, alloc_parity, alloc_range, alloc_line, alloc_seq, alloc_charge, alloc_thresholds};

  desc_slot #(
    .WIDTH(217)
  ) u_slot (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(alloc_valid),
    .in_ready(alloc_ready),
    .in_data(alloc_desc),
    .out_valid(desc_valid),
    .out_ready(desc_ready),
    .out_data(slot_desc)
  );

  assign {desc_start_word, desc_count, desc_sigma, desc_rate, desc_class, desc_map_valid, desc_parity, desc_range, desc_line, desc_seq, desc_charge, desc_thresholds} = slot_desc;

  quantizer u_quant (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_start_word(desc_start_word),
    .desc_count(desc_count),
    .desc_sigma(desc_sigma),
    .desc_rate(desc_rate),
    .desc_class(desc_class),
    .desc_map_valid(desc_map_valid),
    .desc_parity(desc_parity),
    .desc_range(desc_range),
    .desc_line(desc_line),
    .desc_seq(desc_seq),
    .desc_charge(desc_charge),
    .desc_thresholds(desc_thresholds),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .release_valid(release_valid),
    .release_word(release_word),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_bits(code_bits),
    .code_length(code_length),
    .code_first(code_first),
    .code_last(code_last),
    .hdr_count(hdr_count),
    .hdr_sigma(hdr_sigma),
    .hdr_rate(hdr_rate),
    .hdr_class(hdr_class),
    .hdr_map_valid(hdr_map_valid),
    .hdr_parity(hdr_parity),
    .hdr_range(hdr_range),
    .hdr_line(hdr_line),
    .hdr_seq(hdr_seq),
    .hdr_charge(hdr_charge)
  );

  packer #(
    .CHANNEL(CHANNEL)
  ) u_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_bits(code_bits),
    .code_length(code_length),
    .code_first(code_first),
    .code_last(code_last),
    .hdr_count(hdr_count),
    .hdr_sigma(hdr_sigma),
    .hdr_rate(hdr_rate),
    .hdr_class(hdr_class),
    .hdr_map_valid(hdr_map_valid),
    .hdr_parity(hdr_parity),
    .hdr_range(hdr_range),
    .hdr_line(hdr_line),
    .hdr_seq(hdr_seq),
    .hdr_charge(hdr_charge),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_header(wr_header),
    .wr_end_ptr(wr_end_ptr),
    .wr_accept(wr_accept),
    .rd_ptr(rd_ptr),
    .commit_valid(commit_valid),
    .commit_length(commit_length),
    .commit_charge(commit_charge),
    .drop_valid(drop_valid),
    .drop_charge(drop_charge),
    .ev_block_dropped(pack_dropped),
    .ev_block_committed(ev_block_committed)
  );

  // dropped blocks
  // the buffer and the packer can each drop a block in the same cycle, so one of the two pulses is
  // held for a cycle; two drops never follow in the next cycle, so one pending flag is enough
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= close_dropped && pack_dropped;
    end
  end

  assign ev_block_dropped = close_dropped || pack_dropped || drop_pending;

  assign mbist_fail = buffer_fail || map_fail;

endmodule
