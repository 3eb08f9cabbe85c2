package npu_pkg;

  // lane sizing
  localparam int LANES = 12;
  localparam int GROUPS = LANES / 4;
  localparam int TILES = 4;

  // link and store
  localparam int LINK_CREDITS = 8;
  localparam int STORE_WORDS = 512;

  // link beat kinds
  localparam logic [1:0] KIND_ACT = 2'b00;
  localparam logic [1:0] KIND_ACT_LAST = 2'b01;
  localparam logic [1:0] KIND_WGT = 2'b10;
  localparam logic [1:0] KIND_WGT_CLOSE = 2'b11;

  // weight broadcast kinds
  localparam logic [1:0] WKIND_FILTER = 2'b00;
  localparam logic [1:0] WKIND_PARAM = 2'b01;
  localparam logic [1:0] WKIND_FILTER_LAST = 2'b10;

  // tile row storage
  localparam int ROW_SLOTS = 8;
  localparam int SLOT_WORDS = 32;

endpackage
