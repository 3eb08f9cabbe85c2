`timescale 1ps/1fs

// Four-state reset check of npu_cluster and its tiles
module reset_x_tb;

  localparam realtime PERIOD = 943.4;

  // Checking starts at the fourth edge after the resets assert, because a
  // reset may be as short as four cycles.
  localparam int RESET_EDGES = 4;
  localparam int CLUSTER_CHECKS = 10;
  localparam int CHECKS = CLUSTER_CHECKS + 4 * 8;
  localparam int NOT_YET = -1000000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_clk_en;
  logic         s_axi_awvalid;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bready;
  logic         s_axi_arvalid;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rready;
  logic         lnk_valid;
  logic [1:0]   lnk_kind;
  logic [3:0]   lnk_dest;
  logic [8:0]   lnk_addr;
  logic [255:0] lnk_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in;

  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          lnk_credit;
  wire          lnk_up;
  wire  [3:0]   res_valid;
  wire  [255:0] res_data;
  wire  [15:0]  scan_out;

  npu_cluster dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // edge count
  int edge_count = 0;
  int reset_edge = NOT_YET;

  always @(posedge clk) edge_count <= edge_count + 1;

  // AXI clock enable, high in every second cycle once the resets assert
  logic axi_running = 1'b0;

  always @(posedge clk)
    if (axi_running)
      axi_clk_en <= #(PERIOD / 4) ~axi_clk_en;

  // Checked signals. s_axi_rdata and res_data are data buses and may be X
  // while their valid is low, and scan_out carries the chains, so none of
  // them is checked. The tile's rst_n, act_valid, wgt_valid and cfg_start
  // are inputs, but X on them would spread through the whole tile.
  logic  [CHECKS-1:0] unknown;
  string              names [CHECKS];

  assign unknown[0] = (^s_axi_awready) === 1'bx;
  assign unknown[1] = (^s_axi_wready) === 1'bx;
  assign unknown[2] = (^s_axi_bvalid) === 1'bx;
  assign unknown[3] = (^s_axi_bresp) === 1'bx;
  assign unknown[4] = (^s_axi_arready) === 1'bx;
  assign unknown[5] = (^s_axi_rvalid) === 1'bx;
  assign unknown[6] = (^s_axi_rresp) === 1'bx;
  assign unknown[7] = (^lnk_credit) === 1'bx;
  assign unknown[8] = (^lnk_up) === 1'bx;
  assign unknown[9] = (^res_valid) === 1'bx;

  initial begin
    names[0] = "s_axi_awready";
    names[1] = "s_axi_wready";
    names[2] = "s_axi_bvalid";
    names[3] = "s_axi_bresp";
    names[4] = "s_axi_arready";
    names[5] = "s_axi_rvalid";
    names[6] = "s_axi_rresp";
    names[7] = "lnk_credit";
    names[8] = "lnk_up";
    names[9] = "res_valid";
  end

`define TILE_CHECKS(tile) \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 0] = (^dut.u_tile``tile.sts_busy) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 1] = (^dut.u_tile``tile.sts_stage_free) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 2] = (^dut.u_tile``tile.sts_row_release) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 3] = (^dut.u_tile``tile.res_valid) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 4] = (^dut.u_tile``tile.rst_n) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 5] = (^dut.u_tile``tile.act_valid) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 6] = (^dut.u_tile``tile.wgt_valid) === 1'bx; \
  assign unknown[CLUSTER_CHECKS + 8 * tile + 7] = (^dut.u_tile``tile.cfg_start) === 1'bx;

  `TILE_CHECKS(0)
  `TILE_CHECKS(1)
  `TILE_CHECKS(2)
  `TILE_CHECKS(3)

  initial begin
    for (int tile = 0; tile < 4; tile++) begin
      names[CLUSTER_CHECKS + 8 * tile + 0] = $sformatf("u_tile%0d.sts_busy", tile);
      names[CLUSTER_CHECKS + 8 * tile + 1] = $sformatf("u_tile%0d.sts_stage_free", tile);
      names[CLUSTER_CHECKS + 8 * tile + 2] = $sformatf("u_tile%0d.sts_row_release", tile);
      names[CLUSTER_CHECKS + 8 * tile + 3] = $sformatf("u_tile%0d.res_valid", tile);
      names[CLUSTER_CHECKS + 8 * tile + 4] = $sformatf("u_tile%0d.rst_n (in)", tile);
      names[CLUSTER_CHECKS + 8 * tile + 5] = $sformatf("u_tile%0d.act_valid (in)", tile);
      names[CLUSTER_CHECKS + 8 * tile + 6] = $sformatf("u_tile%0d.wgt_valid (in)", tile);
      names[CLUSTER_CHECKS + 8 * tile + 7] = $sformatf("u_tile%0d.cfg_start (in)", tile);
    end
  end

  // per-cycle sampling
  int first_known [CHECKS];
  int first_bad [CHECKS];
  int bad_cycles [CHECKS];
  int res_data_known = NOT_YET;
  bit checking = 1'b0;

  initial
    for (int i = 0; i < CHECKS; i++) begin
      first_known[i] = NOT_YET;
      first_bad[i] = NOT_YET;
      bad_cycles[i] = 0;
    end

  always @(negedge clk) begin
    int since_reset;
    since_reset = reset_edge == NOT_YET ? -1 : edge_count - reset_edge;
    if (reset_edge != NOT_YET && since_reset >= RESET_EDGES)
      checking = 1'b1;
    for (int i = 0; i < CHECKS; i++) begin
      if (!unknown[i] && first_known[i] == NOT_YET)
        first_known[i] = since_reset;
      if (unknown[i] && checking) begin
        if (first_bad[i] == NOT_YET)
          first_bad[i] = since_reset;
        bad_cycles[i]++;
      end
    end
    if ((^res_data) !== 1'bx && res_data_known == NOT_YET)
      res_data_known = since_reset;
  end

  // stimulus
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #(PERIOD / 4);
  endtask

  // With +payload_x the address, data and kind fields stay X behind their
  // low valids, as a master may leave them.
  task automatic drive_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    lnk_valid = 1'b0;
    if (!$test$plusargs("payload_x")) begin
      s_axi_awaddr = '0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_araddr = '0;
      lnk_kind = '0;
      lnk_dest = '0;
      lnk_addr = '0;
      lnk_data = '0;
    end
  endtask

  // lnk_up must fall in every core reset and be back after it, or the
  // outputs were never seen on both sides of a reset.
  int link_failures = 0;

  task automatic expect_link(input logic level, input string phase);
    if (lnk_up !== level) begin
      $display("RESETX lnk_up is %b at the end of %s, expected %b", lnk_up, phase, level);
      link_failures++;
    end
  endtask

  int failures;
  string reason;

  initial begin
    $timeformat(-15, 0, " fs", 0);
    wait_cycles(6);

    // both resets, inputs still X
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    reset_edge = edge_count;
    $display("RESETX resets asserted at %0.1f ps, after edge %0d", $realtime, edge_count);
    axi_clk_en = 1'b0;
    axi_running = 1'b1;

    wait_cycles(RESET_EDGES);
    $display("RESETX checking from %t", $realtime - PERIOD / 4);
    drive_idle();
    wait_cycles(8);
    expect_link(1'b0, "the first reset");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("RESETX resets released at edge %0d", edge_count - reset_edge);
    wait_cycles(80);
    expect_link(1'b1, "the first release");

    // core reset alone
    rst_n = 1'b0;
    $display("RESETX rst_n alone asserted at edge %0d", edge_count - reset_edge);
    wait_cycles(8);
    expect_link(1'b0, "the core reset");
    rst_n = 1'b1;
    wait_cycles(60);
    expect_link(1'b1, "the core release");

    // AXI reset alone
    axi_rst_n = 1'b0;
    $display("RESETX axi_rst_n alone asserted at edge %0d", edge_count - reset_edge);
    wait_cycles(8);
    axi_rst_n = 1'b1;
    wait_cycles(60);
    expect_link(1'b1, "the AXI release");

    // report
    $display("RESETX edges counted from the first assertion of rst_n and axi_rst_n, checked from edge %0d to %0d",
             RESET_EDGES, edge_count - reset_edge);
    failures = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (first_known[i] == NOT_YET)
        $display("RESETX CHECK %-28s never known", names[i]);
      else if (first_known[i] < 0)
        $display("RESETX CHECK %-28s known before the reset", names[i]);
      else
        $display("RESETX CHECK %-28s known from edge %0d", names[i], first_known[i]);
      if (bad_cycles[i] > 0) begin
        $display("RESETX BAD %-28s X or Z at edge %0d, %0d cycles in all", names[i], first_bad[i], bad_cycles[i]);
        failures++;
        if (failures == 1)
          reason = $sformatf("%s X or Z at edge %0d", names[i], first_bad[i]);
      end
    end
    if (res_data_known == NOT_YET)
      $display("RESETX INFO res_data (not checked) never known");
    else if (res_data_known < 0)
      $display("RESETX INFO res_data (not checked) known before the reset");
    else
      $display("RESETX INFO res_data (not checked) known from edge %0d", res_data_known);
    $display("RESETX checked %0d signals", CHECKS);

    if (failures > 0)
      $display("RESET X FAIL: %0d signals X or Z after reset, first %s", failures, reason);
    else if (link_failures > 0)
      $display("RESET X FAIL: lnk_up wrong at the end of %0d reset phases", link_failures);
    else
      $display("RESET X PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 1000);
    $display("RESET X FAIL: bench time-out");
    $finish;
  end

endmodule
