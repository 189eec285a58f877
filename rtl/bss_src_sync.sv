// We bring a source's lock, Gray word pointer and block sum into the core. The
// pointer goes through three stages against the lock's two, so when the source
// domain resets and its pointer drops to zero, the lock is seen to fall first. The
// word count is registered after the Gray conversion and follows a new pointer on
// the fourth core edge, counting the one that first samples it. A block sum is
// taken on its toggle only while the lock is seen high.
module bss_src_sync (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        src_lock,
  input  logic [10:0] gray_word,
  input  logic [12:0] block_sum,
  input  logic        block_toggle,
  output logic        lock_sync,
  output logic [10:0] words,
  output logic        sum_valid,
  output logic [12:0] sum
);

  logic [10:0] gray_sync;
  logic [10:0] binary;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        block_arrived;

  // synchronizers
  bss_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_lock_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (src_lock),
    .sync_out (lock_sync)
  );

  bss_sync #(
    .WIDTH  (11),
    .STAGES (3)
  ) u_gray_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (gray_word),
    .sync_out (gray_sync)
  );

  // The toggle's four stages against the lock's two make the core see the
  // lock fall first whenever the source reset races the edge that ends a
  // block, so a sum caught half loaded is never taken.
  bss_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_toggle_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (block_toggle),
    .sync_out (toggle_sync)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      binary[i] = ^(gray_sync >> i);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= 11'd0;
    end else begin
      words <= binary;
    end
  end

  assign block_arrived = (toggle_sync != toggle_seen) && lock_sync;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      sum_valid   <= 1'b0;
      sum         <= 13'd0;
    end else begin
      toggle_seen <= toggle_sync;
      sum_valid   <= block_arrived;
      if (block_arrived) begin
        sum <= block_sum;
      end
    end
  end

endmodule
