// We keep each source's state as the correlator sees it, date every restart,
// and run the correlation windows strictly in order of k, one at a time. A
// window is set up over a few cycles (reference choice by quality, lane
// centres, the last bit each stream reads), starts once its data is written,
// and streams one hard bit a cycle per source into the correlator through the
// buffers' arbiters. Its results update our view at once and go to the
// tracker as one entry of changes, which the output applies at N(k) + E.
module bss_search #(
  parameter int LAGS = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // sources
  input  logic [3:0]       lock_sync,
  input  logic [3:0][10:0] words,
  output logic [3:0]       long_run,
  output logic [3:0]       restart,

  // registers
  input  logic [7:0]       hyst,
  input  logic [10:0]      threshold,
  input  logic             clear,

  // output side
  input  logic [13:0]      out_index,
  input  logic             queue_full,
  output logic             origin_hold,
  output logic             origin_valid,
  output logic [1:0]       origin_source,
  output logic [13:0]      origin_offset,
  output logic             handover_valid,
  output logic [1:0]       handover_source,
  output logic [13:0]      handover_offset,
  output logic             result_valid,
  output logic [13:0]      result_effect,
  output logic [3:0][1:0]  result_action,
  output logic [3:0]       result_mark,
  output logic [3:0][13:0] result_offset,
  output logic [13:0]      window_index,

  // rejoin count
  output logic [3:0]       due,
  output logic             ref_ok,
  output logic [3:0][13:0] expected,
  output logic [3:0][13:0] offset,
  input  logic             join_req,
  input  logic [1:0]       join_source,
  input  logic [13:0]      join_offset,
  input  logic [3:0]       count_end,
  output logic             join_take,
  output logic             rejoin_valid,
  output logic [1:0]       rejoin_source,
  output logic [13:0]      rejoin_offset,

  // quality lookups
  output logic [3:0]       lookup_valid,
  output logic [3:0][3:0]  lookup_block,
  input  logic             lookup_grant,
  input  logic [3:0][7:0]  q,
  input  logic [3:0]       q_present,

  // buffer reads
  output logic [3:0]       corr_req,
  output logic [3:0][9:0]  corr_addr,
  input  logic [3:0]       corr_grant,
  input  logic [3:0]       corr_data_valid,
  input  logic [3:0][31:0] corr_data,

  // correlator
  output logic [2:0]       lane_active,
  output logic             corr_clear,
  output logic             step,
  output logic [2:0]       compare,
  output logic             ref_bit,
  output logic [2:0]       lane_bit,
  output logic             finish,
  input  logic             done,
  input  logic [2:0][10:0] peak_count,
  input  logic [2:0][6:0]  peak_lag,

  // status
  output logic [3:0][2:0]  state,
  output logic [1:0]       ref_source,
  output logic             ref_valid,
  output logic [15:0]      windows
);

  localparam int HALF       = LAGS / 2;
  localparam int STEPS      = LAGS + 1023;
  localparam int SPACING    = 192;
  localparam int EFFECT     = 1024 + 2 * LAGS + 64;
  localparam int SPREAD     = 3968;
  localparam int SHORT      = 256;

  localparam logic [2:0] STOPPED = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] SEARCH  = 3'd2;
  localparam logic [2:0] ACQUIRE = 3'd3;
  localparam logic [2:0] TRACKED = 3'd4;

  localparam logic [1:0] ACT_NONE  = 2'd0;
  localparam logic [1:0] ACT_JOIN  = 2'd1;
  localparam logic [1:0] ACT_SLIP  = 2'd2;
  localparam logic [1:0] ACT_LEAVE = 2'd3;

  localparam logic [13:0] LAG_STEP      = 14'(LAGS);
  localparam logic [13:0] HALF_LAGS     = 14'(HALF);
  localparam logic [13:0] LANE_SPAN     = 14'(LAGS + 1023);
  localparam logic [13:0] REF_SPAN      = 14'd1024;
  localparam logic [13:0] WINDOW_STEP   = 14'(SPACING);
  localparam logic [13:0] EFFECT_OFFSET = 14'(EFFECT);
  localparam logic [13:0] SPREAD_LIMIT  = 14'(SPREAD);
  localparam logic [13:0] MOVE_TEST     = 14'(1024 + 2 * SPACING);
  localparam logic [13:0] MOVE_TO       = 14'(1024 + SPACING);
  localparam logic [13:0] REACH         = 14'(SPREAD + HALF + 16);
  localparam logic [13:0] BUFFER_REACH  = 14'(8192 - 64);
  localparam logic [13:0] CATCH_UP      = 14'(8192 - 64 - (SPREAD + HALF + 16) - HALF - SPACING);
  localparam logic [10:0] LAST_STEP     = 11'(STEPS);
  localparam logic [10:0] PRELOAD       = 11'(LAGS - 1);
  localparam logic [10:0] SHORT_FROM    = 11'(LAGS - 1 + 1024 - SHORT);
  localparam logic [13:0] SHORT_SKIP    = 14'(1024 - SHORT);
  localparam logic [10:0] SHORT_LEVEL   = 11'd176;

  // A new reference's bit at the first output index of its frame: the effect
  // index of the first window whose last SHORT bits are its first ones
  localparam logic [13:0] ORIGIN_BIT    = 14'(EFFECT - 1024 + SHORT);

  // A bit index is negative (written before the restart) only while the run
  // is shorter than 8192 bits: every index read then lies within 8192 of the
  // write count, so negative ones have bit 13 set and written ones do not.
  // Once 8192 bits are written no index that we read can be negative.
  function automatic logic negative(input logic [13:0] index, input logic long);
    return !long && (index >= 14'h2000);
  endfunction

  // signed 14-bit a - b >= 0
  function automatic logic at_least(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] difference;
    difference = a - b;
    return difference < 14'h2000;
  endfunction

  // Next candidate step of a search, m * LAGS for m = 0, -1, +1, -2, +2, ...
  function automatic logic [13:0] next_delta(input logic [13:0] delta);
    logic [13:0] wider;
    wider = delta + LAG_STEP;
    if (delta == 14'd0) begin
      return -LAG_STEP;
    end else if (delta[13]) begin
      return -delta;
    end else if (wider > SPREAD_LIMIT) begin
      return 14'd0;
    end else begin
      return -wider;
    end
  endfunction

  // The search's tries go round: centre, -LAGS, +LAGS, centre again
  function automatic logic [13:0] next_try(input logic [13:0] delta);
    if (delta == 14'd0) begin
      return -LAG_STEP;
    end else if (delta[13]) begin
      return LAG_STEP;
    end else begin
      return 14'd0;
    end
  endfunction

  function automatic logic [2:0] try_bit(input logic [13:0] delta);
    if (delta == 14'd0) begin
      return 3'b001;
    end else if (delta[13]) begin
      return 3'b010;
    end else begin
      return 3'b100;
    end
  endfunction

  typedef enum logic [3:0] {
    PREPARE,
    FILL,
    LOOKUP,
    BEST,
    CHOOSE,
    WAIT,
    RUN,
    DRAIN,
    RESULT,
    APPLY
  } phase_t;

  phase_t      phase;
  logic [13:0] window_start;
  logic        resume_pending;
  logic [13:0] resume_index;
  logic        stale;
  logic        change;
  logic        primed;
  logic        window_go;
  logic        window_empty;
  logic        move_pending;
  logic        moving;
  logic        schedule_behind;
  logic [13:0] move_expected;
  logic        move_behind;

  // ---------------------------------------------------------------------
  // Source view
  // ---------------------------------------------------------------------

  logic [3:0][13:0] write_count;
  logic [3:0]       tracked_live;
  logic [3:0][13:0] delta;
  logic [3:0][2:0]  tried;
  logic [3:0][13:0] lead;
  logic [3:0][13:0] head;
  logic [3:0]       was_tracked;
  logic [3:0]       provisional;
  logic [3:0]       lock_prev;
  logic             ref_live;
  logic [1:0]       date_ref;
  logic [3:0]       lowest_tracked;
  logic [13:0]      date_head;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_count[i]  = {words[i], 3'b000};
      tracked_live[i] = (state[i] == TRACKED) && lock_sync[i];
      restart[i]      = (state[i] == STOPPED) && lock_sync[i];
    end
  end

  // Long runs: 8192 bits or more written since the restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_run  <= '0;
      lock_prev <= '0;
    end else begin
      lock_prev <= lock_sync;
      for (int i = 0; i < 4; i++) begin
        long_run[i] <= lock_sync[i] && (long_run[i] || words[i][10]);
      end
    end
  end

  // Head positions in output index space, w(i) - o(i), a cycle behind, and
  // the base that datings and leads are measured against. A searching source
  // counts at its expected offset. Once the reference stops, the base follows
  // another tracked source through its frozen lead.
  logic [2:0] base_word;
  logic       base_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      date_head <= '0;
      base_word <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        head[i] <= write_count[i] - ((state[i] == TRACKED) ? offset[i] : expected[i]);
      end
      date_head <= head[date_ref] - lead[date_ref];
      base_word <= {base_word[1:0], words[date_ref][0]};
    end
  end

  // Leads are taken in the cycle in which the base shows a new word, so the
  // base's part-word cancels between leads and a change of reference adds no
  // error to a dating.
  assign base_tick = base_word[1] != base_word[2];

  // reference for dating
  assign ref_live = ref_valid && lock_sync[ref_source];
  assign ref_ok   = ref_valid && tracked_live[ref_source];

  always_comb begin
    lowest_tracked = tracked_live & (~tracked_live + 4'd1);
    date_ref       = ref_source;
    if (!ref_live || !tracked_live[ref_source]) begin
      for (int i = 3; i >= 0; i--) begin
        if (lowest_tracked[i]) begin
          date_ref = 2'(i);
        end
      end
    end
  end

  // Dating: in FILLING, the first cycle with a whole word written
  logic [3:0]       dating;
  logic [3:0]       dating_origin;
  logic             origin_now;
  logic [1:0]       origin_index;
  logic [13:0]      origin_offset_now;
  logic             framed;
  logic [3:0]       dated;
  logic [3:0][13:0] expected_now;
  logic [3:0][13:0] lead_base;

  // e(i) = w(i) - B - L(i), with B + L(i) kept ready in a register. A source
  // dated into the full search takes the lead of the base's source instead,
  // since a lead kept from before its stop need not lie within the spread of
  // the sources tracked now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_base <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lead_base[i] <= date_head + lead[i];
      end
    end
  end

  logic [1:0] settle;

  // Hand-over: with no tracked source left, a searching source, else an
  // acquiring one, becomes the reference between windows.
  logic [3:0]  searching;
  logic [3:0]  acquiring;
  logic        handover_due;
  logic        handover_now;
  logic [1:0]  handover_index;
  logic [13:0] handover_first;
  logic [13:0] handover_join;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      searching[i] = lock_sync[i] && (state[i] == SEARCH);
      acquiring[i] = lock_sync[i] && (state[i] == ACQUIRE);
    end
    handover_due   = (tracked_live == 4'd0) && ((searching | acquiring) != 4'd0);
    handover_now   = handover_due && (phase == FILL) && (settle == 2'd0);
    handover_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (acquiring[i]) begin
        handover_index = 2'(i);
      end
    end
    if (searching != 4'd0) begin
      for (int i = 3; i >= 0; i--) begin
        if (searching[i]) begin
          handover_index = 2'(i);
        end
      end
    end
    handover_first = 14'd0 - expected[handover_index];
    handover_join  = negative(out_index + expected[handover_index], long_run[handover_index]) ? handover_first : out_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_valid  <= 1'b0;
      handover_source <= '0;
      handover_offset <= '0;
    end else begin
      handover_valid  <= handover_now;
      handover_source <= handover_index;
      handover_offset <= expected[handover_index];
    end
  end

  // The heads and both forms of e(i) take three cycles to follow a new
  // offset, expected offset or reference, so a dating waits until they have
  // settled, and so does every lead taken from a head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (origin_now || handover_now || join_take || window_go || phase == APPLY || dating != 4'd0) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      dating[i] = (state[i] == FILLING) && lock_sync[i] && (words[i] != 11'd0) && (settle == 2'd0)
               && !handover_due;
    end
    dating_origin = '0;
    if (tracked_live == 4'd0) begin
      dating_origin = dating & (~dating + 4'd1);
    end
    origin_now   = |dating_origin;
    origin_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (dating_origin[i]) begin
        origin_index = 2'(i);
      end
    end
    origin_offset_now = (framed ? ORIGIN_BIT : 14'd1024) - out_index;
    // Others that could date with a new reference date once it has settled
    dated = origin_now ? dating_origin : dating;
    for (int i = 0; i < 4; i++) begin
      expected_now[i] = write_count[i] - lead_base[was_tracked[i] ? 2'(i) : date_ref];
    end
  end

  // A join of the rejoin count holds the output as a dating does, so that no
  // bit is sent between the test of the source's bit and the join.
  assign origin_hold = (|dating) || handover_now || join_take;

  // The first reference after a reset keeps bit 1024 at n0, so that stations
  // locking up to about 1,000 bits after it still meet written lanes in the
  // first windows; a new frame after an outage uses ORIGIN_BIT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (origin_now) begin
      framed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_valid  <= 1'b0;
      origin_source <= '0;
      origin_offset <= '0;
    end else begin
      origin_valid  <= origin_now;
      origin_source <= origin_index;
      origin_offset <= origin_offset_now;
    end
  end

  // A dating against a tracked reference may find the schedule far behind
  // its first bit n1 = -e(i). We keep the latest n1 of the datings, as its
  // e(i), and test it at the next set-up, where window_start is the next
  // window not yet started. A leading source is tested at the reference's
  // head instead, since the schedule follows the reference's data.
  logic        move_now;
  logic [13:0] dating_count;
  logic [1:0]  dating_lead;
  logic [13:0] dating_base;
  logic [13:0] dating_expected;
  logic        move_later;

  always_comb begin
    move_now     = (dating != 4'd0) && !origin_now;
    dating_count = write_count[0];
    dating_lead  = was_tracked[0] ? 2'd0 : date_ref;
    for (int i = 1; i < 4; i++) begin
      if (dating[i]) begin
        dating_count = write_count[i];
        dating_lead  = was_tracked[i] ? 2'(i) : date_ref;
      end
    end
    dating_base = lead[dating_lead][13] ? lead_base[dating_lead] : date_head;
    dating_expected = dating_count - dating_base;
    move_later      = !move_pending || at_least(move_expected, dating_expected);
  end

  // ---------------------------------------------------------------------
  // Window schedule
  // ---------------------------------------------------------------------

  assign window_index = window_start;

  // Any lock edge or dating changes what a set-up saw, so the set-up
  // restarts. One in the start cycle itself is taken by the next window.
  assign change = (lock_sync != lock_prev) || origin_hold;

  // per-source set-up values
  logic [3:0][13:0] ref_first;
  logic [3:0][13:0] ref_need;
  logic [3:0][13:0] lane_centre;
  logic [3:0][13:0] lane_first;
  logic [3:0][13:0] lane_need;
  logic [3:0][9:0]  key;
  logic [3:0]       lane_waited;
  logic [3:0]       lane_beyond;
  logic [3:0]       reached;
  logic [1:0]       chosen;
  logic [3:0]       chosen_one;
  logic [10:0]      threshold_window;

  // Set-up sums, kept apart from the phase logic so that each adder stands
  // alone and no phase select sits in front of it
  logic [3:0][13:0] ref_first_next;
  logic [3:0][13:0] lane_centre_next;
  logic [3:0][13:0] lane_first_next;
  logic [3:0][13:0] ref_need_next;
  logic [3:0][13:0] lane_need_next;
  logic [3:0]       ref_reached;
  logic [3:0]       role_reached;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [13:0] centre;
      logic [13:0] ref_ahead;
      logic [13:0] role_ahead;
      centre              = (state[i] == TRACKED) ? offset[i] : expected[i] + delta[i];
      ref_first_next[i]   = window_start + offset[i];
      lane_centre_next[i] = centre - HALF_LAGS;
      lane_first_next[i]  = window_start + lane_centre[i];
      ref_need_next[i]    = ref_first[i] + REF_SPAN;
      lane_need_next[i]   = lane_first[i] + LANE_SPAN;
      ref_ahead           = write_count[i] - ref_first[i] - REF_SPAN;
      role_ahead          = write_count[i] - (chosen_one[i] ? ref_need[i] : lane_need[i]);
      ref_reached[i]      = ref_ahead < 14'h2000;
      role_reached[i]     = role_ahead < 14'h2000;
    end
  end

  // qualities of the reference candidates, the tracked sources with lock
  logic [3:0] block_exists;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      block_exists[i] = long_run[i] || (!ref_first[i][13] && ref_first[i][12:10] != 3'd0);
      lookup_valid[i] = (phase == LOOKUP) && tracked_live[i] && block_exists[i];
      lookup_block[i] = ref_first[i][13:10] - 4'd1;
    end
  end

  // choice: highest quality, lowest index first, then the hysteresis
  logic [1:0] best_low;
  logic [1:0] best_high;
  logic [1:0] best_now;
  logic [1:0] best;
  logic [9:0] best_key;
  logic [8:0] kept_bar;
  logic       keep_ref;
  logic [1:0] choice;

  always_comb begin
    best_low  = (key[0] >= key[1]) ? 2'd0 : 2'd1;
    best_high = (key[2] >= key[3]) ? 2'd2 : 2'd3;
    best_now  = (key[best_low] >= key[best_high]) ? best_low : best_high;
    keep_ref  = ref_valid && key[ref_source][9] && ({1'b0, best_key[7:0]} < kept_bar);
    choice    = keep_ref ? ref_source : best;
  end

  // Windows held back by late candidates, or by a tracked source that has
  // since stopped or left, are moved on while the next one lies more than
  // CATCH_UP bits behind the head of every tracked source with lock. A
  // candidate within reach of them on the early side then still reads words
  // that its buffer holds.
  always_comb begin
    logic [3:0] trailing;
    for (int i = 0; i < 4; i++) begin
      logic [13:0] gap;
      gap         = window_start - head[i] + CATCH_UP;
      trailing[i] = !tracked_live[i] || gap[13];
    end
    schedule_behind = (tracked_live != 4'd0) && (&trailing);
  end

  // A candidate or try more than the spread (plus half the lags and the
  // dating error) from the head of a tracked source with lock cannot be the
  // source's delay. Its lane takes no part and counts it as missed, so that
  // no window waits for it or reads it beyond the buffer.
  logic [3:0] in_reach;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [13:0] candidate_head;
      candidate_head = head[i] - delta[i];
      in_reach[i]      = 1'b1;
      for (int t = 0; t < 4; t++) begin
        logic [13:0] apart;
        apart = candidate_head - head[t] + REACH;
        if (t != i && tracked_live[t] && apart > {REACH[12:0], 1'b0}) begin
          in_reach[i] = 1'b0;
        end
      end
    end
  end

  // While a window waits for a late lane, a searching lane whose first bit
  // would drop out of its buffer is left out and keeps its candidate.
  logic [3:0] overrun;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [13:0] depth;
      depth      = write_count[i] - lane_first[i];
      overrun[i] = lane_waited[i] && (state[i] != TRACKED) && (depth >= BUFFER_REACH) && !depth[13];
    end
  end

  // The first step needs the window below n1 - 1408, the ones after it
  // below n1 - 1216.
  always_comb begin
    logic [13:0] gap;
    gap         = window_start + move_expected + (moving ? MOVE_TO : MOVE_TEST);
    move_behind = gap >= 14'h2000;
  end

  // window start
  logic [3:0] waited_reached;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      waited_reached[i] = !lane_waited[i] || reached[i];
    end
    window_go    = (phase == WAIT) && primed && !stale && !queue_full
                && reached[chosen] && (&waited_reached) && (overrun == 4'd0);
    window_empty = (lane_waited == 4'd0);
  end

  // ---------------------------------------------------------------------
  // Joins of the rejoin count
  // ---------------------------------------------------------------------

  // A join waits for a cycle in which no window starts or takes effect and
  // no dating, hand-over or settling is under way, and for the output to
  // reach the source's first bit: its bit at the next output index must be
  // written since its restart.
  logic join_slot;
  logic join_written;

  always_comb begin
    join_slot    = (phase != RESULT) && (phase != APPLY) && !window_go && !origin_now && !handover_now
                && (dating == 4'd0) && (settle == 2'd0);
    join_written = !negative(out_index + join_offset, long_run[join_source]);
    join_take    = join_req && due[join_source] && lock_sync[join_source] && join_slot && join_written;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoin_valid  <= 1'b0;
      rejoin_source <= '0;
      rejoin_offset <= '0;
    end else begin
      rejoin_valid  <= join_take;
      rejoin_source <= join_source;
      rejoin_offset <= join_offset;
    end
  end

  // ---------------------------------------------------------------------
  // Streams, one per source
  // ---------------------------------------------------------------------

  logic [3:0]       stream_active;
  logic [3:0]       stream_is_ref;
  logic [3:0][1:0]  stream_lane;
  logic [3:0][13:0] stream_index;
  logic [3:0][9:0]  stream_address;
  logic [3:0][7:0]  stream_left;
  logic [3:0][1:0]  stream_credit;
  logic [3:0][1:0]  stream_held;
  logic [3:0]       stream_read;
  logic [3:0]       stream_write;
  logic [3:0][7:0]  stream_word0;
  logic [3:0][7:0]  stream_word1;
  logic [3:0][2:0]  stream_nibble;
  logic [3:0]       stream_long;
  logic [3:0]       stream_aborted;
  logic [3:0]       stream_bit;
  logic [3:0]       stream_has;
  logic [3:0]       stream_take;
  logic [3:0]       stream_pop;
  logic [3:0][7:0]  hard_bits;

  logic [10:0]      step_count;
  logic             step_now;
  logic             compare_now;
  logic [3:0]       lane_short;
  logic [3:0]       lane_written;
  logic [3:0]       short_start;
  logic [3:0]       written_start;
  logic             ref_partial;
  logic             ref_tail;
  logic             window_partial;
  logic [2:0]       short_lanes;
  logic [2:0]       compare_lanes;
  logic [3:0]       lane_ready;
  logic [3:0]       ref_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      corr_req[i]    = stream_active[i] && (stream_left[i] != 8'd0) && (stream_credit[i] != 2'd2);
      corr_addr[i]   = stream_address[i];
      stream_has[i]  = stream_held[i] != 2'd0;
      stream_bit[i]  = (stream_read[i] ? stream_word1[i][stream_nibble[i]] : stream_word0[i][stream_nibble[i]])
                    && !negative(stream_index[i], stream_long[i]);
      lane_ready[i]  = !(stream_active[i] && !stream_is_ref[i]) || stream_has[i];
      ref_ready[i]   = !(stream_active[i] && stream_is_ref[i]) || stream_has[i];
      for (int b = 0; b < 8; b++) begin
        hard_bits[i][b] = corr_data[i][4 * b + 3];
      end
    end
    compare_now = step_count >= PRELOAD;

    // A short count compares only the last SHORT reference bits
    short_lanes = '0;
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < 3; l++) begin
        if (stream_active[i] && !stream_is_ref[i] && lane_short[i] && stream_lane[i] == 2'(l)) begin
          short_lanes[l] = 1'b1;
        end
      end
    end
    compare_lanes = {3{compare_now}} & ~(short_lanes & {3{step_count < SHORT_FROM}});
    step_now    = (phase == RUN) && (step_count != LAST_STEP) && (&lane_ready)
               && (!compare_now || (&ref_ready));
    for (int i = 0; i < 4; i++) begin
      stream_take[i] = step_now && stream_active[i] && (!stream_is_ref[i] || compare_now);
      stream_pop[i]  = stream_take[i] && (stream_nibble[i] == 3'd7);
    end
  end

  // stream start values
  logic [3:0][13:0] start_first;
  logic [3:0][7:0]  start_words;
  logic [3:0]       start_part;

  // A lane is written when its first bit is, and a searching lane takes a
  // short count when only its last SHORT bits are. While the reference
  // itself is not wholly written (the first windows of a new frame), only
  // such short counts take part.
  always_comb begin
    logic [13:0] ref_short_first;
    ref_short_first = ref_first[chosen] + SHORT_SKIP;
    ref_partial     = negative(ref_first[chosen], long_run[chosen]);
    ref_tail        = !negative(ref_short_first, long_run[chosen]);
    for (int i = 0; i < 4; i++) begin
      logic [13:0] short_first;
      short_first      = lane_first[i] + SHORT_SKIP;
      written_start[i] = !negative(lane_first[i], long_run[i]);
      short_start[i]   = (state[i] == SEARCH) && (!written_start[i] || ref_partial)
                      && !negative(short_first, long_run[i]) && ref_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_partial <= 1'b0;
    end else if (window_go && !window_empty) begin
      window_partial <= ref_partial;
    end
  end

  // A window whose reference's lock rises again while it runs may read words
  // that the restarted reference has written over, so it changes nothing.
  logic reference_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_returned <= 1'b0;
    end else if (window_go) begin
      reference_returned <= 1'b0;
    end else if (phase != PREPARE && lock_sync[chosen] && !lock_prev[chosen]) begin
      reference_returned <= 1'b1;
    end
  end

  // A window discarded for its reference's return changes nothing here either
  logic [3:0] beyond_missed;
  assign beyond_missed = lane_beyond & {4{!reference_returned}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [13:0] span_end;
      start_first[i] = chosen_one[i] ? ref_first[i] : lane_first[i];
      span_end       = {11'd0, start_first[i][2:0]} + (chosen_one[i] ? REF_SPAN : LANE_SPAN) + 14'd7;
      start_words[i] = 8'(span_end >> 3);
      start_part[i]  = chosen_one[i] || lane_waited[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active  <= '0;
      stream_is_ref  <= '0;
      stream_lane    <= '0;
      stream_index   <= '0;
      stream_address <= '0;
      stream_left    <= '0;
      stream_credit  <= '0;
      stream_held    <= '0;
      stream_read    <= '0;
      stream_write   <= '0;
      stream_word0   <= '0;
      stream_word1   <= '0;
      stream_nibble  <= '0;
      stream_long    <= '0;
      stream_aborted <= '0;
      lane_short     <= '0;
      lane_written   <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (window_go && !window_empty) begin
          stream_active[i]  <= start_part[i];
          stream_is_ref[i]  <= chosen_one[i];
          stream_lane[i]    <= chosen_one[i] ? 2'd0 : 2'(i) - ((2'(i) > chosen) ? 2'd1 : 2'd0);
          stream_index[i]   <= start_first[i];
          stream_address[i] <= start_first[i][12:3];
          stream_left[i]    <= start_words[i];
          stream_credit[i]  <= 2'd0;
          stream_held[i]    <= 2'd0;
          stream_read[i]    <= 1'b0;
          stream_write[i]   <= 1'b0;
          stream_nibble[i]  <= start_first[i][2:0];
          stream_long[i]    <= long_run[i];
          // A lane that takes no part (its reference is not wholly written
          // and it has no short count) counts as aborted from the start.
          stream_aborted[i] <= ref_partial && !short_start[i];
          lane_short[i]     <= short_start[i] && !chosen_one[i];
          lane_written[i]   <= written_start[i] && !ref_partial;
        end else begin
          if (phase == APPLY) begin
            stream_active[i] <= 1'b0;
          end
          // A lane of a source that the rejoin count joins changes nothing
          if (stream_active[i] && (!lock_sync[i] || (join_take && join_source == 2'(i)))) begin
            stream_aborted[i] <= 1'b1;
          end

          // requests
          if (corr_grant[i]) begin
            stream_address[i] <= stream_address[i] + 10'd1;
            stream_left[i]    <= stream_left[i] - 8'd1;
          end
          stream_credit[i] <= stream_credit[i] + {1'b0, corr_grant[i]} - {1'b0, stream_pop[i]};

          // returned words
          if (corr_data_valid[i] && stream_active[i]) begin
            if (stream_write[i]) begin
              stream_word1[i] <= hard_bits[i];
            end else begin
              stream_word0[i] <= hard_bits[i];
            end
            stream_write[i] <= !stream_write[i];
          end
          stream_held[i] <= stream_held[i] + {1'b0, corr_data_valid[i] && stream_active[i]}
                          - {1'b0, stream_pop[i]};

          // bits taken
          if (stream_take[i]) begin
            stream_index[i]  <= stream_index[i] + 14'd1;
            stream_nibble[i] <= stream_nibble[i] + 3'd1;
          end
          if (stream_pop[i]) begin
            stream_read[i] <= !stream_read[i];
          end
        end
      end
    end
  end

  // correlator inputs
  logic       ref_bit_now;
  logic [2:0] lane_bit_now;

  always_comb begin
    ref_bit_now  = 1'b0;
    lane_bit_now = '0;
    for (int i = 0; i < 4; i++) begin
      if (stream_active[i] && stream_is_ref[i]) begin
        ref_bit_now = ref_bit_now | stream_bit[i];
      end
      for (int l = 0; l < 3; l++) begin
        if (stream_active[i] && !stream_is_ref[i] && stream_lane[i] == 2'(l)) begin
          lane_bit_now[l] = lane_bit_now[l] | stream_bit[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 1'b0;
      compare    <= 1'b0;
      ref_bit    <= 1'b0;
      lane_bit   <= '0;
      corr_clear <= 1'b0;
      finish     <= 1'b0;
      step_count <= '0;
    end else begin
      step       <= step_now;
      compare    <= compare_lanes;
      ref_bit    <= ref_bit_now;
      lane_bit   <= lane_bit_now;
      corr_clear <= window_go && !window_empty;
      finish     <= (phase == RUN) && (step_count == LAST_STEP);
      if (window_go) begin
        step_count <= '0;
      end else if (step_now) begin
        step_count <= step_count + 11'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Lane results
  // ---------------------------------------------------------------------

  logic [3:0][13:0] found_offset;
  logic [3:0][13:0] changed_offset;
  logic [3:0]       lane_slips;
  logic [3:0]       lane_leaves;
  logic [3:0]       lane_joins;
  logic [3:0]       lane_advances;
  logic [3:0]       read_early;
  logic [3:0]       ref_slips;
  logic [3:0]       lane_checked;
  logic [3:0]       lane_unconfirmed;

  // Peaks of each source's lane, taken with done; the correlator holds them
  logic [3:0][10:0] lane_count;
  logic [3:0][6:0]  lane_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
      lane_lag   <= '0;
    end else if (phase == DRAIN) begin
      for (int i = 0; i < 4; i++) begin
        lane_count[i] <= peak_count[0];
        lane_lag[i]   <= peak_lag[0];
        for (int l = 1; l < 3; l++) begin
          if (stream_lane[i] == 2'(l)) begin
            lane_count[i] <= peak_count[l];
            lane_lag[i]   <= peak_lag[l];
          end
        end
      end
    end
  end

  // We decide every lane's outcome in one stage, so that the state update
  // after it only loads registered values.
  logic [3:0][13:0] found_offset_next;
  logic [3:0][13:0] found_index;
  logic [3:0]       lane_part;
  logic [3:0]       found;
  logic [3:0]       lag_zero;
  logic [3:0]       lag_plus;
  logic [3:0]       lag_minus;
  logic [3:0]       tracked_found;
  logic [3:0]       joins_now;
  logic [3:0]       held;
  logic [3:0]       checked;
  logic [2:0]       tracked_found_count;
  logic             ref_slip;
  logic             ref_slip_plus;

  always_comb begin
    tracked_found_count = '0;
    for (int i = 0; i < 4; i++) begin
      found_offset_next[i] = lane_centre[i] + {7'd0, lane_lag[i]};
      found_index[i]       = lane_first[i] + {7'd0, lane_lag[i]};
      lane_part[i]         = stream_active[i] && !stream_is_ref[i] && !stream_aborted[i] && lock_sync[i]
                          && !reference_returned;
      found[i]             = lane_part[i] && (lane_count[i] >= (lane_short[i] ? SHORT_LEVEL : threshold_window));
      // a provisional source is held until its lane is written, then checked
      held[i]              = provisional[i] && (state[i] == TRACKED) && !lane_written[i];
      checked[i]           = lane_part[i] && provisional[i] && (state[i] == TRACKED) && lane_written[i];
      lag_zero[i]          = lane_lag[i] == 7'(HALF);
      lag_plus[i]          = lane_lag[i] == 7'(HALF + 1);
      lag_minus[i]         = lane_lag[i] == 7'(HALF - 1);
      tracked_found[i]     = found[i] && (state[i] == TRACKED) && !held[i];
      joins_now[i]         = found[i] && (lane_short[i] || !negative(found_index[i], stream_long[i]))
                          && (state[i] == SEARCH || state[i] == ACQUIRE);
      tracked_found_count  = tracked_found_count + {2'd0, tracked_found[i]};
    end
    // Two or more tracked peaks, all one bit to the same side: the reference slipped
    ref_slip_plus = (tracked_found & ~lag_plus) == 4'd0;
    ref_slip      = (tracked_found_count >= 3'd2)
                 && (ref_slip_plus || ((tracked_found & ~lag_minus) == 4'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_offset   <= '0;
      changed_offset <= '0;
      lane_slips     <= '0;
      lane_leaves    <= '0;
      lane_joins     <= '0;
      lane_advances  <= '0;
      read_early     <= '0;
      ref_slips      <= '0;
      lane_checked   <= '0;
      lane_unconfirmed <= '0;
    end else if (phase == RESULT) begin
      found_offset <= found_offset_next;
      for (int i = 0; i < 4; i++) begin
        lane_slips[i]    <= tracked_found[i] && (lag_plus[i] || lag_minus[i]) && !ref_slip;
        lane_leaves[i]   <= (tracked_found[i] && !lag_zero[i] && !lag_plus[i] && !lag_minus[i])
                         || (checked[i] && !found[i]);
        lane_checked[i]  <= checked[i];
        lane_unconfirmed[i] <= checked[i] && !found[i];
        lane_joins[i]    <= joins_now[i];
        lane_advances[i] <= lane_part[i] && !joins_now[i];
        read_early[i]    <= negative(lane_first[i], stream_long[i]) || window_partial;
        ref_slips[i]     <= ref_slip && chosen_one[i];
        if (joins_now[i]) begin
          changed_offset[i] <= found_offset_next[i];
        end else if (ref_slip && chosen_one[i]) begin
          changed_offset[i] <= ref_slip_plus ? offset[i] - 14'd1 : offset[i] + 14'd1;
        end else begin
          changed_offset[i] <= lag_plus[i] ? offset[i] + 14'd1 : offset[i] - 14'd1;
        end
      end
    end
  end

  // Marks for the output path, which takes a source's confirmation at the
  // window's effect index: on a join, a short count's join; on any other
  // action, the end of the provisional state, by the confirming window or by
  // a window that chose the source as its reference. The lane registers and
  // the choice hold from the window's result until its entry is written.
  logic chosen_provisional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_provisional <= 1'b0;
    end else if (window_go) begin
      chosen_provisional <= provisional[chosen];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (lane_joins[i]) begin
        result_mark[i] = lane_short[i];
      end else begin
        result_mark[i] = (lane_checked[i] && !lane_leaves[i])
                      || (chosen_one[i] && chosen_provisional && !reference_returned);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Window sequence
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= PREPARE;
      window_start     <= '0;
      resume_pending   <= 1'b0;
      resume_index     <= '0;
      move_pending     <= 1'b0;
      moving           <= 1'b0;
      move_expected    <= '0;
      stale            <= 1'b0;
      primed           <= 1'b0;
      ref_first        <= '0;
      ref_need         <= '0;
      lane_centre      <= '0;
      lane_first       <= '0;
      lane_need        <= '0;
      key              <= '0;
      lane_waited      <= '0;
      lane_beyond      <= '0;
      reached          <= '0;
      chosen           <= '0;
      chosen_one       <= '0;
      best             <= '0;
      best_key         <= '0;
      kept_bar         <= '0;
      threshold_window <= '0;
      lane_active      <= '0;
      windows          <= '0;
      result_valid     <= 1'b0;
      result_effect    <= '0;
      result_action    <= '0;
      result_offset    <= '0;
    end else begin
      result_valid <= 1'b0;
      stale        <= stale || change;
      lane_beyond  <= lane_beyond & lock_sync;

      // A new origin moves the schedule to the first window whose effect
      // index is n0 or later, a hand-over to the first window at or after
      // its join index
      if (origin_now) begin
        resume_pending <= 1'b1;
        resume_index   <= out_index - EFFECT_OFFSET;
      end
      if (handover_now) begin
        resume_pending <= 1'b1;
        resume_index   <= handover_join;
      end

      case (phase)
        PREPARE: begin
          stale  <= change;
          primed <= 1'b0;
          if (resume_pending && !at_least(window_start, resume_index)) begin
            window_start <= window_start + WINDOW_STEP;
          end else if (move_pending && move_behind) begin
            // A window moved on has no lane and pushes no entry.
            window_start <= window_start + WINDOW_STEP;
            moving       <= 1'b1;
            if (!clear) begin
              windows <= windows + 16'd1;
            end
          end else if (settle != 2'd0) begin
            // the heads follow the last window's changes first
          end else if (schedule_behind) begin
            window_start <= window_start + WINDOW_STEP;
            if (!clear) begin
              windows <= windows + 16'd1;
            end
          end else begin
            if (!origin_now && !handover_now) begin
              resume_pending <= 1'b0;
            end
            move_pending   <= 1'b0;
            ref_first      <= ref_first_next;
            lane_centre    <= lane_centre_next;
            phase          <= FILL;
          end
        end

        // We look qualities up only once every tracked source has written the
        // bits it would read as the reference, which the window's start
        // implies anyway. Before that their blocks need not be held yet.
        FILL: begin
          primed <= 1'b1;
          reached    <= ref_reached;
          ref_need   <= ref_need_next;
          lane_first <= lane_first_next;
          if (stale || change) begin
            phase <= PREPARE;
          end else if (primed && tracked_live != 4'd0 && (reached | ~tracked_live) == 4'hf) begin
            phase <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (stale || change) begin
            phase <= PREPARE;
          end else if (lookup_grant) begin
            for (int i = 0; i < 4; i++) begin
              key[i] <= {tracked_live[i], !provisional[i], q[i]};
            end
            phase <= BEST;
          end
        end

        BEST: begin
          lane_need <= lane_need_next;
          best     <= best_now;
          best_key <= key[best_now];
          kept_bar <= {1'b0, key[ref_source][7:0]} + {1'b0, hyst};
          phase    <= (stale || change) ? PREPARE : CHOOSE;
        end

        CHOOSE: begin
          if (stale || change || !best_key[9]) begin
            phase <= PREPARE;
          end else begin
            primed <= 1'b0;
            chosen <= choice;
            for (int i = 0; i < 4; i++) begin
              chosen_one[i]    <= choice == 2'(i);
              lane_waited[i]   <= choice != 2'(i) && (state[i] == TRACKED || ((state[i] == SEARCH || state[i] == ACQUIRE) && in_reach[i]));
              lane_beyond[i]   <= choice != 2'(i) && (state[i] == SEARCH || state[i] == ACQUIRE) && !in_reach[i];
            end
            phase <= WAIT;
          end
        end

        WAIT: begin
          primed  <= 1'b1;
          reached <= role_reached;
          lane_waited <= lane_waited & ~overrun;
          if (stale || change) begin
            phase <= PREPARE;
          end else if (window_go) begin
            threshold_window <= threshold;
            for (int l = 0; l < 3; l++) begin
              logic [1:0] source;
              source         = 2'(l) + ((2'(l) >= chosen) ? 2'd1 : 2'd0);
              lane_active[l] <= !window_empty && start_part[source];
            end
            phase <= window_empty ? RESULT : RUN;
          end
        end

        RUN: begin
          if (step_count == LAST_STEP) begin
            phase <= DRAIN;
          end
        end

        DRAIN: begin
          if (done) begin
            phase <= RESULT;
          end
        end

        RESULT: begin
          phase <= APPLY;
        end

        APPLY: begin
          result_offset <= changed_offset;
          for (int i = 0; i < 4; i++) begin
            if (lane_joins[i]) begin
              result_action[i] <= ACT_JOIN;
            end else if (lane_slips[i] || ref_slips[i]) begin
              result_action[i] <= ACT_SLIP;
            end else if (lane_leaves[i]) begin
              result_action[i] <= ACT_LEAVE;
            end else begin
              result_action[i] <= ACT_NONE;
            end
          end
          result_valid  <= 1'b1;
          result_effect <= window_start + EFFECT_OFFSET;
          window_start  <= window_start + WINDOW_STEP;
          lane_active   <= '0;
          if (!clear) begin
            windows <= windows + 16'd1;
          end
          phase <= PREPARE;
        end

        default: begin
          phase <= PREPARE;
        end
      endcase

      // latest n1 of the datings
      // A dating in this cycle wins over a step or clear in PREPARE.
      if (move_now && move_later) begin
        move_pending  <= 1'b1;
        moving        <= 1'b0;
        move_expected <= dating_expected;
      end

      if (clear) begin
        windows <= '0;
      end
    end
  end

  // A window's results move heads at once, while leads are taken only on
  // the base's next word, which at low rates comes hundreds of cycles later.
  // The leads of live sources therefore follow these moves directly.
  logic [3:0][13:0] head_move;
  logic [13:0]      base_move;
  logic [13:0]      join_move;
  logic [3:0]       acquire_entry;
  logic [3:0]       acquire_wrap;
  logic [3:0]       recentre;

  assign join_move = join_offset - expected[join_source];

  // A full search is centred on the head of the base's source when it starts
  // and each time its candidates go round, so it covers every delay within
  // the spread of that source however far the source was dated from it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      acquire_entry[i] = (lane_advances[i] || beyond_missed[i]) && state[i] == SEARCH
                      && (!read_early[i] || beyond_missed[i]) && ((tried[i] | try_bit(delta[i])) == 3'b111);
      acquire_wrap[i]  = (lane_advances[i] || beyond_missed[i]) && state[i] == ACQUIRE
                      && next_delta(delta[i]) == 14'd0;
      recentre[i]      = !lane_joins[i] && (acquire_entry[i] || acquire_wrap[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_move[i] = '0;
      if (join_take && join_source == 2'(i)) begin
        head_move[i] = join_move;
      end
      if (phase == APPLY && lock_sync[i]) begin
        if (lane_joins[i]) begin
          head_move[i] = changed_offset[i] - expected[i];
        end else if (lane_leaves[i]) begin
          head_move[i] = (lane_unconfirmed[i] ? offset[i] : found_offset[i]) - offset[i];
        end else if (lane_slips[i] || ref_slips[i]) begin
          head_move[i] = changed_offset[i] - offset[i];
        end
      end
    end
    base_move = head_move[date_ref];
    for (int i = 0; i < 4; i++) begin
      if (phase == APPLY && lock_sync[i] && recentre[i]) begin
        head_move[i] = lead[i] - lead[date_ref] + base_move;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Source states
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= '0;
      offset      <= '0;
      expected    <= '0;
      delta       <= '0;
      tried       <= '0;
      lead        <= '0;
      was_tracked <= '0;
      provisional <= '0;
      ref_source  <= '0;
      ref_valid   <= 1'b0;
      due         <= '0;
    end else begin
      if (ref_valid && !lock_sync[ref_source]) begin
        ref_valid <= 1'b0;
      end
      if (window_go) begin
        ref_source <= chosen;
        ref_valid  <= 1'b1;
      end
      if (handover_now) begin
        ref_source <= handover_index;
        ref_valid  <= 1'b1;
      end

      // A provisional reference can no longer be checked, so it is confirmed
      if (window_go) begin
        provisional[chosen] <= 1'b0;
      end

      for (int i = 0; i < 4; i++) begin
        if (count_end[i]) begin
          due[i] <= 1'b0;
        end

        // The lead of a source with lock and an offset or expected offset
        // follows its head while the base has settled, so a stopped source
        // keeps the lead of its last cycle. The source that the base is taken
        // from keeps its own.
        if (lock_sync[i] && state[i] >= SEARCH && date_ref != 2'(i) && tracked_live[date_ref] && settle == 2'd0 && base_tick) begin
          lead[i] <= head[i] - date_head - head_move[i] + base_move;
        end else if (lock_sync[i] && state[i] >= SEARCH) begin
          lead[i] <= lead[i] - head_move[i] + base_move;
        end

        // Every lead is taken over a new reference, its own included
        if (window_go || handover_now || origin_now) begin
          lead[i] <= lead[i] - lead[origin_now ? origin_index : handover_now ? handover_index : chosen];
        end

        if (!lock_sync[i]) begin
          // A source that stops while it searches is searched again at its
          // next restart, and one that stops before its dating keeps what it
          // had.
          if (state[i] != STOPPED && state[i] != FILLING) begin
            was_tracked[i] <= (state[i] == TRACKED) || (state[i] == SEARCH);
          end
          state[i]       <= STOPPED;
          provisional[i] <= 1'b0;
          due[i]         <= 1'b0;
        end else if (state[i] == STOPPED) begin
          state[i] <= FILLING;
        end else if (dated[i]) begin
          delta[i]    <= '0;
          tried[i]    <= '0;
          expected[i] <= expected_now[i];
          due[i]      <= was_tracked[i] && !dating_origin[i];
          if (dating_origin[i]) begin
            state[i]   <= TRACKED;
            offset[i]  <= origin_offset_now;
            ref_source <= 2'(i);
            ref_valid  <= 1'b1;
          end else if (was_tracked[i]) begin
            state[i] <= SEARCH;
          end else begin
            state[i] <= ACQUIRE;
          end
        end else if (handover_now && handover_index == 2'(i)) begin
          state[i]       <= TRACKED;
          offset[i]      <= expected[i];
          provisional[i] <= 1'b0;
          due[i]         <= 1'b0;
        end else if (join_take && join_source == 2'(i)) begin
          state[i]       <= TRACKED;
          offset[i]      <= join_offset;
          provisional[i] <= 1'b1;
          due[i]         <= 1'b0;
        end else if (phase == APPLY) begin
          if (lane_slips[i] || ref_slips[i]) begin
            offset[i] <= changed_offset[i];
          end
          if (lane_checked[i]) begin
            provisional[i] <= 1'b0;
          end
          if (lane_leaves[i]) begin
            state[i]    <= SEARCH;
            expected[i] <= lane_unconfirmed[i] ? offset[i] : found_offset[i];
            delta[i]    <= '0;
            tried[i]    <= '0;
          end
          if (lane_joins[i]) begin
            state[i]       <= TRACKED;
            offset[i]      <= changed_offset[i];
            provisional[i] <= lane_short[i];
            due[i]         <= 1'b0;
          end else if ((lane_advances[i] || beyond_missed[i]) && state[i] == SEARCH) begin
            // A miss on a whole window marks its try; with all three marked
            // the full search starts. A short count's miss only moves on.
            if (!read_early[i] || beyond_missed[i]) begin
              if ((tried[i] | try_bit(delta[i])) == 3'b111) begin
                state[i]    <= ACQUIRE;
                expected[i] <= expected[i] + head_move[i];
                delta[i]    <= '0;
                tried[i]    <= '0;
                due[i]      <= 1'b0;
              end else begin
                tried[i] <= tried[i] | try_bit(delta[i]);
                delta[i] <= next_try(delta[i]);
              end
            end else if (lane_short[i]) begin
              delta[i] <= next_try(delta[i]);
            end
          end else if ((lane_advances[i] || beyond_missed[i]) && state[i] == ACQUIRE) begin
            delta[i] <= next_delta(delta[i]);
            if (recentre[i]) begin
              expected[i] <= expected[i] + head_move[i];
            end
          end
        end
      end
    end
  end

  // every block that a choice looks up is still held, and every stream that
  // a window starts begins at a word still in its buffer
  for (genvar i = 0; i < 4; i++) begin : checks
    logic [13:0] depth;
    assign depth = write_count[i] - start_first[i];

    assert property (@(posedge clk)
                     (lookup_valid[i] && lookup_grant) |-> q_present[i]);
    assert property (@(posedge clk)
                     (window_go && !window_empty && start_part[i]) |-> (depth < BUFFER_REACH));
  end

endmodule
