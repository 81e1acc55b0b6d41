// ======================================================================
// sce_gfmul_karatsuba.sv
// Karatsuba levels of the tower multiplier
// ======================================================================

module sce_gfmul_karatsuba #(
  parameter int WIDTH            = 128,
  parameter int BASE_WIDTH       = 8,
  parameter int FIRST_CUT_WIDTH  = 0,
  parameter int SECOND_CUT_WIDTH = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  output logic [WIDTH-1:0] product
);

  // The levels are unrolled in generate loops rather than written as an
  // instance of this module at half width, because Icarus elaborates such
  // self-instantiating modules in a time that grows far faster than their
  // count. Level l holds 3^l nodes of WIDTH / 2^l bits side by side, and
  // the children of node n are nodes 3n (low), 3n + 1 (middle) and 3n + 2
  // (high) of the next level.
  function automatic int split_levels();
    int levels;
    levels = 0;
    for (int width = WIDTH; width > BASE_WIDTH; width = width / 2) begin
      levels += 1;
    end
    return levels;
  endfunction

  function automatic int level_offset(input int level);
    int offset;
    int count;
    offset = 0;
    count  = 1;
    for (int l = 0; l < level; l++) begin
      offset += count * (WIDTH >> l);
      count  *= 3;
    end
    return offset;
  endfunction

  localparam int LEVELS     = split_levels();
  localparam int BASE_COUNT = 3 ** LEVELS;
  localparam int BASE_SIZE  = WIDTH >> LEVELS;
  localparam int NODE_BITS  = level_offset(LEVELS + 1);

  wire [NODE_BITS-1:0] node_a;
  wire [NODE_BITS-1:0] node_b;
  wire [NODE_BITS-1:0] node_product;

  assign node_a[WIDTH-1:0] = operand_a;
  assign node_b[WIDTH-1:0] = operand_b;
  assign product           = node_product[WIDTH-1:0];

  // ====================================================================
  // Karatsuba levels
  // ====================================================================

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODE_WIDTH = WIDTH >> level;
    localparam int HALF       = NODE_WIDTH / 2;

    for (genvar node = 0; node < 3 ** level; node++) begin : g_node
      localparam int AT     = level_offset(level) + node * NODE_WIDTH;
      localparam int LOW    = level_offset(level + 1) + 3 * node * HALF;
      localparam int MIDDLE = LOW + HALF;
      localparam int HIGH   = LOW + 2 * HALF;

      logic [NODE_WIDTH-1:0] combined;
      logic [NODE_WIDTH-1:0] product;
      logic [HALF-1:0]       sum_a;
      logic [HALF-1:0]       sum_b;
      logic [HALF-1:0]       low;
      logic [HALF-1:0]       middle;
      logic [HALF-1:0]       high;
      logic [HALF-1:0]       high_times_x_plus_one;

      assign sum_a = node_a[AT +: HALF] ^ node_a[AT + HALF +: HALF];
      assign sum_b = node_b[AT +: HALF] ^ node_b[AT + HALF +: HALF];

      // Operands of the three half products
      assign node_a[LOW +: HALF]    = node_a[AT +: HALF];
      assign node_b[LOW +: HALF]    = node_b[AT +: HALF];
      assign node_a[MIDDLE +: HALF] = sum_a;
      assign node_b[MIDDLE +: HALF] = sum_b;
      assign node_a[HIGH +: HALF]   = node_a[AT + HALF +: HALF];
      assign node_b[HIGH +: HALF]   = node_b[AT + HALF +: HALF];

      assign low    = node_product[LOW +: HALF];
      assign middle = node_product[MIDDLE +: HALF];
      assign high   = node_product[HIGH +: HALF];

      // Reduction by X^2 = X(k-1) * X + 1
      sce_gfmul_mulx #(
        .WIDTH     (HALF),
        .ADD_VALUE (1'b1)
      ) u_mulx (
        .value   (high),
        .product (high_times_x_plus_one)
      );

      assign combined[HALF-1:0]          = low ^ high;
      assign combined[NODE_WIDTH-1:HALF] = (middle ^ low) ^ high_times_x_plus_one;

      // Pipeline cut
      if (NODE_WIDTH == FIRST_CUT_WIDTH || NODE_WIDTH == SECOND_CUT_WIDTH) begin : g_cut
        always_ff @(posedge clk) begin
          product <= combined;
        end
      end else begin : g_through
        assign product = combined;
      end

      assign node_product[AT +: NODE_WIDTH] = product;
    end
  end

  // ====================================================================
  // Schoolbook base products
  // ====================================================================

  for (genvar node = 0; node < BASE_COUNT; node++) begin : g_base
    localparam int AT = level_offset(LEVELS) + node * BASE_SIZE;

    sce_gfmul_school #(
      .WIDTH            (BASE_SIZE),
      .FIRST_CUT_WIDTH  (FIRST_CUT_WIDTH),
      .SECOND_CUT_WIDTH (SECOND_CUT_WIDTH)
    ) u_school (
      .clk       (clk),
      .operand_a (node_a[AT +: BASE_SIZE]),
      .operand_b (node_b[AT +: BASE_SIZE]),
      .product   (node_product[AT +: BASE_SIZE])
    );
  end

endmodule
