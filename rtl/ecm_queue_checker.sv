// Arrival checks

module ecm_queue_checker
  import ecm_pkg::*;
(
  input  logic [PHY_W-1:0]          src,
  input  logic [PORT_W-1:0]         port,
  input  logic [RATE_W-1:0]         rate,
  input  logic [NUM_PHYS-1:0]       link_up,
  input  logic [NUM_PHYS*4-1:0]     link_rate,
  input  logic [NUM_PHYS*4-1:0]     port_map,
  output logic [3:0]                result,
  output logic                      loopback
);

  logic [NUM_PHYS-1:0] in_port;
  logic [NUM_PHYS-1:0] member;
  logic [NUM_PHYS-1:0] fast_enough;

  // Find the phys of the port that could serve, leaving out the source
  always_comb begin
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      in_port[phy] = (port_map[4*phy +: 4] == port);
      member[phy] = link_up[phy] & in_port[phy] & (PHY_W'(phy) != src);
      fast_enough[phy] = link_rate[4*phy +: 4] >= rate;
    end
  end

  // Reject an OPEN that would leave through the port that received it
  assign loopback = in_port[src];

  // Check the members; the OPEN queue puts a bad destination ahead of them
  assign result = (member == '0) ? RESULT_NO_DESTINATION
                : ((member & fast_enough) == '0) ? RESULT_BAD_RATE
                : RESULT_ACCEPT;

endmodule
