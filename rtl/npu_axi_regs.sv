// AXI4-Lite slave and layer registers. The whole block runs on clk gated
// by axi_clk_en, so it samples its inputs and changes its outputs only on
// qualified edges and looks like a slave on the half-rate AXI clock. A write
// takes address and data together and a read is answered one AXI cycle
// after its address, with the value from before any write in that cycle.
module npu_axi_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_clk_en,
  input  logic             test_mode,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  input  logic             busy,
  input  logic             link_up,
  input  logic             core_reset,
  input  logic [1:0]       half_full,
  input  logic [3:0]       busy_tiles,
  input  logic [3:0][15:0] rows_released,
  input  logic [15:0]      channels_sent,

  output logic             start_request,
  output logic [7:0]       reg_width,
  output logic [3:0]       reg_cblocks,
  output logic [8:0]       reg_ochan,
  output logic [7:0]       reg_rounds,
  output logic             reg_pool,
  output logic             reg_relu,
  output logic [7:0]       reg_half_channels
);

  // register map, word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_WIDTH = 10'h002;
  localparam logic [9:0] ADDR_CBLOCKS = 10'h003;
  localparam logic [9:0] ADDR_OCHAN = 10'h004;
  localparam logic [9:0] ADDR_ROUNDS = 10'h005;
  localparam logic [9:0] ADDR_MODE = 10'h006;
  localparam logic [9:0] ADDR_HALF_CHANNELS = 10'h007;
  localparam logic [9:0] ADDR_ROWS_RELEASED_0 = 10'h008;
  localparam logic [9:0] ADDR_ROWS_RELEASED_1 = 10'h009;
  localparam logic [9:0] ADDR_ROWS_RELEASED_2 = 10'h00A;
  localparam logic [9:0] ADDR_ROWS_RELEASED_3 = 10'h00B;
  localparam logic [9:0] ADDR_CHANNELS_SENT = 10'h00C;

  logic        axi_clk;
  logic        write_fire;
  logic        read_fire;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  // The map uses whole words and at most the two low byte lanes.
  logic [28:0] unused_axi_bits;

  npu_clock_gate u_axi_gate (
    .clk      (clk),
    .enable   (axi_clk_en),
    .test_mode(test_mode),
    .gated_clk(axi_clk)
  );

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // handshakes
  // awready and wready are one register, raised only with both channels
  // valid, so address and data are always taken on the same edge.
  assign s_axi_wready = s_axi_awready;
  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = s_axi_arready & s_axi_arvalid;
  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];
  assign unused_axi_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:9], s_axi_wstrb[3:2]};

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= ~s_axi_awready & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
      s_axi_bvalid <= write_fire | (s_axi_bvalid & ~s_axi_bready);
      s_axi_arready <= ~s_axi_arready & ~s_axi_rvalid & s_axi_arvalid;
      s_axi_rvalid <= read_fire | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  // register writes
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      reg_width <= '0;
      reg_cblocks <= '0;
      reg_ochan <= '0;
      reg_rounds <= '0;
      reg_pool <= 1'b0;
      reg_relu <= 1'b0;
      reg_half_channels <= '0;
    end else begin
      start_request <= write_fire & (write_word == ADDR_CTRL) & s_axi_wstrb[0] & s_axi_wdata[0];

      if (write_fire & s_axi_wstrb[0]) begin
        case (write_word)
          ADDR_WIDTH: reg_width <= s_axi_wdata[7:0];
          ADDR_CBLOCKS: reg_cblocks <= s_axi_wdata[3:0];
          ADDR_OCHAN: reg_ochan[7:0] <= s_axi_wdata[7:0];
          ADDR_ROUNDS: reg_rounds <= s_axi_wdata[7:0];
          ADDR_MODE: {reg_relu, reg_pool} <= s_axi_wdata[1:0];
          ADDR_HALF_CHANNELS: reg_half_channels <= s_axi_wdata[7:0];
          default: ;
        endcase
      end

      if (write_fire & s_axi_wstrb[1] & (write_word == ADDR_OCHAN)) begin
        reg_ochan[8] <= s_axi_wdata[8];
      end
    end
  end

  // read data
  always_comb begin
    case (read_word)
      ADDR_STATUS: read_value = {20'd0, busy_tiles, 2'd0, half_full, 1'b0, core_reset, link_up, busy};
      ADDR_WIDTH: read_value = {24'd0, reg_width};
      ADDR_CBLOCKS: read_value = {28'd0, reg_cblocks};
      ADDR_OCHAN: read_value = {23'd0, reg_ochan};
      ADDR_ROUNDS: read_value = {24'd0, reg_rounds};
      ADDR_MODE: read_value = {30'd0, reg_relu, reg_pool};
      ADDR_HALF_CHANNELS: read_value = {24'd0, reg_half_channels};
      ADDR_ROWS_RELEASED_0: read_value = {16'd0, rows_released[0]};
      ADDR_ROWS_RELEASED_1: read_value = {16'd0, rows_released[1]};
      ADDR_ROWS_RELEASED_2: read_value = {16'd0, rows_released[2]};
      ADDR_ROWS_RELEASED_3: read_value = {16'd0, rows_released[3]};
      ADDR_CHANNELS_SENT: read_value = {16'd0, channels_sent};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
