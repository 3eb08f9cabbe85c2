// Window fetch: walks the layer loop and reads each (kr, b) column window from
// the feature banks in two read cycles, together with the three weight words
// of its steps from the staging regfiles. An activation word in the input
// register takes the bank cycle, so the pending read waits one cycle, and the
// first read of a window also waits until its buffer's last step has gone.
// The unit also counts incoming rows and claims and releases row slots.
module npu_fetch
  import npu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init,
  input  logic [7:0]            width,
  input  logic [3:0]            cblocks,
  input  logic [8:0]            ochan,
  input  logic [7:0]            rounds,
  input  logic                  act_valid,
  input  logic                  act_last,
  input  logic [4:0]            act_addr,
  input  logic [1:0]            stage_ready,
  input  logic [1:0]            buffer_full,
  output logic [3:0]            bank_enable,
  output logic                  bank_write,
  output logic [31:0]           bank_address,
  output logic [3:0]            stage_read_enable,
  output logic [23:0]           stage_read_address,
  output logic                  capture_valid,
  output logic                  capture_phase,
  output logic                  capture_buffer,
  output logic [1:0]            capture_rotate,
  output logic [1:0]            capture_weight_rotate,
  output logic [3:0]            capture_column_valid,
  output logic                  capture_tag,
  output logic                  capture_first,
  output logic                  capture_last,
  output logic                  row_release
);

  localparam int G = GROUPS;
  localparam int SLOT_BITS = $clog2(ROW_SLOTS);

  // Derived configuration, settled before init
  logic [3:0] block_last_q;
  logic [5:0] quads_q;
  logic [4:0] block_double_q;
  logic [8:0] ochan_last_q;
  logic [7:0] rounds_last_q;

  always_ff @(posedge clk) begin
    block_last_q <= cblocks - 4'd1;
    quads_q <= width[7:2];
    block_double_q <= {cblocks, 1'b0};
    ochan_last_q <= ochan - 9'd1;
    rounds_last_q <= rounds - 8'd1;
  end

  // Row slots
  logic [SLOT_BITS-1:0] row_count_q;
  logic [3:0]           rows_ready_q;
  logic                 slot_half_q;
  logic                 round_open_q;
  logic                 round_claim;
  logic                 running_q;

  // A round claims its four rows as soon as they are complete
  assign round_claim = running_q && !round_open_q && rows_ready_q >= 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count_q <= '0;
      rows_ready_q <= 4'd0;
    end else begin
      if (act_valid && act_last) begin
        row_count_q <= row_count_q + 1'b1;
      end
      rows_ready_q <= rows_ready_q + {3'b0, act_valid && act_last} - (round_claim ? 4'd4 : 4'd0);
    end
  end

  // Pixel group position. The window starts at column G*pg-1 and spans three
  // column quads at most. With q = (G*pg+3)/4 and rotate = (G*pg+3) mod 4,
  // bank j reads quad q-1 or q in the first read and q or q+1 in the second,
  // depending on j >= rotate. The word offsets quad*CB of quads q-1, q and
  // q+1 are kept incrementally, with their validity against WIDTH.
  logic [1:0] pg_rotate_q;
  logic [5:0] pg_quad_q;
  logic [4:0] pg_offset_q [3];
  logic [2:0] pg_valid_q;
  logic [7:0] pg_base_q;
  logic       pg_last_q;

  logic [1:0] next_rotate_q;
  logic [5:0] next_quad_q;
  logic [4:0] next_offset_q [3];
  logic [2:0] next_valid_q;
  logic [7:0] next_base_q;
  logic       next_last_q;

  logic [2:0] rotate_sum;
  logic [5:0] quad_step;
  logic [4:0] offset_step;
  logic [5:0] quad_sum;

  // Next pixel group, recomputed every cycle from the current one
  assign rotate_sum = {1'b0, pg_rotate_q} + 3'(G % 4);
  assign quad_step = 6'(rotate_sum[2] ? 1 : 0) + 6'(G / 4);
  assign quad_sum = pg_quad_q + quad_step;

  always_comb begin
    case (quad_step)
      6'd0:    offset_step = 5'd0;
      6'd1:    offset_step = {1'b0, cblocks};
      default: offset_step = block_double_q;
    endcase
  end

  always_ff @(posedge clk) begin
    next_rotate_q <= rotate_sum[1:0];
    next_quad_q <= quad_sum;
    for (int i = 0; i < 3; i++) begin
      next_offset_q[i] <= pg_offset_q[i] + offset_step;
    end
    next_valid_q[0] <= quad_sum != 6'd0;
    next_valid_q[1] <= quad_sum < quads_q;
    next_valid_q[2] <= quad_sum + 6'd1 < quads_q;
    next_base_q <= pg_base_q + 8'(G);
    next_last_q <= pg_base_q + 8'(2 * G) == width;
  end

  // Loop counters
  logic       phase_q;
  logic       fill_buffer_q;
  logic [7:0] round_q;
  logic [8:0] chan_q;
  logic       orow_q;
  logic [1:0] kr_q;
  logic [3:0] block_q;
  logic [6:0] step_q;
  logic       tag_q;
  logic       stage_q;

  logic block_end;
  logic pg_end;
  logic row_end;
  logic chan_end;
  logic round_end;
  logic layer_end;

  assign block_end = block_q == block_last_q;
  assign pg_end = block_end && kr_q == 2'd2;
  assign row_end = pg_end && pg_last_q;
  assign chan_end = row_end && orow_q;
  assign round_end = chan_end && chan_q == ochan_last_q;
  assign layer_end = round_end && round_q == rounds_last_q;

  // Issue register, which drives the macro read pins
  logic            issue_valid_q;
  logic            issue_phase_q;
  logic            issue_buffer_q;
  logic [3:0]      issue_bank_q;
  logic [7:0]      issue_address_q [4];
  logic [3:0]      issue_stage_q;
  logic [5:0]      issue_stage_address_q [4];
  logic [1:0]      issue_rotate_q;
  logic [1:0]      issue_weight_rotate_q;
  logic [3:0]      issue_column_valid_q;
  logic            issue_round_last_q;
  logic            issue_tag_q;
  logic            issue_first_q;
  logic            issue_last_q;

  logic read_go;
  logic issue_done;
  logic issue_open;
  logic job_ready;
  logic load_first;
  logic load_second;

  // A first read waits while its window buffer is still full
  assign read_go = issue_valid_q && (issue_phase_q || !buffer_full[issue_buffer_q]);
  assign issue_done = read_go && !act_valid;
  assign issue_open = !issue_valid_q || issue_done;
  assign job_ready = running_q && round_open_q && stage_ready[stage_q];
  assign load_first = issue_open && !phase_q && job_ready;
  assign load_second = issue_open && phase_q;

  // Read addresses of the current job and phase
  logic [3:0] read_bank;
  logic [7:0] read_address [4];
  logic [3:0] read_column_valid;
  logic [3:0] read_stage;
  logic [5:0] read_stage_address [4];
  logic [1:0] slot_row;
  logic [4:0] step_word;
  logic [1:0] step_rotate;

  assign slot_row = kr_q + {1'b0, orow_q};
  assign step_word = step_q[6:2];
  assign step_rotate = step_q[1:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic       upper;
      logic [1:0] position;
      logic [4:0] offset;
      logic       valid;

      upper = 2'(bank) >= pg_rotate_q;
      position = 2'(bank) - pg_rotate_q;
      if (!phase_q) begin
        offset = upper ? pg_offset_q[0] : pg_offset_q[1];
        valid = upper ? pg_valid_q[0] : pg_valid_q[1];
      end else begin
        offset = upper ? pg_offset_q[1] : pg_offset_q[2];
        valid = (upper ? pg_valid_q[1] : pg_valid_q[2]) && 32'(position) < G - 2;
      end
      read_bank[bank] = valid;
      read_address[bank] = {slot_half_q, slot_row, offset + {1'b0, block_q}};
    end
    for (int position = 0; position < 4; position++) begin
      read_column_valid[position] = read_bank[2'(position) + pg_rotate_q];
    end
    for (int stage = 0; stage < 4; stage++) begin
      read_stage[stage] = !phase_q && (2'(stage) - step_rotate) != 2'd3;
      read_stage_address[stage] = {stage_q, step_word + {4'b0, 2'(stage) < step_rotate}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_bank_q <= 4'b0;
      issue_stage_q <= 4'b0;
    end else if (load_first || load_second) begin
      issue_valid_q <= 1'b1;
      issue_bank_q <= read_bank;
      issue_stage_q <= read_stage;
    end else if (issue_done) begin
      issue_valid_q <= 1'b0;
      issue_bank_q <= 4'b0;
      issue_stage_q <= 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first || load_second) begin
      issue_phase_q <= phase_q;
      issue_buffer_q <= fill_buffer_q;
      for (int bank = 0; bank < 4; bank++) begin
        issue_address_q[bank] <= read_address[bank];
        issue_stage_address_q[bank] <= read_stage_address[bank];
      end
      issue_rotate_q <= pg_rotate_q;
      issue_weight_rotate_q <= step_rotate;
      issue_column_valid_q <= read_column_valid;
      issue_round_last_q <= round_end;
      issue_tag_q <= tag_q;
      issue_first_q <= kr_q == 2'd0 && block_q == 4'd0;
      issue_last_q <= pg_end;
    end
  end

  // Loop advance on the second read of each job
  logic [1:0] first_rotate;
  logic [4:0] first_offset [3];
  logic [2:0] first_valid;

  assign first_rotate = 2'd3;
  // Quad -1 is never read, but its offset starts at -CB so that the
  // increments stay exact modulo 32.
  assign first_offset[0] = 5'd0 - {1'b0, cblocks};
  assign first_offset[1] = 5'd0;
  assign first_offset[2] = {1'b0, cblocks};
  assign first_valid = {quads_q > 6'd1, 1'b1, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      phase_q <= 1'b0;
      fill_buffer_q <= 1'b0;
      round_q <= 8'd0;
      chan_q <= 9'd0;
      orow_q <= 1'b0;
      kr_q <= 2'd0;
      block_q <= 4'd0;
      step_q <= 7'd0;
      tag_q <= 1'b0;
      stage_q <= 1'b0;
      slot_half_q <= 1'b0;
      round_open_q <= 1'b0;
    end else if (init) begin
      running_q <= 1'b1;
      phase_q <= 1'b0;
      fill_buffer_q <= 1'b0;
      round_q <= 8'd0;
      chan_q <= 9'd0;
      orow_q <= 1'b0;
      kr_q <= 2'd0;
      block_q <= 4'd0;
      step_q <= 7'd0;
      tag_q <= 1'b0;
    end else if (round_claim) begin
      round_open_q <= 1'b1;
    end else if (load_first) begin
      phase_q <= 1'b1;
    end else if (load_second) begin
      phase_q <= 1'b0;
      fill_buffer_q <= !fill_buffer_q;
      block_q <= block_end ? 4'd0 : block_q + 4'd1;
      step_q <= pg_end ? 7'd0 : step_q + 7'd3;
      if (block_end) begin
        kr_q <= pg_end ? 2'd0 : kr_q + 2'd1;
      end
      if (pg_end) begin
        tag_q <= !tag_q;
      end
      if (row_end) begin
        orow_q <= !orow_q;
      end
      if (chan_end) begin
        chan_q <= round_end ? 9'd0 : chan_q + 9'd1;
        stage_q <= !stage_q;
      end
      if (round_end) begin
        round_q <= round_q + 8'd1;
        slot_half_q <= !slot_half_q;
        round_open_q <= 1'b0;
      end
      if (layer_end) begin
        running_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init || (load_second && row_end)) begin
      pg_rotate_q <= first_rotate;
      pg_quad_q <= 6'd0;
      for (int i = 0; i < 3; i++) begin
        pg_offset_q[i] <= first_offset[i];
      end
      pg_valid_q <= first_valid;
      pg_base_q <= 8'd0;
      pg_last_q <= width == 8'(G);
    end else if (load_second && pg_end) begin
      pg_rotate_q <= next_rotate_q;
      pg_quad_q <= next_quad_q;
      for (int i = 0; i < 3; i++) begin
        pg_offset_q[i] <= next_offset_q[i];
      end
      pg_valid_q <= next_valid_q;
      pg_base_q <= next_base_q;
      pg_last_q <= next_last_q;
    end
  end

  // Capture register, one cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      capture_phase <= issue_phase_q;
      capture_buffer <= issue_buffer_q;
      capture_rotate <= issue_rotate_q;
      capture_weight_rotate <= issue_weight_rotate_q;
      capture_column_valid <= issue_column_valid_q;
      capture_tag <= issue_tag_q;
      capture_first <= issue_first_q;
      capture_last <= issue_last_q;
    end
  end

  assign row_release = issue_done && issue_phase_q && issue_round_last_q;

  // Macro pins. A write in the input register takes the cycle.
  assign bank_write = act_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = act_valid || (issue_bank_q[bank] && read_go);
      bank_address[8 * bank +: 8] = act_valid ? {row_count_q, act_addr} : issue_address_q[bank];
    end
    for (int stage = 0; stage < 4; stage++) begin
      stage_read_enable[stage] = issue_stage_q[stage] && read_go;
      stage_read_address[6 * stage +: 6] = issue_stage_address_q[stage];
    end
  end

endmodule
