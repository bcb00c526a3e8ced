// Times at the ports that bound the workload's event stream, for a windowed power run.
module event_window (
  input logic       clk,
  input logic [3:0] admit,
  input logic       beat_last
);

  bit started = 1'b0;
  int events = 0;

  always @(posedge clk) begin
    if (!started && admit != 4'd0) begin
      started = 1'b1;
      $display("window: first admission %0.3f ns", $realtime);
    end
    if (beat_last === 1'b1) begin
      events++;
      $display("window: event %0d last beat %0.3f ns", events, $realtime);
    end
  end

endmodule

bind splitter event_window u_event_window (
  .clk       (clk),
  .admit     ({tc3_valid & tc3_ready, tc2_valid & tc2_ready, tc1_valid & tc1_ready, tc0_valid & tc0_ready}),
  .beat_last (ts_valid & ts_last)
);
