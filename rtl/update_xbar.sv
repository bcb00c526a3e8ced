// Crossbar that hands each bank the split of every lane addressed to it.
module update_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                cell_valid,
  input  logic [15:0]               split_valid,
  input  logic [63:0]               split_bank,
  input  logic [79:0]               split_row,
  input  logic [255:0]              split_value,
  input  logic [31:0]               split_event,

  output logic [NUM_BANKS*4-1:0]    xb_valid,
  output logic [NUM_BANKS*4*5-1:0]  xb_row,
  output logic [NUM_BANKS*4*16-1:0] xb_value,
  output logic [NUM_BANKS*4*8-1:0]  xb_event,
  output logic [NUM_BANKS*3-1:0]    xb_refund,
  output logic [7:0]                xb_slots
);

  // BANK SELECT
  logic [NUM_BANKS*4-1:0]    match;
  logic [NUM_BANKS*4*5-1:0]  row_next;
  logic [NUM_BANKS*4*16-1:0] value_next;
  logic [NUM_BANKS*4*8-1:0]  event_next;
  logic [NUM_BANKS*4-1:0]    refunded;
  logic [NUM_BANKS*3-1:0]    refund_next;

  // A lane names a bank in at most one split, so the selects are one-hot and unused
  // positions carry zero.
  always_comb begin
    int entry;
    int split;
    for (int b = 0; b < NUM_BANKS; b++) begin
      refund_next[3 * b +: 3] = 3'd0;
      for (int l = 0; l < 4; l++) begin
        entry = 4 * b + l;
        match[entry] = 1'b0;
        row_next[5 * entry +: 5] = 5'd0;
        value_next[16 * entry +: 16] = 16'd0;
        for (int k = 0; k < 4; k++) begin
          split = 4 * l + k;
          if (split_valid[split] && 32'(split_bank[4 * split +: 4]) == b) begin
            match[entry] = 1'b1;
            row_next[5 * entry +: 5] = row_next[5 * entry +: 5] | split_row[5 * split +: 5];
            value_next[16 * entry +: 16] = value_next[16 * entry +: 16] | split_value[16 * split +: 16];
          end
        end
        event_next[8 * entry +: 8] = match[entry] ? split_event[8 * l +: 8] : 8'd0;
        refunded[entry] = cell_valid[l] & ~match[entry];
        refund_next[3 * b +: 3] = refund_next[3 * b +: 3] + 3'(refunded[entry]);
      end
    end
  end

  // SLOTS IN FLIGHT
  logic [7:0] slots_next;

  always_comb begin
    slots_next = 8'd0;
    for (int l = 0; l < 4; l++) begin
      if (split_valid[4 * l +: 4] != 4'd0)
        slots_next[split_event[8 * l +: 3]] = 1'b1;
    end
  end

  // CROSSBAR REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_valid <= '0;
      xb_refund <= '0;
      xb_slots <= 8'd0;
    end else begin
      xb_valid <= match;
      xb_refund <= refund_next;
      xb_slots <= slots_next;
    end
  end

  always_ff @(posedge clk) begin
    xb_row <= row_next;
    xb_value <= value_next;
    xb_event <= event_next;
  end

endmodule
