// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CYCLES = 1300;
  parameter int SEED = 32'h5ca9_c4a1;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int HCLK_CHAIN = 16;
  localparam real CORE_HALF = 5.0;
  localparam real HCLK_HALF = 5.0;
  localparam real HCLK_OFFSET = 3.3;
  localparam int MIN_SAMPLES = 64;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic driven [CYCLES][CHAINS];
  logic observed [CYCLES][CHAINS];
  int length [CHAINS];

  // Hold the design in shift mode with every functional input low
  redgum_iotlb dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(1'b1),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ahb_hready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_haddr('0),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hsize('0),
    .ahb_htrans('0),
    .ahb_hwdata('0),
    .dma0_req_valid(1'b0),
    .dma0_req_write(1'b0),
    .dma0_req_pasid('0),
    .dma0_req_slot('0),
    .dma0_req_va('0),
    .dma0_ret_valid(1'b0),
    .dma0_ret_slot('0),
    .dma1_req_valid(1'b0),
    .dma1_req_write(1'b0),
    .dma1_req_pasid('0),
    .dma1_req_slot('0),
    .dma1_req_va('0),
    .dma1_ret_valid(1'b0),
    .dma1_ret_slot('0),
    .dma2_req_valid(1'b0),
    .dma2_req_write(1'b0),
    .dma2_req_pasid('0),
    .dma2_req_slot('0),
    .dma2_req_va('0),
    .dma2_ret_valid(1'b0),
    .dma2_ret_slot('0),
    .dma3_req_valid(1'b0),
    .dma3_req_write(1'b0),
    .dma3_req_pasid('0),
    .dma3_req_slot('0),
    .dma3_req_va('0),
    .dma3_ret_valid(1'b0),
    .dma3_ret_slot('0),
    .host_fill_valid(1'b0),
    .host_fill_data('0),
    .host_inv_valid(1'b0),
    .host_inv_range(1'b0),
    .host_inv_id('0),
    .host_inv_pages('0),
    .host_inv_pasid('0),
    .host_inv_vpn('0),
    .host_miss_ready(1'b0)
  );

  // Step a xorshift generator
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Fill the patterns
  // Every chain gets its own bits, so a swapped pair is told apart.
  task automatic fill_patterns();
    logic [31:0] state;
    state = SEED;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_random(state);
        driven[cycle][chain] = state[16];
      end
    end
  endtask

  // Read the chain lengths
  task automatic read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no length given", chain);
        $fatal(1);
      end
      length[chain] = value;
    end
  endtask

  // Shift clk_core
  // Each scan_out is read on the falling edge, before the next bit goes in.
  task automatic shift_core();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        observed[cycle][chain] = scan_out[chain];
        scan_in[chain] = driven[cycle][chain];
      end
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF) clk_core = 1'b0;
      if (cycle % 256 == 255)
        $display("shift: cycle %0d of %0d", cycle + 1, CYCLES);
    end
  endtask

  // Shift hclk
  task automatic shift_hclk();
    #(HCLK_OFFSET);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle][HCLK_CHAIN] = scan_out[HCLK_CHAIN];
      scan_in[HCLK_CHAIN] = driven[cycle][HCLK_CHAIN];
      #(HCLK_HALF) hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
    end
  endtask

  // Test whether a scan_out follows one scan_in after a given lag
  function automatic bit follows(int chain, int source, int lag, logic invert);
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (driven[cycle - lag][source] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Find which scan_in a broken chain follows, and after how many cycles
  function automatic string diagnose(int chain);
    for (int lag = 1; lag <= CYCLES - MIN_SAMPLES; lag++) begin
      for (int source = 0; source < CHAINS; source++) begin
        if (follows(chain, source, lag, lag[0]))
          return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles", chain, source, lag);
        if (follows(chain, source, lag, !lag[0]))
          return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles with the wrong inversion", chain, source, lag);
      end
    end
    for (int cycle = length[chain] + 1; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== observed[length[chain]][chain])
        return $sformatf("scan_out[%0d] follows no scan_in at any length", chain);
    end
    return $sformatf("scan_out[%0d] is stuck at %b", chain, observed[length[chain]][chain]);
  endfunction

  // Run and check
  initial begin
    int failed;

    failed = 0;
    read_lengths();
    fill_patterns();
    $display("shift: %0d cycles at 100 MHz on clk_core and hclk", CYCLES);
    fork
      shift_core();
      shift_hclk();
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      logic invert;
      int unknown;
      int wrong;
      logic value;

      chain_length = length[chain];
      invert = chain_length[0];
      unknown = 0;
      wrong = 0;

      if (chain_length < 1 || chain_length > CYCLES - MIN_SAMPLES) begin
        $display("FAIL chain %0d: length %0d does not fit in %0d cycles", chain, chain_length, CYCLES);
        failed++;
        continue;
      end

      // Copy each bit before testing it, because Icarus 13 reports every
      // indexed element of the two-dimensional array as unknown.
      for (int cycle = chain_length; cycle < CYCLES; cycle++) begin
        value = observed[cycle][chain];
        if ($isunknown(value))
          unknown++;
        else if (value != (driven[cycle - chain_length][chain] ^ invert))
          wrong++;
      end

      if (unknown > 0) begin
        $display("FAIL chain %0d: scan_out[%0d] unknown in %0d of %0d cycles after the flush",
                 chain, chain, unknown, CYCLES - chain_length);
        failed++;
      end else if (wrong > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong for a length of %0d, %s",
                 chain, wrong, CYCLES - chain_length, chain_length, diagnose(chain));
        failed++;
      end else if (invert) begin
        $display("chain %0d: %0d flops, %0d bits checked, inverted", chain, chain_length,
                 CYCLES - chain_length);
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked, not inverted", chain, chain_length,
                 CYCLES - chain_length);
      end
    end

    if (failed > 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end
endmodule
