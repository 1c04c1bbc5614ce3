// Connection crossbar

module ecm_crossbar
  import ecm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [NUM_PHYS-1:0]           rx_valid,
  input  logic [NUM_PHYS*DWORD_W-1:0]   rx_data,
  input  logic [NUM_PHYS*TAG_W-1:0]     rx_tag,
  output logic [NUM_PHYS-1:0]           rx_ready,
  input  logic [NUM_PHYS-1:0]           connect_mask,
  input  logic [NUM_PHYS*PHY_W-1:0]     connect_partner,
  input  logic [NUM_PHYS-1:0]           rx_open,
  input  logic [NUM_PHYS-1:0]           rx_drop,
  input  logic [NUM_PHYS-1:0]           break_mask,
  input  logic                          fwd_valid,
  input  logic [PHY_W-1:0]              fwd_phy,
  input  logic [DWORD_W-1:0]            fwd_dword,
  input  logic [NUM_PHYS-1:0]           credit,
  output logic [NUM_PHYS-1:0]           wr_valid,
  output logic [NUM_PHYS*FLIT_W-1:0]    wr_flit,
  output logic [NUM_PHYS-1:0]           rx_close
);

  logic [PHY_W-1:0]    partner_q  [NUM_PHYS];
  logic                moved_q    [NUM_PHYS];
  logic [NUM_PHYS-1:0] close_q;
  logic                in_valid_q [NUM_PHYS];
  logic [FLIT_W-1:0]   in_flit_q  [NUM_PHYS];
  logic [NUM_PHYS-1:0] rx_ready_q;
  logic [NUM_PHYS-1:0] out_valid_q;
  logic [FLIT_W-1:0]   out_flit_q [NUM_PHYS];

  // Route each input to its partner's output. The route is decoded from the
  // input's own partner, so that a phy whose connection has ended never picks
  // up its old partner's next connection.
  logic [NUM_PHYS-1:0] route [NUM_PHYS];

  for (genvar source = 0; source < NUM_PHYS; source++) begin : g_input
    logic             moved;
    logic [TAG_W-1:0] tag;

    assign tag = rx_tag[TAG_W*source +: TAG_W];
    assign moved = rx_valid[source] & rx_ready_q[source];

    // Load the partner at a grant
    always_ff @(posedge clk)
      if (connect_mask[source])
        partner_q[source] <= connect_partner[PHY_W*source +: PHY_W];

    // Take every dword but deletable idles, and none of a draining phy
    always_ff @(posedge clk)
      if (rst || break_mask[source])
        in_valid_q[source] <= 1'b0;
      else
        in_valid_q[source] <= moved & (tag != TAG_IDLE) & ~rx_drop[source];

    // Report every close taken, also one that a break or a drain discards
    always_ff @(posedge clk)
      if (rst)
        close_q[source] <= 1'b0;
      else
        close_q[source] <= moved & (tag == TAG_CLOSE);

    always_ff @(posedge clk) begin
      in_flit_q[source] <= {tag, rx_data[DWORD_W*source +: DWORD_W]};
      moved_q[source] <= moved;
    end

    // Pace to two transfers in three cycles and stop after a close. A
    // draining phy needs no credit, because its dwords go nowhere.
    always_ff @(posedge clk)
      if (rst)
        rx_ready_q[source] <= 1'b0;
      else
        rx_ready_q[source] <= ((rx_open[source] & credit[partner_q[source]]) | rx_drop[source]) &
                              ~break_mask[source] & ~(moved & moved_q[source]) &
                              ~(moved & (tag == TAG_CLOSE)) & ~rx_close[source];

    assign rx_close[source] = close_q[source];

    for (genvar target = 0; target < NUM_PHYS; target++) begin : g_route
      assign route[target][source] = in_valid_q[source] & (partner_q[source] == PHY_W'(target));
    end

    pacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      moved && moved_q[source] |=> !rx_ready_q[source]);
  end

  // Select the output dwords
  for (genvar target = 0; target < NUM_PHYS; target++) begin : g_output
    logic              forward;
    logic [FLIT_W-1:0] selected;

    assign forward = fwd_valid & (fwd_phy == PHY_W'(target));

    always_comb begin
      selected = '0;
      for (int source = 0; source < NUM_PHYS; source++)
        selected = selected | ({FLIT_W{route[target][source]}} & in_flit_q[source]);
    end

    always_ff @(posedge clk)
      if (rst || break_mask[target])
        out_valid_q[target] <= 1'b0;
      else
        out_valid_q[target] <= forward | (route[target] != '0);

    always_ff @(posedge clk)
      out_flit_q[target] <= forward ? {TAG_DATA, fwd_dword} : selected;

    assign wr_valid[target] = out_valid_q[target];
    assign wr_flit[FLIT_W*target +: FLIT_W] = out_flit_q[target];

    one_partner: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0(route[target]));
    forward_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      forward |-> route[target] == '0);
  end

  assign rx_ready = rx_ready_q;

endmodule
