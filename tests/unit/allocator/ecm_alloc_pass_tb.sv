// Allocation pass test against the reference model's cases

`timescale 1ns / 1ps

module ecm_alloc_pass_tb;

  import ecm_pkg::*;

  // Cases hold 16 rows, as the allocator's pass does. A smaller pass runs the
  // cases whose OPENs fit in it.
  parameter int ROWS = 16;

  logic clk = 1'b0;

  // case contents
  int case_index;
  logic [3:0] diagonal;
  logic [15:0] link_up;
  logic [15:0][3:0] phy_rate;
  logic [15:0][3:0] phy_port;
  logic [15:0] phy_idle;
  logic [15:0] pending;
  int pending_row [16];
  int reserved_row [16];
  logic [ROWS-1:0] row_valid;
  logic [ROWS-1:0] row_ranked;
  logic [ROWS-1:0][3:0] row_source;
  logic [ROWS-1:0][3:0] row_port;
  logic [ROWS-1:0][3:0] row_rate;
  logic [ROWS-1:0][KEY_W-1:0] row_key;
  logic [ROWS-1:0][SAS_W-1:0] row_sas;
  int expected_phy [ROWS];
  logic [15:0] expected_allowed [ROWS];
  int claim_count;
  int claim_first_row;
  int claim_first_victim;
  logic [15:0] claim_first_allowed;

  // pass inputs
  logic [ROWS-1:0][15:0] row_src;
  logic [ROWS-1:0][15:0] port_mask;
  logic [ROWS-1:0][15:0] serve_mask;
  logic [ROWS-1:0] row_reserved;
  logic [ROWS-1:0][3:0] row_reserve_phy;
  logic [ROWS-1:0][ROWS-1:0] precedence;
  logic [ROWS-1:0][ROWS-1:0] same_port;
  logic [ROWS-1:0][15:0] phy_precedence;
  logic [15:0] phy_reserved;

  // pass outputs
  logic [ROWS-1:0] row_grant;
  logic [ROWS-1:0][3:0] row_phy;
  logic [15:0] column_grant;
  logic claim_valid;
  logic [ROWS-1:0] claim_row;
  logic [15:0] victim_phy;
  logic [ROWS-1:0] victim_row;

  ecm_alloc_pass #(
    .ROWS(ROWS)
  ) u_dut (
    .clk            (clk),
    .diagonal       (diagonal),
    .row_ranked     (row_valid & row_ranked),
    .row_present    (row_valid),
    .row_src        (row_src),
    .port_mask      (port_mask),
    .serve_mask     (serve_mask),
    .row_reserved   (row_reserved),
    .row_reserve_phy(row_reserve_phy),
    .precedence     (precedence),
    .same_port      (same_port),
    .phy_precedence (phy_precedence),
    .phy_idle       (phy_idle),
    .phy_reserved   (phy_reserved),
    .link_up        (link_up),
    .pending        (pending),
    .answering      (16'd0),
    .row_grant      (row_grant),
    .row_phy        (row_phy),
    .column_grant   (column_grant),
    .claim_valid    (claim_valid),
    .claim_row      (claim_row),
    .victim_phy     (victim_phy),
    .victim_row     (victim_row)
  );

  // Rank every pair of rows with the comparator of the design
  for (genvar first = 0; first < ROWS; first++) begin : g_first
    for (genvar second = 0; second < ROWS; second++) begin : g_second
      if (first != second) begin : g_pair
        ecm_alloc_rank_compare u_compare (
          .first_key  (row_key[first]),
          .first_sas  (row_sas[first]),
          .first_src  (row_source[first]),
          .second_key (row_key[second]),
          .second_sas (row_sas[second]),
          .second_src (row_source[second]),
          .first_wins (precedence[first][second])
        );
      end else begin : g_self
        assign precedence[first][second] = 1'b0;
      end
    end
  end

  // Derive the slot masks and matrices that the allocator keeps
  always_comb begin
    phy_reserved = '0;
    row_reserved = '0;
    row_reserve_phy = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_src[row] = row_valid[row] ? (16'(1) << row_source[row]) : '0;
      for (int phy = 0; phy < 16; phy++) begin
        port_mask[row][phy] = (phy_port[phy] == row_port[row]);
        serve_mask[row][phy] = port_mask[row][phy] & (phy_rate[phy] >= row_rate[row]);
        phy_precedence[row][phy] = (pending_row[phy] >= 0) ? precedence[row][pending_row[phy]] : 1'b0;
      end
      for (int other = 0; other < ROWS; other++) begin
        same_port[row][other] = (row_port[row] == row_port[other]);
      end
    end
    for (int phy = 0; phy < 16; phy++) begin
      if (reserved_row[phy] >= 0) begin
        phy_reserved[phy] = 1'b1;
        row_reserved[reserved_row[phy]] = 1'b1;
        row_reserve_phy[reserved_row[phy]] = 4'(phy);
      end
    end
  end

  int passed = 0;
  int failed = 0;
  int case_count = 0;
  int failed_cases = 0;
  int skipped_cases = 0;
  bit case_fits;
  int rank_checks = 0;
  int tie_checks = 0;
  int unranked_cases = 0;
  int unranked_claim_cases = 0;
  int on_way_cases = 0;
  int checked_claims = 0;
  bit diagonals [16];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL case %0d: %s", case_index, what);
    end
  endtask

  // Run the two cycles of one pass and compare with the model
  task automatic run_case();
    int failed_before;
    int claimant;
    int victim;
    bit has_unranked;
    bit has_on_way;
    failed_before = failed;
    diagonals[diagonal] = 1'b1;
    #1;

    // count the cases with OPENs that must not be claimed
    has_unranked = (row_valid & ~row_ranked) != '0;
    has_on_way = 1'b0;
    for (int phy = 0; phy < 16; phy++) begin
      has_on_way = has_on_way | (pending[phy] && pending_row[phy] < 0);
    end
    unranked_cases += int'(has_unranked);
    unranked_claim_cases += int'(has_unranked && claim_count != 0);
    on_way_cases += int'(has_on_way);

    // the comparator must agree with the model's rank order
    for (int first = 0; first < ROWS; first++) begin
      for (int second = first + 1; second < ROWS; second++) begin
        if (row_valid[first] && row_valid[second]) begin
          check(precedence[first][second] && !precedence[second][first],
                $sformatf("row %0d ranks above row %0d", first, second));
          rank_checks++;
          if (row_key[first] == row_key[second] && row_sas[first] == row_sas[second]) begin
            tie_checks++;
          end
        end
      end
    end

    clk = 1'b1;
    #1 clk = 1'b0;
    #1;

    for (int row = 0; row < ROWS; row++) begin
      if (expected_phy[row] >= 0) begin
        check(row_grant[row], $sformatf("row %0d granted", row));
        check(row_phy[row] == 4'(expected_phy[row]),
              $sformatf("row %0d gets phy %0d, model %0d", row, row_phy[row], expected_phy[row]));
        check(expected_allowed[row][row_phy[row]], $sformatf("row %0d phy allowed", row));
      end else begin
        check(!row_grant[row], $sformatf("row %0d waits", row));
      end
    end
    for (int phy = 0; phy < 16; phy++) begin
      int holders;
      holders = 0;
      for (int row = 0; row < ROWS; row++) begin
        holders += int'(row_grant[row] && row_phy[row] == 4'(phy));
      end
      check(column_grant[phy] == (holders == 1) && holders <= 1, $sformatf("phy %0d granted once", phy));
    end

    // The design makes one claim a pass, that of the highest-ranked claimant
    check(claim_count <= 1, $sformatf("%0d claim lines, at most one expected", claim_count));
    if (claim_count == 0) begin
      check(!claim_valid, "no claim");
    end else begin
      claimant = -1;
      for (int row = 0; row < ROWS; row++) begin
        if (claim_row[row]) begin
          claimant = row;
        end
      end
      check(claim_valid && claimant == claim_first_row,
            $sformatf("claim by row %0d, model row %0d", claimant, claim_first_row));
      check(victim_phy == (16'(1) << claim_first_victim),
            $sformatf("victim %h, model phy %0d", victim_phy, claim_first_victim));
      check((victim_phy & ~claim_first_allowed) == '0, "victim allowed");
      check(pending_row[claim_first_victim] >= 0, "model victim in the window");
      check(victim_row == (ROWS'(1) << pending_row[claim_first_victim]), "victim row");
    end

    // Whatever the model says, a claim takes only a ranked OPEN that ranks below the claimant
    if (claim_valid) begin
      claimant = -1;
      victim = -1;
      for (int row = 0; row < ROWS; row++) begin
        if (claim_row[row]) begin
          claimant = row;
        end
        if (victim_row[row]) begin
          victim = row;
        end
      end
      check(victim >= 0 && $onehot(victim_row), $sformatf("victim %h holds one window row", victim_phy));
      if (claimant >= 0 && victim >= 0) begin
        check(row_valid[victim] && row_ranked[victim] && (victim_phy == (16'(1) << row_source[victim])),
              $sformatf("victim row %0d is ranked", victim));
        check(precedence[claimant][victim] && !precedence[victim][claimant],
              $sformatf("victim row %0d ranks below claimant row %0d", victim, claimant));
        check(row_ranked[claimant], $sformatf("claimant row %0d is ranked", claimant));
      end
      checked_claims++;
    end
    if (failed != failed_before) begin
      failed_cases++;
    end
  endtask

  initial begin
    string path;
    string line;
    string word;
    int file;
    int fields;
    int index;
    int values [8];
    logic [KEY_W-1:0] key;
    logic [SAS_W-1:0] sas;
    logic [15:0] allowed;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/allocator_cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1, "no cases");
    end
    $display("allocation pass test, %0d rows, cases from %s", ROWS, path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%s", word);
      if (word == "case") begin
        fields = $sscanf(line, "case %d %d", case_index, values[0]);
        check(fields == 2, "case line");
        diagonal = 4'(values[0]);
        case_fits = 1'b1;
        claim_count = 0;
        for (int row = 0; row < ROWS; row++) begin
          expected_phy[row] = -1;
          expected_allowed[row] = '0;
        end
      end else if (word == "phy") begin
        fields = $sscanf(line, "phy %d %d %d %d %d %d %d %d", index, values[0], values[1], values[2],
                         values[3], values[4], values[5], values[6]);
        check(fields == 8 && index >= 0 && index < 16, "phy line");
        link_up[index] = values[0][0];
        phy_rate[index] = 4'(values[1]);
        phy_port[index] = 4'(values[2]);
        phy_idle[index] = values[3][0];
        pending[index] = values[4][0];
        pending_row[index] = values[5];
        reserved_row[index] = values[6];
      end else if (word == "row") begin
        fields = $sscanf(line, "row %d %d %d %d %d %d %h %h", index, values[0], values[1], values[2],
                         values[3], values[4], key, sas);
        check(fields == 8 && index >= 0 && index < 16, "row line");
        if (index >= ROWS) begin
          case_fits = case_fits & ~values[0][0];
        end else begin
          row_valid[index] = values[0][0];
          row_ranked[index] = values[1][0];
          row_source[index] = 4'(values[2]);
          row_port[index] = 4'(values[3]);
          row_rate[index] = 4'(values[4]);
          row_key[index] = key;
          row_sas[index] = sas;
        end
      end else if (word == "grant") begin
        fields = $sscanf(line, "grant %d %d %h", index, values[0], allowed);
        check(fields == 3 && index >= 0 && index < 16, "grant line");
        if (index < ROWS) begin
          expected_phy[index] = values[0];
          expected_allowed[index] = allowed;
        end
      end else if (word == "claim") begin
        fields = $sscanf(line, "claim %d %d %h", index, values[0], allowed);
        check(fields == 3 && index >= 0 && index < 16, "claim line");
        if (claim_count == 0) begin
          claim_first_row = index;
          claim_first_victim = values[0];
          claim_first_allowed = allowed;
        end
        claim_count++;
      end else if (word == "end") begin
        fields = $sscanf(line, "end %d", index);
        check(fields == 1 && index == case_index, "end line");
        if (case_fits) begin
          run_case();
          case_count++;
        end else begin
          skipped_cases++;
        end
        if (case_count % 50 == 0) begin
          $display("  %0d cases run, %0d failed", case_count, failed_cases);
        end
      end else begin
        check(1'b0, $sformatf("unparsed line: %s", line));
      end
    end
    $fclose(file);
    check(case_count >= 100, $sformatf("%0d cases read", case_count));
    for (int value = 0; value < 16; value++) begin
      check(diagonals[value], $sformatf("a case with diagonal %0d", value));
    end
    check(tie_checks > 0, "cases with equal keys and addresses");
    check(unranked_cases >= 10 && unranked_claim_cases > 0, "cases with OPENs not yet ranked");
    check(on_way_cases >= 10, "cases with OPENs on their way to the window");
    check(checked_claims >= 20, "claims checked");
    $display("%0d cases, %0d failed, %0d with more OPENs than %0d rows; %0d rank pairs, %0d with equal keys and addresses",
             case_count, failed_cases, skipped_cases, ROWS, rank_checks, tie_checks);
    $display("%0d cases with OPENs not yet ranked (%0d of them with a claim), %0d with OPENs on their way, %0d claims",
             unranked_cases, unranked_claim_cases, on_way_cases, checked_claims);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "allocation pass test failed");
    end
    $finish;
  end

endmodule
