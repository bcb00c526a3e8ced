// Event start and close, admission credits, in-order drain and the bank clear after reset.
module sequencer #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             head_valid,
  input  logic [3:0]             head_first,
  input  logic [3:0]             head_last,
  input  logic [23:0]            head_tag,
  output logic [3:0]             admit,
  output logic [3:0]             drop,
  output logic [7:0]             admit_event,
  output logic                   lane_open,
  input  logic                   ctrl_enable,

  input  logic [31:0]            lane_slots,
  input  logic [NUM_BANKS*3-1:0] xb_refund,
  input  logic [7:0]             xb_slots,
  input  logic [NUM_BANKS*3-1:0] credit_return,
  input  logic [NUM_BANKS*8-1:0] queue_slots,
  input  logic [NUM_BANKS*8-1:0] bank_slots,

  output logic [NUM_BANKS-1:0]   drain_read,
  output logic [NUM_BANKS*5-1:0] drain_row,
  output logic [2:0]             drain_slot,
  output logic [7:0]             drain_event,
  output logic                   clear_valid,
  output logic [7:0]             clear_addr,
  output logic [7:0]             clear_tag,

  output logic                   beat_valid,
  output logic [4:0]             beat_index,
  output logic [7:0]             beat_event,
  output logic [5:0]             beat_tag,
  output logic                   beat_error,

  output logic                   core_busy,
  output logic                   tag_error,
  output logic                   event_sent
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int SUM_WIDTH = CREDIT_WIDTH + 2;

  // Modulo-64 tag order
  function automatic logic newer(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] lead;
    lead = a - b;
    return !lead[5] && lead != 6'd0;
  endfunction

  // Drain beat to bank map
  function automatic logic [31:0] beat_reads(input int bank);
    beat_reads = '0;
    for (int beat = 0; beat < 32; beat++) begin
      for (int k = 0; k < 8; k++) begin
        if ((8 * beat + k) % NUM_BANKS == bank)
          beat_reads[beat] = 1'b1;
      end
    end
  endfunction

  function automatic logic [159:0] beat_rows(input int bank);
    beat_rows = '0;
    for (int beat = 0; beat < 32; beat++) begin
      for (int k = 0; k < 8; k++) begin
        if ((8 * beat + k) % NUM_BANKS == bank)
          beat_rows[5 * beat +: 5] = 5'((8 * beat + k) / NUM_BANKS);
      end
    end
  endfunction

  // ASSERTIONS
  // The checks below start once an edge has seen the reset. From power-up the synchronizer lets
  // the first two edges reach the registers before the reset does, so their state means nothing.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // BANK CLEAR AFTER RESET
  // Gates over reset values open in reset too, because a random start can hold the reset low
  // with no falling edge.
  logic clearing;
  logic clear_clk;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clearing || !rst_n),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      clearing <= clear_addr != 8'hff;
    end
  end

  // Slot s gets tag s - 8 so that none of the first eight events matches a cleared word
  assign clear_valid = clearing;
  assign clear_tag = {5'b11111, clear_addr[7:5]};
  assign core_busy = clearing;
  assign lane_open = !clearing && ctrl_enable;

  // STATE
  logic [7:0] event_number;                   // open event, or the next to start
  logic [3:0] active;                         // lane still admitting the open event
  logic [3:0] discard;                        // lane dropping its held event
  logic [3:0] sat_out;                        // lane sat out the last started event
  logic       aligned;
  logic [5:0] last_tag;
  logic       error_pending;
  logic [3:0] grant;                          // enough credits for this lane's rank
  logic [1:0] rotation;                       // lane that ranks first for credits

  logic [7:0] slot_busy;
  logic [7:0] slot_closed;
  logic [7:0] closed_seen;
  logic [7:0] slot_error;
  logic [5:0] slot_tag [8];
  logic [7:0] pending_seen;

  // TAG ORDER AT THE LANE HEADS
  logic [5:0] tags [4];
  logic [3:0] sits_out;
  logic [3:0] stale;
  logic [3:0] repeat_out;
  logic       unordered;
  logic [3:0] cut;
  logic       realign;
  logic [5:0] event_tag;

  always_comb begin
    for (int l = 0; l < 4; l++)
      tags[l] = head_tag[6 * l +: 6];
  end

  // Oldest tag takes part
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sits_out[l] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (m != l && tags[m] != tags[l] && !newer(tags[m], tags[l]))
          sits_out[l] = 1'b1;
      end
    end
  end

  // Tags that no lane can be ordered against (a cycle, or two tags 32 apart) discard every lane.
  // A single corrupted word gives this only as one tag 32 from the others, and keeping any one
  // lane's tag could let that lane join an event 32 away.
  assign unordered = &sits_out;

  // Stale and repeated sit-outs count only while aligned. Before the lanes first agree, LAST can
  // come from a corrupted word, and good lanes would then discard until their tags wrap.
  always_comb begin
    event_tag = '0;
    for (int l = 0; l < 4; l++) begin
      stale[l] = aligned && !newer(tags[l], last_tag);
      repeat_out[l] = aligned && sat_out[l] && sits_out[l];
      event_tag = event_tag | (tags[l] & {6{!sits_out[l]}});
    end
  end

  // Lanes to discard before the start, one rule at a time
  assign realign = stale == 4'd0 && !unordered && repeat_out != 4'd0;
  assign cut = stale != 4'd0 ? stale : unordered ? 4'b1111 : repeat_out;

  // EVENT START AND ADMISSION
  logic       heads_ready;
  logic       slot_free;
  logic       start;
  logic       discard_start;
  logic [3:0] taking;
  logic [3:0] taking_bound;                   // lanes that can admit this cycle, from flops
  logic [3:0] active_next;
  logic       closing;

  // Start decision
  assign heads_ready = &(head_valid & head_first) && active == 4'd0 && discard == 4'd0;
  assign slot_free = !slot_busy[event_number[2:0]];
  assign start = heads_ready && cut == 4'd0 && slot_free;
  assign discard_start = heads_ready && cut != 4'd0;

  // Admission
  assign taking = active | ({4{start}} & ~sits_out);
  assign taking_bound = active != 4'd0 ? active : 4'b1111;
  assign admit = head_valid & grant & taking;
  assign drop = head_valid & discard;
  assign admit_event = event_number;

  // Event close
  assign active_next = taking & ~(admit & head_last);
  assign closing = taking != 4'd0 && active_next == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      discard <= '0;
      sat_out <= '0;
      aligned <= 1'b0;
      error_pending <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      active <= active_next;
      discard <= (discard & ~(drop & head_last)) | ({4{discard_start}} & cut);
      tag_error <= discard_start || (start && sits_out != 4'd0);

      if (discard_start)
        error_pending <= 1'b1;

      // A lane cut for sitting out twice realigns by tag order, so that a lane two events ahead
      // sits out until the others reach it instead of losing an event at every start.
      if (discard_start && realign) begin
        sat_out <= sat_out & ~repeat_out;
        aligned <= 1'b0;
      end

      if (start) begin
        sat_out <= sits_out;
        error_pending <= 1'b0;
        if (sits_out == 4'd0)
          aligned <= 1'b1;
      end

      assert (!reset_seen || admit == 4'd0 || !clearing);
    end
  end

  // EVENT NUMBER AND LAST
  // LAST means nothing before the first start, so its gate need not open in reset.
  logic event_clk;
  logic last_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (closing || !rst_n),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (last_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n)
      event_number <= '0;
    else
      event_number <= event_number + 8'd1;
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n)
      last_tag <= '0;
    else
      last_tag <= event_tag;
  end

  // CREDITS
  logic [CREDIT_WIDTH-1:0] credit [NUM_BANKS];  // last cycle's admissions not yet taken
  logic [2:0]              returned [NUM_BANKS];
  logic [3:0]              admitted;
  logic [2:0]              admitted_count;
  logic [2:0]              admit_count;
  logic [SUM_WIDTH-1:0]    credit_held [NUM_BANKS];
  logic [SUM_WIDTH-1:0]    credit_base [NUM_BANKS];
  logic [4:1]              enough;
  logic [1:0]              rank [4];

  assign admitted_count = 3'(admitted[0]) + 3'(admitted[1]) + 3'(admitted[2]) + 3'(admitted[3]);
  assign admit_count = 3'(admit[0]) + 3'(admit[1]) + 3'(admit[2]) + 3'(admit[3]);

  // Lane l, ranked r among the lanes that can still admit, is granted while every bank holds r+1
  // credits. The rank rotates so that the lanes of one event finish together.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      rank[l] = '0;
      for (int m = 0; m < 4; m++) begin
        if (taking_bound[m] && 2'(m - 32'(rotation)) < 2'(l - 32'(rotation)))
          rank[l] = rank[l] + 2'd1;
      end
    end
  end

  // Bank credits, crossbar refund added last
  always_comb begin
    enough = '1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_held[b] = SUM_WIDTH'(credit[b]) + SUM_WIDTH'(returned[b]) - SUM_WIDTH'(admitted_count);
      credit_base[b] = credit_held[b] + SUM_WIDTH'(xb_refund[3 * b +: 3]);
      for (int m = 1; m <= 4; m++) begin
        if (credit_base[b] < SUM_WIDTH'(m))
          enough[m] = 1'b0;
      end
    end
  end

  // Grant by rank
  always_comb begin
    for (int l = 0; l < 4; l++)
      grant[l] = enough[3'(rank[l]) + 3'd1];
  end

  // Queue returns are registered first because they depend on this cycle's drain reads at the
  // far banks. Handing a credit back one cycle late is always safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit[b] <= CREDIT_WIDTH'(QUEUE_DEPTH);
        returned[b] <= '0;
      end
      admitted <= '0;
      rotation <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit[b] <= CREDIT_WIDTH'(credit_base[b]);
        returned[b] <= credit_return[3 * b +: 3];
      end
      admitted <= admit;
      rotation <= rotation + 2'd1;

      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!reset_seen || credit_base[b] >= SUM_WIDTH'(admit_count));
        assert (!reset_seen || credit_base[b] <= SUM_WIDTH'(QUEUE_DEPTH));
      end
    end
  end

  // SLOT STATE
  logic [7:0] pending_any;
  logic       last_beat_out;

  // Pending masks
  always_comb begin
    pending_any = xb_slots;
    for (int l = 0; l < 4; l++)
      pending_any = pending_any | lane_slots[8 * l +: 8];
    for (int b = 0; b < NUM_BANKS; b++)
      pending_any = pending_any | queue_slots[8 * b +: 8] | bank_slots[8 * b +: 8];
  end

  assign last_beat_out = beat_valid && beat_index == 5'd31;

  // Closure is registered beside the pending masks so that both describe the same cycle. The
  // update admitted with the last word is seen in the masks only one edge after it is admitted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_closed <= '0;
      closed_seen <= '0;
      pending_seen <= '0;
      event_sent <= 1'b0;
    end else begin
      closed_seen <= slot_closed;
      pending_seen <= pending_any;
      event_sent <= last_beat_out;

      if (start)
        slot_busy[event_number[2:0]] <= 1'b1;

      if (closing)
        slot_closed[event_number[2:0]] <= 1'b1;

      assert (!reset_seen || !start || !slot_busy[event_number[2:0]]);

      // Free the slot on the clear write of its last beat
      if (last_beat_out) begin
        slot_busy[beat_event[2:0]] <= 1'b0;
        slot_closed[beat_event[2:0]] <= 1'b0;
      end
    end
  end

  // SLOT TAG AND ERROR
  // A slot's tag and error are read only for a drained event, which started in that slot, so
  // their gates need not open in reset.
  for (genvar s = 0; s < 8; s++) begin : slot
    logic       slot_enable;
    logic       slot_clk;
    logic [5:0] tag;
    logic       error;

    assign slot_enable = start && event_number[2:0] == 3'(s);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        error <= 1'b0;
      end else begin
        tag <= event_tag;
        error <= error_pending || sits_out != 4'd0;
      end
    end

    assign slot_tag[s] = tag;
    assign slot_error[s] = error;
  end

  // DRAIN
  logic [7:0] drain_number;                   // next event to drain
  logic       draining;
  logic [4:0] beat;
  logic       drain_go;
  logic       drain_on;
  logic       read_valid;
  logic [4:0] read_beat;
  logic [7:0] read_event;

  assign drain_go = !draining && closed_seen[drain_number[2:0]] && !pending_seen[drain_number[2:0]];
  assign drain_on = drain_go || draining;
  assign drain_slot = drain_number[2:0];
  assign drain_event = drain_number;

  for (genvar j = 0; j < NUM_BANKS; j++) begin : bank_map
    localparam logic [31:0] READS = beat_reads(j);
    localparam logic [159:0] ROWS = beat_rows(j);

    assign drain_read[j] = drain_on && READS[beat];
    assign drain_row[5 * j +: 5] = ROWS[5 * beat +: 5];
  end

  // Drain counters
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_on || !rst_n),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_number <= '0;
      draining <= 1'b0;
      beat <= '0;
    end else begin
      beat <= beat + 5'd1;
      draining <= beat != 5'd31;
      drain_number <= drain_number + 8'(beat == 5'd31);
    end
  end

  always_ff @(posedge clk)
    if (rst_n)
      assert (!reset_seen || !drain_go || slot_busy[drain_number[2:0]]);

  // BEAT PIPELINE
  // A valid bit loads 1 on an edge that its gate should shut out, so a gate that fails open
  // sends a false beat.
  logic read_enable;
  logic read_clk;
  logic beat_enable;
  logic beat_clk;

  assign read_enable = drain_on || read_valid;
  assign beat_enable = read_valid || beat_valid;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_beat <= '0;
      read_event <= '0;
    end else begin
      read_valid <= drain_on || !read_enable;
      read_beat <= beat;
      read_event <= drain_number;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      beat_event <= '0;
    end else begin
      beat_valid <= read_valid || !beat_enable;
      beat_index <= read_beat;
      beat_event <= read_event;
    end
  end

  // Tag and error stay in the slot until its next start, which waits for the last beat
  assign beat_tag = slot_tag[beat_event[2:0]];
  assign beat_error = slot_error[beat_event[2:0]];

endmodule
