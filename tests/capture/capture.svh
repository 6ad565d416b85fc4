// ----------------------------------------------------------------------------
// capture.svh : load, capture and unload of every scan chain
// ----------------------------------------------------------------------------
// Included in a capture testbench after the generated flop tables. The
// testbench declares clocks (clk_core first), scan_en, scan_in, scan_out,
// seed and the task drive_inputs, and runs with +record=FILE.

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int  SHOWN          = 20;

  logic       load_bit [FLOPS];
  logic       expected [FLOPS];
  logic [5:0] pins_before [FLOPS];

  int    took_edge [SCAN_DOMAINS];
  int    held [SCAN_DOMAINS];
  int    unknown [SCAN_DOMAINS];
  int    state_errors [SCAN_DOMAINS];
  int    unload_errors [SCAN_DOMAINS];
  int    not_loaded;
  int    record;
  string record_file;

  task automatic fail(input string text);
    $display("CAPTURE FAIL: %s", text);
    $finish;
  endtask

  function automatic string bit_text(input logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  // Both clocks shift in phase. Inputs change at the falling edge, and
  // scan_out is sampled just before the rising edge, so cycle c shows the
  // flop c places before the end of each chain. After LONGEST cycles the flop
  // at position p holds the bit given in cycle LONGEST - 1 - p.
  task automatic shift_chains(input int unload_pattern);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = LONGEST - 1 - cycle;
        scan_in[chain] = position < chain_length[chain] ? load_bit[chain_first[chain] + position] : 1'b0;
      end
      #(HALF_PERIOD_NS - 1);
      if (unload_pattern >= 0) begin
        compare_unload(unload_pattern, cycle);
      end
      #1 clocks = '1;
      #(HALF_PERIOD_NS) clocks = '0;
    end
  endtask

  task automatic compare_unload(input int pattern, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flop;
      if (cycle >= chain_length[chain]) continue;
      flop = chain_first[chain] + chain_length[chain] - 1 - cycle;
      if (scan_out[chain] !== expected[flop]) begin
        if (unload_errors[pattern] < SHOWN) begin
          $display("CAPTURE unload mismatch, pattern %0d, chain %0d bit %0d, flop %s: scan_out %s, expected %s",
                   pattern, chain, cycle, flop_name[flop], bit_text(scan_out[chain]), bit_text(expected[flop]));
        end
        unload_errors[pattern]++;
      end
    end
  endtask

  task automatic new_load(input bit random);
    for (int flop = 0; flop < FLOPS; flop++) begin
      load_bit[flop] = random ? $random(seed) : 1'b0;
    end
  endtask

  task automatic check_load();
    sample_pins();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (pins[flop][0] !== load_bit[flop]) begin
        if (not_loaded < SHOWN) begin
          $display("CAPTURE flop %s holds %s after the load, %s was shifted in",
                   flop_name[flop], bit_text(pins[flop][0]), bit_text(load_bit[flop]));
        end
        not_loaded++;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------------
  // The next state is taken from the pins before the edge: the functional
  // data pin where the clock pin rises, the loaded state where a clock gate
  // or the other domain leaves it low, and 0 where the reset pin is low.
  task automatic capture(input int pattern, input int domain);
    scan_en = 1'b0;
    #(HALF_PERIOD_NS - 1);
    sample_pins();
    for (int flop = 0; flop < FLOPS; flop++) begin
      pins_before[flop] = pins[flop];
    end
    #1 clocks[domain] = 1'b1;
    #5 sample_pins();

    for (int flop = 0; flop < FLOPS; flop++) begin
      logic clock_before;
      logic clock_after;
      logic reset_b;
      logic data;
      logic state;
      logic captured;
      {clock_before, reset_b} = pins_before[flop][5:4];
      data     = pins_before[flop][1];
      state    = pins_before[flop][0];
      clock_after = pins[flop][5];
      captured = pins[flop][0];
      if (clock_before !== 1'b0 || clock_after === 1'bx || clock_after === 1'bz) begin
        fail($sformatf("flop %s: clock pin %s before the capture edge and %s after it", flop_name[flop],
                       bit_text(clock_before), bit_text(clock_after)));
      end
      if (reset_b === 1'b0) begin
        expected[flop] = 1'b0;
      end else if (reset_b !== 1'b1) begin
        expected[flop] = 1'bx;
      end else begin
        expected[flop] = clock_after ? data : state;
      end
      if (clock_after) begin
        took_edge[pattern]++;
      end else begin
        held[pattern]++;
      end
      if ($isunknown(expected[flop]) || $isunknown(captured)) begin
        unknown[pattern]++;
      end
      if (captured !== expected[flop]) begin
        if (state_errors[pattern] < SHOWN) begin
          $display("CAPTURE state mismatch, pattern %0d, flop %s: captured %s, expected %s (D %s, SCD %s, SCE %s, RESET_B %s, edge %s)",
                   pattern, flop_name[flop], bit_text(captured), bit_text(expected[flop]), bit_text(data),
                   bit_text(pins_before[flop][2]), bit_text(pins_before[flop][3]), bit_text(reset_b), clock_after ? "yes" : "no");
        end
        state_errors[pattern]++;
      end
      $fdisplay(record, "%0d %s %0d %0d %s %s %s %s %s %s %s", pattern, flop_name[flop], flop_chain[flop],
                flop_position[flop], bit_text(state), bit_text(data), bit_text(pins_before[flop][2]),
                bit_text(pins_before[flop][3]), clock_after ? "1" : "0", bit_text(expected[flop]), bit_text(captured));
    end

    #(HALF_PERIOD_NS - 5) clocks[domain] = 1'b0;
    scan_en = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------
  // Zeros shifted through every chain first give each flop a defined state,
  // so that the SRAMs, filled after them, take no write of unknown data
  // during the loads. Zeros switch far less logic than a random load, so
  // this costs about a sixth of the run. Each clock domain then gets one
  // pattern of its own, and every unload shifts in the next load.
  initial begin
    clocks  = '0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("record=%s", record_file)) begin
      fail("no +record=FILE given");
    end
    record = $fopen(record_file, "w");
    if (record == 0) begin
      fail($sformatf("cannot write %s", record_file));
    end
    $fdisplay(record, "# pattern flop chain position loaded D SCD SCE edge expected captured");
    if (LISTED_CHAINS != CHAINS) begin
      fail($sformatf("the chains file describes %0d chains, the netlist has %0d", LISTED_CHAINS, CHAINS));
    end
    describe();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_inverted[chain]) begin
        fail($sformatf("chain %0d is inverted, and the bench takes chains without inversion", chain));
      end
    end
    $display("CAPTURE %0d flops on %0d chains, longest %0d, %0d SRAMs, seed %0d", FLOPS, CHAINS, LONGEST,
             MEMORIES, seed);

    drive_inputs();
    new_load(1'b0);
    shift_chains(-1);
    fill_memories();

    for (int pattern = 0; pattern < SCAN_DOMAINS; pattern++) begin
      drive_inputs();
      new_load(1'b1);
      shift_chains(pattern - 1);
      check_load();
      if (not_loaded) begin
        fail($sformatf("%0d flops did not load their bit in pattern %0d", not_loaded, pattern));
      end
      capture(pattern, pattern);
    end
    new_load(1'b0);
    shift_chains(SCAN_DOMAINS - 1);
    $fclose(record);

    for (int pattern = 0; pattern < SCAN_DOMAINS; pattern++) begin
      $display("CAPTURE pattern %0d, %s: %0d flops compared, %0d took the edge, %0d held, %0d X, %0d state mismatches, %0d unload mismatches",
               pattern, domain_name[pattern], FLOPS, took_edge[pattern], held[pattern], unknown[pattern],
               state_errors[pattern], unload_errors[pattern]);
    end
    for (int pattern = 0; pattern < SCAN_DOMAINS; pattern++) begin
      if (took_edge[pattern] == 0) begin
        fail($sformatf("no flop took the %s capture edge", domain_name[pattern]));
      end
      if (unknown[pattern] || state_errors[pattern] || unload_errors[pattern]) begin
        fail($sformatf("pattern %0d on %s: %0d X, %0d state and %0d unload mismatches", pattern,
                       domain_name[pattern], unknown[pattern], state_errors[pattern], unload_errors[pattern]));
      end
    end
    $display("CAPTURE PASS: %0d patterns, %0d flops each", SCAN_DOMAINS, FLOPS);
    $finish;
  end
