// Four-way tag compare
module s2ac_tag_compare
  import s2ac_pkg::*;
(
  input  logic [55:0]            key,
  input  logic [WAYS-1:0][55:0]  tag_words,
  input  logic [WAYS-1:0]        way_valid,
  output logic [WAYS-1:0]        way_hit
);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_hit[way] = way_valid[way] & (tag_words[way] == key);
  end

endmodule
