// One read a cycle at a buffer's port B: output path, then windows, then the rejoin count
module bss_read_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_req,
  input  logic [9:0]  out_addr,
  input  logic        corr_req,
  input  logic [9:0]  corr_addr,
  output logic        corr_grant,
  input  logic        rejoin_req,
  input  logic [9:0]  rejoin_addr,
  output logic        rejoin_grant,
  output logic        read_en,
  output logic [9:0]  read_addr,
  input  logic [31:0] read_data,
  input  logic        read_valid,
  output logic        out_data_valid,
  output logic        corr_data_valid,
  output logic        rejoin_data_valid,
  output logic [31:0] data,
  output logic        busy
);

  logic [2:0] out_pipe;
  logic [2:0] corr_pipe;
  logic [2:0] rejoin_pipe;

  // request select
  assign corr_grant   = corr_req & !out_req;
  assign rejoin_grant = rejoin_req & !out_req & !corr_req;
  assign read_en      = out_req | corr_req | rejoin_req;
  assign read_addr    = out_req ? out_addr : corr_req ? corr_addr : rejoin_addr;

  // We track the three-cycle read latency on the free-running clock, because
  // the buffer's own strobe stops with its gated read clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pipe    <= '0;
      corr_pipe   <= '0;
      rejoin_pipe <= '0;
    end else begin
      out_pipe    <= {out_pipe[1:0], out_req};
      corr_pipe   <= {corr_pipe[1:0], corr_grant};
      rejoin_pipe <= {rejoin_pipe[1:0], rejoin_grant};
    end
  end

  assign out_data_valid    = out_pipe[2];
  assign corr_data_valid   = corr_pipe[2];
  assign rejoin_data_valid = rejoin_pipe[2];
  assign data              = read_data;

  // The read side needs its clock until the last read reaches the read register
  assign busy = read_en | out_pipe[0] | out_pipe[1] | corr_pipe[0] | corr_pipe[1]
              | rejoin_pipe[0] | rejoin_pipe[1];

  // returned word
  assert property (@(posedge clk) (out_pipe[2] | corr_pipe[2] | rejoin_pipe[2]) |-> read_valid);

endmodule
