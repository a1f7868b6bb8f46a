// ============================================================================
// brayer_texture_v.sv    Vertical texture pass to the tile buffer
// ============================================================================

module brayer_texture_v
  import brayer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   read_current_valid,
  input  logic [6:0]             read_current_descriptor,
  input  logic                   read_next_valid,
  input  logic [6:0]             read_next_descriptor,
  output logic                   read_enable,
  output logic                   read_next,
  output logic [5:0]             read_address,
  input  logic [255:0]           read_data,
  output logic                   read_release,

  output logic                   texture_out_valid,
  output logic [3:0]             texture_out_slot,
  output logic [8:0]             texture_out_index,
  output logic [LANES-1:0][7:0]  texture_out_samples,
  output logic [LANES-1:0]       texture_out_lane_valid,
  output logic                   texture_mb_done
);

  localparam int CYCLES   = (MB_SAMPLES + LANES - 1) / LANES;
  localparam int MB_SHIFT = (CYCLES * LANES) % 16;

  // --------------------------------------------------------------------------
  // Line tables
  // --------------------------------------------------------------------------

  // For {ratio, q, chroma, y}: {first tap line b (i - 1, signed)[5:0],
  // phase[3:0]}, lines counted inside texture row k (b runs from -2 to 19)
  typedef logic [9:0] line_entry_t;
  typedef line_entry_t line_table_t [256];

  function automatic int floor_div(input int value, input int divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic line_table_t line_table_build();
    line_table_t table_value;
    for (int key = 0; key < 256; key++) begin
      int ratio;
      int q;
      int chroma;
      int y;
      int height;
      int position;
      ratio  = key >> 7;
      q      = (key >> 5) & 3;
      chroma = (key >> 4) & 1;
      y      = key & 15;
      height = (chroma != 0) ? 8 : 16;
      table_value[key] = '0;
      if ((q < ((ratio != 0) ? 3 : 2)) && (y < height)) begin
        position = int'(base_position(1'(ratio), 12'(height * q + y))) - ((q == 2) ? 16 * height : 0);
        table_value[key] = {6'(floor_div(position, 16) - 1), 4'(position & 15)};
      end
    end
    return table_value;
  endfunction

  localparam line_table_t LINE_TABLE = line_table_build();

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

  function automatic logic [3:0] clamp_line(input logic signed [6:0] line, input logic chroma);
    if (line < 0) begin
      return 4'd0;
    end
    if (chroma && line > 7'sd7) begin
      return 4'd7;
    end
    if (line > 7'sd15) begin
      return 4'd15;
    end
    return 4'(line);
  endfunction

  function automatic logic [255:0] turn(input logic [255:0] value);
    logic [15:0][15:0] columns;
    logic [15:0][15:0] turned;
    columns = value;
    for (int slot = 0; slot < 16; slot++) begin
      turned[slot] = columns[(slot + LANES) % 16];
    end
    return turned;
  endfunction

  // Line programs at four lanes: every cycle stays inside one output line,
  // so the four window entries are indexed by the unclamped tap line modulo
  // four, luma in all four column groups, Cb in groups 0 and 1 and Cr in
  // groups 2 and 3 of the same entries.

  function automatic int first_tap(input int ratio, input int q, input int chroma, input int y);
    logic [7:0] key;
    key = 8'(128 * ratio + 32 * q + 16 * chroma + y);
    return int'(signed'(LINE_TABLE[key][9:4]));
  endfunction

  // Key of the line table and column group for a cycle of the MB
  function automatic logic [7:0] line_key(input logic ratio, input logic [1:0] row, input logic [6:0] cycle);
    return {ratio, row, cycle[6], cycle[6] ? {1'b0, cycle[3:1]} : cycle[5:2]};
  endfunction

  function automatic logic [1:0] column_group(input logic [6:0] cycle);
    return cycle[6] ? {cycle[4], cycle[0]} : cycle[1:0];
  endfunction

  // For {ratio, q, cycle}: {valid, low groups, high groups, entry[1:0],
  // chroma, line[3:0]} of the read issued in that cycle of the MB. A new
  // tap line is read two cycles before the output line that first needs it.
  // The first Cb lines are read in cycles 61 and 62, the first Cr lines in
  // cycles 65 and 67, and the fill of the next MB takes the odd cycles 85 to
  // 91 and cycles 93 to 95, so no two reads share a cycle.
  typedef logic [9:0] read_entry_t;
  typedef read_entry_t read_table_t [1024];

  function automatic read_entry_t read_entry(input int chroma, input int tap, input int low, input int high);
    return {1'b1, 1'(low), 1'(high), 2'(tap), 1'(chroma), clamp_line(7'(tap), 1'(chroma))};
  endfunction

  function automatic read_table_t read_table_build();
    read_table_t table_value;
    for (int key = 0; key < 1024; key++) begin
      int ratio;
      int q;
      int cycle;
      int y;
      ratio = key >> 9;
      q     = (key >> 7) & 3;
      cycle = key & 127;
      table_value[key] = '0;
      if (cycle >= 2 && cycle <= 58 && cycle % 4 == 2) begin
        y = (cycle + 2) / 4;
        if (first_tap(ratio, q, 0, y) != first_tap(ratio, q, 0, y - 1)) begin
          table_value[key] = read_entry(0, first_tap(ratio, q, 0, y) + 3, 1, 1);
        end
      end
      if (cycle == 61 || cycle == 62) begin
        table_value[key] = read_entry(1, first_tap(ratio, q, 1, 0) + cycle - 60, 1, 0);
      end
      if (cycle == 65 || cycle == 67) begin
        table_value[key] = read_entry(1, first_tap(ratio, q, 1, 0) + (cycle - 63) / 2, 0, 1);
      end
      if (cycle >= 64 && cycle <= 76 && cycle % 2 == 0) begin
        y = (cycle - 62) / 2;
        if (first_tap(ratio, q, 1, y) != first_tap(ratio, q, 1, y - 1)) begin
          table_value[key] = read_entry(1, first_tap(ratio, q, 1, y) + 2, 1, 0);
        end
      end
      if (cycle >= 80 && cycle <= 92 && cycle % 2 == 0) begin
        y = (cycle - 78) / 2;
        if (first_tap(ratio, q, 1, y) != first_tap(ratio, q, 1, y - 1)) begin
          table_value[key] = read_entry(1, first_tap(ratio, q, 1, y) + 2, 0, 1);
        end
      end
    end
    return table_value;
  endfunction

  localparam read_table_t READ_TABLE = read_table_build();

  // For {ratio, q, entry}: the luma line that the entry holds for line 0
  typedef logic [3:0] start_table_t [32];

  function automatic start_table_t start_table_build();
    start_table_t table_value;
    for (int key = 0; key < 32; key++) begin
      int first;
      first = first_tap(key >> 4, (key >> 2) & 3, 0, 0);
      table_value[key] = clamp_line(7'(first + ((key - first) & 3)), 1'b0);
    end
    return table_value;
  endfunction

  localparam start_table_t START_TABLE = start_table_build();

  // Constant of the filter sum for {chroma, phase}: the rounding, the
  // offsets of the tap values and the corrections of negative radix-4 digits
  typedef logic [21:0] constant_table_t [32];

  function automatic constant_table_t constant_table_build();
    constant_table_t table_value;
    for (int key = 0; key < 32; key++) begin
      int coefficient [4];
      int total;
      int digit;
      logic [6:0] index;
      for (int t = 0; t < 4; t++) begin
        index          = 7'(4 * key + t);
        coefficient[t] = int'(COEFFICIENT_TABLE[index]);
      end
      total = 512 + coefficient[0] + coefficient[3]
            - 32768 * (coefficient[0] + coefficient[1] + coefficient[2] + coefficient[3]);
      for (int t = 0; t < 4; t++) begin
        for (int r = 0; r < 2; r++) begin
          digit = -2 * ((coefficient[t] >> (2 * r + 1)) & 1) + ((coefficient[t] >> (2 * r)) & 1)
                + ((r == 0) ? 0 : ((coefficient[t] >> 1) & 1));
          if ((t == 0 || t == 3) && r == 1) begin
            digit = 0;
          end
          if (digit < 0) begin
            total = total + (1 << (2 * r)) - (1 << (17 + 2 * r));
          end
        end
      end
      table_value[key] = 22'(total);
    end
    return table_value;
  endfunction

  localparam constant_table_t CONSTANT_TABLE = constant_table_build();

  // The coefficients are recoded in radix 4 ahead of their registers, so the
  // product stage starts at the digits. Inner taps run to 32, which has no
  // other bit set, so the top digit takes 32 as a two; outer taps run to 4.
  typedef logic [3:0][5:0] coefficient_set_t;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  typedef digit_t [3:0][2:0] digit_set_t;

  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.negative = bits[2] && !(bits[1] && bits[0]);
    digit.one      = bits[1] ^ bits[0];
    digit.two      = (bits == 3'b011) || (bits == 3'b100);
    return digit;
  endfunction

  function automatic digit_set_t digits_of(input coefficient_set_t coefficient);
    digit_set_t digit;
    digit = '0;
    for (int t = 1; t < 3; t++) begin
      digit[t][0]     = booth_digit({coefficient[t][1:0], 1'b0});
      digit[t][1]     = booth_digit(coefficient[t][3:1]);
      digit[t][2].one = coefficient[t][4] ^ coefficient[t][3];
      digit[t][2].two = (coefficient[t][4] && coefficient[t][3]) || coefficient[t][5];
    end
    for (int t = 0; t < 4; t += 3) begin
      digit[t][0]     = booth_digit({coefficient[t][1:0], 1'b0});
      digit[t][1].one = coefficient[t][2] ^ coefficient[t][1];
      digit[t][1].two = coefficient[t][2] && coefficient[t][1];
    end
    return digit;
  endfunction

  // Digit bits that no phase of the line table changes are tied, not
  // registered. Rows outside the picture read phase 0.
  function automatic digit_set_t digit_mask_build(input bit want_value);
    digit_set_t       ones;
    digit_set_t       zeros;
    digit_set_t       digit;
    coefficient_set_t coefficient;
    ones  = '0;
    zeros = '0;
    for (int key = 0; key < 256; key++) begin
      for (int t = 0; t < 4; t++) begin
        coefficient[t] = COEFFICIENT_TABLE[{1'(key >> 4), LINE_TABLE[key][3:0], 2'(t)}];
      end
      digit = digits_of(coefficient);
      ones  = ones | digit;
      zeros = zeros | ~digit;
    end
    return want_value ? ones : ~(ones & zeros);
  endfunction

  localparam digit_set_t DIGIT_TIED  = digit_mask_build(1'b0);
  localparam digit_set_t DIGIT_VALUE = digit_mask_build(1'b1);

  // --------------------------------------------------------------------------
  // Tap registers
  // --------------------------------------------------------------------------

  logic                        tap_valid_q;
  logic [8:0]                  tap_item_q;
  logic [3:0]                  tap_slot_q;
  logic [LANES-1:0]            tap_lane_valid_q;
  logic [LANES-1:0][3:0][15:0] tap_value_q;

  // At four lanes every lane of a cycle has the same phase, so the phase
  // registers are held once
  localparam int PHASE_SETS = (LANES == 4) ? 1 : LANES;

  coefficient_set_t [PHASE_SETS-1:0] phase_coefficient_next;
  digit_set_t [PHASE_SETS-1:0]       phase_digit;
  logic [PHASE_SETS-1:0][21:0]       phase_constant_next;
  logic [PHASE_SETS-1:0][21:0]       phase_constant_q;

  always_ff @(posedge clk) begin
    phase_constant_q <= phase_constant_next;
  end

  for (genvar set = 0; set < PHASE_SETS; set++) begin : g_digit_set
    digit_set_t digit_next;
    assign digit_next = digits_of(phase_coefficient_next[set]);
    for (genvar t = 0; t < 4; t++) begin : g_tap
      for (genvar d = 0; d < 3; d++) begin : g_digit
        for (genvar b = 0; b < 3; b++) begin : g_bit
          if (DIGIT_TIED[t][d][b]) begin : g_tied
            assign phase_digit[set][t][d][b] = DIGIT_VALUE[t][d][b];
          end else begin : g_held
            logic digit_q;
            always_ff @(posedge clk) begin
              digit_q <= digit_next[t][d][b];
            end
            assign phase_digit[set][t][d][b] = digit_q;
          end
        end
      end
    end
  end

  if (LANES == 4) begin : g_line

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The phase counts from -16 while the window is filled for an MB that
    // follows an idle gap. From cycle 85 of an MB the fill of the next MB
    // runs in the free read slots, so the next MB starts without a gap.
    logic signed [7:0] phase_q;
    logic              busy_q;
    logic              overlap_q;
    logic              ratio_q;
    logic [1:0]        row_q;
    logic [3:0]        slot_q;
    logic [1:0]        high_base_q;
    logic [5:0]        line_q;
    logic [1:0]        group_q;

    logic signed [7:0] phase_next;
    logic              busy_next;
    logic [6:0]        descriptor_next;

    logic              starting;
    logic              active;
    logic              mb_end;
    logic [6:0]        cycle;
    logic              chroma;
    logic [1:0]        group;
    line_entry_t       line_now;

    assign starting = busy_q && phase_q < 0;
    assign active   = busy_q && phase_q >= 0;
    assign mb_end   = busy_q && phase_q == 8'sd95;
    assign cycle    = phase_q[6:0];
    assign chroma   = cycle[6];
    assign group    = column_group(cycle);
    assign line_now = LINE_TABLE[line_key(ratio_q, row_q, cycle)];

    // The reset is part of the next state, so the tap select registered
    // from it stays in step with phase_q through a reset.
    always_comb begin
      busy_next       = busy_q;
      phase_next      = phase_q + 8'sd1;
      descriptor_next = {slot_q, ratio_q, row_q};
      if (!busy_q) begin
        busy_next       = read_current_valid;
        phase_next      = read_current_valid ? -8'sd16 : phase_q;
        descriptor_next = read_current_descriptor;
      end else if (mb_end) begin
        busy_next       = overlap_q;
        phase_next      = '0;
        descriptor_next = read_next_descriptor;
      end
      if (core_reset) begin
        busy_next  = 1'b0;
        phase_next = '0;
      end
    end

    always_ff @(posedge clk) begin
      busy_q  <= busy_next;
      phase_q <= phase_next;
      slot_q  <= descriptor_next[6:3];
      ratio_q <= descriptor_next[2];
      row_q   <= descriptor_next[1:0];
    end

    // The overlap is decided at cycle 84, just ahead of the first fill read.
    // At ratio 1.5 the horizontal pass completes the next buffer only about
    // 82 cycles after this MB's buffer was released.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        overlap_q   <= 1'b0;
        high_base_q <= '0;
      end else if (mb_end) begin
        overlap_q <= 1'b0;
      end else if (busy_q && phase_q == 8'sd84) begin
        overlap_q   <= read_next_valid;
        high_base_q <= LINE_TABLE[{ratio_q, row_q, 1'b1, 4'd7}][5:4] + 2'd3;
      end
    end

    // Tap select and filter phase, one cycle ahead
    always_ff @(posedge clk) begin
      line_q  <= LINE_TABLE[line_key(descriptor_next[2], descriptor_next[1:0], phase_next[6:0])][5:0];
      group_q <= column_group(phase_next[6:0]);
    end

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    logic        fill_valid;
    logic [3:0]  fill_step;
    logic        fill_ratio;
    logic [1:0]  fill_row;
    logic        fill_read;
    logic [1:0]  fill_entry;
    logic        fill_low;
    read_entry_t own_read;
    logic        write_valid_q;
    logic [1:0]  write_entry_q;
    logic        write_low_q;
    logic        write_high_q;

    // Fill steps 5, 7, 9 and 11 load the low groups of the four entries.
    // Steps 13 to 15 and cycle 0 load the high groups, starting with the
    // entry that the last Cr lines of the previous MB released first.
    always_comb begin
      if (starting) begin
        fill_valid = 1'b1;
        fill_step  = 4'(phase_q + 8'sd16);
        fill_ratio = ratio_q;
        fill_row   = row_q;
      end else begin
        fill_valid = overlap_q && phase_q > 8'sd84;
        fill_step  = 4'(phase_q - 8'sd80);
        fill_ratio = read_next_descriptor[2];
        fill_row   = read_next_descriptor[1:0];
      end
      fill_low = fill_step[0] && fill_step >= 4'd5 && fill_step <= 4'd11;
      if (fill_low) begin
        fill_entry = 2'((fill_step - 4'd5) >> 1);
      end else begin
        fill_entry = high_base_q + 2'(fill_step - 4'd13);
      end
      fill_read = fill_valid && (fill_low || fill_step >= 4'd13);
    end

    always_comb begin
      own_read = '0;
      if (active) begin
        if (cycle == 7'd0) begin
          own_read = {3'b101, high_base_q + 2'd3, 1'b0, START_TABLE[{ratio_q, row_q, high_base_q + 2'd3}]};
        end else begin
          own_read = READ_TABLE[{ratio_q, row_q, cycle}];
        end
      end
    end

    assign read_enable  = own_read[9] || fill_read;
    assign read_next    = fill_read && !starting;
    assign read_release = mb_end;

    always_comb begin
      if (own_read[9]) begin
        read_address = {1'b0, own_read[4:0]};
      end else begin
        read_address = {2'b00, START_TABLE[{fill_ratio, fill_row, fill_entry}]};
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_valid_q <= 1'b0;
      end else begin
        write_valid_q <= read_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (own_read[9]) begin
        write_entry_q <= own_read[6:5];
        write_low_q   <= own_read[8];
        write_high_q  <= own_read[7];
      end else begin
        write_entry_q <= fill_entry;
        write_low_q   <= fill_low;
        write_high_q  <= !fill_low;
      end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    // Read data goes straight into the window without a register, because a
    // line is loaded in the cycle before the first lane group that uses it.
    logic [3:0][3:0][63:0] window_q;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < 4; entry++) begin
        for (int column = 0; column < 4; column++) begin
          if (write_valid_q && write_entry_q == 2'(entry) && (column < 2 ? write_low_q : write_high_q)) begin
            window_q[entry][column] <= read_data[64 * column +: 64];
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Tap selection
    // ------------------------------------------------------------------------

    logic [3:0][63:0] group_word;
    logic [3:0][63:0] tap_word;

    always_comb begin
      for (int entry = 0; entry < 4; entry++) begin
        group_word[entry] = window_q[entry][group_q];
      end
      for (int t = 0; t < 4; t++) begin
        tap_word[t] = group_word[line_q[5:4] + 2'(t)];
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        tap_valid_q <= 1'b0;
      end else begin
        tap_valid_q <= active;
      end
    end

    always_ff @(posedge clk) begin
      tap_item_q <= {cycle, 2'b00};
      tap_slot_q <= slot_q;
      for (int lane = 0; lane < LANES; lane++) begin
        tap_lane_valid_q[lane] <= 1'b1;
        for (int t = 0; t < 4; t++) begin
          tap_value_q[lane][t] <= tap_word[t][16 * lane +: 16];
        end
      end
    end

    always_comb begin
      phase_constant_next[0] = CONSTANT_TABLE[{chroma, line_q[3:0]}];
      for (int t = 0; t < 4; t++) begin
        phase_coefficient_next[0][t] = COEFFICIENT_TABLE[{chroma, line_q[3:0], 2'(t)}];
      end
    end

    // The select registers are checked in the cycles that use them, because
    // they hold their power-up value until the first edge.
    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (!(own_read[9] && fill_read))
          else $error("texture_v read slot used twice");
        assert (!active || (line_q == line_now[5:0] && group_q == group))
          else $error("texture_v tap select out of step with the sequencer");
      end
    end

  end else begin : g_window

    // --------------------------------------------------------------------------
    // Sequencer
    // --------------------------------------------------------------------------

    // The sequencer runs three cycles ahead of the lanes, so a line read in
    // its cycle reaches the window registers just before the lanes use it.
    // Each of the three segments (luma, Cb, Cr) uses one of two window sets in
    // turn, and the set of the next segment is filled while the current one is
    // in use, so one cycle can take its lanes from both segments.

    logic              run_q;
    logic [8:0]        item_q;
    logic              mb_ratio_q;
    logic [1:0]        mb_row_q;
    logic [3:0]        mb_slot_q;
    logic [3:0]        offset_q;
    logic [3:0]        rotation_q;
    logic              set_q;
    logic [1:0]        previous_segment_q;
    logic [3:0]        previous_line_q;
    logic signed [5:0] previous_first_q;

    logic [2:0]        fill_count_q;
    logic [1:0]        fill_segment_q;
    logic              fill_set_q;
    logic              fill_next_q;

    logic              mb_ratio;
    logic [1:0]        mb_row;
    logic [3:0]        mb_slot;
    logic [3:0]        offset;
    logic [1:0]        segment;
    logic              chroma;
    logic [3:0]        line;
    logic [3:0]        position;
    logic [4:0]        remaining;
    logic              segment_end;
    logic              entering;
    logic              next_lanes;
    logic              fill_here;
    logic              fill_four;
    logic              fill_five;
    logic              fill_move;
    logic              need_fifth;
    logic              active;
    logic              mb_end;
    line_entry_t       line_now;
    line_entry_t       line_next;
    line_entry_t       line_new_segment;
    logic signed [5:0] first_now;
    logic              step_now;
    logic              step_next;
    logic              set_now;
    logic              step_shift;
    logic              step_load;

    always_comb begin
      if (run_q) begin
        mb_ratio = mb_ratio_q;
        mb_row   = mb_row_q;
        mb_slot  = mb_slot_q;
        offset   = offset_q;
      end else begin
        mb_ratio = read_current_descriptor[2];
        mb_row   = read_current_descriptor[1:0];
        mb_slot  = read_current_descriptor[6:3];
        offset   = rotation_q;
      end
    end

    always_comb begin
      if (item_q < 9'd256) begin
        segment  = 2'd0;
        line     = item_q[7:4];
        position = item_q[3:0];
      end else if (item_q < 9'd320) begin
        segment  = 2'd1;
        line     = {1'b0, item_q[5:3]};
        position = {1'b0, item_q[2:0]};
      end else begin
        segment  = 2'd2;
        line     = {1'b0, item_q[5:3]};
        position = {1'b0, item_q[2:0]};
      end
    end

    assign chroma           = segment != 2'd0;
    assign remaining        = (chroma ? 5'd8 : 5'd16) - 5'(position);
    assign segment_end      = chroma ? (line == 4'd7) : (line == 4'd15);
    assign line_now         = LINE_TABLE[{mb_ratio, mb_row, chroma, line}];
    assign line_next        = LINE_TABLE[{mb_ratio, mb_row, chroma, line + 4'd1}];
    assign line_new_segment = LINE_TABLE[{mb_ratio, mb_row, 1'b1, 4'd0}];
    assign first_now        = signed'(line_now[9:4]);
    assign step_next        = !segment_end && (signed'(line_next[9:4]) != first_now);

    // Lane 0 enters a segment at an MB start and where the item is the first
    // of Cb or Cr. The lanes of a segment's first cycles need only the first
    // four window lines, so the fifth can still be filling.
    assign entering        = !run_q || (segment != previous_segment_q);
    assign next_lanes      = (remaining < 5'(LANES)) && segment_end && (segment != 2'd2);
    assign fill_here       = (fill_segment_q == segment) && !fill_next_q;
    assign fill_four       = fill_count_q >= 3'd4;
    assign fill_five       = fill_count_q == 3'd5;
    assign need_fifth      = ((remaining < 5'(LANES)) && step_next)
                          || (!entering && (line != previous_line_q) && step_now);

    always_comb begin
      if (!run_q) begin
        active = read_current_valid && fill_here && fill_four && (fill_five || !need_fifth);
      end else if (entering) begin
        active = fill_here && fill_four && (fill_five || !need_fifth);
      end else if (fill_here && !fill_five && need_fifth) begin
        active = 1'b0;
      end else if (next_lanes) begin
        active = (fill_segment_q == segment + 2'd1) && !fill_next_q && fill_four;
      end else begin
        active = 1'b1;
      end
    end

    assign fill_move = fill_here && fill_five && (active || (run_q && !entering));

    assign mb_end    = active && (10'(item_q) + 10'(LANES) >= 10'(MB_SAMPLES));
    assign set_now   = entering ? fill_set_q : set_q;
    assign step_now  = first_now != previous_first_q;
    assign step_shift = active && !entering && (line != previous_line_q) && step_now;

    // Past the last line the new fifth window line repeats the fourth, so the
    // shift alone will do and the read slot stays free for a fill.
    assign step_load  = step_shift && (7'(first_now) + 7'sd3 < (chroma ? 7'sd7 : 7'sd15));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        run_q      <= 1'b0;
        item_q     <= '0;
        rotation_q <= '0;
      end else if (active) begin
        rotation_q <= rotation_q + 4'(LANES);
        if (mb_end) begin
          run_q  <= 1'b0;
          item_q <= '0;
        end else begin
          run_q  <= 1'b1;
          item_q <= item_q + 9'(LANES);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (active) begin
        mb_ratio_q         <= mb_ratio;
        mb_row_q           <= mb_row;
        mb_slot_q          <= mb_slot;
        offset_q           <= offset;
        set_q              <= set_now;
        previous_segment_q <= segment;
        previous_line_q    <= line;
        previous_first_q   <= first_now;
      end
    end

    // --------------------------------------------------------------------------
    // Reads
    // --------------------------------------------------------------------------

    logic              fill_ratio;
    logic [1:0]        fill_row;
    logic [3:0]        fill_offset;
    logic              fill_source;
    logic              fill_load;
    logic [4:0]        fill_mask;
    logic [2:0]        fill_advance;
    line_entry_t       fill_line;
    logic signed [6:0] fill_tap;
    logic signed [6:0] step_tap;

    always_comb begin
      if (fill_next_q) begin
        fill_ratio  = read_next_descriptor[2];
        fill_row    = read_next_descriptor[1:0];
        fill_offset = offset_q + 4'(MB_SHIFT);
        fill_source = read_next_valid;
      end else begin
        fill_ratio  = mb_ratio;
        fill_row    = mb_row;
        fill_offset = offset;
        fill_source = run_q || read_current_valid;
      end
    end

    assign fill_line = LINE_TABLE[{fill_ratio, fill_row, fill_segment_q != 2'd0, 4'd0}];
    assign fill_tap  = 7'(signed'(fill_line[9:4])) + 7'(fill_count_q);
    assign step_tap  = 7'(first_now) + 7'sd4;
    assign fill_load = !step_load && (fill_count_q != 3'd5) && fill_source;

    // One read fills every entry that clamps to the same line
    always_comb begin
      logic [3:0] first_line;
      logic       fill_chroma;
      fill_chroma  = fill_segment_q != 2'd0;
      first_line   = clamp_line(fill_tap, fill_chroma);
      fill_mask    = '0;
      fill_advance = '0;
      for (int entry = 0; entry < 5; entry++) begin
        if ((3'(entry) >= fill_count_q)
            && (clamp_line(7'(signed'(fill_line[9:4])) + 7'(entry), fill_chroma) == first_line)) begin
          fill_mask[entry] = 1'b1;
          fill_advance     = fill_advance + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fill_count_q   <= '0;
        fill_segment_q <= '0;
        fill_set_q     <= 1'b0;
        fill_next_q    <= 1'b0;
      end else begin
        if (fill_move) begin
          fill_count_q   <= '0;
          fill_segment_q <= (segment == 2'd2) ? 2'd0 : segment + 2'd1;
          fill_set_q     <= !set_now;
          fill_next_q    <= segment == 2'd2;
        end else if (fill_load) begin
          fill_count_q <= fill_count_q + fill_advance;
        end
        if (mb_end) begin
          fill_next_q <= 1'b0;
        end
      end
    end

    assign read_enable  = step_load || fill_load;
    assign read_next    = !step_load && fill_next_q;
    assign read_release = mb_end;

    always_comb begin
      if (step_load) begin
        read_address = {1'b0, chroma, clamp_line(step_tap, chroma)};
      end else begin
        read_address = {1'b0, fill_segment_q != 2'd0, clamp_line(fill_tap, fill_segment_q != 2'd0)};
      end
    end

    // --------------------------------------------------------------------------
    // Control pipeline
    // --------------------------------------------------------------------------

    typedef struct packed {
      logic       active;
      logic [8:0] item;
      logic [3:0] slot;
      logic       set;
      logic [4:0] remaining;
      logic       next_segment;
      logic       step_next;
      logic       chroma_now;
      logic       chroma_next;
      logic [3:0] phase_now;
      logic [3:0] phase_next;
      logic       load;
      logic       load_set;
      logic [4:0] load_mask;
      logic       shift;
      logic       shift_set;
      logic [3:0] load_rotation;
      logic [1:0] load_plane;
    } control_t;

    control_t control;
    control_t control1_q;
    control_t control2_q;
    control_t control3_q;

    always_comb begin
      control.active        = active;
      control.item          = item_q;
      control.slot          = mb_slot;
      control.set           = set_now;
      control.remaining     = remaining;
      control.next_segment  = segment_end;
      control.step_next     = step_next;
      control.chroma_now    = chroma;
      control.chroma_next   = chroma || segment_end;
      control.phase_now     = line_now[3:0];
      control.phase_next    = segment_end ? line_new_segment[3:0] : line_next[3:0];
      control.load          = read_enable;
      control.shift         = step_shift;
      control.shift_set     = set_now;
      if (step_load) begin
        control.load_set      = set_now;
        control.load_mask     = 5'b10000;
        control.load_rotation = rotation_q - offset;
        control.load_plane    = segment;
      end else begin
        control.load_set      = fill_set_q;
        control.load_mask     = fill_mask;
        control.load_rotation = rotation_q - fill_offset;
        control.load_plane    = fill_segment_q;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        control1_q <= '0;
        control2_q <= '0;
        control3_q <= '0;
      end else begin
        control1_q <= control;
        control2_q <= control1_q;
        control3_q <= control2_q;
      end
    end

    // --------------------------------------------------------------------------
    // Window sets
    // --------------------------------------------------------------------------

    // Slot j of every window line holds the column that lane j needs, so the
    // lines turn by LANES columns after each active cycle. A chroma line is
    // held twice over (Cb or Cr in both halves) to keep the same turn.
    logic [255:0]             read_data_q;
    logic [15:0][15:0]        load_source;
    logic [15:0][15:0]        load_word;
    logic [1:0][4:0][255:0]   window_q;

    always_ff @(posedge clk) begin
      read_data_q <= read_data;
    end

    always_comb begin
      case (control2_q.load_plane)
        2'd1:    load_source = {read_data_q[127:0], read_data_q[127:0]};
        2'd2:    load_source = {read_data_q[255:128], read_data_q[255:128]};
        default: load_source = read_data_q;
      endcase
      for (int slot = 0; slot < 16; slot++) begin
        load_word[slot] = load_source[4'(slot) + control2_q.load_rotation];
      end
    end

    always_ff @(posedge clk) begin
      for (int set = 0; set < 2; set++) begin
        for (int entry = 0; entry < 5; entry++) begin
          if (control2_q.load && control2_q.load_set == 1'(set) && control2_q.load_mask[entry]) begin
            window_q[set][entry] <= load_word;
          end else if (control2_q.shift && control2_q.shift_set == 1'(set) && entry < 4) begin
            window_q[set][entry] <= control3_q.active ? turn(window_q[set][entry + 1]) : window_q[set][entry + 1];
          end else if (control3_q.active) begin
            window_q[set][entry] <= turn(window_q[set][entry]);
          end
        end
      end
    end

    // --------------------------------------------------------------------------
    // Tap selection
    // --------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (core_reset) begin
        tap_valid_q <= 1'b0;
      end else begin
        tap_valid_q <= control3_q.active;
      end
    end

    always_ff @(posedge clk) begin
      tap_item_q <= control3_q.item;
      tap_slot_q <= control3_q.slot;
      for (int lane = 0; lane < LANES; lane++) begin
        logic       later;
        logic       set;
        logic [2:0] entry;
        later = 5'(lane) >= control3_q.remaining;
        set   = (later && control3_q.next_segment) ? !control3_q.set : control3_q.set;
        tap_lane_valid_q[lane] <= 10'(control3_q.item) + 10'(lane) < 10'(MB_SAMPLES);
        for (int t = 0; t < 4; t++) begin
          entry = 3'(t) + 3'((later && !control3_q.next_segment && control3_q.step_next) ? 1 : 0);
          tap_value_q[lane][t] <= window_q[set][entry][16 * lane +: 16];
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic       later;
        logic [3:0] phase;
        logic       lane_chroma;
        later               = 5'(lane) >= control3_q.remaining;
        phase               = later ? control3_q.phase_next : control3_q.phase_now;
        lane_chroma         = later ? control3_q.chroma_next : control3_q.chroma_now;
        phase_constant_next[lane] = CONSTANT_TABLE[{lane_chroma, phase}];
        for (int t = 0; t < 4; t++) begin
          phase_coefficient_next[lane][t] = COEFFICIENT_TABLE[{lane_chroma, phase, 2'(t)}];
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Filter
  // --------------------------------------------------------------------------

  // Every tap value is offset by 32768 and the outer taps are complemented,
  // so all tap products are positive. A negative digit adds the complemented
  // row. The offsets, the row corrections and the rounding come in as one
  // constant of the phase. The sum of a sample fits in 22 signed bits, so the
  // filter works modulo 2^22.
  function automatic logic [21:0] booth_row(input logic [15:0] value, input digit_t digit, input int shift);
    logic [16:0] row;
    row = '0;
    if (digit.one) begin
      row = {1'b0, value};
    end else if (digit.two) begin
      row = {value, 1'b0};
    end
    return 22'({5'd0, row ^ {17{digit.negative}}} << shift);
  endfunction

  logic                        product_valid_q;
  logic [8:0]                  product_item_q;
  logic [3:0]                  product_slot_q;
  logic [LANES-1:0]            product_lane_valid_q;
  logic [LANES-1:0][1:0][21:0] pair_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= tap_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    product_item_q       <= tap_item_q;
    product_slot_q       <= tap_slot_q;
    product_lane_valid_q <= tap_lane_valid_q;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0][15:0] offset_value;
      digit_set_t       digit;
      digit           = phase_digit[(PHASE_SETS == 1) ? 0 : lane];
      offset_value[0] = tap_value_q[lane][0] ^ 16'h7fff;
      offset_value[1] = tap_value_q[lane][1] ^ 16'h8000;
      offset_value[2] = tap_value_q[lane][2] ^ 16'h8000;
      offset_value[3] = tap_value_q[lane][3] ^ 16'h7fff;

      pair_q[lane][0] <= booth_row(offset_value[1], digit[1][0], 0)
                       + booth_row(offset_value[1], digit[1][1], 2)
                       + booth_row(offset_value[1], digit[1][2], 4)
                       + booth_row(offset_value[0], digit[0][0], 0)
                       + booth_row(offset_value[0], digit[0][1], 2)
                       + phase_constant_q[(PHASE_SETS == 1) ? 0 : lane];
      pair_q[lane][1] <= booth_row(offset_value[2], digit[2][0], 0)
                       + booth_row(offset_value[2], digit[2][1], 2)
                       + booth_row(offset_value[2], digit[2][2], 4)
                       + booth_row(offset_value[3], digit[3][0], 0)
                       + booth_row(offset_value[3], digit[3][1], 2);

    end
  end

  logic                        sum_valid_q;
  logic [8:0]                  sum_item_q;
  logic [3:0]                  sum_slot_q;
  logic [LANES-1:0]            sum_lane_valid_q;
  logic [LANES-1:0][11:0]      sum_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_item_q       <= product_item_q;
    sum_slot_q       <= product_slot_q;
    sum_lane_valid_q <= product_lane_valid_q;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [21:0] total;
      total = pair_q[lane][0] + pair_q[lane][1];
      sum_q[lane] <= total[21:10];
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      texture_out_valid      <= 1'b0;
      texture_out_lane_valid <= '0;
      texture_mb_done        <= 1'b0;
    end else begin
      texture_out_valid      <= sum_valid_q;
      texture_out_lane_valid <= sum_valid_q ? sum_lane_valid_q : '0;
      texture_mb_done        <= texture_out_valid && (10'(texture_out_index) + 10'(LANES) >= 10'(MB_SAMPLES));
    end
  end

  always_ff @(posedge clk) begin
    texture_out_index <= sum_item_q;
    texture_out_slot  <= sum_slot_q;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_q[lane][11]) begin
        texture_out_samples[lane] <= 8'd0;
      end else if (sum_q[lane][10:8] != 3'd0) begin
        texture_out_samples[lane] <= 8'd255;
      end else begin
        texture_out_samples[lane] <= sum_q[lane][7:0];
      end
    end
  end

endmodule
