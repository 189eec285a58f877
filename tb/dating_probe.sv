// Probe of the search unit for run dating, bound in by make bench alone
module dating_probe (
  input logic       clk,
  input logic [3:0] dating,
  input logic       origin_now,
  input logic       settling,
  input logic       base_tick
);

  string test_name;
  bit    armed = 1'b0;
  bit    dated = 1'b0;
  bit    alone = 1'b0;
  int    meets = 0;
  int    meets_alone = 0;

  // A lead taken in the cycle after a dating reads the head at the old
  // expected offset, since the heads are registered a cycle behind. A window
  // or join in the dating's own cycle settles the heads anyway, so those
  // meets are counted apart.
  always @(posedge clk) begin
    if (armed) begin
      if (dated && base_tick) begin
        meets++;
        if (alone) meets_alone++;
      end
      dated = (dating != 4'd0) && !origin_now;
      alone = !settling;
    end
  end

  // The bench must not reach into the design, and the sign-off builds it
  // without this file, so the count reaches the verdict through the bench's
  // run_end event and fail task.
  initial begin
    armed = $value$plusargs("test=%s", test_name) && test_name == "dating";
    if (armed) begin
      @(bangkok_bss_tb.run_end);
      $display("FIGURE dating_meets_base_word %0d", meets);
      $display("FIGURE dating_meets_base_word_alone %0d", meets_alone);
      if (meets_alone == 0)
        bangkok_bss_tb.fail("no dating met the base's new word in the next core cycle without a window or join beside it");
    end
  end

endmodule

bind bss_search dating_probe u_dating_probe (
  .clk        (clk),
  .dating     (dating),
  .origin_now (origin_now),
  .settling   (window_go || join_take || phase == APPLY),
  .base_tick  (base_tick)
);
