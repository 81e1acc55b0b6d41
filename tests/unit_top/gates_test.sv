// ======================================================================
// gates_test.sv
// Test pins against every clock gate of the top
// ======================================================================

`timescale 1ns / 1ps

package gates_test_pkg;

  localparam int PHASE_NONE   = 0;
  localparam int PHASE_OPEN   = 1;
  localparam int PHASE_CLOSED = 2;
  localparam int PHASE_REPORT = 3;

  int phase          = PHASE_NONE;
  int gates          = 0;
  int failures       = 0;
  int open_edges     = 0;
  int closed_edges   = 0;
  int gates_unopened = 0;
  int gates_unclosed = 0;

endpackage

// ======================================================================
// Probe bound into every ICG cell
// ======================================================================

module gates_test_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import gates_test_pkg::*;

  bit   pulsed = 1'b0;
  bit   reported = 1'b0;
  logic enable_at_edge = 1'b0;
  int   opened = 0;
  int   closed = 0;

  initial gates++;

  initial forever begin
    @(posedge GCLK);
    pulsed = 1'b1;
  end

  // The latch holds the enable of the cycle before the edge
  initial forever begin
    @(posedge CLK);
    enable_at_edge = ENA;
  end

  initial forever begin
    @(negedge CLK);
    if (phase == PHASE_OPEN) begin
      open_edges++;
      if (pulsed) begin
        opened++;
      end else begin
        failures++;
        if (failures <= 10)
          $display("gates_test: %m closed with test_mode and scan_en at 1");
      end
    end else if (phase == PHASE_CLOSED && !enable_at_edge) begin
      closed_edges++;
      if (pulsed) begin
        failures++;
        if (failures <= 10)
          $display("gates_test: %m passed a clock with its enable low and one test pin at 0");
      end else begin
        closed++;
      end
    end else if (phase == PHASE_REPORT && !reported) begin
      reported = 1'b1;
      if (opened == 0)
        gates_unopened++;
      if (closed == 0)
        gates_unclosed++;
    end
    pulsed = 1'b0;
  end

endmodule

// ======================================================================
// Test
// ======================================================================

module gates_test;

  import gates_test_pkg::*;

  bind ICGx1_ASAP7_75t_L gates_test_probe u_gates_test_probe (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

  localparam int PHASE_CYCLES = 40;

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic tck       = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;
  logic trst_n    = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  always begin
    #0.468 clk = 1'b1;
    #0.469 clk = 1'b0;
  end

  always #4.0  pclk = ~pclk;
  always #10.0 tck  = ~tck;

  // ====================================================================
  // Design with idle interfaces
  // ====================================================================

  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [31:0]  s_apb_prdata;
  logic         s_apb_pready;
  logic         s_apb_pslverr;
  logic         irq;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;

  sce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_bresp   (2'b00),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .s_apb_psel    (1'b0),
    .s_apb_penable (1'b0),
    .s_apb_pwrite  (1'b0),
    .s_apb_paddr   (12'h000),
    .s_apb_pwdata  (32'h0),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr),
    .irq           (irq),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Phases
  // ====================================================================

  // The pins change on a falling core edge, and each gate is judged after
  // two pclk cycles, once its latch has seen them. pclk gates see about
  // five edges in each phase.
  task automatic hold_pins(input logic mode, input logic shift, input int judged);
    phase = PHASE_NONE;
    @(negedge clk);
    test_mode = mode;
    scan_en   = shift;
    repeat (16) @(negedge clk);
    phase = judged;
    repeat (PHASE_CYCLES) @(negedge clk);
    phase = PHASE_NONE;
  endtask

  initial begin
    #300.0;
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    repeat (200) @(negedge clk);

    // Functional use, then each test pin alone, then both as in shift
    hold_pins(1'b0, 1'b0, PHASE_CLOSED);
    hold_pins(1'b1, 1'b0, PHASE_CLOSED);
    hold_pins(1'b0, 1'b1, PHASE_CLOSED);
    hold_pins(1'b1, 1'b1, PHASE_OPEN);

    phase = PHASE_REPORT;
    #40.0;
    $display("gates_test: %0d clock gates, %0d open and %0d closed gate edges judged", gates, open_edges,
             closed_edges);
    if (gates == 0)
      $display("FAIL gates_test: no clock gate found");
    else if (failures != 0 || gates_unopened != 0)
      $display("FAIL gates_test: %0d gate edges wrong, %0d gates never seen open", failures, gates_unopened);
    else
      $display("PASS gates_test (%0d gates never judged closed, their enable was high)", gates_unclosed);
    $finish;
  end

endmodule
