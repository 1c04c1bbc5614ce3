// APB registers and configuration crossing

module ecm_apb
  import ecm_pkg::*;
(
  // APB side
  input  logic                        pclk,
  input  logic                        prst,
  input  logic [11:0]                 apb_paddr,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // Core side
  input  logic                        clk,
  input  logic                        rst,
  output logic                        cfg_valid,
  output logic [NUM_PHYS-1:0]         cfg_link_up,
  output logic [NUM_PHYS*RATE_W-1:0]  cfg_link_rate,
  output logic [NUM_PHYS*PORT_W-1:0]  cfg_port,
  output logic [15:0]                 cfg_prescale,
  input  logic                        cfg_applied,
  input  logic [NUM_PHYS-1:0]         status_connected,
  input  logic [NUM_PHYS*PHY_W-1:0]   status_partner,
  input  logic [NUM_PHYS-1:0]         status_pending,
  input  logic [15:0]                 status_framing_errors
);

  localparam logic [15:0] PRESCALE_RESET = 16'd900;
  localparam int STATUS_W = 2 * NUM_PHYS + NUM_PHYS * PHY_W + 16;

  // Address decode
  logic [5:0] page;
  logic [3:0] index;
  logic       config_hit;
  logic       prescale_hit;
  logic       busy_hit;
  logic       phy_status_hit;
  logic       framing_hit;
  logic       writable;
  logic       readable;
  logic       write;

  assign page = apb_paddr[11:6];
  assign index = apb_paddr[5:2];
  assign config_hit = page == 6'h00;
  assign prescale_hit = page == 6'h01 && index == 4'h0;
  assign busy_hit = page == 6'h01 && index == 4'h1;
  assign phy_status_hit = page == 6'h02;
  assign framing_hit = page == 6'h03 && index == 4'h0;
  assign writable = config_hit | prescale_hit;
  assign readable = writable | busy_hit | phy_status_hit | framing_hit;
  assign write = apb_psel & apb_penable & apb_pwrite;

  // Configuration registers
  logic [NUM_PHYS-1:0] link_up_q;
  logic [RATE_W-1:0]   link_rate_q [NUM_PHYS];
  logic [PORT_W-1:0]   port_q [NUM_PHYS];
  logic [15:0]         prescale_q;
  logic                config_write;

  assign config_write = write & writable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      link_up_q <= '0;
      prescale_q <= PRESCALE_RESET;
      for (int phy = 0; phy < NUM_PHYS; phy++) begin
        link_rate_q[phy] <= '0;
        port_q[phy] <= PORT_W'(phy);
      end
    end else if (write) begin
      if (config_hit) begin
        link_up_q[index] <= apb_pwdata[0];
        link_rate_q[index] <= apb_pwdata[7:4];
        port_q[index] <= apb_pwdata[11:8];
      end
      if (prescale_hit)
        prescale_q <= apb_pwdata[15:0];
    end
  end

  // Links written down since the last bank. The next bank carries them down
  // even when a later write has brought them up again, so that core breaks
  // their connections and answers their pending OPENs.
  logic [NUM_PHYS-1:0] link_dropped_q;
  logic [NUM_PHYS-1:0] link_down_write;

  always_comb begin
    link_down_write = '0;
    link_down_write[index] = write & config_hit & ~apb_pwdata[0];
  end

  // Configuration handshake, APB side
  logic config_request;
  logic config_acknowledge;
  logic config_acknowledge_apb;
  logic config_outstanding;
  logic config_stale;
  logic config_start;
  logic core_unconfigured;
  logic core_unconfigured_apb;

  // Leave this synchronizer out of the APB reset. After an APB reset it must
  // still show a core update that is under way, so that the bank is not
  // reloaded while the core reads it.
  ecm_sync u_config_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (config_acknowledge),
    .q   (config_acknowledge_apb)
  );

  ecm_sync u_core_unconfigured_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_unconfigured),
    .q   (core_unconfigured_apb)
  );

  assign config_outstanding = config_request ^ config_acknowledge_apb;
  assign config_start = config_stale & ~config_outstanding;

  // Keep the bank stale while the core waits for it after its own reset.
  // The acknowledge and the wait flag cross separately, so one resend can
  // follow the update that served the core. A repeated bank is harmless.
  always_ff @(posedge pclk) begin
    if (prst) begin
      config_request <= 1'b0;
      config_stale <= 1'b1;
      link_dropped_q <= '0;
    end else begin
      config_request <= config_request ^ config_start;
      config_stale <= config_write | core_unconfigured_apb | (config_stale & ~config_start)
                    | (config_start & |(link_dropped_q & link_up_q));
      link_dropped_q <= (config_start ? '0 : link_dropped_q) | link_down_write;
    end
  end

  // Load the bank when an update starts and hold it until the core answers.
  // Never load it during the APB reset, because the reset can revert a
  // request that the core is still serving.
  always_ff @(posedge pclk) begin
    if (config_start && !prst) begin
      cfg_link_up <= link_up_q & ~link_dropped_q;
      cfg_prescale <= prescale_q;
      for (int phy = 0; phy < NUM_PHYS; phy++) begin
        cfg_link_rate[RATE_W*phy +: RATE_W] <= link_rate_q[phy];
        cfg_port[PORT_W*phy +: PORT_W] <= port_q[phy];
      end
    end
  end

  // Configuration handshake, core side
  logic config_request_core;

  // Leave this synchronizer out of the core reset, because the acknowledge
  // follows it through the reset.
  ecm_sync u_config_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_request),
    .q   (config_request_core)
  );

  assign cfg_valid = config_request_core ^ config_acknowledge;

  // Acknowledge every request that arrives during the core reset without
  // applying it. A reset to a fixed level would turn a request that apb
  // already counts as served into a new one while apb reloads the bank.
  // core_unconfigured has apb send the bank again once the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_acknowledge <= config_request_core;
      core_unconfigured <= 1'b1;
    end else if (cfg_applied) begin
      config_acknowledge <= config_request_core;
      core_unconfigured <= 1'b0;
    end
  end

  // Status snapshot, core side
  logic                status_toggle;
  logic                status_acknowledge;
  logic                status_acknowledge_core;
  logic [STATUS_W-1:0] status_hold;

  // Leave the core half of the handshake out of the core reset. A core reset
  // alone must neither move the toggle nor load the hold while apb may be
  // copying it. The snapshots taken during the reset carry the reset state.
  ecm_sync u_status_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_acknowledge),
    .q   (status_acknowledge_core)
  );

  // Toggle to the inverse of the acknowledge, which flips the toggle exactly
  // when apb has acknowledged it and needs no reset. The APB reset clears
  // the acknowledge and so starts the handshake.
  always_ff @(posedge clk) begin
    status_toggle <= ~status_acknowledge_core;
  end

  always_ff @(posedge clk) begin
    if (status_toggle == status_acknowledge_core)
      status_hold <= {status_framing_errors, status_pending, status_partner, status_connected};
  end

  // Status snapshot, APB side
  logic                      status_toggle_apb;
  logic                      status_take;
  logic                      status_seen;
  logic [NUM_PHYS-1:0]       connected_q;
  logic [NUM_PHYS*PHY_W-1:0] partner_q;
  logic [NUM_PHYS-1:0]       pending_q;
  logic [15:0]               framing_errors_q;

  ecm_sync u_status_toggle_sync (
    .clk (pclk),
    .rst (prst),
    .d   (status_toggle),
    .q   (status_toggle_apb)
  );

  assign status_take = status_toggle_apb ^ status_acknowledge;

  // Acknowledge the first toggle after the APB reset without copying it.
  // Its snapshot may predate the reset, or was never loaded at power-on.
  always_ff @(posedge pclk) begin
    if (prst) begin
      status_acknowledge <= 1'b0;
      status_seen <= 1'b0;
      connected_q <= '0;
      partner_q <= '0;
      pending_q <= '0;
      framing_errors_q <= '0;
    end else if (status_take) begin
      status_acknowledge <= status_toggle_apb;
      status_seen <= 1'b1;
      if (status_seen)
        {framing_errors_q, pending_q, partner_q, connected_q} <= status_hold;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (config_hit)
      read_data = {20'b0, port_q[index], link_rate_q[index], 3'b0, link_up_q[index]};
    else if (prescale_hit)
      read_data = {16'b0, prescale_q};
    else if (busy_hit)
      read_data = {31'b0, config_stale | config_outstanding};
    else if (phy_status_hit)
      read_data = {23'b0, pending_q[index], partner_q[PHY_W*index +: PHY_W], 3'b0, connected_q[index]};
    else if (framing_hit)
      read_data = {16'b0, framing_errors_q};
  end

  // Hold the bus quiet during the APB reset
  assign apb_pready = ~prst;
  assign apb_prdata = prst ? 32'b0 : read_data;
  assign apb_pslverr = apb_pwrite ? ~writable : ~readable;

  // Core invariants. The reset is unknown for the first edges of a
  // four-state simulation, so only a known low reset enables the check.
  a_applied_only_when_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0) cfg_applied |-> cfg_valid);

  // Snapshot invariant. apb may copy the hold while its acknowledge differs
  // from the toggle or from its synchronized copy of the toggle, so the hold
  // must not change then. The APB reset stops the copy and so disables the check.
  a_hold_stable_while_copied : assert property (@(posedge clk) disable iff (prst !== 1'b0)
    status_hold !== $past(status_hold) |-> $past(status_acknowledge == status_toggle && status_acknowledge == status_toggle_apb));

endmodule
