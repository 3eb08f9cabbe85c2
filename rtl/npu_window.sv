// Double-buffered column window and the step crossbar. Each buffer holds the
// G+2 columns of one (kr, b) with their zero flags and the weight words of its
// three steps. A step offers lane l of group g bytes 2l and 2l+1 of column
// g+kc, drops pairs with a zero operand and packs the rest for the lane FIFO.
module npu_window
  import npu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  init,
  input  logic                  capture_valid,
  input  logic                  capture_phase,
  input  logic                  capture_buffer,
  input  logic [1:0]            capture_rotate,
  input  logic [1:0]            capture_weight_rotate,
  input  logic [3:0]            capture_column_valid,
  input  logic                  capture_tag,
  input  logic                  capture_first,
  input  logic                  capture_last,
  input  logic [255:0]          bank_data,
  input  logic [255:0]          stage_data,
  output logic [1:0]            buffer_full,
  input  logic [1:0]            hold,
  input  logic                  fits,
  output logic                  advance,
  output logic                  step_tag,
  output logic                  last_step,
  output logic [2*LANES-1:0]    push_count,
  output logic [16*LANES-1:0]   push_first,
  output logic [16*LANES-1:0]   push_second
);

  localparam int G = GROUPS;
  localparam int COLUMNS = G + 2;
  localparam int LATE_COLUMNS = G - 2;

  // Captured words and zero flags
  logic [63:0] capture_word [4];
  logic [7:0]  capture_nonzero [4];
  logic [63:0] weight_word [3];
  logic [7:0]  weight_nonzero [3];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      capture_word[position] = 64'd0;
      for (int bank = 0; bank < 4; bank++) begin
        if (capture_column_valid[position] && 2'(bank) == 2'(position) + capture_rotate) begin
          capture_word[position] = bank_data[64 * bank +: 64];
        end
      end
      for (int i = 0; i < 8; i++) begin
        capture_nonzero[position][i] = |capture_word[position][8 * i +: 8];
      end
    end
    for (int kc = 0; kc < 3; kc++) begin
      weight_word[kc] = 64'd0;
      for (int stage = 0; stage < 4; stage++) begin
        if (2'(stage) == 2'(kc) + capture_weight_rotate) begin
          weight_word[kc] = stage_data[64 * stage +: 64];
        end
      end
      for (int i = 0; i < 8; i++) begin
        weight_nonzero[kc][i] = |weight_word[kc][8 * i +: 8];
      end
    end
  end

  // Window storage, one clock gate per buffer and read phase
  logic [63:0] column_q [2][COLUMNS];
  logic [7:0]  column_nonzero_q [2][COLUMNS];
  logic [63:0] weight_q [2][3];
  logic [7:0]  weight_nonzero_q [2][3];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic        early_clk;
    logic        late_clk;
    logic [63:0] early_column_q [4];
    logic [7:0]  early_nonzero_q [4];
    logic [63:0] late_column_q [LATE_COLUMNS];
    logic [7:0]  late_nonzero_q [LATE_COLUMNS];
    logic [63:0] buffer_weight_q [3];
    logic [7:0]  buffer_weight_nonzero_q [3];

    npu_clock_gate u_early_gate (
      .clk      (clk),
      .enable   (capture_valid && !capture_phase && capture_buffer == 1'(buffer)),
      .test_mode(test_mode),
      .gated_clk(early_clk)
    );

    npu_clock_gate u_late_gate (
      .clk      (clk),
      .enable   (capture_valid && capture_phase && capture_buffer == 1'(buffer)),
      .test_mode(test_mode),
      .gated_clk(late_clk)
    );

    always_ff @(posedge early_clk) begin
      for (int position = 0; position < 4; position++) begin
        early_column_q[position] <= capture_word[position];
        early_nonzero_q[position] <= capture_nonzero[position];
      end
      for (int kc = 0; kc < 3; kc++) begin
        buffer_weight_q[kc] <= weight_word[kc];
        buffer_weight_nonzero_q[kc] <= weight_nonzero[kc];
      end
    end

    always_ff @(posedge late_clk) begin
      for (int position = 0; position < LATE_COLUMNS; position++) begin
        late_column_q[position] <= capture_word[position];
        late_nonzero_q[position] <= capture_nonzero[position];
      end
    end

    for (genvar position = 0; position < COLUMNS; position++) begin : g_column
      if (position < 4) begin : g_early
        assign column_q[buffer][position] = early_column_q[position];
        assign column_nonzero_q[buffer][position] = early_nonzero_q[position];
      end else begin : g_late
        assign column_q[buffer][position] = late_column_q[position - 4];
        assign column_nonzero_q[buffer][position] = late_nonzero_q[position - 4];
      end
    end

    for (genvar kc = 0; kc < 3; kc++) begin : g_weight
      assign weight_q[buffer][kc] = buffer_weight_q[kc];
      assign weight_nonzero_q[buffer][kc] = buffer_weight_nonzero_q[kc];
    end
  end

  // Buffer state. A buffer is full from its first capture until its last
  // step has been pushed.
  logic [1:0] early_ready_q;
  logic [1:0] late_ready_q;
  logic [1:0] tag_q;
  logic [1:0] first_q;
  logic [1:0] last_q;

  // Step position, one-hot over (buffer, kc) in step order. The one-hot
  // form splits the select load of the crossbar over six registers.
  logic [5:0] select_q;
  logic       current;
  logic       first_kc;
  logic       last_kc;

  logic       offer;
  logic       needs_late;
  logic       window_end;

  assign current = |select_q[5:3];
  assign first_kc = select_q[0] | select_q[3];
  assign last_kc = select_q[2] | select_q[5];

  // Step kc reads columns kc to kc+G-1, so it needs the second read
  // once kc+G-1 reaches column 4.
  localparam logic [2:0] LATE_STEPS = {G + 1 >= 4, G >= 4, G - 1 >= 4};

  assign needs_late = |(select_q & {LATE_STEPS, LATE_STEPS});
  assign window_end = advance && last_kc;

  assign offer = early_ready_q[current]
              && (!needs_late || late_ready_q[current])
              && !(first_q[current] && first_kc && hold[tag_q[current]]);
  assign advance = offer && fits;
  assign step_tag = tag_q[current];
  assign last_step = window_end && last_q[current];

  assign buffer_full = early_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      early_ready_q <= 2'b0;
      late_ready_q <= 2'b0;
      select_q <= 6'b000001;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (window_end && current == 1'(buffer)) begin
          early_ready_q[buffer] <= 1'b0;
          late_ready_q[buffer] <= 1'b0;
        end
        if (capture_valid && capture_buffer == 1'(buffer) && !capture_phase) begin
          early_ready_q[buffer] <= 1'b1;
        end
        if (capture_valid && capture_buffer == 1'(buffer) && capture_phase) begin
          late_ready_q[buffer] <= 1'b1;
        end
      end
      if (advance) begin
        select_q <= {select_q[4:0], select_q[5]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= 2'b0;
      first_q <= 2'b0;
      last_q <= 2'b0;
    end else if (capture_valid && !capture_phase) begin
      tag_q[capture_buffer] <= capture_tag;
      first_q[capture_buffer] <= capture_first;
      last_q[capture_buffer] <= capture_last;
    end
  end

  // Step crossbar and zero detectors
  always_comb begin
    for (int group = 0; group < G; group++) begin
      logic [63:0] step_column;
      logic [7:0]  step_column_nonzero;
      logic [63:0] step_weight;
      logic [7:0]  step_weight_nonzero;

      step_column = 64'd0;
      step_column_nonzero = 8'd0;
      step_weight = 64'd0;
      step_weight_nonzero = 8'd0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int position = 0; position < 3; position++) begin
          if (select_q[3 * buffer + position]) begin
            step_column = step_column | column_q[buffer][group + position];
            step_column_nonzero = step_column_nonzero | column_nonzero_q[buffer][group + position];
            step_weight = step_weight | weight_q[buffer][position];
            step_weight_nonzero = step_weight_nonzero | weight_nonzero_q[buffer][position];
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] pair_first;
        logic [15:0] pair_second;
        logic        live_first;
        logic        live_second;

        pair_first = {step_column[16 * lane +: 8], step_weight[16 * lane +: 8]};
        pair_second = {step_column[16 * lane + 8 +: 8], step_weight[16 * lane + 8 +: 8]};
        live_first = step_column_nonzero[2 * lane] && step_weight_nonzero[2 * lane];
        live_second = step_column_nonzero[2 * lane + 1] && step_weight_nonzero[2 * lane + 1];
        push_count[2 * (4 * group + lane) +: 2] = {live_first && live_second, live_first != live_second};
        push_first[16 * (4 * group + lane) +: 16] = live_first ? pair_first : pair_second;
        push_second[16 * (4 * group + lane) +: 16] = pair_second;
      end
    end
  end

  // The checks wait for the first reset, because the registers hold
  // whatever the simulator started them with until then.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Capture check
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !init) begin
      assert (!(capture_valid && !capture_phase && early_ready_q[capture_buffer]))
        else $error("capture into window buffer %0d before its steps are done", capture_buffer);
    end
  end
`endif

endmodule
