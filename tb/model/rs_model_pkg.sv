package rs_model_pkg;

  typedef logic [9:0] symbol_t;
  typedef symbol_t symbol_q_t[$];

  localparam int MSG_SYMBOLS = 514;
  localparam int FIELD_ORDER = 1023;

  // GF(2^10) TABLES
  int gf_exp [2 * FIELD_ORDER];
  int gf_log [1024];
  bit gf_ready = 0;

  function automatic void gf_init();
    int x;
    x = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      gf_exp[i] = x;
      gf_exp[i + FIELD_ORDER] = x;
      gf_log[x] = i;
      x = x << 1;
      if (x & 'h400)
        x = x ^ 'h409;
    end
    gf_log[0] = -1;
    gf_ready = 1;
  endfunction

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    if (!gf_ready)
      gf_init();
    if (a == 0 || b == 0)
      return 0;
    return symbol_t'(gf_exp[gf_log[a] + gf_log[b]]);
  endfunction

  function automatic symbol_t gf_inv(symbol_t a);
    if (!gf_ready)
      gf_init();
    return symbol_t'(gf_exp[(FIELD_ORDER - gf_log[a]) % FIELD_ORDER]);
  endfunction

  function automatic symbol_t gf_div(symbol_t a, symbol_t b);
    return gf_mul(a, gf_inv(b));
  endfunction

  function automatic symbol_t gf_alpha(int power);
    int p;
    if (!gf_ready)
      gf_init();
    p = power % FIELD_ORDER;
    if (p < 0)
      p = p + FIELD_ORDER;
    return symbol_t'(gf_exp[p]);
  endfunction

  // Shift-and-add product, used only to cross-check the tables.
  function automatic symbol_t gf_mul_slow(symbol_t a, symbol_t b);
    logic [9:0] acc;
    logic [9:0] x;
    acc = 0;
    x = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i])
        acc = acc ^ x;
      x = {x[8:0], 1'b0} ^ (x[9] ? 10'h009 : 10'h000);
    end
    return acc;
  endfunction

  // CODE SIZES
  function automatic int rs_n(int t);
    return MSG_SYMBOLS + 2 * t;
  endfunction

  // g(x) = prod (x - alpha^i), i = 0 .. 2t-1; entry k is the coefficient of x^k
  function automatic symbol_q_t rs_generator(int t);
    symbol_q_t g;
    symbol_q_t next;
    g.push_back(1);
    for (int i = 0; i < 2 * t; i++) begin
      next.delete();
      for (int k = 0; k <= g.size(); k++) begin
        symbol_t high;
        symbol_t low;
        high = (k > 0) ? g[k - 1] : symbol_t'(0);
        low = (k < g.size()) ? gf_mul(g[k], gf_alpha(i)) : symbol_t'(0);
        next.push_back(high ^ low);
      end
      g = next;
    end
    return g;
  endfunction

  // ENCODER
  // The message arrives in transmission order, so its first symbol is the highest power. The
  // loops work on logarithms, because the testbench encodes every codeword that it sends.
  function automatic symbol_q_t rs_encode(symbol_q_t message, int t);
    symbol_q_t g;
    symbol_q_t codeword;
    int generator_log [32];
    int parity [32];
    int np;
    if (!gf_ready)
      gf_init();
    np = 2 * t;
    g = rs_generator(t);
    for (int k = 0; k <= np; k++) begin
      generator_log[k] = gf_log[g[k]];
      parity[k] = 0;
    end
    for (int j = 0; j < MSG_SYMBOLS; j++) begin
      int feedback;
      feedback = int'(message[j]) ^ parity[np - 1];
      if (feedback == 0) begin
        for (int k = np - 1; k > 0; k--)
          parity[k] = parity[k - 1];
        parity[0] = 0;
      end else begin
        int feedback_log;
        feedback_log = gf_log[feedback];
        for (int k = np - 1; k > 0; k--)
          parity[k] = parity[k - 1] ^ gf_exp[feedback_log + generator_log[k]];
        parity[0] = gf_exp[feedback_log + generator_log[0]];
      end
    end
    codeword = message;
    for (int k = np - 1; k >= 0; k--)
      codeword.push_back(symbol_t'(parity[k]));
    return codeword;
  endfunction

  // SYNDROMES
  function automatic symbol_q_t rs_syndromes(symbol_q_t received, int t);
    symbol_q_t syndromes;
    int word [600];
    int n;
    if (!gf_ready)
      gf_init();
    n = received.size();
    for (int j = 0; j < n; j++)
      word[j] = int'(received[j]);
    for (int i = 0; i < 2 * t; i++) begin
      int s;
      s = 0;
      for (int j = 0; j < n; j++)
        s = ((s == 0) ? 0 : gf_exp[(gf_log[s] + i) % FIELD_ORDER]) ^ word[j];
      syndromes.push_back(symbol_t'(s));
    end
    return syndromes;
  endfunction

  function automatic bit rs_is_codeword(symbol_q_t received, int t);
    symbol_q_t syndromes;
    syndromes = rs_syndromes(received, t);
    foreach (syndromes[i])
      if (syndromes[i] != 0)
        return 0;
    return 1;
  endfunction

  function automatic symbol_t poly_eval(symbol_q_t poly, symbol_t x);
    symbol_t acc;
    acc = 0;
    for (int k = poly.size() - 1; k >= 0; k--)
      acc = gf_mul(acc, x) ^ poly[k];
    return acc;
  endfunction

  // DECODER
  // Berlekamp-Massey, Chien search over the n transmitted positions and Forney.
  // An uncorrectable word is returned as received.
  function automatic void rs_decode(ref symbol_q_t word, input int t, output bit fail, output int corrected);
    symbol_q_t syndromes;
    symbol_q_t lambda;
    symbol_q_t previous;
    symbol_q_t omega;
    symbol_q_t fixed;
    symbol_t last_discrepancy;
    int degree;
    int shift;
    int n;
    int roots;
    bit all_zero;

    n = word.size();
    fail = 0;
    corrected = 0;
    syndromes = rs_syndromes(word, t);
    all_zero = 1;
    foreach (syndromes[i])
      if (syndromes[i] != 0)
        all_zero = 0;
    if (all_zero)
      return;

    // key equation
    lambda.push_back(1);
    previous.push_back(1);
    degree = 0;
    shift = 1;
    last_discrepancy = 1;
    for (int r = 0; r < 2 * t; r++) begin
      symbol_t d;
      d = syndromes[r];
      for (int i = 1; i <= degree && i < lambda.size(); i++)
        d = d ^ gf_mul(lambda[i], syndromes[r - i]);
      if (d == 0) begin
        shift++;
      end else begin
        symbol_q_t updated;
        symbol_t scale;
        scale = gf_div(d, last_discrepancy);
        updated = lambda;
        while (updated.size() < previous.size() + shift)
          updated.push_back(0);
        foreach (previous[k])
          updated[k + shift] = updated[k + shift] ^ gf_mul(scale, previous[k]);
        if (2 * degree <= r) begin
          previous = lambda;
          degree = r + 1 - degree;
          last_discrepancy = d;
          shift = 1;
        end else begin
          shift++;
        end
        lambda = updated;
      end
    end
    while (lambda.size() > 1 && lambda[lambda.size() - 1] == 0)
      void'(lambda.pop_back());
    if (lambda.size() - 1 != degree || degree > t) begin
      fail = 1;
      return;
    end

    // evaluator, S(x) Lambda(x) mod x^2t
    for (int k = 0; k < 2 * t; k++) begin
      symbol_t acc;
      acc = 0;
      for (int i = 0; i <= k && i < lambda.size(); i++)
        acc = acc ^ gf_mul(lambda[i], syndromes[k - i]);
      omega.push_back(acc);
    end

    // Chien search and Forney, position j holds power n-1-j
    fixed = word;
    roots = 0;
    for (int j = 0; j < n; j++) begin
      symbol_t x_inv;
      x_inv = gf_alpha(-(n - 1 - j));
      if (poly_eval(lambda, x_inv) == 0) begin
        symbol_t derivative;
        symbol_t value;
        derivative = 0;
        for (int k = 1; k < lambda.size(); k += 2)
          derivative = derivative ^ gf_mul(lambda[k], gf_alpha(-(n - 1 - j) * (k - 1)));
        if (derivative == 0) begin
          fail = 1;
          return;
        end
        value = gf_mul(gf_alpha(n - 1 - j), gf_div(poly_eval(omega, x_inv), derivative));
        fixed[j] = fixed[j] ^ value;
        roots++;
      end
    end
    if (roots != degree) begin
      fail = 1;
      return;
    end
    word = fixed;
    corrected = roots;
  endfunction

endpackage
