// ---------------------------------------------------------------------------
// scu_tb_field_pkg.sv: field arithmetic and weight tables for tests
// ---------------------------------------------------------------------------
package scu_tb_field_pkg;

  typedef logic [123:0] ext_t;

  localparam longint P = 64'h7FFF_FFFF;

  // ---------------------------------------------------------------------------
  // Base field
  // ---------------------------------------------------------------------------
  function automatic longint m_add(longint a, longint b);
    return (a + b) % P;
  endfunction

  function automatic longint m_sub(longint a, longint b);
    return (a + P - b) % P;
  endfunction

  function automatic longint m_mul(longint a, longint b);
    longint unsigned product;
    product = longint'(a) * longint'(b);
    return longint'(product % P);
  endfunction

  // ---------------------------------------------------------------------------
  // Extension field as a tower
  // ---------------------------------------------------------------------------
  function automatic longint limb(ext_t x, int k);
    return longint'(x[31*k +: 31]);
  endfunction

  function automatic ext_t pack(longint l0, longint l1, longint l2, longint l3);
    ext_t r;
    r[30:0]   = 31'(l0);
    r[61:31]  = 31'(l1);
    r[92:62]  = 31'(l2);
    r[123:93] = 31'(l3);
    return r;
  endfunction

  function automatic ext_t base(longint v);
    return pack(v % P, 0, 0, 0);
  endfunction

  function automatic ext_t e_add(ext_t a, ext_t b);
    return pack(m_add(limb(a, 0), limb(b, 0)), m_add(limb(a, 1), limb(b, 1)),
                m_add(limb(a, 2), limb(b, 2)), m_add(limb(a, 3), limb(b, 3)));
  endfunction

  function automatic ext_t e_sub(ext_t a, ext_t b);
    return pack(m_sub(limb(a, 0), limb(b, 0)), m_sub(limb(a, 1), limb(b, 1)),
                m_sub(limb(a, 2), limb(b, 2)), m_sub(limb(a, 3), limb(b, 3)));
  endfunction

  // (a + b i)(c + d i) with i^2 = -1
  function automatic void c_mul(longint a, longint b, longint c, longint d,
                                output longint re, output longint im);
    re = m_sub(m_mul(a, c), m_mul(b, d));
    im = m_add(m_mul(a, d), m_mul(b, c));
  endfunction

  // (x + y u)(z + w u) with u^2 = 2 + i
  function automatic ext_t e_mul(ext_t p, ext_t q);
    longint xz_re, xz_im, yw_re, yw_im, xw_re, xw_im, yz_re, yz_im;
    longint t_re, t_im;
    c_mul(limb(p, 0), limb(p, 1), limb(q, 0), limb(q, 1), xz_re, xz_im);
    c_mul(limb(p, 2), limb(p, 3), limb(q, 2), limb(q, 3), yw_re, yw_im);
    c_mul(limb(p, 0), limb(p, 1), limb(q, 2), limb(q, 3), xw_re, xw_im);
    c_mul(limb(p, 2), limb(p, 3), limb(q, 0), limb(q, 1), yz_re, yz_im);
    c_mul(yw_re, yw_im, 2, 1, t_re, t_im);
    return pack(m_add(xz_re, t_re), m_add(xz_im, t_im), m_add(xw_re, yz_re), m_add(xw_im, yz_im));
  endfunction

  function automatic ext_t e_random();
    return pack(longint'($urandom) % P, longint'($urandom) % P,
                longint'($urandom) % P, longint'($urandom) % P);
  endfunction

  function automatic ext_t eq(ext_t t, bit b);
    return b ? t : e_sub(base(1), t);
  endfunction

  // ---------------------------------------------------------------------------
  // Weight tables
  // ---------------------------------------------------------------------------
  // Table variable ranges: low 2..8, middle 9..15, high 16..17
  function automatic int table_low_variable(int table_index);
    return (table_index == 0) ? 2 : (table_index == 1) ? 9 : 16;
  endfunction

  function automatic int table_high_variable(int table_index);
    return (table_index == 0) ? 8 : (table_index == 1) ? 15 : 17;
  endfunction

  function automatic int heap_base(int table_index, int level);
    if (table_index == 2) begin
      return (level == 0) ? 0 : (level == 1) ? 4 : 6;
    end
    return 256 - (1 << (8 - level));
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Lane factor eq(tau_{n-2..n}, lane); tau is indexed 1..n
  function automatic ext_t lane_factor(ext_t tau[], int n, int lane);
    ext_t r;
    r = base(1);
    for (int k = 0; k < 3; k++) begin
      r = e_mul(r, eq(tau[n - 2 + k], bit'((lane >> k) & 1)));
    end
    return r;
  endfunction

  function automatic ext_t table_entry(ext_t tau[], int n, int table_index, int lane, int level, int q);
    int   m;
    int   lo;
    int   hi;
    ext_t r;
    m  = n - 3;
    lo = table_low_variable(table_index);
    hi = table_high_variable(table_index);
    r  = (table_index == 2) ? lane_factor(tau, n, lane) : base(1);
    for (int v = lo + level; v <= min_int(hi, m); v++) begin
      r = e_mul(r, eq(tau[v], bit'((q >> (v - lo - level)) & 1)));
    end
    return r;
  endfunction

  function automatic int table_levels(int table_index);
    return (table_index == 2) ? 3 : 8;
  endfunction

  function automatic int level_bits(int n, int table_index, int level);
    int bits;
    bits = min_int(table_high_variable(table_index), n - 3) - table_low_variable(table_index) - level + 1;
    return (bits < 0) ? 0 : bits;
  endfunction

endpackage
