// ============================================================================
// brayer_ilp_tb.sv    Self-checking top-level testbench of brayer_ilp
// ============================================================================

`timescale 1ns/1ps

// The full-size runs (make minrate2-picture, wide15-picture) raise the memory
// sizes by -G
module brayer_ilp_tb #(
  parameter int BASE_MAX    = 24576,
  parameter int INFO_MAX    = 256,
  parameter int PRED_MAX    = 24576,
  parameter int REQUEST_MAX = 1024,
  parameter int STREAM_MAX  = 4096
);

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int PICTURE_MAX  = 4;
  localparam int BEATS        = 24;
  localparam int MB_BEATS     = 96;
  localparam int BIST_LEAST   = 18000;
  localparam int BIST_MOST    = 25000;
  localparam int MB_SAMPLES   = 384;
  localparam int SLOT_CYCLES  = 128;
  localparam int LATENCY_MOST = 8;
  localparam int NEXT_ROWS    = 4;

  localparam logic [11:0] CAPABILITY   = 12'h000;
  localparam logic [11:0] PICTURE      = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] BIST_CONTROL = 12'h014;
  localparam logic [11:0] BIST_RESULT  = 12'h018;

  localparam logic [31:0] PICTURE_RESET = 32'h8744_7800;
  localparam logic [31:0] PICTURE_MASK  = 32'hffff_ffff;
  localparam logic [31:0] PICTURE_FIELDS = 32'hffff_ff01;
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------

  real    period_ns = 1.0;
  logic   clk       = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         base_valid = 1'b0;
  logic         base_ready;
  logic [35:0]  base_data = '0;
  logic [2:0]   base_tag  = '0;
  logic         info_valid = 1'b0;
  logic         info_ready;
  logic [31:0]  info_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [7:0]   req_mb_x = '0;
  logic [7:0]   req_mb_y = '0;
  logic         pred_valid;
  logic         pred_ready = 1'b0;
  logic [127:0] pred_texture;
  logic [143:0] pred_residual;
  logic [17:0]  pred_flags;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         cfg_irq;
  logic         cfg_phase;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  brayer_ilp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .base_valid    (base_valid),
    .base_ready    (base_ready),
    .base_data     (base_data),
    .base_tag      (base_tag),
    .info_valid    (info_valid),
    .info_ready    (info_ready),
    .info_data     (info_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_mb_x      (req_mb_x),
    .req_mb_y      (req_mb_y),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_texture  (pred_texture),
    .pred_residual (pred_residual),
    .pred_flags    (pred_flags),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .cfg_irq       (cfg_irq),
    .cfg_phase     (cfg_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  brayer_axi_master axi (
    .clk         (clk),
    .rst_n       (cfg_rst_n),
    .cfg_phase   (cfg_phase),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string  test_name = "ratio2";
  string  case_name = "ratio2";
  string  sram_fault = "";
  string  cases_dir = "tests/cases";
  int     seed      = 0;
  longint cycle_limit = 40000;
  int     lanes     = 0;

  // Vector files
  logic [31:0]  params_mem [0:3 * PICTURE_MAX];
  logic [38:0]  base_mem [0:BASE_MAX - 1];
  logic [31:0]  info_mem [0:INFO_MAX - 1];
  logic [289:0] pred_mem [0:PRED_MAX - 1];

  int          picture_count = 1;
  logic [31:0] picture_value [PICTURE_MAX];
  int          picture_base_start [PICTURE_MAX + 1];
  int          picture_enh_start [PICTURE_MAX + 1];
  int          picture_width [PICTURE_MAX];
  int          base_total = 1;
  int          info_total = 1;
  int          enh_total  = 1;
  int          pred_total = 1;
  logic [7:0]  request_x [REQUEST_MAX];
  logic [7:0]  request_y [REQUEST_MAX];

  // Stream over repeats of the case
  int repeats       = 1;
  int base_limit    = 0;
  int info_limit    = 0;
  int request_limit = 0;
  int beat_limit    = 0;

  // --------------------------------------------------------------------------
  // Failure and summary
  // --------------------------------------------------------------------------

  int base_count_total = 0;
  int info_count_total = 0;
  int request_count_total = 0;
  int beat_count_total = 0;
  int axi_reads  = 0;
  int axi_writes = 0;
  int check_count = 0;

  task automatic summary();
    $display("summary: test %s case %s cycles %0d base beats %0d info words %0d requests %0d prediction beats %0d",
             test_name, case_name, cycle, base_count_total, info_count_total, request_count_total,
             beat_count_total);
    $display("summary: register reads %0d writes %0d, checks %0d", axi_reads, axi_writes, check_count);
    $display("summary: %s", mid_low_message());
  endtask

  task automatic fail(input string message);
    $display("error: test %s case %s cycle %0d: %s", test_name, case_name, cycle, message);
    summary();
    $display("BENCH FAIL");
    $finish;
    // The process runs on to its next wait after $finish, so it waits here
    // to keep the verdict the last line
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hffff_ffff);
    check_count++;
    if ((got & mask) !== (expected & mask)) begin
      fail($sformatf("%s: got 0x%08h expected 0x%08h (mask 0x%08h)", what, got, expected, mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    // The readies can fall before the response is back
    if (address == BIST_CONTROL && data[0]) begin
      core_held = 1'b1;
    end
    axi.write(address, data, response);
    axi_writes++;
    expect_value($sformatf("write response at 0x%03h", address), 32'(response), 32'(expected_response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    axi.read(address, data, response);
    axi_reads++;
    expect_value($sformatf("read response at 0x%03h", address), 32'(response), 32'(expected_response));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    expect_value($sformatf("register 0x%03h", address), data, expected, mask);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Vector loading
  // --------------------------------------------------------------------------

  function automatic int enh_width(input logic [31:0] value);
    int width;
    width = int'(value[15:8]);
    return value[0] ? 3 * width / 2 : 2 * width;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    base_mbs;
    int    enh_mbs;
    int    request;
    int    height;
    folder = {cases_dir, "/", name, "/"};
    case_name = name;
    params_mem[0] = '0;
    $readmemh({folder, "params.hex"}, params_mem);
    picture_count = int'(params_mem[0]);
    if (picture_count < 1 || picture_count > PICTURE_MAX) begin
      fail($sformatf("%sparams.hex names %0d pictures", folder, picture_count));
    end

    base_mbs = 0;
    enh_mbs  = 0;
    for (int picture = 0; picture < picture_count; picture++) begin
      picture_value[picture]      = params_mem[1 + 3 * picture];
      picture_base_start[picture] = base_mbs;
      picture_enh_start[picture]  = enh_mbs;
      picture_width[picture]      = enh_width(picture_value[picture]);
      height = int'(picture_value[picture][31:24]);
      if (int'(params_mem[2 + 3 * picture]) != int'(picture_value[picture][15:8]) *
                                               int'(picture_value[picture][23:16])) begin
        fail($sformatf("%sparams.hex: picture %0d base MB count disagrees with its size", folder, picture));
      end
      if (int'(params_mem[3 + 3 * picture]) != picture_width[picture] * height) begin
        fail($sformatf("%sparams.hex: picture %0d enhancement MB count disagrees with its size", folder, picture));
      end
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < picture_width[picture]; x++) begin
          request = enh_mbs + y * picture_width[picture] + x;
          if (request >= REQUEST_MAX) begin
            fail("case has too many enhancement MBs for the bench");
          end
          request_x[request] = 8'(x);
          request_y[request] = 8'(y);
        end
      end
      base_mbs += int'(params_mem[2 + 3 * picture]);
      enh_mbs  += int'(params_mem[3 + 3 * picture]);
    end
    picture_base_start[picture_count] = base_mbs;
    picture_enh_start[picture_count]  = enh_mbs;
    base_total = base_mbs * MB_BEATS;
    info_total = base_mbs;
    enh_total  = enh_mbs;
    pred_total = enh_mbs * BEATS;
    if (base_total > BASE_MAX || info_total > INFO_MAX || pred_total > PRED_MAX) begin
      fail("case is larger than the bench memories");
    end

    // All ones in a last word is no legal beat, so it shows a short file
    base_mem[base_total - 1] = '1;
    info_mem[info_total - 1] = '1;
    pred_mem[pred_total - 1] = '1;
    $readmemh({folder, "base.hex"}, base_mem, 0, base_total - 1);
    $readmemh({folder, "info.hex"}, info_mem, 0, info_total - 1);
    $readmemh({folder, "pred.hex"}, pred_mem, 0, pred_total - 1);
    if (base_mem[base_total - 1] === '1 || info_mem[info_total - 1] === '1 || pred_mem[pred_total - 1] === '1) begin
      fail($sformatf("%s: a vector file is shorter than params.hex says", folder));
    end
    $display("case %s: %0d pictures, %0d base MBs, %0d enhancement MBs", name, picture_count, info_total, enh_total);
  endtask

  function automatic int picture_of_mb(input int base_mb);
    int offset;
    int picture;
    offset  = base_mb % info_total;
    picture = 0;
    while (picture + 1 < picture_count && offset >= picture_base_start[picture + 1]) begin
      picture++;
    end
    return (base_mb / info_total) * picture_count + picture;
  endfunction

  function automatic logic [31:0] stream_picture_value(input int stream_picture);
    return picture_value[stream_picture % picture_count];
  endfunction

  // --------------------------------------------------------------------------
  // Source control
  // --------------------------------------------------------------------------

  typedef enum int {FLOW_FULL, FLOW_RANDOM, FLOW_RATE} flow_t;

  flow_t  base_flow        = FLOW_FULL;
  int     base_percent     = 100;
  int     base_rate        = 190;
  int     info_percent     = 100;
  bit     info_mixed_lead  = 1'b0;
  int     request_percent  = 100;
  int     request_period   = 0;
  int     ready_percent    = 100;
  bit     sources_on       = 1'b0;
  bit     stream_restart   = 1'b0;
  bit     restart_offers   = 1'b0;
  bit     request_hold     = 1'b0;
  bit     intake_hold      = 1'b0;
  int     config_written   = 0;
  int     framing_beat [2] = '{-1, -1};

  // Requests after a pause are the ones whose latency is measured
  int     pause_cycles = 2000;
  bit     pause_before [REQUEST_MAX];
  bit     error_request [REQUEST_MAX];

  function automatic int request_index(input int request);
    return request % enh_total;
  endfunction

  function automatic bit pass_percent(input int percent);
    return percent >= 100 || int'($urandom_range(99, 0)) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Base source
  // --------------------------------------------------------------------------

  int     base_sent = 0;
  int     base_mb_age = 100000;

  function automatic bit base_offer(input int beat);
    if (!sources_on || beat >= base_limit) begin
      return 1'b0;
    end
    if (stream_restart) begin
      return restart_offers && beat == 0;
    end
    if (intake_hold || picture_of_mb(beat / MB_BEATS) > config_written) begin
      return 1'b0;
    end
    if (base_flow == FLOW_RATE && beat % MB_BEATS == 0 && base_mb_age + 1 < base_rate) begin
      return 1'b0;
    end
    if (base_flow == FLOW_RANDOM) begin
      return pass_percent(base_percent);
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int          beat;
    logic [38:0] word;
    // The source starts a base MB at most once in each rate period, counted
    // from the first beat of the previous MB
    beat = base_sent;
    if (base_mb_age < 100000) begin
      base_mb_age <= base_mb_age + 1;
    end
    if (base_valid && base_ready) begin
      if (base_sent % MB_BEATS == 0) begin
        base_mb_age <= 1;
      end
      beat = base_sent + 1;
      base_count_total++;
    end
    if (stream_restart) begin
      beat = 0;
      base_mb_age <= 100000;
    end
    base_sent <= beat;

    if (!(base_valid && !base_ready) || stream_restart) begin
      base_valid <= base_offer(beat);
      word = base_mem[beat % base_total];
      if (beat == framing_beat[0] || beat == framing_beat[1]) begin
        word[38] = ~word[38];
      end
      base_tag  <= word[38:36];
      base_data <= word[35:0];
    end
  end

  // --------------------------------------------------------------------------
  // Information source
  // --------------------------------------------------------------------------

  // An information word normally leads its MB's samples by up to one MB.
  // With mixed lead it trails by up to one MB or leads by up to two.
  int info_sent = 0;

  function automatic int info_lead(input int word);
    int hash;
    if (!info_mixed_lead) begin
      return 1;
    end
    hash = (word * 37 + 11) % 4;
    return hash - 1;
  endfunction

  function automatic bit info_offer(input int word);
    if (!sources_on || word >= info_limit) begin
      return 1'b0;
    end
    if (stream_restart) begin
      return restart_offers && word == 0;
    end
    if (intake_hold || picture_of_mb(word) > config_written) begin
      return 1'b0;
    end
    if (word * MB_BEATS > base_sent + info_lead(word) * MB_BEATS && base_sent < base_limit) begin
      return 1'b0;
    end
    return pass_percent(info_percent);
  endfunction

  always @(posedge clk) begin
    int word;
    word = info_sent;
    if (info_valid && info_ready) begin
      word = info_sent + 1;
      info_count_total++;
    end
    if (stream_restart) begin
      word = 0;
    end
    info_sent <= word;

    if (!(info_valid && !info_ready) || stream_restart) begin
      info_valid <= info_offer(word);
      info_data  <= info_mem[word % info_total];
    end
  end

  // --------------------------------------------------------------------------
  // Request source
  // --------------------------------------------------------------------------

  int     request_sent = 0;
  longint request_accept_cycle [STREAM_MAX];
  longint last_request_cycle = 0;

  function automatic bit request_offer(input int request, input longint last_accept);
    if (!sources_on || request >= request_limit) begin
      return 1'b0;
    end
    if (stream_restart) begin
      return restart_offers && request == 0;
    end
    if (request_hold) begin
      return 1'b0;
    end
    if (request < REQUEST_MAX && pause_before[request] && cycle + 1 < last_accept + pause_cycles) begin
      return 1'b0;
    end
    if (request > 0 && cycle + 1 < last_accept + request_period) begin
      return 1'b0;
    end
    return pass_percent(request_percent);
  endfunction

  // The next offer is paced from an accept on this same edge, so the
  // pacing reads the local copy and not the register.
  always @(posedge clk) begin
    int         request;
    longint     last_accept;
    logic [7:0] x;
    logic [7:0] y;
    request = request_sent;
    last_accept = last_request_cycle;
    if (req_valid && req_ready) begin
      if (request_sent < STREAM_MAX) begin
        request_accept_cycle[request_sent] <= cycle;
      end
      last_accept = cycle;
      request = request_sent + 1;
      request_count_total++;
    end
    if (stream_restart) begin
      request = 0;
      last_accept = cycle;
    end
    request_sent <= request;
    last_request_cycle <= last_accept;

    if (!(req_valid && !req_ready) || stream_restart) begin
      req_valid <= request_offer(request, last_accept);
      x = request_x[request_index(request)];
      y = request_y[request_index(request)];
      if (request < REQUEST_MAX && error_request[request]) begin
        case (request % 3)
          0:       x = x + 8'd1;
          1:       y = y ^ 8'h02;
          default: x = x ^ 8'h80;
        endcase
      end
      req_mb_x <= x;
      req_mb_y <= y;
    end
  end

  // --------------------------------------------------------------------------
  // Prediction checker
  // --------------------------------------------------------------------------

  int     beat_seen = 0;
  bit     check_on  = 1'b0;
  real    first_beat_ns = -1.0;
  real    last_beat_ns  = -1.0;
  longint beat_cycle [STREAM_MAX];
  longint mb_present_cycle [STREAM_MAX];
  int     present_mark = -1;
  bit     stalled = 1'b0;
  logic [289:0] stalled_beat = '0;

  // A case that follows another without a core reset numbers its requests
  // on from the previous case's
  int request_offset = 0;

  function automatic logic [289:0] expected_beat(input int beat);
    logic [289:0] word;
    int           request;
    request = beat / BEATS;
    word = pred_mem[beat % pred_total];
    word[289:286] = 4'(request + request_offset);
    word[285] = (request < REQUEST_MAX) ? error_request[request] : 1'b0;
    return word;
  endfunction

  task automatic report_mismatch(input int beat, input logic [289:0] got, input logic [289:0] expected);
    string where;
    string field;
    where = $sformatf("beat %0d (response %0d beat %0d, enhancement MB x %0d y %0d)", beat, beat / BEATS,
                      beat % BEATS, request_x[request_index(beat / BEATS)], request_y[request_index(beat / BEATS)]);
    field = "";
    for (int sample = 0; sample < 16 && field == ""; sample++) begin
      if (got[8 * sample +: 8] !== expected[8 * sample +: 8]) begin
        field = $sformatf("texture sample %0d: got %0d expected %0d", sample, got[8 * sample +: 8],
                          expected[8 * sample +: 8]);
      end
    end
    for (int sample = 0; sample < 16 && field == ""; sample++) begin
      if (got[128 + 9 * sample +: 9] !== expected[128 + 9 * sample +: 9]) begin
        field = $sformatf("residual sample %0d: got %0d expected %0d", sample,
                          $signed(got[128 + 9 * sample +: 9]), $signed(expected[128 + 9 * sample +: 9]));
      end
    end
    if (field == "") begin
      if (got[275:272] !== expected[275:272]) begin
        field = $sformatf("texture available: got %b expected %b", got[275:272], expected[275:272]);
      end else if (got[279:276] !== expected[279:276]) begin
        field = $sformatf("residual available: got %b expected %b", got[279:276], expected[279:276]);
      end else if (got[284:280] !== expected[284:280]) begin
        field = $sformatf("beat index: got %0d expected %0d", got[284:280], expected[284:280]);
      end else if (got[285] !== expected[285]) begin
        field = $sformatf("request error: got %b expected %b", got[285], expected[285]);
      end else begin
        field = $sformatf("request tag: got %0d expected %0d", got[289:286], expected[289:286]);
      end
    end
    $display("mismatch: case %s %s %s", case_name, where, field);
    for (int sample = 0; sample < 16; sample++) begin
      if (got[8 * sample +: 8] !== expected[8 * sample +: 8]) begin
        $display("  texture sample %0d: got %0d expected %0d", sample, got[8 * sample +: 8],
                 expected[8 * sample +: 8]);
      end
    end
    for (int sample = 0; sample < 16; sample++) begin
      if (got[128 + 9 * sample +: 9] !== expected[128 + 9 * sample +: 9]) begin
        $display("  residual sample %0d: got %0d expected %0d", sample, $signed(got[128 + 9 * sample +: 9]),
                 $signed(expected[128 + 9 * sample +: 9]));
      end
    end
    $display("  got      %h", got);
    $display("  expected %h", expected);
    fail($sformatf("prediction mismatch at beat %0d", beat));
  endtask

  always @(posedge clk) begin
    logic [289:0] got;
    int           mb;
    got = {pred_flags, pred_residual, pred_texture};

    if (check_on && !stream_restart) begin
      // Valid and data held until accepted
      if (stalled && (!pred_valid || got !== stalled_beat)) begin
        fail($sformatf("prediction beat %0d changed or was withdrawn before pred_ready", beat_seen));
      end
      if (pred_valid && beat_seen >= BEATS * request_sent) begin
        fail($sformatf("pred_valid with beat %0d but only %0d requests accepted", beat_seen, request_sent));
      end
      if (pred_valid && beat_seen >= beat_limit) begin
        fail($sformatf("pred_valid after the last of %0d expected beats", beat_limit));
      end
      if (req_ready && request_sent - beat_seen / BEATS >= 2) begin
        fail($sformatf("req_ready high with requests %0d and %0d both outstanding", beat_seen / BEATS,
                       beat_seen / BEATS + 1));
      end

      mb = beat_seen / BEATS;
      if (pred_valid && beat_seen % BEATS == 0 && mb != present_mark && mb < STREAM_MAX) begin
        mb_present_cycle[mb] <= cycle;
        present_mark <= mb;
      end

      if (pred_valid && pred_ready) begin
        if (got !== expected_beat(beat_seen)) begin
          report_mismatch(beat_seen, got, expected_beat(beat_seen));
        end
        if (beat_seen % BEATS == 0 && mb < STREAM_MAX) begin
          beat_cycle[mb] <= cycle;
        end
        if (beat_seen == 0) begin
          first_beat_ns <= $realtime;
        end
        last_beat_ns <= $realtime;
        beat_seen <= beat_seen + 1;
        beat_count_total++;
      end
      stalled <= pred_valid && !pred_ready;
      stalled_beat <= got;
    end else begin
      stalled <= 1'b0;
      if (stream_restart) begin
        beat_seen <= 0;
        present_mark <= -1;
      end
    end

    pred_ready <= pass_percent(ready_percent);
  end

  // --------------------------------------------------------------------------
  // Continuous checks
  // --------------------------------------------------------------------------

  bit   phase_check = 1'b0;
  logic phase_before = 1'b0;
  bit   irq_expected_low = 1'b0;

  always @(posedge clk) begin
    phase_before <= cfg_phase;
    if (phase_check && cfg_phase === phase_before) begin
      fail("cfg_phase did not toggle");
    end
    if (phase_check && scan_out !== '0) begin
      fail($sformatf("scan_out 0x%04h with scan_en low", scan_out));
    end
    if (phase_check && irq_expected_low && cfg_irq !== 1'b0) begin
      fail("cfg_irq high while no enabled interrupt is pending");
    end
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("error: watchdog: base %0d/%0d info %0d/%0d requests %0d/%0d beats %0d/%0d", base_sent,
               base_limit, info_sent, info_limit, request_sent, request_limit, beat_seen, beat_limit);
      fail($sformatf("watchdog time-out after %0d cycles", cycle_limit));
    end
  end

  // Readies that must stay low, counted from a start cycle
  bit     quiet_watch = 1'b0;
  longint quiet_start = 0;
  int     quiet_ready_delay = 4;
  int     quiet_valid_delay = 5;
  longint quiet_rise = -1;
  bit     quiet_until_rise = 1'b0;

  // With quiet_until_rise the first ready after the delay ends the watch.
  // A ready that has fallen in the last cycle before the delay is up must
  // stay low. Earlier, a ready can still fall and rise in normal operation,
  // because the reset has not reached the port registers yet.
  logic [2:0] quiet_fallen = '0;

  always @(posedge clk) begin
    if (!quiet_watch) begin
      quiet_fallen <= '0;
    end else if (quiet_rise < quiet_start) begin
      if (cycle >= quiet_start + quiet_ready_delay - 2) begin
        quiet_fallen <= quiet_fallen | ~{base_ready, info_ready, req_ready};
      end
      if (!quiet_until_rise && (quiet_fallen & {base_ready, info_ready, req_ready}) != '0) begin
        fail($sformatf("ready rose again during reset: base %b info %b req %b (%0d cycles after the start)",
                       base_ready, info_ready, req_ready, cycle - quiet_start));
      end
      if (cycle >= quiet_start + quiet_ready_delay - 1) begin
        if (base_ready || info_ready || req_ready) begin
          if (quiet_until_rise) begin
            quiet_rise <= cycle;
          end else begin
            fail($sformatf("ready high during reset: base %b info %b req %b (%0d cycles after the start)",
                           base_ready, info_ready, req_ready, cycle - quiet_start));
          end
        end
      end
      if (cycle >= quiet_start + quiet_valid_delay - 1 && pred_valid) begin
        fail($sformatf("pred_valid high during reset (%0d cycles after the start)", cycle - quiet_start));
      end
    end
  end

  // AXI4-Lite outputs that must stay low during a configuration reset
  bit     axi_quiet_watch = 1'b0;

  always @(posedge clk) begin
    if (axi_quiet_watch && cfg_phase) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("AXI4-Lite ready or valid high during the configuration reset: aw %b w %b ar %b b %b r %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end
  end

  // Core readies that must not fall while no input is offered. With the
  // inputs held, only a reset or a memory test can take a ready down.
  bit         steady_watch = 1'b0;
  int         steady_falls = 0;
  logic [2:0] steady_before = '0;

  always @(posedge clk) begin
    steady_before <= {base_ready, info_ready, req_ready};
    if (steady_watch && (steady_before & ~{base_ready, info_ready, req_ready}) != '0) begin
      $display("error: cycle %0d: core ready fell with no input offered: base %b info %b req %b", cycle, base_ready,
               info_ready, req_ready);
      steady_falls++;
    end
  end

  // Inside a base MB only a core reset or a memory test may hold base_ready
  // low. The watch stands aside from the cycle the bench asserts rst_n or
  // writes BIST_CONTROL.START until the restarted stream's first beat is
  // taken. A test started during traffic lets beats through for two more
  // cycles, so only a beat 0 ends the hold.
  bit     core_held       = 1'b1;
  int     mid_low_cycles  = 0;
  int     mid_low_runs    = 0;
  int     mid_low_longest = 0;
  int     mid_low_length  = 0;
  longint mid_low_cycle   = -1;
  int     mid_low_beat    = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_held = 1'b1;
    end

    if (base_valid && !base_ready && base_sent % MB_BEATS != 0 && !core_held) begin
      if (mid_low_length == 0) begin
        mid_low_runs++;
      end
      mid_low_length++;
      mid_low_cycles++;
      mid_low_longest = (mid_low_length > mid_low_longest) ? mid_low_length : mid_low_longest;
      if (mid_low_cycle < 0) begin
        mid_low_cycle = cycle;
        mid_low_beat  = base_sent;
      end
    end else begin
      mid_low_length = 0;
    end

    if (rst_n && base_valid && base_ready && base_sent == 0) begin
      core_held = 1'b0;
    end
  end

  function automatic string mid_low_message();
    string first;
    first = (mid_low_cycle < 0) ? "" :
            $sformatf(", the first at cycle %0d before beat %0d of base MB %0d", mid_low_cycle,
                      mid_low_beat % MB_BEATS, mid_low_beat / MB_BEATS);
    return $sformatf("base_ready low inside base MBs for %0d cycles in %0d runs, the longest %0d cycles%s",
                     mid_low_cycles, mid_low_runs, mid_low_longest, first);
  endfunction

  // --------------------------------------------------------------------------
  // Picture configuration writer
  // --------------------------------------------------------------------------

  // Picture p's value is written as soon as the first beat and word of
  // picture p - 1 are in. The write then lands before the first job of
  // picture p - 1, which must still run on the copy latched at its start.
  logic [31:0] picture_written = '0;

  initial begin
    int          stream_picture;
    int          first_mb;
    logic [31:0] value;
    wait (sources_on);
    forever begin
      stream_picture = config_written + 1;
      if (stream_picture >= repeats * picture_count) begin
        @(posedge clk);
        continue;
      end
      value = stream_picture_value(stream_picture);
      if (value == picture_written) begin
        config_written = stream_picture;
        continue;
      end
      first_mb = (stream_picture - 1) / picture_count * info_total
               + picture_base_start[(stream_picture - 1) % picture_count];
      while (base_sent <= first_mb * MB_BEATS || info_sent <= first_mb || stream_restart) begin
        @(posedge clk);
      end
      reg_write(PICTURE, value);
      picture_written = value;
      $display("cycle %0d: PICTURE 0x%08h written for picture %0d at base beat %0d", cycle, value, stream_picture,
               base_sent);
      config_written = stream_picture;
    end
  end

  // --------------------------------------------------------------------------
  // Stream control
  // --------------------------------------------------------------------------

  task automatic set_stream(input int count);
    repeats       = count;
    base_limit    = base_total * count;
    info_limit    = info_total * count;
    request_limit = enh_total * count;
    beat_limit    = pred_total * count;
    if (request_limit > STREAM_MAX) begin
      fail("stream is longer than the bench records");
    end
  endtask

  task automatic start_stream();
    if (picture_written != picture_value[0]) begin
      reg_write(PICTURE, picture_value[0]);
      picture_written = picture_value[0];
      reg_check(PICTURE, picture_value[0], PICTURE_MASK);
    end
    config_written = 0;
    @(posedge clk);
    check_on   = 1'b1;
    sources_on = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (beat_seen < beat_limit) begin
      @(posedge clk);
    end
    wait_cycles(200);
    if (base_sent != base_limit || info_sent != info_limit || request_sent != request_limit) begin
      fail($sformatf("stream ended with base %0d/%0d info %0d/%0d requests %0d/%0d", base_sent, base_limit,
                     info_sent, info_limit, request_sent, request_limit));
    end
    $display("cycle %0d: all %0d prediction beats checked", cycle, beat_limit);
  endtask

  task automatic wait_beats(input int count);
    while (beat_seen < count) begin
      @(posedge clk);
    end
  endtask

  // The next case follows the finished one as the next picture, without a
  // reset, so the block's request count runs on
  task automatic next_case(input string name);
    sources_on = 1'b0;
    request_offset += request_sent;
    restart_offers = 1'b0;
    @(negedge clk);
    stream_restart = 1'b1;
    @(negedge clk);
    stream_restart = 1'b0;
    restart_counters();
    load_case(name);
    set_stream(1);
    start_stream();
  endtask

  // Mid-traffic means every input and the output still have work to do
  task automatic require_traffic(input string what);
    if (!(base_sent > 0 && base_sent < base_limit && info_sent < info_limit && request_sent < request_limit &&
          beat_seen > 0)) begin
      fail($sformatf("%s: traffic not flowing (base %0d/%0d info %0d/%0d requests %0d/%0d beats %0d)", what,
                     base_sent, base_limit, info_sent, info_limit, request_sent, request_limit, beat_seen));
    end
  endtask

  task automatic restart_counters();
    for (int mb = 0; mb < STREAM_MAX; mb++) begin
      beat_cycle[mb] = -1;
      mb_present_cycle[mb] = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  // Sustained period over whole rows of the stream, from row first on,
  // skipping the time before the first beat, which includes the pipeline
  // fill. Repeats of the case continue the row count.
  function automatic real worst_row_period(input int first, input int rows);
    real worst;
    real period;
    int  width;
    width  = picture_width[0];
    worst  = 0.0;
    for (int row = first + 1; row < rows; row++) begin
      period = real'(beat_cycle[row * width] - beat_cycle[(row - 1) * width]) / real'(width);
      $display("row %0d: first beat at cycle %0d, %0.2f cycles an MB over row %0d", row, beat_cycle[row * width],
               period, row - 1);
      if (period > worst) begin
        worst = period;
      end
    end
    return worst;
  endfunction

  // An unthrottled source and requests back to back give one MB every
  // 384 / LANES cycles
  task automatic check_mb_rate(input real period);
    if (period <= 0.0 || period > real'(MB_SAMPLES) / real'(lanes)) begin
      fail($sformatf("%0.2f cycles an MB over the worst row, expected at most %0.2f at %0d lanes", period,
                     real'(MB_SAMPLES) / real'(lanes), lanes));
    end
  endtask

  // Longest time between the first beats of two successive MBs, from MB first on
  task automatic worst_mb_interval(input int first, output longint worst, output int worst_mb);
    worst = 0;
    worst_mb = 0;
    for (int mb = (first > 1) ? first : 1; mb < request_limit && mb < STREAM_MAX; mb++) begin
      if (beat_cycle[mb] - beat_cycle[mb - 1] > worst) begin
        worst = beat_cycle[mb] - beat_cycle[mb - 1];
        worst_mb = mb;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register helpers
  // --------------------------------------------------------------------------

  task automatic read_lanes();
    logic [31:0] data;
    reg_read(CAPABILITY, data);
    lanes = int'(data[7:0]);
    if (lanes < 4 || lanes > 6) begin
      fail($sformatf("CAPABILITY LANES is %0d", lanes));
    end
    expect_value("CAPABILITY", data, {8'h01, 8'd10, 8'd128, 8'(lanes)});
  endtask

  // Failing memory mask bit of each SRAM instance, bits 16 to 27 in order
  function automatic logic [31:0] memory_mask(input string name);
    string names [12] = '{"u_lb_bank0", "u_lb_bank1", "u_lb_bank2", "u_lb_bank3", "u_lb_bank4", "u_lb_bank5",
                          "u_mb_info", "u_pingpong0", "u_pingpong1", "u_tile_texture", "u_tile_residual",
                          "u_tile_residual_hi"};
    foreach (names[index]) begin
      if (names[index] == name) begin
        return 32'h1 << (16 + index);
      end
    end
    return 32'h0;
  endfunction

  // BIST_RESULT at the end of a test, with the memory of +sram_fault failing
  function automatic logic [31:0] bist_result();
    if (sram_fault == "") begin
      return 32'h1;
    end
    return memory_mask(sram_fault) | 32'h3;
  endfunction

  task automatic wait_irq(input logic level, input int limit, input string what);
    int waited;
    waited = 0;
    while (cfg_irq !== level) begin
      axi.next_edge();
      waited += 2;
      if (waited > limit) begin
        fail($sformatf("cfg_irq not %b within %0d cycles: %s", level, limit, what));
      end
    end
  endtask

  task automatic poll_bits(input logic [11:0] address, input logic [31:0] mask, input int limit,
                           input string what);
    logic [31:0] data;
    longint      start;
    start = cycle;
    do begin
      reg_read(address, data);
      if (cycle - start > limit) begin
        fail($sformatf("%s: register 0x%03h is 0x%08h, bits 0x%08h not set within %0d cycles", what, address,
                       data, mask, limit));
      end
    end while ((data & mask) != mask);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic run_plain(input string name);
    load_case(name);
    set_stream(1);
    start_stream();
    wait_stream_done();
  endtask

  // Positions on the two-MB picture first, so that a position fault is
  // reported on it. Then the odd-height picture, whose last enhancement row
  // has residual lines below the base picture, held to its last base line.
  task automatic test_ratio15();
    real period;
    run_plain("positions");
    next_case("ratio15");
    wait_stream_done();

    // Enhancement rows 0 and 1 follow their base row as it arrives, 1.5 MBs
    // for each base MB of 98 cycles, which is slower than 64 cycles an MB at
    // six lanes. The bar starts at row 2.
    period = worst_row_period(2, int'(picture_value[0][31:24]));
    $display("FIGURE mb_cycles %0.2f", period);
    $display("FIGURE lanes %0d", lanes);
    check_mb_rate(period);

    next_case("bottom15");
    wait_stream_done();
  endtask

  // Requests back to back from the first to the last, so that the run's
  // activity gives the peak power between the two production figures
  task automatic test_workload();
    real period;
    load_case("workload");
    set_stream(1);
    start_stream();
    wait_stream_done();

    // The first MBs of row 0 wait for their base MBs, 31 cycles in all at six
    // lanes in the model too, so the bar starts at row 1
    period = worst_row_period(1, int'(picture_value[0][31:24]));
    $display("FIGURE mb_cycles %0.2f", period);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE production_start_ns %0.3f", first_beat_ns);
    $display("FIGURE production_end_ns %0.3f", last_beat_ns);
    check_mb_rate(period);
  endtask

  // The ratio-2 case back to back, then again as the next picture with the
  // requests held before its first MB and three times in its last row. A
  // request after a pause finds its MB complete and no response outstanding.
  task automatic test_latency();
    longint latency;
    longint worst_latency;
    int     width;
    int     last_row_start;
    load_case("ratio2");
    set_stream(2);
    width = picture_width[0];
    last_row_start = enh_total + (int'(picture_value[0][31:24]) - 1) * width;
    pause_before[enh_total] = 1'b1;
    for (int part = 1; part <= 3; part++) begin
      pause_before[last_row_start + part * width / 4] = 1'b1;
    end
    start_stream();
    wait_stream_done();

    worst_latency = 0;
    for (int request = 0; request < request_limit; request++) begin
      if (pause_before[request]) begin
        latency = mb_present_cycle[request] - request_accept_cycle[request];
        $display("request %0d after a pause: accepted at cycle %0d, first beat at cycle %0d, latency %0d",
                 request, request_accept_cycle[request], mb_present_cycle[request], latency);
        if (mb_present_cycle[request] < 0 || latency < 1) begin
          fail($sformatf("no first beat of request %0d was seen after its accept", request));
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
    end
    $display("FIGURE req_latency %0d", worst_latency);
    if (worst_latency > LATENCY_MOST) begin
      fail($sformatf("request latency %0d cycles, expected at most %0d", worst_latency, LATENCY_MOST));
    end
  endtask

  task automatic test_minrate();
    real period;
    load_case("minrate");
    set_stream(1);
    base_flow = FLOW_RATE;
    base_rate = 190;
    start_stream();
    wait_stream_done();
    period = worst_row_period(0, int'(picture_value[0][31:24]));
    $display("FIGURE row_mb_cycles %0.2f", period);

    // Every row within the mode decision's slot
    if (period <= 0.0 || period > real'(SLOT_CYCLES)) begin
      fail($sformatf("%0.2f cycles an MB over the worst row at the slowest source rate, expected at most %0d",
                     period, SLOT_CYCLES));
    end
  endtask

  // Full-size ratio-2 picture and the first base rows of the next one, with
  // the source at its slowest rate. The vectors come from the build folder
  // (+cases), as they are too large for tests/cases.
  task automatic test_minrate2();
    real    period;
    longint interval;
    int     interval_mb;
    int     base_width;
    int     width;
    int     height;
    load_case("minrate2");
    base_width = int'(picture_value[0][15:8]);
    width      = picture_width[0];
    height     = int'(picture_value[0][31:24]);
    set_stream(1);
    repeats        = 2;
    base_limit    += NEXT_ROWS * base_width * MB_BEATS;
    info_limit    += NEXT_ROWS * base_width;
    request_limit += 2 * NEXT_ROWS * width;
    beat_limit     = request_limit * BEATS;
    if (request_limit > STREAM_MAX) begin
      fail("stream is longer than the bench records");
    end
    base_flow = FLOW_RATE;
    base_rate = 253;
    void'($value$plusargs("base_rate=%d", base_rate));
    $display("source starts a base MB every %0d cycles, rows %0d to %0d are the next picture's", base_rate,
             height, height + 2 * NEXT_ROWS - 1);
    start_stream();
    wait_stream_done();

    period = worst_row_period(0, request_limit / width);
    worst_mb_interval(width, interval, interval_mb);
    $display("longest interval after row 0 %0d cycles, up to the first beat of MB %0d (x %0d y %0d)", interval,
             interval_mb, request_x[request_index(interval_mb)], request_y[request_index(interval_mb)]);
    worst_mb_interval(1, interval, interval_mb);
    $display("longest interval %0d cycles, up to the first beat of MB %0d (x %0d y %0d)", interval, interval_mb,
             request_x[request_index(interval_mb)], request_y[request_index(interval_mb)]);
    $display("FIGURE row_mb_cycles %0.2f", period);
    $display("FIGURE mb_interval_max %0d", interval);
    if (period <= 0.0 || period > real'(SLOT_CYCLES)) begin
      fail($sformatf("%0.2f cycles an MB over the worst row at a source of %0d cycles a base MB, expected at most %0d",
                     period, base_rate, SLOT_CYCLES));
    end
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
  endtask

  // Full-width ratio 1.5 picture with an unthrottled source and requests back
  // to back, so that base rows arrive while the sweeps run. The vectors come
  // from the build folder (+cases). Enhancement rows 0 and 1 follow the
  // source, so the bar starts at row 2.
  task automatic test_wide15();
    real period;
    run_plain("wide15");
    period = worst_row_period(2, int'(picture_value[0][31:24]));
    $display("FIGURE mb_cycles %0.2f", period);
    $display("FIGURE lanes %0d", lanes);
    check_mb_rate(period);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    longint      release_cycle;
    load_case("ratio2");
    set_stream(1);
    base_flow = FLOW_RANDOM;
    base_percent = 70;
    reg_write(IRQ_ENABLE, 32'h6);
    irq_expected_low = 1'b1;
    start_stream();
    wait_beats(BEATS + 10);
    require_traffic("core reset");

    // Reset in mid-traffic. The sources go quiet until the readies must be
    // low, because a beat taken before then would land in the old MB, and
    // from then on offer the first beat and request of the new stream.
    axi.acquire();
    @(negedge clk);
    rst_n = 1'b0;
    restart_offers = 1'b0;
    stream_restart = 1'b1;
    quiet_start = cycle;
    quiet_until_rise = 1'b0;
    quiet_watch = 1'b1;
    axi.release_bus();
    $display("cycle %0d: rst_n asserted at base beat %0d, request %0d, prediction beat %0d", cycle, base_sent,
             request_sent, beat_seen);
    while (cycle < quiet_start + quiet_ready_delay - 1) begin
      @(negedge clk);
    end
    restart_offers = 1'b1;

    // Registers keep their values
    wait_cycles(12);
    reg_read(STATUS, data);
    expect_value("STATUS during the core reset", data, 32'h1, 32'h3);
    reg_check(PICTURE, picture_value[0], PICTURE_MASK);
    reg_check(IRQ_ENABLE, 32'h6, 32'h7);
    read_lanes();
    while (cycle < quiet_start + 40) begin
      @(posedge clk);
    end

    // Readies stay low until the datapath is out of reset
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    restart_counters();
    @(negedge clk);
    restart_offers = 1'b0;
    stream_restart = 1'b0;
    while (cycle < release_cycle + quiet_ready_delay) begin
      @(negedge clk);
    end
    quiet_watch = 1'b0;

    // First access in the first cycle the readies are up
    while (!(base_valid && base_ready)) begin
      @(posedge clk);
      if (cycle > release_cycle + 20) begin
        fail("base_ready did not rise within 20 cycles of the core reset release");
      end
    end
    $display("cycle %0d: first base beat accepted %0d cycles after the release", cycle, cycle - release_cycle);
    while (request_sent == 0) begin
      @(posedge clk);
      if (cycle > release_cycle + 20) begin
        fail("req_ready did not rise within 20 cycles of the core reset release");
      end
    end
    wait_stream_done();
    reg_read(STATUS, data);
    expect_value("STATUS after the core reset", data, 32'h0, 32'h3);
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
  endtask

  // An access whose valids the master withdraws as its reset starts, after
  // the edge at which the slave raised its readies. No transfer takes place,
  // so there is no response and no register changes. The core inputs are
  // held meanwhile and the core readies must not fall. Errors are counted, so
  // that both accesses are reported.
  task automatic withdrawn_access(input bit write_access, input logic [11:0] address, input logic [31:0] data,
                                  inout int errors);
    string       what;
    longint      ready_edge;
    longint      release_edge;
    bit          responded;
    logic [31:0] value;
    what = write_access ? "write" : "read";
    intake_hold = 1'b1;
    request_hold = 1'b1;
    while (base_valid || info_valid || req_valid) begin
      @(posedge clk);
    end

    // The last transfers can still hold a ready low for a few cycles, after
    // an MB end or through a bank's pending register
    wait_cycles(8);
    steady_falls = 0;
    steady_watch = 1'b1;

    // Reset between the edge that raised the readies and the next clk edge
    axi.acquire();
    axi.offer_until_ready(write_access, address, data, ready_edge);
    @(negedge clk);
    cfg_rst_n = 1'b0;
    $display("cycle %0d: %s of 0x%03h withdrawn in the master's reset, readies raised at cfg_clk edge %0d", cycle,
             what, address, ready_edge);

    // No response on any edge from the next one to 20 edges after the release
    release_edge = -1;
    responded = 1'b0;
    for (longint edge_index = ready_edge + 1; release_edge < 0 || edge_index <= release_edge + 20; edge_index++) begin
      axi.next_edge();
      if (edge_index == ready_edge + 1) begin
        $display("cycle %0d: edge %0d: awvalid %b wvalid %b arvalid %b, awready %b wready %b arready %b", cycle,
                 axi.edge_count, axi_awvalid, axi_wvalid, axi_arvalid, axi.awready_seen, axi.wready_seen,
                 axi.arready_seen);
      end
      if ((axi.bvalid_seen || axi.rvalid_seen) && !responded) begin
        $display("error: cycle %0d: %s withdrawn in reset got a response: bvalid %b rvalid %b at cfg_clk edge %0d",
                 cycle, what, axi.bvalid_seen, axi.rvalid_seen, axi.edge_count);
        responded = 1'b1;
        errors++;
      end
      if (edge_index == ready_edge + 3) begin
        axi_quiet_watch = 1'b1;
      end
      if (edge_index == ready_edge + 8) begin
        @(negedge clk);
        axi_quiet_watch = 1'b0;
        cfg_rst_n = 1'b1;
        release_edge = edge_index;
      end
    end
    axi.release_bus();

    reg_read(STATUS, value);
    if ((value & 32'h3) != 32'h0) begin
      $display("error: STATUS 0x%08h after a %s withdrawn in reset, expected no core reset and no test", value, what);
      errors++;
    end
    reg_read(BIST_CONTROL, value);
    if ((value & 32'h1) != 32'h0) begin
      $display("error: BIST_CONTROL 0x%08h after a %s withdrawn in reset", value, what);
      errors++;
    end
    reg_read(BIST_RESULT, value);
    if (value != 32'h0) begin
      $display("error: BIST_RESULT 0x%08h after a %s withdrawn in reset", value, what);
      errors++;
    end
    reg_read(PICTURE, value);
    if (value != PICTURE_RESET) begin
      $display("error: PICTURE 0x%08h after a %s withdrawn in reset, expected the reset value", value, what);
      errors++;
    end

    steady_watch = 1'b0;
    errors += steady_falls;
    intake_hold = 1'b0;
    request_hold = 1'b0;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    int          withdrawn_errors;
    load_case("ratio2");
    set_stream(1);
    error_request[1] = 1'b1;

    // A slow source keeps the picture in flight through the configuration
    // resets
    base_flow = FLOW_RATE;
    base_rate = 190;
    reg_write(IRQ_ENABLE, 32'h2);
    reg_check(IRQ_ENABLE, 32'h2, 32'h7);
    start_stream();
    wait_beats(2 * BEATS + 10);
    require_traffic("configuration reset");
    reg_check(IRQ_STATUS, 32'h2, 32'h7);
    wait_irq(1'b1, 20, "REQUEST_ERROR before the configuration reset");

    // Reset with an enabled interrupt pending and no access in flight
    axi.acquire();
    @(negedge clk);
    cfg_rst_n = 1'b0;
    $display("cycle %0d: cfg_rst_n asserted at prediction beat %0d", cycle, beat_seen);
    wait_cycles(6);
    axi_quiet_watch = 1'b1;
    axi.release_bus();

    // A read waits on the port from inside the reset
    fork
      begin
        reg_read(PICTURE, data);
      end
      begin
        // cfg_irq may lag the registers' reset by one cfg_clk cycle
        wait_cycles(6);
        irq_expected_low = 1'b1;
        wait_cycles(14);
        @(negedge clk);
        axi_quiet_watch = 1'b0;
        cfg_rst_n = 1'b1;
      end
    join
    $display("cycle %0d: first read after the configuration reset returned", cycle);
    expect_value("PICTURE read first after the configuration reset", data, PICTURE_RESET, PICTURE_MASK);
    picture_written = PICTURE_RESET;
    reg_check(IRQ_ENABLE, 32'h0, 32'h7);
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
    reg_check(STATUS, 32'h0, 32'h3);
    reg_check(BIST_CONTROL, 32'h0, 32'h1);
    reg_check(BIST_RESULT, 32'h0);
    read_lanes();

    // Accesses withdrawn in the master's reset
    require_traffic("withdrawn accesses");
    withdrawn_errors = 0;
    withdrawn_access(1'b0, PICTURE, 32'h0, withdrawn_errors);
    withdrawn_access(1'b1, BIST_CONTROL, 32'h1, withdrawn_errors);
    if (withdrawn_errors != 0) begin
      fail($sformatf("%0d errors on the accesses withdrawn in reset", withdrawn_errors));
    end
    require_traffic("after the withdrawn accesses");
    wait_stream_done();
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high after the configuration reset");
    end

    // Both resets together hold cfg_phase at 0, then the master realigns
    reg_write(IRQ_ENABLE, 32'h5);
    reg_write(PICTURE, picture_value[0]);
    axi.acquire();
    @(negedge clk);
    phase_check = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(5);
    for (int index = 0; index < 10; index++) begin
      @(posedge clk);
      if (cfg_phase !== 1'b0) begin
        fail("cfg_phase high while both resets are asserted");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    phase_check = 1'b1;
    axi.release_bus();
    reg_check(PICTURE, PICTURE_RESET);
    reg_check(IRQ_ENABLE, 32'h0, 32'h7);
    reg_check(STATUS, 32'h0, 32'h3);
    read_lanes();
    if (!(base_ready && info_ready && req_ready)) begin
      fail("core readies low after both resets");
    end
    $display("cycle %0d: both resets together done", cycle);
  endtask

  task automatic test_pictures();
    load_case("pictures");
    set_stream(1);
    start_stream();
    wait_stream_done();
    reg_check(PICTURE, picture_value[picture_count - 1], PICTURE_MASK);
  endtask

  task automatic test_bist();
    logic [31:0] data;
    longint      start_cycle;
    longint      done_cycle;
    load_case("ratio2");
    set_stream(1);
    reg_write(IRQ_ENABLE, 32'h1);
    start_stream();
    wait_beats(BEATS + 10);
    require_traffic("BIST");

    reg_write(BIST_CONTROL, 32'h1);
    stream_restart = 1'b1;
    restart_offers = 1'b0;
    start_cycle = cycle;
    quiet_start = cycle;
    quiet_ready_delay = 4;
    quiet_valid_delay = 5;
    quiet_until_rise = 1'b1;
    quiet_watch = 1'b1;
    $display("cycle %0d: BIST started", cycle);

    // START again while the test runs has no effect
    reg_check(STATUS, 32'h3, 32'h3);
    reg_check(BIST_CONTROL, 32'h1, 32'h1);
    reg_check(BIST_RESULT, 32'h0);
    while (cycle < start_cycle + 8000) begin
      @(posedge clk);
      if (cfg_irq !== 1'b0) begin
        fail("cfg_irq high while BIST runs");
      end
    end
    reg_write(BIST_CONTROL, 32'h1);
    reg_check(STATUS, 32'h3, 32'h3);
    wait_irq(1'b1, 40000, "BIST_DONE");
    done_cycle = cycle;
    for (int wait_index = 0; wait_index < 20 && quiet_rise < quiet_start; wait_index++) begin
      @(posedge clk);
    end
    quiet_watch = 1'b0;
    $display("cycle %0d: BIST_DONE after %0d cycles, readies back after %0d cycles", cycle,
             done_cycle - start_cycle, quiet_rise - start_cycle);
    if (quiet_rise < start_cycle + BIST_LEAST || quiet_rise > start_cycle + BIST_MOST) begin
      fail($sformatf("core readies low for %0d cycles of the BIST, expected %0d to %0d", quiet_rise - start_cycle,
                     BIST_LEAST, BIST_MOST));
    end
    reg_check(BIST_RESULT, bist_result());
    reg_check(STATUS, 32'h0, 32'h2);
    reg_check(BIST_CONTROL, 32'h0, 32'h1);
    reg_check(IRQ_STATUS, 32'h1, 32'h7);
    reg_write(IRQ_STATUS, 32'h1);
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq still high after BIST_DONE was cleared");
    end

    restart_counters();
    irq_expected_low = 1'b1;
    stream_restart = 1'b0;
    wait_stream_done();
    reg_check(BIST_RESULT, bist_result());

    // A core reset does not stop a running test, and START during it does nothing
    reg_write(IRQ_ENABLE, 32'h0);
    irq_expected_low = 1'b0;
    reg_write(BIST_CONTROL, 32'h1);
    reg_check(STATUS, 32'h3, 32'h3);
    reg_check(BIST_RESULT, 32'h0);
    wait_cycles(1000);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    reg_write(BIST_CONTROL, 32'h1);
    reg_check(STATUS, 32'h3, 32'h3);
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(40);
    reg_check(STATUS, 32'h3, 32'h3);
    if (base_ready || info_ready || req_ready) begin
      fail("core readies high while the test still runs after a core reset");
    end
    poll_bits(BIST_RESULT, 32'h1, 25000, "BIST_RESULT.DONE after a core reset during the test");
    reg_check(BIST_RESULT, bist_result());
    wait_cycles(10);
    reg_check(STATUS, 32'h0, 32'h3);
    if (!(base_ready && info_ready && req_ready)) begin
      fail("core readies low after the test that ran through a core reset");
    end
    $display("cycle %0d: test ran to its end through a core reset", cycle);
  endtask

  task automatic test_order();
    int error_list [3] = '{5, 21, 34};
    load_case("ratio2");
    set_stream(1);
    foreach (error_list[index]) begin
      error_request[error_list[index]] = 1'b1;
    end
    framing_beat[0] = 2 * MB_BEATS + 37;
    framing_beat[1] = 7 * MB_BEATS;
    reg_write(IRQ_ENABLE, 32'h2);
    start_stream();

    foreach (error_list[index]) begin
      wait_beats(BEATS * (error_list[index] + 1));
      poll_bits(IRQ_STATUS, 32'h2, 200, "REQUEST_ERROR");
      wait_irq(1'b1, 20, "REQUEST_ERROR enabled");
      reg_write(IRQ_STATUS, 32'h2);
      reg_check(IRQ_STATUS, 32'h0, 32'h2);
      wait_irq(1'b0, 20, "REQUEST_ERROR cleared");
      $display("cycle %0d: REQUEST_ERROR seen and cleared for request %0d", cycle, error_list[index]);
    end
    wait_stream_done();
    reg_check(IRQ_STATUS, 32'h4, 32'h7);
    reg_write(IRQ_STATUS, 32'h4);
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
  endtask

  task automatic test_backpressure();
    load_case("intra15");
    set_stream(1);
    base_flow = FLOW_RANDOM;
    base_percent = 60;
    info_percent = 50;
    info_mixed_lead = 1'b1;
    request_percent = 40;
    ready_percent = 55;
    start_stream();
    wait_stream_done();
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
  endtask

  // Base intake gaps of test_behind, counted per accepted beat
  localparam int MB_END_CYCLES = 2;

  int     intake_low     = 0;
  int     inside_cycles  = 0;
  int     inside_runs    = 0;
  int     inside_longest = 0;
  int     inside_beat    = -1;
  longint inside_cycle   = -1;
  int     start_waits    = 0;
  int     start_longest  = 0;
  int     start_beat     = -1;

  task automatic clear_intake_gaps();
    inside_cycles  = 0;
    inside_runs    = 0;
    inside_longest = 0;
    inside_beat    = -1;
    inside_cycle   = -1;
    start_waits    = 0;
    start_longest  = 0;
    start_beat     = -1;
  endtask

  // Called once an edge. The low cycles since the previous accept are
  // charged to the beat that ends them. A first beat may follow the MB-end
  // cycles, and any wait for the window when window_wait is set.
  task automatic note_intake(input bit window_wait);
    int allowed;
    if (base_valid && !base_ready) begin
      intake_low++;
    end else if (base_valid && base_ready) begin
      if (base_sent % MB_BEATS != 0) begin
        if (intake_low > 0) begin
          inside_cycles += intake_low;
          inside_runs++;
          inside_longest = (intake_low > inside_longest) ? intake_low : inside_longest;
          if (inside_beat < 0) begin
            inside_beat  = base_sent;
            inside_cycle = cycle;
          end
        end
      end else if (!window_wait) begin
        allowed = (base_sent > 0) ? MB_END_CYCLES : 0;
        if (intake_low > allowed) begin
          start_waits++;
          start_longest = (intake_low > start_longest) ? intake_low : start_longest;
          if (start_beat < 0) begin
            start_beat = base_sent;
          end
        end
      end
      intake_low = 0;
    end
  endtask

  function automatic string inside_message();
    return {$sformatf("base_ready low for %0d cycles inside base MBs, in %0d runs, the longest %0d cycles",
                      inside_cycles, inside_runs, inside_longest),
            $sformatf(" (the first before beat %0d of base MB %0d, cycle %0d), expected none",
                      inside_beat % MB_BEATS, inside_beat / MB_BEATS, inside_cycle)};
  endfunction

  task automatic test_behind();
    string  window_error;
    string  intake_error;
    string  start_error;
    string  sweep_error;
    int     window;
    int     stalled_cycles;
    int     throttled;
    longint first_cycle;
    longint last_cycle;
    longint intake_cycles;
    // At most two pictures are in the block, so only a picture wider than
    // the window fills it
    load_case("minrate");
    window_error = "";
    intake_error = "";
    start_error = "";
    sweep_error = "";
    window = 128;
    set_stream(1);
    $display("case sent %0d times, %0d base MBs against a window of %0d", repeats, info_limit, window);
    request_hold = 1'b1;
    start_stream();

    // Fill the window with requests held back. The source offers a beat in
    // every cycle, so base_ready alone sets the intake rate until the window
    // is full. Only the two MB-end cycles may hold a beat back.
    stalled_cycles = 0;
    first_cycle = -1;
    last_cycle = -1;
    intake_low = 0;
    clear_intake_gaps();
    while (stalled_cycles < 400) begin
      @(posedge clk);
      if (base_valid && base_ready) begin
        if (base_sent == 0) begin
          first_cycle = cycle;
        end
        if (base_sent == window * MB_BEATS - 1) begin
          last_cycle = cycle;
        end
      end
      note_intake(1'b0);
      stalled_cycles = (base_valid && !base_ready) ? stalled_cycles + 1 : 0;
    end

    // 96 beats and two MB-end cycles a base MB
    intake_cycles = last_cycle - first_cycle + 3;
    $display("intake: %0d base MBs in %0d cycles from the first beat, %0.2f cycles a base MB", window,
             intake_cycles, real'(intake_cycles) / real'(window));
    $display("intake: base_ready low for %0d cycles inside base MBs, in %0d runs, the longest %0d cycles",
             inside_cycles, inside_runs, inside_longest);
    $display("intake: %0d first beats held for more than the %0d MB-end cycles, the longest %0d cycles", start_waits,
             MB_END_CYCLES, start_longest);
    $display("FIGURE intake_cycles %0d", intake_cycles);
    if (first_cycle < 0 || last_cycle < 0 || intake_cycles > window * (MB_BEATS + 2)) begin
      intake_error = $sformatf("%0d base MBs took %0d cycles from the first beat, expected at most %0d", window,
                               intake_cycles, window * (MB_BEATS + 2));
      $display("error: %s", intake_error);
    end
    if (inside_runs > 0) begin
      intake_error = $sformatf("intake: %s", inside_message());
      $display("error: %s", intake_error);
    end
    if (start_waits > 0) begin
      start_error = $sformatf("intake: %0d first beats held for over %0d cycles, the longest %0d, first base MB %0d",
                              start_waits, MB_END_CYCLES, start_longest, start_beat / MB_BEATS);
      $display("error: %s", start_error);
    end

    // A short window is reported at the end, so the beats are still checked
    $display("cycle %0d: intake stopped at base beat %0d, information word %0d", cycle, base_sent, info_sent);
    if (base_sent != window * MB_BEATS || info_sent != window) begin
      window_error = $sformatf("intake stopped at base beat %0d and information word %0d, expected %0d and %0d",
                               base_sent, info_sent, window * MB_BEATS, window);
      $display("error: %s", window_error);
    end
    request_hold = 1'b0;

    // Intake directly behind the sweep. The low run that ends the fill
    // carries on into the first beat here.
    throttled = 0;
    clear_intake_gaps();
    while (base_sent < base_limit) begin
      @(posedge clk);
      if (base_valid && !base_ready) begin
        throttled++;
      end
      note_intake(1'b1);
    end
    $display("cycle %0d: base source throttled for %0d cycles after the release", cycle, throttled);
    $display("sweep: base_ready low for %0d cycles inside base MBs, in %0d runs, the longest %0d cycles",
             inside_cycles, inside_runs, inside_longest);
    if (inside_runs > 0) begin
      sweep_error = $sformatf("sweep: %s", inside_message());
      $display("error: %s", sweep_error);
    end
    if (throttled == 0) begin
      fail("base source was never held by base_ready after the window filled");
    end
    wait_stream_done();
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
    if (window_error != "") begin
      fail(window_error);
    end
    if (intake_error != "") begin
      fail(intake_error);
    end
    if (start_error != "") begin
      fail(start_error);
    end
    if (sweep_error != "") begin
      fail(sweep_error);
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    longint      write_edge;
    longint      read_edge;
    logic [31:0] patterns [4] = '{32'ha55a_c301, 32'h5aa5_3c00, 32'hffff_ffff, 32'h0000_0000};
    logic [11:0] unmapped [4] = '{12'h01c, 12'h020, 12'h800, 12'hffc};

    // Reset values
    read_lanes();
    reg_check(PICTURE, PICTURE_RESET);
    reg_check(STATUS, 32'h0);
    reg_check(IRQ_STATUS, 32'h0);
    reg_check(IRQ_ENABLE, 32'h0);
    reg_check(BIST_CONTROL, 32'h0);
    reg_check(BIST_RESULT, 32'h0);

    // Read-only registers answer writes with OKAY and ignore them
    reg_write(CAPABILITY, 32'h0000_0000);
    reg_write(STATUS, 32'hffff_fffe);
    reg_write(BIST_RESULT, 32'hffff_ffff);
    read_lanes();
    reg_check(STATUS, 32'h0);
    reg_check(BIST_RESULT, 32'h0);

    // Read-write fields in all three write orders
    foreach (patterns[index]) begin
      for (int order = 0; order < 3; order++) begin
        value = patterns[index] ^ (32'h0101_0100 * order);
        axi.prot = 3'(index + order);
        axi.write_full(PICTURE, value, 4'hf, order, response);
        axi_writes++;
        expect_value($sformatf("PICTURE write response, order %0d", order), 32'(response), 32'(OKAY));
        axi.read_full(PICTURE, order, data, response);
        axi_reads++;
        expect_value($sformatf("PICTURE read response, rready delay %0d", order), 32'(response), 32'(OKAY));
        expect_value($sformatf("PICTURE after a write in order %0d", order), data, value & PICTURE_FIELDS);
      end
      reg_write(IRQ_ENABLE, patterns[index]);
      reg_check(IRQ_ENABLE, patterns[index], 32'h7);
    end
    axi.prot = 3'b000;

    // Address bits 1:0 are ignored
    reg_write(PICTURE | 12'h3, 32'h6644_0a01);
    reg_write(IRQ_ENABLE | 12'h1, 32'h5);
    reg_check(PICTURE | 12'h2, 32'h6644_0a01);
    reg_check(IRQ_ENABLE | 12'h3, 32'h5, 32'h7);

    // Unmapped addresses and partial strobes
    foreach (unmapped[index]) begin
      reg_read(unmapped[index], data, SLVERR);
      expect_value($sformatf("read data of unmapped 0x%03h", unmapped[index]), data, 32'h0);
      reg_write(unmapped[index], 32'hffff_ffff, SLVERR);
    end
    for (int strobe = 0; strobe < 15; strobe += 3) begin
      axi.write_full(PICTURE, 32'h1122_3300, 4'(strobe), 0, response);
      axi_writes++;
      expect_value($sformatf("PICTURE write response with strobe %04b", 4'(strobe)), 32'(response), 32'(SLVERR));
    end
    axi.write_full(IRQ_ENABLE, 32'h0, 4'b1110, 1, response);
    axi_writes++;
    expect_value("IRQ_ENABLE write response with strobe 1110", 32'(response), 32'(SLVERR));
    axi.write_full(BIST_CONTROL, 32'h1, 4'b0001, 2, response);
    axi_writes++;
    expect_value("BIST_CONTROL write response with strobe 0001", 32'(response), 32'(SLVERR));
    reg_check(PICTURE, 32'h6644_0a01);
    reg_check(IRQ_ENABLE, 32'h5, 32'h7);
    reg_check(IRQ_STATUS, 32'h0);
    reg_check(STATUS, 32'h0);
    reg_check(BIST_CONTROL, 32'h0);

    // W1C with nothing pending leaves the status clear
    reg_write(IRQ_STATUS, 32'hffff_ffff);
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high with IRQ_STATUS clear");
    end

    // Framing error from a first beat with bit 2 clear
    load_case("ratio2");
    set_stream(1);
    base_limit = 1;
    info_limit = 0;
    request_limit = 0;
    beat_limit = 0;
    framing_beat[0] = 0;
    reg_write(IRQ_ENABLE, 32'h3);
    start_stream();
    poll_bits(IRQ_STATUS, 32'h4, 200, "FRAMING_ERROR");
    reg_check(IRQ_STATUS, 32'h4, 32'h7);
    axi.wait_edges(2);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high for a status bit that is not enabled");
    end
    reg_write(IRQ_ENABLE, 32'h4);
    wait_irq(1'b1, 4, "FRAMING_ERROR enabled");
    reg_write(IRQ_STATUS, 32'h3);
    reg_check(IRQ_STATUS, 32'h4, 32'h7);
    wait_irq(1'b1, 4, "FRAMING_ERROR after clearing other bits");
    reg_write(IRQ_STATUS, 32'h4);
    reg_check(IRQ_STATUS, 32'h0, 32'h7);
    wait_irq(1'b0, 4, "FRAMING_ERROR cleared");

    // Write and read of one register offered on the same edge
    old_value = 32'h5;
    reg_write(IRQ_ENABLE, old_value);
    axi.write_and_read(IRQ_ENABLE, 32'h2, response, data, read_response, write_edge, read_edge);
    axi_writes++;
    axi_reads++;
    expect_value("same-edge write response", 32'(response), 32'(OKAY));
    expect_value("same-edge read response", 32'(read_response), 32'(OKAY));
    $display("same-edge access: write accepted at edge %0d, read at edge %0d", write_edge, read_edge);
    if (read_edge <= write_edge) begin
      expect_value("IRQ_ENABLE read on the edge of its write", data, old_value, 32'h7);
    end else begin
      expect_value("IRQ_ENABLE read after its write", data, 32'h2, 32'h7);
    end
    reg_check(IRQ_ENABLE, 32'h2, 32'h7);

    reg_read(PICTURE, old_value);
    axi.write_and_read(PICTURE, 32'h2233_1000, response, data, read_response, write_edge, read_edge);
    axi_writes++;
    axi_reads++;
    $display("same-edge access: write accepted at edge %0d, read at edge %0d", write_edge, read_edge);
    if (read_edge <= write_edge) begin
      expect_value("PICTURE read on the edge of its write", data, old_value);
    end else begin
      expect_value("PICTURE read after its write", data, 32'h2233_1000);
    end
    reg_check(PICTURE, 32'h2233_1000);
    if (read_edge != write_edge) begin
      $display("note: the write and the read were not accepted on the same cfg_clk edge");
    end
  endtask

  // The macro models give the memory named by +sram_fault a stuck bit in its
  // last word, and a memory test at the end of the run must report that
  // memory alone. The tile memories never address that word, so with one of
  // them named the run's traffic stays clean.
  task automatic test_memory_fault();
    $display("cycle %0d: memory test with a stuck bit in %s", cycle, sram_fault);
    reg_write(BIST_CONTROL, 32'h1);
    poll_bits(BIST_RESULT, 32'h1, BIST_MOST, "BIST_RESULT.DONE with a stuck bit");
    reg_check(BIST_RESULT, bist_result());
    reg_check(IRQ_STATUS, 32'h1, 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    reg_check(STATUS, 32'h0, 32'h3);
    $display("cycle %0d: BIST_RESULT 0x%08h names %s", cycle, bist_result(), sram_fault);
  endtask

  // --------------------------------------------------------------------------
  // Test table
  // --------------------------------------------------------------------------

  // Watchdog bounds are about twice the run's length. Names are compared in
  // an if chain because Icarus mishandles a case on a string.
  function automatic longint test_cycle_limit(input string name);
    if (name == "ratio2")       return 40000;
    if (name == "ratio15")      return 40000;
    if (name == "workload")     return 250000;
    if (name == "latency")      return 40000;
    if (name == "minrate")      return 150000;
    if (name == "minrate2")     return 8000000;
    if (name == "wide15")       return 420000;
    if (name == "core_reset")   return 60000;
    if (name == "cfg_reset")    return 40000;
    if (name == "pictures")     return 60000;
    if (name == "bist")         return 120000;
    if (name == "axi")          return 40000;
    if (name == "backpressure") return 80000;
    if (name == "order")        return 40000;
    if (name == "behind")       return 150000;
    return 0;
  endfunction

  task automatic run_test(input string name);
    if (name == "ratio2")       run_plain("ratio2");
    if (name == "ratio15")      test_ratio15();
    if (name == "workload")     test_workload();
    if (name == "latency")      test_latency();
    if (name == "minrate")      test_minrate();
    if (name == "minrate2")     test_minrate2();
    if (name == "wide15")       test_wide15();
    if (name == "core_reset")   test_core_reset();
    if (name == "cfg_reset")    test_cfg_reset();
    if (name == "pictures")     test_pictures();
    if (name == "bist")         test_bist();
    if (name == "axi")          test_axi();
    if (name == "backpressure") test_backpressure();
    if (name == "order")        test_order();
    if (name == "behind")       test_behind();
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("request_period=%d", request_period));
    void'($value$plusargs("sram_fault=%s", sram_fault));
    void'($value$plusargs("cases=%s", cases_dir));

    // Without +seed the simulator's own seed applies
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (pause_before[index]) begin
      pause_before[index] = 1'b0;
      error_request[index] = 1'b0;
    end
    for (int picture = 0; picture <= PICTURE_MAX; picture++) begin
      picture_base_start[picture] = 0;
      picture_enh_start[picture] = 0;
    end
    foreach (picture_value[picture]) begin
      picture_value[picture] = '0;
      picture_width[picture] = 0;
    end
    restart_counters();

    cycle_limit = test_cycle_limit(test_name);
    if (cycle_limit == 0) begin
      fail($sformatf("unknown test %s", test_name));
    end
    if (sram_fault != "") begin
      if (memory_mask(sram_fault) == '0) begin
        fail($sformatf("+sram_fault names no memory: %s", sram_fault));
      end
      cycle_limit += 2 * BIST_MOST;
    end
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    // Both resets together
    repeat (8) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(16);
    phase_check = 1'b1;
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high after reset");
    end
    picture_written = PICTURE_RESET;
    read_lanes();

    run_test(test_name);
    if (sram_fault != "" && test_name != "bist") begin
      test_memory_fault();
    end

    if (axi.failures != 0) begin
      fail("AXI4-Lite master reported a failure");
    end
    if (mid_low_runs > 0) begin
      fail({mid_low_message(), ", expected none"});
    end
    $display("FIGURE cycles %0d", cycle);
    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
