`timescale 1ns / 1ps

// Self-checking top-level testbench of npu_cluster
module npu_cluster_tb;

  import npu_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WIDTH = 12'h008;
  localparam logic [11:0] REG_CBLOCKS = 12'h00C;
  localparam logic [11:0] REG_OCHAN = 12'h010;
  localparam logic [11:0] REG_ROUNDS = 12'h014;
  localparam logic [11:0] REG_MODE = 12'h018;
  localparam logic [11:0] REG_HALF_CHANNELS = 12'h01C;
  localparam logic [11:0] REG_ROWS_RELEASED = 12'h020;
  localparam logic [11:0] REG_CHANNELS_SENT = 12'h030;

  // STATUS fields
  localparam int BIT_BUSY = 0;
  localparam int BIT_LINK_UP = 1;
  localparam int BIT_CORE_RESET = 2;
  localparam int BIT_HALF_FULL = 4;
  localparam int BIT_TILE_BUSY = 8;

  // bench limits
  localparam int MAX_IMAGE_WORDS = 4096;
  localparam int MAX_RECORD_WORDS = 8192;
  localparam int MAX_RESULT_BEATS = 4096;
  localparam int MAX_CYCLES = 30000;
  localparam int STALL_CYCLES = 4000;
  localparam int MAX_ERRORS = 20;

  // Edges from a reset's assertion after which its outputs must show it. The
  // synchronizer and two plain flops take three edges, and the AXI logic may
  // wait up to two more for a qualified edge.
  localparam int CORE_RESET_LNK_EDGES = 3;
  localparam int CORE_RESET_RES_EDGES = 4;
  localparam int AXI_RESET_EDGES = 6;

  // lnk_up rises on this edge after a core reset, counting the first edge
  // that samples rst_n high as edge 1
  localparam int LNK_UP_EDGE = 6;

  // TILE_BUSY comes back from the tiles through their port registers, so it
  // may lag the accepted START by a few cycles. BUSY may not.
  localparam int TILE_BUSY_LAG = 16;

  // clock
  real period_ns = 0.9434;
  logic clk = 1'b0;
  bit clock_stop = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    while (!clock_stop)
      #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk_en = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic lnk_valid = 1'b0;
  logic [1:0] lnk_kind = '0;
  logic [3:0] lnk_dest = '0;
  logic [8:0] lnk_addr = '0;
  logic [255:0] lnk_data = '0;
  logic lnk_credit;
  logic lnk_up;
  logic [3:0] res_valid;
  logic [255:0] res_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  npu_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .axi_clk_en   (axi_clk_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .lnk_valid    (lnk_valid),
    .lnk_kind     (lnk_kind),
    .lnk_dest     (lnk_dest),
    .lnk_addr     (lnk_addr),
    .lnk_data     (lnk_data),
    .lnk_credit   (lnk_credit),
    .lnk_up       (lnk_up),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // one layer's vectors
  class LayerCase;
    string name;
    int width;
    int cblocks;
    int ochan;
    int rounds;
    bit pool;
    bit relu;
    int half_channels;
    int filter_words;
    int row_words;
    longint offered_pairs;
    logic [63:0] image[];
    logic [255:0] records[];
    int result_beats[4];
    int result_base[4];
    logic [63:0] results[];
  endclass

  // run state
  string test_name = "";
  string case_root = "tests/cases";
  int axi_phase = 0;
  int errors = 0;
  int unsigned cycle = 0;
  int unsigned progress_cycle = 0;
  int core_reset_edges = 0;
  int unsigned release_edge = 0;
  int axi_reset_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    clock_stop = 1'b1;
    $finish;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && core_reset_edges != 0)
      release_edge = cycle;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
  end

  // Vector files

  logic [32:0] layer_file[16];
  logic [64:0] image_file[MAX_IMAGE_WORDS];
  logic [256:0] record_file[MAX_RECORD_WORDS];
  logic [64:0] expect_file[MAX_RESULT_BEATS];

  // Every array is preset with its top bit set, which a word read from the
  // file clears, so the bench can count the words of each file.
  function automatic LayerCase load_case(string name);
    LayerCase lc = new();
    string dir = {case_root, "/", name};
    int count;
    int per_row;
    int base;
    lc.name = name;

    for (int i = 0; i < 16; i++)
      layer_file[i] = {1'b1, 32'd0};
    $readmemh({dir, "/layer.hex"}, layer_file);
    for (int i = 0; i < 16; i++)
      if (layer_file[i][32])
        fail($sformatf("%s/layer.hex has fewer than sixteen words", dir));
    lc.width = int'(layer_file[0][31:0]);
    lc.cblocks = int'(layer_file[1][31:0]);
    lc.ochan = int'(layer_file[2][31:0]);
    lc.rounds = int'(layer_file[3][31:0]);
    lc.pool = layer_file[4][0];
    lc.relu = layer_file[4][1];
    lc.half_channels = int'(layer_file[5][31:0]);
    lc.offered_pairs = longint'(layer_file[12][31:0]);
    lc.filter_words = (9 * lc.cblocks + 3) / 4;
    lc.row_words = (lc.width / 4) * lc.cblocks;
    if (lc.width == 0 || lc.width % 4 != 0 || lc.width % GROUPS != 0
        || lc.cblocks < 1 || lc.cblocks > 8 || lc.row_words > SLOT_WORDS
        || lc.ochan < 1 || lc.rounds < 1 || lc.half_channels < 1
        || lc.half_channels * (1 + lc.filter_words) > STORE_WORDS / 2)
      fail($sformatf("%s: layer shape out of range", dir));

    for (int i = 0; i < MAX_IMAGE_WORDS; i++)
      image_file[i] = {1'b1, 64'd0};
    $readmemh({dir, "/image.hex"}, image_file);
    count = 0;
    while (count < MAX_IMAGE_WORDS && !image_file[count][64])
      count++;
    if (count != 8 * lc.rounds * lc.width * lc.cblocks || count != int'(layer_file[6][31:0]))
      fail($sformatf("%s/image.hex holds %0d words", dir, count));
    lc.image = new[count];
    for (int i = 0; i < count; i++)
      lc.image[i] = image_file[i][63:0];

    for (int i = 0; i < MAX_RECORD_WORDS; i++)
      record_file[i] = {1'b1, 256'd0};
    $readmemh({dir, "/records.hex"}, record_file);
    count = 0;
    while (count < MAX_RECORD_WORDS && !record_file[count][256])
      count++;
    if (count != lc.ochan * (1 + lc.filter_words) || count != int'(layer_file[7][31:0]))
      fail($sformatf("%s/records.hex holds %0d words", dir, count));
    lc.records = new[count];
    for (int i = 0; i < count; i++)
      lc.records[i] = record_file[i][255:0];

    per_row = lc.pool ? (lc.width / 2 + 7) / 8 : 2 * ((lc.width + 7) / 8);
    lc.results = new[4 * MAX_RESULT_BEATS];
    base = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < MAX_RESULT_BEATS; i++)
        expect_file[i] = {1'b1, 64'd0};
      $readmemh($sformatf("%s/expect_%0d.hex", dir, k), expect_file);
      count = 0;
      while (count < MAX_RESULT_BEATS && !expect_file[count][64])
        count++;
      if (count != int'(layer_file[8 + k][31:0]) || count != lc.rounds * lc.ochan * per_row)
        fail($sformatf("%s/expect_%0d.hex holds %0d beats", dir, k, count));
      lc.result_beats[k] = count;
      lc.result_base[k] = base;
      for (int i = 0; i < count; i++)
        lc.results[base + i] = expect_file[i][63:0];
      base += count;
    end
    $display("case %s: WIDTH %0d CBLOCKS %0d OCHAN %0d ROUNDS %0d POOL %0d RELU %0d HALF_CHANNELS %0d, %0d result beats per tile",
             name, lc.width, lc.cblocks, lc.ochan, lc.rounds, lc.pool, lc.relu, lc.half_channels, lc.result_beats[0]);
    return lc;
  endfunction

  // Result monitor

  LayerCase result_case = null;
  bit result_checks_on = 1'b0;
  bit results_open = 1'b0;
  int result_index[4] = '{0, 0, 0, 0};
  int unsigned last_result_cycle[4] = '{0, 0, 0, 0};
  int results_seen = 0;

  function automatic string result_place(LayerCase lc, int index);
    int per_row = lc.pool ? (lc.width / 2 + 7) / 8 : (lc.width + 7) / 8;
    int per_channel = lc.pool ? per_row : 2 * per_row;
    return $sformatf("round %0d channel %0d output row %0d beat %0d", index / (per_channel * lc.ochan),
                     (index / per_channel) % lc.ochan, (index % per_channel) / per_row, index % per_row);
  endfunction

  function automatic bit results_complete();
    if (result_case == null)
      return 1'b0;
    for (int k = 0; k < 4; k++)
      if (result_index[k] < result_case.result_beats[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void monitor_results();
    logic [63:0] slot;
    logic [63:0] expected;
    if (!result_checks_on)
      return;
    for (int k = 0; k < 4; k++) begin
      slot = res_data[64*k +: 64];
      if (!res_valid[k]) begin
        if (slot != '0)
          fail($sformatf("tile %0d: res_data slot is %h while res_valid is low", k, slot));
      end else begin
        results_seen++;
        progress_cycle = cycle;
        if (core_reset_edges >= CORE_RESET_RES_EDGES)
          fail($sformatf("tile %0d: res_valid high %0d edges into the core reset", k, core_reset_edges));
        else if (!results_open || result_index[k] >= result_case.result_beats[k])
          fail($sformatf("tile %0d: unexpected result beat %h", k, slot));
        else begin
          expected = result_case.results[result_case.result_base[k] + result_index[k]];
          if (slot != expected)
            fail($sformatf("tile %0d beat %0d (%s): got %h, expected %h", k, result_index[k],
                           result_place(result_case, result_index[k]), slot, expected));
          result_index[k]++;
          last_result_cycle[k] = cycle;
        end
      end
    end
  endfunction

  // Link sender

  typedef struct {
    logic [1:0] kind;
    logic [3:0] dest;
    logic [8:0] addr;
    logic [255:0] data;
    int close_half;
    bit timed;
  } beat_t;

  typedef struct {
    int unsigned capture_cycle;
    int close_half;
  } flight_t;

  beat_t row_queue[$];
  beat_t weight_queue[$];
  flight_t in_flight[$];
  bit link_checks_on = 1'b0;
  bit lnk_up_seen = 1'b0;
  int credits = 0;
  int credits_returned = 0;
  int unsigned up_cycle = 0;
  int pace_percent = 100;
  bit stray_beats = 1'b0;
  int stray_sent = 0;
  bit pick_weight = 1'b0;
  bit first_beat_pending = 1'b0;
  int unsigned first_beat_cycle = 0;
  int close_pushed[2] = '{0, 0};
  int close_credited[2] = '{0, 0};
  int unsigned close_credit_cycle[2] = '{0, 0};

  // A timed beat waits at the head of the row queue until it can be captured
  // a set number of edges after the edge that accepts the START write.
  bit timed_hold = 1'b0;
  int timed_row = 0;
  int timed_offset = 0;
  bit timed_armed = 1'b0;
  int timed_writes = 0;
  int unsigned timed_capture_cycle = 0;

  function automatic void monitor_link();
    flight_t flight;
    int unsigned release_edges;
    if (!link_checks_on)
      return;

    // edge of the rise after a core reset
    release_edges = cycle - release_edge + 1;
    if (release_edge != 0 && core_reset_edges == 0 && release_edges <= LNK_UP_EDGE) begin
      if (lnk_up && release_edges < LNK_UP_EDGE)
        fail($sformatf("lnk_up high after edge %0d of the core reset release, expected from edge %0d",
                       release_edges, LNK_UP_EDGE));
      if (!lnk_up && release_edges == LNK_UP_EDGE)
        fail($sformatf("lnk_up low after edge %0d of the core reset release", LNK_UP_EDGE));
    end

    if (!lnk_up) begin
      if (lnk_up_seen && core_reset_edges == 0)
        fail("lnk_up fell without a core reset");
      if (lnk_credit)
        fail("lnk_credit high while lnk_up is low");
      if (lnk_up_seen) begin
        in_flight.delete();
        close_pushed = '{0, 0};
        close_credited = '{0, 0};
        close_credit_cycle = '{0, 0};
      end
      lnk_up_seen = 1'b0;
      credits = 0;
      return;
    end

    if (!lnk_up_seen) begin
      up_cycle = cycle;
      credits = 0;
      credits_returned = 0;
      in_flight.delete();
      first_beat_pending = 1'b1;
    end
    lnk_up_seen = 1'b1;
    if (core_reset_edges >= CORE_RESET_LNK_EDGES)
      fail($sformatf("lnk_up high %0d edges into the core reset", core_reset_edges));
    if (cycle - up_cycle < LINK_CREDITS && !lnk_credit)
      fail($sformatf("initial credit %0d missing after lnk_up rose", cycle - up_cycle));

    if (lnk_credit) begin
      progress_cycle = cycle;
      credits++;
      credits_returned++;
      if (credits_returned > LINK_CREDITS) begin
        if (in_flight.size() == 0)
          fail("credit returned with no beat outstanding");
        else begin
          flight = in_flight.pop_front();
          if (cycle < flight.capture_cycle + 2)
            fail($sformatf("credit returned %0d edges after its beat was captured", cycle - flight.capture_cycle));
          if (flight.close_half >= 0) begin
            close_credited[flight.close_half]++;
            close_credit_cycle[flight.close_half] = cycle;
          end
        end
      end
    end
    if (credits > LINK_CREDITS)
      fail($sformatf("sender holds %0d credits, more than LINK_CREDITS", credits));
  endfunction

  // Beats are driven at the falling edge for the next rising edge. Idle cycles
  // carry random payload so that the design must qualify everything by valid.
  function automatic void drive_link();
    beat_t beat;
    bit take_weight;
    bit rows_ready;
    bit timed_now;
    lnk_valid = 1'b0;
    lnk_kind = 2'($urandom);
    lnk_dest = 4'($urandom);
    lnk_addr = 9'($urandom);
    lnk_data = random_wide();
    if (!link_checks_on)
      return;

    rows_ready = row_queue.size() != 0 && (!row_queue[0].timed || timed_due());
    timed_now = rows_ready && row_queue[0].timed;
    if (timed_now && !(lnk_up_seen && credits > 0))
      fail("no credit for the timed beat on its edge");
    if (lnk_up_seen && credits > 0 && (rows_ready || weight_queue.size() != 0)
        && (timed_now || int'($urandom_range(99)) < pace_percent)) begin
      take_weight = !timed_now && weight_queue.size() != 0 && (!rows_ready || pick_weight);
      pick_weight = !pick_weight;
      beat = take_weight ? weight_queue.pop_front() : row_queue.pop_front();
      if (beat.timed) begin
        timed_armed = 1'b0;
        timed_capture_cycle = cycle + 1;
      end
      lnk_valid = 1'b1;
      lnk_kind = beat.kind;
      lnk_dest = beat.dest;
      lnk_addr = beat.addr;
      lnk_data = beat.data;
      credits--;
      if (credits < 0)
        fail("sender credit count went negative");
      in_flight.push_back('{cycle + 1, beat.close_half});
      if (first_beat_pending) begin
        first_beat_pending = 1'b0;
        first_beat_cycle = cycle;
      end
      progress_cycle = cycle;
    end else if (!lnk_up_seen && stray_beats) begin
      // beats that break the credit rule while the link is down, which must all be dropped
      lnk_valid = 1'b1;
      lnk_dest = 4'hF;
      stray_sent++;
    end
  endfunction

  // AXI4-Lite master

  logic m_awvalid = 1'b0;
  logic m_wvalid = 1'b0;
  logic [11:0] m_awaddr = '0;
  logic [31:0] m_wdata = '0;
  logic [3:0] m_wstrb = '0;
  logic m_arvalid = 1'b0;
  logic [11:0] m_araddr = '0;
  bit hold_bready = 1'b0;
  bit hold_rready = 1'b0;
  bit axi_checks_on = 1'b0;
  bit axi_lock = 1'b0;
  bit polling = 1'b0;
  int axi_epoch = 0;
  int write_accepts = 0;
  int write_responses = 0;
  int read_accepts = 0;
  int read_responses = 0;
  int unsigned write_accept_cycle = 0;
  int unsigned read_accept_cycle = 0;
  logic [31:0] read_data = '0;
  int writes_open = 0;
  int reads_open = 0;
  int bvalid_wait = 0;
  int rvalid_wait = 0;
  bit bvalid_held = 1'b0;
  bit rvalid_held = 1'b0;
  logic [33:0] rvalid_held_value = '0;
  bit awready_held = 1'b0;
  logic [40:0] axi_outputs_before = '0;

  function automatic bit timed_due();
    return timed_armed && write_accepts == timed_writes + 1 && cycle + 1 == write_accept_cycle + timed_offset;
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  endfunction

  // Runs at the falling edge before axi_clk_en is updated, so axi_clk_en still
  // says whether the edge just passed was qualified.
  function automatic void monitor_axi();
    logic [40:0] outputs = axi_outputs();
    if (axi_checks_on && outputs != axi_outputs_before && !axi_clk_en)
      fail($sformatf("AXI outputs changed on an unqualified edge: {awready,wready,bvalid,bresp,arready,rvalid,rdata,rresp} %h to %h",
                     axi_outputs_before, outputs));
    axi_outputs_before = outputs;
    if (axi_checks_on && axi_reset_edges >= AXI_RESET_EDGES
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI ready or valid high %0d edges into the AXI reset", axi_reset_edges));
  endfunction

  function automatic void randomize_axi_inputs();
    s_axi_awvalid = 1'($urandom);
    s_axi_awaddr = 12'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_araddr = 12'($urandom);
    s_axi_rready = 1'($urandom);
  endfunction

  // In an unqualified cycle every AXI input is random. In a qualified cycle the
  // master drives its real values, and since the slave's outputs can only change
  // on qualified edges, the handshakes of the coming edge are known here.
  function automatic void drive_axi();
    bit write_fire;
    bit read_fire;
    bit bresp_fire;
    bit rresp_fire;
    axi_clk_en = !axi_clk_en;
    randomize_axi_inputs();
    if (!axi_clk_en)
      return;

    if (!axi_rst_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      writes_open = 0;
      reads_open = 0;
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
      awready_held = 1'b0;
      bvalid_wait = 0;
      rvalid_wait = 0;
      return;
    end

    s_axi_awvalid = m_awvalid;
    s_axi_wvalid = m_wvalid;
    if (m_awvalid)
      s_axi_awaddr = m_awaddr;
    if (m_wvalid) begin
      s_axi_wdata = m_wdata;
      s_axi_wstrb = m_wstrb;
    end
    s_axi_arvalid = m_arvalid;
    if (m_arvalid)
      s_axi_araddr = m_araddr;
    if (hold_bready)
      s_axi_bready = 1'b0;
    if (hold_rready)
      s_axi_rready = 1'b0;
    if (!axi_checks_on)
      return;

    if (s_axi_awready != s_axi_wready)
      fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if (awready_held && s_axi_awready)
      fail("awready high for a second AXI cycle after a write was accepted");

    // write response
    if (s_axi_bvalid && writes_open == 0)
      fail("bvalid high with no write outstanding");
    if (bvalid_held && !s_axi_bvalid)
      fail("bvalid fell before bready");
    if (writes_open > 0 && !s_axi_bvalid) begin
      bvalid_wait++;
      if (bvalid_wait > 1)
        fail("bvalid missing on the second qualified edge after the write was accepted");
    end else
      bvalid_wait = 0;

    // read response
    if (s_axi_rvalid && reads_open == 0)
      fail("rvalid high with no read outstanding");
    if (rvalid_held && !s_axi_rvalid)
      fail("rvalid fell before rready");
    if (rvalid_held && s_axi_rvalid && {s_axi_rdata, s_axi_rresp} != rvalid_held_value)
      fail("rdata changed while rvalid was waiting for rready");
    if (reads_open > 0 && !s_axi_rvalid) begin
      rvalid_wait++;
      if (rvalid_wait > 1)
        fail("rvalid missing on the second qualified edge after the read was accepted");
    end else
      rvalid_wait = 0;

    write_fire = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
      fail("write address and data accepted apart");
    read_fire = s_axi_arvalid && s_axi_arready;
    bresp_fire = s_axi_bvalid && s_axi_bready;
    rresp_fire = s_axi_rvalid && s_axi_rready;

    if (write_fire && s_axi_bvalid)
      fail("write accepted while bvalid is high");
    if (bresp_fire) begin
      if (s_axi_bresp != 2'b00)
        fail($sformatf("bresp %b, expected OKAY", s_axi_bresp));
      writes_open--;
      write_responses++;
    end
    if (rresp_fire) begin
      if (s_axi_rresp != 2'b00)
        fail($sformatf("rresp %b, expected OKAY", s_axi_rresp));
      read_data = s_axi_rdata;
      reads_open--;
      read_responses++;
    end
    if (write_fire) begin
      writes_open++;
      write_accepts++;
      write_accept_cycle = cycle + 1;
    end
    if (read_fire) begin
      reads_open++;
      read_accepts++;
      read_accept_cycle = cycle + 1;
    end
    if ((write_fire || read_fire || bresp_fire || rresp_fire) && !polling)
      progress_cycle = cycle;
    awready_held = write_fire;
    bvalid_held = s_axi_bvalid && !bresp_fire;
    rvalid_held = s_axi_rvalid && !rresp_fire;
    rvalid_held_value = {s_axi_rdata, s_axi_rresp};
  endfunction

  // Sampling, checks and driving all happen at the falling edge, in this order.
  always @(negedge clk) begin
    monitor_results();
    monitor_link();
    drive_link();
    monitor_axi();
    drive_axi();
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      finish_run();
    end
    if (cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("watchdog: no result, credit or AXI transfer for %0d cycles", STALL_CYCLES));
      finish_run();
    end
    if (errors >= MAX_ERRORS)
      finish_run();
  end

  // AXI transfers

  task automatic axi_acquire();
    while (axi_lock)
      @(posedge clk);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  // One write, one read or both, presented in the same AXI cycle. Returns with
  // ok low when an AXI reset cut the transfer short.
  task automatic axi_transfer(input bit do_write, input logic [11:0] write_addr, input logic [31:0] write_data,
                              input logic [3:0] write_strobe, input bit do_read, input logic [11:0] read_addr,
                              output logic [31:0] data, output int unsigned write_cycle, output int unsigned read_cycle,
                              output bit ok);
    int epoch = axi_epoch;
    int writes = write_responses;
    int reads = read_responses;
    int waccepts = write_accepts;
    int raccepts = read_accepts;
    if (do_write) begin
      m_awaddr = write_addr;
      m_wdata = write_data;
      m_wstrb = write_strobe;
      m_awvalid = 1'b1;
      m_wvalid = 1'b1;
    end
    if (do_read) begin
      m_araddr = read_addr;
      m_arvalid = 1'b1;
    end
    while (epoch == axi_epoch && ((do_write && write_responses == writes) || (do_read && read_responses == reads))) begin
      @(posedge clk);
      if (write_accepts != waccepts) begin
        m_awvalid = 1'b0;
        m_wvalid = 1'b0;
      end
      if (read_accepts != raccepts)
        m_arvalid = 1'b0;
    end
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    m_arvalid = 1'b0;
    ok = epoch == axi_epoch;
    data = read_data;
    write_cycle = write_accept_cycle;
    read_cycle = read_accept_cycle;
  endtask

  // polled status
  logic [31:0] status_value = '0;
  int unsigned status_cycle = 0;
  logic [15:0] rows_released[4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  bit layer_started = 1'b0;
  int unsigned start_cycle = 0;

  int unsigned core_reset_cycle = 0;

  // Reads accepted before a core reset acted are dropped, since their counts
  // and flags no longer hold.
  function automatic void note_read(logic [11:0] addr, logic [31:0] value, int unsigned accept_cycle);
    int remaining;
    if (core_reset_cycle != 0 && accept_cycle <= core_reset_cycle + CORE_RESET_RES_EDGES)
      return;
    if (addr >= REG_ROWS_RELEASED && addr < REG_ROWS_RELEASED + 16)
      rows_released[(addr - REG_ROWS_RELEASED) / 4] = value[15:0];
    if (addr != REG_STATUS)
      return;
    status_value = value;
    status_cycle = accept_cycle;
    if (!layer_started || !results_open || accept_cycle < start_cycle + 4 || core_reset_edges != 0)
      return;
    for (int k = 0; k < 4; k++) begin
      remaining = result_case.result_beats[k] - result_index[k];
      if (remaining >= 3 && !value[BIT_BUSY])
        fail($sformatf("STATUS %h read %0d cycles after START: BUSY low while tile %0d has %0d result beats to send",
                       value, accept_cycle - start_cycle, k, remaining));
      if (remaining >= 3 && !value[BIT_TILE_BUSY + k] && accept_cycle >= start_cycle + TILE_BUSY_LAG)
        fail($sformatf("STATUS %h read %0d cycles after START: TILE_BUSY[%0d] low while the tile has %0d result beats to send",
                       value, accept_cycle - start_cycle, k, remaining));
    end
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] data;
    int unsigned write_cycle;
    int unsigned read_cycle;
    bit ok;
    axi_acquire();
    do begin
      while (!axi_rst_n)
        @(posedge clk);
      axi_transfer(1'b1, addr, value, strobe, 1'b0, '0, data, write_cycle, read_cycle, ok);
    end while (!ok);
    axi_release();
  endtask

  task automatic read_register(input logic [11:0] addr, input bit polled, output logic [31:0] value);
    int unsigned write_cycle;
    int unsigned read_cycle;
    bit ok;
    axi_acquire();
    polling = polled;
    do begin
      while (!axi_rst_n)
        @(posedge clk);
      axi_transfer(1'b0, '0, '0, '0, 1'b1, addr, value, write_cycle, read_cycle, ok);
    end while (!ok);
    polling = 1'b0;
    axi_release();
    note_read(addr, value, read_cycle);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    read_register(addr, 1'b0, value);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%03h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Reads STATUS and ROWS_RELEASED_0..3 in turn for the senders' flow control.
  // Its reads do not count as progress for the watchdog.
  bit poll_enable = 1'b0;

  task automatic poller();
    logic [31:0] value;
    forever begin
      @(posedge clk);
      if (poll_enable) begin
        read_register(REG_STATUS, 1'b1, value);
        for (int k = 0; k < 4; k++)
          read_register(REG_ROWS_RELEASED + 12'(4 * k), 1'b1, value);
      end
    end
  endtask

  // Senders

  bit sender_abort = 1'b0;
  bit gate_open = 1'b1;
  int gate_round = 1 << 20;
  bit rows_done = 1'b0;
  bit rows_waiting = 1'b0;
  bit rows_late = 1'b0;
  bit weights_done = 1'b0;
  bit weights_waiting = 1'b0;
  int rounds_since_reset = 0;

  function automatic bit released(int k, int rounds);
    logic [15:0] ahead = rows_released[k] - 16'(rounds);
    return !ahead[15];
  endfunction

  function automatic void push_row(LayerCase lc, int row, logic [3:0] dest);
    int order[];
    int swap;
    int pick;
    int offset;
    int column;
    beat_t beat;
    order = new[lc.row_words];
    for (int n = 0; n < lc.row_words; n++)
      order[n] = n;
    for (int n = lc.row_words - 1; n > 0; n--) begin
      pick = $urandom_range(n);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    for (int n = 0; n < lc.row_words; n++) begin
      offset = order[n];
      beat.kind = n == lc.row_words - 1 ? KIND_ACT_LAST : KIND_ACT;
      beat.dest = dest;
      beat.addr = 9'(offset);
      beat.data = '0;
      beat.close_half = -1;
      beat.timed = timed_hold && row == timed_row && n == lc.row_words - 1;
      if (row >= 0 && row < 8 * lc.rounds)
        for (int j = 0; j < 4; j++) begin
          column = 4 * (offset / lc.cblocks) + j;
          beat.data[64*j +: 64] = lc.image[(row * lc.width + column) * lc.cblocks + offset % lc.cblocks];
        end
      row_queue.push_back(beat);
    end
  endfunction

  // Rows of round q go out in ascending order, rows -1 and H as zeros and halo
  // rows once for both tiles. Round q+2 of a tile waits until ROWS_RELEASED_k
  // shows round q released, counting rounds since the core reset.
  task automatic send_rows(LayerCase lc, int round_base);
    logic [3:0] dest;
    rows_done = 1'b0;
    for (int q = 0; q < lc.rounds; q++) begin
      if (q >= gate_round) begin
        rows_waiting = 1'b1;
        while (!gate_open && !sender_abort)
          @(posedge clk);
        rows_waiting = 1'b0;
      end
      for (int row = 8 * q - 1; row <= 8 * q + 8; row++) begin
        for (int k = 0; k < 4; k++)
          dest[k] = row >= 8 * q + 2 * k - 1 && row <= 8 * q + 2 * k + 2;
        if (round_base + q >= 2)
          for (int k = 0; k < 4; k++)
            if (dest[k]) begin
              rows_waiting = 1'b1;
              while (!sender_abort && !released(k, round_base + q - 1))
                @(posedge clk);
              rows_waiting = 1'b0;
            end

        // With rows_late, tile 0 gets three rows of round q early and every
        // other row waits until round q-1 is released, so the tiles end a
        // round without the next round's rows complete.
        if (rows_late && q >= 1 && row >= 8 * q + 2)
          for (int k = 0; k < 4; k++)
            if (dest[k]) begin
              rows_waiting = 1'b1;
              while (!sender_abort && !released(k, round_base + q))
                @(posedge clk);
              rows_waiting = 1'b0;
            end
        if (sender_abort)
          return;
        push_row(lc, row, dest);
      end
    end
    rows_done = 1'b1;
  endtask

  // A half may be refilled once the closing beat of its last fill has been
  // credited and a later STATUS read shows its HALF_FULL flag clear. The read
  // must follow the credit, or it could show the flag before that beat set it.
  function automatic bit half_free(int half);
    return close_credited[half] == close_pushed[half] && status_cycle >= close_credit_cycle[half] + 2
           && status_cycle > 0 && !status_value[BIT_HALF_FULL + half];
  endfunction

  task automatic send_weights(LayerCase lc);
    int fill = 0;
    int half;
    int count;
    int word;
    beat_t beat;
    weights_done = 1'b0;
    for (int q = 0; q < lc.rounds; q++) begin
      if (q >= gate_round) begin
        weights_waiting = 1'b1;
        while (!gate_open && !sender_abort)
          @(posedge clk);
        weights_waiting = 1'b0;
      end
      for (int first = 0; first < lc.ochan; first += lc.half_channels) begin
        count = lc.ochan - first < lc.half_channels ? lc.ochan - first : lc.half_channels;
        half = fill % 2;
        weights_waiting = 1'b1;
        while (!sender_abort && !half_free(half))
          @(posedge clk);
        weights_waiting = 1'b0;
        if (sender_abort)
          return;
        word = 0;
        for (int channel = first; channel < first + count; channel++)
          for (int i = 0; i <= lc.filter_words; i++) begin
            beat.kind = KIND_WGT;
            beat.dest = '0;
            beat.addr = 9'(256 * half + word);
            beat.data = lc.records[channel * (1 + lc.filter_words) + i];
            beat.close_half = -1;
            beat.timed = 1'b0;
            weight_queue.push_back(beat);
            word++;
          end
        weight_queue[weight_queue.size() - 1].kind = KIND_WGT_CLOSE;
        weight_queue[weight_queue.size() - 1].close_half = half;
        close_pushed[half]++;
        fill++;
      end
    end
    weights_done = 1'b1;
  endtask

  function automatic bit link_idle();
    return row_queue.size() == 0 && weight_queue.size() == 0 && in_flight.size() == 0 && credits == LINK_CREDITS;
  endfunction

  task automatic wait_link_idle();
    int unsigned deadline = cycle + 1000;
    while (!link_idle() && cycle < deadline)
      @(posedge clk);
    if (!link_idle())
      fail($sformatf("link not idle: %0d credits held, %0d beats in flight", credits, in_flight.size()));
  endtask

  // Layer steps

  task automatic configure(LayerCase lc);
    reg_write(REG_WIDTH, 32'(lc.width), 4'hF);
    reg_write(REG_CBLOCKS, 32'(lc.cblocks), 4'hF);
    reg_write(REG_OCHAN, 32'(lc.ochan), 4'hF);
    reg_write(REG_ROUNDS, 32'(lc.rounds), 4'hF);
    reg_write(REG_MODE, {30'd0, lc.relu, lc.pool}, 4'hF);
    reg_write(REG_HALF_CHANNELS, 32'(lc.half_channels), 4'hF);
  endtask

  task automatic launch_rows(LayerCase lc);
    int base = rounds_since_reset;
    rows_done = 1'b0;
    fork
      send_rows(lc, base);
    join_none
  endtask

  task automatic launch_weights(LayerCase lc);
    weights_done = 1'b0;
    fork
      send_weights(lc);
    join_none
  endtask

  task automatic launch_senders(LayerCase lc);
    sender_abort = 1'b0;
    poll_enable = 1'b1;
    launch_rows(lc);
    launch_weights(lc);
    rounds_since_reset += lc.rounds;
  endtask

  // Waits until both senders have sent all they can before START.
  task automatic wait_preloaded();
    do
      @(posedge clk);
    while (!((rows_done || rows_waiting) && (weights_done || weights_waiting) && link_idle()));
  endtask

  int rounds_started = 0;
  int layer_round_end = 0;

  task automatic start_layer(LayerCase lc);
    logic [31:0] data;
    int unsigned write_cycle;
    int unsigned read_cycle;
    bit ok;
    result_case = lc;
    result_index = '{0, 0, 0, 0};
    results_open = 1'b1;
    layer_started = 1'b0;
    rounds_started += lc.rounds;
    layer_round_end = rounds_started;
    axi_acquire();
    axi_transfer(1'b1, REG_CTRL, 32'd1, 4'hF, 1'b0, '0, data, write_cycle, read_cycle, ok);
    axi_release();
    if (!ok)
      fail("START write cut short by an AXI reset");
    start_cycle = write_cycle;
    layer_started = 1'b1;
  endtask

  // Waits for every result beat, then checks that BUSY falls and that the
  // counters agree with the layer.
  task automatic finish_layer(LayerCase lc, bit check_channels);
    wait_busy_low();
    if (check_channels)
      check_read(REG_CHANNELS_SENT, 32'(lc.rounds * lc.ochan), "CHANNELS_SENT at the end of the layer");
    for (int k = 0; k < 4; k++)
      check_read(REG_ROWS_RELEASED + 12'(4 * k), 32'(16'(layer_round_end)), "ROWS_RELEASED at the end of the layer");
  endtask

  task automatic wait_busy_low();
    logic [31:0] value;
    int unsigned deadline;
    while (!results_complete())
      @(posedge clk);
    deadline = cycle + 200;
    do
      reg_read(REG_STATUS, value);
    while ((value[BIT_BUSY] || value[BIT_TILE_BUSY +: 4] != 0) && cycle < deadline);
    if (value[BIT_BUSY] || value[BIT_TILE_BUSY +: 4] != 0)
      fail($sformatf("STATUS %h: BUSY or TILE_BUSY still high 200 cycles after the last result beat", value));
    layer_started = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic run_layer(LayerCase lc, bit start_first, int pace);
    pace_percent = pace;
    configure(lc);
    if (start_first) begin
      start_layer(lc);
      launch_senders(lc);
    end else begin
      launch_senders(lc);
      wait_preloaded();
      start_layer(lc);
    end
    finish_layer(lc, 1'b1);
    wait_link_idle();
  endtask

  // Resets

  task automatic initial_reset();
    wait_cycles(12);
    result_checks_on = 1'b1;
    link_checks_on = 1'b1;
    axi_checks_on = 1'b1;
    axi_outputs_before = axi_outputs();
    progress_cycle = cycle;
    wait_cycles(4);
    #(period_ns * 0.3) axi_rst_n = 1'b1;
    wait_cycles(1);
    #(period_ns * 0.1) rst_n = 1'b1;
    wait_up(64);
  endtask

  task automatic wait_up(int limit);
    int unsigned deadline = cycle + limit;
    while (!lnk_up_seen && cycle < deadline)
      @(posedge clk);
    if (!lnk_up_seen)
      fail($sformatf("lnk_up not high %0d cycles after the core reset ended", limit));
    progress_cycle = cycle;
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.3) rst_n = 1'b0;
    core_reset_cycle = cycle;
    sender_abort = 1'b1;
    row_queue.delete();
    weight_queue.delete();
    rounds_since_reset = 0;
    rounds_started = 0;
    rows_released = '{16'd0, 16'd0, 16'd0, 16'd0};
  endtask

  // Runs

  task automatic test_workload();
    LayerCase lc = load_case("workload");
    int unsigned tile_cycles;
    int unsigned layer_cycles = 0;
    longint rate;
    longint lowest = -1;
    run_layer(lc, 1'b0, 100);
    for (int k = 0; k < 4; k++) begin
      tile_cycles = last_result_cycle[k] - start_cycle;
      rate = 1000 * lc.offered_pairs / longint'(tile_cycles);
      $display("tile %0d: last result beat %0d cycles after START, %0d offered pairs per 1000 cycles", k, tile_cycles, rate);
      if (lowest < 0 || rate < lowest)
        lowest = rate;
      if (tile_cycles > layer_cycles)
        layer_cycles = tile_cycles;
    end
    $display("FIGURE tile_pairs_per_kcycle %0d", lowest);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", layer_cycles);

    // window of the layer for the power analysis, edge n being at (n - 0.5) periods
    $display("FIGURE layer_start_ns %0.1f", (real'(start_cycle) - 0.5) * period_ns);
    $display("FIGURE layer_end_ns %0.1f", (real'(start_cycle + layer_cycles) - 0.5) * period_ns);
  endtask

  task automatic test_simple(string name, bit start_first, int pace);
    LayerCase lc = load_case(name);
    run_layer(lc, start_first, pace);
    $display("layer %s: %0d cycles from START to the last result beat", name, result_end_cycle() - start_cycle);
  endtask

  function automatic int unsigned result_end_cycle();
    int unsigned last = 0;
    for (int k = 0; k < 4; k++)
      if (last_result_cycle[k] > last)
        last = last_result_cycle[k];
    return last;
  endfunction

  // Two layers without a reset between them. The first leaves odd row-slot,
  // store-half and staging-buffer parities, the second layer's rows and
  // weights go out while the first one computes, and its START follows the
  // first STATUS read that shows BUSY low.
  task automatic test_layers();
    LayerCase first = load_case("workload");
    LayerCase second = load_case("small");
    pace_percent = 100;
    configure(first);
    launch_senders(first);
    wait_preloaded();
    start_layer(first);
    while (!(rows_done && weights_done))
      @(posedge clk);
    launch_senders(second);
    configure(second);
    wait_busy_low();
    wait_preloaded();
    start_layer(second);
    finish_layer(second, 1'b1);
    wait_link_idle();

    for (int offset = 1; offset <= 4; offset++)
      timed_layer(second, offset);
  endtask

  // Tile 0's fourth row of round 0 (row 2) completes close to the edge on
  // which the tiles take START. Its last word is held back and captured a
  // given number of edges after the edge that accepts the START write, after
  // a layer has ended, so the tiles' round logic has run before.
  task automatic timed_layer(LayerCase lc, int offset);
    timed_hold = 1'b1;
    timed_row = 2;
    timed_offset = offset;
    configure(lc);
    launch_senders(lc);
    while (!(row_queue.size() != 0 && row_queue[0].timed && weight_queue.size() == 0
             && (weights_done || weights_waiting) && in_flight.size() == 0))
      @(posedge clk);
    timed_hold = 1'b0;
    timed_writes = write_accepts;
    timed_armed = 1'b1;
    start_layer(lc);
    finish_layer(lc, 1'b1);
    wait_link_idle();
    if (timed_armed || timed_capture_cycle != start_cycle + offset)
      fail($sformatf("row 2 closed %0d edges after the START write, expected %0d",
                     timed_capture_cycle - start_cycle, offset));
    $display("layer %s: row 2 closed %0d edges after the edge that accepted START, %0d cycles to the last result beat",
             lc.name, timed_capture_cycle - start_cycle, result_end_cycle() - start_cycle);
  endtask

  task automatic test_core_reset();
    LayerCase lc = load_case("small");
    LayerCase busy = load_case("workload");
    logic [31:0] value;
    int unsigned assert_cycle;
    int unsigned deadline;
    int unsigned release_cycle;
    int strays;

    // layer with round 1 held back until results flow
    configure(lc);
    pace_percent = 100;
    gate_round = 1;
    gate_open = 1'b0;
    launch_senders(lc);
    wait_preloaded();
    start_layer(lc);
    while (results_seen == 0)
      @(posedge clk);
    pace_percent = 40;
    gate_open = 1'b1;

    // reset in mid-traffic
    deadline = cycle + 2000;
    while (!(in_flight.size() >= 2 && credits >= 1 && row_queue.size() + weight_queue.size() != 0) && cycle < deadline)
      @(posedge clk);
    if (cycle >= deadline)
      fail("no moment with beats in flight and credits held to assert the core reset");
    $display("core reset asserted: %0d beats in flight, %0d credits held, %0d result beats seen",
             in_flight.size(), credits, results_seen);
    assert_cycle = cycle;
    assert_core_reset();
    while (lnk_up_seen)
      @(posedge clk);
    $display("lnk_up fell %0d cycles after the core reset asserted", cycle - assert_cycle);
    results_open = 1'b0;
    layer_started = 1'b0;
    strays = stray_sent;
    stray_beats = 1'b1;

    // registers, STATUS and START during the reset
    wait_cycles(8);
    reg_read(REG_STATUS, value);
    if (!value[BIT_CORE_RESET] || value[BIT_LINK_UP] || value[BIT_BUSY] || value[BIT_HALF_FULL +: 2] != 0)
      fail($sformatf("STATUS %h during the core reset, expected CORE_RESET high and LINK_UP, BUSY, HALF_FULL low", value));
    reg_write(REG_CTRL, 32'd1, 4'hF);
    check_registers(lc, "during the core reset");
    wait_cycles(6);

    // release, with the rerun's first row queued so that it goes out at once
    gate_round = 1 << 20;
    pace_percent = 100;
    sender_abort = 1'b0;
    launch_rows(lc);
    rounds_since_reset = lc.rounds;
    #(period_ns * 0.7) rst_n = 1'b1;
    release_cycle = cycle;
    wait_up(64);
    stray_beats = 1'b0;
    $display("lnk_up rose %0d cycles after the core reset ended, %0d stray beats sent while it was low",
             up_cycle - release_cycle, stray_sent - strays);
    if (stray_sent == strays)
      fail("no stray beat was sent while lnk_up was low");
    wait_cycles(1);
    if (first_beat_cycle != up_cycle)
      fail($sformatf("first beat after lnk_up rose went out %0d cycles late", first_beat_cycle - up_cycle));

    // START during the reset was dropped, and no stray weight beat closed a half
    reg_read(REG_STATUS, value);
    if (value[BIT_CORE_RESET] || !value[BIT_LINK_UP] || value[BIT_BUSY] || value[BIT_TILE_BUSY +: 4] != 0
        || value[BIT_HALF_FULL +: 2] != 0)
      fail($sformatf("STATUS %h after the core reset, expected only LINK_UP", value));
    check_registers(lc, "after the core reset");

    // rerun
    launch_weights(lc);
    wait_preloaded();
    start_layer(lc);
    finish_layer(lc, 1'b1);
    wait_link_idle();

    // The first record (19 words) has to reach the staging buffers before the
    // first step, and the workload's pixel groups take 72 steps at about one a
    // cycle. These resets land in its first and its second pixel group, with
    // the lane pipelines full of pairs of one tag and then of the other. A
    // whole layer follows each, since the next reset would clear what the
    // last one left behind.
    for (int group = 0; group < 2; group++) begin
      configure(busy);
      launch_senders(busy);
      wait_preloaded();
      start_layer(busy);
      reset_in_compute(80 + 75 * group);
      run_layer(lc, 1'b0, 100);
    end
  endtask

  // Asserts the core reset a given number of cycles after START and releases it
  task automatic reset_in_compute(int unsigned delay);
    wait_cycles(delay);
    $display("core reset asserted %0d cycles after START", cycle - start_cycle);
    assert_core_reset();
    while (lnk_up_seen)
      @(posedge clk);
    results_open = 1'b0;
    layer_started = 1'b0;
    wait_cycles(6);
    #(period_ns * 0.7) rst_n = 1'b1;
    wait_up(64);
  endtask

  task automatic check_registers(LayerCase lc, string when);
    check_read(REG_WIDTH, 32'(lc.width), {"WIDTH ", when});
    check_read(REG_CBLOCKS, 32'(lc.cblocks), {"CBLOCKS ", when});
    check_read(REG_OCHAN, 32'(lc.ochan), {"OCHAN ", when});
    check_read(REG_ROUNDS, 32'(lc.rounds), {"ROUNDS ", when});
    check_read(REG_MODE, {30'd0, lc.relu, lc.pool}, {"MODE ", when});
    check_read(REG_HALF_CHANNELS, 32'(lc.half_channels), {"HALF_CHANNELS ", when});
  endtask

  // Waits for a rising edge at the end of a qualified cycle, so the next cycle
  // is unqualified.
  task automatic wait_qualified_edge();
    do
      @(posedge clk);
    while (!axi_clk_en);
  endtask

  task automatic test_axi_reset();
    LayerCase lc = load_case("stream");
    logic [31:0] data;
    int unsigned write_cycle;
    int unsigned read_cycle;
    int unsigned release_cycle;
    bit ok;
    int writes;
    int reads;

    pace_percent = 100;
    configure(lc);
    start_layer(lc);
    launch_senders(lc);
    while (result_index[0] < lc.result_beats[0] / 4)
      @(posedge clk);

    // a write and a read left waiting for bready and rready
    poll_enable = 1'b0;
    axi_acquire();
    hold_bready = 1'b1;
    hold_rready = 1'b1;
    writes = write_accepts;
    reads = read_accepts;
    m_awaddr = REG_WIDTH;
    m_wdata = 32'h37;
    m_wstrb = 4'hF;
    m_awvalid = 1'b1;
    m_wvalid = 1'b1;
    m_araddr = REG_OCHAN;
    m_arvalid = 1'b1;
    while (write_accepts == writes || read_accepts == reads) begin
      @(posedge clk);
      if (write_accepts != writes) begin
        m_awvalid = 1'b0;
        m_wvalid = 1'b0;
      end
      if (read_accepts != reads)
        m_arvalid = 1'b0;
    end
    wait_qualified_edge();
    wait_qualified_edge();
    wait_qualified_edge();
    if (!(s_axi_bvalid && s_axi_rvalid))
      fail("bvalid and rvalid not both waiting before the AXI reset");

    // AXI reset in mid-layer, with responses pending
    #(period_ns * 0.2) axi_rst_n = 1'b0;
    axi_epoch++;
    $display("AXI reset asserted with result beat %0d of tile 0 sent", result_index[0]);
    wait_cycles(40);
    hold_bready = 1'b0;
    hold_rready = 1'b0;

    // release in an unqualified cycle, then a write and a read in the first qualified one
    wait_qualified_edge();
    #(period_ns * 0.7) axi_rst_n = 1'b1;
    release_cycle = cycle;
    axi_transfer(1'b1, REG_HALF_CHANNELS, 32'h5A, 4'hF, 1'b1, REG_WIDTH, data, write_cycle, read_cycle, ok);
    $display("first write and read after the AXI reset accepted %0d and %0d cycles after it ended",
             write_cycle - release_cycle, read_cycle - release_cycle);
    if (!ok || write_cycle - release_cycle > 16 || read_cycle - release_cycle > 16)
      fail("write and read in the first qualified cycle after the AXI reset not accepted within 16 cycles");
    if (data != 0)
      fail($sformatf("WIDTH reads %h after the AXI reset", data));
    axi_release();
    check_read(REG_CTRL, 32'd0, "CTRL after the AXI reset");
    check_read(REG_WIDTH, 32'd0, "WIDTH after the AXI reset");
    check_read(REG_CBLOCKS, 32'd0, "CBLOCKS after the AXI reset");
    check_read(REG_OCHAN, 32'd0, "OCHAN after the AXI reset");
    check_read(REG_ROUNDS, 32'd0, "ROUNDS after the AXI reset");
    check_read(REG_MODE, 32'd0, "MODE after the AXI reset");
    check_read(REG_HALF_CHANNELS, 32'h5A, "HALF_CHANNELS written after the AXI reset");

    // the layer goes on with the values latched at START
    poll_enable = 1'b1;
    finish_layer(lc, 1'b0);
    wait_link_idle();
  endtask

  localparam int REGISTER_COUNT = 6;
  localparam logic [11:0] RW_ADDR[REGISTER_COUNT] = '{REG_WIDTH, REG_CBLOCKS, REG_OCHAN, REG_ROUNDS, REG_MODE, REG_HALF_CHANNELS};
  localparam logic [31:0] RW_MASK[REGISTER_COUNT] = '{32'hFF, 32'hF, 32'h1FF, 32'hFF, 32'h3, 32'hFF};

  function automatic logic [31:0] merge_strobe(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8*i +: 8] = new_value[8*i +: 8];
    return value;
  endfunction

  task automatic check_all_registers(logic [31:0] shadow[REGISTER_COUNT], string what);
    for (int i = 0; i < REGISTER_COUNT; i++)
      check_read(RW_ADDR[i], shadow[i], what);
  endtask

  task automatic test_axi_regs();
    LayerCase lc = load_case("small");
    logic [31:0] shadow[REGISTER_COUNT];
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [11:0] unmapped[10] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h404, 12'h808, 12'h80C, 12'hFFC};
    int unsigned write_cycle;
    int unsigned read_cycle;
    bit ok;
    int same_cycle = 0;
    int writes;

    // reset values
    check_read(REG_CTRL, 32'd0, "CTRL after reset");
    check_read(REG_STATUS, 32'h2, "STATUS after reset");
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      shadow[i] = '0;
      check_read(RW_ADDR[i], 32'd0, "register after reset");
    end
    for (int k = 0; k < 4; k++)
      check_read(REG_ROWS_RELEASED + 12'(4 * k), 32'd0, "ROWS_RELEASED after reset");
    check_read(REG_CHANNELS_SENT, 32'd0, "CHANNELS_SENT after reset");

    // write all, then read all
    repeat (3) begin
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        value = $urandom;
        reg_write(RW_ADDR[i], value, 4'hF);
        shadow[i] = value & RW_MASK[i];
      end
      check_all_registers(shadow, "write and read back");
    end

    // byte strobes
    for (int i = 0; i < REGISTER_COUNT; i++)
      for (int n = 0; n < 16; n++) begin
        strobe = 4'(n);
        value = $urandom;
        reg_write(RW_ADDR[i], value, strobe);
        shadow[i] = merge_strobe(shadow[i], value, strobe) & RW_MASK[i];
        check_read(RW_ADDR[i], shadow[i], $sformatf("write with strobe %b", strobe));
      end

    // unmapped addresses and read-only registers ignore writes
    foreach (unmapped[i])
      reg_write(unmapped[i], $urandom & 32'hFFFF_FFFE, 4'hF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    for (int k = 0; k < 4; k++)
      reg_write(REG_ROWS_RELEASED + 12'(4 * k), 32'hFFFF_FFFF, 4'hF);
    reg_write(REG_CHANNELS_SENT, 32'hFFFF_FFFF, 4'hF);
    foreach (unmapped[i])
      check_read(unmapped[i], 32'd0, "unmapped address");
    check_all_registers(shadow, "after writes to unmapped and read-only addresses");
    check_read(REG_STATUS, 32'h2, "STATUS after writes to read-only registers");
    for (int k = 0; k < 4; k++)
      check_read(REG_ROWS_RELEASED + 12'(4 * k), 32'd0, "ROWS_RELEASED after a write to it");
    check_read(REG_CHANNELS_SENT, 32'd0, "CHANNELS_SENT after a write to it");

    // a write and a read of one register presented in one AXI cycle
    for (int n = 0; n < 2 * REGISTER_COUNT; n++) begin
      int i = n % REGISTER_COUNT;
      value = $urandom;
      axi_acquire();
      axi_transfer(1'b1, RW_ADDR[i], value, 4'hF, 1'b1, RW_ADDR[i], data, write_cycle, read_cycle, ok);
      axi_release();
      if (read_cycle == write_cycle) begin
        same_cycle++;
        if (data != shadow[i])
          fail($sformatf("register 0x%03h written and read in one AXI cycle: read %h, expected the old value %h",
                         RW_ADDR[i], data, shadow[i]));
      end else if (data != (read_cycle < write_cycle ? shadow[i] : value & RW_MASK[i]))
        fail($sformatf("register 0x%03h: read %h after a write in another AXI cycle", RW_ADDR[i], data));
      shadow[i] = value & RW_MASK[i];
    end
    $display("write and read of one register accepted in one AXI cycle %0d of %0d times", same_cycle, 2 * REGISTER_COUNT);
    check_all_registers(shadow, "after writes and reads in one AXI cycle");

    // address ahead of data, then data ahead of address
    axi_acquire();
    writes = write_accepts;
    m_awaddr = REG_WIDTH;
    m_wdata = 32'h24;
    m_wstrb = 4'hF;
    m_awvalid = 1'b1;
    repeat (4)
      wait_qualified_edge();
    if (write_accepts != writes)
      fail("write accepted before wvalid");
    m_wvalid = 1'b1;
    while (write_accepts == writes)
      @(posedge clk);
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    while (write_responses != write_accepts || writes_open != 0)
      @(posedge clk);
    m_wdata = 32'h36;
    m_wvalid = 1'b1;
    repeat (4)
      wait_qualified_edge();
    if (write_accepts != writes + 1)
      fail("write accepted before awvalid");

    // a second write waits while bvalid is held
    hold_bready = 1'b1;
    m_awvalid = 1'b1;
    while (write_accepts == writes + 1)
      @(posedge clk);
    m_wdata = 32'h48;
    repeat (4)
      wait_qualified_edge();
    if (write_accepts != writes + 2)
      fail("second write accepted while bvalid was waiting for bready");
    hold_bready = 1'b0;
    while (write_accepts == writes + 2)
      @(posedge clk);
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    while (write_responses != write_accepts || writes_open != 0)
      @(posedge clk);
    axi_release();
    shadow[0] = 32'h48;
    check_read(REG_WIDTH, 32'h48, "WIDTH after two writes, the second held back by bvalid");

    // START ignored with a zero shape register or a zero strobe
    configure(lc);
    for (int i = 0; i < 4; i++) begin
      reg_write(RW_ADDR[i], 32'd0, 4'hF);
      reg_write(REG_CTRL, 32'd1, 4'hF);
      wait_cycles(8);
      reg_read(REG_STATUS, value);
      if (value[BIT_BUSY] || value[BIT_TILE_BUSY +: 4] != 0)
        fail($sformatf("START taken with register 0x%03h zero (STATUS %h)", RW_ADDR[i], value));
      configure(lc);
    end
    reg_write(REG_CTRL, 32'd1, 4'h0);
    wait_cycles(8);
    reg_read(REG_STATUS, value);
    if (value[BIT_BUSY])
      fail("START taken from a CTRL write without strobes");

    // START while BUSY, with changed registers, is ignored
    gate_round = 1;
    gate_open = 1'b0;
    launch_senders(lc);
    wait_preloaded();
    start_layer(lc);
    reg_read(REG_STATUS, value);
    if (!value[BIT_BUSY])
      fail($sformatf("STATUS %h: BUSY low after START", value));
    reg_write(REG_OCHAN, 32'd1, 4'hF);
    reg_write(REG_MODE, 32'd3, 4'hF);
    reg_write(REG_CTRL, 32'd1, 4'hF);
    check_read(REG_CTRL, 32'd0, "CTRL after START");
    gate_open = 1'b1;
    finish_layer(lc, 1'b1);
    wait_link_idle();
    wait_cycles(200);
    reg_read(REG_STATUS, value);
    if (value[BIT_BUSY])
      fail("BUSY high again after the layer: START while BUSY was taken");
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("axi_phase=%d", axi_phase));
    axi_clk_en = axi_phase[0];
    fork
      poller();
    join_none
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "boundary": test_simple("boundary", 1'b0, 100);
      "trickle": test_simple("boundary", 1'b1, 10);
      "dense_tile": test_simple("dense_tile", 1'b0, 100);
      "stream": test_simple("stream", 1'b1, 100);
      "row_wait": begin
        rows_late = 1'b1;
        test_simple("stream", 1'b0, 100);
      end
      "layers": test_layers();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi_regs": test_axi_regs();
      "wide": test_simple("wide", 1'b0, 100);
      "tall": test_simple("tall", 1'b1, 100);
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    poll_enable = 1'b0;
    wait_cycles(100);
    if (credits != LINK_CREDITS)
      fail($sformatf("sender holds %0d credits at the end, expected %0d", credits, LINK_CREDITS));
    $display("%s: %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule
