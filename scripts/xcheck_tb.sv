`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_HALF = 4.35ns;
  localparam int RUN_CYCLES = 900;      // clk cycles after the core reset ends
  localparam int TIMEOUT = 400;         // axi_aclk cycles for one access

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] EVENTS = 16'h000C;
  localparam logic [15:0] LUT = 16'h8000;
  localparam logic [1:0] OKAY = 2'b00;

  // CLOCKS
  // axi_aclk rises with every second rising edge of clk. Both change in one assignment, so that
  // neither domain sees the other's flops already updated at a shared edge.
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;

  initial
    forever begin
      #CLK_HALF {clk, axi_aclk} = {1'b1, ~axi_aclk};
      #CLK_HALF clk = 1'b0;
    end

  // DESIGN
  // The data inputs stay unknown whenever their valid is low.
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic [31:0]  tc_data[4] = '{default: 'x};
  logic [3:0]   tc_valid = '0;
  logic [3:0]   tc_ready;
  logic [127:0] ts_sum;
  logic [5:0]   ts_tag;
  logic         ts_valid;
  logic         ts_first;
  logic         ts_last;
  logic         ts_error;
  logic [15:0]  axi_awaddr = 'x;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [15:0]  axi_araddr = 'x;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [7:0]   scan_out;

  splitter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .tc0_data    (tc_data[0]),
    .tc1_data    (tc_data[1]),
    .tc2_data    (tc_data[2]),
    .tc3_data    (tc_data[3]),
    .tc0_valid   (tc_valid[0]),
    .tc1_valid   (tc_valid[1]),
    .tc2_valid   (tc_valid[2]),
    .tc3_valid   (tc_valid[3]),
    .tc0_ready   (tc_ready[0]),
    .tc1_ready   (tc_ready[1]),
    .tc2_ready   (tc_ready[2]),
    .tc3_ready   (tc_ready[3]),
    .ts_sum      (ts_sum),
    .ts_tag      (ts_tag),
    .ts_valid    (ts_valid),
    .ts_first    (ts_first),
    .ts_last     (ts_last),
    .ts_error    (ts_error),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Each domain's outputs are checked from the release of its reset, at every falling edge of
  // clk, which lies between the edges of both clocks.
  logic core_checked = 1'b0;
  logic axi_checked = 1'b0;
  int unknowns = 0;
  string reported[$];

  task automatic expect_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!(name inside {reported})) begin
        reported.push_back(name);
        $display("FAIL %s is unknown at %0t", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      foreach (tc_ready[lane])
        expect_known($sformatf("tc%0d_ready", lane), tc_ready[lane]);
      expect_known("ts_valid", ts_valid);
      expect_known("ts_first", ts_first);
      expect_known("ts_last", ts_last);
      expect_known("ts_error", ts_error);
    end
    if (axi_checked) begin
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      if (axi_bvalid === 1'b1)
        expect_known("axi_bresp", axi_bresp);
      if (axi_rvalid === 1'b1)
        expect_known("axi_rresp", axi_rresp);
    end
  end

  int beats = 0;
  int events = 0;

  always @(posedge clk) begin
    if (ts_valid === 1'b1) begin
      beats++;
      if (ts_last === 1'b1)
        events++;
    end
  end

  // AXI ACCESSES
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge axi_aclk);
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    do begin
      @(posedge axi_aclk);
      if (axi_awready === 1'b1)
        axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1)
        axi_wvalid <= 1'b0;
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < TIMEOUT);
    if (waited == TIMEOUT)
      $fatal(1, "xcheck: no write response from %h", address);
    response = axi_bresp;
    axi_awaddr <= 'x;
    axi_wdata <= 'x;
    axi_wstrb <= 'x;
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge axi_aclk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    do begin
      @(posedge axi_aclk);
      if (axi_arready === 1'b1)
        axi_arvalid <= 1'b0;
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < TIMEOUT);
    if (waited == TIMEOUT)
      $fatal(1, "xcheck: no read response from %h", address);
    data = axi_rdata;
    response = axi_rresp;
    axi_araddr <= 'x;
    axi_rready <= 1'b0;
  endtask

  // LANE WORDS
  // All four lanes send one word together, each held until it is taken.
  task automatic send_words(input logic [31:0] word);
    logic [3:0] pending = 4'hF;
    int waited = 0;
    @(posedge clk);
    foreach (tc_data[lane])
      tc_data[lane] <= word;
    tc_valid <= 4'hF;
    while (pending != 4'd0 && waited < TIMEOUT) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        if (pending[lane] && tc_ready[lane] === 1'b1) begin
          pending[lane] = 1'b0;
          tc_valid[lane] <= 1'b0;
          tc_data[lane] <= 'x;
        end
      end
      waited++;
    end
    if (pending != 4'd0)
      $fatal(1, "xcheck: lanes %b never took a word", pending);
  endtask

  function automatic logic [31:0] cell_word(input logic [8:0] address, input logic [15:0] energy, input logic [5:0] tag);
    return {1'b1, tag, energy, address};
  endfunction

  // RUN
  logic [31:0] data;
  logic [1:0] response;
  int tries;

  initial begin
    // RESETS AT THEIR MINIMUM LENGTH
    // The design's assertions are held off until both internal resets have been asserted, because
    // the synchronizers start unknown and the logic runs on unknown state for the first edges.
    $timeformat(-9, 2, " ns", 0);
    $assertoff(0, dut);
    fork
      begin
        repeat (4)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $asserton(0, dut);
      end
      begin
        repeat (4)
          @(posedge axi_aclk);
        @(negedge axi_aclk);
        axi_aresetn = 1'b1;
        axi_checked = 1'b1;
      end
    join

    // ENABLE AFTER THE BANK CLEAR
    axi_read(ID, data, response);
    tries = 0;
    do begin
      axi_write(CTRL, 32'd1, response);
      tries++;
    end while (response !== OKAY && tries < 100);
    if (response !== OKAY)
      $fatal(1, "xcheck: CTRL never accepted a write");

    // ONE LUT ENTRY A LANE
    // Entry 0 of lane N sends the whole energy to bank N, row 0.
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(LUT + 16'(lane * 'h1000), {16'hF000, 4'(lane), 12'h000}, response);
      axi_write(LUT + 16'(lane * 'h1000 + 4), 32'hF000_F000, response);
    end

    // EVENTS
    // A lane drops its first event after a core reset.
    send_words(cell_word(9'd0, 16'd100, 6'd1));
    send_words(cell_word(9'd0, 16'd1000, 6'd2));
    send_words(cell_word(9'd0, 16'd2000, 6'd3));

    axi_read(STATUS, data, response);
    axi_read(EVENTS, data, response);
  end

  initial begin
    @(posedge core_checked);
    repeat (RUN_CYCLES)
      @(posedge clk);

    if (events == 0)
      $display("FAIL no event left the block");
    else
      $display("PASS %0d events left the block in %0d beats", events, beats);

    if (unknowns != 0)
      $display("FAIL %0d samples of unknown control outputs in %0d cycles after reset", unknowns, RUN_CYCLES);
    else
      $display("PASS no unknown control output in %0d cycles after reset", RUN_CYCLES);

    if (unknowns != 0 || events == 0)
      $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

endmodule
