// Mouth station above one tile: registers between the long buses and the tile
module npu_mouth (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // strip side
  input  logic         bus_act_valid,
  input  logic         bus_act_last,
  input  logic [4:0]   bus_act_addr,
  input  logic [255:0] bus_act_data,
  input  logic         bus_wgt_valid,
  input  logic [1:0]   bus_wgt_kind,
  input  logic [5:0]   bus_wgt_addr,
  input  logic [255:0] bus_wgt_data,
  input  logic [7:0]   bus_cfg_width,
  input  logic [3:0]   bus_cfg_cblocks,
  input  logic [8:0]   bus_cfg_ochan,
  input  logic [7:0]   bus_cfg_rounds,
  input  logic         bus_cfg_pool,
  input  logic         bus_cfg_relu,
  input  logic         bus_cfg_start,
  output logic         bus_sts_busy,
  output logic         bus_sts_stage_free,
  output logic         bus_sts_row_release,
  output logic         bus_res_valid,
  output logic [63:0]  bus_res_data,

  // tile side
  output logic         tile_rst_n,
  output logic         tile_act_valid,
  output logic         tile_act_last,
  output logic [4:0]   tile_act_addr,
  output logic [255:0] tile_act_data,
  output logic         tile_wgt_valid,
  output logic [1:0]   tile_wgt_kind,
  output logic [5:0]   tile_wgt_addr,
  output logic [255:0] tile_wgt_data,
  output logic [7:0]   tile_cfg_width,
  output logic [3:0]   tile_cfg_cblocks,
  output logic [8:0]   tile_cfg_ochan,
  output logic [7:0]   tile_cfg_rounds,
  output logic         tile_cfg_pool,
  output logic         tile_cfg_relu,
  output logic         tile_cfg_start,
  input  logic         tile_sts_busy,
  input  logic         tile_sts_stage_free,
  input  logic         tile_sts_row_release,
  input  logic         tile_res_valid,
  input  logic [63:0]  tile_res_data
);

  logic act_clk;
  logic wgt_clk;

  // Inputs from the strip arrive at the end of a long hop, so nothing but
  // a clock enable sits in front of these registers. The valids and the
  // start pulse come from registers that the core reset clears, so these
  // copies need no reset of their own.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_act_valid <= bus_act_valid;
    tile_wgt_valid <= bus_wgt_valid;
    tile_cfg_start <= bus_cfg_start;
    tile_cfg_width <= bus_cfg_width;
    tile_cfg_cblocks <= bus_cfg_cblocks;
    tile_cfg_ochan <= bus_cfg_ochan;
    tile_cfg_rounds <= bus_cfg_rounds;
    tile_cfg_pool <= bus_cfg_pool;
    tile_cfg_relu <= bus_cfg_relu;
  end

  // activation word
  npu_clock_gate u_act_gate (
    .clk      (clk),
    .enable   (bus_act_valid),
    .test_mode(test_mode),
    .gated_clk(act_clk)
  );

  always_ff @(posedge act_clk) begin
    tile_act_last <= bus_act_last;
    tile_act_addr <= bus_act_addr;
    tile_act_data <= bus_act_data;
  end

  // weight word
  npu_clock_gate u_wgt_gate (
    .clk      (clk),
    .enable   (bus_wgt_valid),
    .test_mode(test_mode),
    .gated_clk(wgt_clk)
  );

  always_ff @(posedge wgt_clk) begin
    tile_wgt_kind <= bus_wgt_kind;
    tile_wgt_addr <= bus_wgt_addr;
    tile_wgt_data <= bus_wgt_data;
  end

  // status and result
  // The top's core reset clears these an edge ahead of the tile's own, so a
  // result that is still leaving the tile while reset asserts is dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_sts_busy <= 1'b0;
      bus_sts_stage_free <= 1'b0;
      bus_sts_row_release <= 1'b0;
      bus_res_valid <= 1'b0;
      bus_res_data <= '0;
    end else begin
      bus_sts_busy <= tile_sts_busy;
      bus_sts_stage_free <= tile_sts_stage_free;
      bus_sts_row_release <= tile_sts_row_release;
      bus_res_valid <= tile_res_valid;
      bus_res_data <= tile_res_data;
    end
  end

endmodule
