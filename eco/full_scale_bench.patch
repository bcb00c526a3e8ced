--- a/tb/splitter_tb.sv
+++ b/tb/splitter_tb.sv
@@ -193,6 +193,9 @@
   localparam int AXI_PATIENCE = 3000;
   localparam int WORKLOAD_EVENTS = 40;
   localparam int STEADY_FROM = 8;
+  localparam logic [31:0] FULL_SCALE = 32'h10;
+  localparam int FULL_SCALE_READ_CYCLES = -3;    // least clk cycles from a full-scale beat to a read that shows it
+  localparam int FULL_SCALE_CLEAR_CYCLES = 4;    // least clk cycles from a clear's write data to a beat that survives it
 
   // CLOCKS AND RESETS
 
@@ -535,6 +538,47 @@
       latencies.push_back(cycle - last_taken);
   endfunction
 
+  // FULL-SCALE MONITORS
+
+  // The FULL_SCALE flag takes its set straight from the towers, so the bus must be zero between
+  // beats in every cycle once the core reset has acted, not only where an event is expected.
+  always @(posedge clk)
+    if (watching)
+      assert (ts_valid || ts_sum == 128'd0)
+        else $error("ts_sum %h while ts_valid is low (cycle %0d)", ts_sum, cycle);
+
+  // Edges are counted from time 0 for both clocks, so that clk and axi_aclk events compare.
+  function automatic longint edge_of(realtime at);
+    return longint'($floor((at - period_ns / 2.0) / period_ns + 0.5));
+  endfunction
+
+  function automatic bit full_scale_tower(logic [127:0] sums);
+    for (int k = 0; k < 8; k++)
+      if (sums[16 * k +: 16] == 16'hFFFF)
+        return 1;
+    return 0;
+  endfunction
+
+  longint full_beats[$];
+  longint axi_rise = 0;
+  longint read_handshake = 0;
+  longint address_handshake = 0;
+  longint data_handshake = 0;
+
+  always @(posedge clk)
+    if (ts_valid && full_scale_tower(ts_sum))
+      full_beats.push_back(edge_of($realtime));
+
+  always @(posedge axi_aclk) begin
+    axi_rise = edge_of($realtime);
+    if (axi_aresetn && axi_arvalid && axi_arready)
+      read_handshake = axi_rise;
+    if (axi_aresetn && axi_awvalid && axi_awready)
+      address_handshake = axi_rise;
+    if (axi_aresetn && axi_wvalid && axi_wready)
+      data_handshake = axi_rise;
+  end
+
   // AXI MONITOR
 
   always @(posedge axi_aclk) begin
@@ -782,13 +826,13 @@
   endfunction
 
   function automatic logic [31:0] expected_id();
-    return {16'h5350, 8'd16, 4'(banks - 8), 4'h1};
+    return {16'h5350, 8'd16, 4'(banks - 8), 4'h2};
   endfunction
 
   task automatic read_id();
     logic [31:0] id;
     read_register(ID_ADDRESS, id);
-    if (id[31:8] != 24'h5350_10 || id[3:0] != 4'h1 || id[7:4] > 4)
+    if (id[31:8] != 24'h5350_10 || id[3:0] != 4'h2 || id[7:4] > 4)
       fail($sformatf("ID reads %h", id));
     banks = 8 + int'(id[7:4]);
     model.banks = banks;
@@ -843,7 +887,8 @@
   // Status and event count against the model, once all is quiet.
   task automatic check_counters();
     expect_register(EVENTS_ADDRESS, events_seen);
-    expect_register(STATUS_ADDRESS, {28'd0, model.row_range, model.split_conflict, model.tag_error, 1'b1}, 32'hF);
+    expect_register(STATUS_ADDRESS, {27'd0, model.full_scale, model.row_range, model.split_conflict, model.tag_error, 1'b1},
+                    32'h1F);
   endtask
 
   function automatic void check_all_sent();
@@ -2034,6 +2079,412 @@
     finish_run();
   endtask
 
+  // FULL-SCALE FLAG
+
+  localparam logic [8:0] FULL_ENTRY = 9'h1C0;
+
+  // One event whose only non-zero tower is full scale: a whole 65,535 on one lane, two cells
+  // that add up to exactly 65,535, or four cells clipped at the drain.
+  task automatic load_full_scale(int tower, int kind);
+    for (int lane = 0; lane < (kind == 0 ? 1 : kind == 1 ? 2 : LANES); lane++)
+      load_entry(lane, FULL_ENTRY, sector.single(tower));
+  endtask
+
+  function automatic void send_full_scale(int kind, int delay);
+    logic [5:0] tag;
+    logic [15:0] energies[LANES];
+    if (kind == 0)
+      energies = '{16'd65535, 16'd0, 16'd0, 16'd0};
+    else if (kind == 1)
+      energies = '{16'd30000, 16'd35535, 16'd0, 16'd0};
+    else
+      energies = '{16'd40000, 16'd40000, 16'd40000, 16'd40000};
+    tag = take_tag();
+    for (int lane = 0; lane < LANES; lane++) begin
+      pause(lane, delay);
+      if (energies[lane] != 0)
+        send(lane, cell_word(FULL_ENTRY, energies[lane], tag, 1));
+      else
+        send_pad(lane, tag);
+    end
+  endfunction
+
+  task automatic expect_full_scale(bit value, string where);
+    logic [31:0] data;
+    read_register(STATUS_ADDRESS, data);
+    if (data[4] != value)
+      fail($sformatf("STATUS %h %s, FULL_SCALE expected %b", data, where, value));
+  endtask
+
+  task automatic clear_full_scale();
+    write_register(STATUS_ADDRESS, FULL_SCALE);
+    model.full_scale = 0;
+    expect_full_scale(0, "after its clear");
+  endtask
+
+  // Starts on the clk edge after an axi_aclk edge, so that a delay sets the phase of the beats.
+  task automatic align_to_axi();
+    @(posedge axi_aclk);
+    @(posedge clk);
+  endtask
+
+  // Sends one full-scale event and returns the edge of its one full-scale beat.
+  task automatic full_scale_event(int kind, int delay, output longint beat_edge);
+    int earlier;
+    earlier = full_beats.size();
+    align_to_axi();
+    send_full_scale(kind, delay);
+    wait_quiet(40);
+    if (full_beats.size() != earlier + 1)
+      fail($sformatf("%0d full-scale beats seen, expected 1", full_beats.size() - earlier));
+    beat_edge = full_beats[$];
+  endtask
+
+  // Every tower position, with the beat on each phase of axi_aclk. Attempts move the beat by
+  // a cycle of delay and by a row, since the drain can wait for its own phase.
+  task automatic full_scale_towers();
+    for (int k = 0; k < 8; k++) begin
+      bit phase_seen[2];
+      int row;
+      int kind;
+      phase_seen = '{0, 0};
+      row = k == 0 ? 0 : k == 7 ? BEATS - 1 : $urandom_range(0, BEATS - 1);
+      kind = k % 3;
+      for (int attempt = 0; attempt < 8 && !(phase_seen[0] && phase_seen[1]); attempt++) begin
+        longint beat_edge;
+        int tower;
+        tower = 8 * (row ^ (attempt / 2 % 2)) + k;
+        load_full_scale(tower, kind);
+        full_scale_event(kind, attempt % 2, beat_edge);
+        phase_seen[int'(beat_edge - axi_rise) & 1] = 1;
+        if ($test$plusargs("trace"))
+          $display("position %0d attempt %0d kind %0d tower %0d: phase %0d", k, attempt, kind, tower, int'(beat_edge - axi_rise) & 1);
+        if (!model.full_scale)
+          fail($sformatf("the model sees no full-scale tower in tower %0d", tower));
+        check_counters();
+        clear_full_scale();
+        check_counters();
+      end
+      if (!(phase_seen[0] && phase_seen[1]))
+        fail($sformatf("position %0d: full-scale beats only on one phase of axi_aclk", k));
+    end
+  endtask
+
+  // Lane N entry 100+j holds tower 64N+j at full weight, and entries 180+k and 188+k feed the
+  // towers of beat 5 from lanes 0 and 1, lane 0 at 127/128.
+  task automatic load_every_tower();
+    for (int lane = 0; lane < LANES; lane++)
+      for (int j = 0; j < 64; j++)
+        load_entry(lane, 9'h100 + 9'(j), sector.single(64 * lane + j));
+    for (int k = 0; k < 8; k++) begin
+      load_entry(0, 9'h180 + 9'(k), {sector.split_off(), sector.split_off(), sector.split_off(), sector.split_to(40 + k, 7'd127)});
+      load_entry(1, 9'h180 + 9'(k), sector.single(40 + k));
+    end
+  endtask
+
+  function automatic void send_every_tower(logic [15:0] value[TOWERS]);
+    logic [5:0] tag;
+    tag = take_tag();
+    for (int lane = 0; lane < LANES; lane++)
+      for (int j = 0; j < 64; j++)
+        send(lane, cell_word(9'h100 + 9'(j), value[64 * lane + j], tag, j == 63));
+  endfunction
+
+  // Near misses: 16'hFFFE everywhere, each bit of the word cleared in turn, and rounded
+  // products that add up to 65,534. Then the same products reach 65,535 exactly.
+  task automatic full_scale_none();
+    logic [15:0] value[TOWERS];
+    int earlier;
+    earlier = full_beats.size();
+    load_every_tower();
+    foreach (value[t])
+      value[t] = 16'hFFFE;
+    send_every_tower(value);
+    foreach (value[t])
+      value[t] = 16'hFFFF ^ (16'd1 << ((t + t / 8) % 16));
+    send_every_tower(value);
+    for (int round = 0; round < 2; round++) begin
+      logic [5:0] tag;
+      tag = take_tag();
+      for (int k = 0; k < 8; k++) begin
+        send(0, cell_word(9'h180 + 9'(k), 16'd65535, tag, k == 7));
+        send(1, cell_word(9'h180 + 9'(k), round == 0 ? 16'd511 : 16'd511 - 16'(k % 2), tag, k == 7));
+      end
+      send_pad(2, tag);
+      send_pad(3, tag);
+    end
+    wait_quiet(60);
+    if (full_beats.size() != earlier || model.full_scale)
+      fail("a full-scale beat among the near misses");
+    expect_full_scale(0, "after towers just below full scale");
+    check_counters();
+
+    begin
+      logic [5:0] tag;
+      tag = take_tag();
+      send(0, cell_word(9'h180 + 9'(3), 16'd65535, tag, 1));
+      send(1, cell_word(9'h180 + 9'(3), 16'd512, tag, 1));
+      send_pad(2, tag);
+      send_pad(3, tag);
+    end
+    wait_quiet(60);
+    if (full_beats.size() != earlier + 1)
+      fail("65,023 and 512 did not make a full-scale tower");
+    expect_full_scale(1, "after a tower of 65,023 and 512");
+    check_counters();
+    clear_full_scale();
+  endtask
+
+  // Write-1-to-clear, and only bit 4 clears the flag.
+  task automatic full_scale_clear();
+    longint beat_edge;
+    load_full_scale(8 * 9 + 2, 0);
+    full_scale_event(0, 0, beat_edge);
+    expect_full_scale(1, "after a full-scale beat");
+    write_register(STATUS_ADDRESS, 32'h0);
+    expect_full_scale(1, "after a write of 0");
+    write_register(STATUS_ADDRESS, ~FULL_SCALE);
+    expect_full_scale(1, "after a write of ones but bit 4");
+    write_register(STATUS_ADDRESS, FULL_SCALE);
+    expect_full_scale(0, "after a write of 1 to bit 4");
+    write_register(STATUS_ADDRESS, FULL_SCALE);
+    expect_full_scale(0, "after a second clear");
+    model.full_scale = 0;
+    check_counters();
+  endtask
+
+  // One STATUS read or clear, started a given number of clk edges after the event is sent.
+  // Returns the clk edges from the beat to the read's address handshake, or from the clear's
+  // write handshake to the beat, and whether the flag was shown or kept.
+  task automatic full_scale_trial(bit clearing, int delay, int target, output int offset, output bit kept);
+    logic [31:0] data;
+    longint handshake;
+    longint start;
+    longint beat_edge;
+    align_to_axi();
+    start = edge_of($realtime);
+    fork
+      send_full_scale(0, delay);
+      begin
+        repeat (target) @(posedge clk);
+        if (clearing) begin
+          write_register(STATUS_ADDRESS, FULL_SCALE);
+          handshake = address_handshake > data_handshake ? address_handshake : data_handshake;
+        end else begin
+          read_register(STATUS_ADDRESS, data);
+          handshake = read_handshake;
+        end
+      end
+    join
+    wait_quiet(40);
+    beat_edge = full_beats[$];
+    if (beat_edge < start)
+      fail("no full-scale beat in a timing trial");
+    if (clearing) begin
+      read_register(STATUS_ADDRESS, data);
+      offset = int'(beat_edge - handshake);
+    end else
+      offset = int'(handshake - beat_edge);
+    kept = data[4];
+    if ($test$plusargs("trace"))
+      $display("%s delay %0d target %0d: beat %0d after start, handshake %0d, offset %0d, flag %b",
+               clearing ? "clear" : "read", delay, target, beat_edge - start, handshake - start, offset, kept);
+    model.full_scale = 1;
+    clear_full_scale();
+  endtask
+
+  // A STATUS read or clear at every clk offset from a one-cycle full-scale beat, on both phases of
+  // axi_aclk. The outcome must step once, from hidden to shown for reads, and from cleared to kept
+  // for clears as the beat moves later. The step gives the least cycle count, and a clear on the
+  // beat's own edge must keep the flag, since a new set wins. An access near the event's start
+  // can move its beats by a cycle, so trials are added at random until the offsets on both sides
+  // of the step have been seen.
+  task automatic full_scale_sweep(bit clearing, output int least);
+    int span;
+    int shown[int];
+    int hidden[int];
+    int highest_hidden;
+    int lowest_shown;
+    int extra;
+    longint start;
+    string what;
+    what = clearing ? "clear" : "read";
+    load_full_scale(8 * 3 + $urandom_range(0, 7), 0);
+    align_to_axi();
+    start = edge_of($realtime);
+    send_full_scale(0, 0);
+    wait_quiet(40);
+    span = int'(full_beats[$] - start);
+    clear_full_scale();
+
+    extra = 0;
+    for (int trial = 0; ; trial++) begin
+      int offset;
+      bit kept;
+      if (trial < 4 * 19)
+        full_scale_trial(clearing, trial / 19, span - 14 + trial % 19, offset, kept);
+      else
+        full_scale_trial(clearing, $urandom_range(0, 7), span - 14 + $urandom_range(0, 18), offset, kept);
+      if (kept)
+        shown[offset] = 1;
+      else
+        hidden[offset] = 1;
+      if (trial < 4 * 19 - 1)
+        continue;
+      highest_hidden = -1000;
+      lowest_shown = 1000;
+      foreach (hidden[o])
+        if (o > highest_hidden)
+          highest_hidden = o;
+      foreach (shown[o])
+        if (o < lowest_shown)
+          lowest_shown = o;
+      if (highest_hidden == -1000 || lowest_shown == 1000)
+        fail($sformatf("%s sweep: the flag was %s at every offset", what, lowest_shown == 1000 ? "cleared or hidden" : "shown"));
+      if (highest_hidden >= lowest_shown)
+        fail($sformatf("%s sweep: offset %0d shows the flag and offset %0d does not", what, lowest_shown, highest_hidden));
+      if (highest_hidden == lowest_shown - 1)
+        break;
+      if (++extra > 60)
+        fail($sformatf("%s sweep: no offset between %0d and %0d was reached", what, highest_hidden, lowest_shown));
+    end
+    least = lowest_shown;
+  endtask
+
+  task automatic full_scale_timing();
+    int read_cycles[2];
+    int clear_cycles[2];
+    real lags[2];
+    lags = '{0.0, AXI_LAG};
+    foreach (lags[l]) begin
+      set_axi_lag(lags[l]);
+      full_scale_sweep(0, read_cycles[l]);
+      full_scale_sweep(1, clear_cycles[l]);
+      $display("full scale with axi_aclk %0.1f ns behind clk: read %0d cycles after the beat, clear %0d cycles ahead of it",
+               lags[l], read_cycles[l], clear_cycles[l]);
+    end
+    set_axi_lag(AXI_LAG);
+    $display("FIGURE full_scale_read_cycles %0d", read_cycles[0]);
+    $display("FIGURE full_scale_clear_cycles %0d", clear_cycles[0]);
+    if (read_cycles[0] != FULL_SCALE_READ_CYCLES || read_cycles[1] > FULL_SCALE_READ_CYCLES)
+      fail($sformatf("a read shows FULL_SCALE from %0d cycles after the beat, specified %0d", read_cycles[0], FULL_SCALE_READ_CYCLES));
+    if (clear_cycles[0] != FULL_SCALE_CLEAR_CYCLES || clear_cycles[1] != FULL_SCALE_CLEAR_CYCLES)
+      fail($sformatf("a beat survives a clear from %0d cycles after its write data, specified %0d",
+                     clear_cycles[0], FULL_SCALE_CLEAR_CYCLES));
+  endtask
+
+  // The first access after the release answers SLVERR, and the first STATUS that answers OKAY
+  // after the bank clear has FULL_SCALE low.
+  task automatic full_scale_after_reset();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit aborted;
+    read_register(STATUS_ADDRESS, data, SLVERR);
+    repeat (300) begin
+      axi_read(STATUS_ADDRESS, data, response, aborted);
+      if (response == OKAY)
+        break;
+    end
+    if (response != OKAY || data[0] != 1'b1 || data[4] != 1'b0)
+      fail($sformatf("first STATUS after a core reset answered %b with %h", response, data));
+    expect_register(CTRL_ADDRESS, 0, 32'h1);
+    check_counters();
+    set_enable(1);
+  endtask
+
+  task automatic full_scale_core_reset();
+    longint beat_edge;
+
+    // in the traffic behind a full-scale event
+    load_full_scale(8 * 20 + 6, 1);
+    full_scale_event(1, 0, beat_edge);
+    expect_full_scale(1, "after a full-scale beat");
+    for (int i = 0; i < 10; i++)
+      send_shower(take_tag(), 16, 40);
+    wait_events(events_seen + 1);
+    repeat ($urandom_range(0, 30)) @(posedge clk);
+    @(posedge clk);
+    #1;
+    core_reset_begin();
+    #(4 * period_ns);
+    core_reset_end();
+    full_scale_after_reset();
+    for (int i = 0; i < 3; i++)
+      send_shower(take_tag(), 8, 40);
+    wait_quiet(100);
+    check_all_sent();
+
+    // while the full-scale event still drains, a few beats after its full-scale beat
+    load_full_scale(8 * 2 + 1, 0);
+    align_to_axi();
+    send_full_scale(0, 0);
+    begin
+      int earlier;
+      earlier = full_beats.size();
+      while (full_beats.size() == earlier)
+        @(posedge clk);
+    end
+    repeat (3) @(posedge clk);
+    #1;
+    core_reset_begin();
+    #(4 * period_ns);
+    core_reset_end();
+    full_scale_after_reset();
+    prime_lanes();
+    wait_quiet(60);
+    check_all_sent();
+    check_counters();
+
+    // and the flag works again
+    load_full_scale(8 * 30 + 5, 2);
+    full_scale_event(2, 1, beat_edge);
+    expect_full_scale(1, "after a full-scale beat past the resets");
+    check_counters();
+    clear_full_scale();
+  endtask
+
+  // ID tells the revisions apart, also while the core is in reset or clears.
+  task automatic full_scale_id();
+    logic [31:0] data;
+    expect_register(ID_ADDRESS, expected_id());
+    @(posedge clk);
+    #1;
+    core_reset_begin();
+    read_register(ID_ADDRESS, data);
+    if (data != expected_id() || data[3:0] != 4'h2)
+      fail($sformatf("ID reads %h in a core reset", data));
+    #(4 * period_ns);
+    core_reset_end();
+    read_register(ID_ADDRESS, data);
+    if (data != expected_id())
+      fail($sformatf("ID reads %h in the bank clear", data));
+    full_scale_after_reset();
+    prime_lanes();
+  endtask
+
+  task automatic full_scale_start();
+    bring_up();
+    load_footprints(32, 9'h000);
+    set_enable(1);
+  endtask
+
+  task automatic test_full_scale(string part);
+    full_scale_start();
+    if (part == "" || part == "towers")
+      full_scale_towers();
+    if (part == "" || part == "none")
+      full_scale_none();
+    if (part == "" || part == "clear")
+      full_scale_clear();
+    if (part == "" || part == "timing")
+      full_scale_timing();
+    if (part == "" || part == "core_reset")
+      full_scale_core_reset();
+    if (part == "" || part == "id")
+      full_scale_id();
+    finish_run();
+  endtask
+
   // TEST SELECTION
 
   initial begin
@@ -2052,6 +2503,13 @@
       "tags": test_tags();
       "lut_rewrite": test_lut_rewrite();
       "registers": test_registers();
+      "full_scale": test_full_scale("");
+      "full_scale_towers": test_full_scale("towers");
+      "full_scale_none": test_full_scale("none");
+      "full_scale_clear": test_full_scale("clear");
+      "full_scale_timing": test_full_scale("timing");
+      "full_scale_core_reset": test_full_scale("core_reset");
+      "full_scale_id": test_full_scale("id");
       default: fail($sformatf("unknown test %s", test));
     endcase
   end
