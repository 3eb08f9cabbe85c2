// One group of four lanes computing one output pixel at a time. Each lane
// queues its non-zero pairs in its own FIFO and multiplies one pair a cycle,
// and a lane with an empty FIFO takes the second entry of a neighbour's FIFO.
// Products are summed per pixel tag into two accumulators, and a pixel is done
// when its last step has been pushed and no entry with its tag is in flight.
module npu_lane_group (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0]       push_count,
  input  logic [63:0]      push_first,
  input  logic [63:0]      push_second,
  input  logic             push_tag,
  input  logic             advance,
  input  logic             last_step,
  input  logic             take,
  input  logic             take_tag,
  output logic             fits,
  output logic [1:0]       pending,
  output logic [1:0]       done,
  output logic [63:0]      accumulator
);

  // Lane FIFOs
  logic [3:0]        empty;
  logic [3:0]        has_two;
  logic [3:0]        full;
  logic [3:0]        stolen;
  logic [16:0]       head [4];
  logic [16:0]       second [4];
  logic [3:0]        entry_tags [4];
  logic [2:0]        count [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    npu_lane_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push_count (push_count[2 * lane +: 2]),
      .push_first ({push_tag, push_first[16 * lane +: 16]}),
      .push_second({push_tag, push_second[16 * lane +: 16]}),
      .advance    (advance),
      .stolen     (stolen[lane]),
      .head       (head[lane]),
      .second     (second[lane]),
      .entry_tags (entry_tags[lane]),
      .count      (count[lane]),
      .empty      (empty[lane]),
      .has_two    (has_two[lane]),
      .full       (full[lane])
    );
  end

  // Steal arbitration, idle lanes in ascending order, victims from l+1 on
  logic [3:0]       thief;
  logic [1:0]       victim [4];

  always_comb begin
    stolen = 4'b0;
    thief = 4'b0;
    for (int lane = 0; lane < 4; lane++) begin
      victim[lane] = 2'd0;
      for (int distance = 1; distance < 4; distance++) begin
        if (empty[lane] && !thief[lane] && has_two[(lane + distance) % 4] && !stolen[(lane + distance) % 4]) begin
          thief[lane] = 1'b1;
          victim[lane] = 2'((lane + distance) % 4);
          stolen[(lane + distance) % 4] = 1'b1;
        end
      end
    end
  end

  // A full FIFO can refuse a step only when it is offered two pairs and
  // nobody robs it, because its owner always pops one. Bit 1 of a push
  // count alone means two pairs.
  always_comb begin
    fits = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (full[lane] && push_count[2 * lane + 1] && !stolen[lane]) begin
        fits = 1'b0;
      end
    end
  end

  // Operand registers
  logic [3:0]  operand_load;
  logic [16:0] operand_next [4];
  logic [3:0]  operand_valid_q;
  logic [16:0] operand_q [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_load[lane] = !empty[lane] || thief[lane];
      if (!empty[lane]) begin
        operand_next[lane] = head[lane];
      end else begin
        operand_next[lane] = second[victim[lane]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 4'b0;
    end else begin
      operand_valid_q <= operand_load;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_operand
    logic        operand_clk;
    logic [16:0] operand_lane_q;

    npu_clock_gate u_operand_gate (
      .clk      (clk),
      .enable   (operand_load[lane]),
      .test_mode(test_mode),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_lane_q <= operand_next[lane];
    end

    assign operand_q[lane] = operand_lane_q;
  end

  // Multipliers
  logic [1:0]         stage_valid [4];
  logic [1:0]         stage_tag [4];
  logic signed [15:0] product [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_multiplier
    npu_multiplier u_multiplier (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (operand_valid_q[lane]),
      .in_tag     (operand_q[lane][16]),
      .activation (operand_q[lane][15:8]),
      .weight     (operand_q[lane][7:0]),
      .stage_valid(stage_valid[lane]),
      .stage_tag  (stage_tag[lane]),
      .product    (product[lane])
    );
  end

  // Adder tree per tag, two carry-save levels and one carry-propagate add
  function automatic logic [35:0] compress(logic [17:0] a, logic [17:0] b, logic [17:0] c);
    logic [17:0] carry;

    carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    return {carry, a ^ b ^ c};
  endfunction

  logic signed [17:0] tree_sum [2];
  logic [2:0]         tree_count [2];
  logic signed [17:0] tree_sum_q [2];
  logic [2:0]         tree_count_q [2];

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      logic [17:0] term [4];
      logic [35:0] first_pair;
      logic [35:0] second_pair;

      tree_count[tag] = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_valid[lane][1] && stage_tag[lane][1] == 1'(tag)) begin
          term[lane] = 18'(product[lane]);
          tree_count[tag] = tree_count[tag] + 3'd1;
        end else begin
          term[lane] = 18'd0;
        end
      end
      first_pair = compress(term[0], term[1], term[2]);
      second_pair = compress(first_pair[17:0], first_pair[35:18], term[3]);
      tree_sum[tag] = $signed(second_pair[17:0] + second_pair[35:18]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_sum_q[0] <= 18'sd0;
      tree_sum_q[1] <= 18'sd0;
      tree_count_q[0] <= 3'd0;
      tree_count_q[1] <= 3'd0;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        tree_sum_q[tag] <= tree_sum[tag];
        tree_count_q[tag] <= tree_count[tag];
      end
    end
  end

  // Accumulators, pending flags and in-flight counts. The pushes of a step
  // are counted two cycles late to keep the adder off the step decision,
  // and the pixel's last step marks it pending just as late, so that a
  // pixel can never look done too early.
  logic signed [31:0] accumulator_q [2];
  logic [5:0]         inflight_q [2];
  logic [7:0]         push_count_q;
  logic [1:0]         push_here_q;
  logic [3:0]         pushed_q [2];
  logic [1:0]         last_q [2];
  logic [1:0]         pending_q;
  logic [3:0]         push_total;

  always_ff @(posedge clk) begin
    push_count_q <= push_count;
  end

  always_comb begin
    push_total = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      push_total = push_total + {2'b0, push_count_q[2 * lane +: 2]};
    end
  end

  for (genvar tag = 0; tag < 2; tag++) begin : g_tag
    logic push_here;
    logic take_here;

    assign push_here = advance && push_tag == 1'(tag);
    assign take_here = take && take_tag == 1'(tag);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accumulator_q[tag] <= 32'sd0;
      end else if (take_here) begin
        accumulator_q[tag] <= 32'sd0;
      end else if (tree_count_q[tag] != 3'd0) begin
        accumulator_q[tag] <= accumulator_q[tag] + 32'(tree_sum_q[tag]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_here_q[tag] <= 1'b0;
        pushed_q[tag] <= 4'd0;
        last_q[tag] <= 2'b0;
        inflight_q[tag] <= 6'd0;
      end else begin
        push_here_q[tag] <= push_here;
        pushed_q[tag] <= push_here_q[tag] ? push_total : 4'd0;
        last_q[tag] <= {last_q[tag][0], last_step && push_tag == 1'(tag)};
        inflight_q[tag] <= inflight_q[tag] + {2'b0, pushed_q[tag]} - {3'b0, tree_count_q[tag]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q[tag] <= 1'b0;
      end else if (last_q[tag][1]) begin
        pending_q[tag] <= 1'b1;
      end else if (take_here) begin
        pending_q[tag] <= 1'b0;
      end
    end
  end

  assign pending = pending_q;
  assign done = {pending_q[1] && inflight_q[1] == 6'd0, pending_q[0] && inflight_q[0] == 6'd0};
  assign accumulator = {accumulator_q[1], accumulator_q[0]};

  // Bookkeeping checks: every pushed pair is in exactly one place until it
  // is summed, each FIFO loses at most one entry to a thief, and nothing
  // is summed into a pixel while it is handed over.
  logic [6:0] located [2];
  logic [2:0] thieves [4];

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      located[tag] = {4'b0, tree_count_q[tag]};
      for (int lane = 0; lane < 4; lane++) begin
        for (int position = 0; position < 4; position++) begin
          if (3'(position) < count[lane] && entry_tags[lane][position] == 1'(tag)) begin
            located[tag] = located[tag] + 7'd1;
          end
        end
        if (operand_valid_q[lane] && operand_q[lane][16] == 1'(tag)) begin
          located[tag] = located[tag] + 7'd1;
        end
        for (int stage = 0; stage < 2; stage++) begin
          if (stage_valid[lane][stage] && stage_tag[lane][stage] == 1'(tag)) begin
            located[tag] = located[tag] + 7'd1;
          end
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      thieves[lane] = 3'd0;
      for (int other = 0; other < 4; other++) begin
        if (thief[other] && victim[other] == 2'(lane)) begin
          thieves[lane] = thieves[lane] + 3'd1;
        end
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int tag = 0; tag < 2; tag++) begin
        assert ({1'b0, inflight_q[tag]} + {3'b0, pushed_q[tag]} + {3'b0, push_here_q[tag] ? push_total : 4'd0} == located[tag])
          else $error("tag %0d: %0d pairs in flight, %0d located", tag, inflight_q[tag], located[tag]);
        assert (!(take && take_tag == 1'(tag) && !done[tag]))
          else $error("tag %0d taken before it is done", tag);
        assert (!(last_q[tag][1] && pending_q[tag]))
          else $error("tag %0d reused while its sum waits", tag);
      end
      for (int lane = 0; lane < 4; lane++) begin
        assert (thieves[lane] <= 3'd1)
          else $error("lane FIFO %0d robbed by %0d lanes", lane, thieves[lane]);
        assert (thieves[lane] == {2'b0, stolen[lane]})
          else $error("lane FIFO %0d theft bookkeeping", lane);
      end
    end
  end
`endif

endmodule
