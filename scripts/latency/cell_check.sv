// Checks the simulation models of the sequential cells that the netlists use
`timescale 1ns / 1ps

module latency_cell_check;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic setn = 1'b1;
  logic resetn = 1'b1;
  int checks = 0;
  int errors = 0;
  event check;

  // reference state
  logic rise_q = 1'b0;
  logic fall_q = 1'b0;
  logic rise_scan_q = 1'b0;
  logic fall_scan_q = 1'b0;
  logic rise_gate_q = 1'b0;
  logic async_q = 1'b0;

  always @(posedge clk) begin
    rise_q <= d;
    rise_scan_q <= se ? si : d;
    rise_gate_q <= ena | se;
  end

  always @(negedge clk) begin
    fall_q <= d;
    fall_scan_q <= se ? si : d;
  end

  always @(posedge clk or negedge setn or negedge resetn)
    if (!setn)
      async_q <= 1'b1;
    else if (!resetn)
      async_q <= 1'b0;
    else
      async_q <= d;

  // A latch is checked late in each phase. When open it shows D, when
  // closed the D it had at the closing edge, which is what the flop
  // references hold.
  logic low_latch_q;
  logic high_latch_q;
  logic gate_q;
  assign low_latch_q = clk ? rise_q : d;
  assign high_latch_q = clk ? d : fall_q;
  assign gate_q = clk & rise_gate_q;

  `define LATENCY_CHECK(cell, actual, expected) \
    always @(check) begin \
      checks++; \
      if ((actual) !== (expected)) begin \
        errors++; \
        if (errors <= 20) \
          $display("CELL FAIL %s at %0.0f ns: %b, expected %b", `"cell`", $realtime, actual, expected); \
      end \
    end

  `define SCAN_FLOP(cell, reference) \
    wire cell``_qn; \
    cell u_``cell (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(cell``_qn)); \
    `LATENCY_CHECK(cell, cell``_qn, !reference)

  `define FLOP_QN(cell, reference) \
    wire cell``_qn; \
    cell u_``cell (.CLK(clk), .D(d), .QN(cell``_qn)); \
    `LATENCY_CHECK(cell, cell``_qn, !reference)

  `define FLOP_Q(cell, reference) \
    wire cell``_q; \
    cell u_``cell (.CLK(clk), .D(d), .Q(cell``_q)); \
    `LATENCY_CHECK(cell, cell``_q, reference)

  `define SDFH(cell) `SCAN_FLOP(cell, rise_scan_q)
  `define SDFL(cell) `SCAN_FLOP(cell, fall_scan_q)
  `define DFFHQN(cell) `FLOP_QN(cell, rise_q)
  `define DFFLQN(cell) `FLOP_QN(cell, fall_q)
  `define DFFHQ(cell) `FLOP_Q(cell, rise_q)
  `define DFFLQ(cell) `FLOP_Q(cell, fall_q)
  `define DLL(cell) `FLOP_Q(cell, low_latch_q)
  `define DHL(cell) `FLOP_Q(cell, high_latch_q)

  `define DFFASRHQN(cell) \
    wire cell``_qn; \
    cell u_``cell (.CLK(clk), .D(d), .SETN(setn), .RESETN(resetn), .QN(cell``_qn)); \
    `LATENCY_CHECK(cell, cell``_qn, !async_q)

  `define ICG(cell) \
    wire cell``_gclk; \
    cell u_``cell (.CLK(clk), .ENA(ena), .SE(se), .GCLK(cell``_gclk)); \
    `LATENCY_CHECK(cell, cell``_gclk, gate_q)

  `include "cell_list.svh"

  // Inputs change 2 ns after each clock edge and outputs are checked 4 ns
  // after it, so nothing moves at an edge. Set and reset are pulsed now and
  // then, never both at once. The first cycle is not checked because the
  // flops have not yet taken a value.
  initial begin
    for (int phase = 0; phase < 4000; phase++) begin
      #5 clk = ~clk;
      #2;
      d = $urandom_range(1);
      se = $urandom_range(3) == 0;
      si = $urandom_range(1);
      ena = $urandom_range(1);
      case ($urandom_range(7))
        0: {setn, resetn} = 2'b01;
        1: {setn, resetn} = 2'b10;
        default: {setn, resetn} = 2'b11;
      endcase
      #2;
      if (phase >= 2)
        ->check;
    end
    #1;
    if (checks == 0)
      $display("CELL CHECK FAIL: no cell was checked");
    else if (errors == 0)
      $display("CELL CHECK PASS: %0d checks", checks);
    else
      $display("CELL CHECK FAIL: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
