// Two-stage 8x8 signed multiplier with a valid bit and the pixel tag
module npu_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic signed [7:0]  activation,
  input  logic signed [7:0]  weight,
  output logic [1:0]         stage_valid,
  output logic [1:0]         stage_tag,
  output logic signed [15:0] product
);

  logic               valid_q [2];
  logic               tag_q [2];
  logic signed [11:0] low_q;
  logic signed [11:0] high_q;
  logic signed [15:0] product_q;

  // Stage 1, the weight split into an unsigned low and a signed high nibble
  always_ff @(posedge clk) begin
    low_q <= 12'(activation * $signed({1'b0, weight[3:0]}));
    high_q <= 12'(activation * $signed(weight[7:4]));
  end

  // Stage 2
  always_ff @(posedge clk) begin
    product_q <= 16'(low_q) + (16'(high_q) <<< 4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      valid_q[1] <= valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    tag_q[1] <= tag_q[0];
  end

  assign stage_valid = {valid_q[1], valid_q[0]};
  assign stage_tag = {tag_q[1], tag_q[0]};
  assign product = product_q;

endmodule
