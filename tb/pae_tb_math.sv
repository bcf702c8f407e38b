package pae_tb_math;

  localparam int COEF_W = 14;

  localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  localparam real PI = 3.14159265358979323846;

  function automatic int saturate(longint value, longint low, longint high);
    if (value < low) return int'(low);
    if (value > high) return int'(high);
    return int'(value);
  endfunction

  function automatic int wrap16(longint value);
    longint v;
    v = value & 64'hFFFF;
    if (v >= 32768) v = v - 65536;
    return int'(v);
  endfunction

  function automatic int wrap18(longint value);
    longint v;
    v = value & 64'h3FFFF;
    if (v >= 131072) v = v - 262144;
    return int'(v);
  endfunction

  function automatic int sext12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // rotator, one component
  function automatic int rotate_re(int i, int q, int c, int s);
    longint re;
    re = longint'(i) * c - longint'(q) * s;
    return saturate((re + (64'sd1 <<< (COEF_W - 2))) >>> (COEF_W - 1), -2048, 2047);
  endfunction

  function automatic int rotate_im(int i, int q, int c, int s);
    longint im;
    im = longint'(i) * s + longint'(q) * c;
    return saturate((im + (64'sd1 <<< (COEF_W - 2))) >>> (COEF_W - 1), -2048, 2047);
  endfunction

  function automatic int nco_value(int index, bit sine);
    real v;
    if (sine) v = 2047.0 * $sin(2.0 * PI * index / 1024.0);
    else v = 2047.0 * $cos(2.0 * PI * index / 1024.0);
    return int'($floor(v + 0.5));
  endfunction

  function automatic int floor_log2(longint m);
    int e;
    e = 0;
    while ((m >> (e + 1)) != 0) e++;
    return e;
  endfunction

  function automatic longint abs64(longint v);
    return (v < 0) ? -v : v;
  endfunction

  // norm(): zero flag, scaled components and exponent
  function automatic bit normalize(longint re, longint im, output int nre, output int nim, output int e);
    longint m;
    m = (abs64(re) > abs64(im)) ? abs64(re) : abs64(im);
    nre = 0;
    nim = 0;
    e = 0;
    if (m == 0) return 1'b1;
    e = floor_log2(m);
    if (e >= 14) begin
      nre = int'(re >>> (e - 14));
      nim = int'(im >>> (e - 14));
    end else begin
      nre = int'(re <<< (14 - e));
      nim = int'(im <<< (14 - e));
    end
    return 1'b0;
  endfunction

  function automatic int cordic_vector(int re, int im);
    int x, y, z, dx, dy;
    x = re;
    y = im;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      dx = y >>> i;
      dy = x >>> i;
      if (y >= 0) begin
        x = wrap18(x + dx);
        y = wrap18(y - dy);
        z = z + ATAN[i];
      end else begin
        x = wrap18(x - dx);
        y = wrap18(y + dy);
        z = z - ATAN[i];
      end
    end
    return wrap16(z);
  endfunction

  function automatic void cordic_rotate(int phi, output int c, output int s);
    int x, y, z, dx, dy;
    x = 19898;
    y = 0;
    z = phi;
    for (int i = 0; i < 16; i++) begin
      dx = y >>> i;
      dy = x >>> i;
      if (z >= 0) begin
        x = wrap18(x - dx);
        y = wrap18(y + dy);
        z = wrap16(z - ATAN[i]);
      end else begin
        x = wrap18(x + dx);
        y = wrap18(y - dy);
        z = wrap16(z + ATAN[i]);
      end
    end
    c = saturate((x + (1 <<< (15 - COEF_W))) >>> (16 - COEF_W), -(1 <<< (COEF_W - 1)), (1 <<< (COEF_W - 1)) - 1);
    s = saturate((y + (1 <<< (15 - COEF_W))) >>> (16 - COEF_W), -(1 <<< (COEF_W - 1)), (1 <<< (COEF_W - 1)) - 1);
  endfunction

  function automatic real angle_deg(int units);
    return real'(wrap16(units)) * 360.0 / 65536.0;
  endfunction

  function automatic int deg_units(real degrees);
    return wrap16(longint'($floor(degrees * 65536.0 / 360.0 + 0.5)));
  endfunction

  // difference a - b folded into -180..180
  function automatic real angle_diff(real a, real b);
    real d;
    d = a - b;
    while (d > 180.0) d = d - 360.0;
    while (d <= -180.0) d = d + 360.0;
    return d;
  endfunction

  function automatic real fabs(real v);
    return (v < 0.0) ? -v : v;
  endfunction

endpackage
