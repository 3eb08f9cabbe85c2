// Tile control: layer start and busy, and the drain order of finished sums.
// The drain walks the pixels in result order and hands one group's sum a
// cycle to the requantizer once that group reports the pixel done. Taking a
// channel's last sum frees its staging buffer.
module npu_tile_ctrl
  import npu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [7:0]                 width,
  input  logic [8:0]                 ochan,
  input  logic [7:0]                 rounds,
  input  logic [2*GROUPS-1:0]        done,
  input  logic                       last_beat,
  output logic                       init,
  output logic                       busy,
  output logic                       take,
  output logic [$clog2(GROUPS)-1:0]  take_group,
  output logic                       take_tag,
  output logic                       take_stage,
  output logic                       take_row,
  output logic                       take_odd,
  output logic                       take_row_last,
  output logic                       take_layer_last,
  output logic                       stage_free
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  // Start and busy
  logic init_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      init_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end else if (last_beat) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign init = init_q;
  assign busy = busy_q;

  // Derived configuration, settled before init
  logic [7:0] width_last_q;
  logic [8:0] ochan_last_q;
  logic [7:0] rounds_last_q;

  always_ff @(posedge clk) begin
    width_last_q <= width - 8'd1;
    ochan_last_q <= ochan - 9'd1;
    rounds_last_q <= rounds - 8'd1;
  end

  // Drain position
  logic                  draining_q;
  logic [GROUP_BITS-1:0] group_q;
  logic                  tag_q;
  logic [7:0]            column_q;
  logic                  orow_q;
  logic [8:0]            chan_q;
  logic [7:0]            round_q;
  logic                  stage_q;

  logic group_done;
  logic row_last;
  logic chan_last;
  logic layer_last;

  assign row_last = column_q == width_last_q;
  assign chan_last = row_last && orow_q;
  assign layer_last = chan_last && chan_q == ochan_last_q && round_q == rounds_last_q;
  always_comb begin
    group_done = 1'b0;
    for (int index = 0; index < GROUPS; index++) begin
      if (32'(group_q) == index) begin
        group_done = done[2 * index + 32'(tag_q)];
      end
    end
  end

  assign take = draining_q && group_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
      group_q <= '0;
      tag_q <= 1'b0;
      column_q <= 8'd0;
      orow_q <= 1'b0;
      chan_q <= 9'd0;
      round_q <= 8'd0;
      stage_q <= 1'b0;
    end else if (init_q) begin
      draining_q <= 1'b1;
      group_q <= '0;
      tag_q <= 1'b0;
      column_q <= 8'd0;
      orow_q <= 1'b0;
      chan_q <= 9'd0;
      round_q <= 8'd0;
    end else if (take) begin
      if (32'(group_q) == GROUPS - 1) begin
        group_q <= '0;
        tag_q <= !tag_q;
      end else begin
        group_q <= group_q + 1'b1;
      end
      column_q <= row_last ? 8'd0 : column_q + 8'd1;
      if (row_last) begin
        orow_q <= !orow_q;
      end
      if (chan_last) begin
        chan_q <= chan_q == ochan_last_q ? 9'd0 : chan_q + 9'd1;
        stage_q <= !stage_q;
      end
      if (chan_last && chan_q == ochan_last_q) begin
        round_q <= round_q + 8'd1;
      end
      if (layer_last) begin
        draining_q <= 1'b0;
      end
    end
  end

  assign take_group = group_q;
  assign take_tag = tag_q;
  assign take_stage = stage_q;
  assign take_row = orow_q;
  assign take_odd = column_q[0];
  assign take_row_last = row_last;
  assign take_layer_last = layer_last;
  assign stage_free = take && chan_last;

  // The checks wait for the first reset, because the registers hold
  // whatever the simulator started them with until then.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Drain checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(take && row_last && 32'(group_q) != GROUPS - 1))
        else $error("row ends inside a pixel group");
      assert (!(start && busy_q))
        else $error("layer started while busy");
    end
  end
`endif

endmodule
