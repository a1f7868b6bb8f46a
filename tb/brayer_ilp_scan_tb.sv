// ============================================================================
// brayer_ilp_scan_tb.sv    Scan shift flush of every chain
// ============================================================================

`timescale 1ns/1ps

module brayer_ilp_scan_tb;

  localparam int CHAINS      = 16;
  localparam int LENGTH_MAX  = 100000;
  localparam int PREFIX      = 16;
  localparam int STREAM      = 48;
  localparam real PERIOD_NS  = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay open: shift must not depend on them.
  brayer_ilp dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int lengths [CHAINS];
  int inversions [CHAINS];
  int length_most;

  task automatic read_chains();
    string path;
    string line;
    string first;
    string last;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    int    count;
    int    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=REPORT");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    foreach (seen[index]) begin
      seen[index] = 0;
    end
    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s %d", chain, length, first, last, inverted) != 5
          || chain < 0 || chain >= CHAINS || length < 1 || length > LENGTH_MAX
          || inverted < 0 || seen[chain]) begin
        $display("SCAN FAIL unreadable line in %s: %s", path, line);
        $finish;
      end
      seen[chain] = 1;
      lengths[chain] = length;
      inversions[chain] = inverted;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("SCAN FAIL %s lists %0d chains", path, count);
      $finish;
    end
    length_most = 0;
    foreach (lengths[index]) begin
      length_most = (lengths[index] > length_most) ? lengths[index] : length_most;
    end
  endtask

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // 0011 repeated, then a single one at a place of the chain's own, then zeros
  function automatic logic pattern(int chain, int cycle);
    if (cycle < PREFIX) begin
      return cycle % 4 >= 2;
    end
    return cycle == PREFIX + 2 * chain;
  endfunction

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // The bit driven in cycle n reaches scan_out in cycle n + length, inverted
  // as often as the traced chain has inverting stages.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    logic expected;
    int   failed;

    read_chains();
    foreach (errors[index]) begin
      errors[index]  = 0;
      checked[index] = 0;
    end

    for (int cycle = 0; cycle < STREAM + length_most; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + STREAM) begin
          expected = pattern(chain, cycle - lengths[chain]) ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < STREAM) ? pattern(chain, cycle) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d checked %3d errors %3d", chain, lengths[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != STREAM) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, STREAM + length_most);
    end
    $finish;
  end

endmodule
