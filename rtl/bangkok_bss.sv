// Correlating best-source selector: four stations in, one combined stream out
module bangkok_bss #(
  parameter int LAGS = 64
) (
  // core clock and chip reset
  input  logic        core_clk,
  input  logic        rst_n,

  // station 0
  input  logic        src_clk0,
  input  logic [3:0]  src_soft0,
  input  logic        src_valid0,
  input  logic        src_lock0,

  // station 1
  input  logic        src_clk1,
  input  logic [3:0]  src_soft1,
  input  logic        src_valid1,
  input  logic        src_lock1,

  // station 2
  input  logic        src_clk2,
  input  logic [3:0]  src_soft2,
  input  logic        src_valid2,
  input  logic        src_lock2,

  // station 3
  input  logic        src_clk3,
  input  logic [3:0]  src_soft3,
  input  logic        src_valid3,
  input  logic        src_lock3,

  // combined stream to the frame synchronizer
  output logic        out_valid,
  output logic [3:0]  out_soft,
  output logic        out_hard,
  output logic [2:0]  out_src,

  // register ring
  input  logic        ring_clk,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // test
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
