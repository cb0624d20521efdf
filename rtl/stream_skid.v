module stream_skid #(
  parameter WIDTH = 34
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             hold,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg             write_ptr;
  reg             read_ptr;
  reg [1:0]       count;
  reg [1:0]       count_next;

  wire push = in_valid & in_ready;
  wire pop  = out_valid & out_ready;

  assign out_valid = |count;
  assign out_data  = read_ptr ? entry1 : entry0;

  always @(*) begin
    case ({push, pop})
      2'b10:   count_next = count + 2'd1;
      2'b01:   count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  // tready is a flop, so it is computed from the next occupancy
  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count    <= count_next;
      in_ready <= ~hold & ~count_next[1];
    end
  end

  // entries
  always @(posedge clk) begin
    if (push & ~write_ptr) begin
      entry0 <= in_data;
    end
    if (push & write_ptr) begin
      entry1 <= in_data;
    end
  end

endmodule
