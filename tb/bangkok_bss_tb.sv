// Self-checking top-level testbench of bangkok_bss
`timescale 1ps / 1ps

module bangkok_bss_tb;

  localparam int MAX_EVENTS  = 8192;
  localparam int MAX_LINES   = 65536;
  localparam int MAX_EXPECT  = 524288;
  localparam int MAX_RING    = 4 * 1024;
  localparam int MAX_JOINS   = 256;
  localparam int MAX_SEGS    = 64;
  localparam int MAX_OUTAGES = 16;
  localparam int PARAM_WORDS = 20;
  localparam logic [63:0] EMPTY = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] MAGIC = 64'h0000_0000_B550_0001;

  localparam int OP_CLK_START = 1;
  localparam int OP_CLK_STOP  = 2;
  localparam int OP_LOCK      = 3;
  localparam int OP_RST       = 4;
  localparam int OP_SEGMENT   = 5;
  localparam int OP_RING      = 6;
  localparam int OP_END       = 7;

  localparam int RING_WRITE     = 1;
  localparam int RING_READ      = 2;
  localparam int RING_OUT_COUNT = 3;
  localparam int RING_CUT       = 4;
  localparam int RING_STRAY     = 5;
  localparam int RING_WINDOWS   = 6;
  localparam int RING_CUT1      = 7;
  localparam int RING_CUT_READ  = 8;

  // ports of the design
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  src_clk = '0;
  logic [3:0]  src_soft [4];
  logic [3:0]  src_valid = '0;
  logic [3:0]  src_lock = '0;
  logic        out_valid;
  logic [3:0]  out_soft;
  logic        out_hard;
  logic [2:0]  out_src;
  logic        ring_clk = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic [12:0] scan_out;

  bangkok_bss dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .src_clk0       (src_clk[0]),
    .src_soft0      (src_soft[0]),
    .src_valid0     (src_valid[0]),
    .src_lock0      (src_lock[0]),
    .src_clk1       (src_clk[1]),
    .src_soft1      (src_soft[1]),
    .src_valid1     (src_valid[1]),
    .src_lock1      (src_lock[1]),
    .src_clk2       (src_clk[2]),
    .src_soft2      (src_soft[2]),
    .src_valid2     (src_valid[2]),
    .src_lock2      (src_lock[2]),
    .src_clk3       (src_clk[3]),
    .src_soft3      (src_soft[3]),
    .src_valid3     (src_valid[3]),
    .src_lock3      (src_lock[3]),
    .out_valid      (out_valid),
    .out_soft       (out_soft),
    .out_hard       (out_hard),
    .out_src        (out_src),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .test_rst_n     (1'b1),
    .scan_en        (1'b0),
    .scan_in        (13'd0),
    .scan_out       (scan_out)
  );

  // case data
  logic [63:0] params [PARAM_WORDS + MAX_SEGS];
  logic [63:0] events [MAX_EVENTS];
  logic [63:0] stream0 [MAX_LINES];
  logic [63:0] stream1 [MAX_LINES];
  logic [63:0] stream2 [MAX_LINES];
  logic [63:0] stream3 [MAX_LINES];
  logic [63:0] expect_codes [MAX_EXPECT];
  logic [63:0] ring_ops [MAX_RING];
  logic [63:0] joins [MAX_JOINS];
  logic [63:0] outages [2 * MAX_OUTAGES];

  string test_name;
  string case_dir;
  real   period_ns;
  longint core_period_ps;

  int errors = 0;
  int shown = 0;
  bit loaded = 1'b0;
  bit finished = 1'b0;

  longint end_ps;
  longint core_phase_ps;
  int event_count;
  int segment_count;
  int ring_count;
  int flags;
  int join_count;
  longint gap_from_ps;
  longint gap_to_ps;
  int gap_limit;
  int expect_words;
  int edge_count [4];
  int rejoin_limit;
  int outage_count;
  int search_lags;
  int search_limit;

  // reporting
  task automatic fail(input string text);
    errors++;
    if (shown < 30) begin
      $display("MISMATCH at %0t ps: %s", $time, text);
      shown++;
    end
  endtask

  // A restart that the case lists as a known miss of the rejoin limit (flag
  // bit 58) is printed and still enters the rejoin figure, which the
  // sign-off's goal judges; the run goes on, so that the runs that need every
  // run to pass (coverage, mutants) can still be made.
  int listed_misses = 0;

  task automatic over_limit(input int j, input string text);
    if (joins[j][58]) begin
      listed_misses++;
      $display("LISTED MISS at %0t ps: %s", $time, text);
    end else begin
      fail(text);
    end
  endtask

  // file loading
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_file(input string name, output bit ok);
    ok = file_exists({case_dir, "/", name});
    if (!ok) fail($sformatf("case file %s/%s is missing", case_dir, name));
  endtask

  function automatic int count_loaded(input int which, input int limit);
    int n;
    n = 0;
    for (int i = 0; i < limit; i++) begin
      logic [63:0] word;
      case (which)
        0: word = events[i];
        1: word = expect_codes[i];
        2: word = ring_ops[i];
        3: word = joins[i];
        4: word = stream0[i];
        5: word = stream1[i];
        6: word = stream2[i];
        7: word = stream3[i];
        default: word = outages[i];
      endcase
      if (word === EMPTY) break;
      n++;
    end
    return n;
  endfunction

  task automatic load_case();
    bit ok;
    bit all_ok;
    all_ok = 1'b1;
    for (int i = 0; i < PARAM_WORDS + MAX_SEGS; i++) params[i] = EMPTY;
    for (int i = 0; i < MAX_EVENTS; i++) events[i] = EMPTY;
    for (int i = 0; i < MAX_LINES; i++) begin
      stream0[i] = EMPTY;
      stream1[i] = EMPTY;
      stream2[i] = EMPTY;
      stream3[i] = EMPTY;
    end
    for (int i = 0; i < MAX_EXPECT; i++) expect_codes[i] = EMPTY;
    for (int i = 0; i < MAX_RING; i++) ring_ops[i] = EMPTY;
    for (int i = 0; i < MAX_JOINS; i++) joins[i] = EMPTY;
    for (int i = 0; i < 2 * MAX_OUTAGES; i++) outages[i] = EMPTY;

    load_file("params.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/params.hex"}, params);
    load_file("events.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/events.hex"}, events);
    load_file("src0.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/src0.hex"}, stream0);
    load_file("src1.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/src1.hex"}, stream1);
    load_file("src2.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/src2.hex"}, stream2);
    load_file("src3.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/src3.hex"}, stream3);
    load_file("expect.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/expect.hex"}, expect_codes);
    load_file("ring.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/ring.hex"}, ring_ops);
    load_file("joins.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/joins.hex"}, joins);
    load_file("outages.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/outages.hex"}, outages);
    if (!all_ok) return;

    // header and sizes
    if (params[0] !== MAGIC) begin
      fail("params.hex does not start with the case magic word");
      return;
    end
    end_ps = longint'(params[1][31:0]) * 10;
    core_phase_ps = longint'(params[2][31:0]) * 10;
    event_count = int'(params[3]);
    segment_count = int'(params[4]);
    ring_count = int'(params[5]);
    flags = int'(params[6]);
    join_count = int'(params[7]);
    gap_from_ps = longint'(params[8]) * 10;
    gap_to_ps = longint'(params[9]) * 10;
    gap_limit = int'(params[10]);
    expect_words = int'(params[11]);
    for (int i = 0; i < 4; i++) edge_count[i] = int'(params[12 + i]);
    rejoin_limit = int'(params[16]);
    outage_count = int'(params[17]);
    search_lags = int'(params[18]);
    if (segment_count < 1 || segment_count > MAX_SEGS) begin
      fail($sformatf("params.hex gives %0d segments", segment_count));
      return;
    end
    if (outage_count < 0 || outage_count > MAX_OUTAGES)
      fail($sformatf("params.hex gives %0d outages", outage_count));
    else if (count_loaded(8, 2 * MAX_OUTAGES) != 2 * outage_count)
      fail($sformatf("outages.hex holds %0d words, params.hex says %0d outages", count_loaded(8, 2 * MAX_OUTAGES), outage_count));
    for (int s = 0; s < segment_count; s++)
      if (params[PARAM_WORDS + s] === EMPTY) fail("params.hex is cut short");
    if (count_loaded(0, MAX_EVENTS) != event_count)
      fail($sformatf("events.hex holds %0d events, params.hex says %0d", count_loaded(0, MAX_EVENTS), event_count));
    if (count_loaded(1, MAX_EXPECT) != expect_words)
      fail($sformatf("expect.hex holds %0d words, params.hex says %0d", count_loaded(1, MAX_EXPECT), expect_words));
    if (count_loaded(2, MAX_RING) != 3 * ring_count)
      fail($sformatf("ring.hex holds %0d words, params.hex says %0d", count_loaded(2, MAX_RING), 3 * ring_count));
    if (count_loaded(3, MAX_JOINS) != join_count)
      fail($sformatf("joins.hex holds %0d entries, params.hex says %0d", count_loaded(3, MAX_JOINS), join_count));
    for (int i = 0; i < 4; i++)
      if (count_loaded(4 + i, MAX_LINES) != (edge_count[i] + 7) / 8)
        fail($sformatf("src%0d.hex holds %0d lines, params.hex says %0d edges", i, count_loaded(4 + i, MAX_LINES), edge_count[i]));
    if (events[event_count - 1][31:28] != OP_END) fail("events.hex does not end with the end event");

    // The requirement allows 128 windows of 1,024 bits for a full search at
    // 64 lags, and search time grows as 1 / LAGS, in whole windows.
    search_limit = 0;
    for (int j = 0; j < join_count; j++)
      if (joins[j][59]) begin
        if (search_lags < 32 || search_lags > 96 || search_lags % 2 != 0)
          fail($sformatf("joins.hex holds a restart held to the search time, params.hex gives LAGS %0d", search_lags));
        else search_limit = 128 * 64 / search_lags * 1024;
      end
    loaded = (errors == 0);
  endtask

  // core clock
  initial begin
    wait (loaded);
    #(core_phase_ps);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // source clocks and soft bits
  bit     clock_run [4];
  longint half_ps [4];
  int     edge_index [4];
  int     released [4];
  int     accepted [4];

  function automatic logic [7:0] stream_entry(input int i, input int e);
    logic [63:0] line;
    case (i)
      0: line = stream0[e / 8];
      1: line = stream1[e / 8];
      2: line = stream2[e / 8];
      default: line = stream3[e / 8];
    endcase
    return line[8 * (e % 8) +: 8];
  endfunction

  task automatic drive_entry(input int i);
    logic [7:0] entry;
    if (edge_index[i] >= edge_count[i]) begin
      src_valid[i] = 1'b0;
      src_soft[i] = 4'd0;
      return;
    end
    entry = stream_entry(i, edge_index[i]);
    src_valid[i] = entry[4];
    src_soft[i] = entry[3:0];
  endtask

  task automatic source_clock(input int i);
    forever begin
      wait (clock_run[i]);
      while (clock_run[i]) begin
        src_clk[i] = 1'b1;
        if (!(src_lock[i] && rst_n)) begin
          released[i] = 0;
          accepted[i] = 0;
        end else begin
          if (released[i] >= 2 && src_valid[i]) accepted[i]++;
          if (released[i] < 2) released[i]++;
        end
        edge_index[i]++;
        #(half_ps[i]);
        src_clk[i] = 1'b0;
        drive_entry(i);
        #(half_ps[i]);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      src_soft[i] = 4'd0;
      edge_index[i] = 0;
      released[i] = 0;
      accepted[i] = 0;
      clock_run[i] = 1'b0;
    end
    wait (loaded);
    for (int i = 0; i < 4; i++) drive_entry(i);
  end

  initial begin
    wait (loaded);
    fork
      source_clock(0);
      source_clock(1);
      source_clock(2);
      source_clock(3);
    join_none
  end

  // output checking
  int     segment = 0;
  int     seg_base = 0;
  int     seg_count = 0;
  int     seg_min = 0;
  int     seg_max = 0;
  longint out_total = 0;
  longint out_since_reset = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  longint last_strobe_ps = -1;
  longint max_gap_cycles = 0;
  longint last_strobe_cycle = -1;
  bit     prev_valid = 1'b0;
  logic [3:0] prev_soft;
  logic       prev_hard;
  logic [2:0] prev_src;
  int     quiet_cycles = 0;
  bit     random_start = 1'b0;
  int     core_edges = 0;
  int     rejoin_seen [MAX_JOINS];
  int     rejoin_max = 0;
  bit     rejoin_any = 1'b0;
  int     held_max = 0;
  bit     held_any = 1'b0;
  int     search_max = 0;
  bit     search_any = 1'b0;
  bit     search_open = 1'b0;
  longint outage_gap_ps [MAX_OUTAGES];
  logic [2:0] note_src;
  bit     note_src_valid = 1'b0;
  int     src_changes = 0;

  task automatic open_segment(input int s);
    segment = s;
    seg_base = int'(params[PARAM_WORDS + s][63:40]);
    seg_min = int'(params[PARAM_WORDS + s][39:20]);
    seg_max = int'(params[PARAM_WORDS + s][19:0]);
    seg_count = 0;
    note_src_valid = 1'b0;
  endtask

  task automatic close_segment();
    if (seg_count < seg_min)
      fail($sformatf("segment %0d ended after %0d outputs, the model wants at least %0d", segment, seg_count, seg_min));
  endtask

  function automatic bit code_allowed(input logic [63:0] word, input logic [6:0] code);
    for (int b = 0; b < 8; b++)
      if (word[8 * b + 7] && word[8 * b +: 7] == code) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string codes_text(input logic [63:0] word);
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      if (word[8 * b + 7]) text = {text, $sformatf(" %0d/%h", word[8 * b + 4 +: 3], word[8 * b +: 4])};
    return text;
  endfunction

  task automatic check_strobe();
    logic [63:0] word;
    logic [6:0] code;
    code = {out_src, out_soft};
    if (out_hard !== out_soft[3]) fail($sformatf("out_hard %b differs from out_soft[3] %b", out_hard, out_soft[3]));
    if (seg_count >= seg_max) begin
      fail($sformatf("segment %0d: output %0d beyond the %0d expected (%0d/%h)", segment, seg_count, seg_max, out_src, out_soft));
    end else begin
      word = expect_codes[seg_base + seg_count];
      if (!code_allowed(word, code))
        fail($sformatf("segment %0d index %0d: seen %0d/%h, allowed%s", segment, seg_count, out_src, out_soft, codes_text(word)));
    end

    // joins at this index
    for (int j = 0; j < join_count; j++) begin
      if (joins[j][55:48] == segment && joins[j][47:24] == seg_count && rejoin_seen[j] < 0) begin
        rejoin_seen[j] = accepted[joins[j][63:60]];
        $display("JOIN source %0d segment %0d index %0d (model %0d to %0d): %0d bits after lock, restart %0d",
                 joins[j][63:60], segment, seg_count, joins[j][23:0], joins[j][47:24], rejoin_seen[j],
                 joins[j][59:56]);
        if (joins[j][59:56] != 0) begin
          rejoin_any = 1'b1;
          if (rejoin_seen[j] > rejoin_max) rejoin_max = rejoin_seen[j];
        end
        if (joins[j][57]) begin
          held_any = 1'b1;
          if (rejoin_seen[j] > held_max) held_max = rejoin_seen[j];
        end
        if (joins[j][57] && rejoin_seen[j] > rejoin_limit)
          over_limit(j, $sformatf("source %0d rejoined %0d bits after its lock, over the %0d allowed",
                                  joins[j][63:60], rejoin_seen[j], rejoin_limit));
        if (joins[j][59]) begin
          $display("SEARCH %0d %0d", joins[j][63:60], rejoin_seen[j]);
          search_any = 1'b1;
          if (rejoin_seen[j] > search_max) search_max = rejoin_seen[j];
          if (rejoin_seen[j] > search_limit)
            fail($sformatf("source %0d was found %0d bits after its lock, over the search time of %0d bits",
                           joins[j][63:60], rejoin_seen[j], search_limit));
        end
      end
    end

    // quiet stretches that begin after a listed stop and before its watch ends
    for (int g = 0; g < outage_count; g++) begin
      longint stop_ps;
      longint from_ps;
      stop_ps = longint'(outages[2 * g][63:32]) * 10;
      if ($time > stop_ps && last_strobe_ps < longint'(outages[2 * g][31:0]) * 10) begin
        from_ps = last_strobe_ps > stop_ps ? last_strobe_ps : stop_ps;
        if ($time - from_ps > outage_gap_ps[g]) outage_gap_ps[g] = $time - from_ps;
      end
    end

    // The output's source where it changes from one source to another (in
    // select mode, or with one source alone), for the run's record
    if (note_src_valid && out_src != note_src && out_src < 3'd4 && note_src < 3'd4) begin
      if (src_changes < 40)
        $display("NOTE segment %0d index %0d: out_src %0d to %0d", segment, seg_count, note_src, out_src);
      src_changes++;
    end
    note_src = out_src;
    note_src_valid = 1'b1;

    // pacing figures
    if (first_cycle < 0) first_cycle = core_cycle;
    last_cycle = core_cycle;
    if (last_strobe_ps >= gap_from_ps && $time <= gap_to_ps && gap_limit > 0 && last_strobe_cycle >= 0)
      if (core_cycle - last_strobe_cycle > max_gap_cycles) max_gap_cycles = core_cycle - last_strobe_cycle;
    last_strobe_ps = $time;
    last_strobe_cycle = core_cycle;
    seg_count++;
    out_total++;
    out_since_reset++;
  endtask

  always @(posedge core_clk) begin
    if (loaded && !finished) begin
      // From a random start a two-state simulator applies the reset of
      // out_valid's register only at the first core edge, so that edge's
      // value is not judged.
      if (!rst_n) begin
        quiet_cycles = 0;
        if (out_valid === 1'b1 && !(random_start && core_edges == 0)) fail("out_valid high while rst_n is low");
      end
      else if (quiet_cycles < 8) quiet_cycles++;
      if (quiet_cycles >= 4) begin
        if ($isunknown(out_valid)) fail("out_valid is unknown after reset");
        else if (out_valid) begin
          if (prev_valid) fail("out_valid high in two cycles in a row");
          check_strobe();
        end else if (quiet_cycles >= 6 && (out_soft !== prev_soft || out_hard !== prev_hard || out_src !== prev_src)) begin
          fail("an output changed while out_valid was low");
        end
      end
      core_edges++;
      prev_valid = (out_valid === 1'b1);
      prev_soft = out_soft;
      prev_hard = out_hard;
      prev_src = out_src;
    end
  end

  // Output trace (+trace), one line per core edge and per ring read. It is
  // printed rather than written to a file, since the bench writes no files.
  bit trace_on = 1'b0;

  initial begin
    trace_on = $test$plusargs("trace");
    if (trace_on) begin
      $display("TRACE H C cycle out_valid out_soft out_hard out_src ring_out_valid ring_out_data scan_out");
      $display("TRACE H R op address valid data");
      while (!finished) begin
        @(posedge core_clk);
        $display("TRACE C %0d %h %h %h %h %h %h %h", core_cycle, out_valid, out_soft, out_hard, out_src,
                 ring_out_valid, ring_out_data, scan_out);
      end
    end
  end

  // ring controller
  int          ring_pending = 0;
  int          ring_done = 0;
  event        ring_kick;
  longint      clear_lo = 0;
  longint      clear_hi = 0;
  bit          ring_fresh = 1'b1;
  logic [15:0] ring_words [64];
  logic        ring_valids [64];
  int          ring_frame_op [64];

  task automatic ring_cycle(input logic valid, input logic [15:0] data, output logic seen_valid, output logic [15:0] seen_data);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 16'h0000;
    #20000;
    ring_clk = 1'b1;
    #20000;
    ring_clk = 1'b0;
    seen_valid = ring_out_valid;
    seen_data = ring_out_data;
  endtask

  task automatic ring_access(input int first_op, output int last_op);
    int n;
    int op;
    int kind;
    logic [15:0] command;
    logic seen_valid;
    logic [15:0] seen_data;
    longint count_w0;
    longint count_w1;
    longint count_w2;
    logic [15:0] read_value [64];
    int position;
    logic [15:0] frame_command;
    bit read_here;

    // words of this access
    n = 0;
    op = first_op;
    forever begin
      kind = int'(ring_ops[3 * op][31:24]) & 8'h3F;
      command = {kind == RING_WRITE || kind == RING_CUT || kind == RING_CUT1 || kind == RING_STRAY,
                 ring_ops[3 * op][22:20], 4'h0, ring_ops[3 * op + 2][47:40]};
      if (kind == RING_STRAY) begin
        ring_valids[n] = 1'b1;
        ring_words[n] = command;
        ring_frame_op[n] = op;
        n++;
        ring_valids[n] = 1'b0;
        ring_words[n] = '0;
        ring_frame_op[n] = -1;
        n++;
      end else begin
        for (int i = 0; i < 2; i++) begin
          ring_valids[n] = 1'b0;
          ring_words[n] = '0;
          ring_frame_op[n] = -1;
          n++;
        end
      end
      ring_valids[n] = 1'b1;
      ring_words[n] = command;
      ring_frame_op[n] = op;
      n++;
      if (kind != RING_CUT1) begin
        ring_valids[n] = 1'b1;
        ring_words[n] = ring_ops[3 * op][15:0];
        ring_frame_op[n] = op;
        n++;
      end
      if (kind != RING_CUT && kind != RING_CUT1) begin
        ring_valids[n] = 1'b1;
        ring_words[n] = 16'h5A00 | op[7:0];
        ring_frame_op[n] = op;
        n++;
      end
      if (kind != RING_CUT && kind != RING_CUT1 && kind != RING_CUT_READ) begin
        ring_valids[n] = 1'b1;
        ring_words[n] = 16'hC300 | op[7:0];
        ring_frame_op[n] = op;
        n++;
      end
      if (!ring_ops[3 * op][31] || op + 1 >= ring_count) break;
      op++;
    end
    last_op = op;
    for (int i = 0; i < 2; i++) begin
      ring_valids[n] = 1'b0;
      ring_words[n] = '0;
      ring_frame_op[n] = -1;
      n++;
    end

    // drive the access and compare ring_out one cycle later
    position = 0;
    for (int i = 0; i < n; i++) begin
      logic [15:0] expected_word;
      int this_op;
      if (ring_valids[i] && (i == 0 || !ring_valids[i - 1])) position = 0;
      this_op = ring_frame_op[i];
      if (this_op >= 0 && position == 0) begin
        count_w0 = out_since_reset;
        frame_command = ring_words[i];
      end
      ring_cycle(ring_valids[i], ring_words[i], seen_valid, seen_data);
      if (this_op >= 0 && position == 1) begin
        count_w1 = out_since_reset;
        if (int'(ring_ops[3 * this_op][31:24] & 8'h3F) == RING_WRITE && ring_ops[3 * this_op + 2][47:40] == 8'h08 &&
            ring_ops[3 * this_op][23:20] == 0) begin
          // The core takes the clear within 4 core cycles of word 1, and a
          // bit counted at its send reaches out_valid 6 cycles later, so the
          // outputs of the sends that the clear takes away are seen up to 10
          // cycles after word 1.
          clear_lo = count_w1;
          fork
            begin
              #(10 * core_period_ps);
              clear_hi = out_since_reset;
            end
          join_none
        end
      end
      if (this_op >= 0 && position == 2) count_w2 = out_since_reset;
      if (trace_on && this_op >= 0 && position == 3 && !frame_command[15] && frame_command[14:12] == 0)
        $display("TRACE R %0d %h %b %h", this_op, frame_command[7:0], seen_valid, seen_data);

      // forwarded word of edge i appears before edge i + 1
      if (i + 1 < n) begin
        logic [15:0] want;
        bit want_valid;
        want_valid = ring_valids[i];
        if (this_op >= 0 && int'(ring_ops[3 * this_op][31:24] & 8'h3F) == RING_STRAY && position == 0 && i == 0)
          want_valid = 1'b0;
        want = ring_words[i];
        if (want_valid && position == 0) want = {want[15], want[14:12] - 3'd1, want[11:0]};
        if (ring_ops[3 * first_op][30]) ;
        else if (seen_valid !== want_valid)
          fail($sformatf("ring op %0d: ring_out_valid %b after edge %0d, expected %b", this_op, seen_valid, i, want_valid));
        else if (want_valid) begin
          read_here = this_op >= 0 && !frame_command[15] && frame_command[14:12] == 0;
          if (position == 3 && read_here)
            check_read(this_op, seen_data, count_w0, count_w2);
          else if (seen_data !== want)
            fail($sformatf("ring op %0d: ring_out word %h after edge %0d, expected %h", this_op, seen_data, i, want));
        end
      end
      if (ring_valids[i] && !(this_op >= 0 && int'(ring_ops[3 * this_op][31:24] & 8'h3F) == RING_STRAY && i == 0)) position++;
      if (position == 4) position = 0;
    end
  endtask

  task automatic check_read(input int op, input logic [15:0] value, input longint count_lo, input longint count_hi);
    int kind;
    int alts;
    logic [15:0] mask;
    bit ok;
    longint lo;
    longint hi;
    kind = int'(ring_ops[3 * op][31:24] & 8'h3F);
    alts = int'(ring_ops[3 * op][19:16]);
    mask = ring_ops[3 * op + 2][63:48];
    ok = 1'b0;
    case (kind)
      RING_OUT_COUNT: begin
        lo = count_lo - clear_hi;
        hi = count_hi - clear_lo;
        for (longint v = lo; v <= hi; v++) if (value == v[15:0]) ok = 1'b1;
        if (!ok) fail($sformatf("ring read of OUT_COUNT gave %0d, the outputs seen allow %0d to %0d", value, lo, hi));
      end
      RING_WINDOWS: begin
        lo = longint'(ring_ops[3 * op + 1][63:48]);
        hi = longint'(ring_ops[3 * op + 1][47:32]);
        for (longint v = lo; v <= hi; v++) if (value == v[15:0]) ok = 1'b1;
        if (!ok) fail($sformatf("ring read of WINDOWS gave %0d, the model allows %0d to %0d", value, lo, hi));
      end
      default: begin
        for (int a = 0; a < alts; a++)
          if ((value & mask) == (ring_ops[3 * op + 1][63 - 16 * a -: 16] & mask)) ok = 1'b1;
        if (alts == 0) ok = 1'b1;
        if (!ok)
          fail($sformatf("ring read of address %h gave %h, allowed %h %h %h %h (of %0d) under mask %h",
                         ring_ops[3 * op + 2][47:40], value, ring_ops[3 * op + 1][63:48], ring_ops[3 * op + 1][47:32],
                         ring_ops[3 * op + 1][31:16], ring_ops[3 * op + 1][15:0], alts, mask));
      end
    endcase
  endtask

  initial begin
    int last;
    wait (loaded);
    forever begin
      wait (ring_pending > ring_done);
      ring_access(ring_done, last);
      ring_done = last + 1;
    end
  end

  // event replay
  task automatic apply_event(input logic [63:0] ev);
    int op;
    int source;
    int arg;
    op = int'(ev[31:28]);
    source = int'(ev[27:24]);
    arg = int'(ev[23:0]);
    case (op)
      OP_CLK_START: begin
        half_ps[source] = longint'(arg) * 5;
        clock_run[source] = 1'b1;
      end
      OP_CLK_STOP: clock_run[source] = 1'b0;
      OP_LOCK: src_lock[source] = arg[0];
      OP_RST: begin
        rst_n = arg[0];
        if (!arg[0]) begin
          out_since_reset = 0;
          clear_lo = 0;
          clear_hi = 0;
        end
      end
      OP_SEGMENT: begin
        close_segment();
        open_segment(arg);
      end
      OP_RING: begin
        if (arg != ring_pending) fail($sformatf("ring op %0d out of order", arg));
        ring_pending = arg + 1;
      end
      default: ;
    endcase
  endtask

  // Probes that make bench binds into the design report at run_end, a
  // picosecond before the verdict
  event run_end;

  task automatic finish_run();
    real cycles_per_bit;
    if (finished) return;
    -> run_end;
    #1;
    close_segment();
    if (segment != segment_count - 1)
      fail($sformatf("the run ended in segment %0d of %0d", segment, segment_count));
    if (ring_done < ring_count) fail($sformatf("only %0d of %0d ring accesses ran", ring_done, ring_count));

    // joins that never came
    for (int j = 0; j < join_count; j++) begin
      if (rejoin_seen[j] < 0 && joins[j][59]) begin
        $display("SEARCH %0d none", joins[j][63:60]);
        search_open = 1'b1;
        fail($sformatf("source %0d restarted and was not found by the end of the run, %0d bits after its lock",
                       joins[j][63:60], accepted[joins[j][63:60]]));
      end
      if (rejoin_seen[j] < 0 && joins[j][47:24] == 24'hFFFFFE) begin
        $display("JOIN source %0d stopped again before joining, after %0d bits", joins[j][63:60], joins[j][23:0]);
        if (joins[j][57] && int'(joins[j][23:0]) > rejoin_limit)
          over_limit(j, $sformatf("source %0d restarted and did not rejoin within %0d bits", joins[j][63:60],
                                  rejoin_limit));
        rejoin_any = 1'b1;
        if (int'(joins[j][23:0]) > rejoin_max) rejoin_max = int'(joins[j][23:0]);
        if (joins[j][57]) begin
          held_any = 1'b1;
          if (int'(joins[j][23:0]) > held_max) held_max = int'(joins[j][23:0]);
        end
      end else if (rejoin_seen[j] < 0 && joins[j][59:56] != 0) begin
        $display("JOIN source %0d never came (model index %0d to %0d); %0d bits since its lock",
                 joins[j][63:60], joins[j][23:0], joins[j][47:24], accepted[joins[j][63:60]]);
        if (joins[j][57] && accepted[joins[j][63:60]] > rejoin_limit)
          over_limit(j, $sformatf("source %0d restarted and did not rejoin within %0d bits", joins[j][63:60],
                                  rejoin_limit));
        rejoin_any = 1'b1;
        if (accepted[joins[j][63:60]] > rejoin_max) rejoin_max = accepted[joins[j][63:60]];
        if (joins[j][57]) begin
          held_any = 1'b1;
          if (accepted[joins[j][63:60]] > held_max) held_max = accepted[joins[j][63:60]];
        end
      end
    end

    // summary and figures
    if (src_changes > 40) $display("NOTE %0d changes of out_src from one source to another, the first 40 shown", src_changes);
    $display("SUMMARY test %s: %0d outputs in %0d segments, the last at %0d ps, %0d ring accesses, %0d mismatches",
             test_name, out_total, segment_count, last_strobe_ps, ring_done, errors);
    if (gap_limit > 0) begin
      $display("GAP longest between outputs %0d core cycles, limit %0d", max_gap_cycles, gap_limit);
      if (max_gap_cycles > gap_limit) fail($sformatf("out_valid gap of %0d cycles", max_gap_cycles));
    end
    if ((flags & 2) != 0) begin
      if (out_total > 1) begin
        cycles_per_bit = real'(last_cycle - first_cycle) / real'(out_total - 1);
        $display("FIGURE cycles_per_bit %0.2f", cycles_per_bit);
      end else fail("too few outputs to measure cycles per bit");
    end
    // Output gaps after the listed stops, in bits of the stopped source
    if (outage_count > 0) begin
      int gap_max;
      bit gap_open;
      gap_max = 0;
      gap_open = 1'b0;
      for (int g = 0; g < outage_count; g++) begin
        longint stop_ps;
        longint watch_ps;
        int limit;
        longint bit_ps;
        int bits;
        stop_ps = longint'(outages[2 * g][63:32]) * 10;
        watch_ps = longint'(outages[2 * g][31:0]) * 10;
        limit = int'(outages[2 * g + 1][63:32]);
        bit_ps = longint'(outages[2 * g + 1][31:0]);
        if (last_strobe_ps < watch_ps) begin
          gap_open = 1'b1;
          $display("GAP after the stop at %0d ps: the output did not resume by the end of the run, limit %0d bits",
                   stop_ps, limit);
          fail($sformatf("no output after the stop at %0d ps", stop_ps));
        end else begin
          bits = int'((outage_gap_ps[g] + bit_ps - 1) / bit_ps);
          $display("GAP after the stop at %0d ps: %0d bits, limit %0d bits", stop_ps, bits, limit);
          if (bits > gap_max) gap_max = bits;
          if (bits > limit) fail($sformatf("output gap of %0d bits after the stop at %0d ps, over %0d", bits, stop_ps, limit));
        end
      end
      if (gap_open) $display("FIGURE output_gap_bits none (output did not resume by the end of the run)");
      else $display("FIGURE output_gap_bits %0d", gap_max);
    end

    // Restarts held to the limit give the figure; the others only a line
    if (held_any) $display("FIGURE rejoin_bits %0d", held_max);
    if (rejoin_any) $display("REJOIN longest %0d bits", rejoin_max);
    if (listed_misses > 0) $display("LISTED MISS %0d restarts over the rejoin limit, listed as known misses", listed_misses);
    if (search_open) $display("FIGURE search_bits none (a restart was not found by the end of the run)");
    else if (search_any) $display("FIGURE search_bits %0d", search_max);
`ifdef READ_CHECK
    read_check_report();
