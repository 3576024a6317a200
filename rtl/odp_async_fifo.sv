module odp_async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  function automatic int address_bits(input int depth);
    int bits;
    bits = 0;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ADDR_BITS = address_bits(DEPTH);

  logic [WIDTH-1:0] words [DEPTH];

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] rd_gray_meta;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] full_pattern;
  logic               push;

  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_meta;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic               has_word;
  logic               pop;
  logic               load;

  // write side
  assign push         = wr_push & ~wr_full;
  assign wr_bin_next  = wr_bin + {{ADDR_BITS{1'b0}}, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign full_pattern = {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
    end
  end

  // full is held while the side is in reset and for one cycle after it
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == full_pattern);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      words[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // show-ahead read side with an output register
  assign has_word    = (rd_gray != wr_gray_sync);
  assign pop         = rd_pop & rd_valid;
  assign load        = has_word & (~rd_valid | pop);
  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, load};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_valid <= load | (rd_valid & ~pop);
      if (load) begin
        rd_data <= words[rd_bin[ADDR_BITS-1:0]];
      end
    end
  end

endmodule
