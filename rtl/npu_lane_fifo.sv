// Lane FIFO, four entries of {tag, activation, weight}, two writes and two reads
module npu_lane_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  push_count,
  input  logic [16:0] push_first,
  input  logic [16:0] push_second,
  input  logic        advance,
  input  logic        stolen,
  output logic [16:0] head,
  output logic [16:0] second,
  output logic [3:0]  entry_tags,
  output logic [2:0]  count,
  output logic        empty,
  output logic        has_two,
  output logic        full
);

  logic [2:0]  count_q;
  logic [16:0] entry_q [4];
  logic [16:0] entry_next [4];
  logic [2:0]  remain;
  logic [2:0]  count_next;
  logic        store_enable;
  logic        store_clk;

  assign count = count_q;
  assign empty = (count_q == 3'd0);
  assign has_two = count_q[2] | count_q[1];
  assign full = count_q[2];
  assign head = entry_q[0];
  assign second = entry_q[1];

  // The owner pops whenever the FIFO holds an entry, and a thief takes
  // entry 1 only from a FIFO with two or more. The entry selects are
  // prepared for both outcomes of the theft, so the arbitration result
  // only picks between them.
  logic [2:0] remain_kept;
  logic [2:0] remain_robbed;
  logic [3:0] shift_one;
  logic [3:0] shift_two;
  logic [3:0] take_first;

  assign remain_kept = empty ? 3'd0 : count_q - 3'd1;
  assign remain_robbed = count_q - 3'd2;
  assign remain = stolen ? remain_robbed : remain_kept;

  always_comb begin
    if (advance) begin
      count_next = remain + {1'b0, push_count};
    end else begin
      count_next = remain;
    end
  end

  // Entries behind the pops move up, pushes land behind the remainder.
  // Positions past the new count take push data and are never read.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shift_one[i] = !stolen && 3'(i) < remain_kept;
      shift_two[i] = stolen && 3'(i) < remain_robbed;
      take_first[i] = stolen ? 3'(i) == remain_robbed : 3'(i) == remain_kept;
      if (shift_one[i]) begin
        entry_next[i] = entry_q[(i + 1) % 4];
      end else if (shift_two[i]) begin
        entry_next[i] = entry_q[(i + 2) % 4];
      end else if (take_first[i]) begin
        entry_next[i] = push_first;
      end else begin
        entry_next[i] = push_second;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_tags[i] = entry_q[i][16];
    end
  end

  // Entry storage
  assign store_enable = !empty || push_count != 2'd0;

  npu_clock_gate u_store_gate (
    .clk      (clk),
    .enable   (store_enable),
    .test_mode(test_mode),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int i = 0; i < 4; i++) begin
      entry_q[i] <= entry_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_next;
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

  // Overflow and theft checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(advance && ({1'b0, remain} + {2'b0, push_count}) > 4'd4))
        else $error("lane FIFO overflow: %0d entries remain, %0d pushed", remain, push_count);
      assert (!(stolen && !has_two))
        else $error("lane FIFO robbed with %0d entries", count_q);
    end
  end
`endif

endmodule
