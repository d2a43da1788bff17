// ==============================================================================
// bench_random.sv  Seeded random source of the testbench
// ==============================================================================

package bench_random_pkg;

  // An own generator keeps a run the same for a given seed, whatever the
  // simulator does with $urandom
  class bench_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int count);
      bit [31:0] draw = next();
      if (count <= 1) return 0;
      return int'(draw % 32'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real fraction();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

endpackage
