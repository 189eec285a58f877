// Four-state reset check: no unknown output from shortly after rst_n falls
`timescale 1ps / 1ps

module reset_tb;

  localparam int CORE_HALF = 4340;
  localparam int SOURCE_HALF = 26040;
  localparam int RING_HALF = 20000;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 3000;

  logic        core_clk = 1'b0;
  logic [3:0]  src_clk = '0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  src_lock = '0;
  logic        out_valid;
  logic [3:0]  out_soft;
  logic        out_hard;
  logic [2:0]  out_src;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic [12:0] scan_out;

  bangkok_bss dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .src_clk0       (src_clk[0]),
    .src_soft0      (4'd0),
    .src_valid0     (1'b0),
    .src_lock0      (src_lock[0]),
    .src_clk1       (src_clk[1]),
    .src_soft1      (4'd0),
    .src_valid1     (1'b0),
    .src_lock1      (src_lock[1]),
    .src_clk2       (src_clk[2]),
    .src_soft2      (4'd0),
    .src_valid2     (1'b0),
    .src_lock2      (src_lock[2]),
    .src_clk3       (src_clk[3]),
    .src_soft3      (4'd0),
    .src_valid3     (1'b0),
    .src_lock3      (src_lock[3]),
    .out_valid      (out_valid),
    .out_soft       (out_soft),
    .out_hard       (out_hard),
    .out_src        (out_src),
    .ring_clk       (ring_clk),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .test_rst_n     (1'b1),
    .scan_en        (1'b0),
    .scan_in        (13'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // The source clocks start at different phases, so no edge of one domain
  // lines up with another's.
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  for (genvar s = 0; s < 4; s++) begin : g_source_clock
    initial begin
      #(1500 + 7000 * s);
      forever #(SOURCE_HALF) src_clk[s] = ~src_clk[s];
    end
  end

  // Checks
  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples = 0;

  task automatic look(string where);
    if ($isunknown({out_valid, out_src, ring_out_valid, scan_out, out_soft, out_hard, ring_out_data})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("at %0t ps (%s): out_valid=%b out_src=%b ring_out_valid=%b scan_out=%b out_soft=%b out_hard=%b ring_out_data=%h",
                 $time, where, out_valid, out_src, ring_out_valid, scan_out, out_soft, out_hard, ring_out_data);
      end
    end
  endtask

  always @(negedge core_clk) if (checking) begin
    samples++;
    look("core cycle");
  end

  always @(negedge ring_clk) if (checking) look("ring cycle");

  always @(out_valid or out_src or ring_out_valid or scan_out or out_soft or out_hard or ring_out_data) begin
    if (checking) look("change");
  end

  initial begin
    int started_unknown;

    // The state starts unknown, or the check would prove nothing
    #1000;
    started_unknown = $isunknown(out_valid);

    // Reset
    // rst_n falls before the first clock edge, since clocking an unknown
    // state before the reset would flush part of it to known values, and
    // rises after five source cycles. The outputs are checked from a few
    // core cycles after the fall to the end.
    #1000;
    rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1;
    checking = 1'b1;
    look("after reset");
    #(10 * SOURCE_HALF + 777);
    rst_n = 1'b1;

    // Locks rise in turn, 20 source cycles after the release
    #(40 * SOURCE_HALF);
    for (int s = 0; s < 4; s++) begin
      src_lock[s] = 1'b1;
      #(3 * SOURCE_HALF + 1234);
    end

    // Operation with idle sources
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (!started_unknown) begin
      $display("RESET FAIL: out_valid was %b before any reset, so the run did not start from X", out_valid);
      $error("known start");
    end else if (unknowns != 0 || samples < RUN_CYCLES) begin
      $display("RESET FAIL: %0d unknown samples in %0d core cycles", unknowns, samples);
      $error("unknown output after reset");
    end else begin
      $display("RESET PASS: no unknown output in %0d core cycles from %0d cycles after rst_n fell",
               samples, SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
