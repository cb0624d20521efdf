module moment_banks (
  input  wire         clk,
  input  wire         sweep,
  input  wire [7:0]   sweep_address,

  input  wire         read3_enable,
  input  wire [7:0]   read3_address,
  input  wire         read012_enable,
  input  wire [7:0]   read012_address,
  input  wire         write012_enable,
  input  wire         write3_enable,
  input  wire [7:0]   write_address,
  input  wire [511:0] write_data,

  output wire [511:0] rdata
);

  // the schedule never reads and writes one bank in the same cycle
  wire       write012   = sweep | write012_enable;
  wire       write3     = sweep | write3_enable;
  wire [7:0] write_port = sweep ? sweep_address : write_address;
  wire [7:0] address012 = write012 ? write_port : read012_address;
  wire [7:0] address3   = write3 ? write_port : read3_address;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      sram_256x128 u_bank (
        .clk   (clk),
        .ce    ((b == 3) ? (write3 | read3_enable) : (write012 | read012_enable)),
        .we    ((b == 3) ? write3 : write012),
        .addr  ((b == 3) ? address3 : address012),
        .wdata (write_data[128*b+127:128*b]),
        .rdata (rdata[128*b+127:128*b])
      );
    end
  endgenerate

endmodule
