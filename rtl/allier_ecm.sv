// allier-ecm connection switch

module allier_ecm
  import ecm_pkg::*;
#(
  parameter int RANK_SLOTS = 8
) (
  // Clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // Phy receive
  input  logic [NUM_PHYS-1:0]        rx_valid,
  output logic [NUM_PHYS-1:0]        rx_ready,
  input  logic [NUM_PHYS*32-1:0]     rx_data,
  input  logic [NUM_PHYS*2-1:0]      rx_tag,

  // Phy transmit
  output logic [NUM_PHYS-1:0]        tx_valid,
  input  logic [NUM_PHYS-1:0]        tx_ready,
  output logic [NUM_PHYS*32-1:0]     tx_data,
  output logic [NUM_PHYS*2-1:0]      tx_tag,

  // OPEN bus
  input  logic                       open_valid,
  output logic                       open_ready,
  input  logic [63:0]                open_data,
  input  logic                       open_last,
  input  logic [3:0]                 open_src_phy,
  input  logic [3:0]                 open_dst_port,

  // Response bus
  output logic                       resp_valid,
  input  logic                       resp_ready,
  output logic [15:0]                resp_data,

  // APB
  input  logic [11:0]                apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  // Reset synchronizers
  logic rst;
  logic prst;

  ecm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  ecm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .reset     (prst)
  );

  // Configuration bank and status
  logic                       cfg_valid;
  logic [NUM_PHYS-1:0]        cfg_link_up;
  logic [NUM_PHYS*RATE_W-1:0] cfg_link_rate;
  logic [NUM_PHYS*PORT_W-1:0] cfg_port;
  logic [15:0]                cfg_prescale;
  logic                       cfg_applied;
  logic [NUM_PHYS-1:0]        status_connected;
  logic [NUM_PHYS*PHY_W-1:0]  status_partner;
  logic [15:0]                framing_errors;

  // Configuration in force
  logic [NUM_PHYS-1:0]        live_link_up;
  logic [NUM_PHYS*RATE_W-1:0] live_link_rate;
  logic [NUM_PHYS*PORT_W-1:0] live_port;
  logic [15:0]                live_prescale;
  logic                       cfg_ready;
  logic                       cfg_update;

  // Queue and allocator
  logic [NUM_PHYS-1:0]        pending_src;
  logic                       arrive_valid;
  logic [PHY_W-1:0]           arrive_src;
  logic                       qrej_valid;
  logic                       qrej_ready;
  logic                       resp_room;
  logic [3:0]                 qrej_result;
  logic [PHY_W-1:0]           qrej_src;
  logic [PORT_W-1:0]          qrej_port;
  logic                       qrej_clear_pending;
  logic                       load_valid;
  logic                       load_ready;
  logic [KEY_W-1:0]           load_key;
  logic [SAS_W-1:0]           load_sas;
  logic [PHY_W-1:0]           load_src;
  logic [PORT_W-1:0]          load_port;
  logic [RATE_W-1:0]          load_rate;
  logic [NUM_PHYS*KEY_W-1:0]  source_key;
  logic [NUM_PHYS*PORT_W-1:0] source_port;
  logic [NUM_PHYS*RATE_W-1:0] source_rate;
  logic [NUM_PHYS-1:0]        drop_src;
  logic [NUM_PHYS-1:0]        grant_src;
  logic [NUM_PHYS*PHY_W-1:0]  grant_dst;

  // Forwarder
  logic                       fwd_valid;
  logic [PHY_W-1:0]           fwd_phy;
  logic [DWORD_W-1:0]         fwd_dword;
  logic                       fwd_done;
  logic [PHY_W-1:0]           fwd_done_src;

  // Connections
  logic [NUM_PHYS-1:0]        connect_mask;
  logic [NUM_PHYS*PHY_W-1:0]  connect_partner;
  logic [NUM_PHYS-1:0]        rx_open;
  logic [NUM_PHYS-1:0]        tx_open;
  logic [NUM_PHYS-1:0]        rx_close;
  logic [NUM_PHYS-1:0]        close_sent;
  logic [NUM_PHYS-1:0]        break_mask;
  logic [NUM_PHYS-1:0]        break_hold;
  logic [NUM_PHYS-1:0]        accept_wait;
  logic [NUM_PHYS-1:0]        break_close;
  logic [NUM_PHYS-1:0]        break_close_shown;
  logic [NUM_PHYS-1:0]        frame_shown;
  logic [NUM_PHYS-1:0]        rx_drop;

  // Crossbar to rate matchers
  logic [NUM_PHYS-1:0]        credit;
  logic [NUM_PHYS-1:0]        wr_valid;
  logic [NUM_PHYS*FLIT_W-1:0] wr_flit;

  ecm_apb u_apb (
    .pclk                  (pclk),
    .prst                  (prst),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk                   (clk),
    .rst                   (rst),
    .cfg_valid             (cfg_valid),
    .cfg_link_up           (cfg_link_up),
    .cfg_link_rate         (cfg_link_rate),
    .cfg_port              (cfg_port),
    .cfg_prescale          (cfg_prescale),
    .cfg_applied           (cfg_applied),
    .status_connected      (status_connected),
    .status_partner        (status_partner),
    .status_pending        (pending_src),
    .status_framing_errors (framing_errors)
  );

  ecm_open_queue u_open_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .open_valid         (open_valid),
    .open_data          (open_data),
    .open_last          (open_last),
    .open_src_phy       (open_src_phy),
    .open_dst_port      (open_dst_port),
    .open_ready         (open_ready),
    .live_prescale      (live_prescale),
    .live_link_up       (live_link_up),
    .live_link_rate     (live_link_rate),
    .live_port          (live_port),
    .cfg_ready          (cfg_ready),
    .cfg_update         (cfg_update),
    .pending_src        (pending_src),
    .arrive_valid       (arrive_valid),
    .arrive_src         (arrive_src),
    .qrej_valid         (qrej_valid),
    .qrej_ready         (qrej_ready),
    .resp_room          (resp_room),
    .qrej_result        (qrej_result),
    .qrej_src           (qrej_src),
    .qrej_port          (qrej_port),
    .qrej_clear_pending (qrej_clear_pending),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_key           (load_key),
    .load_sas           (load_sas),
    .load_src           (load_src),
    .load_port          (load_port),
    .load_rate          (load_rate),
    .source_key         (source_key),
    .source_port        (source_port),
    .source_rate        (source_rate),
    .drop_src           (drop_src),
    .grant_src          (grant_src),
    .grant_dst          (grant_dst),
    .break_mask         (break_mask),
    .fwd_valid          (fwd_valid),
    .fwd_phy            (fwd_phy),
    .fwd_dword          (fwd_dword),
    .fwd_done           (fwd_done),
    .fwd_done_src       (fwd_done_src),
    .framing_errors     (framing_errors)
  );

  ecm_allocator #(
    .RANK_SLOTS (RANK_SLOTS)
  ) u_allocator (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_link_up        (cfg_link_up),
    .cfg_link_rate      (cfg_link_rate),
    .cfg_port           (cfg_port),
    .cfg_prescale       (cfg_prescale),
    .cfg_applied        (cfg_applied),
    .live_link_up       (live_link_up),
    .live_link_rate     (live_link_rate),
    .live_port          (live_port),
    .live_prescale      (live_prescale),
    .cfg_ready          (cfg_ready),
    .cfg_update         (cfg_update),
    .pending_src        (pending_src),
    .arrive_valid       (arrive_valid),
    .arrive_src         (arrive_src),
    .qrej_valid         (qrej_valid),
    .qrej_ready         (qrej_ready),
    .resp_room          (resp_room),
    .qrej_result        (qrej_result),
    .qrej_src           (qrej_src),
    .qrej_port          (qrej_port),
    .qrej_clear_pending (qrej_clear_pending),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_key           (load_key),
    .load_sas           (load_sas),
    .load_src           (load_src),
    .load_port          (load_port),
    .load_rate          (load_rate),
    .source_key         (source_key),
    .source_port        (source_port),
    .source_rate        (source_rate),
    .drop_src           (drop_src),
    .grant_src          (grant_src),
    .grant_dst          (grant_dst),
    .fwd_done           (fwd_done),
    .fwd_done_src       (fwd_done_src),
    .connect_mask       (connect_mask),
    .connect_partner    (connect_partner),
    .rx_open            (rx_open),
    .tx_open            (tx_open),
    .rx_close           (rx_close),
    .close_sent         (close_sent),
    .break_mask         (break_mask),
    .break_hold         (break_hold),
    .break_close        (break_close),
    .break_close_shown  (break_close_shown),
    .frame_shown        (frame_shown),
    .rx_drop            (rx_drop),
    .accept_wait        (accept_wait),
    .resp_valid         (resp_valid),
    .resp_ready         (resp_ready),
    .resp_data          (resp_data),
    .status_connected   (status_connected),
    .status_partner     (status_partner)
  );

  ecm_crossbar u_crossbar (
    .clk             (clk),
    .rst             (rst),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_tag          (rx_tag),
    .rx_ready        (rx_ready),
    .connect_mask    (connect_mask),
    .connect_partner (connect_partner),
    .rx_open         (rx_open),
    .rx_drop         (rx_drop),
    .break_mask      (break_mask),
    .fwd_valid       (fwd_valid),
    .fwd_phy         (fwd_phy),
    .fwd_dword       (fwd_dword),
    .credit          (credit),
    .wr_valid        (wr_valid),
    .wr_flit         (wr_flit),
    .rx_close        (rx_close)
  );

  // Rate matchers, pair k for phys 2k and 2k+1. Each bus is sliced across
  // the instance array, so that the macros are named u_matcher_pair[k].u_sram.
  ecm_rate_matcher_pair u_matcher_pair [NUM_PHYS/2-1:0] (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_flit    (wr_flit),
    .credit     (credit),
    .tx_open    (tx_open),
    .flush      (break_mask),
    .hold       (break_hold),
    .send_close (break_close),
    .close_if_shown (break_close_shown),
    .accept_wait(accept_wait),
    .close_sent (close_sent),
    .frame_shown (frame_shown),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_tag     (tx_tag),
    .tx_ready   (tx_ready)
  );

  // Scan chains are stitched in the layout, so the outputs stay at 0 here
  assign scan_out = 8'b0;

endmodule
