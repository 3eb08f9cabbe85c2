// West link ingress: the beat register at the west edge, lnk_up and the
// credit return. Beats are taken only while lnk_up is high. Activation beats
// leave on the act bus with one valid per tile, weight beats go to the store
// in the same cycle as they are sampled, and every accepted beat returns its
// credit three edges after its capture, once it has been written.
module npu_link_ingress
  import npu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         lnk_valid,
  input  logic [1:0]   lnk_kind,
  input  logic [3:0]   lnk_dest,
  input  logic [4:0]   lnk_offset,
  input  logic [255:0] lnk_data,
  output logic         lnk_credit,
  output logic         lnk_up,

  output logic         weight_write,

  output logic [3:0]   act_valid,
  output logic         act_last,
  output logic [4:0]   act_addr,
  output logic [255:0] beat_data
);

  localparam logic [3:0] INITIAL_CREDITS = 4'(LINK_CREDITS);

  logic       beat_accepted;
  logic       beat_clk;
  logic [2:0] beat_stage;
  logic       tiles_released;
  logic       credit_grant;
  logic       credit_due;
  logic [3:0] credits_owed;

  assign beat_accepted = lnk_valid & lnk_up;
  assign weight_write = beat_accepted & lnk_kind[1];

  // beat register
  npu_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (lnk_valid),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= lnk_data;
    act_last <= lnk_kind[0];
    act_addr <= lnk_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= '0;
    end else begin
      act_valid <= lnk_dest & {4{beat_accepted & ~lnk_kind[1]}};
    end
  end

  // link up
  // The tiles take their reset from a register in each mouth station, one
  // edge behind ours. tiles_released follows the same edge, so lnk_up rises
  // one edge after every tile has left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_released <= 1'b0;
      lnk_up <= 1'b0;
    end else begin
      tiles_released <= 1'b1;
      lnk_up <= tiles_released;
    end
  end

  // credit return
  assign credit_grant = tiles_released & ~lnk_up;
  assign credit_due = credit_grant | (credits_owed != 4'd0) | beat_stage[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_stage <= '0;
      credits_owed <= '0;
      lnk_credit <= 1'b0;
    end else begin
      beat_stage <= {beat_stage[1:0], beat_accepted};
      credits_owed <= credits_owed + (credit_grant ? INITIAL_CREDITS : 4'd0) + {3'd0, beat_stage[2]} - {3'd0, credit_due};
      lnk_credit <= credit_due;
    end
  end

endmodule
