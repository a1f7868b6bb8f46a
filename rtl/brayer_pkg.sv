// ============================================================================
// brayer_pkg.sv    Shared types, sizes and the line-buffer bank map
// ============================================================================

package brayer_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int MB_WORDS        = 96;
  localparam int LB_SLOTS        = 128;
  localparam int LB_BANKS        = 6;
  localparam int LB_WORD_BITS    = 39;
  localparam int LB_READ_LATENCY = 3;
  localparam int TILE_SLOTS      = 10;
  localparam int TILE_BEATS      = 24;
  localparam int MB_SAMPLES      = 384;

  // --------------------------------------------------------------------------
  // Picture configuration
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       ratio;          // 0: ratio 2, 1: ratio 1.5
    logic [7:0] base_width;     // base MBs a row
    logic [7:0] base_height;    // base MB rows
    logic [7:0] enh_height;     // enhancement MB rows
  } cfg_t;

  localparam cfg_t CFG_RESET = {1'b0, 8'd120, 8'd68, 8'd135};

  // --------------------------------------------------------------------------
  // Line-buffer word request
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       enable;
    logic [6:0] slot;
    logic [6:0] index;          // beat index inside the base MB, 0 to 95
    logic [1:0] phase;          // base mb_x mod 3
  } lb_word_t;

  // --------------------------------------------------------------------------
  // Job of one enhancement MB
  // --------------------------------------------------------------------------

  // Base MB (row_lo + r, col_lo + c) has flag bit 3r + c and line-buffer slot
  // (base_slot + r x base_width + c) mod 128.
  typedef struct packed {
    logic [7:0] enh_x;
    logic [7:0] enh_y;
    cfg_t       cfg;
    logic [3:0] tile_slot;
    logic [6:0] base_slot;
    logic [7:0] row_lo;
    logic [7:0] col_lo;
    logic [7:0] texture_row;
    logic [5:0] intra;
    logic [5:0] t8x8;
    logic [3:0] tex_avail;
    logic [3:0] res_avail;
  } job_t;

  // --------------------------------------------------------------------------
  // Bank map
  // --------------------------------------------------------------------------

  // Bank offset of a word from the MB's first bank, which is 4 x phase mod 6
  function automatic logic [2:0] lb_bank_offset(input logic [6:0] index);
    logic [3:0] line;
    logic [2:0] shift;
    logic [3:0] sum;
    line = index[5:2];
    if (index < 7'd64) begin
      case (line)
        4'd13, 4'd15: shift = 3'd3;
        4'd12, 4'd14: shift = 3'd0;
        default:      shift = 3'(line % 6);
      endcase
      sum = 4'(index[1:0]) + 4'(shift);
    end else begin
      line = 4'((index - 7'd64) >> 1);
      case (line[2:0])
        3'd0, 3'd1: shift = 3'd0;
        3'd2, 3'd3: shift = 3'd1;
        default:    shift = 3'd2;
      endcase
      if (line[3]) begin
        shift = shift + 3'd3;
      end
      sum = 4'(2 * index[0]) + 4'(shift);
    end
    return 3'(sum % 6);
  endfunction

  function automatic logic [2:0] lb_bank(input logic [1:0] phase, input logic [6:0] index);
    return 3'((4 * phase + lb_bank_offset(index)) % 6);
  endfunction

  function automatic logic [LB_BANKS-1:0] lb_bank_select(input logic enable, input logic [1:0] phase,
                                                         input logic [6:0] index);
    logic [LB_BANKS-1:0] select;
    select = '0;
    select[lb_bank(phase, index)] = enable;
    return select;
  endfunction

  // Words share a bank exactly when they share an offset, so the rank of a
  // word among its MB's words in the same bank does not depend on the phase
  function automatic logic [4 * MB_WORDS - 1:0] lb_position_build();
    logic [4 * MB_WORDS - 1:0] table_value;
    logic [3:0] rank;
    table_value = '0;
    for (int index = 0; index < MB_WORDS; index++) begin
      rank = 4'd0;
      for (int other = 0; other < index; other++) begin
        if (lb_bank_offset(7'(other)) == lb_bank_offset(7'(index))) begin
          rank = rank + 4'd1;
        end
      end
      table_value[4 * index +: 4] = rank;
    end
    return table_value;
  endfunction

  localparam logic [4 * MB_WORDS - 1:0] LB_POSITION = lb_position_build();

  function automatic logic [10:0] lb_address(input logic [6:0] slot, input logic [1:0] phase, input logic [6:0] index);
    logic [3:0] position;
    position = LB_POSITION[4 * index +: 4];
    return {slot, position};
  endfunction

  // --------------------------------------------------------------------------
  // Filters
  // --------------------------------------------------------------------------

  // 16-phase luma taps, ITU-T H.264 Annex G
  function automatic logic signed [6:0] luma_tap(input logic [3:0] phase, input logic [1:0] tap);
    logic [27:0] taps;
    case (phase)
      4'd0:  taps = {  7'sd0,  7'sd32,   7'sd0,   7'sd0};
      4'd1:  taps = { -7'sd1,  7'sd32,   7'sd2,  -7'sd1};
      4'd2:  taps = { -7'sd2,  7'sd31,   7'sd4,  -7'sd1};
      4'd3:  taps = { -7'sd3,  7'sd30,   7'sd6,  -7'sd1};
      4'd4:  taps = { -7'sd3,  7'sd28,   7'sd8,  -7'sd1};
      4'd5:  taps = { -7'sd4,  7'sd26,  7'sd11,  -7'sd1};
      4'd6:  taps = { -7'sd4,  7'sd24,  7'sd14,  -7'sd2};
      4'd7:  taps = { -7'sd3,  7'sd22,  7'sd16,  -7'sd3};
      4'd8:  taps = { -7'sd3,  7'sd19,  7'sd19,  -7'sd3};
      4'd9:  taps = { -7'sd3,  7'sd16,  7'sd22,  -7'sd3};
      4'd10: taps = { -7'sd2,  7'sd14,  7'sd24,  -7'sd4};
      4'd11: taps = { -7'sd1,  7'sd11,  7'sd26,  -7'sd4};
      4'd12: taps = { -7'sd1,   7'sd8,  7'sd28,  -7'sd3};
      4'd13: taps = { -7'sd1,   7'sd6,  7'sd30,  -7'sd3};
      4'd14: taps = { -7'sd1,   7'sd4,  7'sd31,  -7'sd2};
      4'd15: taps = { -7'sd1,   7'sd2,  7'sd32,  -7'sd1};
      default: taps = '0;
    endcase
    return taps[27 - 7 * tap -: 7];
  endfunction

  // Bilinear chroma taps 0, 32 - 2f, 2f, 0
  function automatic logic signed [6:0] chroma_tap(input logic [3:0] phase, input logic [1:0] tap);
    case (tap)
      2'd1:    return 7'sd32 - 7'(2 * phase);
      2'd2:    return 7'(2 * phase);
      default: return 7'sd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Positions in 1/16 base sample
  // --------------------------------------------------------------------------

  // ratio 2: 8x - 4; ratio 1.5: 32 (x div 3) + d[x mod 3], d = -3, 8, 19
  function automatic logic signed [15:0] base_position(input logic ratio, input logic [11:0] x);
    logic [11:0] third;
    logic [1:0]  remainder;
    if (!ratio) begin
      return 16'(signed'({4'd0, x}) * 8 - 4);
    end
    third = x / 3;
    remainder = 2'(x % 3);
    case (remainder)
      2'd0:    return 16'(signed'({4'd0, third}) * 32 - 3);
      2'd1:    return 16'(signed'({4'd0, third}) * 32 + 8);
      default: return 16'(signed'({4'd0, third}) * 32 + 19);
    endcase
  endfunction

endpackage
