// ------------------------------------------------------------------
// gf_pkg.sv  GF(2^10) arithmetic, p(x) = x^10 + x^3 + 1
// ------------------------------------------------------------------

package gf_pkg;

  localparam int GF_BITS = 10;
  localparam int GF_ORDER = 1023;

  typedef logic [GF_BITS-1:0] gf_t;

  // Column j of a linear map, the image of x^j, sits at [j*GF_BITS +: GF_BITS]
  typedef logic [GF_BITS*GF_BITS-1:0] gf_matrix_t;
  typedef logic [GF_BITS*GF_BITS*GF_BITS-1:0] gf_matrix_table_t;

  // ------------------------------------------------------------------
  // Multipliers
  // ------------------------------------------------------------------

  // Bit-parallel multiply
  // Degrees 10 to 18 fold down by x^10 = x^3 + 1. Degrees 17 and 18 land
  // on 10 and 11 and are folded into them first, so a single fold
  // finishes the reduction.
  function automatic gf_t gf_multiply(gf_t left, gf_t right);
    logic [2*GF_BITS-2:0] product;
    logic [GF_BITS-2:0]   high;
    product = ({9'b0, right}       & {19{left[0]}})
            ^ ({8'b0, right, 1'b0} & {19{left[1]}})
            ^ ({7'b0, right, 2'b0} & {19{left[2]}})
            ^ ({6'b0, right, 3'b0} & {19{left[3]}})
            ^ ({5'b0, right, 4'b0} & {19{left[4]}})
            ^ ({4'b0, right, 5'b0} & {19{left[5]}})
            ^ ({3'b0, right, 6'b0} & {19{left[6]}})
            ^ ({2'b0, right, 7'b0} & {19{left[7]}})
            ^ ({1'b0, right, 8'b0} & {19{left[8]}})
            ^ ({right, 9'b0}       & {19{left[9]}});
    high = {product[18:12], product[11] ^ product[18], product[10] ^ product[17]};
    return product[GF_BITS-1:0] ^ {1'b0, high} ^ {high[6:0], 3'b0};
  endfunction

  // alpha^exponent, for constant tables
  function automatic gf_t gf_alpha_power(int exponent);
    gf_t result;
    gf_t base;
    int remaining;
    result = gf_t'(1);
    base = gf_t'(2);
    remaining = exponent % GF_ORDER;
    for (int k = 0; k < GF_BITS; k++) begin
      if (remaining[k]) begin
        result = gf_multiply(result, base);
      end
      base = gf_multiply(base, base);
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Constant linear maps
  // ------------------------------------------------------------------

  // value^(2^times), column j is alpha^(j 2^times)
  function automatic gf_matrix_t gf_frobenius_matrix(int times);
    gf_matrix_t matrix;
    for (int j = 0; j < GF_BITS; j++) begin
      matrix[j*GF_BITS +: GF_BITS] = gf_alpha_power(j << times);
    end
    return matrix;
  endfunction

  // All ten powers of the Frobenius map, indexed by times
  function automatic gf_matrix_table_t gf_frobenius_table();
    gf_matrix_table_t table_entries;
    for (int times = 0; times < GF_BITS; times++) begin
      table_entries[times*GF_BITS*GF_BITS +: GF_BITS*GF_BITS] = gf_frobenius_matrix(times);
    end
    return table_entries;
  endfunction

  localparam gf_matrix_table_t GF_FROBENIUS_MATRICES = gf_frobenius_table();

  // Multiplication by a constant, column j is constant * alpha^j
  function automatic gf_matrix_t gf_constant_matrix(gf_t constant);
    return {gf_multiply(constant, gf_t'(512)),
            gf_multiply(constant, gf_t'(256)),
            gf_multiply(constant, gf_t'(128)),
            gf_multiply(constant, gf_t'(64)),
            gf_multiply(constant, gf_t'(32)),
            gf_multiply(constant, gf_t'(16)),
            gf_multiply(constant, gf_t'(8)),
            gf_multiply(constant, gf_t'(4)),
            gf_multiply(constant, gf_t'(2)),
            constant};
  endfunction

  // ------------------------------------------------------------------
  // Run-time maps
  // ------------------------------------------------------------------

  // Apply a constant matrix as a flat AND-XOR of its columns
  function automatic gf_t gf_apply(gf_matrix_t matrix, gf_t value);
    return (matrix[0*GF_BITS +: GF_BITS] & {GF_BITS{value[0]}})
         ^ (matrix[1*GF_BITS +: GF_BITS] & {GF_BITS{value[1]}})
         ^ (matrix[2*GF_BITS +: GF_BITS] & {GF_BITS{value[2]}})
         ^ (matrix[3*GF_BITS +: GF_BITS] & {GF_BITS{value[3]}})
         ^ (matrix[4*GF_BITS +: GF_BITS] & {GF_BITS{value[4]}})
         ^ (matrix[5*GF_BITS +: GF_BITS] & {GF_BITS{value[5]}})
         ^ (matrix[6*GF_BITS +: GF_BITS] & {GF_BITS{value[6]}})
         ^ (matrix[7*GF_BITS +: GF_BITS] & {GF_BITS{value[7]}})
         ^ (matrix[8*GF_BITS +: GF_BITS] & {GF_BITS{value[8]}})
         ^ (matrix[9*GF_BITS +: GF_BITS] & {GF_BITS{value[9]}});
  endfunction

  // value^(2^times), for times of 0 or more
  function automatic gf_t gf_frobenius(gf_t value, int times);
    return gf_apply(GF_FROBENIUS_MATRICES[(times % GF_BITS)*GF_BITS*GF_BITS +: GF_BITS*GF_BITS], value);
  endfunction

  function automatic gf_t gf_square(gf_t value);
    return gf_frobenius(value, 1);
  endfunction

  function automatic gf_t gf_square_root(gf_t value);
    return gf_frobenius(value, GF_BITS - 1);
  endfunction

  // Multiply by a constant
  function automatic gf_t gf_multiply_constant(gf_t value, gf_t constant);
    return gf_apply(gf_constant_matrix(constant), value);
  endfunction

endpackage
