// Reset synchronizer: asserts at once, releases on two edges of clk
module bss_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic meta;
  logic held;

  // In test mode both the clear and the output come from test_rst_n, so
  // scan shift never meets a reset that the tester does not drive.
  assign clear_n = test_mode ? test_rst_n : arst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_n = test_mode ? test_rst_n : held;

endmodule
