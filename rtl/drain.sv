// Drain output stage: stale-tag zeroing, saturation and the tower-sum register.
module drain #(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [NUM_BANKS*32-1:0] rd_word,
  input  logic                    beat_valid,
  input  logic [4:0]              beat_index,
  input  logic [7:0]              beat_event,
  input  logic [5:0]              beat_tag,
  input  logic                    beat_error,
  output logic [127:0]            ts_sum,
  output logic [5:0]              ts_tag,
  output logic                    ts_valid,
  output logic                    ts_first,
  output logic                    ts_last,
  output logic                    ts_error
);

  // CLOCK GATE
  // Enabled for a beat and for the cycle after the last one, which returns the outputs to zero, and
  // in reset, so that a start without a reset edge still clears the outputs.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid || ts_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // TOWER SUMS
  logic [127:0] beat_sum;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [7:0]  tower;
      logic [7:0]  bank;
      logic [31:0] word;
      tower = {beat_index, 3'(k)};
      bank = tower % 8'(NUM_BANKS);
      word = rd_word[32*bank +: 32];
      if (word[31:24] != beat_event)
        beat_sum[16*k +: 16] = 16'd0;
      else if (word[23:16] != 8'd0)
        beat_sum[16*k +: 16] = 16'hffff;
      else
        beat_sum[16*k +: 16] = word[15:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_sum <= '0;
      ts_tag <= '0;
      ts_valid <= 1'b0;
      ts_first <= 1'b0;
      ts_last <= 1'b0;
      ts_error <= 1'b0;
    end else begin
      ts_sum <= beat_valid ? beat_sum : 128'd0;
      ts_tag <= beat_valid ? beat_tag : 6'd0;
      ts_valid <= beat_valid;
      ts_first <= beat_valid && beat_index == 5'd0;
      ts_last <= beat_valid && beat_index == 5'd31;
      ts_error <= beat_valid && beat_error;
    end
  end

endmodule
