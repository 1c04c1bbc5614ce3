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

  logic [KEY_W-1:0] key_difference;
  logic key_earlier;
  logic key_equal;
  logic sas_larger;
  logic sas_equal;
  logic src_lower;

  // Compare the keys modulo 2^27. The first is earlier when the difference reaches 2^26.
  assign key_difference = first_key - second_key;
  assign key_earlier = key_difference[KEY_W-1];
  assign key_equal = (first_key == second_key);

  assign sas_larger = (first_sas > second_sas);
  assign sas_equal = (first_sas == second_sas);
  assign src_lower = (first_src < second_src);

  assign first_wins = key_earlier | (key_equal & (sas_larger | (sas_equal & src_lower)));

endmodule
