// Cluster top: link ingress, weight store and broadcast in the west bay,
// the long buses with one mouth station per tile, the AXI4-Lite registers
// and layer control, and the result egress at the east edge. Activation and
// weight words reach every tile over the same number of edges, and so do
// the results on their way to the east bus.
module npu_cluster
  import npu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_en,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // west link
  input  logic         lnk_valid,
  input  logic [1:0]   lnk_kind,
  input  logic [3:0]   lnk_dest,
  input  logic [8:0]   lnk_addr,
  input  logic [255:0] lnk_data,
  output logic         lnk_credit,
  output logic         lnk_up,

  // east result bus
  output logic [3:0]   res_valid,
  output logic [255:0] res_data,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst_n;
  logic axi_reset_n;

  // link and act bus
  logic         weight_write;
  logic [3:0]   act_valid;
  logic         act_last;
  logic [4:0]   act_addr;
  logic [255:0] beat_data;

  // store and weight bus
  logic         read_request;
  logic         read_half;
  logic [7:0]   read_address;
  logic [1:0]   read_kind;
  logic [5:0]   read_tag;
  logic         read_granted;
  logic [1:0]   half_clear;
  logic [1:0]   half_full;
  logic         record_sent;
  logic         wgt_valid;
  logic [1:0]   wgt_kind;
  logic [5:0]   wgt_addr;
  logic [255:0] wgt_data;

  // registers and control
  logic             start_request;
  logic [7:0]       reg_width;
  logic [3:0]       reg_cblocks;
  logic [8:0]       reg_ochan;
  logic [7:0]       reg_rounds;
  logic             reg_pool;
  logic             reg_relu;
  logic [7:0]       reg_half_channels;
  logic             cfg_start;
  logic [7:0]       cfg_width;
  logic [3:0]       cfg_cblocks;
  logic [8:0]       cfg_ochan;
  logic [7:0]       cfg_rounds;
  logic             cfg_pool;
  logic             cfg_relu;
  logic [7:0]       cfg_half_channels;
  logic             busy;
  logic [3:0]       busy_tiles;
  logic [3:0][15:0] rows_released;
  logic [15:0]      channels_sent;

  // mouth stations, strip side
  logic [3:0]       sts_busy;
  logic [3:0]       sts_stage_free;
  logic [3:0]       sts_row_release;
  logic [3:0]       slot_valid;
  logic [3:0][63:0] slot_data;

  // mouth stations, tile side
  logic [3:0]        tile_rst_n;
  logic [3:0]        tile_act_valid;
  logic [3:0]        tile_act_last;
  logic [3:0][4:0]   tile_act_addr;
  logic [3:0][255:0] tile_act_data;
  logic [3:0]        tile_wgt_valid;
  logic [3:0][1:0]   tile_wgt_kind;
  logic [3:0][5:0]   tile_wgt_addr;
  logic [3:0][255:0] tile_wgt_data;
  logic [3:0][7:0]   tile_cfg_width;
  logic [3:0][3:0]   tile_cfg_cblocks;
  logic [3:0][8:0]   tile_cfg_ochan;
  logic [3:0][7:0]   tile_cfg_rounds;
  logic [3:0]        tile_cfg_pool;
  logic [3:0]        tile_cfg_relu;
  logic [3:0]        tile_cfg_start;
  logic [3:0]        tile_sts_busy;
  logic [3:0]        tile_sts_stage_free;
  logic [3:0]        tile_sts_row_release;
  logic [3:0]        tile_res_valid;
  logic [3:0][63:0]  tile_res_data;

  // The tile chains are joined to the top's own chains when scan is
  // stitched on the netlist. Until then their outputs are left here.
  logic [3:0][3:0]   unused_tile_scan_out;

  // resets
  npu_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_rst_n)
  );

  npu_reset_sync u_axi_reset (
    .clk        (clk),
    .reset_n_in (axi_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(axi_reset_n)
  );

  // west bay
  npu_link_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .lnk_valid   (lnk_valid),
    .lnk_kind    (lnk_kind),
    .lnk_dest    (lnk_dest),
    .lnk_offset  (lnk_addr[4:0]),
    .lnk_data    (lnk_data),
    .lnk_credit  (lnk_credit),
    .lnk_up      (lnk_up),
    .weight_write(weight_write),
    .act_valid   (act_valid),
    .act_last    (act_last),
    .act_addr    (act_addr),
    .beat_data   (beat_data)
  );

  npu_weight_store u_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write_request(weight_write),
    .write_close  (lnk_kind[0]),
    .write_address(lnk_addr),
    .write_data   (beat_data),
    .read_request (read_request),
    .read_half    (read_half),
    .read_address (read_address),
    .read_kind    (read_kind),
    .read_tag     (read_tag),
    .read_granted (read_granted),
    .half_clear   (half_clear),
    .half_full    (half_full),
    .wgt_valid    (wgt_valid),
    .wgt_kind     (wgt_kind),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data)
  );

  npu_broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .layer_start        (cfg_start),
    .layer_cblocks      (cfg_cblocks),
    .layer_ochan        (cfg_ochan),
    .layer_rounds       (cfg_rounds),
    .layer_half_channels(cfg_half_channels),
    .stage_free         (sts_stage_free),
    .half_full          (half_full),
    .read_request       (read_request),
    .read_half          (read_half),
    .read_address       (read_address),
    .read_kind          (read_kind),
    .read_tag           (read_tag),
    .read_granted       (read_granted),
    .half_clear         (half_clear),
    .record_sent        (record_sent)
  );

  // registers and layer control
  npu_axi_regs u_axi (
    .clk              (clk),
    .rst_n            (axi_reset_n),
    .axi_clk_en       (axi_clk_en),
    .test_mode        (test_mode),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .busy             (busy),
    .link_up          (lnk_up),
    .core_reset       (~core_rst_n),
    .half_full        (half_full),
    .busy_tiles       (busy_tiles),
    .rows_released    (rows_released),
    .channels_sent    (channels_sent),
    .start_request    (start_request),
    .reg_width        (reg_width),
    .reg_cblocks      (reg_cblocks),
    .reg_ochan        (reg_ochan),
    .reg_rounds       (reg_rounds),
    .reg_pool         (reg_pool),
    .reg_relu         (reg_relu),
    .reg_half_channels(reg_half_channels)
  );

  npu_top_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_request    (start_request),
    .reg_width        (reg_width),
    .reg_cblocks      (reg_cblocks),
    .reg_ochan        (reg_ochan),
    .reg_rounds       (reg_rounds),
    .reg_pool         (reg_pool),
    .reg_relu         (reg_relu),
    .reg_half_channels(reg_half_channels),
    .tile_busy        (sts_busy),
    .tile_row_release (sts_row_release),
    .record_sent      (record_sent),
    .cfg_start        (cfg_start),
    .cfg_width        (cfg_width),
    .cfg_cblocks      (cfg_cblocks),
    .cfg_ochan        (cfg_ochan),
    .cfg_rounds       (cfg_rounds),
    .cfg_pool         (cfg_pool),
    .cfg_relu         (cfg_relu),
    .cfg_half_channels(cfg_half_channels),
    .busy             (busy),
    .busy_tiles       (busy_tiles),
    .rows_released    (rows_released),
    .channels_sent    (channels_sent)
  );

  // mouth stations, west to east

  npu_mouth u_mouth0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .bus_act_valid       (act_valid[0]),
    .bus_act_last        (act_last),
    .bus_act_addr        (act_addr),
    .bus_act_data        (beat_data),
    .bus_wgt_valid       (wgt_valid),
    .bus_wgt_kind        (wgt_kind),
    .bus_wgt_addr        (wgt_addr),
    .bus_wgt_data        (wgt_data),
    .bus_cfg_width       (cfg_width),
    .bus_cfg_cblocks     (cfg_cblocks),
    .bus_cfg_ochan       (cfg_ochan),
    .bus_cfg_rounds      (cfg_rounds),
    .bus_cfg_pool        (cfg_pool),
    .bus_cfg_relu        (cfg_relu),
    .bus_cfg_start       (cfg_start),
    .bus_sts_busy        (sts_busy[0]),
    .bus_sts_stage_free  (sts_stage_free[0]),
    .bus_sts_row_release (sts_row_release[0]),
    .bus_res_valid       (slot_valid[0]),
    .bus_res_data        (slot_data[0]),
    .tile_rst_n          (tile_rst_n[0]),
    .tile_act_valid      (tile_act_valid[0]),
    .tile_act_last       (tile_act_last[0]),
    .tile_act_addr       (tile_act_addr[0]),
    .tile_act_data       (tile_act_data[0]),
    .tile_wgt_valid      (tile_wgt_valid[0]),
    .tile_wgt_kind       (tile_wgt_kind[0]),
    .tile_wgt_addr       (tile_wgt_addr[0]),
    .tile_wgt_data       (tile_wgt_data[0]),
    .tile_cfg_width      (tile_cfg_width[0]),
    .tile_cfg_cblocks    (tile_cfg_cblocks[0]),
    .tile_cfg_ochan      (tile_cfg_ochan[0]),
    .tile_cfg_rounds     (tile_cfg_rounds[0]),
    .tile_cfg_pool       (tile_cfg_pool[0]),
    .tile_cfg_relu       (tile_cfg_relu[0]),
    .tile_cfg_start      (tile_cfg_start[0]),
    .tile_sts_busy       (tile_sts_busy[0]),
    .tile_sts_stage_free (tile_sts_stage_free[0]),
    .tile_sts_row_release(tile_sts_row_release[0]),
    .tile_res_valid      (tile_res_valid[0]),
    .tile_res_data       (tile_res_data[0])
  );

  npu_mouth u_mouth1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .bus_act_valid       (act_valid[1]),
    .bus_act_last        (act_last),
    .bus_act_addr        (act_addr),
    .bus_act_data        (beat_data),
    .bus_wgt_valid       (wgt_valid),
    .bus_wgt_kind        (wgt_kind),
    .bus_wgt_addr        (wgt_addr),
    .bus_wgt_data        (wgt_data),
    .bus_cfg_width       (cfg_width),
    .bus_cfg_cblocks     (cfg_cblocks),
    .bus_cfg_ochan       (cfg_ochan),
    .bus_cfg_rounds      (cfg_rounds),
    .bus_cfg_pool        (cfg_pool),
    .bus_cfg_relu        (cfg_relu),
    .bus_cfg_start       (cfg_start),
    .bus_sts_busy        (sts_busy[1]),
    .bus_sts_stage_free  (sts_stage_free[1]),
    .bus_sts_row_release (sts_row_release[1]),
    .bus_res_valid       (slot_valid[1]),
    .bus_res_data        (slot_data[1]),
    .tile_rst_n          (tile_rst_n[1]),
    .tile_act_valid      (tile_act_valid[1]),
    .tile_act_last       (tile_act_last[1]),
    .tile_act_addr       (tile_act_addr[1]),
    .tile_act_data       (tile_act_data[1]),
    .tile_wgt_valid      (tile_wgt_valid[1]),
    .tile_wgt_kind       (tile_wgt_kind[1]),
    .tile_wgt_addr       (tile_wgt_addr[1]),
    .tile_wgt_data       (tile_wgt_data[1]),
    .tile_cfg_width      (tile_cfg_width[1]),
    .tile_cfg_cblocks    (tile_cfg_cblocks[1]),
    .tile_cfg_ochan      (tile_cfg_ochan[1]),
    .tile_cfg_rounds     (tile_cfg_rounds[1]),
    .tile_cfg_pool       (tile_cfg_pool[1]),
    .tile_cfg_relu       (tile_cfg_relu[1]),
    .tile_cfg_start      (tile_cfg_start[1]),
    .tile_sts_busy       (tile_sts_busy[1]),
    .tile_sts_stage_free (tile_sts_stage_free[1]),
    .tile_sts_row_release(tile_sts_row_release[1]),
    .tile_res_valid      (tile_res_valid[1]),
    .tile_res_data       (tile_res_data[1])
  );

  npu_mouth u_mouth2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .bus_act_valid       (act_valid[2]),
    .bus_act_last        (act_last),
    .bus_act_addr        (act_addr),
    .bus_act_data        (beat_data),
    .bus_wgt_valid       (wgt_valid),
    .bus_wgt_kind        (wgt_kind),
    .bus_wgt_addr        (wgt_addr),
    .bus_wgt_data        (wgt_data),
    .bus_cfg_width       (cfg_width),
    .bus_cfg_cblocks     (cfg_cblocks),
    .bus_cfg_ochan       (cfg_ochan),
    .bus_cfg_rounds      (cfg_rounds),
    .bus_cfg_pool        (cfg_pool),
    .bus_cfg_relu        (cfg_relu),
    .bus_cfg_start       (cfg_start),
    .bus_sts_busy        (sts_busy[2]),
    .bus_sts_stage_free  (sts_stage_free[2]),
    .bus_sts_row_release (sts_row_release[2]),
    .bus_res_valid       (slot_valid[2]),
    .bus_res_data        (slot_data[2]),
    .tile_rst_n          (tile_rst_n[2]),
    .tile_act_valid      (tile_act_valid[2]),
    .tile_act_last       (tile_act_last[2]),
    .tile_act_addr       (tile_act_addr[2]),
    .tile_act_data       (tile_act_data[2]),
    .tile_wgt_valid      (tile_wgt_valid[2]),
    .tile_wgt_kind       (tile_wgt_kind[2]),
    .tile_wgt_addr       (tile_wgt_addr[2]),
    .tile_wgt_data       (tile_wgt_data[2]),
    .tile_cfg_width      (tile_cfg_width[2]),
    .tile_cfg_cblocks    (tile_cfg_cblocks[2]),
    .tile_cfg_ochan      (tile_cfg_ochan[2]),
    .tile_cfg_rounds     (tile_cfg_rounds[2]),
    .tile_cfg_pool       (tile_cfg_pool[2]),
    .tile_cfg_relu       (tile_cfg_relu[2]),
    .tile_cfg_start      (tile_cfg_start[2]),
    .tile_sts_busy       (tile_sts_busy[2]),
    .tile_sts_stage_free (tile_sts_stage_free[2]),
    .tile_sts_row_release(tile_sts_row_release[2]),
    .tile_res_valid      (tile_res_valid[2]),
    .tile_res_data       (tile_res_data[2])
  );

  npu_mouth u_mouth3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .bus_act_valid       (act_valid[3]),
    .bus_act_last        (act_last),
    .bus_act_addr        (act_addr),
    .bus_act_data        (beat_data),
    .bus_wgt_valid       (wgt_valid),
    .bus_wgt_kind        (wgt_kind),
    .bus_wgt_addr        (wgt_addr),
    .bus_wgt_data        (wgt_data),
    .bus_cfg_width       (cfg_width),
    .bus_cfg_cblocks     (cfg_cblocks),
    .bus_cfg_ochan       (cfg_ochan),
    .bus_cfg_rounds      (cfg_rounds),
    .bus_cfg_pool        (cfg_pool),
    .bus_cfg_relu        (cfg_relu),
    .bus_cfg_start       (cfg_start),
    .bus_sts_busy        (sts_busy[3]),
    .bus_sts_stage_free  (sts_stage_free[3]),
    .bus_sts_row_release (sts_row_release[3]),
    .bus_res_valid       (slot_valid[3]),
    .bus_res_data        (slot_data[3]),
    .tile_rst_n          (tile_rst_n[3]),
    .tile_act_valid      (tile_act_valid[3]),
    .tile_act_last       (tile_act_last[3]),
    .tile_act_addr       (tile_act_addr[3]),
    .tile_act_data       (tile_act_data[3]),
    .tile_wgt_valid      (tile_wgt_valid[3]),
    .tile_wgt_kind       (tile_wgt_kind[3]),
    .tile_wgt_addr       (tile_wgt_addr[3]),
    .tile_wgt_data       (tile_wgt_data[3]),
    .tile_cfg_width      (tile_cfg_width[3]),
    .tile_cfg_cblocks    (tile_cfg_cblocks[3]),
    .tile_cfg_ochan      (tile_cfg_ochan[3]),
    .tile_cfg_rounds     (tile_cfg_rounds[3]),
    .tile_cfg_pool       (tile_cfg_pool[3]),
    .tile_cfg_relu       (tile_cfg_relu[3]),
    .tile_cfg_start      (tile_cfg_start[3]),
    .tile_sts_busy       (tile_sts_busy[3]),
    .tile_sts_stage_free (tile_sts_stage_free[3]),
    .tile_sts_row_release(tile_sts_row_release[3]),
    .tile_res_valid      (tile_res_valid[3]),
    .tile_res_data       (tile_res_data[3])
  );

  // tiles, west to east

  npu_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (unused_tile_scan_out[0]),
    .act_valid      (tile_act_valid[0]),
    .act_last       (tile_act_last[0]),
    .act_addr       (tile_act_addr[0]),
    .act_data       (tile_act_data[0]),
    .wgt_valid      (tile_wgt_valid[0]),
    .wgt_kind       (tile_wgt_kind[0]),
    .wgt_addr       (tile_wgt_addr[0]),
    .wgt_data       (tile_wgt_data[0]),
    .cfg_width      (tile_cfg_width[0]),
    .cfg_cblocks    (tile_cfg_cblocks[0]),
    .cfg_ochan      (tile_cfg_ochan[0]),
    .cfg_rounds     (tile_cfg_rounds[0]),
    .cfg_pool       (tile_cfg_pool[0]),
    .cfg_relu       (tile_cfg_relu[0]),
    .cfg_start      (tile_cfg_start[0]),
    .sts_busy       (tile_sts_busy[0]),
    .sts_stage_free (tile_sts_stage_free[0]),
    .sts_row_release(tile_sts_row_release[0]),
    .res_valid      (tile_res_valid[0]),
    .res_data       (tile_res_data[0])
  );

  npu_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (unused_tile_scan_out[1]),
    .act_valid      (tile_act_valid[1]),
    .act_last       (tile_act_last[1]),
    .act_addr       (tile_act_addr[1]),
    .act_data       (tile_act_data[1]),
    .wgt_valid      (tile_wgt_valid[1]),
    .wgt_kind       (tile_wgt_kind[1]),
    .wgt_addr       (tile_wgt_addr[1]),
    .wgt_data       (tile_wgt_data[1]),
    .cfg_width      (tile_cfg_width[1]),
    .cfg_cblocks    (tile_cfg_cblocks[1]),
    .cfg_ochan      (tile_cfg_ochan[1]),
    .cfg_rounds     (tile_cfg_rounds[1]),
    .cfg_pool       (tile_cfg_pool[1]),
    .cfg_relu       (tile_cfg_relu[1]),
    .cfg_start      (tile_cfg_start[1]),
    .sts_busy       (tile_sts_busy[1]),
    .sts_stage_free (tile_sts_stage_free[1]),
    .sts_row_release(tile_sts_row_release[1]),
    .res_valid      (tile_res_valid[1]),
    .res_data       (tile_res_data[1])
  );

  npu_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (unused_tile_scan_out[2]),
    .act_valid      (tile_act_valid[2]),
    .act_last       (tile_act_last[2]),
    .act_addr       (tile_act_addr[2]),
    .act_data       (tile_act_data[2]),
    .wgt_valid      (tile_wgt_valid[2]),
    .wgt_kind       (tile_wgt_kind[2]),
    .wgt_addr       (tile_wgt_addr[2]),
    .wgt_data       (tile_wgt_data[2]),
    .cfg_width      (tile_cfg_width[2]),
    .cfg_cblocks    (tile_cfg_cblocks[2]),
    .cfg_ochan      (tile_cfg_ochan[2]),
    .cfg_rounds     (tile_cfg_rounds[2]),
    .cfg_pool       (tile_cfg_pool[2]),
    .cfg_relu       (tile_cfg_relu[2]),
    .cfg_start      (tile_cfg_start[2]),
    .sts_busy       (tile_sts_busy[2]),
    .sts_stage_free (tile_sts_stage_free[2]),
    .sts_row_release(tile_sts_row_release[2]),
    .res_valid      (tile_res_valid[2]),
    .res_data       (tile_res_data[2])
  );

  npu_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (unused_tile_scan_out[3]),
    .act_valid      (tile_act_valid[3]),
    .act_last       (tile_act_last[3]),
    .act_addr       (tile_act_addr[3]),
    .act_data       (tile_act_data[3]),
    .wgt_valid      (tile_wgt_valid[3]),
    .wgt_kind       (tile_wgt_kind[3]),
    .wgt_addr       (tile_wgt_addr[3]),
    .wgt_data       (tile_wgt_data[3]),
    .cfg_width      (tile_cfg_width[3]),
    .cfg_cblocks    (tile_cfg_cblocks[3]),
    .cfg_ochan      (tile_cfg_ochan[3]),
    .cfg_rounds     (tile_cfg_rounds[3]),
    .cfg_pool       (tile_cfg_pool[3]),
    .cfg_relu       (tile_cfg_relu[3]),
    .cfg_start      (tile_cfg_start[3]),
    .sts_busy       (tile_sts_busy[3]),
    .sts_stage_free (tile_sts_stage_free[3]),
    .sts_row_release(tile_sts_row_release[3]),
    .res_valid      (tile_res_valid[3]),
    .res_data       (tile_res_data[3])
  );

  // east edge
  npu_result_egress u_egress (
    .clk       (clk),
    .slot_valid(slot_valid),
    .slot_data (slot_data),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  assign scan_out = '0;

endmodule
