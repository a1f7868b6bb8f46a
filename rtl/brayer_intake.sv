// ============================================================================
// brayer_intake.sv    Base sample and MB information intake
// ============================================================================

module brayer_intake
  import brayer_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_hold,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [35:0] base_data,
  input  logic [2:0]  base_tag,
  input  logic        info_valid,
  output logic        info_ready,
  input  logic [31:0] info_data,

  input  cfg_t        picture_cfg,
  output cfg_t        intake_cfg,
  output logic        framing_error,

  output logic        lb_write_valid,
  output logic [2:0]  lb_write_bank,
  output logic [10:0] lb_write_address,
  output logic [38:0] lb_write_data,

  output logic        info_write_valid,
  output logic [7:0]  info_write_address,
  output logic [1:0]  info_write_data,

  input  logic        base_allowed,
  input  logic        info_allowed,
  output logic [15:0] base_mb_count,
  output logic [15:0] info_mb_count
);

  logic base_accept;
  logic info_accept;

  assign base_accept = base_valid && base_ready;
  assign info_accept = info_valid && info_ready;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // Every input is registered at its pin, and the logic below works on the
  // registered beat a cycle later (base_take, info_take).
  logic        base_take;
  logic [35:0] base_data_q;
  logic [2:0]  base_tag_q;
  logic        info_take;
  logic [1:0]  info_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_take <= 1'b0;
      info_take <= 1'b0;
    end else begin
      base_take <= base_accept;
      info_take <= info_accept;
    end
  end

  always_ff @(posedge clk) begin
    base_data_q <= base_data;
    base_tag_q  <= base_tag;
    info_data_q <= info_data[1:0];
  end

  // --------------------------------------------------------------------------
  // Picture copy
  // --------------------------------------------------------------------------

  // Each stream counts the picture of its last element (3 before the first).
  // The stream that enters a picture first latches picture_cfg, the other
  // takes the copy. The tracker keeps the streams within one picture.
  logic [1:0] base_picture;
  logic [1:0] info_picture;
  logic       base_at_start;
  logic       info_at_start;
  logic       base_enters;
  logic       info_enters;
  logic       base_follows;
  logic       info_follows;

  assign base_enters  = base_take && base_at_start;
  assign info_enters  = info_take && info_at_start;
  assign base_follows = info_picture == base_picture + 2'd1;
  assign info_follows = base_picture == info_picture + 2'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      intake_cfg <= CFG_RESET;
    end else if ((base_enters && !base_follows) || (info_enters && !info_follows)) begin
      intake_cfg <= picture_cfg;
    end
  end

  // --------------------------------------------------------------------------
  // Base beat position
  // --------------------------------------------------------------------------

  logic [6:0] beat;
  logic [7:0] mb_x;
  logic [1:0] mb_phase;
  logic [7:0] mb_y;
  logic [7:0] base_width;
  logic [7:0] base_height;
  logic       last_beat;

  assign last_beat = beat == 7'(MB_WORDS - 1);

  // The MB counters move at most once an MB, so their next values and end
  // tests are registered a cycle ahead, off the increment and compare chains.
  logic [15:0] base_mb_count_next;
  logic [7:0]  mb_x_next;
  logic [1:0]  mb_phase_next;
  logic [7:0]  mb_y_next;
  logic        mb_x_at_end;
  logic        mb_y_at_end;

  always_ff @(posedge clk) begin
    base_mb_count_next <= base_mb_count + 16'd1;
    mb_x_next          <= mb_x + 8'd1;
    mb_phase_next      <= (mb_phase == 2'd2) ? 2'd0 : mb_phase + 2'd1;
    mb_y_next          <= mb_y + 8'd1;
    mb_x_at_end        <= mb_x == base_width - 8'd1;
    mb_y_at_end        <= mb_y == base_height - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_picture <= 2'd3;
      base_width   <= CFG_RESET.base_width;
      base_height  <= CFG_RESET.base_height;
    end else if (base_enters) begin
      base_picture <= base_picture + 2'd1;
      base_width   <= base_follows ? intake_cfg.base_width : picture_cfg.base_width;
      base_height  <= base_follows ? intake_cfg.base_height : picture_cfg.base_height;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat          <= '0;
      mb_x          <= '0;
      mb_phase      <= '0;
      mb_y          <= '0;
      base_mb_count <= '0;
      base_at_start <= 1'b1;
    end else if (base_take) begin
      if (!last_beat) begin
        beat          <= beat + 7'd1;
        base_at_start <= 1'b0;
      end else begin
        beat          <= '0;
        base_mb_count <= base_mb_count_next;
        if (!mb_x_at_end) begin
          mb_x          <= mb_x_next;
          mb_phase      <= mb_phase_next;
          base_at_start <= 1'b0;
        end else begin
          mb_x     <= '0;
          mb_phase <= '0;
          if (!mb_y_at_end) begin
            mb_y          <= mb_y_next;
            base_at_start <= 1'b0;
          end else begin
            mb_y          <= '0;
            base_at_start <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= base_take && (base_tag_q[2] != (beat == 7'd0));
    end
  end

  // --------------------------------------------------------------------------
  // Line-buffer write
  // --------------------------------------------------------------------------

  // The line buffer takes a word in every cycle, so each beat goes out a
  // cycle after it is taken. The bank and address are worked out here.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lb_write_valid <= 1'b0;
    end else begin
      lb_write_valid <= base_take;
    end
  end

  always_ff @(posedge clk) begin
    if (base_take) begin
      lb_write_bank    <= lb_bank(mb_phase, beat);
      lb_write_address <= lb_address(base_mb_count[6:0], mb_phase, beat);
      lb_write_data    <= {base_tag_q, base_data_q};
    end
  end

  // Ready stays low for two cycles after the last beat of each MB, until
  // base_allowed has seen the next MB number.
  logic port_last_beat;

  assign port_last_beat = base_take ? (beat == 7'(MB_WORDS - 2)) : last_beat;

  always_ff @(posedge clk) begin
    base_ready <= !port_hold && base_allowed && !(base_accept && port_last_beat) && !(base_take && last_beat);
  end

  // --------------------------------------------------------------------------
  // MB information
  // --------------------------------------------------------------------------

  logic [7:0] info_x;
  logic [7:0] info_y;
  logic [7:0] info_width;
  logic [7:0] info_height;

  // Words are accepted every third cycle at most, so the next values
  // registered here are current at the next accepted word.
  logic [15:0] info_mb_count_next;
  logic [7:0]  info_x_next;
  logic [7:0]  info_y_next;
  logic        info_x_at_end;
  logic        info_y_at_end;

  always_ff @(posedge clk) begin
    info_mb_count_next <= info_mb_count + 16'd1;
    info_x_next        <= info_x + 8'd1;
    info_y_next        <= info_y + 8'd1;
    info_x_at_end      <= info_x == info_width - 8'd1;
    info_y_at_end      <= info_y == info_height - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      info_picture <= 2'd3;
      info_width   <= CFG_RESET.base_width;
      info_height  <= CFG_RESET.base_height;
    end else if (info_enters) begin
      info_picture <= info_picture + 2'd1;
      info_width   <= info_follows ? intake_cfg.base_width : picture_cfg.base_width;
      info_height  <= info_follows ? intake_cfg.base_height : picture_cfg.base_height;
    end
  end

  // The geometry of a picture's first word is not latched yet, so the first
  // word never ends the picture (BASE_WIDTH is at least 2).
  always_ff @(posedge clk) begin
    if (core_reset) begin
      info_x        <= '0;
      info_y        <= '0;
      info_mb_count <= '0;
      info_at_start <= 1'b1;
    end else if (info_take) begin
      info_mb_count <= info_mb_count_next;
      if (info_at_start || !info_x_at_end) begin
        info_x        <= info_x_next;
        info_at_start <= 1'b0;
      end else begin
        info_x <= '0;
        if (!info_y_at_end) begin
          info_y        <= info_y_next;
          info_at_start <= 1'b0;
        end else begin
          info_y        <= '0;
          info_at_start <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      info_write_valid <= 1'b0;
    end else begin
      info_write_valid <= info_take;
    end
  end

  always_ff @(posedge clk) begin
    if (info_take) begin
      info_write_address <= info_mb_count[7:0];
      info_write_data    <= info_data_q;
    end
  end

  // One word every third cycle at most, so that info_allowed is seen for the
  // next MB number behind the port register
  always_ff @(posedge clk) begin
    info_ready <= !port_hold && info_allowed && !info_accept && !info_take;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      a_info_gap: assert (!(info_take && info_write_valid));
    end
  end

endmodule
