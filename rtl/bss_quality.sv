// Each completed block's |LLR| sum waits in its source's register until a round
// robin over the waiting sources hands it the one quality table, and the
// quality then goes into that source's history of the last nine blocks. Eight
// entries sit at block mod 8 with bit 3 of the block number as their tag, and
// the entry that a write displaces moves to a ninth with its whole block
// number. A restart clears the source's valid bits, so entries of the old
// run are kept but never match a lookup of the new one.
module bss_quality (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  restart,
  input  logic [3:0]  sum_valid,
  input  logic [12:0] sum0,
  input  logic [12:0] sum1,
  input  logic [12:0] sum2,
  input  logic [12:0] sum3,
  input  logic [3:0]  lookup_valid,
  input  logic [3:0]  lookup_block0,
  input  logic [3:0]  lookup_block1,
  input  logic [3:0]  lookup_block2,
  input  logic [3:0]  lookup_block3,
  output logic [7:0]  q0,
  output logic [7:0]  q1,
  output logic [7:0]  q2,
  output logic [7:0]  q3,
  output logic [3:0]  q_present,
  output logic [7:0]  latest0,
  output logic [7:0]  latest1,
  output logic [7:0]  latest2,
  output logic [7:0]  latest3
);

  `include "bss_quality_table.svh"

  logic [12:0] sum [4];
  logic [3:0]  lookup_block [4];

  assign sum[0]          = sum0;
  assign sum[1]          = sum1;
  assign sum[2]          = sum2;
  assign sum[3]          = sum3;
  assign lookup_block[0] = lookup_block0;
  assign lookup_block[1] = lookup_block1;
  assign lookup_block[2] = lookup_block2;
  assign lookup_block[3] = lookup_block3;

  // Round robin over waiting sums
  logic [3:0] waiting;
  logic [1:0] turn;
  logic       grant_valid;
  logic [1:0] grant;

  always_comb begin
    grant_valid = |waiting;
    grant       = turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (waiting[turn + 2'(offset)]) begin
        grant = turn + 2'(offset);
      end
    end
  end

  // Waiting sums
  logic [7:0] waiting_level [4];
  logic [3:0] waiting_block [4];
  logic [3:0] waiting_live;
  logic [3:0] block_count [4];

  // A sum that comes with or before a restart belongs to the old run. It
  // still updates latest, but goes into the history as invalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting      <= '0;
      waiting_live <= '0;
      turn         <= '0;
      for (int source = 0; source < 4; source++) begin
        waiting_level[source] <= '0;
        waiting_block[source] <= '0;
        block_count[source]   <= '0;
      end
    end else begin
      if (grant_valid) begin
        turn <= grant + 2'd1;
      end
      for (int source = 0; source < 4; source++) begin
        if (sum_valid[source]) begin
          waiting[source]       <= 1'b1;
          waiting_live[source]  <= !restart[source];
          waiting_level[source] <= sum[source][12:5];
          waiting_block[source] <= block_count[source];
        end else begin
          if (grant_valid && grant == 2'(source)) begin
            waiting[source] <= 1'b0;
          end
          if (restart[source]) begin
            waiting_live[source] <= 1'b0;
          end
        end

        if (restart[source]) begin
          block_count[source] <= '0;
        end else if (sum_valid[source]) begin
          block_count[source] <= block_count[source] + 4'd1;
        end
      end
    end
  end

  // Table stage
  logic       table_valid;
  logic [1:0] table_source;
  logic [3:0] table_block;
  logic       table_live;
  logic [7:0] table_quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      table_source  <= '0;
      table_block   <= '0;
      table_live    <= 1'b0;
      table_quality <= '0;
    end else begin
      table_valid   <= grant_valid;
      table_source  <= grant;
      table_block   <= waiting_block[grant];
      table_live    <= waiting_live[grant] && !restart[grant];
      table_quality <= QUALITY_TABLE[waiting_level[grant]];
    end
  end

  // Block history and latest quality
  logic [7:0] history_quality [4][8];
  logic       history_tag [4][8];
  logic [7:0] history_valid [4];
  logic [7:0] displaced_quality [4];
  logic [3:0] displaced_block [4];
  logic [3:0] displaced_valid;
  logic [7:0] latest [4];
  logic [3:0] table_write;

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      table_write[source] = table_valid && table_source == 2'(source);
    end
  end

  // A restart in the write cycle wins over the write's valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      displaced_valid <= '0;
      for (int source = 0; source < 4; source++) begin
        history_valid[source] <= '0;
      end
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (restart[source]) begin
          history_valid[source]   <= '0;
          displaced_valid[source] <= 1'b0;
        end else if (table_write[source]) begin
          history_valid[source][table_block[2:0]] <= table_live;
          displaced_valid[source]                 <= history_valid[source][table_block[2:0]];
        end
      end
    end
  end

  // A source's history and latest quality change once a block, so their
  // clock runs only in the cycle of the source's table write.
  for (genvar source = 0; source < 4; source++) begin : histories

    logic history_clk;

    // The gate is also open during reset. A two-state simulator applies an
    // asynchronous reset only on an edge, so a register behind a shut gate
    // would keep its start value through reset.
    bss_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (table_write[source] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (history_clk)
    );

    logic [7:0][7:0] slot_quality;
    logic [7:0]      slot_tag;
    logic [7:0]      last;
    logic [7:0]      moved_quality;
    logic [3:0]      moved_block;

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        last          <= '0;
        slot_quality  <= '0;
        slot_tag      <= '0;
        moved_quality <= '0;
        moved_block   <= '0;
      end else begin
        last                           <= table_quality;
        slot_quality[table_block[2:0]] <= table_quality;
        slot_tag[table_block[2:0]]     <= table_block[3];
        moved_quality                  <= slot_quality[table_block[2:0]];
        moved_block                    <= {slot_tag[table_block[2:0]], table_block[2:0]};
      end
    end

    assign latest[source]            = last;
    assign displaced_quality[source] = moved_quality;
    assign displaced_block[source]   = moved_block;

    for (genvar slot = 0; slot < 8; slot++) begin : slots
      assign history_quality[source][slot] = slot_quality[slot];
      assign history_tag[source][slot]     = slot_tag[slot];
    end

  end

  // Lookups
  logic [3:0] held;
  logic [3:0] in_slot;
  logic [3:0] in_displaced;
  logic [7:0] quality [4];

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      in_slot[source]      = history_valid[source][lookup_block[source][2:0]]
                          && history_tag[source][lookup_block[source][2:0]] == lookup_block[source][3];
      in_displaced[source] = displaced_valid[source] && displaced_block[source] == lookup_block[source];
      held[source]         = lookup_valid[source] && (in_slot[source] || in_displaced[source]);
      if (!held[source]) begin
        quality[source] = 8'd0;
      end else if (in_slot[source]) begin
        quality[source] = history_quality[source][lookup_block[source][2:0]];
      end else begin
        quality[source] = displaced_quality[source];
      end
    end
  end

  assign q0        = quality[0];
  assign q1        = quality[1];
  assign q2        = quality[2];
  assign q3        = quality[3];
  assign q_present = held;
  assign latest0   = latest[0];
  assign latest1   = latest[1];
  assign latest2   = latest[2];
  assign latest3   = latest[3];

endmodule
