// ======================================================================
// fakeram_256x128_faulty.sv
// SRAM model with a selectable stuck-at or coupling fault
// ======================================================================

// Replaces sim/fakeram_256x128.sv in a build, so it keeps the macro's
// module name. Only the instances whose path matches +fault_instance get
// the fault selected by +fault (none, stuck or coupling), so the other
// macros behave as the project's own model. The pattern may list several
// alternatives, separated by commas.
module fakeram_256x128 #(
  parameter int BITS       = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  // Fault sites
  localparam int STUCK_ADDRESS     = 8'h5a;
  localparam int STUCK_BIT         = 37;
  localparam bit STUCK_VALUE       = 1'b1;
  localparam int AGGRESSOR_ADDRESS = 8'h40;
  localparam int VICTIM_ADDRESS    = 8'h41;
  localparam int COUPLING_BIT      = 77;

  logic [BITS-1:0] mem [WORD_DEPTH];
  bit              stuck_fault    = 1'b0;
  bit              coupling_fault = 1'b0;

  // A '*' in the pattern stands for any text
  function automatic bit path_matches(input string path, input string pattern);
    int from;
    int start;
    int found;
    from  = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        if (i > start) begin
          found = -1;
          for (int p = from; p + (i - start) <= path.len() && found < 0; p++) begin
            if (path.substr(p, p + i - start - 1) == pattern.substr(start, i - 1))
              found = p;
          end
          if (found < 0)
            return 1'b0;
          from = found + i - start;
        end
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit any_matches(input string path, input string patterns);
    int start;
    start = 0;
    for (int i = 0; i <= patterns.len(); i++) begin
      if (i == patterns.len() || patterns[i] == ",") begin
        if (i > start && path_matches(path, patterns.substr(start, i - 1)))
          return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string kind;
    string pattern;
    if (!$value$plusargs("fault=%s", kind))
      kind = "none";
    if (!$value$plusargs("fault_instance=%s", pattern))
      pattern = "";
    if (any_matches($sformatf("%m"), pattern)) begin
      stuck_fault    = (kind == "stuck");
      coupling_fault = (kind == "coupling");
      if (stuck_fault || coupling_fault)
        $display("FAULT %s in %m", kind);
    end
  end

  // Stuck-at: one cell of one word never leaves its value
  function automatic logic [BITS-1:0] stored_word(input logic [ADDR_WIDTH-1:0] address,
                                                  input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    if (stuck_fault && address == STUCK_ADDRESS)
      result[STUCK_BIT] = STUCK_VALUE;
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= stored_word(addr_in, wd_in);

        // Coupling: a rising write of the aggressor cell inverts the victim
        if (coupling_fault && addr_in == AGGRESSOR_ADDRESS
            && mem[AGGRESSOR_ADDRESS][COUPLING_BIT] === 1'b0 && wd_in[COUPLING_BIT] === 1'b1)
          mem[VICTIM_ADDRESS][COUPLING_BIT] <= ~mem[VICTIM_ADDRESS][COUPLING_BIT];
      end
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ((^addr_in) === 1'bx) begin
          for (int i = 0; i < WORD_DEPTH; i++) begin
            mem[i] <= 'x;
          end
        end else begin
          mem[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
