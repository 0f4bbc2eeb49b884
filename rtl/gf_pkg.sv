// Arithmetic in GF(2^10) with p(x) = x^10 + x^3 + 1, for the RS-FEC units.
package gf_pkg;

  function automatic logic [9:0] mul_x(input logic [9:0] a);
    return {a[8:0], 1'b0} ^ (a[9] ? pcs_pkg::GF_POLY : 10'h000);
  endfunction

  // GENERAL MULTIPLY
  function automatic logic [9:0] mul(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] shifted;
    logic [9:0] product;
    shifted = a;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = mul_x(shifted);
    end
    return product;
  endfunction

  // CONSTANTS
  function automatic logic [9:0] alpha_pow(input int exponent);
    logic [9:0] value;
    int steps;
    steps = exponent % 1023;
    if (steps < 0)
      steps = steps + 1023;
    value = 10'h001;
    for (int i = 0; i < steps; i++)
      value = mul_x(value);
    return value;
  endfunction

  // SQUARING
  // Squaring is linear, so it is written as a sum of constant columns.
  function automatic logic [9:0] square(input logic [9:0] a);
    logic [9:0] column;
    logic [9:0] result;
    column = 10'h001;
    result = '0;
    for (int i = 0; i < 10; i++) begin
      if (a[i])
        result = result ^ column;
      column = mul_x(mul_x(column));
    end
    return result;
  endfunction

  function automatic logic [9:0] pow32(input logic [9:0] a);
    return square(square(square(square(square(a)))));
  endfunction

  // SUBFIELD INVERSE
  // a^33 lies in GF(2^5), whose 32 elements differ in bits 0, 1, 2, 3 and 5. The table is indexed
  // by those bits and gives the inverse as a GF(2^10) element, so a^-1 = a^32 * table(a^33).
  function automatic logic [4:0] subfield_index(input logic [9:0] a);
    return {a[5], a[3], a[2], a[1], a[0]};
  endfunction

  function automatic logic [9:0] subfield_inverse(input logic [4:0] index);
    logic [9:0] result;
    case (index)
      5'd0: result = 10'h000;
      5'd1: result = 10'h001;
      5'd2: result = 10'h358;
      5'd3: result = 10'h160;
      5'd4: result = 10'h238;
      5'd5: result = 10'h13b;
      5'd6: result = 10'h236;
      5'd7: result = 10'h26d;
      5'd8: result = 10'h302;
      5'd9: result = 10'h161;
      5'd10: result = 10'h30d;
      5'd11: result = 10'h134;
      5'd12: result = 10'h135;
      5'd13: result = 10'h05a;
      5'd14: result = 10'h16f;
      5'd15: result = 10'h262;
      5'd16: result = 10'h303;
      5'd17: result = 10'h359;
      5'd18: result = 10'h00f;
      5'd19: result = 10'h16e;
      5'd20: result = 10'h05b;
      5'd21: result = 10'h30c;
      5'd22: result = 10'h356;
      5'd23: result = 10'h26c;
      5'd24: result = 10'h054;
      5'd25: result = 10'h13a;
      5'd26: result = 10'h239;
      5'd27: result = 10'h055;
      5'd28: result = 10'h237;
      5'd29: result = 10'h357;
      5'd30: result = 10'h263;
      default: result = 10'h00e;
    endcase
    return result;
  endfunction

endpackage
