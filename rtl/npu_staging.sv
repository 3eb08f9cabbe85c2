// Weight staging control: regfile writes, parameter words and ready flags
module npu_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             wgt_valid,
  input  logic [1:0]       wgt_kind,
  input  logic [5:0]       wgt_addr,
  input  logic [255:0]     wgt_data,
  input  logic             free,
  input  logic             free_buffer,
  output logic [3:0]       write_enable,
  output logic [5:0]       write_address,
  output logic [255:0]     write_data,
  output logic [1:0]       ready,
  output logic [31:0]      scale,
  output logic [11:0]      shift
);

  import npu_pkg::*;

  logic filter_word;
  logic parameter_word;
  logic last_word;

  assign filter_word = wgt_valid && (wgt_kind == WKIND_FILTER || wgt_kind == WKIND_FILTER_LAST);
  assign parameter_word = wgt_valid && wgt_kind == WKIND_PARAM;
  assign last_word = wgt_valid && wgt_kind == WKIND_FILTER_LAST;

  // Filter words, one 64-bit step word per regfile
  assign write_enable = {4{filter_word}};
  assign write_address = wgt_addr;
  assign write_data = wgt_data;

  // Parameter words
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_parameter
    logic        parameter_clk;
    logic [15:0] scale_q;
    logic [5:0]  shift_q;

    npu_clock_gate u_parameter_gate (
      .clk      (clk),
      .enable   (parameter_word && wgt_addr[5] == 1'(buffer)),
      .test_mode(test_mode),
      .gated_clk(parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      scale_q <= wgt_data[15:0];
      shift_q <= wgt_data[21:16];
    end
  end

  assign scale = {g_parameter[1].scale_q, g_parameter[0].scale_q};
  assign shift = {g_parameter[1].shift_q, g_parameter[0].shift_q};

  // Ready flags, set by the last filter word and cleared when the
  // requantizer has taken the channel's last sum
  logic [1:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (last_word && wgt_addr[5] == 1'(buffer)) begin
          ready_q[buffer] <= 1'b1;
        end else if (free && free_buffer == 1'(buffer)) begin
          ready_q[buffer] <= 1'b0;
        end
      end
    end
  end

  assign ready = ready_q;

  // The checks wait for the first reset, because the registers hold
  // whatever the simulator started them with until then.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Buffer protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!((filter_word || parameter_word) && ready_q[wgt_addr[5]]))
        else $error("staging buffer %0d written while in use", wgt_addr[5]);
      assert (!(free && !ready_q[free_buffer]))
        else $error("staging buffer %0d freed while not ready", free_buffer);
    end
  end
`endif

endmodule
