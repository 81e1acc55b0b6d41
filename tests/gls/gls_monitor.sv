// ======================================================================
// gls_monitor.sv
// TAP output and BIST register monitor for netlist runs
// ======================================================================

`timescale 1ns / 1ps

module gls_monitor (
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdo,
  input logic        tdo_en,
  input logic        pclk,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr
);

  localparam logic [11:0] MBIST_STATUS = 12'h084;
  localparam logic [11:0] MBIST_FAIL   = 12'h088;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  function automatic logic [3:0] next_state(input logic [3:0] current, input logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // ====================================================================
  // TAP state model
  // ====================================================================

  // The testbench holds trst_n low from time 0, which counts as the
  // first reset
  logic [3:0] state         = TEST_LOGIC_RESET;
  bit         rising_seen   = 1'b0;
  realtime    last_rising   = -1.0;
  realtime    last_reset    = 0.0;
  int         falling_edges = 0;
  int         judged_edges  = 0;
  int         rising_edges  = 0;
  int         resets        = 1;
  int         changes       = 0;
  int         errors        = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state = TEST_LOGIC_RESET;
    else
      state = next_state(state, tms);
  end

  always @(negedge trst_n) begin
    rising_seen = 1'b0;
    last_reset = $realtime;
    resets = resets + 1;
  end

  always @(posedge tck) begin
    rising_seen = 1'b1;
    last_rising = $realtime;
    rising_edges = rising_edges + 1;
  end

  // ====================================================================
  // tdo_en on both edges
  // ====================================================================

  // Falling edge: the value that the chip's TAP captures. Between a fall
  // of trst_n and the next rising edge the register may still hold the
  // value launched before the reset, so that one edge is not judged.
  always @(negedge tck) begin
    falling_edges = falling_edges + 1;
    if (trst_n || rising_seen) begin
      judged_edges = judged_edges + 1;
      if (tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
        report($sformatf("tdo_en %b in TAP state %0d at a falling edge", tdo_en, state));
      if (tdo_en !== 1'b1 && tdo !== 1'b0)
        report($sformatf("tdo %b while tdo_en is %b", tdo, tdo_en));
    end
  end

  // Rising edge: tdo_en leaves a rising-edge register, so it may change
  // only at the instant of a rising edge or of a trst_n fall. With the
  // falling-edge value this fixes it across the whole cycle.
  always @(tdo_en) begin
    changes = changes + 1;
    if ($realtime != last_rising && $realtime != last_reset)
      report($sformatf("tdo_en changed to %b away from a rising tck edge", tdo_en));
  end

  function automatic void report(input string message);
    errors = errors + 1;
    if (errors <= 10)
      $display("GLS FAIL %s at %0.3f ns", message, $realtime);
  endfunction

  // ====================================================================
  // BIST registers read over APB
  // ====================================================================

  always @(posedge pclk) begin
    if (psel && penable && pready && !pwrite && !pslverr) begin
      if (paddr == MBIST_STATUS)
        $display("GLS MBIST_STATUS 0x%08h at %0.3f ns", prdata, $realtime);
      if (paddr == MBIST_FAIL)
        $display("GLS MBIST_FAIL 0x%08h at %0.3f ns", prdata, $realtime);
    end
  end

  final begin
    $display("GLS TAP falling %0d judged %0d rising %0d resets %0d changes %0d errors %0d",
             falling_edges, judged_edges, rising_edges, resets, changes, errors);
  end

endmodule

bind sce_tb gls_monitor monitor (
  .tck     (tck),
  .trst_n  (trst_n),
  .tms     (tms),
  .tdo     (tdo),
  .tdo_en  (tdo_en),
  .pclk    (pclk),
  .psel    (s_apb_psel),
  .penable (s_apb_penable),
  .pwrite  (s_apb_pwrite),
  .paddr   (s_apb_paddr),
  .prdata  (s_apb_prdata),
  .pready  (s_apb_pready),
  .pslverr (s_apb_pslverr)
);
