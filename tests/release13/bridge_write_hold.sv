// access_addr and access_wdata must hold in every cycle in which access_write is high, so that a write into
// MIN_SPOTS has two core cycles from them (constraints/min_spots.sdc)
module bridge_write_hold (
  input wire        clk,
  input wire        rst,
  input wire        access_write,
  input wire [11:0] access_addr,
  input wire [31:0] access_wdata
);

  reg [11:0] last_addr;
  reg [31:0] last_wdata;
  reg        started = 1'b0;
  integer    writes = 0;

  always @(posedge clk) begin
    if (started && !rst && access_write) begin
      writes <= writes + 1;
      if (access_addr != last_addr || access_wdata != last_wdata) begin
        $error("WRITE HOLD FAIL at %0t: access_write with access_addr %h (was %h), access_wdata %h (was %h)",
               $time, access_addr, last_addr, access_wdata, last_wdata);
      end
    end
    last_addr  <= access_addr;
    last_wdata <= access_wdata;
    started    <= 1'b1;
  end

  final begin
    $display("WRITE HOLD: %0d writes, each with the address and word of the cycle before", writes);
  end

endmodule

bind reg_bridge bridge_write_hold u_write_hold (
  .clk          (clk),
  .rst          (rst),
  .access_write (access_write),
  .access_addr  (access_addr),
  .access_wdata (access_wdata)
);
