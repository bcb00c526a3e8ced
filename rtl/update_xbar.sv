// Crossbar that hands each bank the split of every lane addressed to it.
module update_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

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

  // ENTRY REGISTERS
  for (genvar e = 0; e < NUM_BANKS * 4; e++) begin : entry
    logic        entry_enable;
    logic        entry_clk;
    logic        valid;
    logic [4:0]  row;
    logic [15:0] value;
    logic [7:0]  event_number;

    assign entry_enable = match[e] | valid;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // The valid bit loads 1 on an edge that the gate should shut out, so a gate that fails open
    // shows as false updates at the bank.
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= match[e] | ~valid;
    end

    always_ff @(posedge entry_clk) begin
      row <= row_next[5 * e +: 5];
      value <= value_next[16 * e +: 16];
      event_number <= split_event[8 * (e % 4) +: 8];
    end

    assign xb_valid[e] = valid;
    assign xb_row[5 * e +: 5] = row;
    assign xb_value[16 * e +: 16] = value;
    assign xb_event[8 * e +: 8] = event_number;
  end

  // REFUND AND SLOT REGISTERS
  // The gate opens in reset because a random start can hold the reset low with no falling edge.
  logic control_enable;
  logic control_clk;

  assign control_enable = cell_valid != 4'd0 || xb_refund != '0 || !rst_n;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // Slots load all ones on an edge that the gate should shut out, so a gate that fails open holds
  // every drain back.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_refund <= '0;
      xb_slots <= 8'd0;
    end else begin
      xb_refund <= refund_next;
      xb_slots <= slots_next | {8{!control_enable}};
    end
  end

endmodule
