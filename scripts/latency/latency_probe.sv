// Event probes bound into the cluster, the tiles and the feature banks. Each
// prints one line per event with its time, so that measure_latency.py can
// count the edges between a link beat and its bank write, and between a tile
// result register and the east edge.
//
// The same binds serve the RTL and the gate-level netlists. Every probe sits
// on a port or a macro pin, and these keep their names through synthesis:
// the cluster's link and result ports, the tile's res_valid port (driven by
// the packer's result register) and the clk, ce_in and we_in pins of each
// fakeram_256x64. Each probe samples at the clock edge, as the register or
// macro behind it does, so it fires at the same edge in either view.

// Events are counted only while the cluster's rst_n port is high. In the
// two-state netlist simulation the flops start with QN low, so the bank
// enables read high for a few edges until the synchronous reset reaches them.
package latency_probe_state;
  bit counting = 1'b0;
endpackage

module latency_cluster_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         lnk_valid,
  input logic [1:0]   lnk_kind,
  input logic [3:0]   lnk_dest,
  input logic         lnk_up,
  input logic [3:0]   res_valid,
  input logic [255:0] res_data
);

  always @(rst_n)
    latency_probe_state::counting = rst_n;

  always @(posedge clk) begin
    if (latency_probe_state::counting && lnk_valid && lnk_up && !lnk_kind[1])
      $display("LATENCY ACT %0.4f %h", $realtime, lnk_dest);
    for (int tile = 0; tile < 4; tile++)
      if (latency_probe_state::counting && res_valid[tile])
        $display("LATENCY EAST %0.4f %0d %h", $realtime, tile, res_data[64*tile +: 64]);
  end

endmodule

module latency_tile_probe (
  input logic        clk,
  input logic        res_valid,
  input logic [63:0] res_data
);

  always @(posedge clk)
    if (latency_probe_state::counting && res_valid)
      $display("LATENCY TILERES %0.4f %m %h", $realtime, res_data);

endmodule

module latency_bank_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk)
    if (latency_probe_state::counting && ce_in && we_in)
      $display("LATENCY BANKW %0.4f %m", $realtime);

endmodule

module latency_binds;

  bind npu_cluster latency_cluster_probe u_latency_probe (.*);
  bind npu_tile latency_tile_probe u_latency_probe (.*);
  bind fakeram_256x64 latency_bank_probe u_latency_probe (.*);

endmodule
