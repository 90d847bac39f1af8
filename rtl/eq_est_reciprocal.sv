module eq_est_reciprocal (
  input  logic [7:0] mantissa,
  output logic [9:0] reciprocal
);

  // floor(2^17 / m + 1/2) for m = 256 to 511, built at elaboration
  function automatic logic [255:0][9:0] build_table();
    logic [255:0][9:0] entries;
    for (int m = 256; m < 512; m++)
      entries[m - 256] = 10'((2 ** 18 + m) / (2 * m));
    return entries;
  endfunction

  localparam logic [255:0][9:0] TABLE = build_table();

  // the mantissa comes without its leading one
  assign reciprocal = TABLE[mantissa];

endmodule
