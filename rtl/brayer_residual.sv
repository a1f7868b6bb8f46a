// ============================================================================
// brayer_residual.sv    Bilinear residual upsampling inside transform blocks
// ============================================================================

module brayer_residual
  import brayer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  core_reset,

  input  job_t                  job,
  input  logic                  residual_job_valid,
  output logic                  residual_job_ready,

  output logic                  rd1_valid,
  input  logic                  rd1_ready,
  output lb_word_t [2:0]        rd1_word,
  output logic [2:0][5:0]       rd1_bank_select,
  input  logic                  rd1_data_valid,
  input  logic [2:0][38:0]      rd1_data,
  output logic                  residual_read_done,

  output logic                  residual_out_valid,
  output logic [3:0]            residual_out_slot,
  output logic [8:0]            residual_out_index,
  output logic [LANES-1:0][8:0] residual_out_samples,
  output logic [LANES-1:0]      residual_out_lane_valid,
  output logic                  residual_mb_done
);

  // --------------------------------------------------------------------------
  // Types and helpers
  // --------------------------------------------------------------------------

  // Six store lines keep chroma at ratio 1.5 fed while port 1 is refused.
  // A group that straddles two lines holds up to four lines, so wider lane
  // counts keep eight.
  localparam int RAW_LINES = (LANES == 4) ? 6 : 8;
  localparam int RAW_BITS  = $clog2(RAW_LINES);
  localparam int WINDOW    = LANES;
  localparam bit STRADDLE  = (8 % LANES) != 0;

  // Axes 0 and 1 are the luma and chroma columns, word aligned. Axes 2 and 3
  // are the luma and chroma lines, starting at the first needed line.
  typedef struct packed {
    logic [12:0]       origin;
    logic [3:0]        count;
    logic signed [4:0] delta;
    logic [4:0]        boundary;
    logic [1:0]        mb0;
    logic [2:0]        align;
    logic [4:0]        rmax;
    logic [1:0]        q;
  } axis_t;

  typedef struct packed {
    logic [3:0]      tile_slot;
    logic            ratio;
    logic [5:0]      t8x8;
    logic [6:0]      slot;
    logic [6:0]      row_step;
    logic [1:0]      phase;
    axis_t [3:0]     axis;
  } geometry_t;

  // Offset of sample z from the anchor in 1/16 base sample
  function automatic logic signed [9:0] position_offset(input logic ratio, input logic [4:0] z);
    logic signed [9:0] table_value [18];
    table_value = '{-10'sd3, 10'sd8, 10'sd19, 10'sd29, 10'sd40, 10'sd51, 10'sd61, 10'sd72, 10'sd83,
                    10'sd93, 10'sd104, 10'sd115, 10'sd125, 10'sd136, 10'sd147, 10'sd157, 10'sd168,
                    10'sd179};
    if (!ratio) begin
      return 10'(signed'({5'd0, z}) * 8 - 4);
    end
    if (z > 5'd17) begin
      return '0;
    end
    return table_value[z];
  endfunction

  function automatic logic signed [5:0] tap_offset(input logic signed [9:0] position);
    return 6'(position >>> 4);
  endfunction

  function automatic logic signed [5:0] reference_offset(input logic signed [9:0] position);
    return 6'((position + 10'sd8) >>> 4);
  endfunction

  // Store line of a line offset from a base store line
  function automatic logic [RAW_BITS-1:0] slot_add(input logic [RAW_BITS-1:0] base, input logic signed [6:0] offset);
    logic signed [7:0] sum;
    sum = 8'(signed'({1'b0, base})) + 8'(offset);
    if (sum < 8'sd0) begin
      sum = sum + 8'(RAW_LINES);
    end
    for (int n = 0; n < 4; n++) begin
      if (sum >= 8'(RAW_LINES)) begin
        sum = sum - 8'(RAW_LINES);
      end
    end
    return RAW_BITS'(sum);
  endfunction

  // --------------------------------------------------------------------------
  // Job setup
  // --------------------------------------------------------------------------

  job_t                     setup_job;
  logic                     setup_busy;
  logic                     setup_done;
  logic [1:0]               setup_axis;
  logic [2:0]               setup_step;
  geometry_t                setup_geometry;
  logic [7:0]               step_third;
  logic signed [13:0]       step_anchor;
  logic [1:0]               step_q;
  logic signed [13:0]       step_first_tap;
  logic signed [13:0]       step_first_reference;
  logic signed [13:0]       step_last_tap;
  logic signed [13:0]       step_last_reference;
  logic signed [13:0]       step_first;
  logic signed [13:0]       step_last;
  logic                     geometry_take_load;

  logic                     axis_chroma;
  logic                     axis_vertical;
  logic [7:0]               axis_mb;
  logic [7:0]               axis_low;
  logic signed [13:0]       axis_limit;
  logic [7:0]               axis_third;
  logic [1:0]               axis_remainder;
  logic signed [13:0]       axis_anchor;
  logic [1:0]               axis_q;
  logic signed [9:0]        axis_first_position;
  logic signed [9:0]        axis_last_position;
  logic signed [13:0]       axis_first_reference;
  logic signed [13:0]       axis_last_reference;
  logic signed [13:0]       axis_first_start;
  logic signed [13:0]       axis_last_start;
  logic signed [13:0]       axis_block_mask;
  logic signed [13:0]       axis_block_span;
  logic signed [13:0]       axis_last_next;
  axis_t                    axis_result;
  logic [13:0]              axis_origin;
  logic [13:0]              axis_mb_start;
  logic signed [13:0]       axis_headroom;
  logic [7:0]               col_third;
  logic [7:0]               col_third_q;
  logic [1:0]               col_phase;

  assign residual_job_ready = !setup_busy;

  assign axis_chroma   = setup_axis[0];
  assign axis_vertical = setup_axis[1];
  assign axis_mb       = axis_vertical ? setup_job.enh_y : setup_job.enh_x;
  assign axis_low      = axis_vertical ? setup_job.row_lo : setup_job.col_lo;

  always_comb begin
    if (!axis_vertical) begin
      axis_limit = 14'sh1fff;
    end else if (axis_chroma) begin
      axis_limit = 14'(signed'({3'd0, setup_job.cfg.base_height, 3'd0})) - 14'sd1;
    end else begin
      axis_limit = 14'(signed'({2'd0, setup_job.cfg.base_height, 4'd0})) - 14'sd1;
    end
  end

  // Anchor is the base sample of enhancement column 0 of the MB, less the
  // phase part, so positions inside the MB come from a short table.
  assign axis_third     = 8'((16'(axis_mb) * 16'd171) >> 9);
  assign axis_remainder = 2'(axis_mb - 8'(step_third * 3));

  always_comb begin
    if (!setup_job.cfg.ratio) begin
      axis_q = 2'd0;
      if (axis_chroma) begin
        axis_anchor = 14'(signed'({6'd0, axis_mb})) * 4;
      end else begin
        axis_anchor = 14'(signed'({6'd0, axis_mb})) * 8;
      end
    end else if (axis_chroma) begin
      axis_q = (axis_remainder == 2'd0) ? 2'd0 : ((axis_remainder == 2'd1) ? 2'd2 : 2'd1);
      axis_anchor = 2 * (14'(signed'({6'd0, axis_mb})) * 2 + 14'(signed'({6'd0, step_third})) * 2 +
                         14'(signed'({13'd0, axis_remainder == 2'd2})));
    end else begin
      axis_q = axis_remainder;
      axis_anchor = 2 * (14'(signed'({6'd0, axis_mb})) * 5 + 14'(signed'({6'd0, step_third})));
    end
  end

  assign axis_first_position = position_offset(setup_job.cfg.ratio, {3'd0, step_q});
  assign axis_last_position  = position_offset(setup_job.cfg.ratio, 5'(step_q) + (axis_chroma ? 5'd7 : 5'd15));

  always_comb begin
    axis_first_reference = step_anchor + 14'(reference_offset(axis_first_position));
    axis_last_reference  = step_anchor + 14'(reference_offset(axis_last_position));
    if (axis_first_reference > axis_limit) begin
      axis_first_reference = axis_limit;
    end
    if (axis_last_reference > axis_limit) begin
      axis_last_reference = axis_limit;
    end
  end

  // Taps are clamped to the 8-sample luma or 4-sample chroma block of the
  // reference sample, which covers both transform sizes.
  assign axis_block_mask = axis_chroma ? -14'sd4 : -14'sd8;
  assign axis_block_span = axis_chroma ? 14'sd3 : 14'sd7;
  assign axis_first_start = step_first_reference & axis_block_mask;
  assign axis_last_start  = step_last_reference & axis_block_mask;
  assign axis_last_next   = step_last_tap + 14'sd1;

  assign axis_origin   = axis_vertical ? 14'(step_first) : (14'(step_first) & ~14'd3);
  assign axis_mb_start = axis_chroma ? ((axis_origin >> 3) << 3) : ((axis_origin >> 4) << 4);
  assign axis_headroom = axis_limit - signed'(axis_origin);

  always_comb begin
    axis_result        = '0;
    axis_result.origin = axis_origin[12:0];
    if (axis_vertical) begin
      axis_result.count = 4'(step_last - step_first + 14'sd1);
    end else begin
      axis_result.count = 4'((step_last >>> 2) - (step_first >>> 2) + 14'sd1);
    end
    axis_result.delta = 5'(step_anchor - signed'(axis_origin));
    axis_result.boundary  = 5'(axis_mb_start + (axis_chroma ? 14'd8 : 14'd16) - axis_origin);
    axis_result.mb0   = 2'((axis_chroma ? (axis_origin >> 3) : (axis_origin >> 4)) - 14'(axis_low));
    axis_result.align = axis_origin[2:0];
    axis_result.rmax  = (axis_headroom > 14'sd31) ? 5'd31 : 5'(axis_headroom);
    axis_result.q     = step_q;
  end

  assign col_third = 8'((16'(setup_job.col_lo) * 16'd171) >> 9);
  assign col_phase = 2'(setup_job.col_lo - 8'(col_third_q * 3));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_busy <= 1'b0;
      setup_done <= 1'b0;
      setup_axis <= '0;
      setup_step <= '0;
    end else if (!setup_busy) begin
      if (residual_job_valid) begin
        setup_busy <= 1'b1;
        setup_axis <= '0;
        setup_step <= '0;
      end
    end else if (!setup_done) begin
      setup_step <= (setup_step == 3'd4) ? 3'd0 : setup_step + 3'd1;
      if (setup_step == 3'd4) begin
        setup_axis <= setup_axis + 2'd1;
        if (setup_axis == 2'd3) begin
          setup_done <= 1'b1;
        end
      end
    end else if (geometry_take_load) begin
      setup_busy <= 1'b0;
      setup_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!setup_busy && residual_job_valid) begin
      setup_job <= job;
    end
    case (setup_step)
      3'd0: begin
        step_third <= axis_third;
      end
      3'd1: begin
        step_anchor <= axis_anchor;
        step_q      <= axis_q;
      end
      3'd2: begin
        step_first_tap       <= step_anchor + 14'(tap_offset(axis_first_position));
        step_first_reference <= axis_first_reference;
        step_last_tap        <= step_anchor + 14'(tap_offset(axis_last_position));
        step_last_reference  <= axis_last_reference;
      end
      3'd3: begin
        step_first <= (step_first_tap < axis_first_start) ? axis_first_start :
                      ((step_first_tap > axis_first_start + axis_block_span) ?
                       axis_first_start + axis_block_span : step_first_tap);
        step_last  <= (axis_last_next < axis_last_start) ? axis_last_start :
                      ((axis_last_next > axis_last_start + axis_block_span) ?
                       axis_last_start + axis_block_span : axis_last_next);
      end
      default: begin
        setup_geometry.axis[setup_axis] <= axis_result;
      end
    endcase
    col_third_q              <= col_third;
    setup_geometry.tile_slot <= setup_job.tile_slot;
    setup_geometry.ratio     <= setup_job.cfg.ratio;
    setup_geometry.t8x8      <= setup_job.t8x8;
    setup_geometry.slot      <= setup_job.base_slot;
    setup_geometry.row_step  <= 7'(setup_job.cfg.base_width);
    setup_geometry.phase     <= col_phase;
  end

  // --------------------------------------------------------------------------
  // Line-buffer reader
  // --------------------------------------------------------------------------

  geometry_t          load_geometry;
  logic               load_active;
  logic               load_held;
  logic [1:0]         load_plane;
  logic [3:0]         load_line;
  logic               load_chunk;
  logic [7:0]         load_issued;
  logic [RAW_BITS-1:0] load_slot;
  logic [7:0]         load_arrived;
  logic [7:0]         store_low;
  logic [7:0]         load_row_low;
  logic [7:0]         load_col_low;
  logic               geometry_take_lane;

  axis_t              load_columns;
  axis_t              load_lines;
  logic [12:0]        load_line_number;
  logic [12:0]        load_word_number [3];
  logic               load_last_chunk;
  logic               load_last_line;
  logic               load_last_plane;
  logic               load_room;
  logic               load_issue;
  lb_word_t [2:0]     load_request;
  logic [2:0][5:0]    load_bank_select;

  logic                request_raw_valid;
  logic [RAW_BITS-1:0] request_raw_slot;
  logic                request_raw_chunk;
  logic                request_raw_last;
  logic                request_job_last;
  logic                request_accept;

  // Stage 0 is loaded by the accepting edge, so stage LB_READ_LATENCY is
  // the cycle in which the line buffer returns the words
  logic [LB_READ_LATENCY:0]               return_valid;
  logic [LB_READ_LATENCY:0][RAW_BITS-1:0] return_slot;
  logic [LB_READ_LATENCY:0]               return_chunk;
  logic [LB_READ_LATENCY:0]               return_last;

  logic [RAW_LINES-1:0][15:0][8:0]        raw;
  logic [15:0][8:0]                       store_data;

  assign geometry_take_load = setup_done && !load_active && !load_held;

  assign load_columns = load_geometry.axis[(load_plane == 2'd0) ? 0 : 1];
  assign load_lines   = load_geometry.axis[(load_plane == 2'd0) ? 2 : 3];

  assign load_line_number = load_lines.origin + 13'(load_line);
  assign load_last_chunk  = (load_plane != 2'd0) || (load_columns.count <= 4'd3) || load_chunk;
  assign load_last_line   = load_line == load_lines.count - 4'd1;
  assign load_last_plane  = load_plane == 2'd2;
  assign load_room        = 8'(load_issued - store_low) < 8'(RAW_LINES);
  assign load_issue       = load_active && load_room && (!rd1_valid || rd1_ready);

  // Word k of the request, with the slot and phase of the MB holding it
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [8:0] mb_row;
      logic [8:0] mb_col;
      logic       row_select;
      logic [1:0] col_select;
      logic [6:0] index;
      load_word_number[k] = 13'(load_columns.origin >> 2) + 13'(load_chunk ? 3 + k : k);
      if (load_plane == 2'd0) begin
        mb_row = load_line_number[12:4];
        mb_col = {2'd0, load_word_number[k][8:2]};
        index  = {1'b0, load_line_number[3:0], load_word_number[k][1:0]};
      end else begin
        mb_row = load_line_number[11:3];
        mb_col = {1'b0, load_word_number[k][8:1]};
        index  = 7'd64 + ((load_plane == 2'd2) ? 7'd16 : 7'd0) + 7'({load_line_number[2:0], load_word_number[k][0]});
      end
      row_select = 1'(mb_row - 9'(load_row_low));
      col_select = 2'(mb_col - 9'(load_col_low));
      load_request[k].enable = 4'(load_chunk ? 3 + k : k) < load_columns.count;
      load_request[k].slot   = load_geometry.slot + (row_select ? load_geometry.row_step : 7'd0) + 7'(col_select);
      load_request[k].index  = index;
      load_request[k].phase  = (3'(load_geometry.phase) + 3'(col_select) >= 3'd3) ?
                               2'(3'(load_geometry.phase) + 3'(col_select) - 3'd3) :
                               2'(load_geometry.phase + col_select);
      load_bank_select[k]    = lb_bank_select(load_request[k].enable, load_request[k].phase, index);
    end
  end


  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_active  <= 1'b0;
      load_held    <= 1'b0;
      load_issued  <= '0;
      load_slot    <= '0;
      rd1_valid    <= 1'b0;
    end else begin
      if (geometry_take_load) begin
        load_active <= 1'b1;
        load_held   <= 1'b1;
      end else if (load_issue && load_last_chunk && load_last_line && load_last_plane) begin
        load_active <= 1'b0;
      end
      if (geometry_take_lane) begin
        load_held <= 1'b0;
      end
      if (load_issue) begin
        rd1_valid <= 1'b1;
        if (load_last_chunk) begin
          load_issued <= load_issued + 8'd1;
          load_slot   <= slot_add(load_slot, 7'sd1);
        end
      end else if (rd1_ready) begin
        rd1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (geometry_take_load) begin
      load_geometry <= setup_geometry;
      load_row_low  <= setup_job.row_lo;
      load_col_low  <= setup_job.col_lo;
      load_plane    <= '0;
      load_line     <= '0;
      load_chunk    <= 1'b0;
    end else if (load_issue) begin
      if (!load_last_chunk) begin
        load_chunk <= 1'b1;
      end else begin
        load_chunk <= 1'b0;
        if (!load_last_line) begin
          load_line <= load_line + 4'd1;
        end else begin
          load_line  <= '0;
          load_plane <= load_plane + 2'd1;
        end
      end
    end
    if (load_issue) begin
      rd1_word          <= load_request;
      rd1_bank_select   <= load_bank_select;
      request_raw_slot  <= load_slot;
      request_raw_chunk <= load_chunk;
      request_raw_last  <= load_last_chunk;
      request_job_last  <= load_last_chunk && load_last_line && load_last_plane;
    end
  end

  assign request_raw_valid = rd1_valid;
  assign request_accept    = request_raw_valid && rd1_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid       <= '0;
      residual_read_done <= 1'b0;
      load_arrived       <= '0;
    end else begin
      return_valid       <= {return_valid[LB_READ_LATENCY-1:0], request_accept};
      residual_read_done <= request_accept && request_job_last;
      if (return_valid[LB_READ_LATENCY] && return_last[LB_READ_LATENCY]) begin
        load_arrived <= load_arrived + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot  <= {return_slot[LB_READ_LATENCY-1:0], request_raw_slot};
    return_chunk <= {return_chunk[LB_READ_LATENCY-1:0], request_raw_chunk};
    return_last  <= {return_last[LB_READ_LATENCY-1:0], request_raw_last};
  end

  // Samples of intra MBs are stored as 0. The first chunk fills entries 0
  // to 11 and the second puts its single word in entries 12 to 15.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic [1:0] word;
      word = (e < 12) ? 2'(e / 4) : 2'd0;
      store_data[e] = rd1_data[word][36] ? 9'd0 : rd1_data[word][9 * (e % 4) +: 9];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAW_LINES; r++) begin
      logic write;
      write = return_valid[LB_READ_LATENCY] && rd1_data_valid && (return_slot[LB_READ_LATENCY] == RAW_BITS'(r));
      for (int e = 0; e < 16; e++) begin
        if (write && ((e < 12) != return_chunk[LB_READ_LATENCY])) begin
          raw[r][e] <= store_data[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // --------------------------------------------------------------------------
  // Line parameters
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]        plane;
    logic signed [5:0] top;
    logic [3:0] fy;
    logic       clamped;
    logic [2:0] ry8;
    logic       t8_left;
    logic       t8_right;
    logic       chroma;
    logic       parity;
    logic [4:0]        need;
    logic [4:0]        low;
  } line_t;

  // Line numbers are relative to the first line of the plane in the raw store
  function automatic line_t line_setup(input geometry_t geometry, input logic [4:0] line);
    line_t             result;
    axis_t             lines;
    logic [3:0]        y;
    logic signed [9:0] position;
    logic signed [6:0] tap;
    logic signed [6:0] reference;
    logic signed [6:0] top;
    logic signed [6:0] need;
    logic signed [6:0] low;
    logic              row_bit;
    logic [2:0]        flag_index;
    result.chroma = line[4];
    result.parity = line[0];
    lines = geometry.axis[line[4] ? 3 : 2];
    y = line[4] ? {1'b0, line[2:0]} : line[3:0];
    position = position_offset(geometry.ratio, 5'(lines.q) + 5'(y));
    tap = 7'(lines.delta) + 7'(tap_offset(position));
    reference = 7'(lines.delta) + 7'(reference_offset(position));
    result.clamped = reference > signed'({2'd0, lines.rmax});
    if (result.clamped) begin
      reference = signed'({2'd0, lines.rmax});
    end
    top = result.clamped ? reference : tap;
    result.fy  = position[3:0];
    result.ry8 = 3'(reference) + lines.align;
    row_bit = reference >= signed'({2'd0, lines.boundary});
    flag_index = 3'(row_bit ? 3 : 0) + 3'(geometry.axis[0].mb0);
    result.t8_left  = !line[4] && geometry.t8x8[flag_index];
    result.t8_right = !line[4] && (geometry.axis[0].mb0 != 2'd2) && geometry.t8x8[flag_index + 3'd1];
    result.plane = line[4] ? (line[3] ? 2'd2 : 2'd1) : 2'd0;
    need = (top + 7'sd1 > signed'({3'd0, lines.count}) - 7'sd1) ? signed'({3'd0, lines.count}) - 7'sd1 : top + 7'sd1;
    low  = (top < 7'sd0) ? 7'sd0 : top;
    result.top  = 6'(top);
    result.need = 5'(need);
    result.low  = 5'(low);
    return result;
  endfunction

  // Output line of a flattened sample index
  function automatic logic [4:0] line_of(input logic [8:0] index);
    return index[8] ? {1'b1, index[6:3]} : {1'b0, index[7:4]};
  endfunction

  // Window of one output line inside a group, with absolute store lines
  typedef struct packed {
    logic [RAW_BITS-1:0] top;
    logic [7:0]          need;
    logic [3:0]          fy;
    logic                clamped;
    logic [2:0]          ry8;
    logic                t8_left;
    logic                t8_right;
    logic                chroma;
  } part_t;

  function automatic part_t part_setup(input line_t line, input logic [7:0] plane_base,
                                       input logic [RAW_BITS-1:0] plane_slot);
    part_t result;
    result.top      = slot_add(plane_slot, 7'(line.top));
    result.need     = plane_base + 8'(line.need);
    result.fy       = line.fy;
    result.clamped  = line.clamped;
    result.ry8      = line.ry8;
    result.t8_left  = line.t8_left;
    result.t8_right = line.t8_right;
    result.chroma   = line.chroma;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Lane setup
  // --------------------------------------------------------------------------

  localparam int PARTS   = STRADDLE ? 2 : 1;
  localparam bit ALIGNED = LANES == 4;

  geometry_t                  lane_geometry;
  logic                       lane_active;
  logic [8:0]                 lane_index;
  line_t                      lane_first;
  line_t                      lane_second;
  logic [2:0][7:0]            plane_start;
  logic [7:0]                 next_base;
  logic [2:0][RAW_BITS-1:0]   plane_slot;
  logic [RAW_BITS-1:0]        next_base_slot;
  logic [3:0]                 luma_lines;
  logic [3:0]                 chroma_lines;
  logic [7:0]                 job_lines;
  logic                       lane_compute;
  logic                       lane_last;
  logic [8:0]                 lane_next_index;
  logic [8:0]                 lane_after_index;
  logic [4:0]                 lane_next_line;
  logic                       line_take;
  geometry_t                  line_geometry;
  logic [4:0]                 line_number;
  line_t                      line_next_first;

  logic                       group_valid;
  logic [8:0]                 group_index;
  logic [3:0]                 group_slot;
  logic                       group_last;
  logic                       group_straddle;
  logic [4:0]                 group_boundary;
  logic [7:0]                 group_low;
  logic [7:0]                 store_low_q;
  part_t [1:0]                group_part;
  logic [3:0]                 group_second_start;
  logic [1:0][3:0]            part_start;
  logic [LANES-1:0]           group_lane_valid;
  logic [LANES-1:0]           group_second;
  logic [LANES-1:0][3:0]      group_entry;
  logic [LANES-1:0][3:0]      group_weight;
  logic                       group_arrived;
  logic                       fire;

  logic [LANES-1:0]           next_lane_valid;
  logic [LANES-1:0]           next_second;
  logic [LANES-1:0][3:0]      next_entry;
  logic [LANES-1:0][3:0]      next_weight;
  logic [3:0]                 next_second_start;
  logic                       next_straddle;

  assign lane_last          = 10'(lane_index) + 10'(LANES) >= 10'd384;
  assign lane_compute       = lane_active && (!group_valid || fire);
  assign geometry_take_lane = load_held && (!lane_active || (lane_compute && lane_last));
  assign lane_next_index    = lane_index + 9'(LANES);
  assign lane_after_index   = lane_index + 9'(2 * LANES);
  assign line_take          = load_held && (!lane_active || lane_last);
  assign line_geometry      = line_take ? load_geometry : lane_geometry;
  assign line_number        = line_take ? 5'd0 : lane_next_line;
  assign line_next_first    = line_setup(line_geometry, line_number);
  assign next_base_slot     = slot_add(plane_slot[2], 7'(chroma_lines));
  assign job_lines          = 8'(load_geometry.axis[2].count) + 8'({load_geometry.axis[3].count, 1'b0});

  // Lanes on the line after the first take the block flags of that line
  always_comb begin
    logic [4:0] first_line;
    first_line = lane_index[8] ? {1'b1, lane_index[6:3]} : {1'b0, lane_index[7:4]};
    for (int k = 0; k < LANES; k++) begin
      logic [8:0]        sample;
      logic              chroma;
      logic [3:0]        x;
      logic [4:0]        line;
      axis_t             columns;
      logic signed [9:0] position;
      logic signed [5:0] tap;
      logic signed [5:0] reference;
      logic [2:0]        phase8;
      logic [3:0]        fx;
      logic              collapse4;
      logic              collapse8;
      logic              side;
      logic              block8;
      logic              collapse;
      sample  = ALIGNED ? {lane_index[8:2], 2'(k)} : lane_index + 9'(k);
      chroma  = sample[8];
      x       = chroma ? {1'b0, sample[2:0]} : sample[3:0];
      line    = chroma ? {1'b1, sample[6:3]} : {1'b0, sample[7:4]};
      columns = lane_geometry.axis[chroma ? 1 : 0];
      position  = position_offset(lane_geometry.ratio, 5'(columns.q) + 5'(x));
      tap       = 6'(columns.delta) + tap_offset(position);
      reference = 6'(columns.delta) + reference_offset(position);
      fx        = position[3:0];
      phase8    = chroma ? 3'(reference) : 3'(reference) + {columns.align[2], 2'd0};
      collapse4 = fx[3] ? (phase8[1:0] == 2'd0) : (phase8[1:0] == 2'd3);
      collapse8 = fx[3] ? (phase8 == 3'd0) : (phase8 == 3'd7);
      next_lane_valid[k] = 10'(lane_index) + 10'(k) < 10'd384;
      next_second[k]     = STRADDLE && next_lane_valid[k] && (line != first_line);
      side     = !chroma && (reference >= signed'({1'b0, columns.boundary}));
      if (next_second[k]) begin
        block8 = side ? lane_second.t8_right : lane_second.t8_left;
      end else begin
        block8 = side ? lane_first.t8_right : lane_first.t8_left;
      end
      collapse       = block8 ? collapse8 : collapse4;
      next_entry[k]  = 4'(collapse ? reference : tap);
      next_weight[k] = collapse ? 4'd0 : fx;
    end
    next_straddle     = |next_second;
    next_second_start = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (next_second[k]) begin
        next_second_start = next_entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_active <= 1'b0;
      group_valid <= 1'b0;
      next_base    <= '0;
      store_low_q  <= '0;
      plane_slot   <= '0;
      luma_lines   <= '0;
      chroma_lines <= '0;
    end else begin
      // The later plane starts settle two cycles after a take, long before
      // the first chroma group
      plane_slot[1] <= slot_add(plane_slot[0], 7'(luma_lines));
      plane_slot[2] <= slot_add(plane_slot[1], 7'(chroma_lines));
      if (geometry_take_lane) begin
        lane_active   <= 1'b1;
        next_base     <= next_base + job_lines;
        plane_slot[0] <= next_base_slot;
        luma_lines    <= load_geometry.axis[2].count;
        chroma_lines  <= load_geometry.axis[3].count;
      end else if (lane_compute && lane_last) begin
        lane_active <= 1'b0;
      end
      if (lane_compute) begin
        group_valid <= 1'b1;
      end else if (fire) begin
        group_valid <= 1'b0;
      end
      // A late value only holds the reader back, because it never decreases
      if (group_valid) begin
        store_low_q <= group_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (geometry_take_lane) begin
      lane_geometry  <= load_geometry;
      lane_index     <= '0;
      lane_next_line <= line_of(9'(LANES));
      lane_first     <= line_next_first;
      lane_second    <= line_setup(load_geometry, 5'd1);
      plane_start[0] <= next_base;
      plane_start[1] <= next_base + 8'(load_geometry.axis[2].count);
      plane_start[2] <= next_base + 8'(load_geometry.axis[2].count) + 8'(load_geometry.axis[3].count);
    end else if (lane_compute) begin
      lane_index     <= lane_next_index;
      lane_next_line <= line_of(lane_after_index);
      lane_first     <= line_next_first;
      lane_second <= line_setup(lane_geometry, lane_next_line + 5'd1);
    end
    if (lane_compute) begin
      group_index      <= lane_index;
      group_slot       <= lane_geometry.tile_slot;
      group_last       <= lane_last;
      group_straddle   <= next_straddle;
      group_boundary   <= lane_geometry.axis[0].boundary;
      group_low        <= plane_start[lane_first.plane] + 8'(lane_first.low);
      group_lane_valid <= next_lane_valid;
      group_second     <= next_second;
      group_entry      <= next_entry;
      group_weight     <= next_weight;
      group_part[0]    <= part_setup(lane_first, plane_start[lane_first.plane], plane_slot[lane_first.plane]);
      if (STRADDLE) begin
        group_part[1]      <= part_setup(lane_second, plane_start[lane_second.plane], plane_slot[lane_second.plane]);
        group_second_start <= next_second_start;
      end
    end
  end

  // The first part starts at lane 0's entry
  assign part_start[0] = group_entry[0];
  assign part_start[1] = group_second_start;

  assign store_low     = group_valid ? group_low : store_low_q;
  assign group_arrived = !load_arrived_before(group_part[0].need) &&
                         (!group_straddle || !load_arrived_before(group_part[1].need));
  assign fire          = group_valid && group_arrived;

  // True while line number need has not yet arrived in the raw store
  function automatic logic load_arrived_before(input logic [7:0] need);
    logic signed [7:0] difference;
    difference = signed'(load_arrived - need);
    return difference <= 8'sd0;
  endfunction

  // --------------------------------------------------------------------------
  // Window of base columns
  // --------------------------------------------------------------------------

  logic [1:0][15:0][8:0]              part_even_line;
  logic [1:0][15:0][8:0]              part_odd_line;

  logic                               window_valid;
  logic [8:0]                         window_index;
  logic [3:0]                         window_slot;
  logic                               window_last;
  logic [LANES-1:0]                   window_lane_valid;
  logic [LANES-1:0]                   window_second;
  logic [LANES-1:1][2:0]              window_offset;
  logic [LANES-1:0][3:0]              window_weight;
  logic [1:0][WINDOW-1:0][8:0]        window_top;
  logic [1:0][WINDOW-1:0][8:0]        window_bottom;
  logic [1:0][WINDOW-1:0][8:0]        window_even_next;
  logic [1:0][WINDOW-1:0][8:0]        window_odd_next;
  logic [1:0][WINDOW-1:0]             window_use_bottom;
  logic [1:0][WINDOW-1:0][3:0]        window_vertical;

  // The line count is even, so store lines alternate in parity. The two lines
  // of a part come from the even and the odd half and are put in order as the
  // window loads.
  always_comb begin
    part_even_line = '0;
    part_odd_line  = '0;
    for (int p = 0; p < PARTS; p++) begin
      logic [RAW_BITS-1:0] top;
      logic [RAW_BITS-1:0] bottom;
      logic [RAW_BITS-2:0] even_index;
      logic [RAW_BITS-2:0] odd_index;
      top    = group_part[p].top;
      bottom = slot_add(top, 7'sd1);
      even_index = top[0] ? bottom[RAW_BITS-1:1] : top[RAW_BITS-1:1];
      odd_index  = top[0] ? top[RAW_BITS-1:1] : bottom[RAW_BITS-1:1];
      for (int i = 0; i < RAW_LINES / 2; i++) begin
        part_even_line[p] = part_even_line[p] | ({144{even_index == (RAW_BITS-1)'(i)}} & raw[2 * i]);
        part_odd_line[p]  = part_odd_line[p] | ({144{odd_index == (RAW_BITS-1)'(i)}} & raw[2 * i + 1]);
      end
    end
  end

  // Window columns as an AND-OR over one-hot selects
  always_comb begin
    window_even_next = '0;
    window_odd_next  = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int start = 0; start < 16; start++) begin
        logic hit;
        hit = part_start[p] == 4'(start);
        for (int j = 0; j < WINDOW; j++) begin
          if (start + j < 16) begin
            window_even_next[p][j] = window_even_next[p][j] | ({9{hit}} & part_even_line[p][start + j]);
            window_odd_next[p][j]  = window_odd_next[p][j] | ({9{hit}} & part_odd_line[p][start + j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= fire;
    end
  end

  // Column weights, collapsed to one line where the second tap leaves the block.
  // The stage loads in every cycle, and window_valid marks a group.
  always_ff @(posedge clk) begin
    begin
      window_index      <= group_index;
      window_slot       <= group_slot;
      window_last       <= group_last;
      window_lane_valid <= group_lane_valid;
      window_second     <= group_second;
      window_weight     <= group_weight;
      for (int k = 1; k < LANES; k++) begin
        window_offset[k] <= 3'(group_entry[k] - part_start[group_second[k]]);
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 0; j < WINDOW; j++) begin
          logic [4:0] column;
          logic       block8;
          logic       at_start;
          logic       at_end;
          column   = 5'(part_start[p]) + 5'(j);
          block8   = !group_part[p].chroma &&
                     ((column >= group_boundary) ? group_part[p].t8_right : group_part[p].t8_left);
          at_start = block8 ? (group_part[p].ry8 == 3'd0) : (group_part[p].ry8[1:0] == 2'd0);
          at_end   = block8 ? (group_part[p].ry8 == 3'd7) : (group_part[p].ry8[1:0] == 2'd3);
          if (group_part[p].top[0]) begin
            window_top[p][j]    <= window_odd_next[p][j];
            window_bottom[p][j] <= window_even_next[p][j];
          end else begin
            window_top[p][j]    <= window_even_next[p][j];
            window_bottom[p][j] <= window_odd_next[p][j];
          end
          if (group_part[p].clamped) begin
            window_use_bottom[p][j] <= 1'b0;
            window_vertical[p][j]   <= '0;
          end else if (group_part[p].fy[3]) begin
            window_use_bottom[p][j] <= at_start;
            window_vertical[p][j]   <= at_start ? 4'd0 : group_part[p].fy;
          end else begin
            window_use_bottom[p][j] <= 1'b0;
            window_vertical[p][j]   <= at_end ? 4'd0 : group_part[p].fy;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vertical and horizontal steps
  // --------------------------------------------------------------------------

  logic                               pair_valid;
  logic [8:0]                         pair_index;
  logic [3:0]                         pair_slot;
  logic                               pair_last;
  logic [LANES-1:0]                   pair_lane_valid;
  logic [LANES-1:0]                   pair_second;
  logic [LANES-1:1][2:0]              pair_offset;
  logic [LANES-1:0][3:0]              pair_weight;
  logic [1:0][WINDOW-1:0][9:0]        pair_base;
  logic [1:0][WINDOW-1:0][9:0]        pair_difference;
  logic [1:0][WINDOW-1:0][3:0]        pair_vertical;

  logic                               column_valid;
  logic [8:0]                         column_index;
  logic [3:0]                         column_slot;
  logic                               column_last;
  logic [LANES-1:0]                   column_lane_valid;
  logic [LANES-1:0]                   column_second;
  logic [LANES-1:1][2:0]              column_offset;
  logic [LANES-1:0][2:0]              lane_offset;
  logic [LANES-1:0][3:0]              column_weight;
  logic [1:0][WINDOW-1:0][12:0]       column_value;

  logic                               tap_valid;
  logic [8:0]                         tap_index;
  logic [3:0]                         tap_slot;
  logic                               tap_last;
  logic [LANES-1:0]                   tap_lane_valid;
  logic [LANES-1:0][12:0]             tap_first;
  logic [LANES-1:0][13:0]             tap_difference;
  logic [LANES-1:0][3:0]              tap_weight;
  logic                               output_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_valid         <= 1'b0;
      column_valid       <= 1'b0;
      tap_valid          <= 1'b0;
      residual_out_valid <= 1'b0;
      output_last        <= 1'b0;
      residual_mb_done   <= 1'b0;
    end else begin
      pair_valid         <= window_valid;
      column_valid       <= pair_valid;
      tap_valid          <= column_valid;
      residual_out_valid <= tap_valid;
      output_last        <= tap_valid && tap_last;
      residual_mb_done   <= residual_out_valid && output_last;
    end
  end

  // Line pair and difference
  // Bottom-only columns carry the bottom line as the base. Their vertical
  // weight is already zero, so the vertical step needs no select.
  always_ff @(posedge clk) begin
    pair_index      <= window_index;
    pair_slot       <= window_slot;
    pair_last       <= window_last;
    pair_lane_valid <= window_lane_valid;
    pair_second     <= window_second;
    pair_offset     <= window_offset;
    pair_weight     <= window_weight;
    pair_vertical   <= window_vertical;
    for (int p = 0; p < PARTS; p++) begin
      for (int j = 0; j < WINDOW; j++) begin
        logic signed [9:0] top;
        logic signed [9:0] bottom;
        top    = signed'({window_top[p][j][8], window_top[p][j]});
        bottom = signed'({window_bottom[p][j][8], window_bottom[p][j]});
        pair_base[p][j]       <= window_use_bottom[p][j] ? bottom : top;
        pair_difference[p][j] <= bottom - top;
      end
    end
  end

  // Vertical step
  always_ff @(posedge clk) begin
    column_index      <= pair_index;
    column_slot       <= pair_slot;
    column_last       <= pair_last;
    column_lane_valid <= pair_lane_valid;
    column_second     <= pair_second;
    column_offset     <= pair_offset;
    column_weight     <= pair_weight;
    column_value      <= '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int j = 0; j < WINDOW; j++) begin
        column_value[p][j] <= 13'(signed'(pair_base[p][j])) * 16 +
                              13'(signed'({1'b0, pair_vertical[p][j]})) * 13'(signed'(pair_difference[p][j]));
      end
    end
  end

  // Lane 0 is always in the first part, where it starts the window
  assign lane_offset = {column_offset, 3'd0};

  // Taps of each lane inside its window
  always_ff @(posedge clk) begin
    tap_index      <= column_index;
    tap_slot       <= column_slot;
    tap_last       <= column_last;
    tap_lane_valid <= column_lane_valid;
    tap_weight     <= column_weight;
    for (int k = 0; k < LANES; k++) begin
      logic [12:0] first;
      logic [12:0] second;
      first  = '0;
      second = '0;
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 0; j < WINDOW; j++) begin
          logic part_hit;
          logic first_hit;
          logic second_hit;
          part_hit   = column_second[k] == p[0];
          first_hit  = part_hit && (lane_offset[k] == 3'(j));
          second_hit = part_hit && ((j > 0 && lane_offset[k] == 3'(j - 1)) ||
                                    (j == WINDOW - 1 && lane_offset[k] == 3'(j)));
          first  = first | ({13{first_hit}} & column_value[p][j]);
          second = second | ({13{second_hit}} & column_value[p][j]);
        end
      end
      tap_first[k]      <= first;
      tap_difference[k] <= 14'(signed'(second)) - 14'(signed'(first));
    end
  end

  // Horizontal step
  always_ff @(posedge clk) begin
    residual_out_index      <= tap_index;
    residual_out_slot       <= tap_slot;
    residual_out_lane_valid <= tap_lane_valid;
    for (int k = 0; k < LANES; k++) begin
      logic signed [18:0] sum;
      sum = 19'(signed'(tap_first[k])) * 16 +
            19'(signed'({1'b0, tap_weight[k]})) * 19'(signed'(tap_difference[k])) + 19'sd128;
      residual_out_samples[k] <= tap_lane_valid[k] ? 9'(sum >>> 8) : 9'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      a_return_aligned: assert (return_valid[LB_READ_LATENCY] == rd1_data_valid);
      for (int k = 0; k < LANES; k++) begin
        if (column_valid && column_lane_valid[k]) begin
          a_window_reach: assert (32'(lane_offset[k]) + ((column_weight[k] != 4'd0) ? 1 : 0) < WINDOW);
        end
      end
    end
  end

endmodule
