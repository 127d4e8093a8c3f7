// ------------------------------------------------------------------
// gf_pkg.sv  GF(2^10) arithmetic, p(x) = x^10 + x^3 + 1
// ------------------------------------------------------------------

package gf_pkg;

  localparam int GF_BITS = 10;

  typedef logic [GF_BITS-1:0] gf_t;

  // Multiply by alpha
  function automatic gf_t gf_times_alpha(gf_t value);
    gf_t result;
    result = {value[8:0], 1'b0};
    result[0] = value[9];
    result[3] = value[2] ^ value[9];
    return result;
  endfunction

  // Bit-parallel multiply
  function automatic gf_t gf_multiply(gf_t left, gf_t right);
    logic [2*GF_BITS-2:0] product;
    product = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      for (int j = 0; j < GF_BITS; j++) begin
        product[i+j] = product[i+j] ^ (left[i] & right[j]);
      end
    end

    // x^10 = x^3 + 1, folded from the top
    for (int k = 2*GF_BITS-2; k >= GF_BITS; k--) begin
      product[k-GF_BITS] = product[k-GF_BITS] ^ product[k];
      product[k-GF_BITS+3] = product[k-GF_BITS+3] ^ product[k];
    end
    return product[GF_BITS-1:0];
  endfunction

  // Multiply by a constant, as a flat XOR matrix
  function automatic gf_t gf_multiply_constant(gf_t value, gf_t constant);
    gf_t column;
    gf_t result;
    column = constant;
    result = '0;
    for (int j = 0; j < GF_BITS; j++) begin
      result = result ^ (column & {GF_BITS{value[j]}});
      column = gf_times_alpha(column);
    end
    return result;
  endfunction

  // Square: bit i moves to x^2i, reduced
  function automatic gf_t gf_square(gf_t value);
    gf_t column;
    gf_t result;
    column = gf_t'(1);
    result = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      result = result ^ (column & {GF_BITS{value[i]}});
      column = gf_times_alpha(gf_times_alpha(column));
    end
    return result;
  endfunction

  // value^(2^times), a linear map built column by column
  function automatic gf_t gf_frobenius(gf_t value, int times);
    gf_t column;
    gf_t result;
    result = '0;
    for (int j = 0; j < GF_BITS; j++) begin
      column = gf_t'(1) << j;
      for (int t = 0; t < times; t++) begin
        column = gf_square(column);
      end
      result = result ^ (column & {GF_BITS{value[j]}});
    end
    return result;
  endfunction

  function automatic gf_t gf_square_root(gf_t value);
    return gf_frobenius(value, GF_BITS - 1);
  endfunction

  // alpha^exponent, for constant tables
  function automatic gf_t gf_alpha_power(int exponent);
    gf_t result;
    gf_t base;
    int remaining;
    result = gf_t'(1);
    base = gf_t'(2);
    remaining = exponent % 1023;
    for (int k = 0; k < GF_BITS; k++) begin
      if (remaining[k]) begin
        result = gf_multiply(result, base);
      end
      base = gf_multiply(base, base);
    end
    return result;
  endfunction

endpackage
