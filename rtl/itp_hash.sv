module itp_hash
  import itp_pkg::*;
(
  input  logic [45:0] word,
  input  logic [6:0]  index_fold,
  input  logic [12:0] tag_fold,
  output logic [6:0]  index,
  output logic [12:0] tag
);

  assign index = fold7(word) ^ index_fold;
  assign tag = nonzero_tag(fold13(word) ^ tag_fold);

endmodule
