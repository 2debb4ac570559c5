package dcu_tb_math;

  // SATURATION
  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint usat(longint value, int bits);
    longint high;
    high = (longint'(1) <<< bits) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic longint signed_field(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  // LANE ARITHMETIC
  function automatic longint horner_step(longint h, longint w, longint c);
    return sat(((h * w) >>> 16) + c, 18);
  endfunction

  function automatic longint lerp(longint a, longint b, longint fraction);
    return a + (((b - a) * fraction) >>> 8);
  endfunction

  // Coefficient registers hold c00, c10, c01, c20, c11, c02, c30, c21, c12, c03.
  function automatic longint polynomial(logic [9:0][17:0] coef, longint u, longint v);
    longint c [10];
    longint a0;
    longint a1;
    longint a2;
    longint d;
    for (int i = 0; i < 10; i++) c[i] = signed_field(longint'(coef[i]), 18);
    a0 = c[9];
    a0 = horner_step(a0, v, c[5]);
    a0 = horner_step(a0, v, c[2]);
    a0 = horner_step(a0, v, c[0]);
    a1 = c[8];
    a1 = horner_step(a1, v, c[4]);
    a1 = horner_step(a1, v, c[1]);
    a2 = c[7];
    a2 = horner_step(a2, v, c[3]);
    d = horner_step(c[6], u, a2);
    d = horner_step(d, u, a1);
    d = horner_step(d, u, a0);
    return d;
  endfunction

  // WORD COMPOSITION
  function automatic logic [15:0] compose_x(logic [15:0] x, logic [15:0] cx, logic [15:0] theta, logic [7:0] ay);
    longint yaw;
    yaw = sat((-(signed_field(longint'(theta), 16) * signed_field(longint'(ay), 8))) >>> 7, 16);
    return 16'(usat(longint'(x) + signed_field(longint'(cx), 16) + yaw, 16));
  endfunction

  function automatic logic [15:0] compose_y(logic [15:0] y, logic [15:0] cy, logic [15:0] theta, logic [7:0] ax);
    longint yaw;
    yaw = sat((signed_field(longint'(theta), 16) * signed_field(longint'(ax), 8)) >>> 7, 16);
    return 16'(usat(longint'(y) + signed_field(longint'(cy), 16) + yaw, 16));
  endfunction

endpackage
