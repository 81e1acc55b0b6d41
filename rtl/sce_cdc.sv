// ======================================================================
// sce_cdc.sv
// APB and TAP handshakes into the core clock
// ======================================================================

module sce_cdc
  import sce_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 pclk,
  input  logic                 tck,

  // Resets, each synchronized into the domain that it clears
  input  logic                 core_reset,
  input  logic                 apb_reset_core,
  input  logic                 tap_reset_core,
  input  logic                 apb_reset,
  input  logic                 core_reset_apb,
  input  logic                 tap_reset,
  input  logic                 core_reset_tap,

  // APB end
  input  logic                 apb_request,
  output logic                 apb_crossing_up,
  output logic                 apb_crossing_idle,
  output logic                 apb_response,
  output logic [31:0]          apb_response_data,
  output logic                 apb_response_error,
  output logic [IRQ_COUNT-1:0] apb_irq_status,

  // Core end of the APB crossing
  output logic                 core_request,
  input  logic                 core_response,
  input  logic [31:0]          core_response_data,
  input  logic                 core_response_error,
  input  logic [IRQ_COUNT-1:0] core_irq_status,

  // TAP end
  input  logic                 tap_start,
  output logic                 tap_start_answered,
  output logic                 tap_start_refused,
  output logic [35:0]          tap_mbist_status,

  // Core end of the TAP crossing
  output logic                 core_tap_start,
  input  logic                 core_tap_refused,
  input  logic [35:0]          core_mbist_status
);

  // ====================================================================
  // APB request, pclk end
  // ====================================================================

  logic apb_end_reset;
  logic apb_request_toggle;
  logic apb_waiting;
  logic apb_ack_synced;
  logic core_up_synced;
  logic apb_acked;

  assign apb_end_reset = apb_reset | core_reset_apb;
  assign apb_acked     = (apb_ack_synced == apb_request_toggle);

  always_ff @(posedge pclk) begin
    if (apb_end_reset) begin
      apb_request_toggle <= 1'b0;
      apb_waiting        <= 1'b0;
    end else if (apb_request) begin
      apb_request_toggle <= ~apb_request_toggle;
      apb_waiting        <= 1'b1;
    end else if (apb_acked) begin
      apb_waiting        <= 1'b0;
    end
  end

  assign apb_response      = apb_waiting && apb_acked;
  assign apb_crossing_idle = !apb_waiting && apb_acked;
  assign apb_crossing_up   = core_up_synced && !apb_end_reset;

  // From this flop on the register file takes no response, so the clk end
  // may clear the payload once it sees it (registered so that the
  // synchronizer sees one flop, not an OR of two)
  logic apb_end_reset_q;

  always_ff @(posedge pclk)
    apb_end_reset_q <= apb_end_reset;

  // ====================================================================
  // APB request, clk end
  // ====================================================================

  logic        core_end_reset;
  logic        core_far_reset;
  logic        core_hold_off;
  logic        core_request_synced;
  logic        core_ack_toggle;
  logic        core_in_progress;
  logic        core_up;
  logic [31:0] core_response_data_q;
  logic        core_response_error_q;

  assign core_end_reset = core_reset | apb_reset_core;
  assign core_hold_off  = core_end_reset | core_far_reset;

  // Held off while either end is in reset. The far end clears its toggle
  // some pclk cycles after this end is reset, and the stale difference
  // would replay the last request into the core.
  assign core_request   = (core_request_synced != core_ack_toggle) && !core_in_progress && !core_hold_off;

  // The acknowledge toggle and the held response change only on an
  // acknowledge, or once the pclk end is seen in reset (core_far_reset),
  // when it no longer takes them. A reset of this end alone drops the
  // request in progress and keeps them, so that pclk can still take a
  // response acknowledged before the reset whole; the waiting access
  // otherwise ends with PSLVERR when the pclk end sees the reset.
  always_ff @(posedge clk) begin
    if (core_far_reset) begin
      core_ack_toggle       <= 1'b0;
      core_in_progress      <= 1'b0;
      core_response_data_q  <= '0;
      core_response_error_q <= 1'b1;
    end else if (core_end_reset) begin
      core_in_progress      <= 1'b0;
    end else begin
      if (core_request)
        core_in_progress <= 1'b1;
      if (core_response && core_in_progress) begin
        core_ack_toggle       <= ~core_ack_toggle;
        core_in_progress      <= 1'b0;
        core_response_data_q  <= core_response_data;
        core_response_error_q <= core_response_error;
      end
    end
  end

  // Cleared by the core reset alone. An APB reset leaves the core running,
  // so core registers stay reachable with wait states instead of PSLVERR.
  always_ff @(posedge clk) begin
    if (core_reset)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  assign apb_response_data  = core_response_data_q;
  assign apb_response_error = core_response_error_q;

  // ====================================================================
  // APB synchronizers
  // ====================================================================

  sce_sync #(
    .WIDTH (1)
  ) u_sync_apb_request (
    .clk      (clk),
    .data_in  (apb_request_toggle),
    .data_out (core_request_synced)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_apb_end_reset (
    .clk      (clk),
    .data_in  (apb_end_reset_q),
    .data_out (core_far_reset)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_apb_ack (
    .clk      (pclk),
    .data_in  (core_ack_toggle),
    .data_out (apb_ack_synced)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_core_up (
    .clk      (pclk),
    .data_in  (core_up),
    .data_out (core_up_synced)
  );

  // Each bit is a level on its own, so they need no common capture
  sce_sync #(
    .WIDTH (IRQ_COUNT)
  ) u_sync_irq_status (
    .clk      (pclk),
    .data_in  (core_irq_status),
    .data_out (apb_irq_status)
  );

  // ====================================================================
  // TAP start, tck end
  // ====================================================================

  logic tap_end_reset;
  logic tap_start_toggle;
  logic tap_start_pending;
  logic tap_start_waiting;
  logic tap_ack_synced;
  logic tap_acked;
  logic tap_launch;

  assign tap_end_reset = tap_reset | core_reset_tap;
  assign tap_acked     = (tap_ack_synced == tap_start_toggle);
  assign tap_launch    = (tap_start || tap_start_pending) && !tap_start_waiting && tap_acked;

  always_ff @(posedge tck) begin
    if (tap_end_reset) begin
      tap_start_toggle  <= 1'b0;
      tap_start_pending <= 1'b0;
      tap_start_waiting <= 1'b0;
    end else begin
      tap_start_pending <= (tap_start || tap_start_pending) && !tap_launch;
      if (tap_launch) begin
        tap_start_toggle  <= ~tap_start_toggle;
        tap_start_waiting <= 1'b1;
      end else if (tap_acked) begin
        tap_start_waiting <= 1'b0;
      end
    end
  end

  assign tap_start_answered = tap_start_waiting && tap_acked;

  // From this flop on the TAP takes neither the refusal nor the status, so
  // the clk end may clear them once it sees it
  logic tap_end_reset_q;

  always_ff @(posedge tck)
    tap_end_reset_q <= tap_end_reset;

  // ====================================================================
  // TAP start, clk end
  // ====================================================================

  logic core_tap_end_reset;
  logic core_tap_far_reset;
  logic core_tap_hold_off;
  logic core_start_synced;
  logic core_start_ack_toggle;
  logic core_start_refused_q;

  assign core_tap_end_reset = core_reset | tap_reset_core;
  assign core_tap_hold_off  = core_tap_end_reset | core_tap_far_reset;
  assign core_tap_start     = (core_start_synced != core_start_ack_toggle) && !core_tap_hold_off;

  // Cleared only once the tck end is seen in reset; a reset of this end
  // alone keeps the answer that tck may be taking
  always_ff @(posedge clk) begin
    if (core_tap_far_reset) begin
      core_start_ack_toggle <= 1'b0;
      core_start_refused_q  <= 1'b0;
    end else if (core_tap_start) begin
      core_start_ack_toggle <= ~core_start_ack_toggle;
      core_start_refused_q  <= core_tap_refused;
    end
  end

  assign tap_start_refused = core_start_refused_q;

  // ====================================================================
  // BIST status to the TAP
  // ====================================================================

  // The core sends a fresh copy each time the previous one is taken
  logic        core_status_toggle;
  logic        core_status_ack_synced;
  logic [35:0] core_status_hold;
  logic        tap_status_toggle_synced;
  logic        tap_status_ack;

  // Cleared only once the tck end is seen in reset, and not sent while
  // this end is in reset, so the copy that tck may be taking is kept
  always_ff @(posedge clk) begin
    if (core_tap_far_reset) begin
      core_status_toggle <= 1'b0;
      core_status_hold   <= '0;
    end else if (!core_tap_end_reset && core_status_ack_synced == core_status_toggle) begin
      core_status_toggle <= ~core_status_toggle;
      core_status_hold   <= core_mbist_status;
    end
  end

  always_ff @(posedge tck) begin
    if (tap_end_reset) begin
      tap_status_ack   <= 1'b0;
      tap_mbist_status <= '0;
    end else if (tap_status_toggle_synced != tap_status_ack) begin
      tap_status_ack   <= tap_status_toggle_synced;
      tap_mbist_status <= core_status_hold;
    end
  end

  // ====================================================================
  // TAP synchronizers
  // ====================================================================

  sce_sync #(
    .WIDTH (1)
  ) u_sync_tap_start (
    .clk      (clk),
    .data_in  (tap_start_toggle),
    .data_out (core_start_synced)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_tap_end_reset (
    .clk      (clk),
    .data_in  (tap_end_reset_q),
    .data_out (core_tap_far_reset)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_tap_start_ack (
    .clk      (tck),
    .data_in  (core_start_ack_toggle),
    .data_out (tap_ack_synced)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_status_toggle (
    .clk      (tck),
    .data_in  (core_status_toggle),
    .data_out (tap_status_toggle_synced)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_sync_status_ack (
    .clk      (clk),
    .data_in  (tap_status_ack),
    .data_out (core_status_ack_synced)
  );

endmodule
