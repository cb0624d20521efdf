module sampler_dot_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        walk_start,
  input  wire [10:0] dot_count,

  output wire        read_valid,
  output wire [9:0]  read_index,
  input  wire        read_grant,
  input  wire [63:0] read_data,

  input  wire        pop,
  output wire        head_valid,
  output wire [9:0]  head_column,
  output wire [8:0]  head_row,
  output wire [15:0] head_depth,
  output wire [3:0]  head_confidence,

  output wire        walk_busy,
  output wire        queue_ready,
  output reg         entry_dropped,
  output reg  [10:0] entries_abandoned
);

  localparam DEPTH = 5;

  reg  [10:0] walk_count;
  reg  [10:0] next_entry;
  reg         fetch_valid;
  reg         entry_valid;
  reg  [2:0]  queue_count;
  reg  [18:0] last_position;

  // table walk, at most DEPTH entries queued or in flight
  wire [3:0] committed = queue_count + fetch_valid + entry_valid;

  assign read_valid = (next_entry != walk_count) & (committed < DEPTH);
  assign read_index = next_entry[9:0];
  assign walk_busy = (next_entry != walk_count) | fetch_valid | entry_valid;

  // an entry passes inside x 1..638 and y 1..478 and strictly after the last
  // entry that passed
  wire [9:0]  entry_x = read_data[9:0];
  wire [8:0]  entry_y = read_data[24:16];
  wire [18:0] entry_position = {entry_y, entry_x};
  wire        in_bounds = (entry_x != 10'd0) & (entry_x < 10'd639) & (entry_y != 9'd0) & (entry_y < 9'd479);
  wire        entry_pass = in_bounds & (entry_position > last_position);
  wire        push = entry_valid & entry_pass;
  wire [38:0] incoming = {read_data[51:48], read_data[47:32], entry_y + 9'd1, entry_x + 10'd1};

  // unresolved entries of the walk that a frame start cuts off
  wire [10:0] remaining = walk_count - next_entry + {8'd0, queue_count} + {10'd0, fetch_valid} + {10'd0, entry_valid};
  wire [10:0] dot_limit = (dot_count > 11'd1024) ? 11'd1024 : dot_count;

  always @(posedge clk) begin
    if (rst) begin
      walk_count <= 11'd0;
      next_entry <= 11'd0;
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      last_position <= 19'd0;
      entry_dropped <= 1'b0;
      entries_abandoned <= 11'd0;
    end else if (walk_start) begin
      walk_count <= dot_limit;
      next_entry <= 11'd0;
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      last_position <= 19'd0;
      entry_dropped <= 1'b0;
      entries_abandoned <= remaining;
    end else begin
      if (read_grant) begin
        next_entry <= next_entry + 11'd1;
      end
      fetch_valid <= read_grant;
      entry_valid <= fetch_valid;
      if (push) begin
        last_position <= entry_position;
      end
      entry_dropped <= entry_valid & ~entry_pass;
      entries_abandoned <= 11'd0;
    end
  end

  // queue of accepted dots, head in slot 0
  reg  [38:0] slot [0:DEPTH-1];
  wire [2:0]  write_slot = pop ? queue_count - 3'd1 : queue_count;
  wire [2:0]  count_next = queue_count + {2'd0, push} - {2'd0, pop};

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < DEPTH - 1; index = index + 1) begin
      if (push && (write_slot == index)) begin
        slot[index] <= incoming;
      end else if (pop) begin
        slot[index] <= slot[index + 1];
      end
    end
    if (push && (write_slot == DEPTH - 1)) begin
      slot[DEPTH - 1] <= incoming;
    end
  end

  always @(posedge clk) begin
    if (rst || walk_start) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  assign head_valid = (queue_count != 3'd0);
  assign head_column = slot[0][9:0];
  assign head_row = slot[0][18:10];
  assign head_depth = slot[0][34:19];
  assign head_confidence = slot[0][38:35];

  // the pixel after next still finds its dot at the head
  assign queue_ready = (count_next >= 3'd2) | ~walk_busy;

endmodule
