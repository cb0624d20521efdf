module spot_accumulator #(
  parameter CLUSTERS = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,

  input  wire                spot_valid,
  output wire                spot_ready,
  input  wire [54:0]         spot_data,
  output wire [4:0]          spot_free,

  input  wire [9:0]          dots_done_row,
  input  wire                frame_start,
  input  wire                frame_end,
  input  wire                pix_abort,

  input  wire [CLUSTERS-1:0] node_req,
  output wire [CLUSTERS-1:0] node_valid,
  output wire [511:0]        node_word,
  output wire [10:0]         node_index,
  output wire                node_abort,
  output wire                frame_nodes_done,

  output wire                sweep_busy,
  output wire                spot_out_of_range
);

  localparam KIND_NOP        = 2'd0;
  localparam KIND_ACCUMULATE = 2'd1;
  localparam KIND_LOAD       = 2'd2;

  // spot FIFO, tagged with the frame parity
  wire        push_parity;
  wire        fifo_valid;
  wire        fifo_pop;
  wire [53:0] fifo_record;

  // the sampler drops spots with |r| > 1023, so r keeps only its low 11 bits
  wire [53:0] push_record = {push_parity, spot_data[54:20], spot_data[17:0]};

  spot_fifo #(
    .WIDTH (54)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (spot_valid),
    .push_ready (spot_ready),
    .push_data  (push_record),
    .pop_valid  (fifo_valid),
    .pop        (fifo_pop),
    .pop_data   (fifo_record),
    .free       (spot_free)
  );

  // support nodes of each spot
  wire        advance;
  wire        spot_done;
  wire        oldest_valid;
  wire        oldest_parity;
  wire [8:0]  oldest_y;
  wire        walk_valid;
  wire        walk_last;
  wire        walk_parity;
  wire        walk_on_grid;
  wire [4:0]  walk_row;
  wire [2:0]  walk_slot;
  wire [7:0]  walk_address;
  wire [7:0]  walk_weight;
  wire [5:0]  walk_u;
  wire [5:0]  walk_v;
  wire [15:0] walk_mean;
  wire [10:0] walk_residual;

  accum_node_walk u_walk (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .spot_available (fifo_valid),
    .spot_record    (fifo_record),
    .spot_pop       (fifo_pop),
    .spot_done      (spot_done),
    .oldest_valid   (oldest_valid),
    .oldest_parity  (oldest_parity),
    .oldest_y       (oldest_y),
    .node_valid     (walk_valid),
    .node_last      (walk_last),
    .node_parity    (walk_parity),
    .node_on_grid   (walk_on_grid),
    .node_row       (walk_row),
    .node_slot      (walk_slot),
    .node_address   (walk_address),
    .node_weight    (walk_weight),
    .node_u         (walk_u),
    .node_v         (walk_v),
    .node_mean      (walk_mean),
    .node_residual  (walk_residual)
  );

  // band of node rows and the cluster loads
  wire [5:0]  slot_open;
  wire [29:0] slot_row;
  wire [5:0]  slot_parity;
  wire [5:0]  wrap_columns;
  wire        wrap_parity;
  wire        load_valid;
  wire        load_take;
  wire [7:0]  load_address;
  wire [10:0] load_index;
  wire [1:0]  load_cluster;
  wire        load_abort;
  wire        load_frame_last;
  wire [7:0]  sweep_address;

  band_manager #(
    .CLUSTERS (CLUSTERS)
  ) u_band (
    .clk             (clk),
    .rst             (rst),
    .dots_done_row   (dots_done_row),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .pix_abort       (pix_abort),
    .oldest_valid    (oldest_valid),
    .oldest_parity   (oldest_parity),
    .oldest_y        (oldest_y),
    .push_parity     (push_parity),
    .slot_open       (slot_open),
    .slot_row        (slot_row),
    .slot_parity     (slot_parity),
    .wrap_columns    (wrap_columns),
    .wrap_parity     (wrap_parity),
    .node_req        (node_req),
    .node_valid      (node_valid),
    .load_valid      (load_valid),
    .load_take       (load_take),
    .load_address    (load_address),
    .load_index      (load_index),
    .load_cluster    (load_cluster),
    .load_abort      (load_abort),
    .load_frame_last (load_frame_last),
    .sweep_busy      (sweep_busy),
    .sweep_address   (sweep_address)
  );

  // one read slot every other cycle, and a load takes it first
  reg phase;

  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // slot of the walk's node open for its row and frame
  wire [5:0] slot_match;
  reg        slot_hit;
  genvar     slot;

  generate
    for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot_match
      assign slot_match[slot] = slot_open[slot] & (slot_row[5*slot +: 5] == walk_row) & (slot_parity[slot] == walk_parity);
    end
  endgenerate

  // walk_slot has three bits for six slots. The unused codes fall to slot 5,
  // as in the walk's own slot table, so that no code selects past the vectors.
  always @(*) begin
    case (walk_slot)
      3'd0:    slot_hit = slot_match[0];
      3'd1:    slot_hit = slot_match[1];
      3'd2:    slot_hit = slot_match[2];
      3'd3:    slot_hit = slot_match[3];
      3'd4:    slot_hit = slot_match[4];
      default: slot_hit = slot_match[5];
    endcase
  end

  wire probe_hit;
  wire decide      = phase & ~sweep_busy;
  wire walk_active = walk_on_grid & (walk_weight != 8'd0);
  wire wrap_ok     = (walk_row == 5'd0) & (walk_parity == wrap_parity) & (walk_address[5:0] < wrap_columns);
  wire slot_ok     = slot_hit | wrap_ok;
  wire walk_ready  = walk_valid & (~walk_active | (slot_ok & ~probe_hit));
  wire take_node   = decide & ~load_valid & walk_ready;

  assign load_take = decide & load_valid;
  assign advance   = ~walk_valid | take_node;

  wire [1:0] issue_kind = load_take ? KIND_LOAD : (walk_active ? KIND_ACCUMULATE : KIND_NOP);

  // node pipeline
  wire         read3_enable;
  wire [7:0]   read3_address;
  wire         read012_enable;
  wire [7:0]   read012_address;
  wire         write012_enable;
  wire         write3_enable;
  wire [7:0]   write_address;
  wire [511:0] write_data;
  wire [511:0] bank_rdata;

  moment_update #(
    .CLUSTERS (CLUSTERS)
  ) u_update (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sweep            (sweep_busy),
    .issue_valid      (load_take | take_node),
    .issue_kind       (issue_kind),
    .issue_address    (load_take ? load_address : walk_address),
    .issue_last       (~load_take & walk_last),
    .issue_weight     (walk_weight),
    .issue_u          (walk_u),
    .issue_v          (walk_v),
    .issue_residual   (walk_residual),
    .issue_mean       (walk_mean),
    .issue_cluster    (load_cluster),
    .issue_index      (load_index),
    .issue_abort      (load_abort),
    .issue_frame_last (load_frame_last),
    .probe_address    (walk_address),
    .probe_hit        (probe_hit),
    .bank_rdata       (bank_rdata),
    .read3_enable     (read3_enable),
    .read3_address    (read3_address),
    .read012_enable   (read012_enable),
    .read012_address  (read012_address),
    .write012_enable  (write012_enable),
    .write3_enable    (write3_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .spot_done        (spot_done),
    .out_of_range     (spot_out_of_range),
    .node_valid       (node_valid),
    .node_word        (node_word),
    .node_index       (node_index),
    .node_abort       (node_abort),
    .frame_nodes_done (frame_nodes_done)
  );

  moment_banks u_banks (
    .clk             (clk),
    .sweep           (sweep_busy),
    .sweep_address   (sweep_address),
    .read3_enable    (read3_enable),
    .read3_address   (read3_address),
    .read012_enable  (read012_enable),
    .read012_address (read012_address),
    .write012_enable (write012_enable),
    .write3_enable   (write3_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .rdata           (bank_rdata)
  );

endmodule
