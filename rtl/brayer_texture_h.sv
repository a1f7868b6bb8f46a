// ============================================================================
// brayer_texture_h.sv    Horizontal texture pass into the ping-pong buffer
// ============================================================================

module brayer_texture_h
  import brayer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  job_t                 job,
  input  logic                 job_valid,
  output logic                 job_ready,

  output logic                 rd0_valid,
  input  logic                 rd0_ready,
  output lb_word_t [2:0]       rd0_word,
  input  logic                 rd0_data_valid,
  input  logic [2:0][38:0]     rd0_data,
  output logic                 texture_read_done,

  input  logic                 write_ready,
  output logic                 write_valid,
  output logic [5:0]           write_address,
  output logic [255:0]         write_data,
  output logic                 write_last,
  output logic [6:0]           write_descriptor
);

  // --------------------------------------------------------------------------
  // Position tables
  // --------------------------------------------------------------------------

  // Columns are taken relative to the first base column of MB m0, which is
  // enh_x div 2 at ratio 2 and 2 x (enh_x div 3) at ratio 1.5, with s the
  // remainder. Each MB reads a window of four luma or three chroma words
  // that covers base MBs A and A + 1.
  typedef logic [8:0] tap_entry_t;   // {ref_b, phase[3:0], first_tap[3:0]}

  function automatic int floor_div(input int value, input int divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int window_word(input int ratio, input int s, input int chroma);
    int width;
    int first;
    width = (chroma != 0) ? 8 : 16;
    first = floor_div(int'(base_position(1'(ratio), 12'(width * s))), 16) - 1;
    return floor_div(first, 4);
  endfunction

  function automatic int left_mb(input int ratio, input int s, input int chroma);
    int width;
    int first;
    width = (chroma != 0) ? 8 : 16;
    first = floor_div(int'(base_position(1'(ratio), 12'(width * s))), 16) - 1;
    return floor_div(first, width);
  endfunction

  typedef tap_entry_t tap_table_t [256];

  function automatic tap_table_t tap_table_build();
    tap_table_t table_value;
    int width;
    int position;
    int first;
    int reference;
    for (int key = 0; key < 256; key++) begin
      int ratio;
      int s;
      int chroma;
      int column;
      ratio  = key >> 7;
      s      = (key >> 5) & 3;
      chroma = (key >> 4) & 1;
      column = (chroma != 0) ? (key & 7) : (key & 15);
      width  = (chroma != 0) ? 8 : 16;
      table_value[key] = '0;
      if (s < ((ratio != 0) ? 3 : 2)) begin
        position  = int'(base_position(1'(ratio), 12'(width * s + column)));
        first     = floor_div(position, 16) - 1 - 4 * window_word(ratio, s, chroma);
        reference = floor_div(floor_div(position + 8, 16), width);
        table_value[key] = {1'(reference != left_mb(ratio, s, chroma)), 4'(position & 15), 4'(first)};
      end
    end
    return table_value;
  endfunction

  localparam tap_table_t TAP_TABLE = tap_table_build();

  // Window word k of {ratio, s, chroma, k}: {in MB A + 1, column in its MB[1:0]}
  typedef logic [2:0] word_entry_t;
  typedef word_entry_t window_table_t [64];

  function automatic window_table_t window_table_build();
    window_table_t table_value;
    int word;
    int per_mb;
    for (int key = 0; key < 64; key++) begin
      int ratio;
      int s;
      int chroma;
      int k;
      ratio  = key >> 5;
      s      = (key >> 3) & 3;
      chroma = (key >> 2) & 1;
      k      = key & 3;
      per_mb = (chroma != 0) ? 2 : 4;
      table_value[key] = '0;
      if (s < ((ratio != 0) ? 3 : 2)) begin
        word = window_word(ratio, s, chroma) + k;
        table_value[key] = {1'(floor_div(word, per_mb) != left_mb(ratio, s, chroma)),
                            2'(word - per_mb * floor_div(word, per_mb))};
      end
    end
    return table_value;
  endfunction

  localparam window_table_t WINDOW_TABLE = window_table_build();

  // Window index of the first column of MB A + 1, for {ratio, s, chroma}
  typedef logic [3:0] boundary_table_t [16];

  function automatic boundary_table_t boundary_table_build();
    boundary_table_t table_value;
    for (int key = 0; key < 16; key++) begin
      int ratio;
      int s;
      int chroma;
      int width;
      ratio  = key >> 3;
      s      = (key >> 1) & 3;
      chroma = key & 1;
      width  = (chroma != 0) ? 8 : 16;
      table_value[key] = '0;
      if (s < ((ratio != 0) ? 3 : 2)) begin
        table_value[key] = 4'(width * (left_mb(ratio, s, chroma) + 1) - 4 * window_word(ratio, s, chroma));
      end
    end
    return table_value;
  endfunction

  localparam boundary_table_t BOUNDARY_TABLE = boundary_table_build();

  // Base lines of row k reached by the vertical taps, for {ratio, q, chroma}:
  // {first[3:0], last[3:0]}
  typedef logic [7:0] range_table_t [16];

  function automatic range_table_t range_table_build();
    range_table_t table_value;
    for (int key = 0; key < 16; key++) begin
      int ratio;
      int q;
      int chroma;
      int height;
      int low;
      int high;
      int line;
      int position;
      ratio  = key >> 3;
      q      = (key >> 1) & 3;
      chroma = key & 1;
      height = (chroma != 0) ? 8 : 16;
      low    = height - 1;
      high   = 0;
      table_value[key] = '0;
      if (q < ((ratio != 0) ? 3 : 2)) begin
        for (int y = 0; y < height; y++) begin
          position = int'(base_position(1'(ratio), 12'(height * q + y))) - ((q == 2) ? 16 * height : 0);
          for (int t = 0; t < 4; t++) begin
            line = floor_div(position, 16) - 1 + t;
            line = (line < 0) ? 0 : ((line > height - 1) ? height - 1 : line);
            low  = (line < low) ? line : low;
            high = (line > high) ? line : high;
          end
        end
        table_value[key] = {4'(low), 4'(high)};
      end
    end
    return table_value;
  endfunction

  localparam range_table_t RANGE_TABLE = range_table_build();

  // Tap magnitudes: the outer taps are never positive and the inner taps
  // never negative, so the filter multiplies by 3-bit and 6-bit magnitudes
  // and subtracts the outer products.
  typedef logic [5:0] coefficient_table_t [128];

  function automatic coefficient_table_t coefficient_table_build();
    coefficient_table_t table_value;
    int value;
    for (int key = 0; key < 128; key++) begin
      if (key >= 64) begin
        value = int'(chroma_tap(4'(key >> 2), 2'(key)));
      end else begin
        value = int'(luma_tap(4'(key >> 2), 2'(key)));
      end
      table_value[key] = 6'((value < 0) ? -value : value);
    end
    return table_value;
  endfunction

  localparam coefficient_table_t COEFFICIENT_TABLE = coefficient_table_build();

  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [3:0] sum;
    sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    case (sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:       return 2'd1;
      default:                       return 2'd2;
    endcase
  endfunction

  function automatic logic intra_flag(input logic [5:0] intra, input logic [2:0] index);
    return (index < 3'd6) ? intra[index] : 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Job preparation
  // --------------------------------------------------------------------------

  localparam int PREP_CYCLES = 5;

  job_t       job_q;
  logic       job_held;
  logic [2:0] prep_count;
  logic       prep_done;
  logic       mb_start;

  assign job_ready = !job_held;
  assign prep_done = job_held && (prep_count == 3'(PREP_CYCLES));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_held   <= 1'b0;
      prep_count <= '0;
    end else if (job_valid && job_ready) begin
      job_held   <= 1'b1;
      prep_count <= '0;
    end else if (mb_start) begin
      job_held <= 1'b0;
    end else if (job_held && !prep_done) begin
      prep_count <= prep_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_q <= job;
    end
  end

  // The stages below recompute from the held job every cycle, so their
  // outputs are settled once prep_count has counted PREP_CYCLES.

  // stage 1
  logic [6:0] third_q;
  logic [8:0] enh_width_q;
  logic       upper_row_q;
  logic [6:0] row_slot_q;
  logic [1:0] q_q;
  logic [7:0] row_third;

  assign row_third = job_q.texture_row + {1'b0, job_q.texture_row[7:1]};

  always_ff @(posedge clk) begin
    third_q     <= 7'((16'(job_q.enh_x) * 16'd171) >> 9);
    enh_width_q <= job_q.cfg.ratio ? (9'(job_q.cfg.base_width) + 9'(job_q.cfg.base_width[7:1]))
                                   : {job_q.cfg.base_width, 1'b0};
    upper_row_q <= job_q.texture_row != job_q.row_lo;
    row_slot_q  <= job_q.base_slot + ((job_q.texture_row != job_q.row_lo) ? job_q.cfg.base_width[6:0] : 7'd0);
    if (!job_q.cfg.ratio) begin
      q_q <= {1'b0, job_q.enh_y[0]};
    end else if (job_q.texture_row[0]) begin
      q_q <= 2'd2;
    end else begin
      q_q <= (job_q.enh_y == row_third) ? 2'd0 : 2'd1;
    end
  end

  // stage 2
  logic [1:0] s_q;
  logic [7:0] m0_q;
  logic       out_a_q;
  logic       out_b_q;

  always_ff @(posedge clk) begin
    if (job_q.cfg.ratio) begin
      s_q  <= 2'(job_q.enh_x - 8'(third_q) - {third_q, 1'b0});
      m0_q <= {third_q, 1'b0};
    end else begin
      s_q  <= {1'b0, job_q.enh_x[0]};
      m0_q <= {1'b0, job_q.enh_x[7:1]};
    end
    out_a_q <= job_q.enh_x == 8'd0;
    out_b_q <= 9'(job_q.enh_x) == enh_width_q - 9'd1;
  end

  // stage 3
  logic signed [9:0] left_rel;
  logic signed [9:0] mb_a_q;
  logic [1:0]        m0_phase_q;

  always_comb begin
    if (s_q == 2'd0) begin
      left_rel = -10'sd1;
    end else if (s_q == 2'd2) begin
      left_rel = 10'sd1;
    end else begin
      left_rel = 10'sd0;
    end
  end

  always_ff @(posedge clk) begin
    mb_a_q     <= signed'({2'b00, m0_q}) + left_rel;
    m0_phase_q <= mod3(m0_q);
  end

  // stage 4
  logic signed [9:0] column_a_q;
  logic [1:0]        phase_a_q;

  always_ff @(posedge clk) begin
    column_a_q <= mb_a_q - signed'({2'b00, job_q.col_lo});
    case ({m0_phase_q, s_q})
      {2'd0, 2'd0}:            phase_a_q <= 2'd2;
      {2'd1, 2'd0}:            phase_a_q <= 2'd0;
      {2'd2, 2'd0}:            phase_a_q <= 2'd1;
      {2'd0, 2'd2}:            phase_a_q <= 2'd1;
      {2'd1, 2'd2}:            phase_a_q <= 2'd2;
      {2'd2, 2'd2}:            phase_a_q <= 2'd0;
      default:                 phase_a_q <= m0_phase_q;
    endcase
  end

  // stage 5
  logic [6:0] slot_a_q;
  logic [6:0] slot_b_q;
  logic [1:0] phase_b_q;
  logic       bad_a_q;
  logic       bad_b_q;
  logic [2:0] flag_a;
  logic [2:0] flag_b;

  assign flag_a = 3'(column_a_q) + (upper_row_q ? 3'd3 : 3'd0);
  assign flag_b = flag_a + 3'd1;

  always_ff @(posedge clk) begin
    slot_a_q  <= row_slot_q + 7'(column_a_q);
    slot_b_q  <= row_slot_q + 7'(column_a_q) + 7'd1;
    phase_b_q <= (phase_a_q == 2'd2) ? 2'd0 : phase_a_q + 2'd1;
    bad_a_q   <= out_a_q || !intra_flag(job_q.intra, flag_a);
    bad_b_q   <= out_b_q || !intra_flag(job_q.intra, flag_b);
  end

  // --------------------------------------------------------------------------
  // Line-buffer read sequence
  // --------------------------------------------------------------------------

  // Lane groups that end a line early need a fourth line register to keep
  // every lane busy.
  localparam int ENTRIES = ((16 % LANES) != 0) ? 4 : 3;

  function automatic logic [1:0] entry_after(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  typedef struct packed {
    logic       chroma;
    logic       ratio;
    logic [1:0] s;
    logic       bad_a;
    logic       bad_b;
    logic [4:0] address;
    logic       mb_last;
    logic [6:0] descriptor;
  } line_meta_t;

  typedef struct packed {
    logic [4:0] address;
    logic       mb_last;
    logic [6:0] descriptor;
  } line_tag_t;

  typedef lb_word_t [2:0] request_t;

  logic                 run_q;
  logic                 run_ratio_q;
  logic [1:0]           run_s_q;
  logic                 run_bad_a_q;
  logic                 run_bad_b_q;
  logic                 run_out_a_q;
  logic                 run_out_b_q;
  logic [6:0]           run_slot_a_q;
  logic [6:0]           run_slot_b_q;
  logic [1:0]           run_phase_a_q;
  logic [1:0]           run_phase_b_q;
  logic [6:0]           run_descriptor_q;
  logic [3:0]           luma_last_q;
  logic [3:0]           chroma_first_q;
  logic [3:0]           chroma_last_q;
  logic                 read_chroma_q;
  logic [3:0]           read_line_q;
  logic                 read_half_q;
  logic [1:0]           read_entry_q;
  logic                 read_chroma_next;
  logic [3:0]           read_line_next;
  logic                 read_half_next;
  logic [1:0]           read_entry_next;
  logic                 read_fire;
  logic                 read_line_last;
  logic [ENTRIES-1:0]   entry_busy_q;
  logic [ENTRIES-1:0]   entry_free;
  line_meta_t [ENTRIES-1:0] entry_meta_q;
  logic [7:0]           range_luma;
  logic [7:0]           range_chroma;

  assign range_luma   = RANGE_TABLE[{job_q.cfg.ratio, q_q, 1'b0}];
  assign range_chroma = RANGE_TABLE[{job_q.cfg.ratio, q_q, 1'b1}];

  assign mb_start = prep_done && (!run_q || (read_fire && read_line_last && read_chroma_q));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_q <= 1'b0;
    end else if (mb_start) begin
      run_q <= 1'b1;
    end else if (read_fire && read_line_last && read_chroma_q) begin
      run_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      run_ratio_q      <= job_q.cfg.ratio;
      run_s_q          <= s_q;
      run_bad_a_q      <= bad_a_q;
      run_bad_b_q      <= bad_b_q;
      run_out_a_q      <= out_a_q;
      run_out_b_q      <= out_b_q;
      run_slot_a_q     <= slot_a_q;
      run_slot_b_q     <= slot_b_q;
      run_phase_a_q    <= phase_a_q;
      run_phase_b_q    <= phase_b_q;
      run_descriptor_q <= {job_q.tile_slot, job_q.cfg.ratio, q_q};
      luma_last_q      <= range_luma[3:0];
      chroma_first_q   <= range_chroma[7:4];
      chroma_last_q    <= range_chroma[3:0];
    end
  end

  assign read_line_last = read_half_q && (read_chroma_q ? (read_line_q == chroma_last_q) : 1'b0);
  assign rd0_valid      = run_q && (read_half_q || !entry_busy_q[read_entry_q]);
  assign read_fire      = rd0_valid && rd0_ready;

  // Next read state
  always_comb begin
    read_half_next   = read_half_q;
    read_chroma_next = read_chroma_q;
    read_line_next   = read_line_q;
    read_entry_next  = read_entry_q;
    if (core_reset) begin
      read_half_next  = 1'b0;
      read_entry_next = '0;
    end else if (mb_start) begin
      read_half_next   = 1'b0;
      read_chroma_next = 1'b0;
      read_line_next   = range_luma[7:4];
      if (read_fire) begin
        read_entry_next = entry_after(read_entry_q);
      end
    end else if (read_fire) begin
      read_half_next = !read_half_q;
      if (read_half_q) begin
        read_entry_next = entry_after(read_entry_q);
        if (!read_chroma_q && (read_line_q == luma_last_q)) begin
          read_chroma_next = 1'b1;
          read_line_next   = chroma_first_q;
        end else begin
          read_line_next = read_line_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_half_q   <= read_half_next;
    read_chroma_q <= read_chroma_next;
    read_line_q   <= read_line_next;
    read_entry_q  <= read_entry_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      texture_read_done <= 1'b0;
    end else begin
      texture_read_done <= read_fire && read_line_last && read_chroma_q;
    end
  end

  // Words of the request
  function automatic request_t request_words(input logic            chroma,
                                             input logic            half,
                                             input logic [3:0]      line,
                                             input logic            ratio,
                                             input logic [1:0]      s,
                                             input logic [1:0]      out,
                                             input logic [1:0][6:0] slot,
                                             input logic [1:0][1:0] phase);
    request_t words;
    for (int k = 0; k < 3; k++) begin
      logic [2:0] layout;
      logic [1:0] window_k;
      logic [6:0] index;
      window_k = chroma ? 2'(k) : (half ? 2'd3 : 2'(k));
      layout   = WINDOW_TABLE[{ratio, s, chroma, window_k}];
      if (!chroma) begin
        index = {1'b0, line, layout[1:0]};
      end else if (!half) begin
        index = 7'd64 + {3'b000, line[2:0], layout[0]};
      end else begin
        index = 7'd80 + {3'b000, line[2:0], layout[0]};
      end
      words[k].enable = !out[layout[2]] && (chroma || !half || k == 0);
      words[k].slot   = slot[layout[2]];
      words[k].index  = index;
      words[k].phase  = phase[layout[2]];
    end
    return words;
  endfunction

  // The words are registered from the next read state to start the line
  // buffer's bank decode at flip-flops. At mb_start the run values being
  // loaded are used.
  always_ff @(posedge clk) begin
    if (mb_start) begin
      rd0_word <= request_words(read_chroma_next, read_half_next, read_line_next, job_q.cfg.ratio, s_q,
                                {out_b_q, out_a_q}, {slot_b_q, slot_a_q}, {phase_b_q, phase_a_q});
    end else begin
      rd0_word <= request_words(read_chroma_next, read_half_next, read_line_next, run_ratio_q, run_s_q,
                                {run_out_b_q, run_out_a_q}, {run_slot_b_q, run_slot_a_q},
                                {run_phase_b_q, run_phase_a_q});
    end
  end

  always @(posedge clk) begin
    if (!core_reset) begin
      a_request_words: assert (!rd0_valid
                               || rd0_word == request_words(read_chroma_q, read_half_q, read_line_q, run_ratio_q, run_s_q,
                                                            {run_out_b_q, run_out_a_q}, {run_slot_b_q, run_slot_a_q},
                                                            {run_phase_b_q, run_phase_a_q}));
    end
  end

  // --------------------------------------------------------------------------
  // Returned words
  // --------------------------------------------------------------------------

  localparam int TAGS = 8;

  // The tag and line entry arrays are packed. As memories, their read ports
  // took a copy of the address register in synthesis.
  logic [TAGS-1:0][2:0] tag_q;
  logic [2:0]           tag_write_q;
  logic [2:0]           tag_read_q;
  logic [2:0]           tag_head;
  logic [35:0]          entry_word_q [ENTRIES][6];
  logic [ENTRIES-1:0]   entry_loaded_q [2];
  logic [ENTRIES-1:0]   entry_ready;

  assign tag_head = tag_q[tag_read_q];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_write_q <= '0;
      tag_read_q  <= '0;
    end else begin
      if (read_fire) begin
        tag_write_q <= tag_write_q + 3'd1;
      end
      if (rd0_data_valid) begin
        tag_read_q <= tag_read_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      tag_q[tag_write_q] <= {read_entry_q, read_half_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rd0_data_valid) begin
      for (int k = 0; k < 3; k++) begin
        entry_word_q[tag_head[2:1]][3 * tag_head[0] + k] <= rd0_data[k][35:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire && !read_half_q) begin
      entry_meta_q[read_entry_q] <= '{
        chroma:     read_chroma_q,
        ratio:      run_ratio_q,
        s:          run_s_q,
        bad_a:      run_bad_a_q,
        bad_b:      run_bad_b_q,
        address:    {read_chroma_q, read_line_q},
        mb_last:    1'b0,
        descriptor: run_descriptor_q
      };
    end
    if (read_fire && read_line_last && read_chroma_q) begin
      entry_meta_q[read_entry_q].mb_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (core_reset) begin
        entry_busy_q[e]      <= 1'b0;
        entry_loaded_q[0][e] <= 1'b0;
        entry_loaded_q[1][e] <= 1'b0;
      end else begin
        if (read_fire && !read_half_q && read_entry_q == 2'(e)) begin
          entry_busy_q[e] <= 1'b1;
        end else if (entry_free[e]) begin
          entry_busy_q[e] <= 1'b0;
        end
        for (int half = 0; half < 2; half++) begin
          if (rd0_data_valid && tag_head == {2'(e), 1'(half)}) begin
            entry_loaded_q[half][e] <= 1'b1;
          end else if (entry_free[e]) begin
            entry_loaded_q[half][e] <= 1'b0;
          end
        end
      end
    end
  end

  assign entry_ready = entry_loaded_q[0] & entry_loaded_q[1];

  // --------------------------------------------------------------------------
  // Item issue
  // --------------------------------------------------------------------------

  // Lines are 16 items each (16 luma, or 8 Cb then 8 Cr samples), and the
  // lanes take consecutive items. Where LANES does not divide 16, one cycle
  // can end one line and start the next, and the three assembly words are
  // used in turn, one a line. Otherwise a line is issued in consecutive
  // cycles and streamed into one shift register (see Line assembly).
  localparam int ASSEMBLY    = 3;
  localparam bit SPLIT_LINE  = (16 % LANES) != 0;
  localparam bit SPLIT_PLANE = (8 % LANES) != 0;

  logic [1:0]          issue_entry_q;
  logic [1:0]          issue_assembly_q;
  logic [3:0]          issue_column_q;
  logic [3:0]          issue_column;
  logic [1:0]          next_entry;
  logic [1:0]          next_assembly;
  logic [ASSEMBLY-1:0] assembly_busy_q;
  logic [ASSEMBLY-1:0] assembly_free;
  logic                write_fire;
  logic [1:0]          write_assembly_q;
  logic                current_ok;
  logic                next_ok;
  logic [4:0]          current_lanes;
  logic                line_end;
  logic                line_open;
  logic                mb_wait_q;

  // Where LANES divides 16 every lane group starts at a multiple of LANES,
  // so the low column bits are constant and each lane keeps its columns.
  assign issue_column  = SPLIT_LINE ? issue_column_q : (issue_column_q & ~4'(LANES - 1));
  assign next_entry    = entry_after(issue_entry_q);
  assign next_assembly = (issue_assembly_q == 2'd2) ? 2'd0 : issue_assembly_q + 2'd1;

  assign line_open  = SPLIT_LINE ? assembly_free[issue_assembly_q] : (!mb_wait_q && write_ready);
  assign current_ok = entry_ready[issue_entry_q] && ((issue_column != 4'd0) || line_open);
  assign next_ok    = entry_ready[next_entry] && assembly_free[next_assembly];
  assign line_end   = current_ok && (5'(issue_column) + 5'(LANES) >= 5'd16);

  always_comb begin
    if (!SPLIT_LINE) begin
      current_lanes = 5'(LANES);
    end else if (5'd16 - 5'(issue_column) < 5'(LANES)) begin
      current_lanes = 5'd16 - 5'(issue_column);
    end else begin
      current_lanes = 5'(LANES);
    end
  end

  always_comb begin
    entry_free = '0;
    if (line_end) begin
      entry_free[issue_entry_q] = 1'b1;
    end
  end

  // Where LANES divides 16 the lanes of a cycle share one line entry and one
  // column group, so each stage holds those once and lane j takes column
  // group x LANES + j. Otherwise each lane holds its own.
  localparam int SETS         = SPLIT_LINE ? LANES : 1;
  localparam int COLUMN_SHIFT = SPLIT_LINE ? 0 : $clog2(LANES);
  localparam int COLUMN_BITS  = 4 - COLUMN_SHIFT;

  function automatic logic [3:0] column_of(input logic [COLUMN_BITS-1:0] column, input int lane);
    return SPLIT_LINE ? 4'(column) : 4'((int'(column) << COLUMN_SHIFT) + lane);
  endfunction

  logic [SETS-1:0]                  lane0_valid_q;
  logic [SETS-1:0][1:0]             lane0_entry_q;
  logic [SETS-1:0][1:0]             lane0_assembly_q;
  logic [SETS-1:0][COLUMN_BITS-1:0] lane0_column_q;
  line_tag_t                        lane0_tag_q;

  always_ff @(posedge clk) begin
    lane0_tag_q <= '{
      address:    entry_meta_q[issue_entry_q].address,
      mb_last:    entry_meta_q[issue_entry_q].mb_last,
      descriptor: entry_meta_q[issue_entry_q].descriptor
    };
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_entry_q    <= '0;
      issue_assembly_q <= '0;
      issue_column_q   <= '0;
      lane0_valid_q    <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (5'(set) < current_lanes) begin
          lane0_valid_q[set]    <= current_ok;
          lane0_entry_q[set]    <= issue_entry_q;
          lane0_assembly_q[set] <= issue_assembly_q;
          lane0_column_q[set]   <= COLUMN_BITS'((issue_column + 4'(set)) >> COLUMN_SHIFT);
        end else begin
          lane0_valid_q[set]    <= current_ok && next_ok;
          lane0_entry_q[set]    <= next_entry;
          lane0_assembly_q[set] <= next_assembly;
          lane0_column_q[set]   <= COLUMN_BITS'(5'(set) - current_lanes);
        end
      end
      if (current_ok) begin
        if (!line_end) begin
          issue_column_q <= issue_column + 4'(LANES);
        end else begin
          issue_entry_q    <= next_entry;
          issue_assembly_q <= next_assembly;
          if (5'(LANES) > current_lanes && next_ok) begin
            issue_column_q <= 4'(5'(LANES) - current_lanes);
          end else begin
            issue_column_q <= 4'd0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap selection
  // --------------------------------------------------------------------------

  // The lanes of a cycle cover one segment (a luma line or one chroma plane
  // of a line) or the end of one segment and the start of the next. Each
  // segment gets a short window that starts at the first tap of its first
  // lane. First taps rise by 1/2 or 2/3 of a sample an item, so lane j finds
  // its taps from lane_low(j) to lane_high(j) + 3 in the first window, or
  // from 0 to lane_next_high(j) + 3 in the second. The tap replacement only
  // moves a tap onto another tap of the same item, so it stays inside.
  function automatic int lane_low(input int lane);
    return lane / 2;
  endfunction

  function automatic int lane_high(input int lane);
    return (2 * lane + 2) / 3;
  endfunction

  function automatic int lane_next_high(input int lane);
    return (2 * lane) / 3;
  endfunction

  function automatic int choice_count(input int lane, input int window);
    if (window == 0) begin
      return lane_high(lane) - lane_low(lane) + 4;
    end
    return (SPLIT_PLANE && lane > 0) ? lane_next_high(lane) + 4 : 0;
  endfunction

  function automatic int select_width();
    int most;
    int width;
    most = 2;
    for (int lane = 0; lane < LANES; lane++) begin
      if (choice_count(lane, 0) + choice_count(lane, 1) > most) begin
        most = choice_count(lane, 0) + choice_count(lane, 1);
      end
    end
    width = 1;
    while ((1 << width) < most) begin
      width++;
    end
    return width;
  endfunction

  localparam int WINDOW0     = lane_high(LANES - 1) + 4;
  localparam int WINDOW1     = lane_next_high(LANES - 1) + 4;
  localparam int SELECT_BITS = select_width();

  // Tap word of a cycle: the two window starts, then each lane's filter
  // {chroma, phase} and the window select of each of its four taps.
  localparam int LANE_BITS   = 5 + 4 * SELECT_BITS;
  localparam int TAP_BITS    = 10 + LANES * LANE_BITS;
  localparam int COEFFICIENT_BITS = 20 * LANES;

  typedef logic [LANES-1:0][3:0][SELECT_BITS-1:0] select_t;
  typedef logic [TAP_BITS-1:0]                    tap_word_t;

  function automatic logic [LANE_BITS-1:0] lane_taps(input int lane, input line_meta_t meta, input logic [3:0] column,
                                                     input logic second, input logic [3:0] first, input logic [3:0] start);
    logic [LANE_BITS-1:0] result;
    tap_entry_t           entry;
    logic [3:0]           boundary;
    logic [3:0]           tap;
    entry       = TAP_TABLE[{meta.ratio, meta.s, meta.chroma, meta.chroma ? {1'b0, column[2:0]} : column}];
    boundary    = BOUNDARY_TABLE[{meta.ratio, meta.s, meta.chroma}];
    result[4:0] = {meta.chroma, entry[7:4]};
    for (int t = 0; t < 4; t++) begin
      tap = entry[3:0] + 4'(t);
      if ((tap < boundary) && meta.bad_a && entry[8]) begin
        tap = boundary;
      end else if ((tap >= boundary) && meta.bad_b && !entry[8]) begin
        tap = boundary - 4'd1;
      end
      if (second) begin
        result[5 + SELECT_BITS * t +: SELECT_BITS] = SELECT_BITS'(tap - start + 4'(choice_count(lane, 0)));
      end else begin
        result[5 + SELECT_BITS * t +: SELECT_BITS] = SELECT_BITS'(tap - first - 4'(lane_low(lane)));
      end
    end
    return result;
  endfunction

  function automatic tap_word_t tap_word(input line_meta_t [LANES-1:0] meta, input logic [LANES-1:0][3:0] column,
                                         input logic [LANES-1:0] second);
    tap_word_t                    word;
    logic [LANES-1:0]             cr;
    logic [LANES-1:0][3:0]        first;
    logic [LANES-1:0][3:0]        start;
    tap_entry_t                   entry;
    for (int lane = 0; lane < LANES; lane++) begin
      cr[lane]    = meta[lane].chroma && column[lane][3];
      entry       = TAP_TABLE[{meta[lane].ratio, meta[lane].s, meta[lane].chroma,
                               meta[lane].chroma ? {1'b0, column[lane][2:0]} : column[lane]}];
      first[lane] = entry[3:0];
      entry       = TAP_TABLE[{meta[lane].ratio, meta[lane].s, meta[lane].chroma, 4'd0}];
      start[lane] = entry[3:0];
    end
    word[4:0] = 5'(first[0]) + (cr[0] ? 5'd12 : 5'd0);
    word[9:5] = 5'(start[LANES - 1]) + (cr[LANES - 1] ? 5'd12 : 5'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      word[10 + LANE_BITS * lane +: LANE_BITS] = lane_taps(lane, meta[lane], column[lane], second[lane], first[0], start[lane]);
    end
    return word;
  endfunction

  // Every tap word bit and every coefficient bit is tabulated at elaboration
  // over the cases that the lanes can meet: any line entry and first column,
  // with lanes past the end of the line in the next entry. A bit that never
  // changes is tied. Where the lanes share their line state, a bit equal to
  // an earlier bit of its stage is read from that bit's register, since
  // synthesis would merge the two.
  localparam int CASES      = 64 * 16;
  localparam int WORD_BITS  = TAP_BITS + COEFFICIENT_BITS;
  localparam int TIED_LOW   = -1;
  localparam int TIED_HIGH  = -2;

  typedef int source_t [WORD_BITS];

  function automatic int bit_lane(input int index);
    if (index < 5) begin
      return 0;
    end else if (index < 10) begin
      return LANES - 1;
    end else if (index < TAP_BITS) begin
      return (index - 10) / LANE_BITS;
    end
    return (index - TAP_BITS) / 20;
  endfunction

  function automatic source_t source_build();
    source_t             source;
    logic [WORD_BITS-1:0] value [CASES];
    logic [CASES-1:0]    truth [WORD_BITS];
    logic [CASES-1:0]    used;
    logic [CASES-1:0]    cases;
    logic [WORD_BITS-1:0] bits;
    line_meta_t [LANES-1:0] meta;
    logic [LANES-1:0][3:0]  column;
    logic [LANES-1:0]       second;
    tap_word_t              word;
    logic [4:0]             filter;
    logic [5:0]             magnitude;
    used = '0;
    for (int point = 0; point < CASES; point++) begin
      value[point] = '0;
    end
    for (int key = 0; key < 64; key++) begin
      for (int first_column = 0; first_column < 16; first_column += (SPLIT_LINE ? 1 : LANES)) begin
        int point;
        point = 16 * key + first_column;
        used[point] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          meta[lane]        = '0;
          meta[lane].ratio  = key[5];
          meta[lane].s      = 2'(key >> 3);
          meta[lane].chroma = key[2];
          meta[lane].bad_a  = key[1];
          meta[lane].bad_b  = key[0];
          if (first_column + lane < 16) begin
            column[lane] = 4'(first_column + lane);
            second[lane] = SPLIT_PLANE && key[2] && (column[lane][3] != column[0][3]);
          end else begin
            column[lane] = 4'(first_column + lane - 16);
            second[lane] = SPLIT_PLANE;
          end
        end
        word = tap_word(meta, column, second);
        bits = WORD_BITS'(word);
        for (int lane = 0; lane < LANES; lane++) begin
          filter = word[10 + LANE_BITS * lane +: 5];
          for (int t = 0; t < 4; t++) begin
            magnitude = COEFFICIENT_TABLE[{filter, 2'(t)}];
            bits[TAP_BITS + 20 * lane + 5 * t +: 5] = magnitude[4:0];
          end
        end
        value[point] = bits;
      end
    end
    for (int index = 0; index < WORD_BITS; index++) begin
      cases = '0;
      for (int point = 0; point < CASES; point++) begin
        cases[point] = value[point][index];
      end
      truth[index] = cases;
    end
    for (int index = 0; index < WORD_BITS; index++) begin
      source[index] = index;
      if ((truth[index] & used) == '0) begin
        source[index] = TIED_LOW;
      end else if ((truth[index] & used) == used) begin
        source[index] = TIED_HIGH;
      end else begin
        for (int other = 0; other < index; other++) begin
          if (source[index] == index && source[other] == other && ((index < TAP_BITS) == (other < TAP_BITS))
              && (!SPLIT_LINE || bit_lane(index) == bit_lane(other)) && truth[other] == truth[index]) begin
            source[index] = other;
          end
        end
      end
    end
    return source;
  endfunction

  localparam source_t SOURCE = source_build();

  // A window start bit that a lane bit shares goes on to stage 2 as well
  function automatic bit lane_reads(input int index);
    for (int other = 10; other < TAP_BITS; other++) begin
      if (SOURCE[other] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [LANES-1:0][1:0]        lane_entry;
  logic [LANES-1:0][3:0]        lane_column;
  tap_word_t                    tap_next;

  always_comb begin
    line_meta_t [LANES-1:0] meta;
    logic [LANES-1:0]       cr;
    logic [LANES-1:0]       second;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane]  = lane0_entry_q[SPLIT_LINE ? lane : 0];
      lane_column[lane] = column_of(lane0_column_q[SPLIT_LINE ? lane : 0], lane);
      meta[lane]        = entry_meta_q[lane_entry[lane]];
      cr[lane]          = meta[lane].chroma && lane_column[lane][3];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      second[lane] = SPLIT_PLANE && ((lane_entry[lane] != lane_entry[0]) || (cr[lane] != cr[0]));
    end
    tap_next = tap_word(meta, lane_column, second);
  end

  logic [SETS-1:0]                  lane1_valid_q;
  logic [SETS-1:0][1:0]             lane1_assembly_q;
  logic [SETS-1:0][COLUMN_BITS-1:0] lane1_column_q;
  line_tag_t                        lane1_tag_q;
  logic [1:0]                       window0_entry_q;
  logic [1:0]                       window1_entry_q;
  tap_word_t                        lane1_word;
  tap_word_t                        lane2_word;
  logic [4:0]                       window0_start;
  logic [4:0]                       window1_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane1_valid_q <= '0;
    end else begin
      lane1_valid_q <= lane0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lane1_assembly_q <= lane0_assembly_q;
    lane1_column_q   <= lane0_column_q;
    lane1_tag_q      <= lane0_tag_q;
    window0_entry_q  <= lane_entry[0];
  end

  // The second window serves only lane groups that cross a chroma plane
  if (SPLIT_PLANE) begin : g_window1_entry
    always_ff @(posedge clk) begin
      window1_entry_q <= lane_entry[LANES - 1];
    end
  end else begin : g_window1_unused
    assign window1_entry_q = '0;
  end

  // Tap word registers of stages 1 and 2 (window starts only in stage 1)
  for (genvar index = 0; index < TAP_BITS; index++) begin : g_tap
    if (SOURCE[index] == TIED_LOW || SOURCE[index] == TIED_HIGH) begin : g_tied
      assign lane1_word[index] = SOURCE[index] == TIED_HIGH;
      assign lane2_word[index] = SOURCE[index] == TIED_HIGH;
    end else if (SOURCE[index] != index) begin : g_shared
      assign lane1_word[index] = lane1_word[SOURCE[index]];
      assign lane2_word[index] = lane2_word[SOURCE[index]];
    end else if (index < 10 && !lane_reads(index)) begin : g_start
      logic stage1_q;
      always_ff @(posedge clk) begin
        stage1_q <= tap_next[index];
      end
      assign lane1_word[index] = stage1_q;
      assign lane2_word[index] = 1'b0;
    end else begin : g_lane
      logic stage1_q;
      logic stage2_q;
      always_ff @(posedge clk) begin
        stage1_q <= tap_next[index];
        stage2_q <= stage1_q;
      end
      assign lane1_word[index] = stage1_q;
      assign lane2_word[index] = stage2_q;
    end
  end

  assign window0_start = lane1_word[4:0];
  assign window1_start = lane1_word[9:5];

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  function automatic logic [23:0][8:0] window_shift(input logic [5:0][35:0] words, input logic [4:0] start);
    logic [23:0][8:0] samples;
    for (int word = 0; word < 6; word++) begin
      samples[4 * word +: 4] = words[word];
    end
    for (int b = 0; b < 5; b++) begin
      if (start[b]) begin
        for (int k = 0; k < 24; k++) begin
          samples[k] = (k + (1 << b) < 24) ? samples[k + (1 << b)] : 9'd0;
        end
      end
    end
    return samples;
  endfunction

  logic [SETS-1:0]                  lane2_valid_q;
  logic [SETS-1:0][1:0]             lane2_assembly_q;
  logic [SETS-1:0][COLUMN_BITS-1:0] lane2_column_q;
  select_t                          lane2_select;
  logic [LANES-1:0][4:0]            lane2_filter;
  line_tag_t                        lane2_tag_q;
  logic [WINDOW0-1:0][8:0]          window0_q;
  logic [WINDOW1-1:0][8:0]          window1_q;
  logic [5:0][35:0]                 window0_words;
  logic [5:0][35:0]                 window1_words;
  logic [23:0][8:0]                 window0_samples;
  logic [23:0][8:0]                 window1_samples;

  always_comb begin
    for (int word = 0; word < 6; word++) begin
      window0_words[word] = entry_word_q[window0_entry_q][word];
      window1_words[word] = entry_word_q[window1_entry_q][word];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane2_filter[lane] = lane2_word[10 + LANE_BITS * lane +: 5];
      for (int t = 0; t < 4; t++) begin
        lane2_select[lane][t] = lane2_word[10 + LANE_BITS * lane + 5 + SELECT_BITS * t +: SELECT_BITS];
      end
    end
  end

  assign window0_samples = window_shift(window0_words, window0_start);
  assign window1_samples = window_shift(window1_words, window1_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane2_valid_q <= '0;
    end else begin
      lane2_valid_q <= lane1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    window0_q        <= window0_samples[WINDOW0-1:0];
    lane2_assembly_q <= lane1_assembly_q;
    lane2_column_q   <= lane1_column_q;
    lane2_tag_q      <= lane1_tag_q;
  end

  if (SPLIT_PLANE) begin : g_window1
    always_ff @(posedge clk) begin
      window1_q <= window1_samples[WINDOW1-1:0];
    end
  end else begin : g_window1_idle
    assign window1_q = '0;
  end

  // --------------------------------------------------------------------------
  // Sample selection
  // --------------------------------------------------------------------------

  // Samples are offset by 256 to make them unsigned. The coefficients of
  // every phase add up to 32, so the filter removes 32 x 256 at the end.
  logic [SETS-1:0]                  lane3_valid_q;
  logic [SETS-1:0][1:0]             lane3_assembly_q;
  logic [SETS-1:0][COLUMN_BITS-1:0] lane3_column_q;
  logic [LANES-1:0][3:0][8:0]       lane3_sample_q;
  logic [LANES-1:0][3:0][4:0]       lane3_coefficient;
  logic [LANES-1:0][3:0][4:0]       coefficient_next;
  line_tag_t                        lane3_tag_q;

  always_ff @(posedge clk) begin
    lane3_tag_q      <= lane2_tag_q;
    lane3_assembly_q <= lane2_assembly_q;
    lane3_column_q   <= lane2_column_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane3_valid_q <= '0;
    end else begin
      lane3_valid_q <= lane2_valid_q;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    localparam int LOW    = lane_low(lane);
    localparam int COUNT0 = choice_count(lane, 0);
    localparam int COUNT1 = choice_count(lane, 1);

    logic [(1 << SELECT_BITS) - 1:0][8:0] choice;

    // Unused select codes repeat the last choice
    always_comb begin
      for (int k = 0; k < (1 << SELECT_BITS); k++) begin
        if (k < COUNT0) begin
          choice[k] = window0_q[LOW + k];
        end else if (k < COUNT0 + COUNT1) begin
          choice[k] = window1_q[k - COUNT0];
        end else if (COUNT1 > 0) begin
          choice[k] = window1_q[COUNT1 - 1];
        end else begin
          choice[k] = window0_q[LOW + COUNT0 - 1];
        end
      end
    end

    // Magnitude 32 belongs to phases 0, 1 and 15, which no position has
    always_comb begin
      for (int t = 0; t < 4; t++) begin
        logic [5:0] magnitude;
        magnitude                 = COEFFICIENT_TABLE[{lane2_filter[lane], 2'(t)}];
        coefficient_next[lane][t] = magnitude[4:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int t = 0; t < 4; t++) begin
        logic [8:0] sample;
        sample                  = choice[lane2_select[lane][t]];
        lane3_sample_q[lane][t] <= {!sample[8], sample[7:0]};
      end
    end
  end

  // Coefficient registers of stage 3
  for (genvar index = 0; index < COEFFICIENT_BITS; index++) begin : g_coefficient
    localparam int WORD_INDEX = TAP_BITS + index;
    localparam int SHARED     = SOURCE[WORD_INDEX] - TAP_BITS;

    if (SOURCE[WORD_INDEX] == TIED_LOW || SOURCE[WORD_INDEX] == TIED_HIGH) begin : g_tied
      assign lane3_coefficient[index / 20][(index / 5) % 4][index % 5] = SOURCE[WORD_INDEX] == TIED_HIGH;
    end else if (SOURCE[WORD_INDEX] != WORD_INDEX) begin : g_shared
      assign lane3_coefficient[index / 20][(index / 5) % 4][index % 5] =
             lane3_coefficient[SHARED / 20][(SHARED / 5) % 4][SHARED % 5];
    end else begin : g_held
      logic stage3_q;
      always_ff @(posedge clk) begin
        stage3_q <= coefficient_next[index / 20][(index / 5) % 4][index % 5];
      end
      assign lane3_coefficient[index / 20][(index / 5) % 4][index % 5] = stage3_q;
    end
  end

  // --------------------------------------------------------------------------
  // Filter
  // --------------------------------------------------------------------------

  logic [SETS-1:0]                  lane4_valid_q;
  logic [SETS-1:0][1:0]             lane4_assembly_q;
  logic [SETS-1:0][COLUMN_BITS-1:0] lane4_column_q;
  logic [LANES-1:0][14:0]           lane4_inner_q;
  logic [LANES-1:0][11:0]           lane4_outer_q;
  line_tag_t                        lane4_tag_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane4_valid_q <= '0;
    end else begin
      lane4_valid_q <= lane3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane4_inner_q[lane] <= 15'(lane3_coefficient[lane][1]) * 15'(lane3_sample_q[lane][1])
                           + 15'(lane3_coefficient[lane][2]) * 15'(lane3_sample_q[lane][2]);
      lane4_outer_q[lane] <= 12'(lane3_coefficient[lane][0][1:0]) * 12'(lane3_sample_q[lane][0])
                           + 12'(lane3_coefficient[lane][3][1:0]) * 12'(lane3_sample_q[lane][3]);
    end
    lane4_assembly_q <= lane3_assembly_q;
    lane4_column_q   <= lane3_column_q;
    lane4_tag_q      <= lane3_tag_q;
  end

  // --------------------------------------------------------------------------
  // Line assembly
  // --------------------------------------------------------------------------

  logic [LANES-1:0][15:0] lane_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = 16'(lane4_inner_q[lane]) - 16'(lane4_outer_q[lane]) - 16'd8192;
    end
  end

  if (SPLIT_LINE) begin : g_assembly
    logic [ASSEMBLY-1:0][15:0][15:0] assembly_q;
    logic [ASSEMBLY-1:0]             assembly_done_q;
    line_meta_t                      assembly_meta_q [ASSEMBLY];
    line_meta_t                      write_meta;

    assign mb_wait_q = 1'b0;

    always_comb begin
      for (int a = 0; a < ASSEMBLY; a++) begin
        assembly_free[a] = !assembly_busy_q[a] || (write_fire && write_assembly_q == 2'(a));
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane4_valid_q[lane]) begin
          assembly_q[lane4_assembly_q[lane]][lane4_column_q[lane]] <= lane_sum[lane];
        end
      end
    end

    // Claim at the first item of a line, release when the word is written
    always_ff @(posedge clk) begin
      for (int a = 0; a < ASSEMBLY; a++) begin
        if (core_reset) begin
          assembly_busy_q[a] <= 1'b0;
          assembly_done_q[a] <= 1'b0;
        end else begin
          if (current_ok && issue_column == 4'd0 && issue_assembly_q == 2'(a)) begin
            assembly_busy_q[a] <= 1'b1;
          end else if (current_ok && line_end && 5'(LANES) > current_lanes && next_ok && next_assembly == 2'(a)) begin
            assembly_busy_q[a] <= 1'b1;
          end else if (write_fire && write_assembly_q == 2'(a)) begin
            assembly_busy_q[a] <= 1'b0;
          end
          if (write_fire && write_assembly_q == 2'(a)) begin
            assembly_done_q[a] <= 1'b0;
          end else begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (lane4_valid_q[lane] && lane4_assembly_q[lane] == 2'(a) && lane4_column_q[lane] == 4'd15) begin
                assembly_done_q[a] <= 1'b1;
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int a = 0; a < ASSEMBLY; a++) begin
        if (current_ok && issue_column == 4'd0 && issue_assembly_q == 2'(a)) begin
          assembly_meta_q[a] <= entry_meta_q[issue_entry_q];
        end else if (current_ok && line_end && 5'(LANES) > current_lanes && next_ok && next_assembly == 2'(a)) begin
          assembly_meta_q[a] <= entry_meta_q[next_entry];
        end
      end
    end

    // Ping-pong write
    assign write_meta       = assembly_meta_q[write_assembly_q];
    assign write_valid      = assembly_done_q[write_assembly_q];
    assign write_fire       = write_valid && write_ready;
    assign write_address    = {1'b0, write_meta.address};
    assign write_data       = assembly_q[write_assembly_q];
    assign write_last       = write_meta.mb_last;
    assign write_descriptor = write_meta.descriptor;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_assembly_q <= '0;
      end else if (write_fire) begin
        write_assembly_q <= (write_assembly_q == 2'd2) ? 2'd0 : write_assembly_q + 2'd1;
      end
    end
  end else begin : g_stream
    // Lane j writes columns j, j + LANES and so on, one group a cycle, so
    // the line shifts through one register and is complete for exactly one
    // cycle. The ping-pong buffer only refuses the first line of an MB, so
    // that line waits at issue until the previous MB is written and
    // write_ready is high, and every streamed line is then taken.
    localparam int GROUPS = 16 / LANES;

    logic [GROUPS-1:0][LANES-1:0][15:0] chain_q;
    logic                               chain_done_q;
    line_tag_t                          chain_tag_q;

    assign assembly_free    = '1;
    assign assembly_busy_q  = '0;
    assign write_assembly_q = '0;

    always_ff @(posedge clk) begin
      chain_q[GROUPS-1] <= lane_sum;
      for (int group = 0; group < GROUPS - 1; group++) begin
        chain_q[group] <= chain_q[group + 1];
      end
      chain_tag_q <= lane4_tag_q;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        chain_done_q <= 1'b0;
        mb_wait_q    <= 1'b0;
      end else begin
        chain_done_q <= lane4_valid_q[0] && lane4_column_q[0] == COLUMN_BITS'((16 - LANES) >> COLUMN_SHIFT);
        if (current_ok && issue_column == 4'd0 && entry_meta_q[issue_entry_q].mb_last) begin
          mb_wait_q <= 1'b1;
        end else if (write_fire && write_last) begin
          mb_wait_q <= 1'b0;
        end
      end
    end

    // Ping-pong write
    assign write_valid      = chain_done_q;
    assign write_fire       = write_valid && write_ready;
    assign write_address    = {1'b0, chain_tag_q.address};
    assign write_data       = chain_q;
    assign write_last       = chain_tag_q.mb_last;
    assign write_descriptor = chain_tag_q.descriptor;

    always @(posedge clk) begin
      if (!core_reset) begin
        a_stream_taken: assert (!write_valid || write_ready);
      end
    end
  end

endmodule
