// Seeded random source of the testbench
package bench_random_pkg;
  import mailbox_tb_types::*;

  // We keep our own generator so that a run repeats from its +seed even where
  // the simulator reseeds $urandom.
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function line_data_t line();
      line_data_t value;
      for (int k = 0; k < 8; k++)
        value[64*k +: 64] = next();
      return value;
    endfunction

  endclass

endpackage
