// Each lane shifts its source's hard bits through a LAGS-bit shift register,
// and on every compare step counter j counts whether bit j equals the
// reference bit. We register the broadcast once at the input and again in
// every group of 16 counters, so all counters take each step on the third edge
// after it arrives. After finish, a tree per lane finds the largest count and
// its lag, two compare levels a stage.
module bss_correlator #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [2:0]  lane_active,
  input  logic        clear,
  input  logic        step,
  input  logic [2:0]  compare,
  input  logic        ref_bit,
  input  logic [2:0]  lane_bit,
  input  logic        finish,
  output logic        done,
  output logic [10:0] peak_count0,
  output logic [10:0] peak_count1,
  output logic [10:0] peak_count2,
  output logic [6:0]  peak_lag0,
  output logic [6:0]  peak_lag1,
  output logic [6:0]  peak_lag2
);

  localparam int GROUP  = 16;
  localparam int GROUPS = (LAGS + GROUP - 1) / GROUP;
  localparam int LEVELS = $clog2(LAGS);
  localparam int STAGES = (LEVELS + 1) / 2;

  // Lag bits a tree node needs for the counters it covers
  function automatic int lag_bits(int level, int node);
    int span;
    span = LAGS - (node << level);
    if (span > (1 << level)) begin
      span = 1 << level;
    end
    return $clog2(span);
  endfunction

  // Broadcast input stage
  logic       issue_step;
  logic [2:0] issue_count;
  logic       issue_ref;
  logic [2:0] issue_bit;
  logic       issue_clear;
  logic [2:0] issue_active;
  logic       late_clear;
  logic [2:0] late_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step   <= 1'b0;
      issue_count  <= '0;
      issue_ref    <= 1'b0;
      issue_bit    <= '0;
      issue_clear  <= 1'b0;
      issue_active <= '0;
      late_clear   <= 1'b0;
      late_active  <= '0;
    end else begin
      issue_step   <= step;
      issue_count  <= {3{step}} & compare;
      issue_ref    <= ref_bit;
      issue_bit    <= lane_bit;
      issue_clear  <= clear;
      issue_active <= lane_active;
      late_clear   <= issue_clear;
      late_active  <= issue_active;
    end
  end

  // A lane's clock runs while the group registers or the counters behind
  // them still have a step or a clear of an active window to take. Clear
  // opens every lane, so an idle lane reads zero at its peak. An idle lane
  // may stop with a step left in its group registers. It lands when the
  // clock opens again, which is always ahead of the next window's clear.
  logic [2:0] lane_enable;

  assign lane_enable = issue_active | late_active | {3{issue_clear | late_clear}};

  // Finish token and tree clock
  logic [STAGES+1:0] finish_pipe;
  logic              tree_enable;
  logic              tree_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pipe <= '0;
    end else begin
      finish_pipe <= {finish_pipe[STAGES:0], finish};
    end
  end

  // Counters settle two edges after the last step, so tree stage k loads on
  // the edge after finish_pipe[k] and the tree clock runs for those edges only.
  assign tree_enable = |finish_pipe[STAGES:1];

  // done comes STAGES + 2 cycles after finish (5 at 64 lags)
  assign done = finish_pipe[STAGES+1];

  bss_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  logic [10:0] peak_count [3];
  logic [6:0]  peak_lag [3];

  for (genvar lane = 0; lane < 3; lane++) begin : lanes

    logic lane_clk;

    bss_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    // Group copies of the broadcast
    logic [GROUPS-1:0] group_shift;
    logic [GROUPS-1:0] group_count;
    logic [GROUPS-1:0] group_ref;
    logic [GROUPS-1:0] group_clear;
    logic              entry_bit;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_shift <= '0;
        group_count <= '0;
        group_ref   <= '0;
        group_clear <= '0;
        entry_bit   <= 1'b0;
      end else begin
        group_shift <= {GROUPS{issue_step}};
        group_count <= {GROUPS{issue_count[lane]}};
        group_ref   <= {GROUPS{issue_ref}};
        group_clear <= {GROUPS{issue_clear}};
        entry_bit   <= issue_bit[lane];
      end
    end

    // Shift register. Position 0 is never read after a step, because counter
    // 0 compares the bit that the step moves into it, so we keep 1 to LAGS-1.
    logic [LAGS-1:1] window;
    logic [LAGS-1:0] window_next;

    assign window_next = {entry_bit, window};

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        window <= '0;
      end else begin
        for (int j = 1; j < LAGS; j++) begin
          if (group_clear[j / GROUP]) begin
            window[j] <= 1'b0;
          end else if (group_shift[j / GROUP]) begin
            window[j] <= window_next[j];
          end
        end
      end
    end

    // Match counters, compared against the bit that this step shifts in
    logic [LAGS-1:0] hit;
    logic [10:0]     count [LAGS];

    for (genvar j = 0; j < LAGS; j++) begin : taps
      assign hit[j] = group_count[j / GROUP] & (window_next[j] == group_ref[j / GROUP]);
    end

    // Written as a sum of the hit bit rather than an enable, because the
    // library has no enable flop and a hold mux would cost a cell a bit.
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < LAGS; j++) begin
          count[j] <= '0;
        end
      end else begin
        for (int j = 0; j < LAGS; j++) begin
          if (group_clear[j / GROUP]) begin
            count[j] <= '0;
          end else begin
            count[j] <= count[j] + {10'd0, hit[j]};
          end
        end
      end
    end

    // Peak tree: the higher lag wins only on a strictly larger count
    for (genvar level = 1; level <= LEVELS; level++) begin : levels

      localparam int NODES     = (LAGS + (1 << level) - 1) >> level;
      localparam int CHILDREN  = (LAGS + (1 << (level - 1)) - 1) >> (level - 1);
      localparam bit REGISTER  = (level % 2 == 0) || (level == LEVELS);

      for (genvar node = 0; node < NODES; node++) begin : nodes

        localparam int LAG_BITS = lag_bits(level, node);

        logic [10:0]         pick_count;
        logic [LAG_BITS-1:0] pick_lag;
        logic [10:0]         best_count;
        logic [LAG_BITS-1:0] best_lag;

        if (level == 1) begin : leaves
          logic higher;

          assign higher     = count[2 * node + 1] > count[2 * node];
          assign pick_count = higher ? count[2 * node + 1] : count[2 * node];
          assign pick_lag   = higher;
        end else if (2 * node + 1 < CHILDREN) begin : pair
          localparam int HIGH_BITS = lag_bits(level - 1, 2 * node + 1);

          logic [10:0]      low_count;
          logic [10:0]      high_count;
          logic [level-2:0] low_lag;
          logic [level-2:0] high_lag;
          logic             higher;

          assign low_count  = levels[level-1].nodes[2 * node].best_count;
          assign high_count = levels[level-1].nodes[2 * node + 1].best_count;
          assign low_lag    = levels[level-1].nodes[2 * node].best_lag;

          always_comb begin
            high_lag = '0;
            high_lag[HIGH_BITS-1:0] = levels[level-1].nodes[2 * node + 1].best_lag;
          end

          assign higher     = high_count > low_count;
          assign pick_count = higher ? high_count : low_count;
          assign pick_lag   = higher ? {1'b1, high_lag} : {1'b0, low_lag};
        end else begin : single
          // last node of an uneven level: its counters pass unchanged
          assign pick_count = levels[level-1].nodes[2 * node].best_count;
          assign pick_lag   = levels[level-1].nodes[2 * node].best_lag;
        end

        if (REGISTER) begin : stage
          always_ff @(posedge tree_clk or negedge rst_n) begin
            if (!rst_n) begin
              best_count <= '0;
              best_lag   <= '0;
            end else begin
              best_count <= pick_count;
              best_lag   <= pick_lag;
            end
          end
        end else begin : direct
          assign best_count = pick_count;
          assign best_lag   = pick_lag;
        end

      end

    end

    // The last stage holds the result until the next finish
    always_comb begin
      peak_count[lane] = levels[LEVELS].nodes[0].best_count;
      peak_lag[lane]   = '0;
      peak_lag[lane][LEVELS-1:0] = levels[LEVELS].nodes[0].best_lag;
    end

  end

  assign peak_count0 = peak_count[0];
  assign peak_count1 = peak_count[1];
  assign peak_count2 = peak_count[2];
  assign peak_lag0   = peak_lag[0];
  assign peak_lag1   = peak_lag[1];
  assign peak_lag2   = peak_lag[2];

endmodule
