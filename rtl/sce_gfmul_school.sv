// ======================================================================
// sce_gfmul_school.sv
// Schoolbook tower product below the Karatsuba levels
// ======================================================================

module sce_gfmul_school #(
  parameter int WIDTH            = 16,
  parameter int FIRST_CUT_WIDTH  = 0,
  parameter int SECOND_CUT_WIDTH = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  output logic [WIDTH-1:0] product
);

  localparam int LEVELS     = $clog2(WIDTH);
  localparam int LEVEL_BITS = WIDTH * WIDTH;

  // Level l holds the products of every pair of 2^l-bit slices, slice i
  // of operand_a times slice j of operand_b at node i * WIDTH / 2^l + j.
  // The levels are computed in loops rather than as instances or generate
  // blocks per node, because Icarus elaborates many small scopes in a time
  // that grows far faster than their count.
  logic [LEVELS:0][LEVEL_BITS-1:0] level_value;
  logic [LEVELS:0][LEVEL_BITS-1:0] level_cut;
  logic [LEVEL_BITS-1:0]            top_level;

  function automatic bit is_cut(input int level);
    return (1 << level) == FIRST_CUT_WIDTH || (1 << level) == SECOND_CUT_WIDTH;
  endfunction

  // X(k-1) * (c0 + c1 * X(k-1)) = c1 + (c0 + X(k-2) * c1) * X(k-1), with
  // X(-1) = 1, for an element of the given size in the low bits
  function automatic logic [WIDTH-1:0] times_generator(input logic [WIDTH-1:0] element,
                                                       input int               size);
    logic [WIDTH-1:0] result;
    logic [WIDTH-1:0] next;
    result    = '0;
    result[0] = element[size-1];
    for (int w = 1; w < size; w = w * 2) begin
      next = '0;
      for (int i = 0; i < w; i++) begin
        next[i]     = element[size-w+i];
        next[w + i] = element[size-2*w+i] ^ result[i];
      end
      result = next;
    end
    return result;
  endfunction

  function automatic logic [LEVEL_BITS-1:0] bit_products(input logic [WIDTH-1:0] a,
                                                         input logic [WIDTH-1:0] b);
    logic [LEVEL_BITS-1:0] nodes;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        nodes[i * WIDTH + j] = a[i] & b[j];
      end
    end
    return nodes;
  endfunction

  // Four half products to one node, with X^2 = X(k-1) * X + 1
  function automatic logic [LEVEL_BITS-1:0] next_level(input logic [LEVEL_BITS-1:0] below,
                                                       input int                    level);
    logic [LEVEL_BITS-1:0] nodes;
    logic [WIDTH-1:0]      low_low;
    logic [WIDTH-1:0]      low_high;
    logic [WIDTH-1:0]      high_low;
    logic [WIDTH-1:0]      high_high;
    logic [WIDTH-1:0]      high_high_times_x;
    int                    half;
    int                    count;
    half  = 1 << (level - 1);
    count = WIDTH >> level;
    nodes = '0;
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < count; j++) begin
        low_low   = '0;
        low_high  = '0;
        high_low  = '0;
        high_high = '0;
        for (int k = 0; k < half; k++) begin
          low_low[k]   = below[((2 * i) * 2 * count + 2 * j) * half + k];
          low_high[k]  = below[((2 * i) * 2 * count + 2 * j + 1) * half + k];
          high_low[k]  = below[((2 * i + 1) * 2 * count + 2 * j) * half + k];
          high_high[k] = below[((2 * i + 1) * 2 * count + 2 * j + 1) * half + k];
        end
        high_high_times_x = times_generator(high_high, half);
        for (int k = 0; k < half; k++) begin
          nodes[(i * count + j) * 2 * half + k]        = low_low[k] ^ high_high[k];
          nodes[(i * count + j) * 2 * half + half + k] = (low_high[k] ^ high_low[k]) ^ high_high_times_x[k];
        end
      end
    end
    return nodes;
  endfunction

  // Levels up from single bits, each taken from its register at a cut
  always_comb begin
    logic [LEVEL_BITS-1:0] current;
    current = bit_products(operand_a, operand_b);
    for (int level = 0; level <= LEVELS; level++) begin
      if (level > 0)
        current = next_level(current, level);
      level_value[level] = current;
      if (is_cut(level))
        current = level_cut[level];
    end
    top_level = current;
  end

  assign product = top_level[WIDTH-1:0];

  // Pipeline cuts
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int USED_BITS = LEVEL_BITS >> level;

    if (is_cut(level)) begin : g_cut
      always_ff @(posedge clk) begin
        level_cut[level][USED_BITS-1:0] <= level_value[level][USED_BITS-1:0];
      end
    end
  end

endmodule
