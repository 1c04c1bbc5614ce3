// allier_ecm with one clock and one reset, for the mutant equivalence step
//
// The APB clock is driven from the core clock and the APB reset from the core reset, so
// that the checker counts the ticks for which the reset is held: with two free clocks it
// applies the reset without a tick, and the synchronous reset synchronizers then take no
// part in it. scan_out, which the RTL ties to zero and the scan chains drive only after
// layout, is left unconnected. Every other port passes through.

module allier_ecm_one_clock
  import ecm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NUM_PHYS-1:0]    rx_valid,
  output logic [NUM_PHYS-1:0]    rx_ready,
  input  logic [NUM_PHYS*32-1:0] rx_data,
  input  logic [NUM_PHYS*2-1:0]  rx_tag,
  output logic [NUM_PHYS-1:0]    tx_valid,
  input  logic [NUM_PHYS-1:0]    tx_ready,
  output logic [NUM_PHYS*32-1:0] tx_data,
  output logic [NUM_PHYS*2-1:0]  tx_tag,
  input  logic                   open_valid,
  output logic                   open_ready,
  input  logic [63:0]            open_data,
  input  logic                   open_last,
  input  logic [3:0]             open_src_phy,
  input  logic [3:0]             open_dst_port,
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [15:0]            resp_data,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in
);

  allier_ecm u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (clk),
    .presetn       (rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_tag        (rx_tag),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_tag        (tx_tag),
    .open_valid    (open_valid),
    .open_ready    (open_ready),
    .open_data     (open_data),
    .open_last     (open_last),
    .open_src_phy  (open_src_phy),
    .open_dst_port (open_dst_port),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

endmodule
