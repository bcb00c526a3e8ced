// Accumulator bank: read-add-write of tower sums with forwarding, and the drain read-clear.
module accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [4:0]  issue_row,
  input  logic [7:0]  issue_event,
  input  logic [23:0] issue_value,
  input  logic        drain_read,
  input  logic [4:0]  drain_row,
  input  logic [2:0]  drain_slot,
  input  logic [7:0]  drain_event,
  input  logic        clear_valid,
  input  logic [7:0]  clear_addr,
  input  logic [7:0]  clear_tag,
  output logic [31:0] rd_word,
  output logic [7:0]  pending_slots,
  output logic        active
);

  // SRAM
  logic        ram_rd_enable;
  logic [7:0]  ram_rd_addr;
  logic [31:0] ram_rd_data;
  logic        ram_wr_enable;
  logic [7:0]  ram_wr_addr;
  logic [31:0] ram_wr_data;

  accum_ram u_ram (
    .clk       (clk),
    .rd_enable (ram_rd_enable),
    .rd_addr   (ram_rd_addr),
    .rd_data   (ram_rd_data),
    .wr_enable (ram_wr_enable),
    .wr_addr   (ram_wr_addr),
    .wr_data   (ram_wr_data)
  );

  // READ PORT
  assign ram_rd_enable = issue_valid || drain_read;
  assign ram_rd_addr = drain_read ? {drain_slot, drain_row} : {issue_event[2:0], issue_row};

  // READ STAGE
  // The update bit loads 1 on an edge that the gate should shut out, so a gate that fails open
  // writes a false sum.
  logic        read_enable;
  logic        read_clk;
  logic        read_update;   // address taken by the SRAM
  logic        read_drain;
  logic [7:0]  read_addr;
  logic [7:0]  read_event;
  logic [23:0] read_value;

  assign read_enable = ram_rd_enable || read_update || read_drain;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_drain <= 1'b0;
    end else begin
      read_update <= issue_valid || !(drain_read || read_update || read_drain);
      read_drain <= drain_read;
    end
  end

  always_ff @(posedge read_clk) begin
    read_addr <= ram_rd_addr;
    read_event <= drain_read ? drain_event : issue_event;
    read_value <= issue_value;
  end

  // ADD STAGE
  logic        add_enable;
  logic        add_clk;
  logic        add_update;    // read data in rd_word
  logic        add_drain;
  logic [7:0]  add_addr;
  logic [7:0]  add_event;
  logic [23:0] add_value;

  assign add_enable = read_update || read_drain || add_update || add_drain;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gclk        (add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_update <= 1'b0;
      add_drain <= 1'b0;
    end else begin
      add_update <= read_update || !(read_drain || add_update || add_drain);
      add_drain <= read_drain;
    end
  end

  // Read data arrives some 5.3 ns after the edge, so it is registered at the SRAM pins before any logic.
  always_ff @(posedge add_clk) begin
    rd_word <= ram_rd_data;
    add_addr <= read_addr;
    add_event <= read_event;
    add_value <= read_value;
  end

  // ASSERTIONS
  // The checks below start once an edge has seen the reset. From power-up the synchronizer lets
  // the first two edges reach the registers before the reset does, so their state means nothing.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (rst_n) begin
      // one user per port and edge
      assert (!reset_seen || !(issue_valid && drain_read));
      assert (!reset_seen || !(clear_valid && (add_update || add_drain)));
    end

  // FORWARD REGISTERS
  // They hold the last two port A writes and carry no valid bit, because the reset clear fills
  // both before the first update can arrive. The gate opens on a write alone.
  logic        forward_clk;
  logic [7:0]  forward1_addr;
  logic [31:0] forward1_word;
  logic [7:0]  forward2_addr;
  logic [31:0] forward2_word;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (ram_wr_enable),
    .test_enable (scan_en),
    .gclk        (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward1_addr <= ram_wr_addr;
    forward1_word <= ram_wr_data;
    forward2_addr <= forward1_addr;
    forward2_word <= forward1_word;
  end

  // SELECT AND ADD
  // The read misses the writes of its own edge and the next one, which the forward registers hold.
  logic [31:0] base_word;
  logic [23:0] base_sum;
  logic [23:0] sum;

  always_comb begin
    if (forward1_addr == add_addr)
      base_word = forward1_word;
    else if (forward2_addr == add_addr)
      base_word = forward2_word;
    else
      base_word = rd_word;
  end

  assign base_sum = base_word[31:24] == add_event ? base_word[23:0] : 24'd0;
  assign sum = base_sum + add_value;

  // WRITE PORT
  // A drained word goes back with sum 0 and the drained event's tag, in the slot its read left free.
  assign ram_wr_enable = add_update || add_drain || clear_valid;
  assign ram_wr_addr = clear_valid ? clear_addr : add_addr;
  assign ram_wr_data = {clear_valid ? clear_tag : add_event, add_update ? sum : 24'd0};

  // STATUS
  always_comb begin
    pending_slots = '0;
    if (read_update)
      pending_slots[read_addr[7:5]] = 1'b1;
    if (add_update)
      pending_slots[add_addr[7:5]] = 1'b1;
  end

  assign active = issue_valid || drain_read || clear_valid || read_update || read_drain || add_update || add_drain;

endmodule
