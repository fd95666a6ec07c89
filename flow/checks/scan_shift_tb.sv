// Scan shift of one level's final netlist, every chain at once
`timescale 1ns/10ps
module scan_shift_tb;

  parameter string LEVEL = "rme_bank";
  localparam int CHAINS = (LEVEL == "rme") ? 8 : 1;
  localparam int LITE_CHAIN = (LEVEL == "rme") ? 7 : -1;
  localparam int WINDOW = 64;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  wire        lite_phase;

  // 100 MHz, as in the shift constraints
  always #5 clk = ~clk;

  // Every input other than clock, reset and scan is left open. Icarus reads
  // such an input as X and Verilator as a random value, so a path from one
  // into a chain shows up as unknown or wrong bits.
  generate
    if (LEVEL == "rme") begin : level_top
      rme dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .lite_phase (lite_phase),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
      );
    end else if (LEVEL == "rme_walk") begin : level_walk
      rme_walk dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in[0]),
        .scan_out (scan_out[0])
      );
      assign scan_out[7:1] = 7'b0;
      assign lite_phase = 1'b0;
    end else begin : level_bank
      rme_bank dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in[0]),
        .scan_out (scan_out[0])
      );
      assign scan_out[7:1] = 7'b0;
      assign lite_phase = 1'b0;
    end
  endgenerate

  int expected [8];
  int bits;
  int stride;
  int total [8];
  int slot [8];
  logic stimulus [];
  logic captured [];
  int shift_cycle [];
  int failures;

  initial begin
    int seed;
    int longest;
    logic [31:0] random_word;
    int cycles;
    int limit;

    longest = 0;
    for (int c = 0; c < 8; c++) begin
      expected[c] = 0;
      if (c < CHAINS && !$value$plusargs($sformatf("length%0d=%%d", c), expected[c])) begin
        $display("SCAN ERROR no length given for chain %0d of %s", c, LEVEL);
        $finish;
      end
      if (expected[c] > longest)
        longest = expected[c];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Pattern: random, twice the longest chain and one window more. Each
    // chain shifts it and then its own length and two windows more.
    bits = 2 * longest + WINDOW;
    stride = bits + longest + 2 * WINDOW;
    stimulus = new[CHAINS * stride];
    captured = new[CHAINS * stride];
    shift_cycle = new[CHAINS * stride];
    for (int i = 0; i < CHAINS * stride; i++) begin
      random_word = $random(seed);
      stimulus[i] = random_word[16];
      captured[i] = 1'bx;
    end
    for (int c = 0; c < 8; c++) begin
      total[c] = (c < CHAINS) ? bits + expected[c] + 2 * WINDOW : 0;
      slot[c] = 0;
    end

    // The clk_lite divider starts unknown in simulation and only rst_n sets
    // it, so rst_n is held low with scan_en low before the shift starts.
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);

    // Shift slots: every clk edge, and for the clk_lite chain each edge that
    // ends a cycle with lite_phase high, which is a clk_lite edge
    cycles = 0;
    limit = 4 * stride + 100;
    while (!all_shifted() && cycles < limit) begin
      if (LITE_CHAIN >= 0 && lite_phase !== 1'b0 && lite_phase !== 1'b1) begin
        $display("SCAN CHAIN %0d FAIL lite_phase is unknown in shift cycle %0d", LITE_CHAIN, cycles);
        $display("SCAN FAIL");
        $finish;
      end
      for (int c = 0; c < CHAINS; c++) begin
        if ((c != LITE_CHAIN || lite_phase === 1'b1) && slot[c] < total[c]) begin
          captured[c * stride + slot[c]] = scan_out[c];
          shift_cycle[c * stride + slot[c]] = cycles;
          scan_in[c] = (slot[c] < bits) ? stimulus[c * stride + slot[c]] : 1'b0;
          slot[c]++;
        end
      end
      @(negedge clk);
      cycles++;
    end

    // Each chain: find its length from where the pattern's first window comes
    // out, then compare the whole pattern at that length.
    failures = 0;
    for (int c = 0; c < CHAINS; c++)
      check_chain(c, slot[c]);
    $display("SCAN CYCLES %0d", cycles);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  function automatic bit all_shifted();
    for (int c = 0; c < CHAINS; c++)
      if (slot[c] < total[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chain(input int c, input int shifted);
    int base;
    int measured;
    int inverted;
    int mismatches;
    int unknown;
    int first_bad;
    int clock_cycles;
    int rate;
    logic expect_bit;
    string unit;
    string found;

    base = c * stride;
    measured = -1;
    inverted = 0;
    for (int d = 1; d + WINDOW <= shifted && measured < 0; d++) begin
      int same;
      int opposite;
      same = 1;
      opposite = 1;
      for (int k = 0; k < WINDOW && (same || opposite); k++) begin
        if (captured[base + d + k] !== stimulus[base + k])
          same = 0;
        if (captured[base + d + k] !== ~stimulus[base + k])
          opposite = 0;
      end
      if (same || opposite) begin
        measured = d;
        inverted = opposite;
      end
    end

    if (shifted < bits + expected[c]) begin
      $display("SCAN CHAIN %0d FAIL not exercised: %0d of %0d shifts", c, shifted, bits + expected[c]);
      failures++;
      return;
    end

    // Compare at the measured length, or at the expected one if the pattern
    // never came out
    mismatches = 0;
    unknown = 0;
    first_bad = -1;
    if (measured < 0)
      inverted = expected[c] % 2;
    for (int k = 0; k < bits; k++) begin
      int at;
      at = k + ((measured < 0) ? expected[c] : measured);
      expect_bit = inverted ? ~stimulus[base + k] : stimulus[base + k];
      if (at >= shifted || captured[base + at] !== 1'b0 && captured[base + at] !== 1'b1) begin
        unknown++;
        if (first_bad < 0)
          first_bad = k;
      end else if (captured[base + at] !== expect_bit) begin
        mismatches++;
        if (first_bad < 0)
          first_bad = k;
      end
    end

    // The clk_lite chain is measured in clk_lite edges. Its bits must take
    // two clk cycles a stage, which tells that clk_lite ran at half rate.
    rate = (c == LITE_CHAIN) ? 2 : 1;
    unit = (c == LITE_CHAIN) ? "clk_lite stages" : "stages";
    clock_cycles = (measured < 0) ? -1 : shift_cycle[base + measured] - shift_cycle[base];

    // Every SDFH inverts through QN, and the top's head and tail registers
    // keep their value, so a chain of odd length inverts
    if (measured == expected[c] && clock_cycles == rate * expected[c] && mismatches == 0 && unknown == 0
        && inverted == expected[c] % 2) begin
      $display("SCAN CHAIN %0d PASS %0d %0s, expected %0d, %0d clk cycles, %0s, %0d bits compared", c, measured,
               unit, expected[c], clock_cycles, inverted ? "inverting" : "not inverting", bits);
    end else begin
      if (measured < 0)
        found = "the pattern never came out";
      else
        found = $sformatf("%0d %0s in %0d clk cycles, %0s", measured, unit, clock_cycles,
                          inverted ? "inverting" : "not inverting");
      $display("SCAN CHAIN %0d FAIL %0s, expected %0d; %0d mismatches and %0d unknown of %0d bits%0s",
               c, found, expected[c], mismatches, unknown, bits,
               (first_bad < 0) ? "" : $sformatf(", the first at bit %0d", first_bad));
      failures++;
    end
  endtask

endmodule
