`timescale 1ns/1ps

import splitter_model::*;

// Fraction tables of the bench's sector map, and the showers drawn from them.
class Sector;
  localparam int GRID = 14;           // map width, so that a 2x2 patch spans four banks for 8 to 12 banks
  int banks = 8;
  logic [63:0] table_image[LANES][ENTRIES];
  bit loaded[LANES][ENTRIES];
  int base_of[LANES][ENTRIES];
  logic [8:0] pool[LANES][$];

  function new();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < ENTRIES; i++) begin
        table_image[lane][i] = 0;
        loaded[lane][i] = 0;
        base_of[lane][i] = 0;
      end
  endfunction

  function logic [15:0] split_to(int tower, logic [6:0] fraction);
    return {4'(tower % banks), 5'(tower / banks), fraction};
  endfunction

  function logic [15:0] split_off();
    return {4'($urandom_range(15, banks)), 12'($urandom)};
  endfunction

  function int random_base();
    int base;
    do
      base = $urandom_range(0, TOWERS - GRID - 2);
    while (base % GRID == GRID - 1);
    return base;
  endfunction

  function void fractions(int count, ref logic [6:0] weight[4]);
    int cuts[$];
    int previous;
    for (int k = 0; k < 4; k++)
      weight[k] = 0;
    if (count <= 1)
      return;
    while (cuts.size() < count - 1) begin
      int cut;
      bit fresh;
      cut = $urandom_range(1, 127);
      fresh = 1;
      foreach (cuts[i])
        if (cuts[i] == cut)
          fresh = 0;
      if (fresh)
        cuts.push_back(cut);
    end
    cuts.sort();
    previous = 0;
    foreach (cuts[i]) begin
      weight[i] = 7'(cuts[i] - previous);
      previous = cuts[i];
    end
    weight[count - 1] = 7'(128 - previous);
  endfunction

  // Some of the four towers of a 2x2 patch, in random split positions.
  function logic [63:0] footprint(int base, int count);
    int towers[$];
    int slots[$];
    logic [6:0] weight[4];
    logic [63:0] word;
    towers = '{base, base + 1, base + GRID, base + GRID + 1};
    slots = '{0, 1, 2, 3};
    towers.shuffle();
    slots.shuffle();
    fractions(count, weight);
    for (int k = 0; k < 4; k++)
      word[16 * k +: 16] = split_off();
    for (int i = 0; i < count; i++)
      word[16 * slots[i] +: 16] = split_to(towers[i], weight[i]);
    return word;
  endfunction

  function int random_count();
    int draw;
    draw = $urandom_range(0, 99);
    return draw < 30 ? 1 : draw < 70 ? 2 : draw < 85 ? 3 : 4;
  endfunction

  // One full-weight split to one tower.
  function logic [63:0] single(int tower);
    logic [63:0] word;
    int slot;
    for (int k = 0; k < 4; k++)
      word[16 * k +: 16] = split_off();
    slot = $urandom_range(0, 3);
    word[16 * slot +: 16] = split_to(tower, 7'd0);
    return word;
  endfunction

  // Four splits to the given banks, one per position, on random rows.
  function logic [63:0] spread_over(int bank[4]);
    logic [6:0] weight[4];
    logic [63:0] word;
    fractions(4, weight);
    for (int k = 0; k < 4; k++) begin
      int rows;
      rows = (TOWERS - 1 - bank[k]) / banks + 1;
      word[16 * k +: 16] = split_to($urandom_range(0, rows - 1) * banks + bank[k], weight[k]);
    end
    return word;
  endfunction

  function int bank_rows(int bank);
    return (TOWERS - 1 - bank) / banks + 1;
  endfunction

  function logic [15:0] shower_energy(int base, int centre, int peak);
    int distance;
    int value;
    distance = (base / GRID > centre / GRID ? base / GRID - centre / GRID : centre / GRID - base / GRID)
             + (base % GRID > centre % GRID ? base % GRID - centre % GRID : centre % GRID - base % GRID);
    value = (distance > 16 ? 0 : peak >> distance) + $urandom_range(0, 63);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  function void count_banks(logic [63:0] word, ref int load[16]);
    bit [15:0] named;
    named = 0;
    for (int k = 0; k < 4; k++) begin
      int bank;
      bank = int'(word[16 * k + 12 +: 4]);
      if (bank < banks && !named[bank]) begin
        named[bank] = 1;
        load[bank]++;
      end
    end
  endfunction

  // A shower of per_lane cells on every lane from the lane pools, with no bank
  // taking more than bank_limit updates.
  function bit shower(logic [5:0] tag, int per_lane, int bank_limit, ref logic [31:0] words[LANES][$]);
    logic [8:0] chosen[LANES][$];
    logic [15:0] energies[LANES][$];
    int centre;
    int peak;
    bit fits;
    int attempts;
    attempts = 0;
    do begin
      int load[16];
      foreach (load[b])
        load[b] = 0;
      centre = $urandom_range(0, TOWERS - 1);
      peak = $urandom_range(8000, 80000);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] shuffled[$];
        shuffled = pool[lane];
        shuffled.shuffle();
        chosen[lane].delete();
        energies[lane].delete();
        for (int i = 0; i < per_lane; i++) begin
          chosen[lane].push_back(shuffled[i]);
          energies[lane].push_back(shower_energy(base_of[lane][shuffled[i]], centre, peak));
          count_banks(table_image[lane][shuffled[i]], load);
        end
      end
      fits = 1;
      for (int b = 0; b < banks; b++)
        if (load[b] > bank_limit)
          fits = 0;
      attempts++;
    end while (!fits && attempts < 200);
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane].delete();
      foreach (chosen[lane][i])
        words[lane].push_back(cell_word(chosen[lane][i], energies[lane][i], tag, i == per_lane - 1));
    end
    return fits;
  endfunction

endclass

module splitter_tb;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] EVENTS_ADDRESS = 16'h000C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam real AXI_LAG = 0.4;        // divider delay of axi_aclk behind clk
  localparam int AXI_PATIENCE = 3000;
  localparam int WORKLOAD_EVENTS = 40;
  localparam int STEADY_FROM = 8;

  // CLOCKS AND RESETS

  real period_ns = 8.7;
  real axi_lag = AXI_LAG;
  logic clk = 0;
  logic axi_aclk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;

  // With axi_lag at 0 both clocks rise in one step, so each side samples the other's flops as they
  // were before the edge, as the timed layout does. With a lag the AXI side already sees what the
  // core flops took on that clk edge, which hold repair rules out in silicon.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = ~clk;
      if (clk && axi_lag == 0.0)
        axi_aclk = ~axi_aclk;
    end
  end

  always @(posedge clk)
    if (axi_lag > 0.0)
      axi_aclk <= #(axi_lag) ~axi_aclk;

  // DESIGN

  logic [31:0] tc_data[LANES] = '{default: 0};
  logic [3:0] tc_valid = 0;
  wire [3:0] tc_ready;

  wire [127:0] ts_sum;
  wire [5:0] ts_tag;
  wire ts_valid;
  wire ts_first;
  wire ts_last;
  wire ts_error;

  logic [15:0] axi_awaddr = 0;
  logic axi_awvalid = 0;
  wire axi_awready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  logic axi_wvalid = 0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 0;
  logic [15:0] axi_araddr = 0;
  logic axi_arvalid = 0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 0;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  splitter dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .tc0_data(tc_data[0]),
    .tc1_data(tc_data[1]),
    .tc2_data(tc_data[2]),
    .tc3_data(tc_data[3]),
    .tc0_valid(tc_valid[0]),
    .tc1_valid(tc_valid[1]),
    .tc2_valid(tc_valid[2]),
    .tc3_valid(tc_valid[3]),
    .tc0_ready(tc_ready[0]),
    .tc1_ready(tc_ready[1]),
    .tc2_ready(tc_ready[2]),
    .tc3_ready(tc_ready[3]),
    .ts_sum(ts_sum),
    .ts_tag(ts_tag),
    .ts_valid(ts_valid),
    .ts_first(ts_first),
    .ts_last(ts_last),
    .ts_error(ts_error),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE

  Model model = new;
  string test = "workload";
  int banks = 8;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  // lane feeds
  typedef struct {
    int gap;
    logic [31:0] word;
  } item_t;
  item_t feed[LANES][$];
  int gap_left[LANES] = '{default: 0};
  logic [3:0] moved = 0;
  int unsigned taken[LANES] = '{default: 0};
  longint last_taken = 0;
  int quiet_edges = 0;
  logic [LANES-1:0] timed_lanes = 0;
  longint transfer_cycles[LANES][$];

  // lane ready expectations
  bit enabled = 0;
  bit lanes_shut = 1;
  longint shut_from = 0;
  int core_reset_edges = 0;
  bit watching = 0;

  // output events
  int beat = 0;
  logic [15:0] seen[TOWERS];
  logic [5:0] event_tag = 0;
  bit event_error = 0;
  longint event_first = 0;
  int unsigned events_seen = 0;
  int unsigned events_total = 0;
  bit previous_tag_valid = 0;
  logic [5:0] previous_tag = 0;
  longint last_beats[$];
  bit measure_latency = 0;
  longint latencies[$];

  // events as sent, for the directed tag cases
  typedef struct {
    logic [5:0] tag;
    bit error;
    logic [LANES-1:0] lanes;
  } sent_t;
  sent_t sent[$];

  // AXI
  int axi_reset_edges = 0;
  bit axi_watching = 0;
  bit write_address_done = 0;
  bit write_data_done = 0;
  bit read_address_done = 0;
  logic [1:0] held_bresp = 0;
  logic [1:0] held_rresp = 0;
  logic [31:0] held_rdata = 0;
  bit held_bvalid = 0;
  bit held_rvalid = 0;
  longint write_issued = 0;
  longint write_done = 0;
  bit axi_jitter = 0;
  logic [31:0] staged_low = 0;

  // tables
  Sector sector = new;
  logic [5:0] next_tag = 0;

  initial
    foreach (seen[t])
      seen[t] = 0;

  // VERDICTS

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d, test %s)", message, cycle, test);
    $finish;
  endfunction

  task automatic pass();
    $display("%0d events checked in %0d cycles", events_total, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail("watchdog expired");
  end

  // CLK EDGE

  always @(posedge clk) begin
    cycle++;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 3)
      watching = 1;

    // lane transfers
    for (int lane = 0; lane < LANES; lane++)
      if (tc_valid[lane] && tc_ready[lane]) begin
        model.push(lane, tc_data[lane], cycle);
        moved[lane] = 1;
        taken[lane]++;
        last_taken = cycle;
        if (timed_lanes[lane])
          transfer_cycles[lane].push_back(cycle);
      end

    if (watching) begin
      if (core_reset_edges >= 3 && tc_ready != 0)
        fail($sformatf("tc_ready %b while the core is in reset", tc_ready));
      if (lanes_shut && cycle >= shut_from && tc_ready != 0)
        fail($sformatf("tc_ready %b while the lanes are closed", tc_ready));
      watch_output();
    end

    quiet_edges = (ts_valid || moved != 0) ? 0 : quiet_edges + 1;
  end

  // LANE DRIVERS

  always @(posedge clk) begin
    #1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (moved[lane])
        tc_valid[lane] = 0;
      if (!tc_valid[lane]) begin
        if (gap_left[lane] > 0)
          gap_left[lane]--;
        else if (feed[lane].size() > 0) begin
          item_t item;
          item = feed[lane].pop_front();
          if (item.gap > 0)
            gap_left[lane] = item.gap - 1;
          else begin
            tc_valid[lane] = 1;
            tc_data[lane] = item.word;
          end
        end
      end
      if (!tc_valid[lane])
        tc_data[lane] = $urandom;
    end
    moved = 0;
  end

  function automatic void send(int lane, logic [31:0] word);
    feed[lane].push_back('{0, word});
  endfunction

  function automatic void pause(int lane, int edges);
    if (edges > 0)
      feed[lane].push_back('{edges, 32'd0});
  endfunction

  function automatic bit feeds_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (feed[lane].size() > 0 || gap_left[lane] > 0)
        return 0;
    return 1;
  endfunction

  // Waits until the feeds are sent and neither port has moved for a while.
  task automatic wait_quiet(int edges);
    do
      @(posedge clk);
    while (!(feeds_empty() && tc_valid == 0 && quiet_edges >= edges));
  endtask

  // OUTPUT MONITOR

  function automatic void watch_output();
    if (!ts_valid) begin
      if (ts_sum != 0 || ts_tag != 0 || ts_first || ts_last || ts_error)
        fail($sformatf("ts outputs not zero between beats: tag %0d first %b last %b error %b sum %h",
                       ts_tag, ts_first, ts_last, ts_error, ts_sum));
      if (beat != 0) begin
        if (rst_n)
          fail($sformatf("ts_valid fell after %0d beats", beat));
        beat = 0;
      end
      return;
    end

    if (ts_first != (beat == 0))
      fail($sformatf("ts_first %b on beat %0d", ts_first, beat));
    if (ts_last != (beat == BEATS - 1))
      fail($sformatf("ts_last %b on beat %0d", ts_last, beat));
    if (beat == 0) begin
      event_tag = ts_tag;
      event_error = ts_error;
      event_first = cycle;
    end else if (ts_tag != event_tag || ts_error != event_error)
      fail($sformatf("tag or error changed within an event on beat %0d", beat));
    for (int k = 0; k < 8; k++)
      seen[8 * beat + k] = ts_sum[16 * k +: 16];
    beat++;
    if (beat == BEATS) begin
      beat = 0;
      close_event();
    end
  endfunction

  function automatic void close_event();
    Event expected;
    string why;
    if (!model.next_event(expected))
      fail($sformatf("event with tag %0d was not expected", event_tag));
    // Before the lanes first agree the oldest head may be older than LAST, so tags only have to
    // rise while ALIGNED is set.
    if (expected.aligned && previous_tag_valid && !newer(event_tag, previous_tag))
      fail($sformatf("event tag %0d follows %0d", event_tag, previous_tag));
    if (event_tag != expected.tag)
      fail($sformatf("event tag %0d, expected %0d", event_tag, expected.tag));
    if (event_error != expected.error)
      fail($sformatf("event %0d ts_error %b, expected %b", event_tag, event_error, expected.error));
    if (!model.agrees(expected, seen, event_first, why))
      fail($sformatf("event %0d sums: %s", event_tag, why));
    previous_tag_valid = 1;
    previous_tag = event_tag;
    sent.push_back('{event_tag, event_error, expected.lanes()});
    events_seen++;
    events_total++;
    last_beats.push_back(cycle);
    if (measure_latency)
      latencies.push_back(cycle - last_taken);
  endfunction

  // AXI MONITOR

  always @(posedge axi_aclk) begin
    axi_reset_edges = axi_aresetn ? 0 : axi_reset_edges + 1;
    if (axi_reset_edges >= 3)
      axi_watching = 1;
    if (!axi_aresetn) begin
      write_address_done = 0;
      write_data_done = 0;
      read_address_done = 0;
      held_bvalid = 0;
      held_rvalid = 0;
      if (axi_reset_edges >= 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI handshake outputs %b%b%b%b%b while in reset",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end else if (axi_watching) begin
      if (axi_bvalid && !(write_address_done && write_data_done))
        fail("axi_bvalid without a complete write request");
      if (axi_rvalid && !read_address_done)
        fail("axi_rvalid without a read request");
      if (held_bvalid && (!axi_bvalid || axi_bresp != held_bresp))
        fail("write response changed earlier it was taken");
      if (held_rvalid && (!axi_rvalid || axi_rresp != held_rresp || axi_rdata != held_rdata))
        fail("read response changed earlier it was taken");
      if (axi_bvalid && axi_bresp != OKAY && axi_bresp != SLVERR)
        fail($sformatf("axi_bresp %b", axi_bresp));
      if (axi_rvalid && axi_rresp != OKAY && axi_rresp != SLVERR)
        fail($sformatf("axi_rresp %b", axi_rresp));
      if (axi_awvalid && axi_awready)
        write_address_done = 1;
      if (axi_wvalid && axi_wready)
        write_data_done = 1;
      if (axi_arvalid && axi_arready)
        read_address_done = 1;
      held_bvalid = axi_bvalid && !axi_bready;
      held_bresp = axi_bresp;
      held_rvalid = axi_rvalid && !axi_rready;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
      if (axi_bvalid && axi_bready) begin
        write_address_done = 0;
        write_data_done = 0;
      end
      if (axi_rvalid && axi_rready)
        read_address_done = 0;
    end
  end

  // AXI MASTER

  function automatic int jitter();
    return axi_jitter ? $urandom_range(0, 2) : 0;
  endfunction

  // Each channel has one process that runs the handshake, so that the
  // handshake code is built once and not at every call.
  bit write_asked = 0;
  logic [15:0] write_address = 0;
  logic [31:0] write_data = 0;
  logic [3:0] write_strobe = 0;
  logic [1:0] write_response = 0;
  bit write_aborted = 0;
  bit read_asked = 0;
  logic [15:0] read_address = 0;
  logic [31:0] read_data = 0;
  logic [1:0] read_response = 0;
  bit read_aborted = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_asked = 1;
    wait (!write_asked);
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    read_address = address;
    read_asked = 1;
    wait (!read_asked);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  initial forever begin
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    int response_wait;
    int waited;
    wait (write_asked);
    write_response = 2'b11;
    write_aborted = 0;
    address_done = 0;
    data_done = 0;
    address_wait = jitter();
    data_wait = jitter();
    response_wait = jitter();
    waited = 0;
    @(posedge axi_aclk);
    #1;
    if (!axi_aresetn)
      write_aborted = 1;
    else begin
      write_issued = cycle;
      forever begin
        if (!address_done && address_wait == 0) begin
          axi_awaddr = write_address;
          axi_awvalid = 1;
        end
        if (!data_done && data_wait == 0) begin
          axi_wdata = write_data;
          axi_wstrb = write_strobe;
          axi_wvalid = 1;
        end
        axi_bready = (response_wait == 0);
        @(posedge axi_aclk);
        if (!axi_aresetn) begin
          write_aborted = 1;
          break;
        end
        if (axi_awvalid && axi_awready)
          address_done = 1;
        if (axi_wvalid && axi_wready)
          data_done = 1;
        if (axi_bvalid && axi_bready) begin
          write_response = axi_bresp;
          break;
        end
        if (++waited > AXI_PATIENCE)
          fail($sformatf("no response to the write of %h", write_address));
        #1;
        if (address_done) begin
          axi_awvalid = 0;
          axi_awaddr = $urandom;
        end
        if (data_done) begin
          axi_wvalid = 0;
          axi_wdata = $urandom;
        end
        if (address_wait > 0)
          address_wait--;
        if (data_wait > 0)
          data_wait--;
        if (address_done && data_done && response_wait > 0)
          response_wait--;
      end
      write_done = cycle;
      #1;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      axi_awaddr = $urandom;
      axi_wdata = $urandom;
      axi_wstrb = $urandom;
    end
    write_asked = 0;
  end

  initial forever begin
    bit address_done;
    int response_wait;
    int waited;
    wait (read_asked);
    read_data = 0;
    read_response = 2'b11;
    read_aborted = 0;
    address_done = 0;
    response_wait = jitter();
    waited = 0;
    @(posedge axi_aclk);
    #1;
    if (!axi_aresetn)
      read_aborted = 1;
    else begin
      axi_araddr = read_address;
      axi_arvalid = 1;
      forever begin
        axi_rready = (response_wait == 0);
        @(posedge axi_aclk);
        if (!axi_aresetn) begin
          read_aborted = 1;
          break;
        end
        if (axi_arvalid && axi_arready)
          address_done = 1;
        if (axi_rvalid && axi_rready) begin
          read_data = axi_rdata;
          read_response = axi_rresp;
          break;
        end
        if (++waited > AXI_PATIENCE)
          fail($sformatf("no response to the read of %h", read_address));
        #1;
        if (address_done) begin
          axi_arvalid = 0;
          axi_araddr = $urandom;
        end
        if (address_done && response_wait > 0)
          response_wait--;
      end
      #1;
      axi_arvalid = 0;
      axi_rready = 0;
      axi_araddr = $urandom;
    end
    read_asked = 0;
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (response != expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (response != expected)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // REGISTERS AND TABLES

  function automatic logic [15:0] table_address(int lane, logic [8:0] entry, bit upper);
    return 16'h8000 + 16'(lane) * 16'h1000 + 16'(entry) * 16'd8 + (upper ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [31:0] expected_id();
    return {16'h5350, 8'd16, 4'(banks - 8), 4'h1};
  endfunction

  task automatic read_id();
    logic [31:0] id;
    read_register(ID_ADDRESS, id);
    if (id[31:8] != 24'h5350_10 || id[3:0] != 4'h1 || id[7:4] > 4)
      fail($sformatf("ID reads %h", id));
    banks = 8 + int'(id[7:4]);
    model.banks = banks;
    sector.banks = banks;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    repeat (300) begin
      axi_read(STATUS_ADDRESS, data, response, aborted);
      if (response == OKAY && data[0])
        return;
    end
    fail("STATUS.READY never came");
  endtask

  task automatic set_enable(bit on);
    if (on) begin
      lanes_shut = 0;
      write_register(CTRL_ADDRESS, 32'd1);
    end else begin
      write_register(CTRL_ADDRESS, 32'd0);
      lanes_shut = 1;
      shut_from = write_done + 2;
    end
    enabled = on;
  endtask

  task automatic load_entry(int lane, logic [8:0] entry, logic [63:0] value);
    write_register(table_address(lane, entry, 0), value[31:0]);
    write_register(table_address(lane, entry, 1), value[63:32]);
    model.lut_write(lane, entry, value, write_issued, write_done);
    sector.table_image[lane][entry] = value;
    sector.loaded[lane][entry] = 1;
    staged_low = value[31:0];
  endtask

  task automatic read_entry(int lane, logic [8:0] entry, output logic [63:0] value);
    read_register(table_address(lane, entry, 0), value[31:0]);
    read_register(table_address(lane, entry, 1), value[63:32]);
  endtask

  task automatic check_entry(int lane, logic [8:0] entry);
    logic [63:0] value;
    read_entry(lane, entry, value);
    if (value != sector.table_image[lane][entry])
      fail($sformatf("lane %0d entry %03h reads %h, expected %h", lane, entry, value, sector.table_image[lane][entry]));
  endtask

  // Status and event count against the model, once all is quiet.
  task automatic check_counters();
    expect_register(EVENTS_ADDRESS, events_seen);
    expect_register(STATUS_ADDRESS, {28'd0, model.row_range, model.split_conflict, model.tag_error, 1'b1}, 32'hF);
  endtask

  function automatic void check_all_sent();
    Event missing;
    if (beat != 0)
      fail("an event stopped part way");
    if (model.next_event(missing))
      fail($sformatf("event with tag %0d never came out", missing.tag));
  endfunction

  task automatic finish_run();
    wait_quiet(300);
    check_all_sent();
    if (enabled)
      for (int lane = 0; lane < LANES; lane++)
        if (!tc_ready[lane] && !tc_valid[lane])
          fail($sformatf("lane %0d not ready while idle", lane));
    check_counters();
    pass();
  endtask

  // EVENTS

  task automatic load_footprints(int per_lane, logic [8:0] first);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < per_lane; i++) begin
        logic [8:0] entry;
        entry = first + 9'(i);
        sector.base_of[lane][entry] = sector.random_base();
        load_entry(lane, entry, sector.footprint(sector.base_of[lane][entry], sector.random_count()));
        sector.pool[lane].push_back(entry);
      end
  endtask

  function automatic void send_group(int lane, logic [5:0] tag, logic [8:0] entries[$], logic [15:0] energies[$]);
    foreach (entries[i])
      send(lane, cell_word(entries[i], energies[i], tag, i == entries.size() - 1));
  endfunction

  function automatic void send_pad(int lane, logic [5:0] tag);
    send(lane, cell_word(sector.pool[lane][$urandom_range(0, sector.pool[lane].size() - 1)], 16'd0, tag, 1));
  endfunction

  task automatic send_shower(logic [5:0] tag, int per_lane, int bank_limit);
    logic [31:0] words[LANES][$];
    if (!sector.shower(tag, per_lane, bank_limit, words))
      fail("no shower within the bank limit");
    for (int lane = 0; lane < LANES; lane++)
      foreach (words[lane][i])
        send(lane, words[lane][i]);
  endtask

  function automatic logic [5:0] take_tag();
    logic [5:0] tag;
    tag = next_tag;
    next_tag++;
    return tag;
  endfunction

  task automatic wait_events(int unsigned count);
    while (events_seen < count)
      @(posedge clk);
  endtask

  function automatic real mean_interval(int from, int to);
    return real'(last_beats[to] - last_beats[from]) / real'(to - from);
  endfunction

  // RESETS

  task automatic core_reset_begin();
    rst_n = 0;
    lanes_shut = 1;
    shut_from = cycle + 3;
    enabled = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    model.core_reset();
    events_seen = 0;
    previous_tag_valid = 0;
  endtask

  task automatic axi_reset_begin();
    axi_aresetn = 0;
    staged_low = 0;
  endtask

  // The switch waits until the last lagged edge of axi_aclk is out, so that no edge is lost.
  task automatic set_axi_lag(real lag);
    @(posedge clk);
    #1;
    axi_lag = lag;
  endtask

  // Power-up: both resets from time 0, whatever state the flops hold.
  task automatic start_block(int core_cycles, int axi_cycles);
    core_reset_begin();
    axi_reset_begin();
    fork
      begin
        #(core_cycles * period_ns);
        core_reset_end();
      end
      begin
        #(axi_cycles * 2 * period_ns);
        axi_aresetn = 1;
      end
    join
  endtask

  // Each lane throws away its first event after a core reset.
  function automatic void prime_lanes();
    for (int lane = 0; lane < LANES; lane++)
      send(lane, cell_word(9'($urandom), 16'($urandom), next_tag - 6'd1, 1));
  endfunction

  task automatic bring_up();
    start_block(12, 6);
    read_id();
    wait_core_ready();
    expect_register(CTRL_ADDRESS, 0, 32'h1);
    expect_register(EVENTS_ADDRESS, 0);
    prime_lanes();
  endtask

  // WORKLOAD

  task automatic test_workload();
    real interval;
    bring_up();
    load_footprints(64, 9'h000);
    for (int i = 0; i < WORKLOAD_EVENTS; i++)
      send_shower(take_tag(), 32, 40);
    set_enable(1);
    wait_events(WORKLOAD_EVENTS);
    interval = mean_interval(STEADY_FROM, WORKLOAD_EVENTS - 1);
    $display("FIGURE event_interval %0.2f", interval);
    if (interval > 80.0)
      fail($sformatf("event interval %0.2f cycles is over 80", interval));
    finish_run();
  endtask

  // ISOLATED EVENTS

  // Lane N keeps to banks 2N and 2N+1, so the last cells of the lanes never meet in a queue.
  task automatic load_isolated();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 16; i++) begin
        int tower;
        logic [63:0] word;
        logic [6:0] weight[4];
        tower = $urandom_range(0, sector.bank_rows(2 * lane + 1) - 1) * banks + 2 * lane;
        for (int k = 0; k < 4; k++)
          word[16 * k +: 16] = sector.split_off();
        if (i % 2 == 0)
          word[16 * $urandom_range(0, 3) +: 16] = sector.split_to(tower, 0);
        else begin
          sector.fractions(2, weight);
          word[15:0] = sector.split_to(tower, weight[0]);
          word[63:48] = sector.split_to(tower + 1, weight[1]);
        end
        load_entry(lane, 9'(i), word);
        sector.pool[lane].push_back(9'(i));
      end
    for (int lane = 0; lane < LANES; lane++)
      load_entry(lane, 9'h1E0, sector.single(2 * lane));
  endtask

  task automatic test_isolated();
    longint worst;
    bring_up();

    // hand-worked products
    if (product(16'd1000, 7'd45) != 16'd352 || product(16'd1000, 7'd83) != 16'd648 || product(16'd3, 7'd64) != 16'd2
        || product(16'd65535, 7'd0) != 16'd65535 || product(16'd65535, 7'd127) != 16'd65023 || product(16'd1, 7'd63) != 16'd0
        || product(16'd1, 7'd64) != 16'd1)
      fail("model products differ from the hand-worked values");

    load_isolated();
    load_entry(0, 9'h1F0, {sector.split_off(), sector.split_off(), sector.split_to(2 * 0 + 1, 7'd83), sector.split_to(0, 7'd45)});
    set_enable(1);
    send_pad(0, next_tag);
    send_pad(1, next_tag);
    send_pad(2, next_tag);
    send_pad(3, take_tag());
    wait_quiet(60);

    // Gaps fall between the words of a lane and never ahead of its first word. A
    // lane that waited for a late first word elsewhere would hold a backlog, and its
    // cells are admitted one per cycle, which is contention and not latency.
    measure_latency = 1;
    for (int i = 0; i < 30; i++) begin
      logic [5:0] tag;
      tag = take_tag();
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] entries[$];
        logic [15:0] energies[$];
        repeat ($urandom_range(1, 4)) begin
          entries.push_back(sector.pool[lane][$urandom_range(0, 15)]);
          energies.push_back(16'($urandom));
        end
        if (i == 1 && lane == 0) begin
          entries[entries.size() - 1] = 9'h1F0;
          energies[entries.size() - 1] = 16'd1000;
        end
        // one lane ends well after the others, on row 0, which the drain reads first
        if (i >= 14 && lane == i % 4) begin
          entries.push_back(9'h1E0);
          energies.push_back(16'($urandom_range(1, 65535)));
        end
        foreach (entries[j]) begin
          if (j > 0 && i >= 14 && lane == i % 4 && j == entries.size() - 1)
            pause(lane, 14);
          else if (j > 0 && i >= 4)
            pause(lane, $urandom_range(0, 3));
          send(lane, cell_word(entries[j], energies[j], tag, j == entries.size() - 1));
        end
      end
      wait_quiet(40);
    end
    measure_latency = 0;

    worst = 0;
    foreach (latencies[i])
      if (latencies[i] > worst)
        worst = latencies[i];
    $display("FIGURE latency %0d", worst);
    if (worst > 44)
      fail($sformatf("latency %0d cycles is over 44", worst));
    finish_run();
  endtask

  // SHOWERS

  // Entries 100+j put lane N's cell j on bank 0, row (4j+N) wrapped over the rows of bank 0.
  task automatic load_bank_zero();
    for (int lane = 0; lane < LANES; lane++)
      for (int j = 0; j < 16; j++)
        load_entry(lane, 9'h100 + 9'(j), sector.single(((4 * j + lane) % sector.bank_rows(0)) * banks));
  endtask

  function automatic void send_bank_zero(logic [5:0] tag, int per_lane);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] entries[$];
      logic [15:0] energies[$];
      for (int j = 0; j < per_lane; j++) begin
        entries.push_back(9'h100 + 9'(j));
        energies.push_back(16'($urandom));
      end
      send_group(lane, tag, entries, energies);
    end
  endfunction

  // Entries 140+r put the cell on row r of bank 0, on every lane.
  task automatic load_bank_zero_rows();
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < sector.bank_rows(0); row++)
        load_entry(lane, 9'h140 + 9'(row), sector.single(row * banks));
  endtask

  // Forty cells on each busy lane and a padding word on each idle one, late, so that
  // the event starts while the one ahead drains. The busy lanes interleave their rows
  // to keep merges rare. Energies stay low, because a saturated tower would hide a
  // lost update.
  function automatic void send_bank_zero_rows(logic [5:0] tag, logic [3:0] idle, int late);
    int busy;
    int index;
    busy = LANES - $countones(idle);
    index = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (idle[lane]) begin
        pause(lane, late);
        send_pad(lane, tag);
      end else begin
        logic [8:0] entries[$];
        logic [15:0] energies[$];
        for (int j = 0; j < 40; j++) begin
          entries.push_back(9'h140 + 9'((busy * j + index) % sector.bank_rows(0)));
          energies.push_back(16'($urandom_range(1, 16000)));
        end
        send_group(lane, tag, entries, energies);
        index++;
      end
  endfunction

  task automatic test_showers();
    int first;
    int hot;
    real interval;
    logic [3:0] idle_sets[$];
    idle_sets = '{4'b0010, 4'b1000, 4'b0001, 4'b0100, 4'b1100, 4'b0011, 4'b0101, 4'b1010};
    bring_up();
    load_footprints(48, 9'h000);
    load_bank_zero();
    load_bank_zero_rows();
    hot = sector.random_base();
    for (int lane = 0; lane < LANES; lane++)
      load_entry(lane, 9'h180, sector.single(hot));
    set_enable(1);

    // bank 0 rows, admitted while the event ahead drains
    for (int i = 0; i < 3; i++) begin
      send_shower(take_tag(), 32, 64);
      send_bank_zero(take_tag(), (sector.bank_rows(0) + 3) / 4);
    end

    // full weight on one tower, past 16 bits
    for (int i = 0; i < 4; i++) begin
      logic [5:0] tag;
      tag = take_tag();
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] entries[$];
        logic [15:0] energies[$];
        repeat (i == 0 ? 1 : i * 10) begin
          entries.push_back(9'h180);
          energies.push_back(i == 0 ? 16'd40000 : 16'($urandom_range(30000, 65535)));
        end
        send_group(lane, tag, entries, energies);
      end
    end
    begin
      logic [5:0] tag;
      tag = take_tag();
      send(0, cell_word(9'h180, 16'd30000, tag, 1));
      send(1, cell_word(9'h180, 16'd35535, tag, 1));
      send_pad(2, tag);
      send_pad(3, tag);
    end
    wait_quiet(100);

    // two or three lanes share the last credits of bank 0 while the event ahead drains
    foreach (idle_sets[i])
      for (int late = 10; late <= 22; late += 6) begin
        send_shower(take_tag(), 32, 64);
        send_bank_zero_rows(take_tag(), idle_sets[i], late);
      end
    wait_quiet(100);

    // one lane alone on the last credits of bank 0
    // A lone lane ranks first in every cycle and needs one credit, which the queue returns
    // at each issue once the drain ahead has left the read port, so no word waits after it.
    for (int lane = 0; lane < LANES; lane++)
      for (int late = 10; late <= 22; late += 6) begin
        int ahead;
        int after;
        longint drained;
        ahead = last_beats.size();
        transfer_cycles[lane].delete();
        timed_lanes = 4'b1 << lane;
        send_shower(take_tag(), 32, 64);
        send_bank_zero_rows(take_tag(), ~(4'b1 << lane), late);
        wait_quiet(100);
        timed_lanes = 0;
        drained = last_beats[ahead];
        after = 0;
        foreach (transfer_cycles[lane][i])
          if (transfer_cycles[lane][i] >= drained) begin
            after++;
            if (after > 1 && transfer_cycles[lane][i] != transfer_cycles[lane][i - 1] + 1)
              fail($sformatf("lane %0d alone paused %0d cycles after the drain ahead ended",
                             lane, transfer_cycles[lane][i] - transfer_cycles[lane][i - 1] - 1));
          end
        if (after < 8)
          fail($sformatf("lane %0d had %0d words left when the drain ahead ended", lane, after));
      end

    // spread shower over the towers of bank 0
    first = events_seen;
    for (int i = 0; i < 6; i++)
      send_bank_zero(take_tag(), 16);
    wait_events(first + 6);
    interval = mean_interval(last_beats.size() - 5, last_beats.size() - 1);
    $display("FIGURE spread_interval %0.2f", interval);
    finish_run();
  endtask

  // ONE-WORD EVENTS DURING A DRAIN

  task automatic test_drain_burst();
    bring_up();
    load_footprints(40, 9'h000);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 8; k++)
        load_entry(lane, 9'h1F0 + 9'(k), sector.single(TOWERS - 8 + k));
    set_enable(1);
    for (int round = 0; round < 3; round++) begin
      logic [5:0] tag;

      // a large event that reaches the last row of every bank
      tag = take_tag();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 20; i++)
          send(lane, cell_word(sector.pool[lane][$urandom_range(0, sector.pool[lane].size() - 1)], 16'($urandom), tag, 0));
        send(lane, cell_word(9'h1F0 + 9'(lane), 16'($urandom), tag, 0));
        send(lane, cell_word(9'h1F4 + 9'(lane), 16'($urandom), tag, 0));
        send(lane, cell_word(9'h1F0 + 9'($urandom_range(0, 7)), 16'($urandom), tag, 1));
      end

      // one-word events behind it
      for (int i = 0; i < 20; i++) begin
        tag = take_tag();
        for (int lane = 0; lane < LANES; lane++)
          send(lane, cell_word(9'h1F0 + 9'($urandom_range(0, 7)), 16'($urandom), tag, 1));
      end
      if (round == 1)
        wait_quiet(100);
    end
    finish_run();
  endtask

  // CORE RESET IN TRAFFIC

  // Lanes carry very different word counts, so their tags part at the reset.
  function automatic void send_uneven(int count);
    for (int i = 0; i < count; i++) begin
      logic [5:0] tag;
      tag = take_tag();
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] entries[$];
        logic [15:0] energies[$];
        repeat (lane == 0 ? 1 : $urandom_range(1, lane * 8)) begin
          entries.push_back(sector.pool[lane][$urandom_range(0, sector.pool[lane].size() - 1)]);
          energies.push_back(16'($urandom_range(0, 20000)));
        end
        send_group(lane, tag, entries, energies);
      end
    end
  endfunction

  task automatic reset_in_traffic(int length);
    logic [31:0] data;
    @(posedge clk);
    #1;
    core_reset_begin();
    #(length * period_ns);
    core_reset_end();
    read_register(STATUS_ADDRESS, data, SLVERR);
    wait_core_ready();
    expect_register(CTRL_ADDRESS, 0, 32'h1);
    set_enable(1);
  endtask

  task automatic test_core_reset();
    bring_up();
    load_footprints(32, 9'h000);
    set_enable(1);
    send_uneven(40);
    wait_events(6);
    repeat ($urandom_range(0, 80)) @(posedge clk);
    reset_in_traffic(4);
    wait_events(5);
    repeat ($urandom_range(0, 80)) @(posedge clk);
    reset_in_traffic(9);
    wait_quiet(100);
    send_uneven(6);
    finish_run();
  endtask

  // RESETS AGAINST AXI ACCESSES

  logic [8:0] targets[4] = '{9'h102, 9'h081, 9'h120, 9'h00C};

  function automatic void submasks(logic [8:0] entry, ref logic [8:0] found[$]);
    found.delete();
    for (int mask = 0; mask < 512; mask++)
      if ((9'(mask) & ~entry) == 0 && 9'(mask) != entry)
        found.push_back(9'(mask));
  endfunction

  // kind: 0 core reset, 1 AXI reset, 2 both.
  task automatic apply_reset(int kind);
    if (kind != 1)
      core_reset_begin();
    if (kind != 0)
      axi_reset_begin();
    fork
      if (kind != 1) begin
        #(4 * period_ns);
        core_reset_end();
      end
      if (kind != 0) begin
        #(8 * period_ns);
        axi_aresetn = 1;
      end
    join
  endtask

  // The access after a reset, presented in the first AXI cycle after it ends.
  task automatic access_after(int kind, int which, int lane, logic [8:0] entry, logic [63:0] old_value, logic [63:0] new_value);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit busy;
    busy = kind != 1;
    case (which)
      0: begin
        axi_read(ID_ADDRESS, data, response, aborted);
        if (response != OKAY || data != expected_id())
          fail($sformatf("ID after reset %0d answered %b with %h", kind, response, data));
      end
      1: begin
        axi_read(STATUS_ADDRESS, data, response, aborted);
        if (response != (busy ? SLVERR : OKAY) || (!busy && data[0] != 1))
          fail($sformatf("STATUS after reset %0d answered %b with %h", kind, response, data));
      end
      default: begin
        axi_read(table_address(lane, entry, 0), data, response, aborted);
        if (response != (busy ? SLVERR : OKAY) || (!busy && data != old_value[31:0] && data != new_value[31:0]))
          fail($sformatf("table read after reset %0d answered %b with %h", kind, response, data));
      end
    endcase
  endtask

  task automatic reset_trial(int kind, bit table_write, int offset, int index);
    int lane;
    logic [8:0] entry;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] value;
    logic [31:0] staged_before;
    logic [31:0] data;
    logic [1:0] low_response;
    logic [1:0] high_response;
    logic [1:0] read_response;
    bit low_aborted;
    bit high_aborted;
    bit read_aborted;
    logic [8:0] others[$];

    lane = index % LANES;
    entry = targets[(index / LANES) % 4];
    old_value = sector.table_image[lane][entry];
    new_value = sector.footprint(sector.random_base(), sector.random_count());
    staged_before = staged_low;
    low_response = 2'b11;
    high_response = 2'b11;
    low_aborted = 1;
    high_aborted = 1;
    read_aborted = 1;

    if (!table_write)
      set_enable(1);
    @(posedge axi_aclk);
    fork
      begin
        if (table_write) begin
          axi_write(table_address(lane, entry, 0), new_value[31:0], 4'hF, low_response, low_aborted);
          if (!low_aborted && low_response == OKAY)
            staged_low = new_value[31:0];
          if (!low_aborted)
            axi_write(table_address(lane, entry, 1), new_value[63:32], 4'hF, high_response, high_aborted);
        end else
          axi_read(CTRL_ADDRESS, data, read_response, read_aborted);
      end
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #1;
        apply_reset(kind);
      end
    join

    access_after(kind, index % 3, lane, entry, old_value, new_value);
    if (kind != 1) begin
      wait_core_ready();
      expect_register(CTRL_ADDRESS, 0, 32'h1);
      expect_register(EVENTS_ADDRESS, 0);
    end

    // responses
    if (kind == 1) begin
      if (!low_aborted && low_response != OKAY || !high_aborted && high_response != OKAY || !read_aborted && read_response != OKAY)
        fail("SLVERR from an access that only the AXI reset overlapped");
    end
    if (!table_write && !read_aborted && read_response == OKAY && data[0] != 1'b1)
      fail($sformatf("CTRL read over a reset answered OKAY with %h", data));

    // table outcome
    if (table_write) begin
      logic [63:0] allowed[$];
      bit found;
      read_entry(lane, entry, value);
      if (low_aborted || high_response != OKAY)
        allowed.push_back(old_value);
      if (!low_aborted)
        allowed.push_back({new_value[63:32], low_response == OKAY ? new_value[31:0] : staged_before});
      found = 0;
      foreach (allowed[i])
        if (value == allowed[i])
          found = 1;
      if (!found)
        fail($sformatf("lane %0d entry %03h reads %h after a write of %h over %h (responses %b %b, reset %0d)",
                       lane, entry, value, new_value, old_value, low_response, high_response, kind));
      sector.table_image[lane][entry] = value;
      model.lut_known(lane, entry, value, cycle);
      submasks(entry, others);
      foreach (others[i])
        check_entry(lane, others[i]);
      check_entry((lane + 1) % LANES, entry);
    end
  endtask

  // Clk cycles from the start of an access to its response, with no reset.
  task automatic access_span(bit table_write, output int span);
    longint start;
    logic [31:0] data;
    @(posedge axi_aclk);
    start = cycle;
    if (table_write)
      load_entry(0, targets[0], sector.table_image[0][targets[0]]);
    else
      read_register(CTRL_ADDRESS, data);
    span = int'(cycle - start);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int span;
    int index;
    real lags[2];
    lags = '{AXI_LAG, 0.0};

    // minimum resets from the power-up state
    start_block(4, 4);
    read_register(STATUS_ADDRESS, data, SLVERR);
    access_while_clearing();
    wait_core_ready();
    expect_register(CTRL_ADDRESS, 0, 32'h1);
    write_register(table_address(2, 9'h1A0, 1), 32'h0000_F000);
    sector.table_image[2][9'h1A0] = {32'h0000_F000, staged_low};
    check_entry(2, 9'h1A0);

    // known content wherever a damaged address could land
    for (int lane = 0; lane < LANES; lane++)
      for (int t = 0; t < 4; t++) begin
        logic [8:0] others[$];
        submasks(targets[t], others);
        others.push_back(targets[t]);
        foreach (others[i])
          if (!sector.loaded[lane][others[i]]) begin
            sector.base_of[lane][others[i]] = sector.random_base();
            load_entry(lane, others[i], sector.footprint(sector.base_of[lane][others[i]], sector.random_count()));
            sector.pool[lane].push_back(others[i]);
          end
      end

    index = 0;
    foreach (lags[l]) begin
      set_axi_lag(lags[l]);
      for (int write = 1; write >= 0; write--) begin
        access_span(write, span);
        for (int kind = 0; kind < 3; kind++)
          for (int offset = 0; offset <= span + 1; offset++) begin
            reset_trial(kind, write, offset, index);
            index++;
          end
      end
    end
    set_axi_lag(AXI_LAG);

    // traffic still flows
    prime_lanes();
    set_enable(1);
    for (int i = 0; i < 4; i++)
      send_shower(take_tag(), 4, 40);
    finish_run();
  endtask

  // While the core clears, ID answers and table accesses are refused with no effect.
  task automatic access_while_clearing();
    logic [31:0] data;
    read_register(ID_ADDRESS, data);
    if (data != expected_id())
      fail($sformatf("ID reads %h while the core clears", data));
    read_register(table_address(1, targets[1], 1), data, SLVERR);
    write_register(table_address(2, 9'h1A0, 0), 32'h1234_5678, SLVERR);
    write_register(table_address(2, 9'h1A0, 1), 32'h9ABC_DEF0, SLVERR);
    write_register(CTRL_ADDRESS, 32'h1, SLVERR);
  endtask

  // TAG ALIGNMENT

  // Takes a lane's words of one event out of its feed, as if the unpacker had skipped it.
  function automatic void skip_event(int lane, logic [5:0] tag);
    item_t kept[$];
    foreach (feed[lane][i])
      if (feed[lane][i].gap > 0 || feed[lane][i].word[30:25] != tag)
        kept.push_back(feed[lane][i]);
    feed[lane] = kept;
  endfunction

  // Gives the first word of a lane's event another tag, as a corrupted link word would.
  function automatic void corrupt_first(int lane, logic [5:0] tag, logic [5:0] value);
    foreach (feed[lane][i])
      if (feed[lane][i].gap == 0 && feed[lane][i].word[30:25] == tag) begin
        feed[lane][i].word[30:25] = value;
        return;
      end
    fail($sformatf("no word with tag %0d on lane %0d to corrupt", tag, lane));
  endfunction

  function automatic void expect_event(string name, int index, logic [5:0] tag, bit error, logic [LANES-1:0] lanes);
    if (index >= sent.size())
      fail($sformatf("%s: event %0d of the case never came out", name, index));
    if (sent[index].tag != tag || sent[index].error != error || sent[index].lanes != lanes)
      fail($sformatf("%s: event %0d has tag %0d, ts_error %b and lanes %b, expected %0d, %b and %b", name, index,
                     sent[index].tag, sent[index].error, sent[index].lanes, tag, error, lanes));
  endfunction

  // Checks that a case sent exactly its events and left no word behind on any lane.
  function automatic void expect_case_end(string name, int count, bit aligned);
    check_all_sent();
    if (sent.size() != count)
      fail($sformatf("%s: %0d events sent, expected %0d", name, sent.size(), count));
    for (int lane = 0; lane < LANES; lane++)
      if (model.words[lane].size() != 0)
        fail($sformatf("%s: lane %0d still holds %0d words", name, lane, model.words[lane].size()));
    if (model.aligned != aligned)
      fail($sformatf("%s: ALIGNED %b at the end, expected %b", name, model.aligned, aligned));
  endfunction

  // Core reset with the lanes idle, after which the lanes start at the given tag.
  task automatic restart_lanes(logic [5:0] first);
    wait_quiet(60);
    check_all_sent();
    reset_in_traffic(4);
    next_tag = first;
    prime_lanes();
    sent.delete();
  endtask

  task automatic test_tags();
    logic [5:0] tag;
    logic [5:0] first;
    bring_up();
    load_footprints(32, 9'h000);
    set_enable(1);
    for (int i = 0; i < 3; i++)
      send_shower(take_tag(), 8, 40);

    // padded lanes
    tag = take_tag();
    for (int lane = 0; lane < LANES; lane++)
      if (lane % 2 == 1)
        send_pad(lane, tag);
      else begin
        send(lane, cell_word(sector.pool[lane][0], 16'd5000, tag, 0));
        send(lane, cell_word(sector.pool[lane][1], 16'd7000, tag, 1));
      end
    tag = take_tag();
    for (int lane = 0; lane < LANES; lane++)
      send_pad(lane, tag);
    send_shower(take_tag(), 8, 40);
    wait_quiet(60);
    expect_register(STATUS_ADDRESS, 32'h1, 32'hF);

    // lane 2 skips one event
    tag = take_tag();
    send_shower(tag, 6, 40);
    feed[2].delete();
    send_shower(take_tag(), 6, 40);
    send_shower(take_tag(), 6, 40);
    wait_quiet(60);
    expect_register(STATUS_ADDRESS, 32'h3, 32'hF);
    write_register(STATUS_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, 32'h3, 32'hF);
    write_register(STATUS_ADDRESS, 32'h2);
    expect_register(STATUS_ADDRESS, 32'h1, 32'hF);
    model.tag_error = 0;

    // first word of lane 1 with tag bit 4 flipped while aligned, once each way
    for (int way = 0; way < 2; way++) begin
      string name;
      name = way == 0 ? "lane 1 tag 16 newer" : "lane 1 tag 16 older";
      while (next_tag[4] != way[0])
        send_shower(take_tag(), 3, 40);
      wait_quiet(60);
      if (!model.aligned)
        fail($sformatf("%s: lanes not aligned before the case", name));
      sent.delete();
      tag = take_tag();
      send_shower(tag, 5, 40);
      corrupt_first(1, tag, tag ^ 6'h10);
      for (int i = 0; i < 4; i++)
        send_shower(take_tag(), 5, 40);
      wait_quiet(60);

      // A newer tag is cut by rule 3 at the next start, an older one by rule 1 at once.
      expect_event(name, 0, tag, 1, 4'b1101);
      expect_event(name, 1, tag + 6'd1, way == 0, 4'b1111);
      for (int i = 2; i < 5; i++)
        expect_event(name, i, tag + 6'(i), 0, 4'b1111);
      expect_case_end(name, 5, 1);
    end

    // lane 0 repeats the tag of the event before
    sent.delete();
    tag = take_tag();
    send_shower(tag, 4, 40);
    send(0, cell_word(sector.pool[0][5], 16'd3000, tag, 0));
    send(0, cell_word(sector.pool[0][6], 16'd4000, tag, 1));
    for (int i = 0; i < 2; i++)
      send_shower(take_tag(), 4, 40);
    wait_quiet(60);
    expect_event("lane 0 repeat", 0, tag, 0, 4'b1111);
    expect_event("lane 0 repeat", 1, tag + 6'd1, 1, 4'b1111);
    expect_event("lane 0 repeat", 2, tag + 6'd2, 0, 4'b1111);
    expect_case_end("lane 0 repeat", 3, 1);

    // every lane repeats the tag of the event before
    send_shower(next_tag - 6'd1, 3, 40);
    for (int i = 0; i < 2; i++)
      send_shower(take_tag(), 4, 40);
    wait_quiet(60);

    // a different lane skips each of eight events in a row, so every slot carries ts_error
    for (int i = 0; i < 8; i++) begin
      tag = take_tag();
      send_shower(tag, 3, 40);
      repeat (3)
        void'(feed[i % LANES].pop_back());
    end
    send_shower(take_tag(), 3, 40);
    wait_quiet(60);

    // a one-word event flipped on lane 3
    while (next_tag[4] != 1'b0)
      send_shower(take_tag(), 3, 40);
    tag = take_tag();
    for (int lane = 0; lane < LANES; lane++)
      send_pad(lane, tag);
    feed[3][feed[3].size() - 1].word[29] = 1'b1;
    for (int i = 0; i < 3; i++)
      send_shower(take_tag(), 4, 40);
    wait_quiet(60);

    // lane 2 two events ahead, then lane 0 three ahead
    for (int ahead = 2; ahead <= 3; ahead++) begin
      int lane;
      lane = ahead == 2 ? 2 : 0;
      if (!model.aligned)
        fail("lanes not aligned before a lane runs ahead");
      for (int i = 0; i < ahead + 4; i++) begin
        tag = take_tag();
        send_shower(tag, 4, 40);
        if (i < ahead)
          skip_event(lane, tag);
      end
      wait_quiet(60);
      if (!model.aligned)
        fail($sformatf("lanes never realigned after lane %0d ran %0d events ahead", lane, ahead));
    end

    // lane 0 tag 32 away while aligned
    // Rule 1 must cut lane 0 alone before rule 4 sees two tags 32 apart.
    sent.delete();
    tag = take_tag();
    send_shower(tag, 5, 40);
    corrupt_first(0, tag, tag ^ 6'h20);
    for (int i = 0; i < 3; i++)
      send_shower(take_tag(), 5, 40);
    wait_quiet(60);
    expect_event("lane 0 tag 32 away", 0, tag, 1, 4'b1110);
    for (int i = 1; i < 4; i++)
      expect_event("lane 0 tag 32 away", i, tag + 6'(i), 0, 4'b1111);
    expect_case_end("lane 0 tag 32 away", 4, 1);

    // first start after reset with lane 1's tag 31 older
    restart_lanes(6'd1);
    send_shower(take_tag(), 5, 40);
    corrupt_first(1, 6'd1, 6'd34);
    for (int i = 0; i < 3; i++)
      send_shower(take_tag(), 5, 40);
    wait_quiet(60);
    expect_event("reset, lane 1 older", 0, 6'd34, 1, 4'b0010);
    expect_event("reset, lane 1 older", 1, 6'd1, 1, 4'b1101);
    for (int i = 2; i < 5; i++)
      expect_event("reset, lane 1 older", i, 6'(i), 0, 4'b1111);
    expect_case_end("reset, lane 1 older", 5, 1);

    // first start after reset with tags 32 apart
    first = 6'($urandom);
    restart_lanes(first);
    send_shower(take_tag(), 5, 40);
    corrupt_first(0, first, first ^ 6'h20);
    for (int i = 0; i < 3; i++)
      send_shower(take_tag(), 5, 40);
    wait_quiet(60);
    expect_event("reset, tags 32 apart", 0, first + 6'd1, 1, 4'b1111);
    expect_event("reset, tags 32 apart", 1, first + 6'd2, 0, 4'b1111);
    expect_event("reset, tags 32 apart", 2, first + 6'd3, 0, 4'b1111);
    expect_case_end("reset, tags 32 apart", 3, 1);

    // older tag before the lanes first agree
    // Lane 3 skips the first event, so the lanes are not aligned when lane 0 presents a tag
    // older than LAST. It must start an event of its own instead of being cut by rule 1.
    first = 6'($urandom);
    restart_lanes(first);
    send_shower(take_tag(), 5, 40);
    skip_event(3, first);
    send_shower(take_tag(), 5, 40);
    corrupt_first(0, first + 6'd1, first - 6'd15);
    for (int i = 0; i < 2; i++)
      send_shower(take_tag(), 5, 40);
    wait_quiet(60);
    expect_event("reset, older before aligned", 0, first, 1, 4'b0111);
    expect_event("reset, older before aligned", 1, first - 6'd15, 1, 4'b0001);
    expect_event("reset, older before aligned", 2, first + 6'd1, 1, 4'b1110);
    expect_event("reset, older before aligned", 3, first + 6'd2, 0, 4'b1111);
    expect_event("reset, older before aligned", 4, first + 6'd3, 0, 4'b1111);
    expect_case_end("reset, older before aligned", 5, 1);
    finish_run();
  endtask

  // TABLE REWRITES IN TRAFFIC

  function automatic logic [63:0] rewrite_value(bit second);
    int first_banks[4];
    int second_banks[4];
    first_banks = '{0, 1, 2, 3};
    second_banks = '{4, 5, 0, 1};
    return sector.spread_over(second ? second_banks : first_banks);
  endfunction

  task automatic test_lut_rewrite();
    bit rewriting;
    int rewrites;
    bring_up();
    load_footprints(40, 9'h000);
    load_bank_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      load_entry(lane, 9'h040, rewrite_value(0));
      load_entry(lane, 9'h060, sector.footprint(sector.random_base(), 3));
      load_entry(lane, 9'h061, sector.footprint(sector.random_base(), 2));
    end
    set_enable(1);

    // whole-entry rewrites while every event looks the entries up
    for (int i = 0; i < 24; i++) begin
      logic [5:0] tag;
      tag = take_tag();
      send_shower(tag, 12, 40);
      for (int lane = 0; lane < LANES; lane++)
        feed[lane].insert(feed[lane].size() - 1 - $urandom_range(0, 10),
                          '{0, cell_word(9'h040, 16'($urandom), tag, 0)});
    end
    rewriting = 1;
    rewrites = 0;
    fork
      while (rewriting) begin
        load_entry(rewrites % LANES, 9'h040, rewrite_value((rewrites / LANES) % 2 == 0));
        rewrites++;
      end
      begin
        wait_quiet(20);
        rewriting = 0;
      end
    join
    for (int lane = 0; lane < LANES; lane++)
      check_entry(lane, 9'h040);

    // two splits of one cell in one bank, and a row past the end of a bank
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] word;
      int rows;
      word = sector.footprint(sector.random_base(), 2);
      word[47:32] = sector.split_to($urandom_range(0, sector.bank_rows(3) - 1) * banks + 3, 7'd40);
      word[15:0] = sector.split_to($urandom_range(0, sector.bank_rows(3) - 1) * banks + 3, 7'd0);
      word[31:16] = sector.split_off();
      word[63:48] = sector.split_to($urandom_range(0, sector.bank_rows(5) - 1) * banks + 5, 7'd88);
      load_entry(lane, 9'h050, word);
      word[15:0] = sector.split_to(0, 7'd60);
      word[31:16] = {4'(banks - 1), 5'd31, 7'd68};
      word[47:32] = sector.split_off();
      word[63:48] = sector.split_off();
      load_entry(lane, 9'h051, word);
    end
    begin
      logic [5:0] tag;
      tag = take_tag();
      send(0, cell_word(9'h050, 16'd12345, tag, 1));
      send(1, cell_word(9'h051, 16'd54321, tag, 1));
      send_pad(2, tag);
      send(3, cell_word(9'h050, 16'd999, tag, 1));
    end
    wait_quiet(60);
    check_counters();
    write_register(STATUS_ADDRESS, 32'hC);
    model.split_conflict = 0;
    model.row_range = 0;
    expect_register(STATUS_ADDRESS, 32'h1, 32'hF);

    // table access to lane 0 while its pin register is stalled on credits
    for (int round = 0; round < 4; round++) begin
      logic [5:0] tag;
      int stalled;
      send_shower(take_tag(), 28, 64);
      tag = take_tag();
      send_bank_zero(tag, 16);
      send_shower(take_tag(), 8, 40);
      stalled = 0;
      while (stalled < 1 + round * 3) begin
        @(posedge clk);
        stalled = (tc_valid[0] && !tc_ready[0] && tc_data[0][30:25] == tag) ? stalled + 1 : 0;
      end
      if (round % 2 == 0)
        check_entry(0, 9'h060);
      else
        load_entry(0, 9'h061, sector.footprint(sector.random_base(), 4));
      wait_quiet(60);
    end
    finish_run();
  endtask

  // REGISTERS

  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] value;
    logic [15:0] unmapped[$];
    axi_lag = 0.0;
    bring_up();
    axi_jitter = 1;
    expect_register(ID_ADDRESS, expected_id());
    expect_register(STATUS_ADDRESS, 32'h1, 32'hF);

    // unmapped, unaligned and partial writes
    unmapped = '{16'h0010, 16'h0014, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hE008, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, SLVERR);
      if (data != 0)
        fail($sformatf("unmapped read of %h returned %h", unmapped[i], data));
      write_register(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    read_register(16'h0002, data, SLVERR);
    read_register(16'h0005, data, SLVERR);
    read_register(16'h8002, data, SLVERR);
    write_register(16'h0005, 32'h1, SLVERR);
    write_register(16'h0006, 32'h1, SLVERR);
    write_register(16'h8001, 32'h1, SLVERR);
    write_register(CTRL_ADDRESS, 32'h1, SLVERR, 4'h1);
    write_register(CTRL_ADDRESS, 32'h1, SLVERR, 4'hE);
    expect_register(CTRL_ADDRESS, 0, 32'h1);
    repeat (4) @(posedge clk);
    if (tc_ready != 0)
      fail("lanes ready after a refused CTRL write");

    // tables
    load_footprints(24, 9'h000);
    for (int i = 0; i < 12; i++) begin
      int lane;
      logic [8:0] entry;
      lane = $urandom_range(0, 3);
      entry = 9'($urandom_range(0, 511));
      load_entry(lane, entry, sector.footprint(sector.random_base(), sector.random_count()));
      check_entry(lane, entry);
    end
    load_entry(3, 9'h1FF, sector.footprint(sector.random_base(), 4));
    check_entry(3, 9'h1FF);

    // one staged lower half for every lane
    value = sector.footprint(sector.random_base(), 4);
    write_register(table_address(0, 9'h0AB, 0), value[31:0]);
    staged_low = value[31:0];
    write_register(table_address(2, 9'h155, 1), value[63:32]);
    sector.table_image[2][9'h155] = value;
    check_entry(2, 9'h155);
    write_register(table_address(1, 9'h155, 0), ~value[31:0], SLVERR, 4'h7);
    write_register(table_address(2, 9'h155, 1), ~value[63:32], SLVERR, 4'hB);
    check_entry(2, 9'h155);
    write_register(table_address(3, 9'h044, 1), value[63:32]);
    sector.table_image[3][9'h044] = value;
    check_entry(3, 9'h044);
    model.lut_known(2, 9'h155, value, cycle);
    model.lut_known(3, 9'h044, value, cycle);

    // write and read together
    for (int i = 0; i < 4; i++) begin
      logic [1:0] response;
      logic [1:0] read_response;
      bit aborted;
      bit read_aborted;
      value = sector.footprint(sector.random_base(), 2);
      fork
        axi_write(table_address(1, 9'h077, 0), value[31:0], 4'hF, response, aborted);
        axi_read(i % 2 ? ID_ADDRESS : table_address(3, 9'h044, 1), data, read_response, read_aborted);
      join
      if (response != OKAY || read_response != OKAY || data != (i % 2 ? expected_id() : sector.table_image[3][9'h044][63:32]))
        fail($sformatf("overlapping write and read answered %b, %b with %h", response, read_response, data));
      write_register(table_address(1, 9'h077, 1), value[63:32]);
      sector.table_image[1][9'h077] = value;
      check_entry(1, 9'h077);
    end

    // pin register depth
    set_enable(1);
    expect_register(CTRL_ADDRESS, 1, 32'h1);
    send_shower(take_tag(), 2, 40);
    wait_quiet(60);
    for (int lane = 0; lane < LANES; lane++) begin
      int unsigned earlier;
      logic [5:0] tag;
      tag = take_tag();
      earlier = taken[lane];
      send_group(lane, tag, '{sector.pool[lane][0], sector.pool[lane][1], sector.pool[lane][2]}, '{16'd100, 16'd200, 16'd300});
      repeat (30) @(posedge clk);
      if (taken[lane] - earlier != 2 || tc_ready[lane])
        fail($sformatf("lane %0d took %0d words with no event able to start", lane, taken[lane] - earlier));
      for (int other = 0; other < LANES; other++)
        if (other != lane)
          send_pad(other, tag);
      wait_quiet(60);
    end

    // resets straight from the pins in test mode
    test_mode = 1;
    expect_register(ID_ADDRESS, expected_id());
    @(posedge axi_aclk);
    #1;
    axi_reset_begin();
    #(2 * period_ns);
    axi_aresetn = 1;
    expect_register(CTRL_ADDRESS, 1, 32'h1);
    value = sector.footprint(sector.random_base(), 3);
    write_register(table_address(0, 9'h0C3, 0), value[31:0]);
    staged_low = value[31:0];
    @(posedge clk);
    #1;
    core_reset_begin();
    #(2 * period_ns);
    core_reset_end();
    read_register(STATUS_ADDRESS, data, SLVERR);

    // refused low half in the bank clear
    // The bus stays idle until the clear is over, so that the next access is the first
    // that the core could take.
    write_register(table_address(0, 9'h0C3, 0), ~value[31:0], SLVERR);
    repeat (300) @(posedge clk);
    write_register(table_address(1, 9'h0C3, 1), value[63:32]);
    sector.table_image[1][9'h0C3] = value;
    check_entry(1, 9'h0C3);
    model.lut_known(1, 9'h0C3, value, cycle);
    wait_core_ready();
    expect_register(CTRL_ADDRESS, 0, 32'h1);
    test_mode = 0;
    prime_lanes();
    set_enable(1);

    // lanes closed in traffic, and sticky status
    for (int i = 0; i < 6; i++)
      send_shower(take_tag(), 16, 40);
    repeat (40) @(posedge clk);
    set_enable(0);
    repeat (100) @(posedge clk);
    expect_register(CTRL_ADDRESS, 0, 32'h1);
    set_enable(1);
    wait_quiet(60);
    begin
      logic [5:0] tag;
      tag = take_tag();
      send_shower(tag, 4, 40);
      feed[0].delete();
      send_shower(take_tag(), 4, 40);
    end
    load_entry(2, 9'h1EE, {sector.split_off(), sector.split_to(9, 7'd28), sector.split_off(), sector.split_to(9, 7'd100)});
    load_entry(2, 9'h1ED, {sector.split_to(1, 7'd28), sector.split_off(), sector.split_to(9, 7'd100), sector.split_off()});
    begin
      logic [5:0] tag;
      tag = take_tag();
      send_pad(0, tag);
      send_pad(1, tag);
      send(2, cell_word(9'h1EE, 16'd4000, tag, 0));
      send(2, cell_word(9'h1ED, 16'd4000, tag, 1));
      send_pad(3, tag);
    end
    wait_quiet(60);
    check_counters();
    write_register(STATUS_ADDRESS, 32'h1);
    check_counters();
    write_register(STATUS_ADDRESS, 32'h2);
    model.tag_error = 0;
    check_counters();
    write_register(STATUS_ADDRESS, 32'h4);
    model.split_conflict = 0;
    check_counters();
    finish_run();
  endtask

  // TEST SELECTION

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "workload": test_workload();
      "isolated": test_isolated();
      "showers": test_showers();
      "drain_burst": test_drain_burst();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "tags": test_tags();
      "lut_rewrite": test_lut_rewrite();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
