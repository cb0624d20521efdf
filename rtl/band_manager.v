module band_manager #(
  parameter CLUSTERS = 2
) (
  input  wire                clk,
  input  wire                rst,

  input  wire [9:0]          dots_done_row,
  input  wire                frame_start,
  input  wire                frame_end,
  input  wire                pix_abort,
  input  wire                oldest_valid,
  input  wire                oldest_parity,
  input  wire [8:0]          oldest_y,
  output reg                 push_parity,

  output wire [5:0]          slot_open,
  output wire [29:0]         slot_row,
  output wire [5:0]          slot_parity,
  output reg  [5:0]          wrap_columns,
  output wire                wrap_parity,

  input  wire [CLUSTERS-1:0] node_req,
  input  wire [CLUSTERS-1:0] node_valid,
  output wire                load_valid,
  input  wire                load_take,
  output reg  [7:0]          load_address,
  output reg  [10:0]         load_index,
  output wire [1:0]          load_cluster,
  output wire                load_abort,
  output wire                load_frame_last,

  output reg                 sweep_busy,
  output reg  [7:0]          sweep_address
);

  localparam SLOT_FREE  = 2'd0;
  localparam SLOT_OPEN  = 2'd1;
  localparam SLOT_FINAL = 2'd2;
  localparam SLOT_WRAP  = 2'd3;

  localparam FRAME_RUN        = 2'd0;
  localparam FRAME_DRAIN      = 2'd1;
  localparam FRAME_WAIT_START = 2'd2;
  localparam FRAME_WAIT_RESET = 2'd3;

  integer slot;
  integer key_slot;
  integer best_index;
  integer reset_slot;
  integer close_slot;
  integer other;
  integer grant_index;

  // start-up sweep
  always @(posedge clk) begin
    if (rst) begin
      sweep_busy    <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  reg [9:0] done_row;

  always @(posedge clk) begin
    if (rst) begin
      done_row <= 10'd0;
    end else begin
      done_row <= dots_done_row;
    end
  end

  // frame boundaries in the spot stream
  reg [1:0] frame_state;
  reg       next_started;
  reg [9:0] drain_timer;
  reg       close_pending;

  wire frame_complete = done_row >= 10'd480;
  wire drain_expired  = drain_timer == 10'd1023;
  wire close_request  = ((frame_state == FRAME_RUN) & frame_complete) | ((frame_state == FRAME_DRAIN) & (frame_complete | drain_expired));
  wire close          = close_request & ~close_pending;

  always @(posedge clk) begin
    if (rst) begin
      frame_state  <= FRAME_WAIT_START;
      next_started <= 1'b0;
      drain_timer  <= 10'd0;
      push_parity  <= 1'b0;
    end else begin
      if (close) begin
        push_parity <= ~push_parity;
      end
      if (~drain_expired) begin
        drain_timer <= drain_timer + 10'd1;
      end
      case (frame_state)
        FRAME_RUN: begin
          if (close) begin
            frame_state <= frame_start ? FRAME_WAIT_RESET : FRAME_WAIT_START;
          end else if (frame_start | frame_end) begin
            frame_state  <= FRAME_DRAIN;
            next_started <= frame_start;
            drain_timer  <= 10'd0;
          end
        end
        FRAME_DRAIN: begin
          if (frame_start) begin
            next_started <= 1'b1;
          end
          if (close) begin
            frame_state <= (next_started | frame_start) ? FRAME_WAIT_RESET : FRAME_WAIT_START;
          end
        end
        FRAME_WAIT_START: begin
          if (frame_start) begin
            frame_state <= FRAME_WAIT_RESET;
          end
        end
        default: begin
          if (frame_start) begin
            frame_state  <= FRAME_DRAIN;
            next_started <= 1'b1;
            drain_timer  <= 10'd0;
          end else if (~frame_complete) begin
            frame_state <= FRAME_RUN;
          end
        end
      endcase
    end
  end

  // slot table
  reg [1:0] slot_state [0:5];
  reg [4:0] slot_row_number [0:5];
  reg [5:0] slot_frame;

  genvar s;
  generate
    for (s = 0; s < 6; s = s + 1) begin : g_slot_out
      assign slot_open[s]          = slot_state[s] == SLOT_OPEN;
      assign slot_row[5*s+4:5*s]   = slot_row_number[s];
      assign slot_parity[s]        = slot_frame[s];
    end
  endgenerate

  // The slot pointers count from 0 to 5. They read the table through eight entries, in which
  // their unused codes 6 and 7 repeat entries 4 and 5, so that no read leaves the table and gives x.
  wire [63:0] slot_view;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot_view
      localparam integer ENTRY = (s < 6) ? s : s - 2;
      assign slot_view[8*s +: 8] = {slot_state[ENTRY], slot_row_number[ENTRY], slot_frame[ENTRY]};
    end
  endgenerate

  // rows open in order as their slot frees
  reg [4:0] open_row;
  reg [2:0] open_slot;
  reg       open_parity;
  reg       load_wrap;

  // Row 0 shares its slot with row 30 of the frame before. It opens as the loads of that row begin,
  // and each of its nodes takes spots once the node of row 30 in the same column has been loaded.
  wire wrap_now = load_wrap & (open_row == 5'd0);
  wire [7:0] open_entry = slot_view[8*open_slot +: 8];
  wire       open_now   = (open_entry[7:6] == SLOT_FREE) | wrap_now;

  // a row is final once the oldest spot not yet written lies below its reach
  reg [4:0] final_row;
  reg [2:0] final_slot;
  reg       final_parity;

  wire frame_clear   = ~oldest_valid | (oldest_parity != final_parity);
  wire row_clear     = frame_clear | ({1'b0, oldest_y[8:4]} >= {1'b0, final_row} + 6'd2);
  wire row_reached   = (frame_state == FRAME_RUN) & (final_parity == push_parity) & ~close_pending & (final_row <= 5'd27) & (done_row[9:4] >= {1'b0, final_row} + 6'd2);
  wire [7:0] final_entry = slot_view[8*final_slot +: 8];
  wire final_open    = (final_entry[7:6] == SLOT_OPEN) & (final_entry[5:1] == final_row) & (final_entry[0] == final_parity);
  wire final_now     = row_reached & row_clear & final_open;
  wire close_drained = close_pending & frame_clear;

  reg [5:0] close_open;

  always @(*) begin
    for (close_slot = 0; close_slot < 6; close_slot = close_slot + 1) begin
      close_open[close_slot] = (slot_state[close_slot] == SLOT_OPEN) & (slot_frame[close_slot] == final_parity);
    end
  end

  wire close_done = close_drained & (open_parity != final_parity) & ~(|close_open);

  reg       load_active;
  reg [2:0] load_slot;
  reg [5:0] load_column;
  reg [4:0] rows_loaded;
  reg       load_parity;

  // load order: row-major, except that the last rows of a frame go in the order the next frame takes their slots
  reg [5:0] candidate;
  reg [4:0] load_key [0:5];
  reg [5:0] best;

  always @(*) begin
    for (key_slot = 0; key_slot < 6; key_slot = key_slot + 1) begin
      candidate[key_slot] = (slot_state[key_slot] == SLOT_FINAL) & (slot_frame[key_slot] == load_parity);
      if (slot_row_number[key_slot] <= 5'd24) begin
        load_key[key_slot] = slot_row_number[key_slot];
      end else if (slot_row_number[key_slot] == 5'd30) begin
        load_key[key_slot] = 5'd25;
      end else begin
        load_key[key_slot] = slot_row_number[key_slot] + 5'd1;
      end
    end
    for (key_slot = 0; key_slot < 6; key_slot = key_slot + 1) begin
      best[key_slot] = candidate[key_slot];
      for (other = 0; other < 6; other = other + 1) begin
        if ((other != key_slot) & candidate[other] & (load_key[other] < load_key[key_slot])) begin
          best[key_slot] = 1'b0;
        end
      end
    end
  end

  reg [2:0] best_slot;
  reg [4:0] best_row;

  always @(*) begin
    best_slot = 3'd0;
    best_row  = 5'd0;
    for (best_index = 0; best_index < 6; best_index = best_index + 1) begin
      if (best[best_index]) begin
        best_slot = best_index;
        best_row  = slot_row_number[best_index];
      end
    end
  end

  reg [7:0] best_base;

  always @(*) begin
    case (best_slot)
      3'd0:    best_base = 8'd0;
      3'd1:    best_base = 8'd41;
      3'd2:    best_base = 8'd82;
      3'd3:    best_base = 8'd123;
      3'd4:    best_base = 8'd164;
      default: best_base = 8'd205;
    endcase
  end

  // loads for the clusters
  reg [1:0]          abort_flag;
  reg [CLUSTERS-1:0] request;
  reg [CLUSTERS-1:0] hold;
  reg [CLUSTERS-1:0] release_hold;
  reg [1:0]          turn;

  wire [CLUSTERS-1:0] eligible = request & ~hold;
  wire                row_last = load_column == 6'd40;
  wire                row_done = load_take & row_last;
  wire                frame_loaded = row_done & (rows_loaded == 5'd30);

  assign wrap_parity = ~load_parity;

  assign load_valid      = load_active & (|eligible);
  assign load_abort      = abort_flag[load_parity];
  assign load_frame_last = row_last & (rows_loaded == 5'd30);

  // round robin, the first eligible cluster from turn on or else the lowest
  reg [1:0] pick;
  integer   cluster;

  always @(*) begin
    pick = 2'd0;
    for (cluster = CLUSTERS - 1; cluster >= 0; cluster = cluster - 1) begin
      if (eligible[cluster]) begin
        pick = cluster;
      end
    end
    for (cluster = CLUSTERS - 1; cluster >= 0; cluster = cluster - 1) begin
      if (eligible[cluster] & (cluster >= turn)) begin
        pick = cluster;
      end
    end
  end

  assign load_cluster = pick;

  reg [CLUSTERS-1:0] granted;

  always @(*) begin
    for (grant_index = 0; grant_index < CLUSTERS; grant_index = grant_index + 1) begin
      granted[grant_index] = load_take & (pick == grant_index);
    end
  end

  // abort of a frame, taken by the frame it names
  wire abort_parity = (frame_state == FRAME_RUN)        ? push_parity :
                      (frame_state == FRAME_DRAIN)      ? push_parity ^ (next_started & ~frame_start) :
                      (frame_state == FRAME_WAIT_START) ? ~push_parity :
                                                          push_parity;

  always @(posedge clk) begin
    if (rst) begin
      request      <= {CLUSTERS{1'b0}};
      hold         <= {CLUSTERS{1'b0}};
      release_hold <= {CLUSTERS{1'b0}};
      turn         <= 2'd0;
      abort_flag   <= 2'b00;
    end else begin
      request      <= node_req;
      release_hold <= node_valid;
      hold         <= (hold & ~release_hold) | granted;
      if (load_take) begin
        turn <= (pick == CLUSTERS - 1) ? 2'd0 : pick + 2'd1;
      end
      if (pix_abort) begin
        abort_flag[abort_parity] <= 1'b1;
      end
      if (frame_loaded) begin
        abort_flag[load_parity] <= 1'b0;
      end
    end
  end

  // band state
  always @(posedge clk) begin
    if (rst) begin
      for (reset_slot = 0; reset_slot < 6; reset_slot = reset_slot + 1) begin
        slot_state[reset_slot]      <= SLOT_FREE;
        slot_row_number[reset_slot] <= 5'd0;
      end
      slot_frame       <= 6'd0;
      open_row         <= 5'd0;
      open_slot        <= 3'd0;
      open_parity      <= 1'b0;
      final_row        <= 5'd0;
      final_slot       <= 3'd0;
      final_parity     <= 1'b0;
      close_pending    <= 1'b0;
      load_active      <= 1'b0;
      load_wrap        <= 1'b0;
      wrap_columns     <= 6'd0;
      load_slot        <= 3'd0;
      load_column      <= 6'd0;
      load_address     <= 8'd0;
      load_index       <= 11'd0;
      rows_loaded      <= 5'd0;
      load_parity      <= 1'b0;
    end else begin
      if (open_now) begin
        slot_state[open_slot]      <= wrap_now ? SLOT_WRAP : SLOT_OPEN;
        slot_row_number[open_slot] <= open_row;
        slot_frame[open_slot]      <= open_parity;
        if (open_row == 5'd30) begin
          open_row    <= 5'd0;
          open_slot   <= 3'd0;
          open_parity <= ~open_parity;
        end else begin
          open_row  <= open_row + 5'd1;
          open_slot <= (open_slot == 3'd5) ? 3'd0 : open_slot + 3'd1;
        end
      end

      if (final_now) begin
        slot_state[final_slot] <= SLOT_FINAL;
        final_row              <= final_row + 5'd1;
        final_slot             <= (final_slot == 3'd5) ? 3'd0 : final_slot + 3'd1;
      end

      if (close) begin
        close_pending <= 1'b1;
      end

      if (close_drained) begin
        for (slot = 0; slot < 6; slot = slot + 1) begin
          if (close_open[slot]) begin
            slot_state[slot] <= SLOT_FINAL;
          end
        end
      end

      if (close_done) begin
        close_pending    <= 1'b0;
        final_row        <= 5'd0;
        final_slot       <= 3'd0;
        final_parity     <= ~final_parity;
      end

      if (~load_active & (|candidate)) begin
        load_active  <= 1'b1;
        load_slot    <= best_slot;
        load_column  <= 6'd0;
        load_address <= best_base;
        load_index   <= {best_row, 5'd0} + {3'd0, best_row, 3'd0} + {6'd0, best_row};
        load_wrap    <= best_row == 5'd30;
      end

      if (load_take) begin
        load_column  <= load_column + 6'd1;
        load_address <= load_address + 8'd1;
        load_index   <= load_index + 11'd1;
        if (load_wrap) begin
          wrap_columns <= load_column + 6'd1;
        end
      end

      if (row_done) begin
        load_active             <= 1'b0;
        load_wrap               <= 1'b0;
        wrap_columns            <= 6'd0;
        slot_state[load_slot]   <= SLOT_FREE;
        rows_loaded             <= frame_loaded ? 5'd0 : rows_loaded + 5'd1;
        if (frame_loaded) begin
          load_parity <= ~load_parity;
        end
      end

      if (row_done & (slot_state[0] == SLOT_WRAP)) begin
        slot_state[0] <= SLOT_OPEN;
      end
    end
  end

endmodule
