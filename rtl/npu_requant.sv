// Shared requantizer: one pixel sum a cycle is scaled by the channel's 16-bit
// scale, rounded, shifted and clamped to int8. The 32x16 product is formed as
// sixteen Baugh-Wooley rows reduced in carry-save form in the first stage, the
// second stage adds the rounding constant and resolves the carries in 49 bits,
// and the third shifts and clamps.
module npu_requant
  import npu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      relu,
  input  logic                      take,
  input  logic [$clog2(GROUPS)-1:0] take_group,
  input  logic                      take_tag,
  input  logic                      take_stage,
  input  logic [3:0]                take_meta,
  input  logic [64*GROUPS-1:0]      accumulator,
  input  logic [31:0]               scale,
  input  logic [11:0]               shift,
  output logic                      out_valid,
  output logic [7:0]                out_value,
  output logic [3:0]                out_meta
);

  // One level of carry-save addition, {carry, sum}
  function automatic logic [97:0] compress(logic [48:0] a, logic [48:0] b, logic [48:0] c);
    logic [48:0] carry;

    carry = {(a[47:0] & b[47:0]) | (a[47:0] & c[47:0]) | (b[47:0] & c[47:0]), 1'b0};
    return {carry, a ^ b ^ c};
  endfunction

  // Stage 0, the taken sum and its channel's parameters
  logic        valid_q [4];
  logic [3:0]  meta_take_q;
  logic [3:0]  meta_q [3];
  logic        take_clk;
  logic [31:0] taken_sum;
  logic [31:0] sum_q;
  logic [15:0] scale_q;
  logic [5:0]  shift_take_q;

  always_comb begin
    taken_sum = 32'd0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int tag = 0; tag < 2; tag++) begin
        if (32'(take_group) == group && take_tag == 1'(tag)) begin
          taken_sum = accumulator[64 * group + 32 * tag +: 32];
        end
      end
    end
  end

  npu_clock_gate u_take_gate (
    .clk      (clk),
    .enable   (take),
    .test_mode(test_mode),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    sum_q <= taken_sum;
    scale_q <= take_stage ? scale[31:16] : scale[15:0];
    shift_take_q <= take_stage ? shift[11:6] : shift[5:0];
    meta_take_q <= take_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[0] <= take;
      for (int stage = 1; stage < 4; stage++) begin
        valid_q[stage] <= valid_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    meta_q[0] <= meta_take_q;
    meta_q[1] <= meta_q[0];
    meta_q[2] <= meta_q[1];
  end

  // Stage 1, partial product rows and carry-save reduction. The sign bit of
  // every row is inverted and the constant 2^48 + 2^47 + 2^31 makes up for
  // it, so no row needs sign extension (arithmetic is modulo 2^49).
  logic [48:0]  product_row [17];
  logic [48:0]  level_one [12];
  logic [48:0]  level_two [8];
  logic [48:0]  level_three [6];
  logic [48:0]  level_four [4];
  logic [48:0]  level_five [3];
  logic [97:0]  reduced;
  logic [48:0]  product_sum_q;
  logic [48:0]  product_carry_q;
  logic [5:0]   shift_product_q;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      product_row[row] = 49'(({!(scale_q[row] && sum_q[31]), sum_q[30:0] & {31{scale_q[row]}}}) << row);
    end
    product_row[16] = 49'h1_8000_8000_0000;

    for (int triple = 0; triple < 5; triple++) begin
      {level_one[2 * triple + 1], level_one[2 * triple]} = compress(product_row[3 * triple], product_row[3 * triple + 1], product_row[3 * triple + 2]);
    end
    level_one[10] = product_row[15];
    level_one[11] = product_row[16];

    for (int triple = 0; triple < 4; triple++) begin
      {level_two[2 * triple + 1], level_two[2 * triple]} = compress(level_one[3 * triple], level_one[3 * triple + 1], level_one[3 * triple + 2]);
    end

    for (int triple = 0; triple < 2; triple++) begin
      {level_three[2 * triple + 1], level_three[2 * triple]} = compress(level_two[3 * triple], level_two[3 * triple + 1], level_two[3 * triple + 2]);
    end
    level_three[4] = level_two[6];
    level_three[5] = level_two[7];

    for (int triple = 0; triple < 2; triple++) begin
      {level_four[2 * triple + 1], level_four[2 * triple]} = compress(level_three[3 * triple], level_three[3 * triple + 1], level_three[3 * triple + 2]);
    end

    {level_five[1], level_five[0]} = compress(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];

    reduced = compress(level_five[0], level_five[1], level_five[2]);
  end

  always_ff @(posedge clk) begin
    product_sum_q <= reduced[48:0];
    product_carry_q <= reduced[97:49];
    shift_product_q <= shift_take_q;
  end

  // Stage 2, rounding constant and carry resolution
  logic [48:0] round_constant;
  logic [97:0] rounded_pair;
  logic [48:0] rounded_q;
  logic [5:0]  shift_rounded_q;

  always_comb begin
    round_constant = 49'd0;
    if (shift_product_q != 6'd0) begin
      round_constant[shift_product_q - 6'd1] = 1'b1;
    end
    rounded_pair = compress(product_sum_q, product_carry_q, round_constant);
  end

  always_ff @(posedge clk) begin
    rounded_q <= rounded_pair[48:0] + rounded_pair[97:49];
    shift_rounded_q <= shift_product_q;
  end

  // Stage 3, arithmetic shift and clamp
  logic signed [48:0] shifted;
  logic               above;
  logic               below;
  logic [7:0]         value_q;

  assign shifted = $signed(rounded_q) >>> shift_rounded_q;
  assign above = !shifted[48] && |shifted[47:7];
  assign below = relu ? shifted[48] : shifted[48] && !(&shifted[47:7]);

  always_ff @(posedge clk) begin
    if (above) begin
      value_q <= 8'd127;
    end else if (below) begin
      value_q <= relu ? 8'd0 : 8'h80;
    end else begin
      value_q <= shifted[7:0];
    end
  end

  assign out_valid = valid_q[3];
  assign out_value = value_q;
  assign out_meta = meta_q[2];

endmodule
