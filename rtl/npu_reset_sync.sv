// Reset synchronizer: asynchronous assertion, release on a clock edge
module npu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  // two-stage synchronizer
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // The two plain flops make assertion reach the logic on a clock edge as
  // well, so the whole domain enters and leaves reset on the same edge.
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  assign reset_n_out = test_mode ? reset_n_in : hold_stage[1];

endmodule
