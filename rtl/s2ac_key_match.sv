// Compare of one walk entry's key with each bank's offer head
// A module of its own, so that synthesis keeps the compare on the stored key
// apart from the key select that the table's other readers use.
module s2ac_key_match
  import s2ac_pkg::*;
#(
  parameter int KEY_BITS = 56
) (
  input  logic [KEY_BITS-1:0]            key,
  input  logic [BANKS-1:0][KEY_BITS-1:0] offer_key,
  output logic [BANKS-1:0]               same
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign same[bank] = key == offer_key[bank];
  end

endmodule
