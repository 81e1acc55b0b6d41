// ======================================================================
// tap_test.sv
// TAP unit test: IDCODE, BYPASS, BIST registers, TDO enable
// ======================================================================

`timescale 1ns / 1ps

module tap_test;

  import sce_top_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        mbist_start;
  logic        start_answered = 1'b0;
  logic        start_refused = 1'b0;
  logic [35:0] mbist_status = '0;

  tap_state_t  model = TEST_LOGIC_RESET;
  int          starts = 0;
  int          errors = 0;
  int          edges_checked = 0;

  always #10 tck = ~tck;

  sce_tap dut (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .mbist_start    (mbist_start),
    .start_answered (start_answered),
    .start_refused  (start_refused),
    .mbist_status   (mbist_status)
  );

  // ====================================================================
  // Reference state machine and TDO check
  // ====================================================================

  function automatic tap_state_t next_state(tap_state_t s, logic select);
    case (s)
      TEST_LOGIC_RESET : return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR        : return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR       : return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR         : return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR         : return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR         : return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR         : return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR        : return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR        : return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR         : return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR         : return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR         : return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR         : return select ? UPDATE_IR : SHIFT_IR;
      default          : return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      model <= TEST_LOGIC_RESET;
    else
      model <= next_state(model, tms);
  end

  always @(posedge tck) begin
    if (mbist_start)
      starts <= starts + 1;
  end

  always @(negedge tck) begin
    if (trst_n) begin
      edges_checked = edges_checked + 1;
      if (tdo_en !== (model == SHIFT_DR || model == SHIFT_IR)) begin
        $display("FAIL tdo_en %b in state %s at %0t", tdo_en, model.name(), $time);
        errors = errors + 1;
      end
      if (!tdo_en && tdo !== 1'b0) begin
        $display("FAIL tdo %b with tdo_en low at %0t", tdo, $time);
        errors = errors + 1;
      end
    end
  end

  // ====================================================================
  // Driving
  // ====================================================================

  task automatic step(input logic select, input logic data, output logic out);
    @(negedge tck);
    out = tdo;
    tms = select;
    tdi = data;
  endtask

  task automatic go(input logic select);
    logic unused;
    step(select, 1'b0, unused);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    go(1'b1);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], captured[i]);
    go(1'b1);
    go(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < length; i++)
      step(i == length - 1, data[i], captured[i]);
    go(1'b1);
    go(1'b0);
  endtask

  // trst_n falls just after a rising edge in Shift-DR or Shift-IR. The
  // controller is in Test-Logic-Reset at once, so the falling edge that
  // follows, before any rising edge, must show tdo_en and tdo low.
  task automatic reset_in_shift(input bit shift_ir);
    logic [63:0] captured;
    go(1'b1);
    if (shift_ir)
      go(1'b1);
    go(1'b0);
    go(1'b0);
    go(1'b0);
    @(posedge tck);
    #3;
    if (tdo_en !== 1'b1) begin
      $display("FAIL tdo_en %b in a shift state before trst_n", tdo_en);
      errors++;
    end
    trst_n = 1'b0;
    @(negedge tck);
    edges_checked = edges_checked + 1;
    if (tdo_en !== 1'b0 || tdo !== 1'b0) begin
      $display("FAIL tdo_en %b, tdo %b on the first falling edge after trst_n at %0t", tdo_en, tdo, $time);
      errors++;
    end
    tms = 1'b0;
    repeat (6) @(negedge tck);
    trst_n = 1'b1;
    go(1'b0);
    scan_dr(32, 64'h0, captured);
    expect_value(shift_ir ? "IDCODE after trst_n in Shift-IR" : "IDCODE after trst_n in Shift-DR", captured,
                 64'(IDCODE_VALUE));
  endtask

  task automatic expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: read %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  logic [3:0]  ir_out;
  logic [63:0] dr_out;
  int          starts_before;

  initial begin
    tms = 1'b0;
    repeat (6) @(negedge tck);
    trst_n = 1'b1;

    // IDCODE in the first cycle after trst_n, without an instruction scan
    go(1'b0);
    scan_dr(32, 64'h0, dr_out);
    expect_value("IDCODE after reset", dr_out, 64'(IDCODE_VALUE));

    // Capture-IR value and BYPASS
    scan_ir(4'b1111, ir_out);
    expect_value("Capture-IR", 64'(ir_out), 64'h1);
    scan_dr(16, 64'hA5C3, dr_out);
    expect_value("BYPASS", dr_out, 64'h4B86);

    // An unused code selects BYPASS too
    scan_ir(4'b0110, ir_out);
    scan_dr(8, 64'hFF, dr_out);
    expect_value("unused code", dr_out, 64'hFE);

    // BIST status with the refused bit clear and then set
    mbist_status = 36'hC_3A5A_F00D;
    scan_ir(IR_MBIST_STATUS, ir_out);
    scan_dr(37, 64'h0, dr_out);
    expect_value("MBIST_STATUS", dr_out, {27'h0, 32'hC3A5AF00, 1'b0, 4'hD});
    @(negedge tck);
    start_answered = 1'b1;
    start_refused  = 1'b1;
    @(negedge tck);
    start_answered = 1'b0;
    scan_dr(37, 64'h0, dr_out);
    expect_value("MBIST_STATUS refused", dr_out, {27'h0, 32'hC3A5AF00, 1'b1, 4'hD});

    // MBIST_CTRL starts a run only on Update-DR with a 1
    scan_ir(IR_MBIST_CTRL, ir_out);
    starts_before = starts;
    scan_dr(1, 64'h0, dr_out);
    expect_value("MBIST_CTRL capture", dr_out, 64'h0);
    expect_value("start after a 0", 64'(starts - starts_before), 64'h0);
    scan_dr(1, 64'h1, dr_out);
    go(1'b0);
    expect_value("start after a 1", 64'(starts - starts_before), 64'h1);

    // Test-Logic-Reset by TMS selects IDCODE again
    repeat (5) go(1'b1);
    go(1'b0);
    scan_dr(32, 64'h0, dr_out);
    expect_value("IDCODE after TMS reset", dr_out, 64'(IDCODE_VALUE));

    // trst_n in each shift state
    reset_in_shift(1'b0);
    reset_in_shift(1'b1);

    // trst_n clears the refused bit
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b0;
    repeat (6) @(negedge tck);
    trst_n = 1'b1;
    go(1'b0);
    scan_ir(IR_MBIST_STATUS, ir_out);
    scan_dr(37, 64'h0, dr_out);
    expect_value("refused after trst_n", 64'(dr_out[4]), 64'h0);

    if (edges_checked < 200) begin
      $display("FAIL only %0d falling edges checked", edges_checked);
      errors++;
    end
    if (errors == 0)
      $display("PASS tap_test (%0d falling edges checked)", edges_checked);
    else
      $display("FAIL tap_test with %0d errors", errors);
    $finish;
  end

endmodule
