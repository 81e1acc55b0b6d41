// ======================================================================
// cdc_reset_test.sv
// Core reset against held crossing answers
// ======================================================================

`timescale 1ns / 1ps

module cdc_reset_test;

  import sce_top_pkg::*;

  localparam logic [11:0] SUM_ZERO_ADDRESS = 12'h100;
  localparam logic [31:0] SUM_ZERO_VALUE   = 32'h9E37_79B9;
  localparam realtime     RESET_LENGTH     = 120.0;
  localparam int          REQUEST_OFFSETS  = 8;
  localparam int          RESPONSE_OFFSETS = 41;
  localparam int          STATUS_OFFSETS   = 81;
  localparam int          MESSAGE_LIMIT    = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  bit pclk_slow = 1'b0;

  always #0.4685 clk = ~clk;
  always #10 tck = ~tck;

  // pclk of 8 ns, or 10 ns when slow
  always begin
    if (pclk_slow)
      #5 pclk = ~pclk;
    else
      #4 pclk = ~pclk;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic                         core_reset;
  logic                         apb_reset_core;
  logic                         tap_reset_core;
  logic                         apb_reset;
  logic                         core_reset_apb;
  logic                         tap_reset;
  logic                         core_reset_tap;

  logic                         psel = 1'b0;
  logic                         penable = 1'b0;
  logic                         pwrite = 1'b0;
  logic [11:0]                  paddr = '0;
  logic [31:0]                  pwdata = '0;
  logic [31:0]                  prdata;
  logic                         pready;
  logic                         pslverr;
  logic                         irq;

  logic [AXI_ADDRESS_WIDTH-1:0] dma_address;
  logic [127:0]                 challenge;
  logic                         request;
  logic                         request_write;
  logic [REG_ADDRESS_WIDTH-1:0] request_address;
  logic [31:0]                  request_data;
  logic                         crossing_up;
  logic                         crossing_idle;
  logic                         response;
  logic [31:0]                  response_data;
  logic                         response_error;
  logic [IRQ_COUNT-1:0]         apb_irq_status;

  logic                         core_request;
  logic                         core_response = 1'b0;
  logic [31:0]                  core_response_data = '0;
  logic                         core_response_error = 1'b0;

  logic                         tap_start_answered;
  logic                         tap_start_refused;
  logic [35:0]                  tap_mbist_status;
  logic                         core_tap_start;
  logic [35:0]                  core_mbist_status;

  sce_reset_sync u_reset_core     (.clk(clk),  .reset_n_in(rst_n),   .reset(core_reset));
  sce_reset_sync u_reset_apb_core (.clk(clk),  .reset_n_in(presetn), .reset(apb_reset_core));
  sce_reset_sync u_reset_tap_core (.clk(clk),  .reset_n_in(trst_n),  .reset(tap_reset_core));
  sce_reset_sync u_reset_apb      (.clk(pclk), .reset_n_in(presetn), .reset(apb_reset));
  sce_reset_sync u_reset_core_apb (.clk(pclk), .reset_n_in(rst_n),   .reset(core_reset_apb));
  sce_reset_sync u_reset_tap      (.clk(tck),  .reset_n_in(trst_n),  .reset(tap_reset));
  sce_reset_sync u_reset_core_tap (.clk(tck),  .reset_n_in(rst_n),   .reset(core_reset_tap));

  sce_apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .s_apb_psel      (psel),
    .s_apb_penable   (penable),
    .s_apb_pwrite    (pwrite),
    .s_apb_paddr     (paddr),
    .s_apb_pwdata    (pwdata),
    .s_apb_prdata    (prdata),
    .s_apb_pready    (pready),
    .s_apb_pslverr   (pslverr),
    .irq             (irq),
    .dma_address     (dma_address),
    .challenge       (challenge),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .crossing_up     (crossing_up),
    .crossing_idle   (crossing_idle),
    .response        (response),
    .response_data   (response_data),
    .response_error  (response_error),
    .irq_status      (apb_irq_status)
  );

  sce_cdc u_cdc (
    .clk                 (clk),
    .pclk                (pclk),
    .tck                 (tck),
    .core_reset          (core_reset),
    .apb_reset_core      (apb_reset_core),
    .tap_reset_core      (tap_reset_core),
    .apb_reset           (apb_reset),
    .core_reset_apb      (core_reset_apb),
    .tap_reset           (tap_reset),
    .core_reset_tap      (core_reset_tap),
    .apb_request         (request),
    .apb_crossing_up     (crossing_up),
    .apb_crossing_idle   (crossing_idle),
    .apb_response        (response),
    .apb_response_data   (response_data),
    .apb_response_error  (response_error),
    .apb_irq_status      (apb_irq_status),
    .core_request        (core_request),
    .core_response       (core_response),
    .core_response_data  (core_response_data),
    .core_response_error (core_response_error),
    .core_irq_status     ('0),
    .tap_start           (1'b0),
    .tap_start_answered  (tap_start_answered),
    .tap_start_refused   (tap_start_refused),
    .tap_mbist_status    (tap_mbist_status),
    .core_tap_start      (core_tap_start),
    .core_tap_refused    (1'b0),
    .core_mbist_status   (core_mbist_status)
  );

  // ====================================================================
  // Core stand-in
  // ====================================================================

  // Answers like sce_ctrl: one response pulse a few cycles after the
  // request, nothing while in reset. The data is 0 outside the pulse so
  // that a capture in the wrong cycle shows.
  bit                           core_busy = 1'b0;
  int                           core_delay;
  int                           answer_delay = 2;
  logic [REG_ADDRESS_WIDTH-1:0] core_address;

  always @(posedge clk) begin
    core_response      <= 1'b0;
    core_response_data <= '0;
    if (core_reset) begin
      core_busy = 1'b0;
    end else if (core_request && !core_busy) begin
      core_busy    = 1'b1;
      core_address = request_address;
      core_delay   = answer_delay;
    end else if (core_busy) begin
      core_delay--;
      if (core_delay == 0) begin
        core_busy          = 1'b0;
        core_response      <= 1'b1;
        core_response_data <= (core_address == REG_SUM_ZERO) ? SUM_ZERO_VALUE : 32'h0;
      end
    end
  end

  // A new status word every cycle, never 0, so that each copy names the
  // cycle it was captured in
  logic [31:0] status_count = 32'd1;

  always @(posedge clk)
    status_count <= status_count + 32'd1;

  assign core_mbist_status = {status_count, 4'b0101};

  // ====================================================================
  // Failure report
  // ====================================================================

  int    errors = 0;
  int    errors_by_kind [string];
  string trial_section = "start-up";
  string trial_name = "start-up";

  task automatic fail(input string kind, input string message);
    string key;
    key = {trial_section, ", ", kind};
    errors++;
    if (errors_by_kind.exists(key))
      errors_by_kind[key]++;
    else
      errors_by_kind[key] = 1;
    if (errors <= MESSAGE_LIMIT)
      $display("FAIL %s at %0.3f ns: %s", trial_name, $realtime, message);
  endtask

  // ====================================================================
  // Response hold monitor
  // ====================================================================

  // Every check samples the values just before an edge, which are the
  // values that the edge loads.
  bit          access_armed = 1'b0;
  bit          response_acked;
  bit          response_window = 1'b0;
  bit          response_reported;
  bit          response_taken;
  bit          response_dropped;
  bit          pclk_end_reset_seen;
  logic        ack_toggle_seen = 1'b0;
  logic [31:0] held_data;
  logic        held_error;
  realtime     ack_time;
  realtime     clk_edge_time = 0.0;

  function automatic bit pclk_end_in_reset();
    return apb_reset || core_reset_apb;
  endfunction

  task automatic check_response(input string edge_name);
    if (!response_reported && (response_data !== held_data || response_error !== held_error)) begin
      response_reported = 1'b1;
      fail("response hold", $sformatf("apb_response_data %h error %b at a %s edge, held %h %b since the acknowledge at %0.3f ns",
                                      response_data, response_error, edge_name, held_data, held_error, ack_time));
    end
  endtask

  // The acknowledge toggle is a clk flop, so a flip seen before this edge
  // happened at the previous edge
  always @(posedge clk) begin
    if (response_window) begin
      if (pclk_end_in_reset()) begin
        response_window  = 1'b0;
        response_dropped = 1'b1;
      end else begin
        check_response("clk");
      end
    end

    if (u_cdc.core_ack_toggle !== ack_toggle_seen) begin
      ack_toggle_seen = u_cdc.core_ack_toggle;
      if (access_armed && !response_acked) begin
        response_acked    = 1'b1;
        response_reported = 1'b0;
        ack_time          = clk_edge_time;
        held_data         = response_data;
        held_error        = response_error;
        response_window   = !pclk_end_reset_seen && !pclk_end_in_reset();
        response_dropped  = !response_window;
        if (held_data !== SUM_ZERO_VALUE || held_error !== 1'b0)
          fail("response hold", $sformatf("acknowledged answer %h %b, core sent %h 0", held_data, held_error, SUM_ZERO_VALUE));
      end
    end

    clk_edge_time = $realtime;
  end

  always @(posedge pclk) begin
    if (access_armed && pclk_end_in_reset())
      pclk_end_reset_seen = 1'b1;

    if (response_window) begin
      if (pclk_end_in_reset() || (u_apb_regs.waiting && !crossing_up)) begin
        response_window  = 1'b0;
        response_dropped = 1'b1;
      end else begin
        check_response("pclk");
        if (u_apb_regs.waiting && response) begin
          response_window = 1'b0;
          response_taken  = 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Status copy monitor
  // ====================================================================

  // A copy is outstanding while the clk end's toggle differs from the
  // last toggle that the tck end took. The tck end takes an outstanding
  // copy also after its own reset ends, so the window reopens then.
  bit          status_window = 1'b0;
  bit          status_reported;
  bit          status_expect_value = 1'b0;
  logic        status_toggle_seen = 1'b0;
  logic [35:0] status_input_before;
  logic [35:0] status_sent_input;
  logic [35:0] status_held;
  logic [35:0] status_taken_value;
  realtime     status_held_since;
  int          status_copies_taken = 0;

  function automatic bit tck_end_in_reset();
    return tap_reset || core_reset_tap;
  endfunction

  task automatic track_status(input string edge_name);
    if (u_cdc.core_status_toggle === u_cdc.tap_status_ack || tck_end_in_reset()) begin
      status_window = 1'b0;
    end else if (!status_window) begin
      status_window     = 1'b1;
      status_reported   = 1'b0;
      status_held       = u_cdc.core_status_hold;
      status_held_since = $realtime;
    end else if (!status_reported && u_cdc.core_status_hold !== status_held) begin
      status_reported = 1'b1;
      fail("status hold", $sformatf("core_status_hold %h at a %s edge, held %h since %0.3f ns",
                                    u_cdc.core_status_hold, edge_name, status_held, status_held_since));
    end
  endtask

  always @(posedge clk) begin
    if (u_cdc.core_status_toggle !== status_toggle_seen) begin
      status_toggle_seen = u_cdc.core_status_toggle;
      status_sent_input  = status_input_before;
    end
    track_status("clk");
    status_input_before = core_mbist_status;
  end

  always @(posedge tck) begin
    if (status_expect_value) begin
      status_expect_value = 1'b0;
      if (tap_mbist_status !== status_taken_value)
        fail("status value", $sformatf("tap_mbist_status %h, the copy taken was %h", tap_mbist_status, status_taken_value));
    end

    track_status("tck");

    // Take
    if (!tck_end_in_reset() && u_cdc.tap_status_toggle_synced !== u_cdc.tap_status_ack) begin
      if (!status_window)
        fail("status value", "tck end takes a status copy that is not outstanding");
      else if (status_held !== status_sent_input)
        fail("status value", $sformatf("tck end takes %h, core_mbist_status was %h when it was sent", status_held, status_sent_input));
      status_expect_value = 1'b1;
      status_taken_value  = status_held;
      status_copies_taken++;
    end
  end

  // ====================================================================
  // APB host
  // ====================================================================

  // Driven on the falling edge, PREADY looked at on the next one
  task automatic access(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready)
      @(negedge pclk);
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // All three resets together for 120 ns, then idle
  task automatic reset_all();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    repeat (12) @(posedge pclk);
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // ====================================================================
  // Response trials
  // ====================================================================

  int response_trials   = 0;
  int responses_in_hold = 0;
  int answers_taken     = 0;
  int answers_refused   = 0;

  task automatic response_trial(input bit from_request, input int offset);
    logic [31:0] read_data;
    logic        error;
    bit          reset_in_hold;
    string       anchor;

    if (from_request)
      anchor = "request";
    else
      anchor = "acknowledge";

    reset_all();
    trial_section       = "response trials";
    response_trials++;
    trial_name          = $sformatf("response trial %0d (pclk %0d ns, offset %0d from the %s)",
                                    response_trials, pclk_slow ? 10 : 8, offset, anchor);
    answer_delay        = 2 + response_trials % 3;
    response_acked      = 1'b0;
    response_taken      = 1'b0;
    response_dropped    = 1'b0;
    pclk_end_reset_seen = 1'b0;
    access_armed        = 1'b1;
    reset_in_hold       = 1'b0;

    fork
      access(SUM_ZERO_ADDRESS, read_data, error);
      begin
        if (from_request)
          wait (core_request === 1'b1);
        else
          wait (u_cdc.core_ack_toggle !== 1'b0);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        reset_in_hold = !response_taken && !response_dropped;
        pulse_core_reset();
      end
    join

    access_armed = 1'b0;
    if (reset_in_hold && !from_request)
      responses_in_hold++;

    // Outcome
    if (!from_request && !response_acked)
      fail("access outcome", "no acknowledge seen");
    if (response_acked && !response_taken && !response_dropped)
      fail("access outcome", "acknowledged answer neither taken nor dropped by the pclk end");
    if (!(error === 1'b0 && read_data === SUM_ZERO_VALUE) && !(error === 1'b1 && read_data === 32'h0))
      fail("access outcome", $sformatf("access ended with PRDATA %h PSLVERR %b", read_data, error));
    if (response_taken && (error !== 1'b0 || read_data !== SUM_ZERO_VALUE))
      fail("access outcome", $sformatf("answer taken but PRDATA %h PSLVERR %b", read_data, error));
    if (response_dropped && error !== 1'b1)
      fail("access outcome", $sformatf("pclk end reset before taking, but PRDATA %h PSLVERR %b", read_data, error));

    if (error === 1'b0)
      answers_taken++;
    else
      answers_refused++;
  endtask

  // ====================================================================
  // Status trials
  // ====================================================================

  int status_trials    = 0;
  int statuses_in_hold = 0;

  task automatic status_trial(input int offset);
    int copies_at_send;

    reset_all();
    trial_section = "status trials";
    status_trials++;
    trial_name = $sformatf("status trial %0d (offset %0d)", status_trials, offset);
    repeat (4) @(posedge tck);

    @(u_cdc.core_status_toggle);
    copies_at_send = status_copies_taken;
    repeat (offset) @(posedge clk);
    @(negedge clk);
    if (status_copies_taken == copies_at_send)
      statuses_in_hold++;
    pulse_core_reset();
    repeat (4) @(posedge tck);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    #400000;
    $display("FAIL cdc_reset_test timed out in %s", trial_name);
    $fatal(1);
  end

  // pclk at its 8 ns nominal and at 10 ns
  initial begin
    for (int period = 0; period < 2; period++) begin
      pclk_slow = (period == 1);
      for (int offset = 0; offset < REQUEST_OFFSETS; offset++)
        response_trial(1'b1, offset);
      for (int offset = 0; offset < RESPONSE_OFFSETS; offset++)
        response_trial(1'b0, offset);
    end

    pclk_slow = 1'b0;
    for (int offset = 0; offset < STATUS_OFFSETS; offset++)
      status_trial(offset);

    // Coverage
    trial_section = "summary";
    trial_name    = "summary";
    if (response_trials == 0 || responses_in_hold == 0 || answers_taken == 0 || answers_refused == 0)
      fail("coverage", $sformatf("response trials %0d, %0d with rst_n inside the hold, %0d answers taken, %0d refused",
                                 response_trials, responses_in_hold, answers_taken, answers_refused));
    if (status_trials == 0 || statuses_in_hold == 0 || status_copies_taken == 0)
      fail("coverage", $sformatf("status trials %0d, %0d with rst_n inside the hold, %0d copies taken",
                                 status_trials, statuses_in_hold, status_copies_taken));

    if (errors == 0) begin
      $display("PASS cdc_reset_test (%0d response trials, %0d with rst_n inside the hold, %0d answered, %0d with PSLVERR; %0d status trials, %0d with rst_n inside the hold, %0d copies checked)",
               response_trials, responses_in_hold, answers_taken, answers_refused,
               status_trials, statuses_in_hold, status_copies_taken);
      $finish;
    end else begin
      foreach (errors_by_kind[key])
        $display("FAIL %s: %0d", key, errors_by_kind[key]);
      $display("FAIL cdc_reset_test with %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
