`timescale 1ns/1ps
module tmr_scan_tb;

  localparam real CLOCK_HALF_NS = 5.0;     // 100 MHz shift
  localparam int MAX_CHAINS = 32;
  localparam int MAX_LENGTH = 16384;
  localparam int CHECKED_BITS = 200;       // per chain and shift, after the chain has filled
  localparam int ENABLE_HOLD = 8;          // clk cycles between scan_en changes

  // PORTS, CLOCKS AND THE NETLIST UNDER TEST
  `include "ports.svh"

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("SCAN FAIL: %s at %0.1f ns", message, $realtime);
    end
  endfunction

  // CHAIN LIST
  // One line a chain: scan_in bit, scan_out bit, length in flops, inversions (0 or 1).
  int chains = 0;
  int chain_in [MAX_CHAINS];
  int chain_out [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  int chain_inverted [MAX_CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    string line;
    int file;
    int fields;
    int in_bit;
    int out_bit;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%d %d %d %d", in_bit, out_bit, length, inverted);
      if (fields != 4 || in_bit >= SCAN_WIDTH || out_bit >= SCAN_WIDTH || length < 1 || length > MAX_LENGTH
          || inverted > 1 || chains == MAX_CHAINS) begin
        fail($sformatf("%s: unparsed line '%s'", path, line));
        continue;
      end
      chain_in[chains] = in_bit;
      chain_out[chains] = out_bit;
      chain_length[chains] = length;
      chain_inverted[chains] = inverted;
      if (length > longest) longest = length;
      chains++;
    end
    $fclose(file);
    if (chains == 0) fail($sformatf("%s lists no chain", path));
  endtask

  // SCAN ENABLE RULE
  // The constraints take scan_en as a multicycle path of 8 clk cycles, which holds only
  // while scan_en changes no more often than that.
  int since_change = ENABLE_HOLD;

  always @(posedge clk) since_change++;

  always @(scan_en) begin
    if (since_change < ENABLE_HOLD) begin
      fail($sformatf("scan_en changed %0d clk cycles after its last change", since_change));
    end
    since_change = 0;
  end

  // SHIFT
  // Bit m of a chain's pattern enters at scan_in before the m-th shift edge, so after
  // edge m the last flop holds bit m - length + 1.
  bit pattern [MAX_CHAINS][MAX_LENGTH + CHECKED_BITS];
  int checked [MAX_CHAINS];
  int mismatches [MAX_CHAINS];

  function automatic bit pattern_bit(int seed, int c, int m);
    logic [31:0] x;
    x = 32'(seed) * 32'h9E3779B1 ^ 32'(c) * 32'h85EBCA77 ^ 32'(m) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  task automatic shift(int seed);
    int cycles;
    int bit_index;
    logic expected;
    cycles = longest + CHECKED_BITS;
    for (int c = 0; c < chains; c++) begin
      for (int m = 0; m < cycles; m++) begin
        pattern[c][m] = pattern_bit(seed, c, m);
      end
    end
    for (int m = 0; m < cycles; m++) begin
      for (int c = 0; c < chains; c++) begin
        scan_in[chain_in[c]] = pattern[c][m];
      end
      @(posedge clk);
      #(1.0);
      for (int c = 0; c < chains; c++) begin
        bit_index = m - chain_length[c] + 1;
        if (bit_index < 0) continue;
        expected = pattern[c][bit_index] ^ chain_inverted[c][0];
        checked[c]++;
        if (scan_out[chain_out[c]] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3) begin
            fail($sformatf("chain %0d bit %0d: scan_out[%0d] = %b, expected %b", c, bit_index, chain_out[c],
                           scan_out[chain_out[c]], expected));
          end
        end
      end
    end
  endtask

  // SEQUENCE
  // Shift, capture, shift again. The capture window is ENABLE_HOLD cycles unless
  // +capture_cycles sets it.
  int capture_cycles = ENABLE_HOLD;

  initial begin
    void'($value$plusargs("capture_cycles=%d", capture_cycles));
    read_chains();
    scan_mode = 1'b1;
    repeat (ENABLE_HOLD) @(posedge clk);
    #(1.0);
    scan_en = 1'b1;
    shift(1);
    scan_en = 1'b0;
    repeat (capture_cycles) @(posedge clk);
    #(1.0);
    scan_en = 1'b1;
    shift(2);
    repeat (ENABLE_HOLD) @(posedge clk);
    #(1.0);
    scan_en = 1'b0;

    for (int c = 0; c < chains; c++) begin
      $display("SCAN FIGURE chain %0d scan_in[%0d] scan_out[%0d] length %0d inverted %0d checked %0d mismatches %0d",
               c, chain_in[c], chain_out[c], chain_length[c], chain_inverted[c], checked[c], mismatches[c]);
      if (checked[c] < 2 * CHECKED_BITS) fail($sformatf("chain %0d checked on %0d bits only", c, checked[c]));
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops", chains, longest);
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(100.0 * 1000 * 1000);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
