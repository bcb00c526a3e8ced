// One trigger-cell lane from its pins to the four rounded split products.
module lane_front #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] tc_data,
  input  logic        tc_valid,
  output logic        tc_ready,
  input  logic        lane_open,

  output logic        head_valid,
  output logic        head_first,
  output logic        head_last,
  output logic [5:0]  head_tag,
  input  logic        admit,
  input  logic        drop,
  input  logic [7:0]  admit_event,

  input  logic        lut_req,
  input  logic        lut_we,
  input  logic [8:0]  lut_addr,
  input  logic [63:0] lut_wdata,
  output logic [63:0] lut_rdata,

  output logic        cell_valid,
  output logic [3:0]  split_valid,
  output logic [15:0] split_bank,
  output logic [19:0] split_row,
  output logic [63:0] split_value,
  output logic [7:0]  split_event,
  output logic [7:0]  stage_slots,
  output logic        split_conflict,
  output logic        row_range
);

  function automatic logic [7:0] slot_bit(input logic valid, input logic [2:0] slot);
    return {7'd0, valid} << slot;
  endfunction

  // PIN REGISTER
  logic        head_full;
  logic        tail_full;                     // only ever set behind a full head
  logic [31:0] head_word;
  logic [31:0] tail_word;
  logic        dropping;                      // from reset through the first last word
  logic        offered;
  logic        previous_last;                 // last flag of the word consumed most recently

  logic transfer;
  logic consume;
  logic head_full_next;
  logic tail_full_next;
  logic dropping_next;

  assign transfer = tc_valid & tc_ready;
  assign consume = admit | drop | (dropping & head_full);

  assign head_full_next = tail_full | transfer | (head_full & ~consume);
  assign tail_full_next = transfer ? (tail_full | (head_full & ~consume)) : (tail_full & ~consume);
  assign dropping_next = dropping & ~(head_full & head_word[31]);

  // Ready is registered from the occupancy after this edge, so a word offered while ready is
  // high always has an entry, whatever the sequencer does next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
      tc_ready <= 1'b0;
      dropping <= 1'b1;
      offered <= 1'b0;
      previous_last <= 1'b0;
    end else begin
      head_full <= head_full_next;
      tail_full <= tail_full_next;
      tc_ready <= lane_open & ~tail_full_next;
      dropping <= dropping_next;
      offered <= head_full_next & ~dropping_next;
      if (consume)
        previous_last <= head_word[31];
    end
  end

  // Word gates
  // The tail can only take a word while ready is high, and the head only when it empties or
  // moves on and a word can follow.
  logic head_enable;
  logic head_clk;
  logic tail_clk;

  assign head_enable = (consume | ~head_full) & (tail_full | tc_ready);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tc_ready),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= tail_full ? tail_word : tc_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_word <= tc_data;
  end

  // HEAD TO SEQUENCER
  // The head is withheld in the cycle of a table access, which owns the SRAM port then.
  assign head_valid = offered & ~lut_req;
  assign head_first = previous_last;
  assign head_last = head_word[31];
  assign head_tag = head_word[30:25];

  // CLOCK GATE
  logic lane_clk;
  logic gate_enable;
  logic read_pending;
  logic lookup_valid;
  logic word_valid;

  // The pin register's gates take no lane input in their enables, so that the lane inputs reach
  // registers alone. The lane gate also opens in reset, so that the flops behind it are cleared
  // on a clock edge too, since a simulation from a random start can hold the reset low with no
  // falling edge to act on.
  assign gate_enable = head_full | lut_req | read_pending | word_valid | cell_valid | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // FRACTION LOOKUP
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign sram_enable = admit | lut_req;
  assign sram_write = lut_req & lut_we;
  assign sram_addr = lut_req ? lut_addr : head_word[8:0];

  lut_ram u_table (
    .clk    (lane_clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (lut_wdata),
    .rdata  (sram_rdata)
  );

  // STAGE GATES
  // A valid bit loads 1 on an edge that its gate should shut out, so a gate that fails open
  // makes a false cell.
  logic        lookup_enable;
  logic        lookup_clk;
  logic        word_enable;
  logic        word_clk;
  logic        product_enable;
  logic        product_clk;

  // The word stage also opens for a table read over AXI, which leaves its data in lut_word. The
  // product stage opens in reset for the same reason as the lane gate.
  assign lookup_enable = admit | lookup_valid;
  assign word_enable = read_pending | word_valid;
  assign product_enable = word_valid | cell_valid | ~rst_n;

  clock_gate u_lookup_gate (
    .clk         (lane_clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  clock_gate u_word_gate (
    .clk         (lane_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  clock_gate u_product_gate (
    .clk         (lane_clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  // LOOKUP AND WORD STAGES
  logic [7:0]  lookup_event;
  logic [15:0] lookup_energy;
  logic [7:0]  word_event;
  logic [15:0] word_energy;
  logic [63:0] lut_word;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= sram_enable & ~sram_write;
  end

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= admit | ~lookup_enable;
  end

  always_ff @(posedge lookup_clk) begin
    lookup_event <= admit_event;
    lookup_energy <= head_word[24:9];
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= lookup_valid | ~word_enable;
  end

  // The SRAM output only changes after a read, and the gate opens in the cycle after each one.
  always_ff @(posedge word_clk) begin
    word_event <= lookup_event;
    word_energy <= lookup_energy;
    lut_word <= sram_rdata;
  end

  assign lut_rdata = lut_word;

  // SPLIT DECODE
  logic [3:0]  code [4];
  logic [4:0]  row [4];
  logic [6:0]  fraction [4];
  logic [3:0]  enabled;
  logic [3:0]  conflict;
  logic [3:0]  beyond;
  logic [3:0]  keep;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fraction[k] = lut_word[16 * k +: 7];
      row[k] = lut_word[16 * k + 7 +: 5];
      code[k] = lut_word[16 * k + 12 +: 4];
      enabled[k] = 32'(code[k]) < NUM_BANKS;
    end
  end

  // A split loses to any lower-numbered enabled split in the same bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      conflict[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (enabled[j] && code[j] == code[k])
          conflict[k] = 1'b1;
      end
    end
  end

  // Only above 8 banks does a bank hold fewer than the 32 rows that the field can name
  if (NUM_BANKS > 8) begin : tower_range
    always_comb begin
      for (int k = 0; k < 4; k++)
        beyond[k] = enabled[k] && 32'(row[k]) * NUM_BANKS + 32'(code[k]) > 255;
    end
  end else begin : no_tower_range
    assign beyond = 4'd0;
  end

  assign keep = {4{word_valid}} & enabled & ~conflict & ~beyond;

  // ROUNDED PRODUCTS
  logic [22:0] scaled [4];
  logic [15:0] product [4];

  // Fraction 0 stands for the full weight of 128
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] = 23'(word_energy) * 23'(fraction[k]) + 23'd64;
      product[k] = fraction[k] == 7'd0 ? word_energy : scaled[k][22:7];
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      split_valid <= 4'd0;
      split_conflict <= 1'b0;
      row_range <= 1'b0;
    end else begin
      cell_valid <= word_valid | ~product_enable;
      split_valid <= keep;
      split_conflict <= word_valid & (conflict != 4'd0);
      row_range <= word_valid & (beyond != 4'd0);
    end
  end

  always_ff @(posedge product_clk) begin
    split_event <= word_event;
    for (int k = 0; k < 4; k++) begin
      split_bank[4 * k +: 4] <= code[k];
      split_row[5 * k +: 5] <= row[k];
      split_value[16 * k +: 16] <= product[k];
    end
  end

  // PENDING SLOTS
  assign stage_slots = slot_bit(lookup_valid, lookup_event[2:0])
                     | slot_bit(word_valid, word_event[2:0])
                     | slot_bit(cell_valid, split_event[2:0]);

endmodule
