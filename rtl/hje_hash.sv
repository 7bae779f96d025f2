// H3 hash of one key

module hje_hash (
  input  logic [31:0]      key,
  input  logic [8:0][31:0] h3_col,
  output logic [8:0]       bucket
);

  // Take the parity of the key under each column
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      bucket[i] = ^(key & h3_col[i]);
    end
  end

endmodule
