// Weight store macros: 512 words of 256 bits in two halves of two macros
module npu_store_ram (
  input  logic              clk,
  input  logic [1:0]        half_enable,
  input  logic [1:0]        half_write,
  input  logic [1:0][7:0]   half_address,
  input  logic [255:0]      write_data,
  output logic [1:0][255:0] read_data
);

  // half 0
  fakeram_256x128 u_macro0 (
    .clk    (clk),
    .ce_in  (half_enable[0]),
    .we_in  (half_write[0]),
    .addr_in(half_address[0]),
    .wd_in  (write_data[127:0]),
    .rd_out (read_data[0][127:0])
  );

  fakeram_256x128 u_macro1 (
    .clk    (clk),
    .ce_in  (half_enable[0]),
    .we_in  (half_write[0]),
    .addr_in(half_address[0]),
    .wd_in  (write_data[255:128]),
    .rd_out (read_data[0][255:128])
  );

  // half 1
  fakeram_256x128 u_macro2 (
    .clk    (clk),
    .ce_in  (half_enable[1]),
    .we_in  (half_write[1]),
    .addr_in(half_address[1]),
    .wd_in  (write_data[127:0]),
    .rd_out (read_data[1][127:0])
  );

  fakeram_256x128 u_macro3 (
    .clk    (clk),
    .ce_in  (half_enable[1]),
    .we_in  (half_write[1]),
    .addr_in(half_address[1]),
    .wd_in  (write_data[255:128]),
    .rd_out (read_data[1][255:128])
  );

endmodule
