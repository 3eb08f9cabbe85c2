// Weight broadcast: reads channel records out of the store and sends them
// to all four tiles at once. A record (one parameter word and its filter
// words) starts only when its half is full and every tile has a free staging
// buffer, and it goes to buffer A or B by the parity of records sent since
// core reset. A half ends after HALF_CHANNELS records or at the end of a
// round, and the broadcast then clears its full flag and moves to the other.
module npu_broadcast
  import npu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       layer_start,
  input  logic [3:0] layer_cblocks,
  input  logic [8:0] layer_ochan,
  input  logic [7:0] layer_rounds,
  input  logic [7:0] layer_half_channels,

  input  logic [3:0] stage_free,
  input  logic [1:0] half_full,

  output logic       read_request,
  output logic       read_half,
  output logic [7:0] read_address,
  output logic [1:0] read_kind,
  output logic [5:0] read_tag,
  input  logic       read_granted,

  output logic [1:0] half_clear,
  output logic       record_sent
);

  logic       start_arrived;
  logic [3:0] free_arrived;

  logic [3:0] cblocks;
  logic [8:0] ochan;
  logic [7:0] rounds;
  logic [7:0] half_channels;
  logic [7:0] filter_steps;
  logic [4:0] last_filter;
  logic [8:0] last_channel;
  logic [7:0] last_round;

  logic            running;
  logic            in_record;
  logic            buffer;
  logic [7:0]      word;
  logic [4:0]      filter_index;
  logic [8:0]      channel;
  logic [7:0]      round;
  logic [7:0]      half_records;
  logic [3:0][1:0] free_count;

  logic tiles_free;
  logic last_word;
  logic record_done;
  logic round_end;
  logic half_end;
  logic buffer_taken;

  // arrival registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_arrived <= 1'b0;
    end else begin
      start_arrived <= layer_start;
    end
  end

  always_ff @(posedge clk) begin
    free_arrived <= stage_free;
  end

  // layer settings
  always_ff @(posedge clk) begin
    if (start_arrived) begin
      cblocks <= layer_cblocks;
      ochan <= layer_ochan;
      rounds <= layer_rounds;
      half_channels <= layer_half_channels;
    end
  end

  // NB = ceil(9*CB/4) filter words per record
  assign filter_steps = 8'd9 * {4'd0, cblocks};

  // The last values are taken a cycle after the settings, which is still
  // ahead of the first filter word of the layer.
  always_ff @(posedge clk) begin
    last_filter <= 5'((filter_steps + 8'd3) >> 2) - 5'd1;
    last_channel <= ochan - 9'd1;
    last_round <= rounds - 8'd1;
  end

  // read request
  assign tiles_free = (free_count[0] != 2'd0) & (free_count[1] != 2'd0) & (free_count[2] != 2'd0) & (free_count[3] != 2'd0);
  assign read_request = running & (in_record | (half_full[read_half] & tiles_free));
  assign last_word = in_record & (filter_index == last_filter);

  always_comb begin
    if (!in_record) begin
      read_kind = WKIND_PARAM;
    end else if (last_word) begin
      read_kind = WKIND_FILTER_LAST;
    end else begin
      read_kind = WKIND_FILTER;
    end
  end

  assign read_tag = {buffer, in_record ? filter_index : 5'd0};
  assign read_address = word;

  // record and half ends
  assign record_done = read_granted & last_word;
  assign round_end = record_done & (channel == last_channel);
  assign half_end = record_done & (round_end | (half_records + 8'd1 == half_channels));
  assign half_clear = {read_half, ~read_half} & {2{half_end}};
  assign buffer_taken = read_granted & ~in_record;

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_record <= 1'b0;
      buffer <= 1'b0;
      read_half <= 1'b0;
      word <= '0;
      filter_index <= '0;
      channel <= '0;
      round <= '0;
      half_records <= '0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= record_done;

      if (start_arrived) begin
        running <= 1'b1;
        in_record <= 1'b0;
        read_half <= 1'b0;
        word <= '0;
        channel <= '0;
        round <= '0;
        half_records <= '0;
      end else if (read_granted) begin
        word <= word + 8'd1;
        filter_index <= in_record ? filter_index + 5'd1 : 5'd0;
        in_record <= ~record_done;

        if (record_done) begin
          buffer <= ~buffer;
          half_records <= half_records + 8'd1;
          channel <= channel + 9'd1;
        end

        if (half_end) begin
          read_half <= ~read_half;
          word <= '0;
          half_records <= '0;
        end

        if (round_end) begin
          channel <= '0;
          round <= round + 8'd1;
          running <= (round != last_round);
        end
      end
    end
  end

  // free staging buffers per tile
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[tile] <= 2'd2;
      end else begin
        free_count[tile] <= free_count[tile] - {1'b0, buffer_taken} + {1'b0, free_arrived[tile]};
      end
    end
  end

endmodule