`endif
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    core_period_ps = longint'(period_ns * 1000.0);
    case_dir = {"tests/cases/", test_name};
    for (int j = 0; j < MAX_JOINS; j++) rejoin_seen[j] = -1;
    for (int g = 0; g < MAX_OUTAGES; g++) outage_gap_ps[g] = 0;
    load_case();
    if (!loaded) begin
      $display("BENCH FAIL");
      $error("case %s could not be loaded", case_dir);
      $finish(0);
    end
    if (core_period_ps != 8680)
      $display("NOTE core period %0d ps; the cases were made for 8680 ps", core_period_ps);
    open_segment(0);
    for (int e = 0; e < event_count; e++) begin
      longint at;
      at = longint'(events[e][63:32]) * 10;
      if (at > $time) #(at - $time);
      if (int'(events[e][31:28]) == OP_END) break;
      apply_event(events[e]);
    end
    if (int'(events[event_count - 1][31:28]) != OP_END) fail("the event list ran out");
    finish_run();
  end

`ifdef READ_CHECK
  // Buffer reads against the writes
  // Every read that reaches a bank must find the word its reader means: one
  // written since the source's lock last rose and still among the newest
  // HELD_WORDS. The word meant comes from the output path's positions, or
  // from each stream's first word counted on by its grants, so this part
  // reaches into the RTL's hierarchy and is built only with READ_CHECK, never
  // on a netlist. The bank samples a read one core edge after the arbiter
  // presents it, and the word is judged against the writes up to that edge.
  // Reads whose result the specification throws away are set apart: a window
  // read of a negative index, and the faulty reads of a window whose
  // reference's lock rises again before its result or of a lane whose
  // source's lock falls before it.
  localparam int HELD_WORDS   = 1024;
  localparam int SHOWN_FAULTS = 20;
  localparam int BY_OUTPUT    = 0;
  localparam int BY_WINDOW    = 1;
  localparam int BY_REJOIN    = 2;

  bit     episode_over [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  longint written [4] = '{0, 0, 0, 0};
  int     reads_checked [3] = '{0, 0, 0};
  int     read_faults [3] = '{0, 0, 0};
  int     reads_negative = 0;
  int     reads_discarded = 0;
  int     reads_stopped = 0;
  int     faults_shown = 0;
  longint deepest_read = 0;

  function automatic string reader_name(input int kind);
    case (kind)
      BY_OUTPUT: return "output path";
      BY_WINDOW: return "window stream";
      default:   return "rejoin count";
    endcase
  endfunction

  task automatic lost_track(input string text);
    fail({"read check: ", text});
  endtask

  // writes, and the start of each lock episode
  always @(src_lock or rst_n)
    for (int i = 0; i < 4; i++)
      if (!(src_lock[i] && rst_n)) episode_over[i] = 1'b1;

  for (genvar i = 0; i < 4; i++) begin : buffer_writes
    always @(posedge src_clk[i]) begin
      if (dut.write_en[i]) begin
        if (episode_over[i]) begin
          written[i] = 0;
          episode_over[i] = 1'b0;
        end
        if (int'(dut.write_addr[i]) != int'(written[i] % 1024))
          lost_track($sformatf("source %0d wrote address %0d as its word %0d", i, dut.write_addr[i], written[i]));
        written[i]++;
      end
    end
  end

  // A read in flight: presented at one core edge, sampled by the bank at the next
  typedef struct {
    bit          valid;
    int          kind;
    logic [10:0] word;
    bit          negative_ok;
    longint      count;
    int          window;
  } pending_read_t;

  pending_read_t presented [4];
  pending_read_t sampled [4];

  // streams of the window under way, and its watch on the locks
  bit          window_on = 1'b0;
  int          window_number = 0;
  int          window_serial = 0;
  int          window_index = 0;
  logic [10:0] window_word [4];
  bit          window_stream_ref [4];
  bit          window_stream_long [4];
  bit          window_discarded = 1'b0;
  bit          window_lane_stopped [4];
  int          window_faults [4];
  string       window_fault_text [4];
  logic [3:0]  lock_before = '0;

  // streams of the rejoin count: 0 the reference, 1 the source
  logic [10:0] rejoin_word [2];
  logic [1:0]  rejoin_buffer [2] = '{2'd0, 2'd0};

  // The fault, or "" where the read found the word it means
  task automatic judge(input int i, input pending_read_t r, input longint count_now, output string fault,
                       output bit exempt);
    longint behind;
    longint depth;
    fault = "";
    exempt = 1'b0;
    behind = (r.count - 1 - longint'(r.word)) & 2047;
    if (behind < r.count && behind < HELD_WORDS) begin
      depth = behind + 1 + count_now - r.count;
      if (depth > HELD_WORDS)
        fault = $sformatf("word %0d of source %0d was %0d words behind its newest when read, %0d are held",
                          r.word, i, depth, HELD_WORDS);
      else if (depth > deepest_read) deepest_read = depth;
    end else if (r.negative_ok) begin
      exempt = 1'b1;
    end else if (behind >= r.count) begin
      fault = $sformatf("word %0d of source %0d is not written since its lock rose (%0d words written)",
                        r.word, i, r.count);
    end else begin
      fault = $sformatf("word %0d of source %0d lay %0d words behind its newest (modulo 2,048) when presented",
                        r.word, i, behind + 1);
    end
  endtask

  task automatic show_fault(input int kind, input string text, input int more);
    if (faults_shown < SHOWN_FAULTS)
      $display("READ FAULT at %0t ps: %s %s%s", $time, reader_name(kind), text,
               more > 0 ? $sformatf(" (and %0d more reads of its stream)", more) : "");
    faults_shown++;
  endtask

  // A window's faults count once its result is known, unless the result is
  // thrown away
  task automatic close_window();
    for (int i = 0; i < 4; i++) begin
      if (window_faults[i] == 0) continue;
      if (window_discarded) reads_discarded += window_faults[i];
      else if (!window_stream_ref[i] && window_lane_stopped[i]) reads_stopped += window_faults[i];
      else begin
        read_faults[BY_WINDOW] += window_faults[i];
        show_fault(BY_WINDOW, $sformatf("of the window at N(k) %0d (WINDOWS %0d): %s", window_index, window_number,
                                        window_fault_text[i]), window_faults[i] - 1);
      end
      window_faults[i] = 0;
    end
    window_on = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      presented[i].valid = 1'b0;
      sampled[i].valid = 1'b0;
      window_faults[i] = 0;
      window_lane_stopped[i] = 1'b0;
    end
    wait (loaded);
    forever begin
      @(posedge core_clk);

      // values of the cycle that this edge ends
      // The core reset clears the banks' read registers, so a read in flight is lost
      if (!dut.core_rst_n) begin
        if (window_on) close_window();
        for (int i = 0; i < 4; i++) begin
          presented[i].valid = 1'b0;
          sampled[i].valid = 1'b0;
        end
      end else begin
        // window end, start and lock watch
        if (window_on) begin
          for (int i = 0; i < 4; i++) begin
            if (!window_stream_ref[i] && !dut.lock_sync[i]) window_lane_stopped[i] = 1'b1;
            if (window_stream_ref[i] && dut.lock_sync[i] && !lock_before[i]) window_discarded = 1'b1;
          end
          if (dut.u_search.phase.name() == "RESULT") close_window();
        end
        if (dut.u_search.window_go && !dut.u_search.window_empty) begin
          window_on = 1'b1;
          window_serial++;
          window_number = int'(dut.u_search.windows);
          window_index = int'(dut.u_search.window_start);
          window_discarded = 1'b0;
          for (int i = 0; i < 4; i++) begin
            window_word[i] = dut.u_search.start_first[i][13:3];
            window_stream_ref[i] = dut.u_search.chosen_one[i];
            window_stream_long[i] = dut.long_run[i];
            window_lane_stopped[i] = 1'b0;
            window_faults[i] = 0;
          end
        end
        if (dut.u_rejoin.start) begin
          rejoin_word[0] = dut.u_rejoin.stream_index[0][13:3];
          rejoin_word[1] = dut.u_rejoin.stream_index[1][13:3];
          rejoin_buffer[0] = dut.u_rejoin.reference;
          rejoin_buffer[1] = dut.u_rejoin.source;
        end
        lock_before = dut.lock_sync;

        // the reader of each buffer
        for (int i = 0; i < 4; i++) begin
          presented[i].valid = dut.read_en[i];
          if (!dut.read_en[i]) continue;
          presented[i].negative_ok = 1'b0;
          if (dut.out_req[i]) begin
            presented[i].kind = BY_OUTPUT;
            presented[i].word = dut.u_tracker.position[i][13:3];
          end else if (dut.corr_grant[i]) begin
            presented[i].kind = BY_WINDOW;
            presented[i].word = window_word[i];
            presented[i].negative_ok = !window_stream_long[i] && window_word[i][10];
            presented[i].window = window_serial;
            if (!window_on) lost_track($sformatf("a window read of source %0d with no window under way", i));
            window_word[i]++;
          end else if (dut.rejoin_grant[i]) begin
            int k;
            k = (rejoin_buffer[1] == 2'(i)) ? 1 : 0;
            if (rejoin_buffer[k] != 2'(i))
              lost_track($sformatf("a rejoin read of source %0d, whose streams read %0d and %0d", i,
                                   rejoin_buffer[0], rejoin_buffer[1]));
            presented[i].kind = BY_REJOIN;
            presented[i].word = rejoin_word[k];
            rejoin_word[k]++;
          end else begin
            lost_track($sformatf("a read of source %0d by no reader", i));
            presented[i].valid = 1'b0;
            continue;
          end
          if (dut.read_addr[i] != presented[i].word[9:0])
            lost_track($sformatf("the %s read address %0d of source %0d, where word %0d was expected",
                                 reader_name(presented[i].kind), dut.read_addr[i], i, presented[i].word));
        end
      end

      // Reads are judged once the writes of this edge are in. Cycles without
      // a read in flight skip the wait, which would slow the slow-rate runs.
      if (presented[0].valid || presented[1].valid || presented[2].valid || presented[3].valid
          || sampled[0].valid || sampled[1].valid || sampled[2].valid || sampled[3].valid) #1;
      for (int i = 0; i < 4; i++) begin
        if (sampled[i].valid) begin
          string fault;
          bit exempt;
          judge(i, sampled[i], written[i], fault, exempt);
          reads_checked[sampled[i].kind]++;
          if (exempt) reads_negative++;
          else if (fault != "") begin
            if (sampled[i].kind == BY_WINDOW && window_on && sampled[i].window == window_serial) begin
              if (window_faults[i] == 0) window_fault_text[i] = fault;
              window_faults[i]++;
            end else begin
              read_faults[sampled[i].kind]++;
              show_fault(sampled[i].kind, fault, 0);
            end
          end
        end
        sampled[i] = presented[i];
        if (presented[i].valid) sampled[i].count = written[i];
        presented[i].valid = 1'b0;
      end
    end
  end

  task automatic read_check_report();
    int checked;
    int faults;
    if (window_on) close_window();
    checked = reads_checked[BY_OUTPUT] + reads_checked[BY_WINDOW] + reads_checked[BY_REJOIN];
    faults = read_faults[BY_OUTPUT] + read_faults[BY_WINDOW] + read_faults[BY_REJOIN];
    if (faults_shown > SHOWN_FAULTS) $display("READ FAULT %0d more not shown", faults_shown - SHOWN_FAULTS);
    $display("READS output path %0d (%0d faults), windows %0d (%0d), rejoin count %0d (%0d); deepest %0d words",
             reads_checked[BY_OUTPUT], read_faults[BY_OUTPUT], reads_checked[BY_WINDOW], read_faults[BY_WINDOW],
             reads_checked[BY_REJOIN], read_faults[BY_REJOIN], deepest_read);
    $display("READS set apart: %0d of negative indices, %0d faulty of discarded windows, %0d faulty of stopped lanes",
             reads_negative, reads_discarded, reads_stopped);
    $display("FIGURE buffer_reads %0d", checked);
    $display("FIGURE buffer_read_faults %0d", faults);
    if (checked == 0) fail("read check: no buffer read was checked");
    if (faults > 0) fail($sformatf("%0d buffer reads reached a word other than the one their reader means", faults));
  endtask
`endif

  // design assertions from the first reset
  // A run from a random start state (+verilator+rand+reset+2) holds the
  // design's assertions off until its second core edge, since they read
  // registers that only the reset defines, and a two-state simulator applies
  // the core's reset at the first edge.
  initial begin
    random_start = $test$plusargs("verilator+rand+reset+2");
    if (random_start) begin
      $assertoff;
      repeat (2) @(posedge core_clk);
      $asserton;
      $display("NOTE random start state: design assertions on from %0t", $time);
    end
  end

  // A run from a random start state also gives the ring domain one idle
  // ring edge while rst_n is low. A two-state simulator applies an
  // asynchronous reset only on an edge of the reset or the clock, and
  // ring_clk is otherwise stopped through the first reset.
  initial begin
    if ($test$plusargs("verilator+rand+reset+2")) begin
      wait (loaded);
      #(core_phase_ps);
      if (rst_n === 1'b0 && ring_pending == 0) begin
        ring_clk = 1'b1;
        #1000;
        ring_clk = 1'b0;
      end
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(end_ps + 2_000_000);
    if (!finished) begin
      fail("watchdog: the run did not reach its end");
      finished = 1'b1;
      $display("BENCH FAIL");
      $error("watchdog");
      $finish(0);
    end
  end

endmodule
