// Scan shift through every chain

  int chain_length [CHAINS];
  int extra_bits = 96;
  int seed = 1;
  int errors = 0;

  // The pattern is random, so a chain of any other length, or one that
  // shifts twice in a cycle, matches it only by chance (2 to the -extra_bits).
  initial begin
    bit pattern [CHAINS][$];
    string name;
    int longest;
    int cycles;
    int first_error [CHAINS];
    int checked [CHAINS];
    logic expected;
    logic seen;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("extra_bits=%d", extra_bits));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1) begin
        $error("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      first_error[chain] = -1;
      checked[chain] = 0;
    end
    cycles = longest + extra_bits;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain].push_back(1'($urandom()));
      end
    end
    $display("scan: test_mode 1, scan_en 1, %0d chains, %0d shift cycles of %.1f ns", CHAINS, cycles, PERIOD_NS);

    // Edge n is the nth rising edge of the scan clock. The bit driven before
    // edge n must reach scan_out after edge n + length - 1.
    #(PERIOD_NS);
    for (int edge_number = 1; edge_number <= cycles; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_number - 1];
      end
      #(PERIOD_NS / 2);
      scan_clock = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number >= chain_length[chain]) begin
          expected = pattern[chain][edge_number - chain_length[chain]];
          seen = scan_out[chain];
          checked[chain]++;
          if (seen !== expected) begin
            errors++;
            if (first_error[chain] < 0) begin
              first_error[chain] = edge_number;
              $display("scan: chain %0d, edge %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, edge_number, seen, expected, edge_number - chain_length[chain]);
            end
          end
        end
      end
      #(PERIOD_NS / 4);
      scan_clock = 1'b0;
      if (edge_number % 1000 == 0) begin
        $display("scan: %0d of %0d edges, %0d mismatches", edge_number, cycles, errors);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked at scan_out[%0d], %s", chain, chain_length[chain],
               checked[chain], chain, (first_error[chain] < 0 && checked[chain] > 0) ? "pass" : "FAIL");
      if (checked[chain] == 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end
