// Register ring stage: forwards every ring word one ring cycle later, decodes the frames
// addressed here and holds the registers that the core uses. A write frame's data is held
// on the ring side and handed to the core with a toggle; a read frame asks the core for a
// snapshot of every readable register with a request toggle, and the selected field
// replaces word 3 once the acknowledge toggle is back.
module bss_ring #(
  parameter int LAGS = 64
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  // ring words
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // control registers
  output logic        mode,
  output logic        count_on,
  output logic [7:0]  hyst,
  output logic [10:0] threshold,
  output logic        clear,

  // live status
  input  logic [1:0]  ref_source,
  input  logic        ref_valid,
  input  logic [3:0]  combined,
  input  logic [15:0] windows,
  input  logic [15:0] out_count,
  input  logic [2:0]  src_state0,
  input  logic [2:0]  src_state1,
  input  logic [2:0]  src_state2,
  input  logic [2:0]  src_state3,
  input  logic [3:0]  src_lock,
  input  logic [7:0]  src_quality0,
  input  logic [7:0]  src_quality1,
  input  logic [7:0]  src_quality2,
  input  logic [7:0]  src_quality3,
  input  logic [13:0] src_offset0,
  input  logic [13:0] src_offset1,
  input  logic [13:0] src_offset2,
  input  logic [13:0] src_offset3,
  input  logic [7:0]  src_slips0,
  input  logic [7:0]  src_slips1,
  input  logic [7:0]  src_slips2,
  input  logic [7:0]  src_slips3,
  input  logic [7:0]  src_joins0,
  input  logic [7:0]  src_joins1,
  input  logic [7:0]  src_joins2,
  input  logic [7:0]  src_joins3
);

  localparam logic [15:0] BLOCK_ID = 16'hb550;

  localparam logic [1:0] WRITE_CONTROL   = 2'd0;
  localparam logic [1:0] WRITE_HYST      = 2'd1;
  localparam logic [1:0] WRITE_THRESHOLD = 2'd2;
  localparam logic [1:0] WRITE_CLEAR     = 2'd3;

  typedef struct packed {
    logic             mode;
    logic             count_on;
    logic [7:0]       hyst;
    logic [10:0]      threshold;
    logic [1:0]       ref_source;
    logic             ref_valid;
    logic [3:0]       combined;
    logic [15:0]      windows;
    logic [15:0]      out_count;
    logic [3:0][2:0]  state;
    logic [3:0]       lock;
    logic [3:0][7:0]  quality;
    logic [3:0][13:0] offset;
    logic [3:0][7:0]  slips;
    logic [3:0][7:0]  joins;
  } status_t;

  // ring side
  logic [1:0]  position;
  logic        word0;
  logic        word1;
  logic        word3;
  logic        frame_here;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic        writable;
  logic [1:0]  write_target;
  logic [1:0]  write_hold_addr;
  logic [10:0] write_hold_data;
  logic        write_toggle;
  logic        request_toggle;
  logic        ack_sync;
  logic        read_ready;
  logic [1:0]  source;
  logic [15:0] read_value;
  logic [15:0] ring_next;

  // core side
  logic        write_sync;
  logic        write_seen;
  logic        write_pending;
  logic        register_open;
  logic        register_clk;
  logic        request_sync;
  logic        ack_toggle;
  logic        snapshot_open;
  logic        snapshot_clk;
  status_t     live;
  status_t     snapshot;

  // frame position
  assign word0 = ring_in_valid && (position == 2'd0);
  assign word1 = ring_in_valid && (position == 2'd1);
  assign word3 = ring_in_valid && (position == 2'd3);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (ring_in_valid) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  // command word
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_here    <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= 8'd0;
    end else if (word0) begin
      frame_here    <= (ring_in_data[14:12] == 3'd0);
      frame_write   <= ring_in_data[15];
      frame_address <= ring_in_data[7:0];
    end
  end

  // The request toggles on word 0's edge. The core needs at most three core
  // cycles to sample it, pass it through its second stage and take the snapshot
  // with the acknowledge, about 27 ns with clock to output and wire. The
  // acknowledge thus meets the ring's first stage at word 1's edge (40 ns, 13 ns
  // to spare) and is synchronized at word 2's, a ring cycle before word 3 is
  // taken. A request on word 1's edge would come back only at word 3's edge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
    end else if (word0 && (ring_in_data[14:12] == 3'd0) && !ring_in_data[15]) begin
      request_toggle <= !request_toggle;
    end
  end

  bss_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  assign read_ready = (ack_sync == request_toggle);

  // writable registers
  always_comb begin
    writable     = 1'b1;
    write_target = WRITE_CONTROL;
    case (frame_address)
      8'h02: write_target = WRITE_CONTROL;
      8'h03: write_target = WRITE_HYST;
      8'h04: write_target = WRITE_THRESHOLD;
      8'h08: write_target = WRITE_CLEAR;
      default: writable = 1'b0;
    endcase
  end

  // A write is handed over on word 1's edge, so that the core has it within
  // three core cycles; a frame cut short after word 1 still writes.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_hold_addr <= WRITE_CONTROL;
      write_hold_data <= 11'd0;
      write_toggle    <= 1'b0;
    end else if (word1 && frame_here && frame_write && writable) begin
      write_hold_addr <= write_target;
      write_hold_data <= ring_in_data[10:0];
      write_toggle    <= !write_toggle;
    end
  end

  // read data
  assign source = frame_address[1:0];

  always_comb begin
    read_value = 16'd0;
    case (frame_address)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = 16'(LAGS);
      8'h02: read_value = {14'd0, snapshot.count_on, snapshot.mode};
      8'h03: read_value = {8'd0, snapshot.hyst};
      8'h04: read_value = {5'd0, snapshot.threshold};
      8'h05: read_value = {8'd0, snapshot.combined, 1'b0, snapshot.ref_valid, snapshot.ref_source};
      8'h06: read_value = snapshot.windows;
      8'h07: read_value = snapshot.out_count;
      8'h10, 8'h11, 8'h12, 8'h13: read_value = {11'd0, snapshot.lock[source], snapshot.combined[source], snapshot.state[source]};
      8'h14, 8'h15, 8'h16, 8'h17: read_value = {8'd0, snapshot.quality[source]};
      8'h18, 8'h19, 8'h1a, 8'h1b: read_value = {2'd0, snapshot.offset[source]};
      8'h1c, 8'h1d, 8'h1e, 8'h1f: read_value = {snapshot.joins[source], snapshot.slips[source]};
      default: read_value = 16'd0;
    endcase
  end

  // ring stage
  always_comb begin
    ring_next = ring_in_data;
    if (word0) begin
      ring_next[14:12] = ring_in_data[14:12] - 3'd1;
    end else if (word3 && frame_here && !frame_write && read_ready) begin
      ring_next = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 16'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data  <= ring_next;
      ring_out_valid <= ring_in_valid;
    end
  end

  // write handover into the core
  bss_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_toggle),
    .sync_out (write_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_sync;
    end
  end

  assign write_pending = (write_sync != write_seen);
  assign clear         = write_pending && (write_hold_addr == WRITE_CLEAR);

  // We open the control register gate during reset as well. A two-state
  // simulator applies an asynchronous reset only on an edge, so registers
  // behind a shut gate would keep their start values.
  assign register_open = write_pending || !core_rst_n;

  bss_clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (register_open),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode      <= 1'b1;
      count_on  <= 1'b1;
      hyst      <= 8'd16;
      threshold <= 11'd640;
    end else if (write_pending) begin
      case (write_hold_addr)
        WRITE_CONTROL: begin
          mode     <= write_hold_data[0];
          count_on <= write_hold_data[1];
        end
        WRITE_HYST:      hyst      <= write_hold_data[7:0];
        WRITE_THRESHOLD: threshold <= write_hold_data;
        default:         ;
      endcase
    end
  end

  // read snapshot
  bss_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign live.mode       = mode;
  assign live.count_on   = count_on;
  assign live.hyst       = hyst;
  assign live.threshold  = threshold;
  assign live.ref_source = ref_source;
  assign live.ref_valid  = ref_valid;
  assign live.combined   = combined;
  assign live.windows    = windows;
  assign live.out_count  = out_count;
  assign live.state      = {src_state3, src_state2, src_state1, src_state0};
  assign live.lock       = src_lock;
  assign live.quality    = {src_quality3, src_quality2, src_quality1, src_quality0};
  assign live.offset     = {src_offset3, src_offset2, src_offset1, src_offset0};
  assign live.slips      = {src_slips3, src_slips2, src_slips1, src_slips0};
  assign live.joins      = {src_joins3, src_joins2, src_joins1, src_joins0};

  // The acknowledge leaves on the same edge that takes the snapshot.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= request_sync;
    end
  end

  // We clock the snapshot only when a request arrives, which spares its
  // registers the core clock and a wide load enable.
  assign snapshot_open = (request_sync != ack_toggle) || !core_rst_n;

  bss_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_open),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= live;
    end
  end

endmodule
