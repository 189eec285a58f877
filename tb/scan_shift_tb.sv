// Scan shift through every chain of the stitched netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam real HALF_PERIOD = 20.0;

  logic        clock = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;
  logic        out_valid;
  logic [3:0]  out_soft;
  logic        out_hard;
  logic [2:0]  out_src;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;

  // Mode shift with the chip reset and every lock held low
  bangkok_bss dut (
    .core_clk       (clock),
    .rst_n          (1'b0),
    .src_clk0       (clock),
    .src_soft0      (4'd0),
    .src_valid0     (1'b0),
    .src_lock0      (1'b0),
    .src_clk1       (clock),
    .src_soft1      (4'd0),
    .src_valid1     (1'b0),
    .src_lock1      (1'b0),
    .src_clk2       (clock),
    .src_soft2      (4'd0),
    .src_valid2     (1'b0),
    .src_lock2      (1'b0),
    .src_clk3       (clock),
    .src_soft3      (4'd0),
    .src_valid3     (1'b0),
    .src_lock3      (1'b0),
    .out_valid      (out_valid),
    .out_soft       (out_soft),
    .out_hard       (out_hard),
    .out_src        (out_src),
    .ring_clk       (clock),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .test_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  // Flop delays
  // With zero-delay cells a flop late on the clock tree can take its
  // neighbour's new value in the same step, so every flop gets a clock to Q
  // delay from a small delay file.
  string delays;
  realtime last_edge = 0.0;
  realtime smallest_step = 1.0e9;

  initial begin
    if ($value$plusargs("sdf=%s", delays)) $sdf_annotate(delays, dut);
  end

  always @(posedge clock) last_edge = $realtime;

  always @(scan_out) begin
    if ($realtime > 0.0 && $realtime - last_edge < smallest_step) smallest_step = $realtime - last_edge;
  end

  int length [CHAINS];
  int longest;
  int cycles;
  logic patterns [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failures;

  // Pseudo-random bits, one generator a chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $error("no chain length");
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      state[c] = 32'h9E37_79B9 * (c + 1);
      checked[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end
    cycles = 2 * longest + 64;

    // Shift
    // Inputs change on the falling edge, and scan_out is read there before
    // the change: after n rising edges it holds the bit pushed length earlier.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== patterns[c][n - length[c]]) begin
            if (wrong[c] == 0) first_wrong[c] = n - length[c];
            wrong[c]++;
          end
        end
        state[c] = next_state(state[c]);
        patterns[c].push_back(state[c][31]);
        scan_in[c] = state[c][31];
      end
    end

    // Verdict
    failures = 0;
    if (delays == "" || smallest_step < 0.1) begin
      failures++;
      $display("no clock to Q delay (smallest step %.2f ns after an edge): the delay file did not take, FAIL",
               smallest_step);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && checked[c] > longest) begin
        $display("chain %0d: length %0d, %0d bits back in order, pass", c, length[c], checked[c]);
      end else begin
        failures++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first pushed bit %0d, FAIL",
                 c, length[c], wrong[c], checked[c], first_wrong[c]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles, clock to Q %.2f ns", CHAINS, cycles, smallest_step);
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
