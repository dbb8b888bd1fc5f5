`timescale 1ns/1ps

module top_scan_shift_tb;
  localparam int CHAINS = 33;
  localparam real PERIOD_NS = 10.0;
  localparam int TAIL_BITS = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // both clocks run at the shift period, and every other input is left open: with scan_en high the flops take
  // SI alone and the clock gates stay open
  koper_fma dut (
    .clk       (clk),
    .ctl_clk   (clk),
    .rst_n     (1'b1),
    .ctl_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][$];
  int unsigned seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int cycle = 0; cycle < longest + TAIL_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);

      // each SDFH stores SI and drives QN, so a bit leaves inverted once for every flop it passed
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        bit expected;
        entered = cycle - length[chain] + 1;
        if (entered < 0) continue;
        expected = pattern[chain][entered] ^ 1'(length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5) begin
            $display("scan shift: chain %0d cycle %0d out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $error("scan shift: chain %0d of %0d flops, %0d of %0d bits wrong", chain, length[chain], mismatches[chain], checked[chain]);
      end else begin
        $display("scan shift: chain %0d of %0d flops, %0d bits out as shifted in", chain, length[chain], checked[chain]);
      end
    end
    if (mismatches.sum() == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end
endmodule
