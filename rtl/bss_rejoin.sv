// The rejoin count tries a restarted source outside the window schedule. We
// take the due sources in turn while the reference is tracked, and for
// each of its three tries count 256 reference bits against the source at
// LAGS lags as soon as both sides have written them, reading at the lowest
// priority at each buffer. A peak of 176 or more is offered to the search
// unit as a join at the next output index, and a miss moves on to the next try.
module bss_rejoin #(
  parameter int LAGS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // sources
  input  logic [3:0]       lock_sync,
  input  logic [3:0][10:0] words,
  input  logic [3:0]       long_run,

  // CONTROL.COUNT, and the search view
  input  logic             enable,
  input  logic [3:0]       due,
  input  logic             ref_ok,
  input  logic [1:0]       ref_source,
  input  logic [3:0][13:0] expected,
  input  logic [3:0][13:0] offset,

  // buffer reads
  output logic [3:0]       rejoin_req,
  output logic [3:0][9:0]  rejoin_addr,
  input  logic [3:0]       rejoin_grant,
  input  logic [3:0]       rejoin_data_valid,
  input  logic [3:0][31:0] data,

  // join
  output logic             join_req,
  output logic [1:0]       join_source,
  output logic [13:0]      join_offset,
  input  logic             join_take,
  output logic [3:0]       count_end
);

  localparam int HALF      = LAGS / 2;
  localparam int SPREAD    = 3968;
  localparam int SHORT     = 256;
  localparam int STEPS     = LAGS - 1 + SHORT;
  localparam int LAG_BITS  = $clog2(LAGS);
  localparam int WORD_BITS = $clog2((STEPS + 15) / 8 + 1);

  localparam logic [13:0] LAG_STEP    = 14'(LAGS);
  localparam logic [13:0] HALF_LAGS   = 14'(HALF);
  localparam logic [13:0] REF_SPAN    = 14'(SHORT);
  localparam logic [13:0] SOURCE_SPAN = 14'(STEPS);
  localparam logic [8:0]  PRELOAD     = 9'(LAGS - 1);
  localparam logic [8:0]  LAST_STEP   = 9'(STEPS);
  localparam logic [8:0]  LEVEL       = 9'd176;
  localparam logic [13:0] REACH        = 14'(SPREAD + HALF + 16);
  localparam logic [13:0] BUFFER_REACH = 14'(8192 - 64);
  localparam logic [13:0] AHEAD_LIMIT  = 14'(12288);
  localparam logic [13:0] BEHIND_MOST  = 14'(8192 + 8 + SPREAD + 16);
  localparam logic [13:0] AHEAD_MOST   = 14'(16384 - (SPREAD + LAGS + 16));

  function automatic logic negative(input logic [13:0] index, input logic long);
    return !long && (index >= 14'h2000);
  endfunction

  // signed 14-bit a - b >= 0
  function automatic logic at_least(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] difference;
    difference = a - b;
    return difference < 14'h2000;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    CENTRE,
    FIRST,
    WAIT,
    RUN,
    SCAN,
    DECIDE,
    OFFER
  } phase_t;

  phase_t               phase;
  logic [1:0]           source;
  logic [1:0]           reference;
  logic [13:0]          reference_offset;
  logic [1:0]           try_count;
  logic [13:0]          centre;
  logic [8:0]           step_count;
  logic [LAG_BITS-1:0]  scan_lag;
  logic [8:0]           best_count;
  logic [LAG_BITS-1:0]  best_lag;
  logic [2:0]           flight;

  logic                 abort;
  logic [3:0]           waiting;
  logic [1:0]           next;
  logic                 start;
  logic                 step_now;
  logic                 compare_now;
  logic [8:0]           scan_count;

  // ---------------------------------------------------------------------
  // Streams: 0 reads the reference, 1 the source
  // ---------------------------------------------------------------------

  logic [1:0][1:0]           stream_buffer;
  logic [1:0][13:0]          stream_index;
  logic [1:0][9:0]           stream_address;
  logic [1:0][WORD_BITS-1:0] stream_left;
  logic [1:0][1:0]           stream_credit;
  logic [1:0][1:0]           stream_held;
  logic [1:0]                stream_read;
  logic [1:0]                stream_write;
  logic [1:0][7:0]           stream_word0;
  logic [1:0][7:0]           stream_word1;
  logic [1:0]                stream_req;
  logic [1:0]                stream_grant;
  logic [1:0]                stream_returned;
  logic [1:0][7:0]           stream_hard;
  logic [1:0]                stream_has;
  logic [1:0]                stream_bit;
  logic [1:0]                stream_take;
  logic [1:0]                stream_pop;
  logic [1:0][13:0]          stream_need;
  logic [1:0][13:0]          stream_span;
  logic [1:0]                stream_written;

  assign stream_buffer[0] = reference;
  assign stream_buffer[1] = source;
  assign stream_span[0]   = REF_SPAN;
  assign stream_span[1]   = SOURCE_SPAN;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stream_req[k]      = (phase == RUN) && (stream_left[k] != '0) && (stream_credit[k] != 2'd2);
      stream_grant[k]    = rejoin_grant[stream_buffer[k]];
      stream_returned[k] = rejoin_data_valid[stream_buffer[k]] && (phase == RUN);
      for (int b = 0; b < 8; b++) begin
        stream_hard[k][b] = data[stream_buffer[k]][4 * b + 3];
      end
      stream_has[k]  = stream_held[k] != 2'd0;
      stream_bit[k]  = (stream_read[k] ? stream_word1[k][stream_index[k][2:0]] : stream_word0[k][stream_index[k][2:0]])
                    && !negative(stream_index[k], long_run[stream_buffer[k]]);
      // last bit read, plus one
      stream_need[k]    = stream_index[k] + stream_span[k];
      stream_written[k] = at_least({words[stream_buffer[k]], 3'b000}, stream_need[k]);
    end

    // The two streams always lie in different buffers.
    for (int i = 0; i < 4; i++) begin
      rejoin_req[i]  = (stream_req[0] && reference == 2'(i)) || (stream_req[1] && source == 2'(i));
      rejoin_addr[i] = (source == 2'(i)) ? stream_address[1] : stream_address[0];
    end
  end

  // steps
  always_comb begin
    compare_now    = step_count >= PRELOAD;
    step_now       = (phase == RUN) && (step_count != LAST_STEP) && stream_has[1]
                  && (!compare_now || stream_has[0]);
    stream_take[0] = step_now && compare_now;
    stream_take[1] = step_now;
    for (int k = 0; k < 2; k++) begin
      stream_pop[k] = stream_take[k] && (stream_index[k][2:0] == 3'd7);
    end
  end

  // A try starts once both sides have written what it reads and no read of
  // an aborted try is still on its way back. One whose first reference bit
  // would already have left its buffer misses without a read, and so does
  // one whose candidate lies beyond the reach of the reference's head.
  // The depth is read unsigned below 12,288 and as a bit ahead of the count
  // above it, not by its sign. A try within reach lies at most the reach and
  // a step ahead of the count (4,080 bits at 96 lags), but up to the reach
  // plus the source's 8,192 bits behind it.
  logic [13:0] reference_depth;
  logic        reference_gone;
  logic [13:0] candidate_apart;
  logic        candidate_beyond;

  assign candidate_apart  = ({words[source], 3'b000} - centre) - ({words[reference], 3'b000} - reference_offset) + REACH;
  assign candidate_beyond = candidate_apart > {REACH[12:0], 1'b0};
  assign reference_depth  = {words[reference], 3'b000} - stream_index[0];
  assign reference_gone  = (phase == WAIT) && (reference_depth >= BUFFER_REACH) && (reference_depth < AHEAD_LIMIT);
  assign start           = (phase == WAIT) && !abort && (&stream_written) && (flight == 3'd0) && !reference_gone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[1:0], |rejoin_grant};
    end
  end

  // A try counts from output index a, the later of the source's bit 0 at lag 0
  // (LAGS/2 - c) and the reference's bit 0 (-o(r)), the second only while the
  // reference has written fewer than 8192 bits. With behind = LAGS/2 - c + o(r),
  // the reference's bit at the source's bit 0, the first bits read are
  // reference bit behind and source bit 0, or reference bit 0 and source bit
  // -behind. That bit may lie up to the spread beyond the reference's write
  // count, so its sign is taken from its distance to the write count, which
  // is under 8192 either way, and not from its own bit 13.
  logic [13:0] behind;
  logic [13:0] reference_count;
  logic [13:0] beyond;
  logic [14:0] behind_sum;
  logic        source_later;

  assign behind          = HALF_LAGS - centre + reference_offset;
  assign reference_count = {words[reference], 3'b000};
  assign beyond          = behind - reference_count;
  assign behind_sum      = {beyond[13], beyond} + {1'b0, reference_count};
  assign source_later    = long_run[reference] || !behind_sum[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_index   <= '0;
      stream_address <= '0;
      stream_left    <= '0;
      stream_credit  <= '0;
      stream_held    <= '0;
      stream_read    <= '0;
      stream_write   <= '0;
      stream_word0   <= '0;
      stream_word1   <= '0;
    end else if (phase == FIRST) begin
      stream_index[0] <= source_later ? behind : 14'd0;
      stream_index[1] <= source_later ? 14'd0 : 14'd0 - behind;
    end else if (start) begin
      for (int k = 0; k < 2; k++) begin
        logic [13:0] span_end;
        span_end          = {11'd0, stream_index[k][2:0]} + stream_span[k] + 14'd7;
        stream_address[k] <= stream_index[k][12:3];
        stream_left[k]    <= WORD_BITS'(span_end >> 3);
        stream_credit[k]  <= 2'd0;
        stream_held[k]    <= 2'd0;
        stream_read[k]    <= 1'b0;
        stream_write[k]   <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        // requests
        if (stream_grant[k]) begin
          stream_address[k] <= stream_address[k] + 10'd1;
          stream_left[k]    <= stream_left[k] - WORD_BITS'(1);
        end
        stream_credit[k] <= stream_credit[k] + {1'b0, stream_grant[k]} - {1'b0, stream_pop[k]};

        // returned words
        if (stream_returned[k]) begin
          if (stream_write[k]) begin
            stream_word1[k] <= stream_hard[k];
          end else begin
            stream_word0[k] <= stream_hard[k];
          end
          stream_write[k] <= !stream_write[k];
        end
        stream_held[k] <= stream_held[k] + {1'b0, stream_returned[k]} - {1'b0, stream_pop[k]};

        // bits taken
        if (stream_take[k]) begin
          stream_index[k] <= stream_index[k] + 14'd1;
        end
        if (stream_pop[k]) begin
          stream_read[k] <= !stream_read[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Shift register and counters
  // ---------------------------------------------------------------------

  logic issue_step;
  logic issue_compare;
  logic issue_ref;
  logic issue_bit;
  logic issue_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step    <= 1'b0;
      issue_compare <= 1'b0;
      issue_ref     <= 1'b0;
      issue_bit     <= 1'b0;
      issue_clear   <= 1'b0;
    end else begin
      issue_step    <= step_now;
      issue_compare <= step_now && compare_now;
      issue_ref     <= stream_bit[0];
      issue_bit     <= stream_bit[1];
      issue_clear   <= start;
    end
  end

  // The gate stays shut during reset, as the correlator's lanes do: every
  // try clears these registers before it steps, and they are read only
  // after its last step.
  logic count_clk;

  bss_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (issue_step || issue_clear),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  logic [LAGS-1:1] window;
  logic [LAGS-1:0] window_next;
  logic [LAGS-1:0] hit;
  logic [8:0]      count [LAGS];

  assign window_next = {issue_bit, window};

  for (genvar j = 0; j < LAGS; j++) begin : taps
    assign hit[j] = issue_compare && (window_next[j] == issue_ref);
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      for (int j = 0; j < LAGS; j++) begin
        count[j] <= '0;
      end
    end else if (issue_clear) begin
      window <= '0;
      for (int j = 0; j < LAGS; j++) begin
        count[j] <= '0;
      end
    end else begin
      window <= window_next[LAGS-1:1];
      for (int j = 0; j < LAGS; j++) begin
        count[j] <= count[j] + {8'd0, hit[j]};
      end
    end
  end

  always_comb begin
    scan_count = '0;
    for (int j = 0; j < LAGS; j++) begin
      if (scan_lag == LAG_BITS'(j)) begin
        scan_count = count[j];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sequence of tries
  // ---------------------------------------------------------------------

  // A source whose count ended in the cycle before is still due for a cycle.
  // Due sources are taken in turn, from the one after the last taken, and a
  // first try that waits for its data gives way to the next due source, so
  // that a source whose data are written never waits behind one whose are not.
  logic [3:0] others;

  always_comb begin
    waiting = due & ~count_end;
    others  = waiting & ~(4'd1 << source);
    next    = source;
    for (int k = 4; k >= 1; k--) begin
      if (waiting[2'(source + 2'(k))]) begin
        next = 2'(source + 2'(k));
      end
    end
    abort = (phase != IDLE) && (!due[source] || !lock_sync[reference] || !enable);
  end

  assign join_req    = (phase == OFFER) && lock_sync[reference];
  assign join_source = source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      source           <= '0;
      reference        <= '0;
      reference_offset <= '0;
      try_count        <= '0;
      centre           <= '0;
      step_count       <= '0;
      scan_lag         <= '0;
      best_count       <= '0;
      best_lag         <= '0;
      join_offset      <= '0;
      count_end        <= '0;
    end else begin
      logic next_try;
      next_try  = 1'b0;
      count_end <= '0;

      case (phase)
        IDLE: begin
          if (enable && ref_ok && waiting != 4'd0) begin
            source           <= next;
            reference        <= ref_source;
            reference_offset <= offset[ref_source];
            try_count        <= 2'd0;
            phase            <= CENTRE;
          end
        end

        // centre, -LAGS, +LAGS; a source that has written 8192 bits ends
        CENTRE: begin
          if (long_run[source]) begin
            count_end[source] <= 1'b1;
            phase             <= IDLE;
          end else begin
            case (try_count)
              2'd0:    centre <= expected[source];
              2'd1:    centre <= expected[source] - LAG_STEP;
              default: centre <= expected[source] + LAG_STEP;
            endcase
            phase <= FIRST;
          end
        end

        FIRST: begin
          if (candidate_beyond) begin
            next_try = 1'b1;
          end else begin
            phase <= WAIT;
          end
        end

        WAIT: begin
          step_count <= '0;
          if (start) begin
            phase <= RUN;
          end else if (reference_gone) begin
            next_try = 1'b1;
          end else if (try_count == 2'd0 && others != 4'd0) begin
            phase <= IDLE;
          end
        end

        RUN: begin
          if (step_now) begin
            step_count <= step_count + 9'd1;
          end
          if (step_count == LAST_STEP) begin
            scan_lag   <= '0;
            best_count <= '0;
            best_lag   <= '0;
            phase      <= SCAN;
          end
        end

        // one counter a cycle; a higher lag wins only on a larger count
        SCAN: begin
          if (scan_count > best_count) begin
            best_count <= scan_count;
            best_lag   <= scan_lag;
          end
          scan_lag <= scan_lag + LAG_BITS'(1);
          if (scan_lag == LAG_BITS'(LAGS - 1)) begin
            phase <= DECIDE;
          end
        end

        DECIDE: begin
          join_offset <= centre - HALF_LAGS + {{(14 - LAG_BITS){1'b0}}, best_lag};
          if (best_count >= LEVEL) begin
            phase <= OFFER;
          end else begin
            next_try = 1'b1;
          end
        end

        // held until the search unit takes it
        OFFER: begin
          if (join_take) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase

      if (next_try) begin
        if (try_count == 2'd2) begin
          count_end[source] <= 1'b1;
          phase             <= IDLE;
        end else begin
          try_count <= try_count + 2'd1;
          phase     <= CENTRE;
        end
      end

      // Its source leaving SEARCH or stopping, its reference stopping, or
      // CONTROL.COUNT cleared gives the count up without an end.
      if (abort) begin
        count_end <= '0;
        phase     <= IDLE;
      end
    end
  end

  // the two streams never share a buffer
  assert property (@(posedge clk) (phase != IDLE) |-> (source != reference));

  // a waiting try's first reference bit stays clear of the depth read's split
  assert property (@(posedge clk) (phase == WAIT) |-> (reference_depth <= BEHIND_MOST || reference_depth >= AHEAD_MOST));

endmodule
