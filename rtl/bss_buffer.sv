// One source's delay buffer, written on the source clock and read on the core clock.
// A read presented in cycle t is registered at the port B address register, sampled by
// the bank at the end of t+1 and taken through the bank mux into the read register at
// the end of t+2. The read side runs on one gated core clock so that each bank's read
// clock shares its leaf with the read register row.
module bss_buffer (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        read_clock_enable,
  input  logic        test_enable,
  input  logic        read_en,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data,
  output logic        read_valid
);

  logic        read_clk;
  logic        read_clock_open;
  logic [9:0]  address_q;
  logic        read_en_q;
  logic        bank_q;
  logic        fetched_q;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;

  // We also open the read-side gate during reset. A two-state simulator
  // applies an asynchronous reset only on an edge, so a register behind a
  // shut gate would keep its start value through reset.
  assign read_clock_open = read_clock_enable || !rst_n;

  bss_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_clock_open),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // We hold the port B address between reads, so the banks' pins stay still
  // and the read register keeps the last word read.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= 10'd0;
      read_en_q <= 1'b0;
    end else begin
      read_en_q <= read_en;
      if (read_en) begin
        address_q <= read_addr;
      end
    end
  end

  // banks
  bss_sram u_bank0 (
    .write_clk  (write_clk),
    .write_en   (write_en && !write_addr[9]),
    .write_addr (write_addr[8:0]),
    .write_data (write_data),
    .read_clk   (read_clk),
    .read_en    (read_en_q && !address_q[9]),
    .read_addr  (address_q[8:0]),
    .read_data  (bank0_data)
  );

  bss_sram u_bank1 (
    .write_clk  (write_clk),
    .write_en   (write_en && write_addr[9]),
    .write_addr (write_addr[8:0]),
    .write_data (write_data),
    .read_clk   (read_clk),
    .read_en    (read_en_q && address_q[9]),
    .read_addr  (address_q[8:0]),
    .read_data  (bank1_data)
  );

  // bank select pipeline
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q    <= 1'b0;
      fetched_q <= 1'b0;
    end else begin
      bank_q    <= address_q[9];
      fetched_q <= read_en_q;
    end
  end

  // Read register: the bank mux is the only logic after the SRAM output,
  // which leaves under a nanosecond of the cycle at the slow corner.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= bank_q ? bank1_data : bank0_data;
    end
  end

  // The strobe sits on the free-running clock. On the gated clock it would
  // stay high for as long as the core keeps the gate shut after a read.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetched_q;
    end
  end

endmodule
