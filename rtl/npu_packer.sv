// Result packer: eight results a beat, a short last beat of a row zero-padded
module npu_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_value,
  input  logic        in_row_last,
  input  logic        in_layer_last,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_layer_last
);

  logic [2:0]  position_q;
  logic [7:0]  byte_q [7];
  logic        emit;
  logic [63:0] beat;

  assign emit = in_valid && (position_q == 3'd7 || in_row_last);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (3'(i) == position_q) begin
        beat[8 * i +: 8] = in_value;
      end else if (i < 7 && 3'(i) < position_q) begin
        beat[8 * i +: 8] = byte_q[i % 7];
      end else begin
        beat[8 * i +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 3'd0;
    end else if (emit) begin
      position_q <= 3'd0;
    end else if (in_valid) begin
      position_q <= position_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (in_valid && position_q == 3'(i)) begin
        byte_q[i] <= in_value;
      end
    end
  end

  // Output registers, data zero without a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
      res_layer_last <= 1'b0;
    end else begin
      res_valid <= emit;
      res_data <= emit ? beat : 64'd0;
      res_layer_last <= emit && in_layer_last;
    end
  end

endmodule
