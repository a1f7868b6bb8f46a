// ============================================================================
// brayer_axi_master.sv    AXI4-Lite master on the cfg_clk edges
// ============================================================================

`timescale 1ns/1ps

module brayer_axi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_phase,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic [2:0]  axi_awprot,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int TIMEOUT_EDGES  = 200;
  localparam int RESPONSE_EDGES = 3;

  logic [2:0] prot = 3'b000;

  // --------------------------------------------------------------------------
  // Edge tracking
  // --------------------------------------------------------------------------

  // A cfg_clk edge is the clk edge that ends a cycle with cfg_phase high.
  // The slave's outputs are sampled on that edge, and the master's own
  // outputs change 1 ps later, so no process on the edge sees them move.
  longint edge_count = 0;
  logic   busy       = 1'b0;
  int     failures   = 0;

  logic        awready_seen = 1'b0;
  logic        wready_seen  = 1'b0;
  logic        bvalid_seen  = 1'b0;
  logic [1:0]  bresp_seen   = '0;
  logic        arready_seen = 1'b0;
  logic        rvalid_seen  = 1'b0;
  logic [31:0] rdata_seen   = '0;
  logic [1:0]  rresp_seen   = '0;

  always @(posedge clk) begin
    if (cfg_phase) begin
      edge_count   <= edge_count + 1;
      awready_seen <= axi_awready;
      wready_seen  <= axi_wready;
      bvalid_seen  <= axi_bvalid;
      bresp_seen   <= axi_bresp;
      arready_seen <= axi_arready;
      rvalid_seen  <= axi_rvalid;
      rdata_seen   <= axi_rdata;
      rresp_seen   <= axi_rresp;
    end
  end

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_awprot  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_arprot  = '0;
    axi_rready  = 1'b0;
  end

  // The master shares the configuration reset and drops its valids as the
  // reset starts. A task in flight is not stopped, so a bench that resets the
  // master during an access uses offer_until_ready.
  always @(negedge rst_n) begin
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
  end

  task automatic next_edge();
    do begin
      @(posedge clk);
    end while (!cfg_phase);
    #0.001;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) begin
      next_edge();
    end
  endtask

  task automatic acquire();
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  task automatic protocol_fail(input string message);
    $display("error: AXI4-Lite at cfg_clk edge %0d: %s", edge_count, message);
    failures++;
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic timeout(input string what);
    protocol_fail($sformatf("no %s within %0d cfg_clk edges", what, TIMEOUT_EDGES));
  endtask

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Order 0 offers AW and W together, order 1 offers AW two edges ahead of W,
  // order 2 offers W two edges ahead of AW. Neither waits for the other's
  // ready, because a slave may wait for both valids.
  task automatic write_channels(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int order, input int bready_delay, output logic [1:0] response,
                                output longint accept_edge);
    bit         address_done;
    bit         data_done;
    bit         held;
    int         waited;
    int         lag;
    logic [1:0] held_response;
    next_edge();
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_awprot  = prot;
    axi_awvalid = (order != 2);
    axi_wvalid  = (order != 1);
    axi_bready  = (bready_delay == 0);
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    lag          = 0;
    accept_edge  = -1;
    while (!(address_done && data_done)) begin
      next_edge();
      if (bvalid_seen) begin
        protocol_fail($sformatf("bvalid at 0x%03h before the write was accepted", address));
      end
      if (address_done && awready_seen) begin
        protocol_fail($sformatf("awready high at 0x%03h between the AW and the B transfer", address));
      end
      if (data_done && wready_seen) begin
        protocol_fail($sformatf("wready high at 0x%03h between the W and the B transfer", address));
      end
      if (axi_awvalid && awready_seen) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
        accept_edge = edge_count;
      end
      if (axi_wvalid && wready_seen) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        accept_edge = edge_count;
      end
      lag++;
      if (lag == 2 && order == 1 && !data_done) begin
        axi_wvalid = 1'b1;
      end
      if (lag == 2 && order == 2 && !address_done) begin
        axi_awvalid = 1'b1;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        timeout("write address or data handshake");
      end
    end

    // Response within two cfg_clk cycles, held until bready
    waited = 0;
    held = 1'b0;
    held_response = '0;
    while (1) begin
      if (waited == bready_delay) begin
        axi_bready = 1'b1;
      end
      next_edge();
      if (awready_seen || wready_seen) begin
        protocol_fail($sformatf("awready or wready high at 0x%03h before the B transfer", address));
      end
      if (held && (!bvalid_seen || bresp_seen !== held_response)) begin
        protocol_fail($sformatf("bvalid or bresp at 0x%03h changed before bready", address));
      end
      if (bvalid_seen && axi_bready) begin
        response = bresp_seen;
        axi_bready = 1'b0;
        break;
      end
      held = bvalid_seen;
      held_response = bresp_seen;
      waited++;
      if (!bvalid_seen && edge_count > accept_edge + RESPONSE_EDGES) begin
        protocol_fail($sformatf("no bvalid at 0x%03h within %0d cfg_clk edges of the write", address,
                                RESPONSE_EDGES));
      end
      if (waited > TIMEOUT_EDGES) begin
        timeout("write response");
      end
    end
  endtask

  task automatic write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output logic [1:0] response);
    longint accept_edge;
    acquire();
    write_channels(address, data, strobe, order, order, response, accept_edge);
    release_bus();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    write_full(address, data, 4'hf, 0, response);
  endtask

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  task automatic read_channels(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                               output logic [1:0] response, output longint accept_edge);
    int          waited;
    bit          held;
    logic [33:0] held_payload;
    next_edge();
    axi_araddr  = address;
    axi_arprot  = prot;
    axi_arvalid = 1'b1;
    axi_rready  = (rready_delay == 0);
    waited = 0;
    while (1) begin
      next_edge();
      if (rvalid_seen) begin
        protocol_fail($sformatf("rvalid at 0x%03h before the read was accepted", address));
      end
      if (axi_arvalid && arready_seen) begin
        axi_arvalid = 1'b0;
        accept_edge = edge_count;
        break;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        timeout("read address handshake");
      end
    end

    // Data within two cfg_clk cycles, held until rready
    waited = 0;
    held = 1'b0;
    held_payload = '0;
    while (1) begin
      if (waited == rready_delay) begin
        axi_rready = 1'b1;
      end
      next_edge();
      if (arready_seen) begin
        protocol_fail($sformatf("arready high at 0x%03h between the AR and the R transfer", address));
      end
      if (held && (!rvalid_seen || {rresp_seen, rdata_seen} !== held_payload)) begin
        protocol_fail($sformatf("rvalid, rdata or rresp at 0x%03h changed before rready", address));
      end
      if (rvalid_seen && axi_rready) begin
        data = rdata_seen;
        response = rresp_seen;
        axi_rready = 1'b0;
        break;
      end
      held = rvalid_seen;
      held_payload = {rresp_seen, rdata_seen};
      waited++;
      if (!rvalid_seen && edge_count > accept_edge + RESPONSE_EDGES) begin
        protocol_fail($sformatf("no rvalid at 0x%03h within %0d cfg_clk edges of the AR transfer", address,
                                RESPONSE_EDGES));
      end
      if (waited > TIMEOUT_EDGES) begin
        timeout("read data");
      end
    end
  endtask

  task automatic read_full(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                           output logic [1:0] response);
    longint accept_edge;
    acquire();
    read_channels(address, rready_delay, data, response, accept_edge);
    release_bus();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_full(address, 0, data, response);
  endtask

  // --------------------------------------------------------------------------
  // Access withdrawn by a reset
  // --------------------------------------------------------------------------

  // Offers a write (AW and W together) or a read after the next edge and
  // returns once a ready of the access is high, before any edge has seen it
  // with its valid. The bench then resets the master ahead of the next edge.
  task automatic offer_until_ready(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                                   output longint ready_edge);
    int waited;
    next_edge();
    if (write_access) begin
      axi_awaddr  = address;
      axi_awprot  = prot;
      axi_wdata   = data;
      axi_wstrb   = 4'hf;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end else begin
      axi_araddr  = address;
      axi_arprot  = prot;
      axi_arvalid = 1'b1;
    end
    waited = 0;
    while (write_access ? !(axi_awready || axi_wready) : !axi_arready) begin
      next_edge();
      if (write_access ? (awready_seen || wready_seen) : arready_seen) begin
        protocol_fail($sformatf("ready at 0x%03h seen with its valid before the access could be withdrawn", address));
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        timeout("ready for the access to withdraw");
      end
    end
    ready_edge = edge_count;
  endtask

  // --------------------------------------------------------------------------
  // Write and read offered on the same edge
  // --------------------------------------------------------------------------

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                output logic [1:0] write_response, output logic [31:0] read_data,
                                output logic [1:0] read_response, output longint write_edge,
                                output longint read_edge);
    acquire();
    next_edge();
    fork
      write_channels(address, data, 4'hf, 0, 0, write_response, write_edge);
      read_channels(address, 0, read_data, read_response, read_edge);
    join
    release_bus();
  endtask

endmodule
