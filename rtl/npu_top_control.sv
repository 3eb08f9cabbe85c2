// Layer control of the core domain: START, BUSY and the status counters.
// A START request from the AXI registers is taken when the checks pass, the
// register values are latched for the tiles and the broadcast, and a one
// cycle cfg_start goes out through the mouth stations. BUSY then holds until
// every tile has raised and dropped its sts_busy.
module npu_top_control (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start_request,
  input  logic [7:0]       reg_width,
  input  logic [3:0]       reg_cblocks,
  input  logic [8:0]       reg_ochan,
  input  logic [7:0]       reg_rounds,
  input  logic             reg_pool,
  input  logic             reg_relu,
  input  logic [7:0]       reg_half_channels,

  input  logic [3:0]       tile_busy,
  input  logic [3:0]       tile_row_release,
  input  logic             record_sent,

  output logic             cfg_start,
  output logic [7:0]       cfg_width,
  output logic [3:0]       cfg_cblocks,
  output logic [8:0]       cfg_ochan,
  output logic [7:0]       cfg_rounds,
  output logic             cfg_pool,
  output logic             cfg_relu,
  output logic [7:0]       cfg_half_channels,

  output logic             busy,
  output logic [3:0]       busy_tiles,
  output logic [3:0][15:0] rows_released,
  output logic [15:0]      channels_sent
);

  logic       start_seen;
  logic       start_accept;
  logic       settings_valid;
  logic [3:0] release_arrived;
  logic       record_arrived;
  logic [3:0] tile_started;

  // arrival registers
  always_ff @(posedge clk) begin
    busy_tiles <= tile_busy;
    release_arrived <= tile_row_release;
    record_arrived <= record_sent;
  end

  // start
  // The request stays high for a whole AXI cycle, so only its first core
  // cycle counts. start_seen resets high to avoid taking a request that is
  // already up when the core reset ends.
  assign settings_valid = (reg_width != 8'd0) & (reg_cblocks != 4'd0) & (reg_ochan != 9'd0) & (reg_rounds != 8'd0);
  assign start_accept = start_request & ~start_seen & ~busy & settings_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
      cfg_start <= 1'b0;
    end else begin
      start_seen <= start_request;
      cfg_start <= start_accept;
    end
  end

  // layer settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width <= '0;
      cfg_cblocks <= '0;
      cfg_ochan <= '0;
      cfg_rounds <= '0;
      cfg_pool <= 1'b0;
      cfg_relu <= 1'b0;
      cfg_half_channels <= '0;
    end else if (start_accept) begin
      cfg_width <= reg_width;
      cfg_cblocks <= reg_cblocks;
      cfg_ochan <= reg_ochan;
      cfg_rounds <= reg_rounds;
      cfg_pool <= reg_pool;
      cfg_relu <= reg_relu;
      cfg_half_channels <= reg_half_channels;
    end
  end

  // busy
  // sts_busy reaches us several edges after cfg_start, so each tile has to
  // be seen busy once before its low level means done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tile_started <= '0;
    end else if (start_accept) begin
      busy <= 1'b1;
      tile_started <= '0;
    end else if (busy) begin
      tile_started <= tile_started | busy_tiles;
      busy <= ~((&tile_started) & ~(|busy_tiles));
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channels_sent <= '0;
    end else if (start_accept) begin
      channels_sent <= '0;
    end else begin
      channels_sent <= channels_sent + {15'd0, record_arrived};
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : gen_rows
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_released[tile] <= '0;
      end else begin
        rows_released[tile] <= rows_released[tile] + {15'd0, release_arrived[tile]};
      end
    end
  end

endmodule
