module tfm_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 40;
  localparam int STAGGER = 8;
  localparam int MAX_CHAINS = 32;
  localparam int EXTRA_BITS = 16;
  localparam int PRINT_LIMIT = 5;

  logic [4:0] scan_clk = '0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  scan_harness harness (
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chains;
  int groups;
  int length[MAX_CHAINS];
  bit inverted[MAX_CHAINS];
  int longest;

  // bits driven into and seen out of each chain since its last load
  bit driven[MAX_CHAINS][$];
  logic observed[MAX_CHAINS][$];
  int errors = 0;
  int chain_errors[MAX_CHAINS];
  int unknown_captured[MAX_CHAINS];

  function automatic int group_of(int chain);
    if (groups == 1) begin
      return 0;
    end
    return chain < 8 ? 0 : 1 + (chain - 8) / 6;
  endfunction

  function automatic bit pattern_bit(int chain, int index, bit random_part);
    if (!random_part) begin
      return (index + chain) % 2;
    end
    return $urandom_range(0, 1);
  endfunction

  task automatic read_chains();
    string path;
    int file;
    int fields;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL no +chains file");
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 5;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot open %s", path);
    end
    chains = 0;
    longest = 0;
    while (!$feof(file) && chains < MAX_CHAINS) begin
      int chain_length;
      int chain_inverted;
      fields = $fscanf(file, "%d %d\n", chain_length, chain_inverted);
      if (fields != 2) begin
        break;
      end
      length[chains] = chain_length;
      inverted[chains] = chain_inverted[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "SCAN FAIL no chain in %s", path);
    end
  endtask

  // one group's clock, which samples and drives the next bit at each falling edge
  task automatic shift_group(int group, int cycles, int first_random);
    #(STAGGER * group);
    repeat (cycles) begin
      scan_clk[group] = 1'b1;
      #(PERIOD / 2);
      for (int chain = 0; chain < chains; chain++) begin
        if (group_of(chain) == group) begin
          observed[chain].push_back(scan_out[chain]);
          scan_in[chain] = pattern_bit(chain, driven[chain].size(), driven[chain].size() >= first_random);
          driven[chain].push_back(scan_in[chain]);
        end
      end
      scan_clk[group] = 1'b0;
      #(PERIOD / 2);
    end
  endtask

  task automatic shift(int cycles, int first_random);
    for (int group = 0; group < groups; group++) begin
      automatic int this_group = group;
      fork
        shift_group(this_group, cycles, first_random);
      join_none
    end
    wait fork;
  endtask

  function automatic void start_stream();
    for (int chain = 0; chain < chains; chain++) begin
      driven[chain].delete();
      observed[chain].delete();
      scan_in[chain] = pattern_bit(chain, 0, 1'b1);
      driven[chain].push_back(scan_in[chain]);
    end
  endfunction

  // sample k is the bit driven before edge k - length + 1, and the unload has one sample ahead of its first edge
  function automatic void check_stream(string phase, int offset);
    for (int chain = 0; chain < chains; chain++) begin
      for (int edge_index = length[chain] - 1 + offset; edge_index < observed[chain].size(); edge_index++) begin
        logic expected;
        expected = driven[chain][edge_index - length[chain] + 1 - offset] ^ inverted[chain];
        if (observed[chain][edge_index] !== expected) begin
          if (chain_errors[chain] < PRINT_LIMIT) begin
            $display("SCAN FAIL %s chain %0d edge %0d: out %b, expected %b", phase, chain, edge_index,
                     observed[chain][edge_index], expected);
          end
          chain_errors[chain]++;
          errors++;
        end
      end
    end
  endfunction

  function automatic void check_captured();
    for (int chain = 0; chain < chains; chain++) begin
      for (int edge_index = 0; edge_index < length[chain]; edge_index++) begin
        if ($isunknown(observed[chain][edge_index])) begin
          unknown_captured[chain]++;
        end
      end
      if (unknown_captured[chain] > 0) begin
        $display("SCAN FAIL capture chain %0d: %0d of %0d captured bits unknown", chain,
                 unknown_captured[chain], length[chain]);
        errors++;
      end
    end
  endfunction

  initial begin
    int shift_cycles;
    logic [31:0] last_captured;

    read_chains();
    shift_cycles = longest + EXTRA_BITS;

    // test mode, one reset with the clocks low
    #(PERIOD);
    rst_n = 1'b0;
    #(2 * PERIOD);
    rst_n = 1'b1;
    #(PERIOD);

    // alternating, then random, in one load
    start_stream();
    for (int chain = 0; chain < chains; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0, 1'b0);
      driven[chain][0] = scan_in[chain];
    end
    shift(2 * shift_cycles, shift_cycles);
    check_stream("shift", 0);

    // dead period with scan_en falling, one capture pulse, dead period with scan_en rising
    #(PERIOD - ($time % PERIOD));
    #(PERIOD / 2);
    scan_en = 1'b0;
    #(PERIOD / 2);
    scan_clk[0] = 1'b1;
    #(PERIOD / 2);
    scan_clk[0] = 1'b0;
    #(PERIOD);
    scan_en = 1'b1;
    #(PERIOD / 2);
    last_captured = scan_out;

    // unload the captured state and load a new random pattern
    start_stream();
    shift(shift_cycles, 0);
    for (int chain = 0; chain < chains; chain++) begin
      observed[chain].push_front(last_captured[chain]);
    end
    check_stream("unload", 1);
    check_captured();

    for (int chain = 0; chain < chains; chain++) begin
      $display("chain %0d: %0d flops, group %0d, %0d errors, %0d unknown after capture", chain, length[chain],
               group_of(chain), chain_errors[chain], unknown_captured[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles, capture without unknowns", chains,
               3 * shift_cycles);
    end else begin
      $error("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
