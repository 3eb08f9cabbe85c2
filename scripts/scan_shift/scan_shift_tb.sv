// Scan shift bench. scan_en and test_mode are high and the resets inactive
// for the whole run; every other input takes a new random value each cycle,
// and every scan input a new random bit. In the low phase of each cycle the
// bench sets the inputs, waits 1 ns and logs
//   SHIFT <cycle> <scan_in> <scan_out>
// so a chain of N flops shows scan_in of cycle t on scan_out in cycle t+N,
// also when a lockup latch (open while the clock is low) ends the chain.
// The ports, the DUT and CYCLES come from dut.svh, written by scan_shift.py.
// The mode comes from +shift_mode (default 1) so that it is not a constant
// at build time.
module scan_shift_tb;

  logic clk = 1'b0;
  logic [63:0] rng_state;

  // xorshift64, seeded by +pattern_seed, so that two runs from different
  // initial states see the same pattern
  function automatic logic [31:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  `include "dut.svh"

  always #5 clk = ~clk;

  initial begin
    longint unsigned seed;
    int shift_mode;
    logic [31:0] draw;
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shift_mode=%d", shift_mode))
      shift_mode = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
    hold_mode(shift_mode != 0);
    scan_in_bits = '0;
    drive_functional();
    #2.5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_functional();
      for (int k = 0; k < CHAINS; k++) begin
        draw = next_random();
        scan_in_bits[k] = draw[0];
      end
      #1;
      $display("SHIFT %0d %h %h", cycle, scan_in_bits, scan_out_bits);
      #9;
    end
    $display("SHIFT_DONE %0d", CYCLES);
    $finish;
  end

endmodule
