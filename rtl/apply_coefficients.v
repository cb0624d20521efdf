module apply_coefficients (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        sweep_busy,

  input  wire        restart,
  input  wire [9:0]  restart_x,
  input  wire [8:0]  restart_y,
  input  wire        advance,
  input  wire        load_both,
  input  wire        shift,
  output wire        head_ready,
  output wire        pair_ready,

  output reg  [15:0] a_base,
  output reg  [16:0] a_x,
  output reg  [16:0] a_y,
  output reg  [17:0] a_xy,
  output reg  [15:0] e_base,
  output reg  [16:0] e_x,
  output reg  [16:0] e_y,
  output reg  [17:0] e_xy,
  output reg  [16:0] b_base,
  output reg  [17:0] b_y,
  output reg  [16:0] c_base,
  output reg  [17:0] c_x,

  output reg         apply_req,
  output reg  [10:0] apply_index,
  output reg  [2:0]  apply_tag,
  input  wire        apply_rvalid,
  input  wire [2:0]  apply_rtag,
  input  wire [63:0] apply_rdata
);

  localparam NODE_COLUMNS = 41;
  localparam LAST_COLUMN = 40;
  localparam LAST_LINE = 479;

  // fetch pointer
  reg        epoch;
  reg        fetch_bottom;
  reg        write_slot;
  reg        head;
  reg [1:0]  allocated;
  reg [1:0]  slot_valid;
  reg [8:0]  fetch_line;
  reg [5:0]  fetch_column;
  reg [10:0] fetch_row_base;
  reg [10:0] fetch_index;

  wire [4:0]  restart_row;
  wire [10:0] restart_base;
  reg  [10:0] next_row_base;
  wire        issue_top;
  wire        issue_bottom;
  wire [1:0]  pops;

  assign restart_row = restart_y[8:4];
  assign restart_base = {1'b0, restart_row, 5'd0} + {3'd0, restart_row, 3'd0} + {6'd0, restart_row};
  assign issue_top = ~rst & ~restart & ~sweep_busy & ~fetch_bottom & (allocated != 2'd2);
  assign issue_bottom = ~rst & ~restart & fetch_bottom;
  assign pops = advance ? (load_both ? 2'd2 : {1'b0, shift}) : 2'd0;

  always @* begin
    if (fetch_line == LAST_LINE) begin
      next_row_base = 11'd0;
    end else if (fetch_line[3:0] == 4'd15) begin
      next_row_base = fetch_row_base + NODE_COLUMNS;
    end else begin
      next_row_base = fetch_row_base;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch_line <= 9'd0;
      fetch_column <= 6'd0;
      fetch_row_base <= 11'd0;
      fetch_index <= 11'd0;
    end else if (restart) begin
      fetch_line <= restart_y;
      fetch_column <= restart_x[9:4];
      fetch_row_base <= restart_base;
      fetch_index <= restart_base + {5'd0, restart_x[9:4]};
    end else if (issue_bottom) begin
      if (fetch_column == LAST_COLUMN) begin
        fetch_column <= 6'd0;
        fetch_row_base <= next_row_base;
        fetch_index <= next_row_base;
        if (fetch_line == LAST_LINE) begin
          fetch_line <= 9'd0;
        end else begin
          fetch_line <= fetch_line + 9'd1;
        end
      end else begin
        fetch_column <= fetch_column + 6'd1;
        fetch_index <= fetch_index + 11'd1;
      end
    end
  end

  // requests
  always @(posedge clk) begin
    if (rst) begin
      apply_req <= 1'b0;
      fetch_bottom <= 1'b0;
      write_slot <= 1'b0;
      epoch <= 1'b0;
    end else if (restart) begin
      apply_req <= 1'b0;
      fetch_bottom <= 1'b0;
      write_slot <= 1'b0;
      epoch <= ~epoch;
    end else begin
      apply_req <= issue_top | issue_bottom;
      if (issue_top) begin
        fetch_bottom <= 1'b1;
      end else if (issue_bottom) begin
        fetch_bottom <= 1'b0;
        write_slot <= ~write_slot;
      end
    end
  end

  always @(posedge clk) begin
    if (issue_bottom) begin
      apply_index <= fetch_index + NODE_COLUMNS;
    end else begin
      apply_index <= fetch_index;
    end
    apply_tag <= {epoch, write_slot, fetch_bottom};
  end

  // queue of fetched columns
  wire return_current;
  wire fill_bottom;

  assign return_current = apply_rvalid & (apply_rtag[2] == epoch);
  assign fill_bottom = return_current & apply_rtag[0];

  always @(posedge clk) begin
    if (rst | restart) begin
      allocated <= 2'd0;
      head <= 1'b0;
      slot_valid <= 2'b00;
    end else begin
      allocated <= allocated + {1'b0, issue_top} - pops;
      head <= head ^ pops[0];
      if (pops == 2'd2) begin
        slot_valid <= 2'b00;
      end else begin
        if (pops[0]) begin
          slot_valid[head] <= 1'b0;
        end
        if (fill_bottom) begin
          slot_valid[apply_rtag[1]] <= 1'b1;
        end
      end
    end
  end

  assign head_ready = slot_valid[head];
  assign pair_ready = &slot_valid;

  wire [3:0]   slot_load;
  wire [255:0] slot_data;

  genvar part;

  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_slot
      wire       slot_clk;
      reg [63:0] value;

      assign slot_load[part] = return_current & (apply_rtag[1:0] == part);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[part]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        value <= apply_rdata;
      end

      assign slot_data[part*64 +: 64] = value;
    end
  endgenerate

  // terms of the current 2 x 2 nodes, taken when the pixel enters a new cell
  wire [127:0] head_column;
  wire [127:0] second_column;
  wire [127:0] left_next;
  wire [127:0] right_next;
  wire         column_clk;
  reg  [127:0] right_column;

  assign head_column = head ? slot_data[255:128] : slot_data[127:0];
  assign second_column = head ? slot_data[127:0] : slot_data[255:128];
  assign left_next = load_both ? head_column : right_column;
  assign right_next = load_both ? second_column : head_column;

  wire signed [16:0] a00;
  wire signed [16:0] a10;
  wire signed [16:0] a01;
  wire signed [16:0] a11;
  wire signed [16:0] b00;
  wire signed [16:0] b10;
  wire signed [16:0] b01;
  wire signed [16:0] b11;
  wire signed [16:0] c00;
  wire signed [16:0] c10;
  wire signed [16:0] c01;
  wire signed [16:0] c11;
  wire signed [16:0] e00;
  wire signed [16:0] e10;
  wire signed [16:0] e01;
  wire signed [16:0] e11;

  assign a00 = {left_next[15], left_next[15:0]};
  assign b00 = {left_next[31], left_next[31:16]};
  assign c00 = {left_next[47], left_next[47:32]};
  assign e00 = {left_next[63], left_next[63:48]};
  assign a01 = {left_next[79], left_next[79:64]};
  assign b01 = {left_next[95], left_next[95:80]};
  assign c01 = {left_next[111], left_next[111:96]};
  assign e01 = {left_next[127], left_next[127:112]};
  assign a10 = {right_next[15], right_next[15:0]};
  assign b10 = {right_next[31], right_next[31:16]};
  assign c10 = {right_next[47], right_next[47:32]};
  assign e10 = {right_next[63], right_next[63:48]};
  assign a11 = {right_next[79], right_next[79:64]};
  assign b11 = {right_next[95], right_next[95:80]};
  assign c11 = {right_next[111], right_next[111:96]};
  assign e11 = {right_next[127], right_next[127:112]};

  // differences of neighbours, then the difference of two of them for the cross terms
  wire signed [16:0] a_right;
  wire signed [16:0] a_down;
  wire signed [16:0] a_far;
  wire signed [16:0] e_right;
  wire signed [16:0] e_down;
  wire signed [16:0] e_far;
  wire signed [16:0] b_top;
  wire signed [16:0] b_bottom;
  wire signed [16:0] c_left;
  wire signed [16:0] c_right;

  assign a_right = a10 - a00;
  assign a_down = a01 - a00;
  assign a_far = a11 - a01;
  assign e_right = e10 - e00;
  assign e_down = e01 - e00;
  assign e_far = e11 - e01;
  assign b_top = b00 - b10;
  assign b_bottom = b01 - b11;
  assign c_left = c00 - c01;
  assign c_right = c10 - c11;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (pops != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always @(posedge column_clk) begin
    right_column <= right_next;
    a_base <= left_next[15:0];
    a_x <= a_right;
    a_y <= a_down;
    a_xy <= {a_far[16], a_far} - {a_right[16], a_right};
    e_base <= left_next[63:48];
    e_x <= e_right;
    e_y <= e_down;
    e_xy <= {e_far[16], e_far} - {e_right[16], e_right};
    b_base <= b_top;
    b_y <= {b_bottom[16], b_bottom} - {b_top[16], b_top};
    c_base <= c_left;
    c_x <= {c_right[16], c_right} - {c_left[16], c_left};
  end

endmodule
