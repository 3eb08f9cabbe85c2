// Weight store: link writes, broadcast reads, the full flags and the read
// register that drives the weight bus. A link write is first registered
// with its own copy of the beat, so the link ports drive only that stage,
// and the macro commands are registered from it and from the broadcast's
// request, so every macro input comes straight from a flop. A link write
// into the half that the broadcast wants in the same cycle wins, and the
// broadcast repeats the read.
module npu_weight_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         write_request,
  input  logic         write_close,
  input  logic [8:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read_request,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  input  logic [1:0]   read_kind,
  input  logic [5:0]   read_tag,
  output logic         read_granted,

  input  logic [1:0]   half_clear,
  output logic [1:0]   half_full,

  output logic         wgt_valid,
  output logic [1:0]   wgt_kind,
  output logic [5:0]   wgt_addr,
  output logic [255:0] wgt_data
);

  logic [1:0]        write_here;
  logic [1:0]        read_here;
  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][7:0]   macro_address;
  logic [1:0][255:0] macro_data;

  logic         pending_write;
  logic         pending_close;
  logic [8:0]   pending_address;
  logic [255:0] pending_data;
  logic         pending_clk;

  logic       access_valid;
  logic       access_half;
  logic [1:0] access_kind;
  logic [5:0] access_tag;
  logic       output_valid;
  logic       output_half;
  logic [1:0] output_kind;
  logic [5:0] output_tag;
  logic       data_clk;

  // link write stage
  // write_data is the ingress beat register, loaded on the edge that
  // registers the request here, so the copy is taken one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      pending_close <= write_close;
      pending_address <= write_address;
    end
  end

  npu_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pending_write),
    .test_mode(test_mode),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= write_data;
  end

  // arbitration
  assign write_here[0] = pending_write & ~pending_address[8];
  assign write_here[1] = pending_write & pending_address[8];
  assign read_granted = read_request & ~(pending_write & (pending_address[8] == read_half));
  assign read_here[0] = read_granted & ~read_half;
  assign read_here[1] = read_granted & read_half;

  // macro commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      macro_enable <= write_here | read_here;
      macro_write <= write_here;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_address
    always_ff @(posedge clk) begin
      if (write_here[half]) begin
        macro_address[half] <= pending_address[7:0];
      end else if (read_here[half]) begin
        macro_address[half] <= read_address;
      end
    end
  end

  npu_store_ram u_ram (
    .clk         (clk),
    .half_enable (macro_enable),
    .half_write  (macro_write),
    .half_address(macro_address),
    .write_data  (pending_data),
    .read_data   (macro_data)
  );

  // full flags
  // A close and a clear of one half cannot meet while the sender keeps to
  // the protocol. If they do, the close wins so that the new fill is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
    end else begin
      half_full <= (half_full & ~half_clear) | (write_here & {2{pending_close}});
    end
  end

  // read sideband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      wgt_valid <= 1'b0;
    end else begin
      access_valid <= read_granted;
      output_valid <= access_valid;
      wgt_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= read_half;
    access_kind <= read_kind;
    access_tag <= read_tag;
    output_half <= access_half;
    output_kind <= access_kind;
    output_tag <= access_tag;
  end

  // read register
  npu_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (output_valid),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    wgt_kind <= output_kind;
    wgt_addr <= output_tag;
    wgt_data <= macro_data[output_half];
  end

endmodule
