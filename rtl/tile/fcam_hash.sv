module fcam_hash (
  input  logic [95:0] key,
  input  logic [5:0]  table_id,
  output logic [7:0]  hash0,
  output logic [7:0]  hash1
);

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  always_comb begin
    hash0 = {2'b00, table_id};
    hash1 = {table_id, 2'b00};
    for (int slice = 0; slice < 12; slice++) begin
      hash0 = hash0 ^ key[8*slice +: 8];
      hash1 = hash1 ^ rotate_left(key[8*slice +: 8], slice % 8);
    end
  end

endmodule
