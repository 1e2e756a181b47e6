module sccc_part_pi (
  input  logic [3:0]  window,
  input  logic [1:0]  part_id,
  input  logic [4:0]  index,
  output logic [10:0] addr
);

  // pi(128 l + r) = (128 * (P * l mod 16) + (P * r + D[r])) mod 2048 for r = 32 p + s
  function automatic logic [10:0] offset(input int r);
    return 11'((sccc_dither_pkg::P * r + int'(sccc_dither_pkg::D[r])) % 2048);
  endfunction

  logic [10:0] offset_table [128];
  logic [3:0]  window_term;

  always_comb begin
    for (int r = 0; r < 128; r++) begin
      offset_table[r] = offset(r);
    end
  end

  assign window_term = 4'(window * 4'(sccc_dither_pkg::P));
  assign addr = 11'({window_term, 7'h00} + offset_table[{part_id, index}]);

endmodule
