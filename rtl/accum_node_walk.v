module accum_node_walk (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        advance,

  input  wire        spot_available,
  input  wire [53:0] spot_record,
  output wire        spot_pop,
  input  wire        spot_done,

  output wire        oldest_valid,
  output wire        oldest_parity,
  output wire [8:0]  oldest_y,

  output reg         node_valid,
  output reg         node_last,
  output reg         node_parity,
  output reg         node_on_grid,
  output reg  [4:0]  node_row,
  output reg  [2:0]  node_slot,
  output reg  [7:0]  node_address,
  output reg  [7:0]  node_weight,
  output reg  [5:0]  node_u,
  output reg  [5:0]  node_v,
  output reg  [15:0] node_mean,
  output reg  [10:0] node_residual
);

  // current spot and node counter
  reg        spot_valid;
  reg [3:0]  counter;
  reg [53:0] spot;

  wire take_next = ~spot_valid | (counter == 4'd15);

  assign spot_pop = advance & take_next & spot_available;

  always @(posedge clk) begin
    if (rst) begin
      spot_valid <= 1'b0;
      counter    <= 4'd0;
    end else if (advance) begin
      if (take_next) begin
        spot_valid <= spot_available;
        counter    <= 4'd0;
      end else begin
        counter <= counter + 4'd1;
      end
    end
  end

  wire spot_clk;

  clock_gate u_spot_gate (
    .clk         (clk),
    .enable      (spot_pop),
    .test_enable (scan_en),
    .gated_clk   (spot_clk)
  );

  always @(posedge spot_clk) begin
    spot <= spot_record;
  end

  // rows of the spots taken from the FIFO and not yet written, oldest first
  reg [9:0] flight [0:3];
  reg [1:0] flight_write;
  reg [1:0] flight_read;
  reg [2:0] flight_count;

  always @(posedge clk) begin
    if (rst) begin
      flight_write <= 2'd0;
      flight_read  <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      if (spot_pop) begin
        flight_write <= flight_write + 2'd1;
      end
      if (spot_done) begin
        flight_read <= flight_read + 2'd1;
      end
      flight_count <= flight_count + {2'd0, spot_pop} - {2'd0, spot_done};
    end
  end

  always @(posedge clk) begin
    if (spot_pop) begin
      flight[flight_write] <= {spot_record[53], spot_record[42:34]};
    end
  end

  assign oldest_valid  = (flight_count != 3'd0) | spot_available;
  assign oldest_parity = (flight_count != 3'd0) ? flight[flight_read][9] : spot_record[53];
  assign oldest_y      = (flight_count != 3'd0) ? flight[flight_read][8:0] : spot_record[42:34];

  wire        spot_parity   = spot[53];
  wire [9:0]  spot_x        = spot[52:43];
  wire [8:0]  spot_y        = spot[42:34];
  wire [15:0] spot_mean     = spot[33:18];
  wire [10:0] spot_residual = spot[17:7];
  wire [6:0]  spot_weight   = spot[6:0];

  // node position, offsets and spline weights
  wire [6:0] column   = {1'b0, spot_x[9:4]} + {5'd0, counter[1:0]};
  wire [5:0] row      = {1'b0, spot_y[8:4]} + {4'd0, counter[3:2]};
  wire       on_grid  = (column != 7'd0) & (column <= 7'd41) & (row != 6'd0) & (row <= 6'd31);
  wire [5:0] offset_u = {2'd1 - counter[1:0], spot_x[3:0]};
  wire [5:0] offset_v = {2'd1 - counter[3:2], spot_y[3:0]};
  wire [7:0] spline_u;
  wire [7:0] spline_v;

  bspline_weight u_spline_u (
    .offset (offset_u),
    .weight (spline_u)
  );

  bspline_weight u_spline_v (
    .offset (offset_v),
    .weight (spline_v)
  );

  reg        first_valid;
  reg        first_last;
  reg        first_parity;
  reg        first_on_grid;
  reg [5:0]  first_column;
  reg [4:0]  first_row;
  reg [5:0]  first_u;
  reg [5:0]  first_v;
  reg [7:0]  first_spline_u;
  reg [7:0]  first_spline_v;
  reg [15:0] first_mean;
  reg [10:0] first_residual;
  reg [6:0]  first_weight;

  // slot of the node row and its base address
  reg [2:0] slot;
  reg [7:0] slot_base;

  always @(*) begin
    case (first_row)
      5'd0, 5'd6, 5'd12, 5'd18, 5'd24, 5'd30: slot = 3'd0;
      5'd1, 5'd7, 5'd13, 5'd19, 5'd25:        slot = 3'd1;
      5'd2, 5'd8, 5'd14, 5'd20, 5'd26:        slot = 3'd2;
      5'd3, 5'd9, 5'd15, 5'd21, 5'd27:        slot = 3'd3;
      5'd4, 5'd10, 5'd16, 5'd22, 5'd28:       slot = 3'd4;
      default:                                slot = 3'd5;
    endcase
  end

  always @(*) begin
    case (slot)
      3'd0:    slot_base = 8'd0;
      3'd1:    slot_base = 8'd41;
      3'd2:    slot_base = 8'd82;
      3'd3:    slot_base = 8'd123;
      3'd4:    slot_base = 8'd164;
      default: slot_base = 8'd205;
    endcase
  end

  reg        second_valid;
  reg        second_last;
  reg        second_parity;
  reg        second_on_grid;
  reg [4:0]  second_row;
  reg [2:0]  second_slot;
  reg [7:0]  second_address;
  reg [15:0] second_spline;
  reg [5:0]  second_u;
  reg [5:0]  second_v;
  reg [15:0] second_mean;
  reg [10:0] second_residual;
  reg [6:0]  second_weight;

  // combined weight
  wire [22:0] weight_product = second_weight * second_spline + 23'd8192;

  // stage valid flags
  always @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      node_valid   <= 1'b0;
    end else if (advance) begin
      first_valid  <= spot_valid;
      second_valid <= first_valid;
      node_valid   <= second_valid;
    end
  end

  wire walk_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always @(posedge walk_clk) begin
    first_last     <= counter == 4'd15;
    first_parity   <= spot_parity;
    first_on_grid  <= on_grid;
    first_column   <= column[5:0] - 6'd1;
    first_row      <= row[4:0] - 5'd1;
    first_u        <= offset_u;
    first_v        <= offset_v;
    first_spline_u <= spline_u;
    first_spline_v <= spline_v;
    first_mean     <= spot_mean;
    first_residual <= spot_residual;
    first_weight   <= spot_weight;

    second_last     <= first_last;
    second_parity   <= first_parity;
    second_on_grid  <= first_on_grid;
    second_row      <= first_row;
    second_slot     <= slot;
    second_address  <= slot_base + {2'd0, first_column};
    second_spline   <= first_spline_u * first_spline_v;
    second_u        <= first_u;
    second_v        <= first_v;
    second_mean     <= first_mean;
    second_residual <= first_residual;
    second_weight   <= first_weight;

    node_last     <= second_last;
    node_parity   <= second_parity;
    node_on_grid  <= second_on_grid;
    node_row      <= second_row;
    node_slot     <= second_slot;
    node_address  <= second_address;
    node_weight   <= weight_product[21:14];
    node_u        <= second_u;
    node_v        <= second_v;
    node_mean     <= second_mean;
    node_residual <= second_residual;
  end

endmodule
