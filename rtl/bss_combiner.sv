// We combine the soft bits of the combined sources for one output index. The
// best source is found while the words are read, the selection with
// hysteresis and the weighting run as the words arrive, and the sum is
// saturated into the output register four cycles after the SRAM read edge.
// The selection takes provisional sources only while no confirmed source is
// combined.
module bss_combiner (
  input  logic             clk,
  input  logic             rst_n,

  // registers
  input  logic             mode,
  input  logic [7:0]       hyst,

  // bit from the tracker
  input  logic             bit_valid,
  input  logic [3:0]       bit_sources,
  input  logic [3:0][2:0]  bit_nibble,
  input  logic [3:0][7:0]  bit_quality,
  input  logic [3:0]       bit_provisional,

  // words from the buffers
  input  logic [3:0]       out_data_valid,
  input  logic [3:0][31:0] data,

  // combined stream
  output logic             out_valid,
  output logic [3:0]       out_soft,
  output logic             out_hard,
  output logic [2:0]       out_src
);

  // ---------------------------------------------------------------------
  // Stage 1: best source and source count
  // ---------------------------------------------------------------------

  logic            selected_valid;
  logic [1:0]      selected;
  logic [3:0]      confirmed;
  logic [3:0]      candidates;
  logic [3:0][8:0] key;
  logic [1:0]      best_low;
  logic [1:0]      best_high;
  logic [1:0]      best_now;
  logic [1:0]      single_now;
  logic [2:0]      members;

  always_comb begin
    members    = '0;
    single_now = '0;
    confirmed  = bit_sources & ~bit_provisional;
    candidates = (confirmed != 4'd0) ? confirmed : bit_sources;
    for (int i = 0; i < 4; i++) begin
      key[i]  = {candidates[i], bit_quality[i]};
      members = members + {2'd0, bit_sources[i]};
    end
    for (int i = 3; i >= 0; i--) begin
      if (bit_sources[i]) begin
        single_now = 2'(i);
      end
    end
    best_low  = (key[0] >= key[1]) ? 2'd0 : 2'd1;
    best_high = (key[2] >= key[3]) ? 2'd2 : 2'd3;
    best_now  = (key[best_low] >= key[best_high]) ? best_low : best_high;
  end

  logic            valid1;
  logic [3:0]      sources1;
  logic [3:0][2:0] nibble1;
  logic [3:0][7:0] quality1;
  logic [1:0]      best1;
  logic [1:0]      single1;
  logic            several1;
  logic            mode1;
  logic [7:0]      hyst1;
  logic            keepable1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1   <= 1'b0;
      sources1 <= '0;
      nibble1  <= '0;
      quality1 <= '0;
      best1    <= '0;
      single1  <= '0;
      several1 <= 1'b0;
      mode1    <= 1'b0;
      hyst1    <= '0;
      keepable1 <= 1'b0;
    end else begin
      valid1 <= bit_valid;
      if (bit_valid) begin
        sources1 <= bit_sources;
        nibble1  <= bit_nibble;
        quality1 <= bit_quality;
        best1    <= best_now;
        single1  <= single_now;
        several1 <= members >= 3'd2;
        mode1    <= mode;
        hyst1    <= hyst;
        keepable1 <= candidates[selected];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage 2: selection with hysteresis, and the words arrive
  // ---------------------------------------------------------------------

  logic [8:0]      keep_bar;
  logic            keep;
  logic [1:0]      select_now;
  logic [3:0][3:0] soft_bits;
  logic [3:0][8:0] term;

  // We run the selection on every bit, in both modes, so a change to select
  // mode starts from the source the hysteresis would have kept. Bits come at
  // least two cycles apart, so stage 1 sees the choice of the bit before.
  always_comb begin
    keep_bar   = {1'b0, quality1[selected]} + {1'b0, hyst1};
    keep       = selected_valid && keepable1 && ({1'b0, quality1[best1]} < keep_bar);
    select_now = keep ? selected : best1;
  end

  // weighted soft bits, g * v
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] product;
      logic [3:0] weight;
      // A source without a complete block still weighs 1, so a sum of such
      // sources alone is not forced to zero.
      weight       = quality1[i][7:4] | {3'b000, quality1[i][7:4] == 4'd0};
      soft_bits[i] = data[i][4 * nibble1[i] +: 4];
      product      = weight * {soft_bits[i][2:0], 1'b1};
      if (!sources1[i]) begin
        term[i] = '0;
      end else if (soft_bits[i][3]) begin
        term[i] = {1'b0, product};
      end else begin
        term[i] = -{1'b0, product};
      end
    end
  end

  logic            valid2;
  logic [3:0][8:0] term2;
  logic [3:0][3:0] soft2;
  logic [1:0]      pick2;
  logic            sum2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      selected       <= '0;
      valid2         <= 1'b0;
      term2          <= '0;
      soft2          <= '0;
      pick2          <= '0;
      sum2           <= 1'b0;
    end else begin
      valid2 <= valid1;
      if (valid1) begin
        selected_valid <= 1'b1;
        selected       <= select_now;
        term2          <= term;
        soft2          <= soft_bits;
        pick2          <= mode1 ? single1 : select_now;
        sum2           <= mode1 && several1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage 3: weighted sum
  // ---------------------------------------------------------------------

  logic        valid3;
  logic [10:0] total3;
  logic [3:0]  pass3;
  logic [1:0]  pick3;
  logic        sum3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      total3 <= '0;
      pass3  <= '0;
      pick3  <= '0;
      sum3   <= 1'b0;
    end else begin
      valid3 <= valid2;
      if (valid2) begin
        total3 <= {{2{term2[0][8]}}, term2[0]} + {{2{term2[1][8]}}, term2[1]}
                + {{2{term2[2][8]}}, term2[2]} + {{2{term2[3][8]}}, term2[3]};
        pass3  <= soft2[pick2];
        pick3  <= pick2;
        sum3   <= sum2;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage 4: saturation and output register
  // ---------------------------------------------------------------------

  logic [10:0] magnitude;
  logic [6:0]  scaled;
  logic [2:0]  level;

  always_comb begin
    magnitude = total3[10] ? -total3 : total3;
    scaled    = 7'(magnitude >> 4);
    level     = (scaled > 7'd7) ? 3'd7 : scaled[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_soft  <= '0;
      out_hard  <= 1'b0;
      out_src   <= '0;
    end else begin
      out_valid <= valid3;
      if (valid3) begin
        if (sum3) begin
          out_soft <= {!total3[10], level};
          out_hard <= !total3[10];
          out_src  <= 3'd4;
        end else begin
          out_soft <= pass3;
          out_hard <= pass3[3];
          out_src  <= {1'b0, pick3};
        end
      end
    end
  end

  // every combined source's word arrives with its bit
  assert property (@(posedge clk) valid1 |-> (out_data_valid == sources1));

endmodule
