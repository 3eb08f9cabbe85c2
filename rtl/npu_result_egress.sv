// East output register of the result bus, one 64-bit slot per tile
module npu_result_egress (
  input  logic             clk,
  input  logic [3:0]       slot_valid,
  input  logic [3:0][63:0] slot_data,
  output logic [3:0]       res_valid,
  output logic [255:0]     res_data
);

  // The slots arrive over the long hop from the mouth stations and are
  // copied every cycle with no reset and no gate. The mouth registers are
  // reset, so these follow them one edge later.
  always_ff @(posedge clk) begin
    res_valid <= slot_valid;
    res_data <= slot_data;
  end

endmodule
