// ============================================================================
// brayer_sram_64x256.sv    Ping-pong SRAM wrapper with BIST access
// ============================================================================

module brayer_sram_64x256 (
  input  logic         clk,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [5:0]   func_addr,
  input  logic [255:0] func_wdata,
  output logic [255:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [10:0]  bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int BITS = 256;

  logic            select_q;
  logic            bist_active;
  logic            macro_ce;
  logic            macro_we;
  logic [5:0]      macro_addr;
  logic [BITS-1:0] macro_wdata;
  logic            check_q;
  logic            expect_q;
  logic            mismatch;

  // --------------------------------------------------------------------------
  // Access multiplexer
  // --------------------------------------------------------------------------

  // Kept apart from the other wrappers' equal registers, so that each
  // select is registered beside its own macro and not merged into one flop
  // that drives the multiplexers of every SRAM across the die.
  (* keep *) always_ff @(posedge clk) begin
    select_q <= bist_select;
  end

  // The BIST address space is 2048 words, so this macro takes part only in
  // the first 64.
  assign bist_active = bist_ce && (bist_addr[10:6] == 5'd0);

  always_comb begin
    if (select_q) begin
      macro_ce    = bist_active;
      macro_we    = bist_we;
      macro_addr  = bist_addr[5:0];
      macro_wdata = {BITS{bist_data}};
    end else begin
      macro_ce    = func_ce;
      macro_we    = func_we;
      macro_addr  = func_addr;
      macro_wdata = func_wdata;
    end
  end

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // --------------------------------------------------------------------------
  // BIST comparator
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    check_q  <= select_q && bist_active && !bist_we;
    expect_q <= bist_data;
  end

  assign mismatch = rdata != {BITS{expect_q}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
