// ======================================================================
// gls_top.sv
// Final top netlist under the testbench's instance name
// ======================================================================

`timescale 1ns / 1ps

// The netlist's own top module is renamed sce_top_netlist in the copy that
// is simulated, and this module takes its place under the testbench.
module sce_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,

  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         s_apb_psel,
  input  logic         s_apb_penable,
  input  logic         s_apb_pwrite,
  input  logic [11:0]  s_apb_paddr,
  input  logic [31:0]  s_apb_pwdata,
  output logic [31:0]  s_apb_prdata,
  output logic         s_apb_pready,
  output logic         s_apb_pslverr,
  output logic         irq,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset copies
  //
  // The testbench drives the three resets from methods of a class, and
  // a Verilator build does not re-evaluate gates whose only changing
  // inputs are written that way (the synchronizer's first flop never saw
  // presetn rise). Each reset therefore reaches the netlist through an
  // event-controlled copy in this module, in the same time step.
  logic rst_n_copy   = 1'b0;
  logic presetn_copy = 1'b0;
  logic trst_n_copy  = 1'b0;

  always @(rst_n)
    rst_n_copy <= rst_n;

  always @(presetn)
    presetn_copy <= presetn;

  always @(trst_n)
    trst_n_copy <= trst_n;

  sce_top_netlist netlist (
    .clk           (clk),
    .rst_n         (rst_n_copy),
    .pclk          (pclk),
    .presetn       (presetn_copy),
    .tck           (tck),
    .trst_n        (trst_n_copy),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .s_apb_psel    (s_apb_psel),
    .s_apb_penable (s_apb_penable),
    .s_apb_pwrite  (s_apb_pwrite),
    .s_apb_paddr   (s_apb_paddr),
    .s_apb_pwdata  (s_apb_pwdata),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr),
    .irq           (irq),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
