// Allocation pass

module ecm_alloc_pass #(
  parameter int ROWS = 16
) (
  input  logic                      clk,
  input  logic [3:0]                diagonal,

  input  logic [ROWS-1:0]           row_ranked,
  input  logic [ROWS-1:0]           row_present,
  input  logic [ROWS-1:0][15:0]     row_src,
  input  logic [ROWS-1:0][15:0]     port_mask,
  input  logic [ROWS-1:0][15:0]     serve_mask,
  input  logic [ROWS-1:0]           row_reserved,
  input  logic [ROWS-1:0][3:0]      row_reserve_phy,
  input  logic [ROWS-1:0][ROWS-1:0] precedence,
  input  logic [ROWS-1:0][ROWS-1:0] same_port,
  input  logic [ROWS-1:0][15:0]     phy_precedence,

  input  logic [15:0]               phy_idle,
  input  logic [15:0]               phy_reserved,
  input  logic [15:0]               link_up,
  input  logic [15:0]               pending,
  input  logic [15:0]               answering,

  output logic [ROWS-1:0]           row_grant,
  output logic [ROWS-1:0][3:0]      row_phy,
  output logic [15:0]               column_grant,
  output logic                      claim_valid,
  output logic [ROWS-1:0]           claim_row,
  output logic [15:0]               victim_phy,
  output logic [ROWS-1:0]           victim_row
);

  localparam int COUNT_W = 5;

  logic [ROWS-1:0][15:0] reserve_mask;
  logic [15:0] source_free;
  logic [15:0] available;
  logic [15:0] ranked_in_window;
  logic [15:0] served;
  logic [ROWS-1:0] takes_part;
  logic [ROWS-1:0][15:0] usable;
  logic [ROWS-1:0][15:0] claimable;
  logic [ROWS-1:0] has_usable;
  logic [ROWS-1:0] has_unusable;
  logic [ROWS-1:0] row_request;
  logic [ROWS-1:0] claim_candidate;
  logic [ROWS-1:0] claimant;
  logic [15:0] claim_victims;

  // first cycle results
  logic [ROWS-1:0] row_request_q;
  logic [ROWS-1:0][15:0] serve_rotated_q;
  logic [15:0] free_rotated_q;
  logic [15:0] reserved_rotated_q;
  logic [ROWS-1:0] row_reserved_q;
  logic [ROWS-1:0][3:0] reserve_rotated_q;
  logic [ROWS-1:0] claimant_q;
  logic [15:0] claim_victims_q;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      reserve_mask[row] = row_reserved[row] ? (16'(1) << row_reserve_phy[row]) : '0;
    end
  end

  // Find the rows that take part and the phys each row can use
  assign source_free = phy_idle & ~phy_reserved;
  assign available = phy_idle & link_up & ~pending;

  always_comb begin
    ranked_in_window = '0;
    served = '0;
    for (int row = 0; row < ROWS; row++) begin
      takes_part[row] = row_ranked[row] & |(row_src[row] & source_free);
      usable[row] = available & serve_mask[row] & (~phy_reserved | reserve_mask[row]);
      has_usable[row] = |usable[row];
      ranked_in_window = ranked_in_window | (row_ranked[row] ? row_src[row] : '0);
      served = served | (takes_part[row] ? usable[row] : '0);
    end
  end

  // A port is mixed when one of its rows cannot use a phy that another of its rows can
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      has_unusable[row] = |(port_mask[row] & served & ~usable[row]);
    end
  end

  // Mask each port to its k highest-ranked rows, or to its top row when it is mixed
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [COUNT_W-1:0] higher_count;
      logic [COUNT_W-1:0] usable_count;
      logic mixed;
      logic higher_usable;
      higher_count = '0;
      usable_count = '0;
      mixed = has_unusable[row];
      higher_usable = 1'b0;
      for (int other = 0; other < ROWS; other++) begin
        if (other != row) begin
          if (takes_part[other] & same_port[row][other] & precedence[other][row]) begin
            higher_count = higher_count + 1'b1;
          end
          mixed = mixed | (takes_part[other] & same_port[row][other] & has_unusable[other]);
          higher_usable = higher_usable
                        | (takes_part[other] & same_port[row][other] & precedence[other][row]
                           & has_usable[other]);
        end
      end
      for (int phy = 0; phy < 16; phy++) begin
        if (usable[row][phy]) begin
          usable_count = usable_count + 1'b1;
        end
      end
      row_request[row] = takes_part[row]
                       & (mixed ? (has_usable[row] & ~higher_usable) : (higher_count < usable_count));
    end
  end

  // Pick one claimant for the whole pass. It is the highest-ranked row that has no
  // usable phy but can claim a pending source whose OPEN is ranked and ranks lower. An
  // OPEN on its way to the window is not yet ranked, so its source waits for that.
  always_comb begin
    claim_victims = '0;
    for (int row = 0; row < ROWS; row++) begin
      claimable[row] = phy_idle & link_up & pending & ~answering & serve_mask[row]
                     & (~phy_reserved | reserve_mask[row]) & ~row_src[row]
                     & ranked_in_window & phy_precedence[row];
      claim_candidate[row] = takes_part[row] & ~has_usable[row] & |claimable[row];
    end
    for (int row = 0; row < ROWS; row++) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < ROWS; other++) begin
        if (other != row) begin
          beaten = beaten | (claim_candidate[other] & precedence[other][row]);
        end
      end
      claimant[row] = claim_candidate[row] & ~beaten;
      claim_victims = claim_victims | (claimant[row] ? claimable[row] : '0);
    end
  end

  // Hold the first cycle's results. The phy vectors and masks are stored rotated by
  // the diagonal, so that the second cycle holds little more than the array.
  always_ff @(posedge clk) begin
    row_request_q <= row_request;
    free_rotated_q <= 16'({available & ~phy_reserved, available & ~phy_reserved} >> diagonal);
    reserved_rotated_q <= 16'({available & phy_reserved, available & phy_reserved} >> diagonal);
    for (int row = 0; row < ROWS; row++) begin
      serve_rotated_q[row] <= 16'({serve_mask[row], serve_mask[row]} >> diagonal);
      reserve_rotated_q[row] <= row_reserve_phy[row] - diagonal;
    end
    row_reserved_q <= row_reserved;
    claimant_q <= claimant;
    claim_victims_q <= claim_victims;
  end

  // Grant in the second cycle
  logic [ROWS-1:0][15:0] rotated_request;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [15:0] reserve_rotated;
      reserve_rotated = row_reserved_q[row] ? (16'(1) << reserve_rotated_q[row]) : '0;
      rotated_request[row] = row_request_q[row]
                           ? (serve_rotated_q[row] & (free_rotated_q | (reserved_rotated_q & reserve_rotated)))
                           : '0;
    end
  end

  ecm_alloc_array #(
    .ROWS(ROWS)
  ) u_array (
    .diagonal       (diagonal),
    .rotated_request(rotated_request),
    .row_grant      (row_grant),
    .row_phy        (row_phy),
    .column_grant   (column_grant)
  );

  // Choose the victim, skipping sources granted now
  always_comb begin
    logic [15:0] requesting;
    logic [15:0] victims;
    requesting = '0;
    for (int row = 0; row < ROWS; row++) begin
      requesting = requesting | (row_request_q[row] ? row_src[row] : '0);
    end
    victims = claim_victims_q & ~requesting;
    victim_phy = victims & (~victims + 16'd1);
    claim_valid = |victims;
    claim_row = claim_valid ? claimant_q : '0;
    for (int row = 0; row < ROWS; row++) begin
      victim_row[row] = row_present[row] & |(row_src[row] & victim_phy);
    end
  end

endmodule
