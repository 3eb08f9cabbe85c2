// Convolution tile: feature banks, weight staging, column window, lane groups,
// requantizer, pooling and packer. Every data and control input is registered
// at the pin and every output comes from a register.
module npu_tile
  import npu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         act_valid,
  input  logic         act_last,
  input  logic [4:0]   act_addr,
  input  logic [255:0] act_data,
  input  logic         wgt_valid,
  input  logic [1:0]   wgt_kind,
  input  logic [5:0]   wgt_addr,
  input  logic [255:0] wgt_data,
  input  logic [7:0]   cfg_width,
  input  logic [3:0]   cfg_cblocks,
  input  logic [8:0]   cfg_ochan,
  input  logic [7:0]   cfg_rounds,
  input  logic         cfg_pool,
  input  logic         cfg_relu,
  input  logic         cfg_start,
  output logic         sts_busy,
  output logic         sts_stage_free,
  output logic         sts_row_release,
  output logic         res_valid,
  output logic [63:0]  res_data
);

  localparam int G = GROUPS;

  // Scan is stitched on the netlist
  assign scan_out = 4'b0;

  // Activation input register
  logic         act_valid_q;
  logic         act_clk;
  logic         act_last_q;
  logic [4:0]   act_addr_q;
  logic [255:0] act_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
    end
  end

  npu_clock_gate u_act_gate (
    .clk      (clk),
    .enable   (act_valid),
    .test_mode(test_mode),
    .gated_clk(act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_last_q <= act_last;
    act_addr_q <= act_addr;
    act_data_q <= act_data;
  end

  // Weight input register
  logic         wgt_valid_q;
  logic         wgt_clk;
  logic [1:0]   wgt_kind_q;
  logic [5:0]   wgt_addr_q;
  logic [255:0] wgt_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_valid_q <= 1'b0;
    end else begin
      wgt_valid_q <= wgt_valid;
    end
  end

  npu_clock_gate u_wgt_gate (
    .clk      (clk),
    .enable   (wgt_valid),
    .test_mode(test_mode),
    .gated_clk(wgt_clk)
  );

  always_ff @(posedge wgt_clk) begin
    wgt_kind_q <= wgt_kind;
    wgt_addr_q <= wgt_addr;
    wgt_data_q <= wgt_data;
  end

  // Layer configuration, latched by cfg_start
  logic       cfg_start_q;
  logic       cfg_clk;
  logic [7:0] cfg_width_q;
  logic [3:0] cfg_cblocks_q;
  logic [8:0] cfg_ochan_q;
  logic [7:0] cfg_rounds_q;
  logic       cfg_pool_q;
  logic       cfg_relu_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_start_q <= 1'b0;
    end else begin
      cfg_start_q <= cfg_start;
    end
  end

  npu_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (cfg_start || !rst_n),
    .test_mode(test_mode),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_width_q <= 8'd0;
      cfg_cblocks_q <= 4'd0;
      cfg_ochan_q <= 9'd0;
      cfg_rounds_q <= 8'd0;
      cfg_pool_q <= 1'b0;
      cfg_relu_q <= 1'b0;
    end else begin
      cfg_width_q <= cfg_width;
      cfg_cblocks_q <= cfg_cblocks;
      cfg_ochan_q <= cfg_ochan;
      cfg_rounds_q <= cfg_rounds;
      cfg_pool_q <= cfg_pool;
      cfg_relu_q <= cfg_relu;
    end
  end

  // Control
  logic                     init;
  logic                     busy;
  logic [2*G-1:0]           done;
  logic [2*G-1:0]           pending;
  logic                     take;
  logic [$clog2(G)-1:0]     take_group;
  logic                     take_tag;
  logic                     take_stage;
  logic                     take_row;
  logic                     take_odd;
  logic                     take_row_last;
  logic                     take_layer_last;
  logic                     stage_free;
  logic                     last_beat;
  logic                     res_layer_last;

  assign last_beat = res_valid && res_layer_last;

  npu_tile_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (cfg_start_q),
    .width          (cfg_width_q),
    .ochan          (cfg_ochan_q),
    .rounds         (cfg_rounds_q),
    .done           (done),
    .last_beat      (last_beat),
    .init           (init),
    .busy           (busy),
    .take           (take),
    .take_group     (take_group),
    .take_tag       (take_tag),
    .take_stage     (take_stage),
    .take_row       (take_row),
    .take_odd       (take_odd),
    .take_row_last  (take_row_last),
    .take_layer_last(take_layer_last),
    .stage_free     (stage_free)
  );

  // Weight staging
  logic [3:0]       stage_write_enable;
  logic [5:0]       stage_write_address;
  logic [255:0]     stage_write_data;
  logic [1:0]       stage_ready;
  logic [31:0]      stage_scale;
  logic [11:0]      stage_shift;
  logic [3:0]       stage_read_enable;
  logic [23:0]      stage_read_address;
  logic [255:0]     stage_read_data;

  npu_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .wgt_valid    (wgt_valid_q),
    .wgt_kind     (wgt_kind_q),
    .wgt_addr     (wgt_addr_q),
    .wgt_data     (wgt_data_q),
    .free         (stage_free),
    .free_buffer  (take_stage),
    .write_enable (stage_write_enable),
    .write_address(stage_write_address),
    .write_data   (stage_write_data),
    .ready        (stage_ready),
    .scale        (stage_scale),
    .shift        (stage_shift)
  );

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    npu_stage_rf u_stage_rf (
      .clk          (clk),
      .read_enable  (stage_read_enable[stage]),
      .read_address (stage_read_address[6 * stage +: 6]),
      .read_data    (stage_read_data[64 * stage +: 64]),
      .write_enable (stage_write_enable[stage]),
      .write_address(stage_write_address),
      .write_data   (stage_write_data[64 * stage +: 64])
    );
  end

  // Feature banks and window fetch
  logic [3:0]       bank_enable;
  logic             bank_write;
  logic [31:0]      bank_address;
  logic [255:0]     bank_read_data;
  logic [1:0]       buffer_full;
  logic             capture_valid;
  logic             capture_phase;
  logic             capture_buffer;
  logic [1:0]       capture_rotate;
  logic [1:0]       capture_weight_rotate;
  logic [3:0]       capture_column_valid;
  logic             capture_tag;
  logic             capture_first;
  logic             capture_last;
  logic             row_release;

  npu_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .init                 (init),
    .width                (cfg_width_q),
    .cblocks              (cfg_cblocks_q),
    .ochan                (cfg_ochan_q),
    .rounds               (cfg_rounds_q),
    .act_valid            (act_valid_q),
    .act_last             (act_last_q),
    .act_addr             (act_addr_q),
    .stage_ready          (stage_ready),
    .buffer_full          (buffer_full),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .stage_read_enable    (stage_read_enable),
    .stage_read_address   (stage_read_address),
    .capture_valid        (capture_valid),
    .capture_phase        (capture_phase),
    .capture_buffer       (capture_buffer),
    .capture_rotate       (capture_rotate),
    .capture_weight_rotate(capture_weight_rotate),
    .capture_column_valid (capture_column_valid),
    .capture_tag          (capture_tag),
    .capture_first        (capture_first),
    .capture_last         (capture_last),
    .row_release          (row_release)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    npu_bank u_bank (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .write     (bank_write),
      .address   (bank_address[8 * bank +: 8]),
      .write_data(act_data_q[64 * bank +: 64]),
      .read_data (bank_read_data[64 * bank +: 64])
    );
  end

  // Column window and step crossbar
  logic [1:0]               hold;
  logic                     fits;
  logic                     advance;
  logic                     step_tag;
  logic                     last_step;
  logic [2*LANES-1:0]       push_count;
  logic [16*LANES-1:0]      push_first;
  logic [16*LANES-1:0]      push_second;
  logic [G-1:0]             group_fits;
  logic [G-1:0]             group_take;

  npu_window u_window (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .init                 (init),
    .capture_valid        (capture_valid),
    .capture_phase        (capture_phase),
    .capture_buffer       (capture_buffer),
    .capture_rotate       (capture_rotate),
    .capture_weight_rotate(capture_weight_rotate),
    .capture_column_valid (capture_column_valid),
    .capture_tag          (capture_tag),
    .capture_first        (capture_first),
    .capture_last         (capture_last),
    .bank_data            (bank_read_data),
    .stage_data           (stage_read_data),
    .buffer_full          (buffer_full),
    .hold                 (hold),
    .fits                 (fits),
    .advance              (advance),
    .step_tag             (step_tag),
    .last_step            (last_step),
    .push_count           (push_count),
    .push_first           (push_first),
    .push_second          (push_second)
  );

  assign fits = &group_fits;

  always_comb begin
    hold = 2'b0;
    for (int index = 0; index < G; index++) begin
      hold = hold | pending[2 * index +: 2];
    end
  end

  always_comb begin
    for (int index = 0; index < G; index++) begin
      group_take[index] = take && 32'(take_group) == index;
    end
  end

  // Lane groups
  logic [64*G-1:0] accumulator;

  for (genvar group = 0; group < G; group++) begin : g_group
    npu_lane_group u_group (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .push_count  (push_count[8 * group +: 8]),
      .push_first  (push_first[64 * group +: 64]),
      .push_second (push_second[64 * group +: 64]),
      .push_tag    (step_tag),
      .advance     (advance),
      .last_step   (last_step),
      .take        (group_take[group]),
      .take_tag    (take_tag),
      .fits        (group_fits[group]),
      .pending     (pending[2 * group +: 2]),
      .done        (done[2 * group +: 2]),
      .accumulator (accumulator[64 * group +: 64])
    );
  end

  // Requantizer, pooling and packer
  logic       requant_valid;
  logic [7:0] requant_value;
  logic [3:0] requant_meta;
  logic       pool_valid;
  logic [7:0] pool_value;
  logic       pool_row_last;
  logic       pool_layer_last;

  npu_requant u_requant (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .relu       (cfg_relu_q),
    .take       (take),
    .take_group (take_group),
    .take_tag   (take_tag),
    .take_stage (take_stage),
    .take_meta  ({take_row, take_odd, take_row_last, take_layer_last}),
    .accumulator(accumulator),
    .scale      (stage_scale),
    .shift      (stage_shift),
    .out_valid  (requant_valid),
    .out_value  (requant_value),
    .out_meta   (requant_meta)
  );

  npu_pool u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pool          (cfg_pool_q),
    .half_width    (cfg_width_q[7:1]),
    .in_valid      (requant_valid),
    .in_value      (requant_value),
    .in_row        (requant_meta[3]),
    .in_odd        (requant_meta[2]),
    .in_row_last   (requant_meta[1]),
    .in_layer_last (requant_meta[0]),
    .out_valid     (pool_valid),
    .out_value     (pool_value),
    .out_row_last  (pool_row_last),
    .out_layer_last(pool_layer_last)
  );

  npu_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (pool_valid),
    .in_value      (pool_value),
    .in_row_last   (pool_row_last),
    .in_layer_last (pool_layer_last),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_layer_last(res_layer_last)
  );

  // Status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_stage_free <= 1'b0;
      sts_row_release <= 1'b0;
    end else begin
      sts_stage_free <= stage_free;
      sts_row_release <= row_release;
    end
  end

  assign sts_busy = busy;

endmodule
