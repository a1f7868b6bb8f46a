// ============================================================================
// brayer_ilp.sv    Spatial inter-layer predictor, top level
// ============================================================================

module brayer_ilp
  import brayer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         base_valid,
  output logic         base_ready,
  input  logic [35:0]  base_data,
  input  logic [2:0]   base_tag,

  input  logic         info_valid,
  output logic         info_ready,
  input  logic [31:0]  info_data,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_mb_x,
  input  logic [7:0]   req_mb_y,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [127:0] pred_texture,
  output logic [143:0] pred_residual,
  output logic [17:0]  pred_flags,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         cfg_irq,
  output logic         cfg_phase,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Only four lanes keep one MB every 384 / LANES cycles. Five do not divide
  // 384, and at six the horizontal pass has no cycle to spare for a line
  // buffer wait.
  if (LANES != 4) begin : g_lanes_check
    $error("brayer_ilp: LANES must be 4, not %0d", LANES);
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic cfg_clk;
  logic core_reset;
  logic port_hold;
  logic cfg_reset;
  logic cfg_port_hold;
  logic bist_start;
  logic bist_running;

  brayer_clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .bist_hold_request (bist_start),
    .bist_hold         (bist_running),
    .cfg_clk           (cfg_clk),
    .cfg_phase         (cfg_phase),
    .core_reset        (core_reset),
    .port_hold         (port_hold),
    .cfg_reset         (cfg_reset),
    .cfg_port_hold     (cfg_port_hold)
  );

  // --------------------------------------------------------------------------
  // Registers and memory BIST
  // --------------------------------------------------------------------------

  cfg_t        picture_cfg;
  logic        request_error;
  logic        framing_error;
  logic        bist_end;
  logic        bist_done;
  logic        bist_failed;
  logic [11:0] bist_fail_mask;
  logic        bist_select;
  logic        bist_ce;
  logic        bist_we;
  logic [10:0] bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [11:0] bist_fail;

  brayer_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .cfg_reset      (cfg_reset),
    .cfg_port_hold  (cfg_port_hold),
    .cfg_phase      (cfg_phase),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_irq        (cfg_irq),
    .picture_cfg    (picture_cfg),
    .core_reset     (core_reset),
    .request_error  (request_error),
    .framing_error  (framing_error),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_end       (bist_end),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_fail_mask (bist_fail_mask)
  );

  brayer_mbist u_mbist (
    .clk            (clk),
    .cfg_reset      (cfg_reset),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_end       (bist_end),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_fail_mask (bist_fail_mask),
    .bist_select    (bist_select),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Intake, line buffer and tracker
  // --------------------------------------------------------------------------

  cfg_t            intake_cfg;
  logic            lb_write_valid;
  logic [2:0]      lb_write_bank;
  logic [10:0]     lb_write_address;
  logic [38:0]     lb_write_data;
  logic            lb_word_written;
  logic            info_write_valid;
  logic [7:0]      info_write_address;
  logic [1:0]      info_write_data;
  logic            base_allowed;
  logic            info_allowed;
  logic [15:0]     base_mb_count;
  logic [15:0]     info_mb_count;

  logic            rd0_valid;
  logic            rd0_ready;
  lb_word_t [2:0]  rd0_word;
  logic            rd0_data_valid;
  logic [2:0][38:0] rd0_data;
  logic            rd1_valid;
  logic            rd1_ready;
  lb_word_t [2:0]  rd1_word;
  logic [2:0][5:0] rd1_bank_select;
  logic            rd1_data_valid;
  logic [2:0][38:0] rd1_data;

  job_t            job;
  logic            texture_job_valid;
  logic            texture_job_ready;
  logic            residual_job_valid;
  logic            residual_job_ready;
  logic            output_job_valid;
  logic            output_job_ready;
  logic            texture_read_done;
  logic            residual_read_done;
  logic            tile_free;

  brayer_intake u_intake (
    .clk                (clk),
    .core_reset         (core_reset),
    .port_hold          (port_hold),
    .base_valid         (base_valid),
    .base_ready         (base_ready),
    .base_data          (base_data),
    .base_tag           (base_tag),
    .info_valid         (info_valid),
    .info_ready         (info_ready),
    .info_data          (info_data),
    .picture_cfg        (picture_cfg),
    .intake_cfg         (intake_cfg),
    .framing_error      (framing_error),
    .lb_write_valid     (lb_write_valid),
    .lb_write_bank      (lb_write_bank),
    .lb_write_address   (lb_write_address),
    .lb_write_data      (lb_write_data),
    .info_write_valid   (info_write_valid),
    .info_write_address (info_write_address),
    .info_write_data    (info_write_data),
    .base_allowed       (base_allowed),
    .info_allowed       (info_allowed),
    .base_mb_count      (base_mb_count),
    .info_mb_count      (info_mb_count)
  );

  brayer_line_buffer u_line_buffer (
    .clk              (clk),
    .core_reset       (core_reset),
    .lb_write_valid   (lb_write_valid),
    .lb_write_bank    (lb_write_bank),
    .lb_write_address (lb_write_address),
    .lb_write_data    (lb_write_data),
    .lb_word_written  (lb_word_written),
    .rd0_valid        (rd0_valid),
    .rd0_ready        (rd0_ready),
    .rd0_word         (rd0_word),
    .rd0_data_valid   (rd0_data_valid),
    .rd0_data         (rd0_data),
    .rd1_valid        (rd1_valid),
    .rd1_ready        (rd1_ready),
    .rd1_word         (rd1_word),
    .rd1_bank_select  (rd1_bank_select),
    .rd1_data_valid   (rd1_data_valid),
    .rd1_data         (rd1_data),
    .bist_select      (bist_select),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[5:0])
  );

  brayer_tracker u_tracker (
    .clk                (clk),
    .core_reset         (core_reset),
    .info_write_valid   (info_write_valid),
    .info_write_address (info_write_address),
    .info_write_data    (info_write_data),
    .lb_word_written    (lb_word_written),
    .intake_cfg         (intake_cfg),
    .base_mb_count      (base_mb_count),
    .info_mb_count      (info_mb_count),
    .base_allowed       (base_allowed),
    .info_allowed       (info_allowed),
    .tile_free          (tile_free),
    .texture_read_done  (texture_read_done),
    .residual_read_done (residual_read_done),
    .job                (job),
    .texture_job_valid  (texture_job_valid),
    .texture_job_ready  (texture_job_ready),
    .residual_job_valid (residual_job_valid),
    .residual_job_ready (residual_job_ready),
    .output_job_valid   (output_job_valid),
    .output_job_ready   (output_job_ready),
    .bist_select        (bist_select),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[6:6])
  );

  // --------------------------------------------------------------------------
  // Texture path
  // --------------------------------------------------------------------------

  logic                  pingpong_write_ready;
  logic                  pingpong_write_valid;
  logic [5:0]            pingpong_write_address;
  logic [255:0]          pingpong_write_data;
  logic                  pingpong_write_last;
  logic [6:0]            pingpong_write_descriptor;
  logic                  pingpong_current_valid;
  logic [6:0]            pingpong_current_descriptor;
  logic                  pingpong_next_valid;
  logic [6:0]            pingpong_next_descriptor;
  logic                  pingpong_read_enable;
  logic                  pingpong_read_next;
  logic [5:0]            pingpong_read_address;
  logic [255:0]          pingpong_read_data;
  logic                  pingpong_read_release;

  logic                  texture_out_valid;
  logic [3:0]            texture_out_slot;
  logic [8:0]            texture_out_index;
  logic [LANES-1:0][7:0] texture_out_samples;
  logic [LANES-1:0]      texture_out_lane_valid;
  logic                  texture_mb_done;

  brayer_texture_h #(
    .LANES (LANES)
  ) u_texture_h (
    .clk               (clk),
    .core_reset        (core_reset),
    .job               (job),
    .job_valid         (texture_job_valid),
    .job_ready         (texture_job_ready),
    .rd0_valid         (rd0_valid),
    .rd0_ready         (rd0_ready),
    .rd0_word          (rd0_word),
    .rd0_data_valid    (rd0_data_valid),
    .rd0_data          (rd0_data),
    .texture_read_done (texture_read_done),
    .write_ready       (pingpong_write_ready),
    .write_valid       (pingpong_write_valid),
    .write_address     (pingpong_write_address),
    .write_data        (pingpong_write_data),
    .write_last        (pingpong_write_last),
    .write_descriptor  (pingpong_write_descriptor)
  );

  brayer_pingpong u_pingpong (
    .clk                     (clk),
    .core_reset              (core_reset),
    .write_ready             (pingpong_write_ready),
    .write_valid             (pingpong_write_valid),
    .write_address           (pingpong_write_address),
    .write_data              (pingpong_write_data),
    .write_last              (pingpong_write_last),
    .write_descriptor        (pingpong_write_descriptor),
    .read_current_valid      (pingpong_current_valid),
    .read_current_descriptor (pingpong_current_descriptor),
    .read_next_valid         (pingpong_next_valid),
    .read_next_descriptor    (pingpong_next_descriptor),
    .read_enable             (pingpong_read_enable),
    .read_next               (pingpong_read_next),
    .read_address            (pingpong_read_address),
    .read_data               (pingpong_read_data),
    .read_release            (pingpong_read_release),
    .bist_select             (bist_select),
    .bist_ce                 (bist_ce),
    .bist_we                 (bist_we),
    .bist_addr               (bist_addr),
    .bist_data               (bist_data),
    .bist_clear              (bist_clear),
    .bist_fail               (bist_fail[8:7])
  );

  brayer_texture_v #(
    .LANES (LANES)
  ) u_texture_v (
    .clk                     (clk),
    .core_reset              (core_reset),
    .read_current_valid      (pingpong_current_valid),
    .read_current_descriptor (pingpong_current_descriptor),
    .read_next_valid         (pingpong_next_valid),
    .read_next_descriptor    (pingpong_next_descriptor),
    .read_enable             (pingpong_read_enable),
    .read_next               (pingpong_read_next),
    .read_address            (pingpong_read_address),
    .read_data               (pingpong_read_data),
    .read_release            (pingpong_read_release),
    .texture_out_valid       (texture_out_valid),
    .texture_out_slot        (texture_out_slot),
    .texture_out_index       (texture_out_index),
    .texture_out_samples     (texture_out_samples),
    .texture_out_lane_valid  (texture_out_lane_valid),
    .texture_mb_done         (texture_mb_done)
  );

  // --------------------------------------------------------------------------
  // Residual path
  // --------------------------------------------------------------------------

  logic                  residual_out_valid;
  logic [3:0]            residual_out_slot;
  logic [8:0]            residual_out_index;
  logic [LANES-1:0][8:0] residual_out_samples;
  logic [LANES-1:0]      residual_out_lane_valid;
  logic                  residual_mb_done;

  brayer_residual #(
    .LANES (LANES)
  ) u_residual (
    .clk                     (clk),
    .core_reset              (core_reset),
    .job                     (job),
    .residual_job_valid      (residual_job_valid),
    .residual_job_ready      (residual_job_ready),
    .rd1_valid               (rd1_valid),
    .rd1_ready               (rd1_ready),
    .rd1_word                (rd1_word),
    .rd1_bank_select         (rd1_bank_select),
    .rd1_data_valid          (rd1_data_valid),
    .rd1_data                (rd1_data),
    .residual_read_done      (residual_read_done),
    .residual_out_valid      (residual_out_valid),
    .residual_out_slot       (residual_out_slot),
    .residual_out_index      (residual_out_index),
    .residual_out_samples    (residual_out_samples),
    .residual_out_lane_valid (residual_out_lane_valid),
    .residual_mb_done        (residual_mb_done)
  );

  // --------------------------------------------------------------------------
  // Tile buffer and output
  // --------------------------------------------------------------------------

  logic [9:0]   slot_complete;
  logic [9:0]   slot_release;
  logic         texture_read_valid;
  logic         texture_read_ready;
  logic [7:0]   texture_read_address;
  logic         texture_read_data_valid;
  logic [127:0] read_texture;
  logic         residual_read_valid;
  logic         residual_read_ready;
  logic [7:0]   residual_read_address;
  logic         residual_read_data_valid;
  logic [143:0] read_residual;

  brayer_tile_buffer #(
    .LANES (LANES)
  ) u_tile_buffer (
    .clk                      (clk),
    .core_reset               (core_reset),
    .texture_out_valid        (texture_out_valid),
    .texture_out_slot         (texture_out_slot),
    .texture_out_index        (texture_out_index),
    .texture_out_samples      (texture_out_samples),
    .texture_out_lane_valid   (texture_out_lane_valid),
    .texture_mb_done          (texture_mb_done),
    .residual_out_valid       (residual_out_valid),
    .residual_out_slot        (residual_out_slot),
    .residual_out_index       (residual_out_index),
    .residual_out_samples     (residual_out_samples),
    .residual_out_lane_valid  (residual_out_lane_valid),
    .residual_mb_done         (residual_mb_done),
    .slot_complete            (slot_complete),
    .slot_release             (slot_release),
    .texture_read_valid       (texture_read_valid),
    .texture_read_ready       (texture_read_ready),
    .texture_read_address     (texture_read_address),
    .texture_read_data_valid  (texture_read_data_valid),
    .read_texture             (read_texture),
    .residual_read_valid      (residual_read_valid),
    .residual_read_ready      (residual_read_ready),
    .residual_read_address    (residual_read_address),
    .residual_read_data_valid (residual_read_data_valid),
    .read_residual            (read_residual),
    .bist_select              (bist_select),
    .bist_ce                  (bist_ce),
    .bist_we                  (bist_we),
    .bist_addr                (bist_addr),
    .bist_data                (bist_data),
    .bist_clear               (bist_clear),
    .bist_fail                (bist_fail[11:9])
  );

  brayer_output u_output (
    .clk                      (clk),
    .core_reset               (core_reset),
    .port_hold                (port_hold),
    .job                      (job),
    .output_job_valid         (output_job_valid),
    .output_job_ready         (output_job_ready),
    .req_valid                (req_valid),
    .req_ready                (req_ready),
    .req_mb_x                 (req_mb_x),
    .req_mb_y                 (req_mb_y),
    .pred_valid               (pred_valid),
    .pred_ready               (pred_ready),
    .pred_texture             (pred_texture),
    .pred_residual            (pred_residual),
    .pred_flags               (pred_flags),
    .slot_complete            (slot_complete),
    .slot_release             (slot_release),
    .texture_read_valid       (texture_read_valid),
    .texture_read_ready       (texture_read_ready),
    .texture_read_address     (texture_read_address),
    .texture_read_data_valid  (texture_read_data_valid),
    .read_texture             (read_texture),
    .residual_read_valid      (residual_read_valid),
    .residual_read_ready      (residual_read_ready),
    .residual_read_address    (residual_read_address),
    .residual_read_data_valid (residual_read_data_valid),
    .read_residual            (read_residual),
    .tile_free                (tile_free),
    .request_error            (request_error)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
