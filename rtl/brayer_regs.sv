// ============================================================================
// brayer_regs.sv    AXI4-Lite configuration and status registers
// ============================================================================

module brayer_regs
  import brayer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_port_hold,
  input  logic        cfg_phase,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // Bits 7:3 hold no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        cfg_irq,
  output cfg_t        picture_cfg,
  input  logic        core_reset,
  input  logic        request_error,
  input  logic        framing_error,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_end,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic [11:0] bist_fail_mask
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CAPABILITY   = 12'h000;
  localparam logic [11:0] ADDR_PICTURE      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h014;
  localparam logic [11:0] ADDR_BIST_RESULT  = 12'h018;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] CAPABILITY = {8'h01, 8'd10, 8'd128, 8'(LANES)};

  function automatic logic mapped(input logic [11:0] address);
    return address <= ADDR_BIST_RESULT;
  endfunction

  // --------------------------------------------------------------------------
  // Core-domain event flags
  // --------------------------------------------------------------------------

  // A flag holds its event until the cfg_clk edge at the end of a cfg_phase
  // cycle has taken it, so no pulse is lost between configuration edges.
  logic [2:0] events;
  logic [2:0] event_flags;

  assign events = {framing_error, request_error, bist_end};

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      event_flags <= 3'b000;
    end else begin
      event_flags <= events | (event_flags & {3{!cfg_phase}});
    end
  end

  // --------------------------------------------------------------------------
  // Input capture
  // --------------------------------------------------------------------------

  logic [11:0] write_address;
  logic [31:8] write_data_high;
  logic [2:0]  write_data_low;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  always_ff @(posedge cfg_clk) begin
    write_address   <= {axi_awaddr[11:2], 2'b00};
    write_data_high <= axi_wdata[31:8];
    write_data_low  <= axi_wdata[2:0];
    write_strobe    <= axi_wstrb;
    read_address    <= {axi_araddr[11:2], 2'b00};
  end

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  // Ready rises one edge after valid is seen, and the transfer is the edge at
  // which ready meets valid. A master in its own reset can drop valid while
  // ready is high, and then no transfer takes place. The address and data
  // registers hold what was seen with valid on the edge before.
  logic write_ready;
  logic read_ready;
  logic write_fire;
  logic read_fire;

  assign write_fire = write_ready && axi_awvalid && axi_wvalid;
  assign read_fire  = read_ready && axi_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_port_hold) begin
      write_ready <= 1'b0;
      axi_bvalid  <= 1'b0;
      read_ready  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      write_ready <= !write_ready && axi_awvalid && axi_wvalid && (!axi_bvalid || axi_bready);
      read_ready  <= !read_ready && axi_arvalid && (!axi_rvalid || axi_rready);
      if (write_fire) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (read_fire) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_arready = read_ready;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic write_ok;
  logic write_picture;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_start;

  assign write_ok         = write_fire && mapped(write_address) && write_strobe == 4'b1111;
  assign write_picture    = write_ok && write_address == ADDR_PICTURE;
  assign write_irq_status = write_ok && write_address == ADDR_IRQ_STATUS;
  assign write_irq_enable = write_ok && write_address == ADDR_IRQ_ENABLE;
  assign write_start      = write_ok && write_address == ADDR_BIST_CONTROL && write_data_low[0]
                            && !bist_running && !bist_start;

  always_ff @(posedge cfg_clk) begin
    if (write_fire) begin
      axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  cfg_t       picture;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_clear;

  assign irq_clear = write_irq_status ? write_data_low : 3'b000;

  // An event wins over a clear on the same edge
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      picture    <= CFG_RESET;
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      bist_start <= 1'b0;
      cfg_irq    <= 1'b0;
    end else begin
      if (write_picture) begin
        picture.ratio       <= write_data_low[0];
        picture.base_width  <= write_data_high[15:8];
        picture.base_height <= write_data_high[23:16];
        picture.enh_height  <= write_data_high[31:24];
      end
      if (write_irq_enable) begin
        irq_enable <= write_data_low;
      end
      irq_status <= (irq_status & ~irq_clear) | event_flags;
      bist_start <= write_start;
      cfg_irq    <= |(irq_status & irq_enable);
    end
  end

  assign picture_cfg = picture;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        bist_busy;
  logic [31:0] read_value;

  assign bist_busy = bist_running || bist_start;

  always_comb begin
    case (read_address)
      ADDR_CAPABILITY:   read_value = CAPABILITY;
      ADDR_PICTURE:      read_value = {picture.enh_height, picture.base_height, picture.base_width, 7'd0, picture.ratio};
      ADDR_STATUS:       read_value = {30'd0, bist_busy, core_reset};
      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      ADDR_BIST_CONTROL: read_value = {31'd0, bist_busy};
      ADDR_BIST_RESULT:  read_value = {4'd0, bist_fail_mask, 14'd0, bist_failed, bist_done};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (read_fire) begin
      axi_rdata <= read_value;
      axi_rresp <= mapped(read_address) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
