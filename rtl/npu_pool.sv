// 2x2 max pooling over output rows 0 and 1 of a channel. Row 0's horizontal
// maxima are shifted into a row buffer, and row 1 combines its own with the
// entry that has reached position WIDTH/2-1. Without pooling, values pass.
module npu_pool
  import npu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pool,
  input  logic [6:0] half_width,
  input  logic       in_valid,
  input  logic [7:0] in_value,
  input  logic       in_row,
  input  logic       in_odd,
  input  logic       in_row_last,
  input  logic       in_layer_last,
  output logic       out_valid,
  output logic [7:0] out_value,
  output logic       out_row_last,
  output logic       out_layer_last
);

  localparam int DEPTH = 2 * SLOT_WORDS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  function automatic logic [7:0] maximum(logic [7:0] left, logic [7:0] right);
    return $signed(left) > $signed(right) ? left : right;
  endfunction

  // Even column of the pair
  logic [7:0] even_q;

  always_ff @(posedge clk) begin
    if (in_valid && !in_odd) begin
      even_q <= in_value;
    end
  end

  // Row buffer, a shift register read at a fixed tap
  logic                  shift_enable;
  logic                  row_clk;
  logic [7:0]            row_q [DEPTH];
  logic [INDEX_BITS-1:0] tap_q;
  logic [7:0]            pair_max;
  logic [7:0]            block_max;

  assign pair_max = maximum(even_q, in_value);
  assign block_max = maximum(pair_max, row_q[tap_q]);
  assign shift_enable = pool && in_valid && in_odd;

  always_ff @(posedge clk) begin
    tap_q <= INDEX_BITS'(half_width - 7'd1);
  end

  npu_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (shift_enable),
    .test_mode(test_mode),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q[0] <= pair_max;
    for (int i = 1; i < DEPTH; i++) begin
      row_q[i] <= row_q[i - 1];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_row_last <= 1'b0;
      out_layer_last <= 1'b0;
    end else begin
      out_valid <= in_valid && (!pool || (in_odd && in_row));
      out_row_last <= in_row_last;
      out_layer_last <= in_layer_last;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= pool ? block_max : in_value;
  end

endmodule
