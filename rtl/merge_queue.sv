// Update queue of one accumulator bank, merging updates to the same tower.
module merge_queue #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  in_valid,
  input  logic [19:0] in_row,
  input  logic [31:0] in_event,
  input  logic [63:0] in_value,
  input  logic        issue_block,
  output logic        issue_valid,
  output logic [4:0]  issue_row,
  output logic [7:0]  issue_event,
  output logic [23:0] issue_value,
  output logic [2:0]  credit_return,
  output logic [7:0]  pending_slots,
  output logic        active
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  typedef logic [INDEX_BITS-1:0] index_t;

  // Wrap explicitly so that the depth need not be a power of two.
  function automatic index_t advance(index_t pointer, logic [2:0] step);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, pointer} + (INDEX_BITS + 1)'(step);
    if (sum >= (INDEX_BITS + 1)'(QUEUE_DEPTH))
      sum = sum - (INDEX_BITS + 1)'(QUEUE_DEPTH);
    return sum[INDEX_BITS-1:0];
  endfunction

  // QUEUE STATE
  // Packed, so that no tool takes them for memories with a write clock per entry.
  logic [QUEUE_DEPTH-1:0]       entry_valid;
  logic [QUEUE_DEPTH-1:0][7:0]  entry_event;
  logic [QUEUE_DEPTH-1:0][4:0]  entry_row;
  logic [QUEUE_DEPTH-1:0][23:0] entry_value;
  index_t                       head;
  index_t                       tail;

  // ISSUE
  logic                   issue_go;
  logic [QUEUE_DEPTH-1:0] issue_entry;

  assign issue_go = entry_valid[head] && !issue_block;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++)
      issue_entry[e] = issue_go && head == index_t'(e);
  end

  assign issue_valid = issue_go;
  assign issue_row = entry_row[head];
  assign issue_event = entry_event[head];
  assign issue_value = entry_value[head];

  // INCOMING GROUPS
  logic [7:0]  lane_key    [4];
  logic [3:0]  same_key    [4];  // [j][i]: lane i is valid with lane j's key
  logic [3:0]  leader;
  logic [17:0] group_total [4];

  always_comb begin
    for (int j = 0; j < 4; j++)
      lane_key[j] = {in_event[8*j +: 3], in_row[5*j +: 5]};
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++)
        same_key[j][i] = in_valid[i] && lane_key[i] == lane_key[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++)
      leader[j] = in_valid[j] && (same_key[j] & 4'((1 << j) - 1)) == 4'd0;
  end

  // A leader's total takes in the later lanes of its group, which are all that can share its key.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_total[j] = 18'(in_value[16*j +: 16]);
      for (int i = j + 1; i < 4; i++) begin
        if (same_key[j][i])
          group_total[j] = group_total[j] + 18'(in_value[16*i +: 16]);
      end
    end
  end

  // MATCH AGAINST ENTRIES
  logic [QUEUE_DEPTH-1:0] entry_match [4];
  logic [3:0]             lane_merged;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++)
        entry_match[j][e] = in_valid[j] && entry_valid[e] && !issue_entry[e]
                            && {entry_event[e][2:0], entry_row[e]} == lane_key[j];
      lane_merged[j] = |entry_match[j];
    end
  end

  // ALLOCATION AT THE TAIL
  logic [3:0]             allocate;
  logic [1:0]             allocate_offset [4];
  logic [2:0]             allocate_count;
  index_t                 allocate_index  [4];
  logic [QUEUE_DEPTH-1:0] allocate_entry  [4];
  logic [QUEUE_DEPTH-1:0] entry_load;

  assign allocate = leader & ~lane_merged;

  assign allocate_offset[0] = 2'd0;
  assign allocate_offset[1] = 2'(allocate[0]);
  assign allocate_offset[2] = 2'(allocate[0]) + 2'(allocate[1]);
  assign allocate_offset[3] = 2'(allocate[0]) + 2'(allocate[1]) + 2'(allocate[2]);
  assign allocate_count = 3'(allocate[0]) + 3'(allocate[1]) + 3'(allocate[2]) + 3'(allocate[3]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      allocate_index[j] = advance(tail, 3'(allocate_offset[j]));
      for (int e = 0; e < QUEUE_DEPTH; e++)
        allocate_entry[j][e] = allocate[j] && allocate_index[j] == index_t'(e);
    end
  end

  always_comb begin
    entry_load = '0;
    for (int j = 0; j < 4; j++)
      entry_load = entry_load | allocate_entry[j];
  end

  // ENTRY UPDATE
  // An entry takes at most one group total per edge: one leader per key, and an allocated entry
  // matches no lane. Every lane of a group matches the same entries as its leader.
  logic [3:0]             take_next   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_merge;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [17:0]            entry_added [QUEUE_DEPTH];
  logic [23:0]            entry_sum   [QUEUE_DEPTH];
  logic [7:0]             load_event  [QUEUE_DEPTH];
  logic [4:0]             load_row    [QUEUE_DEPTH];

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_merge[e] = 1'b0;
      entry_added[e] = '0;
      load_event[e] = '0;
      load_row[e] = '0;
      for (int j = 0; j < 4; j++) begin
        take_next[e][j] = (entry_match[j][e] && leader[j]) || allocate_entry[j][e];
        entry_merge[e] = entry_merge[e] | entry_match[j][e];
        if (take_next[e][j])
          entry_added[e] = entry_added[e] | group_total[j];
        if (allocate_entry[j][e]) begin
          load_event[e] = load_event[e] | in_event[8*j +: 8];
          load_row[e] = load_row[e] | in_row[5*j +: 5];
        end
      end
      entry_write[e] = entry_merge[e] || entry_load[e];
      entry_sum[e] = (entry_merge[e] ? entry_value[e] : 24'd0) + 24'(entry_added[e]);
    end
  end

  // ASSERTIONS
  // The checks below start once an edge has seen the reset. From power-up the synchronizer lets
  // the first two edges reach the registers before the reset does, so their state means nothing.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      entry_valid <= (entry_valid & ~issue_entry) | entry_load;
      if (issue_go)
        head <= advance(head, 3'd1);
      tail <= advance(tail, allocate_count);
      // The credits leave room for every insert, so an allocation never lands on an entry that stays valid.
      assert (!reset_seen || (entry_load & entry_valid & ~issue_entry) == '0);
    end
  end

  // ENTRY REGISTERS
  // Each entry's value and key sit behind their own clock gates with no hold path, so a gate
  // that opens without a write clears what it covers.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic value_clk;
    logic key_clk;

    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .gclk        (value_clk)
    );

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_enable),
      .gclk        (key_clk)
    );

    always_ff @(posedge value_clk) begin
      entry_value[e] <= entry_sum[e];
    end

    always_ff @(posedge key_clk) begin
      entry_event[e] <= load_event[e];
      entry_row[e] <= load_row[e];
    end
  end

  // CREDITS AND STATUS
  assign credit_return = 3'(issue_go) + 3'(in_valid[0] && !allocate[0]) + 3'(in_valid[1] && !allocate[1])
                         + 3'(in_valid[2] && !allocate[2]) + 3'(in_valid[3] && !allocate[3]);

  always_comb begin
    pending_slots = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (entry_valid[e])
        pending_slots[entry_event[e][2:0]] = 1'b1;
    end
  end

  assign active = |entry_valid;

endmodule
