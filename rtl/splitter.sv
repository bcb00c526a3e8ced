// Trigger-cell-to-tower energy splitter for one endcap sector.
module splitter #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic [31:0]  tc0_data,
  input  logic [31:0]  tc1_data,
  input  logic [31:0]  tc2_data,
  input  logic [31:0]  tc3_data,
  input  logic         tc0_valid,
  input  logic         tc1_valid,
  input  logic         tc2_valid,
  input  logic         tc3_valid,
  output logic         tc0_ready,
  output logic         tc1_ready,
  output logic         tc2_ready,
  output logic         tc3_ready,

  output logic [127:0] ts_sum,
  output logic [5:0]   ts_tag,
  output logic         ts_valid,
  output logic         ts_first,
  output logic         ts_last,
  output logic         ts_error,

  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NB = NUM_BANKS;

  // Chains are stitched after placement and drive these pins there
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // LANE TO SEQUENCER
  logic [3:0]   tc_ready;
  logic         lane_open;
  logic [3:0]   head_valid;
  logic [3:0]   head_first;
  logic [3:0]   head_last;
  logic [23:0]  head_tag;
  logic [3:0]   admit;
  logic [3:0]   drop;
  logic [7:0]   admit_event;
  logic [31:0]  lane_slots;

  assign tc0_ready = tc_ready[0];
  assign tc1_ready = tc_ready[1];
  assign tc2_ready = tc_ready[2];
  assign tc3_ready = tc_ready[3];

  // LANE TO CROSSBAR
  logic [3:0]   cell_valid;
  logic [15:0]  split_valid;
  logic [63:0]  split_bank;
  logic [79:0]  split_row;
  logic [255:0] split_value;
  logic [31:0]  split_event;
  logic [3:0]   split_conflict;
  logic [3:0]   row_range;

  // LUT ACCESS
  logic [3:0]   lut_req;
  logic         lut_we;
  logic [8:0]   lut_addr;
  logic [63:0]  lut_wdata;
  logic [255:0] lut_rdata;

  // LANES
  lane_front #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tc_data        (tc0_data),
    .tc_valid       (tc0_valid),
    .tc_ready       (tc_ready[0]),
    .lane_open      (lane_open),
    .head_valid     (head_valid[0]),
    .head_first     (head_first[0]),
    .head_last      (head_last[0]),
    .head_tag       (head_tag[5:0]),
    .admit          (admit[0]),
    .drop           (drop[0]),
    .admit_event    (admit_event),
    .lut_req        (lut_req[0]),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_wdata      (lut_wdata),
    .lut_rdata      (lut_rdata[63:0]),
    .cell_valid     (cell_valid[0]),
    .split_valid    (split_valid[3:0]),
    .split_bank     (split_bank[15:0]),
    .split_row      (split_row[19:0]),
    .split_value    (split_value[63:0]),
    .split_event    (split_event[7:0]),
    .stage_slots    (lane_slots[7:0]),
    .split_conflict (split_conflict[0]),
    .row_range      (row_range[0])
  );

  lane_front #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tc_data        (tc1_data),
    .tc_valid       (tc1_valid),
    .tc_ready       (tc_ready[1]),
    .lane_open      (lane_open),
    .head_valid     (head_valid[1]),
    .head_first     (head_first[1]),
    .head_last      (head_last[1]),
    .head_tag       (head_tag[11:6]),
    .admit          (admit[1]),
    .drop           (drop[1]),
    .admit_event    (admit_event),
    .lut_req        (lut_req[1]),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_wdata      (lut_wdata),
    .lut_rdata      (lut_rdata[127:64]),
    .cell_valid     (cell_valid[1]),
    .split_valid    (split_valid[7:4]),
    .split_bank     (split_bank[31:16]),
    .split_row      (split_row[39:20]),
    .split_value    (split_value[127:64]),
    .split_event    (split_event[15:8]),
    .stage_slots    (lane_slots[15:8]),
    .split_conflict (split_conflict[1]),
    .row_range      (row_range[1])
  );

  lane_front #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tc_data        (tc2_data),
    .tc_valid       (tc2_valid),
    .tc_ready       (tc_ready[2]),
    .lane_open      (lane_open),
    .head_valid     (head_valid[2]),
    .head_first     (head_first[2]),
    .head_last      (head_last[2]),
    .head_tag       (head_tag[17:12]),
    .admit          (admit[2]),
    .drop           (drop[2]),
    .admit_event    (admit_event),
    .lut_req        (lut_req[2]),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_wdata      (lut_wdata),
    .lut_rdata      (lut_rdata[191:128]),
    .cell_valid     (cell_valid[2]),
    .split_valid    (split_valid[11:8]),
    .split_bank     (split_bank[47:32]),
    .split_row      (split_row[59:40]),
    .split_value    (split_value[191:128]),
    .split_event    (split_event[23:16]),
    .stage_slots    (lane_slots[23:16]),
    .split_conflict (split_conflict[2]),
    .row_range      (row_range[2])
  );

  lane_front #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tc_data        (tc3_data),
    .tc_valid       (tc3_valid),
    .tc_ready       (tc_ready[3]),
    .lane_open      (lane_open),
    .head_valid     (head_valid[3]),
    .head_first     (head_first[3]),
    .head_last      (head_last[3]),
    .head_tag       (head_tag[23:18]),
    .admit          (admit[3]),
    .drop           (drop[3]),
    .admit_event    (admit_event),
    .lut_req        (lut_req[3]),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_wdata      (lut_wdata),
    .lut_rdata      (lut_rdata[255:192]),
    .cell_valid     (cell_valid[3]),
    .split_valid    (split_valid[15:12]),
    .split_bank     (split_bank[63:48]),
    .split_row      (split_row[79:60]),
    .split_value    (split_value[255:192]),
    .split_event    (split_event[31:24]),
    .stage_slots    (lane_slots[31:24]),
    .split_conflict (split_conflict[3]),
    .row_range      (row_range[3])
  );

  // CROSSBAR
  logic [NB*4-1:0]    xb_valid;
  logic [NB*4*5-1:0]  xb_row;
  logic [NB*4*16-1:0] xb_value;
  logic [NB*4*8-1:0]  xb_event;
  logic [NB*3-1:0]    xb_refund;
  logic [7:0]         xb_slots;

  update_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cell_valid  (cell_valid),
    .split_valid (split_valid),
    .split_bank  (split_bank),
    .split_row   (split_row),
    .split_value (split_value),
    .split_event (split_event),
    .xb_valid    (xb_valid),
    .xb_row      (xb_row),
    .xb_value    (xb_value),
    .xb_event    (xb_event),
    .xb_refund   (xb_refund),
    .xb_slots    (xb_slots)
  );

  // BANKS
  logic [NB*3-1:0]  credit_return;
  logic [NB*8-1:0]  queue_slots;
  logic [NB*8-1:0]  bank_slots;
  logic [NB*32-1:0] rd_word;
  logic [NB-1:0]    drain_read;
  logic [NB*5-1:0]  drain_row;
  logic [2:0]       drain_slot;
  logic [7:0]       drain_event;
  logic             clear_valid;
  logic [7:0]       clear_addr;
  logic [7:0]       clear_tag;

  for (genvar b = 0; b < NB; b++) begin : bank
    logic        bank_enable;
    logic        bank_clk;
    logic        queue_active;
    logic        bank_active;
    logic        issue_valid;
    logic [4:0]  issue_row;
    logic [7:0]  issue_event;
    logic [23:0] issue_value;

    assign bank_enable = xb_valid[4 * b +: 4] != 4'd0 || queue_active || bank_active || drain_read[b] || clear_valid || !core_rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    merge_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk           (bank_clk),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .in_valid      (xb_valid[4 * b +: 4]),
      .in_row        (xb_row[20 * b +: 20]),
      .in_event      (xb_event[32 * b +: 32]),
      .in_value      (xb_value[64 * b +: 64]),
      .issue_block   (drain_read[b]),
      .issue_valid   (issue_valid),
      .issue_row     (issue_row),
      .issue_event   (issue_event),
      .issue_value   (issue_value),
      .credit_return (credit_return[3 * b +: 3]),
      .pending_slots (queue_slots[8 * b +: 8]),
      .active        (queue_active)
    );

    accum_bank u_bank (
      .clk           (bank_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_row     (issue_row),
      .issue_event   (issue_event),
      .issue_value   (issue_value),
      .drain_read    (drain_read[b]),
      .drain_row     (drain_row[5 * b +: 5]),
      .drain_slot    (drain_slot),
      .drain_event   (drain_event),
      .clear_valid   (clear_valid),
      .clear_addr    (clear_addr),
      .clear_tag     (clear_tag),
      .rd_word       (rd_word[32 * b +: 32]),
      .pending_slots (bank_slots[8 * b +: 8]),
      .active        (bank_active)
    );
  end

  // SEQUENCER
  logic       ctrl_enable;
  logic       core_busy;
  logic       tag_error;
  logic       event_sent;
  logic       beat_valid;
  logic [4:0] beat_index;
  logic [7:0] beat_event;
  logic [5:0] beat_tag;
  logic       beat_error;

  sequencer #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_tag      (head_tag),
    .admit         (admit),
    .drop          (drop),
    .admit_event   (admit_event),
    .lane_open     (lane_open),
    .ctrl_enable   (ctrl_enable),
    .lane_slots    (lane_slots),
    .xb_refund     (xb_refund),
    .xb_slots      (xb_slots),
    .credit_return (credit_return),
    .queue_slots   (queue_slots),
    .bank_slots    (bank_slots),
    .drain_read    (drain_read),
    .drain_row     (drain_row),
    .drain_slot    (drain_slot),
    .drain_event   (drain_event),
    .clear_valid   (clear_valid),
    .clear_addr    (clear_addr),
    .clear_tag     (clear_tag),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_event    (beat_event),
    .beat_tag      (beat_tag),
    .beat_error    (beat_error),
    .core_busy     (core_busy),
    .tag_error     (tag_error),
    .event_sent    (event_sent)
  );

  // DRAIN
  drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_word    (rd_word),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_event (beat_event),
    .beat_tag   (beat_tag),
    .beat_error (beat_error),
    .ts_sum     (ts_sum),
    .ts_tag     (ts_tag),
    .ts_valid   (ts_valid),
    .ts_first   (ts_first),
    .ts_last    (ts_last),
    .ts_error   (ts_error)
  );

  // REGISTERS
  axi_slave #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_axi (
    .axi_aclk       (axi_aclk),
    .axi_rst_n      (axi_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .core_busy      (core_busy),
    .lut_req        (lut_req),
    .lut_we         (lut_we),
    .lut_addr       (lut_addr),
    .lut_wdata      (lut_wdata),
    .lut_rdata      (lut_rdata),
    .ctrl_enable    (ctrl_enable),
    .tag_error      (tag_error),
    .event_sent     (event_sent),
    .split_conflict (split_conflict),
    .row_range      (row_range)
  );

endmodule
