// We hold the output index n, the offsets and the combined set as the output
// sees them. Each finished window leaves one entry of changes, which we apply
// when n reaches or passes its effect index, and a falling lock drops its
// source at once. A bit is sent, at most every second cycle, when every combined source
// has written far enough ahead and the window barrier allows it; we then issue
// one buffer read per combined source and hand the bit to the combiner.
module bss_tracker #(
  parameter int LAGS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // sources
  input  logic [3:0]       lock_sync,
  input  logic [3:0][10:0] words,
  input  logic [3:0]       long_run,
  input  logic             clear,

  // window side
  input  logic             origin_hold,
  input  logic             origin_valid,
  input  logic [1:0]       origin_source,
  input  logic [13:0]      origin_offset,
  input  logic             handover_valid,
  input  logic [1:0]       handover_source,
  input  logic [13:0]      handover_offset,
  input  logic             rejoin_valid,
  input  logic [1:0]       rejoin_source,
  input  logic [13:0]      rejoin_offset,
  input  logic             result_valid,
  input  logic [13:0]      result_effect,
  input  logic [3:0][1:0]  result_action,
  input  logic [3:0]       result_mark,
  input  logic [3:0][13:0] result_offset,
  input  logic [13:0]      window_index,
  output logic [13:0]      out_index,
  output logic             queue_full,

  // quality lookups, lent to the reference choice between bits
  input  logic [3:0]       search_lookup_valid,
  input  logic [3:0][3:0]  search_lookup_block,
  output logic             lookup_grant,
  output logic [3:0]       lookup_valid,
  output logic [3:0][3:0]  lookup_block,
  input  logic [3:0][7:0]  q,
  input  logic [3:0]       q_present,

  // output reads
  output logic [3:0]       out_req,
  output logic [3:0][9:0]  out_addr,

  // bit to the combiner
  output logic             bit_valid,
  output logic [3:0]       bit_sources,
  output logic [3:0][2:0]  bit_nibble,
  output logic [3:0][7:0]  bit_quality,
  output logic [3:0]       bit_provisional,

  // status
  output logic [3:0]       combined,
  output logic [3:0][13:0] offsets,
  output logic [15:0]      out_count,
  output logic [3:0][7:0]  slips,
  output logic [3:0][7:0]  joins
);

  localparam int DEPTH  = 7;
  localparam int MARGIN = LAGS + 64;
  localparam int EFFECT = 1024 + 2 * LAGS + 64;

  localparam logic [1:0] ACT_NONE  = 2'd0;
  localparam logic [1:0] ACT_JOIN  = 2'd1;
  localparam logic [1:0] ACT_SLIP  = 2'd2;
  localparam logic [1:0] ACT_LEAVE = 2'd3;

  localparam logic [13:0] PACE_MARGIN = 14'(MARGIN);
  localparam logic [13:0] LAST_ALLOWED = 14'(EFFECT - 1);

  logic [13:0]      n;
  logic [3:0][13:0] position;
  logic [3:0]       member;
  logic [3:0]       live;
  logic             ready;
  logic [3:0]       paced;
  logic             barrier_open;
  logic             send;
  logic             apply;
  logic             skip;
  logic             early;

  assign out_index = n;
  assign live      = member & lock_sync;
  assign combined  = live;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offsets[i] = position[i] - n;
    end
  end

  // ---------------------------------------------------------------------
  // Pending changes, one entry per finished window
  // ---------------------------------------------------------------------

  // An entry is applied when n reaches its effect index, so we store each
  // changed position n + o(i) as effect + o(i) when the entry comes in.
  // A hand-over's jump can take n past an entry. That entry is then applied
  // at the next quiet cycle with its positions moved on to n, one entry every
  // other cycle, and no bit is sent until every passed entry has gone.
  logic [13:0]      entry_effect [DEPTH];
  logic [3:0][1:0]  entry_action [DEPTH];
  logic [3:0]       entry_mark [DEPTH];
  logic [3:0][13:0] entry_position [DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       count;
  logic [13:0]      head_effect;
  logic [3:0][1:0]  head_stored;
  logic [3:0][13:0] head_position;
  logic [3:0][1:0]  head_action;
  logic [3:0]       head_mark;
  logic [13:0]      head_behind;
  logic             head_due;

  function automatic logic [2:0] after(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign queue_full = count == 3'(DEPTH);

  // head entry at or before n
  assign head_behind = n - head_effect;
  assign head_due    = (count != 3'd0) && !head_behind[13];

  always_comb begin
    head_effect   = entry_effect[0];
    head_stored   = entry_action[0];
    head_position = entry_position[0];
    head_mark     = entry_mark[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (head == 3'(e)) begin
        head_effect   = entry_effect[e];
        head_stored   = entry_action[e];
        head_position = entry_position[e];
        head_mark     = entry_mark[e];
      end
    end
    for (int i = 0; i < 4; i++) begin
      head_action[i] = lock_sync[i] ? head_stored[i] : ACT_NONE;
      head_mark[i]   = head_mark[i] && lock_sync[i];
    end
  end

  // a join pending for a source with lock
  logic       join_pending;

  always_comb begin
    join_pending = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] place;
      place = (3'(e) >= head) ? 4'(e) - {1'b0, head} : 4'(e) + 4'(DEPTH) - {1'b0, head};
      for (int i = 0; i < 4; i++) begin
        if (place < {1'b0, count} && entry_action[e][i] == ACT_JOIN && lock_sync[i]) begin
          join_pending = 1'b1;
        end
      end
    end
  end

  // An entry's effect index and positions are written once, when its window
  // result comes in, so their clock runs only in that cycle.
  logic [DEPTH-1:0] entry_write;

  for (genvar e = 0; e < DEPTH; e++) begin : entries

    logic entry_clk;

    assign entry_write[e] = result_valid && tail == 3'(e);

    // open during reset as well, as the quality history's gates are
    bss_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [13:0]      effect;
    logic [3:0][13:0] positions;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        effect    <= '0;
        positions <= '0;
      end else begin
        effect <= result_effect;
        for (int i = 0; i < 4; i++) begin
          positions[i] <= result_effect + result_offset[i];
        end
      end
    end

    assign entry_effect[e]   = effect;
    assign entry_position[e] = positions;

  end

  // A stopped source's pending changes are dropped, so that a join found
  // before the stop cannot bring it back after a restart. So are those of a
  // source that the hand-over makes the reference or the rejoin count joins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_action[e] <= '0;
        entry_mark[e]   <= '0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        for (int i = 0; i < 4; i++) begin
          if (!lock_sync[i] || (handover_valid && handover_source == 2'(i))
              || (rejoin_valid && rejoin_source == 2'(i))) begin
            entry_action[e][i] <= ACT_NONE;
            entry_mark[e][i]   <= 1'b0;
          end
        end
        if (entry_write[e]) begin
          entry_action[e] <= result_action;
          entry_mark[e]   <= result_mark;
        end
      end
      if (result_valid) begin
        tail <= after(tail);
      end
      if (apply || early) begin
        head <= after(head);
      end
      count <= count + {2'd0, result_valid} - {2'd0, apply || early};
    end
  end

  // ---------------------------------------------------------------------
  // Send decision
  // ---------------------------------------------------------------------

  // Flags are taken from the registers of the cycle before, so after any
  // change of n, an offset, the set or the queue we wait one cycle for them
  // to settle. That also keeps bits at least two cycles apart, and lets the
  // apply strobe come from a register: it is only computed in a cycle
  // without a change, and a send waits for it.
  logic quiet;

  assign quiet = !(send || apply || skip || early || origin_valid || handover_valid || rejoin_valid || result_valid);
  assign send  = ready && (live != 4'd0) && ((paced | ~live) == 4'hf) && barrier_open
              && !apply && !skip && !early && !origin_hold && !origin_valid && !handover_valid && !rejoin_valid;

  // With no combined source left and a join pending, entries are applied at
  // n at once, each offset taken from its window, so the joining source is
  // read from n on. A join whose first bit lies after n skips to the entry's
  // effect index instead. The same move of the positions to n serves an
  // entry that n has passed.
  logic [13:0]      shift;
  logic [3:0][13:0] early_position;
  logic             early_fits;

  always_comb begin
    shift      = head_effect - n;
    early_fits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      early_position[i] = head_position[i] - shift;
      if (head_action[i] == ACT_JOIN && early_position[i][13] && !long_run[i]) begin
        early_fits = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      apply        <= 1'b0;
      skip         <= 1'b0;
      early        <= 1'b0;
      paced        <= '0;
      barrier_open <= 1'b0;
    end else begin
      logic [13:0] room;
      room  = window_index + LAST_ALLOWED - n;
      ready <= quiet;
      apply <= quiet && head_due;
      skip  <= quiet && !origin_hold && (live == 4'd0) && join_pending && !head_due && !early_fits;
      early <= quiet && !origin_hold && (live == 4'd0) && join_pending && !head_due && early_fits;
      for (int i = 0; i < 4; i++) begin
        logic [13:0] lead;
        lead     = {words[i], 3'b000} - position[i] - PACE_MARGIN;
        paced[i] <= lead < 14'h2000;
      end
      barrier_open <= room < 14'h2000;
    end
  end

  // Jumps over skipped indices: to a pending join's entry with no combined
  // source left, or to a new reference's first bit. Positions move along,
  // so every offset is kept.
  logic [13:0] handover_position;
  logic [13:0] jump;

  always_comb begin
    handover_position = n + handover_offset;
    jump              = '0;
    if (skip) begin
      jump = shift;
    end else if (handover_valid && handover_position[13] && !long_run[handover_source]) begin
      jump = 14'd0 - handover_position;
    end
  end

  // output index, positions n + o(i), offsets and the combined set
  // A source joined on a short count or by the rejoin count is provisional
  // until the effect index of the window that confirms it. The flag is not
  // cleared by a stop, since every later join sets it again.
  logic [3:0] provisional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n           <= '0;
      position    <= '0;
      member      <= '0;
      provisional <= '0;
    end else begin
      if (send) begin
        n <= n + 14'd1;
      end
      if (skip || handover_valid) begin
        n <= n + jump;
      end
      for (int i = 0; i < 4; i++) begin
        if (send) begin
          position[i] <= position[i] + 14'd1;
        end
        if (skip || handover_valid) begin
          position[i] <= position[i] + jump;
        end
        if (apply || early) begin
          if (head_action[i] == ACT_JOIN || head_action[i] == ACT_SLIP) begin
            position[i] <= early_position[i];
          end
          if (head_action[i] == ACT_JOIN) begin
            member[i]      <= 1'b1;
            provisional[i] <= head_mark[i];
          end else if (head_mark[i]) begin
            provisional[i] <= 1'b0;
          end
          if (head_action[i] == ACT_LEAVE) begin
            member[i] <= 1'b0;
          end
        end
        if (origin_valid && origin_source == 2'(i)) begin
          position[i]    <= n + origin_offset;
          member[i]      <= 1'b1;
          provisional[i] <= 1'b0;
        end
        if (handover_valid && handover_source == 2'(i)) begin
          position[i]    <= handover_position + jump;
          member[i]      <= 1'b1;
          provisional[i] <= 1'b0;
        end
        // a join of the rejoin count, read from n on
        if (rejoin_valid && rejoin_source == 2'(i)) begin
          position[i]    <= n + rejoin_offset;
          member[i]      <= 1'b1;
          provisional[i] <= 1'b1;
        end
        if (!lock_sync[i]) begin
          member[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Reads, quality lookups and the bit for the combiner
  // ---------------------------------------------------------------------

  // We look the qualities up in the cycle after the send, from registered
  // block numbers, and lend the lookup ports to the reference choice in
  // every other cycle.
  logic             issued;
  logic [3:0]       issued_sources;
  logic [3:0][2:0]  issued_nibble;
  logic [3:0]       issued_exists;
  logic [3:0][3:0]  issued_block;
  logic [3:0]       block_exists;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      block_exists[i] = long_run[i] || (!position[i][13] && position[i][12:10] != 3'd0);
      out_req[i]      = send && live[i];
      out_addr[i]     = position[i][12:3];
      if (issued) begin
        lookup_valid[i] = issued_exists[i];
        lookup_block[i] = issued_block[i];
      end else begin
        lookup_valid[i] = search_lookup_valid[i];
        lookup_block[i] = search_lookup_block[i];
      end
    end
  end

  assign lookup_grant = !issued;

  // A send shuts out every change of the flags in its own cycle, so the
  // flags of the cycle after it are those of the bit; the combiner takes
  // them one cycle later, with the bit.
  logic [3:0] issued_provisional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_provisional <= '0;
    end else begin
      issued_provisional <= provisional;
    end
  end

  assign bit_provisional = issued_provisional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued         <= 1'b0;
      issued_sources <= '0;
      issued_nibble  <= '0;
      issued_exists  <= '0;
      issued_block   <= '0;
      bit_valid      <= 1'b0;
      bit_sources    <= '0;
      bit_nibble     <= '0;
      bit_quality    <= '0;
    end else begin
      issued    <= send;
      bit_valid <= issued;
      if (send) begin
        issued_sources <= live;
        for (int i = 0; i < 4; i++) begin
          issued_nibble[i] <= position[i][2:0];
          issued_exists[i] <= live[i] && block_exists[i];
          issued_block[i]  <= position[i][13:10] - 4'd1;
        end
      end
      if (issued) begin
        bit_sources <= issued_sources;
        bit_nibble  <= issued_nibble;
        bit_quality <= q;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      slips     <= '0;
      joins     <= '0;
    end else if (clear) begin
      out_count <= '0;
      slips     <= '0;
      joins     <= '0;
    end else begin
      if (send) begin
        out_count <= out_count + 16'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (((apply || early) && head_action[i] == ACT_JOIN) || (origin_valid && origin_source == 2'(i))
            || (handover_valid && handover_source == 2'(i)) || (rejoin_valid && rejoin_source == 2'(i))) begin
          joins[i] <= joins[i] + 8'd1;
        end
        if ((apply || early) && head_action[i] == ACT_SLIP) begin
          slips[i] <= slips[i] + 8'd1;
        end
      end
    end
  end

  // a window starts only with room for its entry
  assert property (@(posedge clk) result_valid |-> !queue_full);

  // A block that exists is still held when its bit goes out
  for (genvar i = 0; i < 4; i++) begin : checks
    assert property (@(posedge clk) (issued && issued_exists[i]) |-> q_present[i]);
  end

endmodule
