// ============================================================================
// clear_delay_pkg.sv : Per-instance clear delays and late resolution
// ============================================================================

`timescale 1ns / 1ps

package clear_delay_pkg;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  function automatic int unsigned clear_seed();
    int unsigned seed;
    if (!$value$plusargs("clear_seed=%d", seed))
      seed = 1;
    return seed;
  endfunction

  function automatic int unsigned late_percent();
    int unsigned percent;
    if (!$value$plusargs("late_percent=%d", percent))
      percent = 0;
    return percent;
  endfunction

  // ==========================================================================
  // Hash of an instance name
  // ==========================================================================

  function automatic int unsigned name_hash(string name, int unsigned salt);
    int unsigned hash;
    hash = 32'h811C9DC5;
    for (int index = 0; index < name.len(); index++) begin
      hash = hash ^ int'(name[index]);
      hash = hash * 32'h01000193;
    end
    for (int shift = 0; shift < 32; shift += 8) begin
      hash = hash ^ ((salt >> shift) & 32'hFF);
      hash = hash * 32'h01000193;
    end
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846CA68B;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  // Delay from 0 to 1 ns in steps of 1 ps
  function automatic realtime clear_delay(string name);
    return real'(name_hash(name, clear_seed()) % 1001) / 1000.0;
  endfunction

  function automatic int unsigned random_start(string name);
    int unsigned state;
    state = name_hash(name, clear_seed() ^ 32'h5BD1E995);
    return (state == 0) ? 32'h2545F491 : state;
  endfunction

  // Xorshift step
  function automatic int unsigned advance(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(int unsigned state, int unsigned percent);
    return (state % 100) < percent;
  endfunction

endpackage
