// Rank comparator

module ecm_alloc_rank_compare
  import ecm_pkg::*;
(
  input  logic [KEY_W-1:0] first_key,
  input  logic [SAS_W-1:0] first_sas,
  input  logic [PHY_W-1:0] first_src,
  input  logic [KEY_W-1:0] second_key,
  input  logic [SAS_W-1:0] second_sas,
  input  logic [PHY_W-1:0] second_src,
  output logic             first_wins
);

  logic key_borrow;
  logic key_earlier;
  logic key_equal;
  logic sas_larger;
  logic sas_equal;
  logic src_lower;

  // Reduce (decided, equal) pairs over a tree, so that a compare takes log2 of its width in gates
  // rather than a ripple through every bit
  always_comb begin
    logic [SAS_W-1:0] larger;
    logic [SAS_W-1:0] equal;
    larger = first_sas & ~second_sas;
    equal = ~(first_sas ^ second_sas);
    for (int span = SAS_W; span > 1; span = span / 2) begin
      for (int pair = 0; pair < span / 2; pair++) begin
        larger[pair] = larger[2*pair+1] | (equal[2*pair+1] & larger[2*pair]);
        equal[pair] = equal[2*pair+1] & equal[2*pair];
      end
    end
    sas_larger = larger[0];
    sas_equal = equal[0];
  end

  // Compare the keys modulo 2^27. The first is earlier when the difference
  // reaches 2^26: its top bit is the top bits' difference and the borrow
  // from the bits below.
  always_comb begin
    logic [31:0] lower;
    logic [31:0] equal;
    lower = '0;
    equal = '1;
    lower[KEY_W-2:0] = ~first_key[KEY_W-2:0] & second_key[KEY_W-2:0];
    equal[KEY_W-2:0] = ~(first_key[KEY_W-2:0] ^ second_key[KEY_W-2:0]);
    for (int span = 32; span > 1; span = span / 2) begin
      for (int pair = 0; pair < span / 2; pair++) begin
        lower[pair] = lower[2*pair+1] | (equal[2*pair+1] & lower[2*pair]);
        equal[pair] = equal[2*pair+1] & equal[2*pair];
      end
    end
    key_borrow = lower[0];
  end

  assign key_earlier = first_key[KEY_W-1] ^ second_key[KEY_W-1] ^ key_borrow;
  assign key_equal = (first_key == second_key);
  assign src_lower = (first_src < second_src);

  assign first_wins = key_earlier | (key_equal & (sas_larger | (sas_equal & src_lower)));

endmodule
