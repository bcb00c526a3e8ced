`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time HALF_PERIOD = 20ns;   // 25 MHz shift on both clocks

  // CLOCKS
  // Both clocks run in phase from one base, and either can be stopped at a falling edge.
  logic base = 1'b0;
  logic run_core = 1'b1;
  logic run_axi = 1'b1;
  logic clk;
  logic axi_aclk;

  always #HALF_PERIOD base = ~base;

  assign clk = base & run_core;
  assign axi_aclk = base & run_axi;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  splitter dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (1'b1),
    .tc0_data    (32'd0),
    .tc1_data    (32'd0),
    .tc2_data    (32'd0),
    .tc3_data    (32'd0),
    .tc0_valid   (1'b0),
    .tc1_valid   (1'b0),
    .tc2_valid   (1'b0),
    .tc3_valid   (1'b0),
    .tc0_ready   (),
    .tc1_ready   (),
    .tc2_ready   (),
    .tc3_ready   (),
    .ts_sum      (),
    .ts_tag      (),
    .ts_valid    (),
    .ts_first    (),
    .ts_last     (),
    .ts_error    (),
    .axi_awaddr  (16'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  (16'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // scan_out is read and scan_in changed at each falling edge, so a bit driven at falling edge k
  // leaves a chain of n flops at falling edge k + n.
  logic [CHAINS-1:0] seen[$];

  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge base);
    seen.push_back(scan_out);
    scan_in = value;
  endtask

  int lengths[CHAINS];
  int longest;

  // One pass flushes the chains with zeros, measures each length with a walking one and then
  // compares a random word per chain, longer than any chain, at that length.
  task automatic run_pass(input int bound, input int word_bits, output logic [CHAINS-1:0] passed, output int found[CHAINS]);
    logic [CHAINS-1:0] word[];

    passed = '1;
    foreach (found[chain])
      found[chain] = 0;

    repeat (bound + 1)
      shift('0);
    seen.delete();

    shift('1);
    repeat (bound + 1)
      shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int ones = 0;
      if (seen[0][chain] !== 1'b0)
        passed[chain] = 1'b0;
      for (int cycle = 1; cycle < seen.size(); cycle++) begin
        if (seen[cycle][chain] !== 1'b0) begin
          ones++;
          if (found[chain] == 0)
            found[chain] = cycle;
        end
      end
      if (ones != 1)
        passed[chain] = 1'b0;
    end
    seen.delete();

    word = new[word_bits];
    foreach (word[bit_index])
      word[bit_index] = CHAINS'($urandom);
    foreach (word[bit_index])
      shift(word[bit_index]);
    repeat (bound + 1)
      shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (found[chain] == 0)
        continue;
      foreach (word[bit_index]) begin
        if (seen[bit_index + found[chain]][chain] !== word[bit_index][chain]) begin
          passed[chain] = 1'b0;
          break;
        end
      end
    end
    seen.delete();
  endtask

  // RUN
  int flops;
  int failures = 0;
  int total = 0;
  logic [CHAINS-1:0] passed;
  logic [CHAINS-1:0] on_core;
  logic [CHAINS-1:0] on_axi;
  int core_lengths[CHAINS];
  int axi_lengths[CHAINS];

  initial begin
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "scan shift: no +flops=N given");

    // BOTH CLOCKS
    run_pass(flops, flops + 64, passed, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      total += lengths[chain];
    end

    // ONE CLOCK AT A TIME
    // A chain that crosses between the clocks shifts here only with both running, which the
    // tester's clock skew would break.
    run_axi = 1'b0;
    run_pass(longest, longest + 64, on_core, core_lengths);
    run_axi = 1'b1;
    @(negedge base);
    run_core = 1'b0;
    run_pass(longest, longest + 64, on_axi, axi_lengths);
    run_core = 1'b1;

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      string domain;
      domain = on_core[chain] && !on_axi[chain] ? "clk" : on_axi[chain] && !on_core[chain] ? "axi_aclk" : "no single clock";
      if (!passed[chain]) begin
        if (lengths[chain] == 0)
          $display("FAIL chain %0d: nothing from scan_in[%0d] reaches scan_out[%0d] in %0d cycles", chain, chain, chain, flops + 1);
        else
          $display("FAIL chain %0d: does not shift a clean copy of its input (first one after %0d cycles)", chain, lengths[chain]);
        failures++;
      end else if (on_core[chain] == on_axi[chain]) begin
        $display("FAIL chain %0d: %0d flops, shifts on no single clock", chain, lengths[chain]);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops on %s", chain, lengths[chain], domain);
      end
    end

    if (total != flops) begin
      $display("FAIL chains hold %0d flops of the %0d scan flops in the netlist", total, flops);
      failures++;
    end else begin
      $display("PASS chains hold all %0d scan flops", flops);
    end

    if (failures != 0)
      $fatal(1, "scan shift: %0d failures", failures);
    $display("scan shift: PASS");
    $finish;
  end

endmodule
