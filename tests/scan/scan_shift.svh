  // chain description
  int cycles [CHAINS];
  int inversions [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int longest;
    int failed;
    bit described;

    described = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_cycles=%%d", chain), cycles[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions[chain]) ||
          cycles[chain] < 1) begin
        $display("SCAN FAIL chain %0d: no shift length or inversion count given", chain);
        described = 1'b0;
      end
    end
    if (!described) begin
      $error("chain description incomplete");
      $finish;
    end

    // patterns
    // A pattern opens with eight ones, eight zeros and sixteen alternating bits, and the rest
    // is random, so that a stuck, shortened or inverted chain cannot match it.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (bit_index < 16) begin
          pattern[chain][bit_index] = 1'b0;
        end else if (bit_index < 32) begin
          pattern[chain][bit_index] = bit_index[0];
        end else begin
          pattern[chain][bit_index] = $urandom_range(1);
        end
      end
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      longest = (cycles[chain] > longest) ? cycles[chain] : longest;
    end

    // shift
    // Every chain is driven and read at the falling edge of phy_clk, which lies at least 3 ns
    // from each rising edge of every clock. Bit c goes in before rising edge c and is read
    // after rising edge c + cycles - 1.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge phy_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;

        bit_index = shift - cycles[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = (shift < PATTERN_BITS) ? pattern[chain][shift] : 1'($urandom_range(1));
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d bits through %0d flops, %s", chain, PATTERN_BITS, cycles[chain],
                 inversions[chain][0] ? "inverting" : "not inverting");
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first bit %0d read %b, expected %b", chain,
                 wrong[chain], PATTERN_BITS, first_wrong[chain], first_seen[chain],
                 pattern[chain][first_wrong[chain]] ^ inversions[chain][0]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS every chain of %s", DESIGN);
    end else begin
      $display("SCAN FAIL %0d of %0d chains of %s", failed, CHAINS, DESIGN);
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end
