// Rate matcher pair

module ecm_rate_matcher_pair
  import ecm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           wr_valid,
  input  logic [2*FLIT_W-1:0]  wr_flit,
  output logic [1:0]           credit,
  input  logic [1:0]           tx_open,
  input  logic [1:0]           flush,
  input  logic [1:0]           hold,
  input  logic [1:0]           send_close,
  input  logic [1:0]           close_if_shown,
  input  logic [1:0]           accept_wait,
  output logic [1:0]           close_sent,
  output logic [1:0]           frame_shown,
  output logic [1:0]           tx_valid,
  output logic [2*DWORD_W-1:0] tx_data,
  output logic [2*TAG_W-1:0]   tx_tag,
  input  logic [1:0]           tx_ready
);

  // Toggle the slot phase every cycle
  logic phase_q;

  always_ff @(posedge clk)
    if (rst)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;

  // Rate matchers of phys 2k (even cycles) and 2k+1 (odd cycles)
  logic [1:0]   write_enable;
  logic [11:0]  write_address;
  logic [127:0] write_data;
  logic [127:0] write_mask;
  logic [1:0]   read_enable;
  logic [11:0]  read_address;
  logic [63:0]  read_data;

  ecm_rate_matcher u_matcher [1:0] (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot              ({phase_q, ~phase_q}),
    .wr_valid          (wr_valid),
    .wr_flit           (wr_flit),
    .credit            (credit),
    .tx_open           (tx_open),
    .flush             (flush),
    .hold              (hold),
    .send_close        (send_close),
    .close_if_shown    (close_if_shown),
    .accept_wait       (accept_wait),
    .close_sent        (close_sent),
    .frame_shown       (frame_shown),
    .tx_valid          (tx_valid),
    .tx_data           (tx_data),
    .tx_tag            (tx_tag),
    .tx_ready          (tx_ready),
    .mem_write_enable  (write_enable),
    .mem_write_address (write_address),
    .mem_write_data    (write_data),
    .mem_write_mask    (write_mask),
    .mem_read_enable   (read_enable),
    .mem_read_address  (read_address),
    .mem_read_data     (read_data)
  );

  // Share the macro ports by slot
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic        write_clk;
  logic        read_clk;

  assign sram_write_enable = phase_q ? write_enable[1] : write_enable[0];
  assign sram_write_address = phase_q ? {1'b1, write_address[11:6]} : {1'b0, write_address[5:0]};
  assign sram_write_data = phase_q ? write_data[127:64] : write_data[63:0];
  assign sram_write_mask = phase_q ? write_mask[127:64] : write_mask[63:0];
  assign sram_read_enable = phase_q ? read_enable[1] : read_enable[0];
  assign sram_read_address = phase_q ? {1'b1, read_address[11:6]} : {1'b0, read_address[5:0]};

  // Clock the macro only in a slot with work
  ecm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sram_write_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ecm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_read_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ecm_matcher_sram u_sram (
    .write_clk     (write_clk),
    .read_clk      (read_clk),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (read_data)
  );

endmodule
