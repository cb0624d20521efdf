module stream_slice #(
  parameter WIDTH = 34,
  parameter FLAGS = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  localparam PAYLOAD = WIDTH - FLAGS;

  reg [FLAGS-1:0]   out_flags;
  reg [PAYLOAD-1:0] out_payload;
  reg [WIDTH-1:0]   spare_data;
  reg             spare_valid;

  wire push       = in_valid & in_ready;
  wire main_free  = ~out_valid | out_ready;
  wire to_main    = push & main_free;
  wire to_spare   = push & ~main_free;
  wire from_spare = spare_valid & out_ready;

  // control
  always @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (from_spare | to_main) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (to_spare) begin
        spare_valid <= 1'b1;
      end else if (from_spare) begin
        spare_valid <= 1'b0;
      end
      in_ready <= ~(to_spare | (spare_valid & ~out_ready));
    end
  end

  // flags
  // The frame flags in the top bits are cleared by reset, so they are known
  // from reset on, also while out_valid is low.
  always @(posedge clk) begin
    if (rst) begin
      out_flags <= {FLAGS{1'b0}};
    end else if (from_spare) begin
      out_flags <= spare_data[WIDTH-1:PAYLOAD];
    end else if (to_main) begin
      out_flags <= in_data[WIDTH-1:PAYLOAD];
    end
  end

  // data
  always @(posedge clk) begin
    if (from_spare) begin
      out_payload <= spare_data[PAYLOAD-1:0];
    end else if (to_main) begin
      out_payload <= in_data[PAYLOAD-1:0];
    end
    if (to_spare) begin
      spare_data <= in_data;
    end
  end

  assign out_data = {out_flags, out_payload};

endmodule
