module leading_zeros #(
  parameter WIDTH = 32,
  parameter COUNT_WIDTH = 6
) (
  input  wire [WIDTH-1:0]       value,
  output reg  [COUNT_WIDTH-1:0] count
);

  integer index;
  integer zeros;

  // the highest set bit is visited last and wins, and no set bit gives WIDTH
  always @(*) begin
    zeros = WIDTH;
    for (index = 0; index < WIDTH; index = index + 1) begin
      if (value[index]) begin
        zeros = WIDTH - 1 - index;
      end
    end
    count = zeros[COUNT_WIDTH-1:0];
  end

endmodule
