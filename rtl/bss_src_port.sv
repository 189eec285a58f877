// We pack each accepted soft bit into its nibble of the packing word and write the
// word to the buffer on the edge after its eighth bit. The word count advances on
// that write edge and its Gray code is registered one edge later, so the buffer
// holds every word that the core sees counted. The magnitudes of each block of
// 1024 accepted bits are summed and handed to the core with a toggle.
module bss_src_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic [3:0]  soft_bit,
  input  logic        valid,
  output logic        write_en,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic [10:0] gray_word,
  output logic [12:0] block_sum,
  output logic        block_toggle
);

  logic [3:0]  soft_q;
  logic        valid_q;
  logic [2:0]  nibble;
  logic [31:0] pack;
  logic [10:0] word_count;
  logic [12:0] magnitude_sum;
  logic        word_done;
  logic        block_done;
  logic [12:0] magnitude_next;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_q  <= 4'd0;
      valid_q <= 1'b0;
    end else begin
      soft_q  <= soft_bit;
      valid_q <= valid;
    end
  end

  // Block ends need no bit counter of their own: the word count holds the
  // current word's index until the edge after its last nibble.
  assign word_done      = valid_q && (nibble == 3'd7);
  assign block_done     = word_done && (word_count[6:0] == 7'h7f);
  assign magnitude_next = magnitude_sum + {10'd0, soft_q[2:0]};

  // packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble <= 3'd0;
      pack   <= 32'd0;
    end else if (valid_q) begin
      nibble <= nibble + 3'd1;
      for (int k = 0; k < 8; k++) begin
        if (nibble == 3'(k)) begin
          pack[4*k +: 4] <= soft_q;
        end
      end
    end
  end

  // word write and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      word_count <= 11'd0;
    end else begin
      write_en <= word_done;
      if (write_en) begin
        word_count <= word_count + 11'd1;
      end
    end
  end

  // The packing word is written as it stands: the next word's first nibble
  // lands on the same edge that the buffer samples this one.
  assign write_data = pack;
  assign write_addr = word_count[9:0];

  // Gray word pointer, one edge behind the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_word <= 11'd0;
    end else begin
      gray_word <= word_count ^ (word_count >> 1);
    end
  end

  // block magnitude sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_sum <= 13'd0;
    end else if (block_done) begin
      magnitude_sum <= 13'd0;
    end else if (valid_q) begin
      magnitude_sum <= magnitude_next;
    end
  end

  // The held sum and its toggle are cleared by the chip reset alone. A lock
  // fall must neither change the sum that the core may be taking nor toggle
  // a block that never ended.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      block_sum    <= 13'd0;
      block_toggle <= 1'b0;
    end else if (block_done) begin
      block_sum    <= magnitude_next;
      block_toggle <= !block_toggle;
    end
  end

endmodule
