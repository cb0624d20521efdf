module apply_output_fifo (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        accept,
  output wire        credit_next,

  input  wire        write_valid,
  input  wire [33:0] write_data,

  output wire        out_valid,
  input  wire        out_ready,
  output wire [31:0] out_data,
  output wire        out_user,
  output wire        out_last
);

  localparam DEPTH = 16;

  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [4:0] count;
  reg [4:0] credits;

  wire pop;
  wire [4:0] credits_after;

  assign pop = out_valid & out_ready;
  assign out_valid = count != 5'd0;

  // credits count the pixels in the pipeline as well as the entries, which keeps a write from finding the fifo full.
  // one credit stays in reserve for the pixel that the pixel front takes in the cycle before it reaches the lane.
  assign credits_after = credits - {4'd0, accept} + {4'd0, pop};
  assign credit_next = credits_after > 5'd1;

  always @(posedge clk) begin
    if (rst) begin
      credits <= DEPTH;
      count <= 5'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      credits <= credits_after;
      count <= count + {4'd0, write_valid} - {4'd0, pop};
      if (write_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  wire [DEPTH*34-1:0] entries;

  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_entry
      wire       entry_clk;
      reg [33:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid & (write_pointer == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= write_data;
      end

      assign entries[slot*34 +: 34] = value;
    end
  endgenerate

  wire [33:0] head;

  assign head = entries[read_pointer*34 +: 34];
  assign out_data = head[31:0];
  assign out_user = head[32];
  assign out_last = head[33];

endmodule
