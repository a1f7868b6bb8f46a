// ============================================================================
// brayer_line_buffer.sv    Six-bank base sample store, two read ports
// ============================================================================

module brayer_line_buffer
  import brayer_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 lb_write_valid,
  input  logic [2:0]           lb_write_bank,
  input  logic [10:0]          lb_write_address,
  input  logic [38:0]          lb_write_data,
  output logic                 lb_word_written,

  input  logic                 rd0_valid,
  output logic                 rd0_ready,
  input  lb_word_t [2:0]       rd0_word,
  output logic                 rd0_data_valid,
  output logic [2:0][38:0]     rd0_data,

  input  logic                 rd1_valid,
  output logic                 rd1_ready,
  input  lb_word_t [2:0]       rd1_word,
  input  logic [2:0][5:0]      rd1_bank_select,
  output logic                 rd1_data_valid,
  output logic [2:0][38:0]     rd1_data,

  input  logic                 bist_select,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [10:0]          bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic [LB_BANKS-1:0]  bist_fail
);

  localparam int WORDS = 3;

  // --------------------------------------------------------------------------
  // Read request decode
  // --------------------------------------------------------------------------

  // Port 1 brings each word's bank as a one-hot select from its own request
  // register, because its ready and the bank choice wait on that port's wire
  // from the residual unit. The binary banks only order the returned words.

  logic [2:0]          read0_bank [WORDS];
  logic [2:0]          read1_bank [WORDS];
  logic [10:0]         read0_address [WORDS];
  logic [10:0]         read1_address [WORDS];
  logic [WORDS-1:0]    read0_enable;
  logic [WORDS-1:0]    read1_enable;
  logic [LB_BANKS-1:0] read0_banks;
  logic [LB_BANKS-1:0] read1_banks;
  logic                read0_accept;
  logic                read1_accept;

  always_comb begin
    read0_banks = '0;
    read1_banks = '0;
    for (int word = 0; word < WORDS; word++) begin
      read0_bank[word]    = lb_bank(rd0_word[word].phase, rd0_word[word].index);
      read1_bank[word]    = lb_bank(rd1_word[word].phase, rd1_word[word].index);
      read0_address[word] = lb_address(rd0_word[word].slot, rd0_word[word].phase, rd0_word[word].index);
      read1_address[word] = lb_address(rd1_word[word].slot, rd1_word[word].phase, rd1_word[word].index);
      read0_enable[word]  = rd0_valid && rd0_word[word].enable;
      read1_enable[word]  = rd1_word[word].enable;
      read1_banks         = read1_banks | rd1_bank_select[word];
      for (int bank = 0; bank < LB_BANKS; bank++) begin
        if (read0_enable[word] && (read0_bank[word] == 3'(bank))) begin
          read0_banks[bank] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending writes, a short queue for each bank
  // --------------------------------------------------------------------------

  // A word waits in its bank's queue for a cycle without a read, until the
  // queue is full. A full queue then writes its oldest word, and the intake's
  // next word takes the freed entry on the same edge. The data registers load
  // only from the intake, and the read arbitration moves only the head
  // pointer, to keep it off the data.
  localparam int QUEUE = 2;
  localparam int QUEUE_BITS = $clog2(QUEUE);

  logic [LB_BANKS-1:0][QUEUE-1:0]         entry_valid;
  logic [LB_BANKS-1:0][QUEUE-1:0][10:0]   entry_address;
  logic [LB_BANKS-1:0][QUEUE-1:0][38:0]   entry_data;
  logic [LB_BANKS-1:0][QUEUE_BITS-1:0]    queue_head;
  logic [LB_BANKS-1:0][QUEUE_BITS-1:0]    queue_tail;
  logic [LB_BANKS-1:0]                    queue_full;
  logic [LB_BANKS-1:0]                    pending_valid;
  logic [10:0]                            pending_address [LB_BANKS];
  logic [38:0]                            pending_data [LB_BANKS];
  logic [LB_BANKS-1:0]                    bank_read;
  logic [LB_BANKS-1:0]                    bank_write;
  logic [LB_BANKS-1:0]                    macro_ce;
  logic [LB_BANKS-1:0]                    macro_we;

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] entry);
    return (entry == QUEUE_BITS'(QUEUE - 1)) ? '0 : entry + 1'b1;
  endfunction

  always_comb begin
    for (int bank = 0; bank < LB_BANKS; bank++) begin
      queue_full[bank]      = &entry_valid[bank];
      pending_valid[bank]   = |entry_valid[bank];
      pending_address[bank] = entry_address[bank][queue_head[bank]];
      pending_data[bank]    = entry_data[bank][queue_head[bank]];
    end
  end

  // A full queue writes ahead of both read ports, so it always has room for
  // the intake's next word. Port 0 waits while any queue is full, to keep the
  // bank map out of the horizontal pass's next read state. Port 1 waits only
  // for its own banks, and for every bank that port 0 asks for.
  assign rd0_ready    = queue_full == '0;
  assign rd1_ready    = ((read0_banks | queue_full) & read1_banks) == '0;
  assign read0_accept = rd0_valid && rd0_ready;
  assign read1_accept = rd1_valid && rd1_ready;

  assign bank_read  = (read0_accept ? read0_banks : '0) | (read1_accept ? read1_banks : '0);
  assign bank_write = pending_valid & ~bank_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      for (int bank = 0; bank < LB_BANKS; bank++) begin
        if (bank_write[bank]) begin
          entry_valid[bank][queue_head[bank]] <= 1'b0;
          queue_head[bank] <= queue_next(queue_head[bank]);
        end
        if (lb_write_valid && (lb_write_bank == 3'(bank))) begin
          entry_valid[bank][queue_tail[bank]] <= 1'b1;
          queue_tail[bank] <= queue_next(queue_tail[bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LB_BANKS; bank++) begin
      if (lb_write_valid && (lb_write_bank == 3'(bank))) begin
        entry_address[bank][queue_tail[bank]] <= lb_write_address;
        entry_data[bank][queue_tail[bank]]    <= lb_write_data;
      end
    end
  end

  // Several banks can write in one cycle, so the pulses are spread out by a
  // small count. The intake offers one word a cycle, which bounds it. Writes
  // are counted from the registered write enables, a cycle after the bank
  // choice, to keep the count off the read arbitration.
  logic [3:0] unreported;
  logic [3:0] reportable;

  always_comb begin
    reportable = unreported;
    for (int bank = 0; bank < LB_BANKS; bank++) begin
      reportable = reportable + 4'(macro_we[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unreported      <= '0;
      lb_word_written <= 1'b0;
    end else begin
      unreported      <= (reportable != 4'd0) ? reportable - 4'd1 : 4'd0;
      lb_word_written <= reportable != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Macro access registers
  // --------------------------------------------------------------------------

  logic [LB_BANKS-1:0][10:0] macro_address;
  logic [38:0]         macro_wdata [LB_BANKS];
  logic [10:0]         read_address [LB_BANKS];

  always_comb begin
    for (int bank = 0; bank < LB_BANKS; bank++) begin
      read_address[bank] = '0;
      for (int word = WORDS - 1; word >= 0; word--) begin
        if (read1_accept && rd1_bank_select[word][bank]) begin
          read_address[bank] = read1_address[word];
        end
      end
      for (int word = WORDS - 1; word >= 0; word--) begin
        if (read0_enable[word] && (read0_bank[word] == 3'(bank))) begin
          read_address[bank] = read0_address[word];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= bank_read | bank_write;
      macro_we <= bank_write;
    end
  end

  // Address and data load in every cycle, as the macro ignores them while
  // idle. A pending word holds until its write, so the data register takes
  // no enable from the read arbitration.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LB_BANKS; bank++) begin
      macro_address[bank] <= bank_read[bank] ? read_address[bank] : pending_address[bank];
      macro_wdata[bank]   <= pending_data[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [38:0] bank_rdata [LB_BANKS];

  brayer_sram_2048x39 u_lb_bank0 (
    .clk         (clk),
    .func_ce     (macro_ce[0]),
    .func_we     (macro_we[0]),
    .func_addr   (macro_address[0]),
    .func_wdata  (macro_wdata[0]),
    .rdata       (bank_rdata[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  brayer_sram_2048x39 u_lb_bank1 (
    .clk         (clk),
    .func_ce     (macro_ce[1]),
    .func_we     (macro_we[1]),
    .func_addr   (macro_address[1]),
    .func_wdata  (macro_wdata[1]),
    .rdata       (bank_rdata[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  brayer_sram_2048x39 u_lb_bank2 (
    .clk         (clk),
    .func_ce     (macro_ce[2]),
    .func_we     (macro_we[2]),
    .func_addr   (macro_address[2]),
    .func_wdata  (macro_wdata[2]),
    .rdata       (bank_rdata[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  brayer_sram_2048x39 u_lb_bank3 (
    .clk         (clk),
    .func_ce     (macro_ce[3]),
    .func_we     (macro_we[3]),
    .func_addr   (macro_address[3]),
    .func_wdata  (macro_wdata[3]),
    .rdata       (bank_rdata[3]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  brayer_sram_2048x39 u_lb_bank4 (
    .clk         (clk),
    .func_ce     (macro_ce[4]),
    .func_we     (macro_we[4]),
    .func_addr   (macro_address[4]),
    .func_wdata  (macro_wdata[4]),
    .rdata       (bank_rdata[4]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  brayer_sram_2048x39 u_lb_bank5 (
    .clk         (clk),
    .func_ce     (macro_ce[5]),
    .func_we     (macro_we[5]),
    .func_addr   (macro_address[5]),
    .func_wdata  (macro_wdata[5]),
    .rdata       (bank_rdata[5]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  // --------------------------------------------------------------------------
  // Bank read registers
  // --------------------------------------------------------------------------

  logic [LB_BANKS-1:0] bank_reading;
  logic [38:0]         bank_data [LB_BANKS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_reading <= '0;
    end else begin
      bank_reading <= macro_ce & ~macro_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LB_BANKS; bank++) begin
      if (bank_reading[bank]) begin
        bank_data[bank] <= bank_rdata[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word order of each port
  // --------------------------------------------------------------------------

  logic [2:0] port0_valid;
  logic [2:0] port1_valid;
  logic [2:0] port0_bank [3][WORDS];
  logic [2:0] port1_bank [3][WORDS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port0_valid <= '0;
      port1_valid <= '0;
    end else begin
      port0_valid <= {port0_valid[1:0], read0_accept};
      port1_valid <= {port1_valid[1:0], read1_accept};
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      port0_bank[0][word] <= read0_bank[word];
      port1_bank[0][word] <= read1_bank[word];
      for (int stage = 1; stage < 3; stage++) begin
        port0_bank[stage][word] <= port0_bank[stage-1][word];
        port1_bank[stage][word] <= port1_bank[stage-1][word];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rd0_data_valid <= 1'b0;
      rd1_data_valid <= 1'b0;
    end else begin
      rd0_data_valid <= port0_valid[2];
      rd1_data_valid <= port1_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (port0_valid[2]) begin
        rd0_data[word] <= bank_data[port0_bank[2][word]];
      end
      if (port1_valid[2]) begin
        rd1_data[word] <= bank_data[port1_bank[2][word]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic read0_collision;
  logic read1_collision;

  always_comb begin
    read0_collision = 1'b0;
    read1_collision = 1'b0;
    for (int first = 0; first < WORDS; first++) begin
      for (int second = first + 1; second < WORDS; second++) begin
        if (read0_enable[first] && read0_enable[second] && (read0_bank[first] == read0_bank[second])) begin
          read0_collision = 1'b1;
        end
        if (read1_enable[first] && read1_enable[second] && (read1_bank[first] == read1_bank[second])) begin
          read1_collision = 1'b1;
        end
      end
    end
  end

  logic read1_select_wrong;

  always_comb begin
    read1_select_wrong = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      if (rd1_bank_select[word] != lb_bank_select(rd1_word[word].enable, rd1_word[word].phase, rd1_word[word].index)) begin
        read1_select_wrong = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!core_reset) begin
      a_port0_banks: assert (!rd0_valid || !read0_collision);
      a_port1_banks: assert (!rd1_valid || !read1_collision);
      a_port1_select: assert (!rd1_valid || !read1_select_wrong);
      a_report_bound: assert (reportable < 4'd8);
      a_queue_room: assert (!lb_write_valid || !queue_full[lb_write_bank] || bank_write[lb_write_bank]);
    end
  end

endmodule
