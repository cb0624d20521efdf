module vyatka_dfu #(
  parameter CLUSTERS = 2
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        reg_clk,
  input  wire        reg_rst_n,

  input  wire        flood_tvalid,
  output wire        flood_tready,
  input  wire [31:0] flood_tdata,
  input  wire        flood_tuser,
  input  wire        flood_tlast,

  input  wire        spot_tvalid,
  output wire        spot_tready,
  input  wire [31:0] spot_tdata,
  input  wire        spot_tuser,
  input  wire        spot_tlast,

  output wire        depth_tvalid,
  input  wire        depth_tready,
  output wire [31:0] depth_tdata,
  output wire        depth_tuser,
  output wire        depth_tlast,

  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  output wire        reg_irq,

  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // resets
  wire core_rst_early;
  reg  core_rst;
  wire reg_rst;
  wire store_sweep_busy;
  wire bank_sweep_busy;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_early)
  );

  // the synchronized reset is registered once more before it fans out, and the ports use the early copy
  // to close a cycle before the logic behind them enters reset
  always @(posedge core_clk) begin
    core_rst <= core_rst_early;
  end

  wire core_hold = core_rst_early | core_rst | store_sweep_busy | bank_sweep_busy;

  reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst)
  );

  // flood input and pixel front
  wire        flood_valid;
  wire        flood_take;
  wire [33:0] flood_word;
  wire        sample_ready;
  wire        apply_ready;
  wire        pix_valid;
  wire [31:0] pix_data;
  wire [9:0]  pix_x;
  wire [8:0]  pix_y;
  wire        pix_sof;
  wire        pix_eol;
  wire        frame_start;
  wire        frame_end;
  wire        pix_abort;
  wire        flood_frame_active;
  wire        pixel_format_error;

  stream_skid #(
    .WIDTH (34)
  ) u_flood_skid (
    .clk       (core_clk),
    .rst       (core_rst),
    .hold      (core_hold),
    .in_valid  (flood_tvalid),
    .in_ready  (flood_tready),
    .in_data   ({flood_tlast, flood_tuser, flood_tdata}),
    .out_valid (flood_valid),
    .out_ready (flood_take),
    .out_data  (flood_word)
  );

  pixel_front u_pixel_front (
    .clk                (core_clk),
    .rst                (core_rst),
    .hold               (core_hold),
    .in_valid           (flood_valid),
    .in_ready           (flood_take),
    .in_data            (flood_word[31:0]),
    .in_user            (flood_word[32]),
    .in_last            (flood_word[33]),
    .sample_ready       (sample_ready),
    .apply_ready        (apply_ready),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_x              (pix_x),
    .pix_y              (pix_y),
    .pix_sof            (pix_sof),
    .pix_eol            (pix_eol),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .pix_abort          (pix_abort),
    .flood_frame_active (flood_frame_active),
    .format_error       (pixel_format_error)
  );

  // spot input
  wire        spot_in_valid;
  wire        spot_in_ready;
  wire [33:0] spot_word;

  stream_skid #(
    .WIDTH (34)
  ) u_spot_skid (
    .clk       (core_clk),
    .rst       (core_rst),
    .hold      (core_hold | flood_frame_active),
    .in_valid  (spot_tvalid),
    .in_ready  (spot_tready),
    .in_data   ({spot_tlast, spot_tuser, spot_tdata}),
    .out_valid (spot_in_valid),
    .out_ready (spot_in_ready),
    .out_data  (spot_word)
  );

  // sampler
  wire [10:0] dot_count;
  wire        spot_valid;
  wire        spot_ready;
  wire [54:0] spot_data;
  wire [4:0]  spot_free;
  wire [9:0]  dots_done_row;
  wire        spot_accepted;
  wire        spot_dropped;
  wire        spot_format_error;
  wire        dt_req;
  wire        dt_we;
  wire [9:0]  dt_index;
  wire [63:0] dt_wdata;
  wire        dt_ack;
  wire [63:0] dt_rdata;

  spot_sampler u_spot_sampler (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_x              (pix_x),
    .pix_y              (pix_y),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .flood_frame_active (flood_frame_active),
    .sample_ready       (sample_ready),
    .dot_count          (dot_count),
    .spot_valid         (spot_valid),
    .spot_ready         (spot_ready),
    .spot_data          (spot_data),
    .spot_free          (spot_free),
    .dots_done_row      (dots_done_row),
    .spot_accepted      (spot_accepted),
    .spot_dropped       (spot_dropped),
    .spot_in_valid      (spot_in_valid),
    .spot_in_ready      (spot_in_ready),
    .spot_in_data       (spot_word[31:0]),
    .spot_in_user       (spot_word[32]),
    .spot_in_last       (spot_word[33]),
    .spot_format_error  (spot_format_error),
    .dt_req             (dt_req),
    .dt_we              (dt_we),
    .dt_index           (dt_index),
    .dt_wdata           (dt_wdata),
    .dt_ack             (dt_ack),
    .dt_rdata           (dt_rdata)
  );

  // accumulator and band manager
  wire [CLUSTERS-1:0] node_req;
  wire [CLUSTERS-1:0] node_valid;
  wire [511:0]        node_word;
  wire [10:0]         node_index;
  wire                node_abort;
  wire                frame_nodes_done;
  wire                spot_out_of_range;

  spot_accumulator #(
    .CLUSTERS (CLUSTERS)
  ) u_spot_accumulator (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .spot_valid        (spot_valid),
    .spot_ready        (spot_ready),
    .spot_data         (spot_data),
    .spot_free         (spot_free),
    .dots_done_row     (dots_done_row),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .pix_abort         (pix_abort),
    .node_req          (node_req),
    .node_valid        (node_valid),
    .node_word         (node_word),
    .node_index        (node_index),
    .node_abort        (node_abort),
    .frame_nodes_done  (frame_nodes_done),
    .sweep_busy        (bank_sweep_busy),
    .spot_out_of_range (spot_out_of_range)
  );

  // solver clusters
  wire                   update_enable;
  wire [31:0]            lambda;
  wire [31:0]            pivot_min;
  wire [31:0]            slope_lambda;
  wire [CLUSTERS-1:0]    coef_valid;
  wire [CLUSTERS-1:0]    coef_ready;
  wire [11*CLUSTERS-1:0] coef_index;
  wire [64*CLUSTERS-1:0] coef_data;
  wire [CLUSTERS-1:0]    ev_stored;
  wire [CLUSTERS-1:0]    ev_sparse;
  wire [CLUSTERS-1:0]    ev_saturated;
  wire [CLUSTERS-1:0]    ev_pivot;
  wire [CLUSTERS-1:0]    ev_aborted;
  wire [CLUSTERS-1:0]    cluster_busy;
  wire [32*CLUSTERS-1:0] burst_cycles;
  wire [32*CLUSTERS-1:0] burst_retires;

  genvar cluster;
  generate
    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin : g_cluster
      solver_cluster u_solver_cluster (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .node_req      (node_req[cluster]),
        .node_valid    (node_valid[cluster]),
        .node_word     (node_word),
        .node_index    (node_index),
        .node_abort    (node_abort),
        .coef_valid    (coef_valid[cluster]),
        .coef_ready    (coef_ready[cluster]),
        .coef_index    (coef_index[11*cluster+:11]),
        .coef_data     (coef_data[64*cluster+:64]),
        .lambda        (lambda),
        .pivot_min     (pivot_min),
        .slope_lambda  (slope_lambda),
        .update_enable (update_enable),
        .ev_stored     (ev_stored[cluster]),
        .ev_sparse     (ev_sparse[cluster]),
        .ev_saturated  (ev_saturated[cluster]),
        .ev_pivot      (ev_pivot[cluster]),
        .ev_aborted    (ev_aborted[cluster]),
        .retire        (),
        .burst_cycles  (burst_cycles[32*cluster+:32]),
        .burst_retires (burst_retires[32*cluster+:32]),
        .busy          (cluster_busy[cluster])
      );
    end
  endgenerate

  // correction store and apply lane
  wire        apply_req;
  wire [10:0] apply_index;
  wire [2:0]  apply_tag;
  wire        apply_rvalid;
  wire [2:0]  apply_rtag;
  wire [63:0] apply_rdata;
  wire        cs_req;
  wire        cs_we;
  wire [10:0] cs_index;
  wire [63:0] cs_wdata;
  wire        cs_ack;
  wire [63:0] cs_rdata;
  wire        corrected_valid;
  wire        corrected_ready;
  wire [31:0] corrected_data;
  wire        corrected_user;
  wire        corrected_last;

  correction_store #(
    .CLUSTERS (CLUSTERS)
  ) u_correction_store (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .sweep_busy   (store_sweep_busy),
    .apply_req    (apply_req),
    .apply_index  (apply_index),
    .apply_tag    (apply_tag),
    .apply_rvalid (apply_rvalid),
    .apply_rtag   (apply_rtag),
    .apply_rdata  (apply_rdata),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .cs_req       (cs_req),
    .cs_we        (cs_we),
    .cs_index     (cs_index),
    .cs_wdata     (cs_wdata),
    .cs_ack       (cs_ack),
    .cs_rdata     (cs_rdata)
  );

  apply_lane u_apply_lane (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .sweep_busy   (store_sweep_busy),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_x        (pix_x),
    .pix_y        (pix_y),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .apply_ready  (apply_ready),
    .apply_req    (apply_req),
    .apply_index  (apply_index),
    .apply_tag    (apply_tag),
    .apply_rvalid (apply_rvalid),
    .apply_rtag   (apply_rtag),
    .apply_rdata  (apply_rdata),
    .out_valid    (corrected_valid),
    .out_ready    (corrected_ready),
    .out_data     (corrected_data),
    .out_user     (corrected_user),
    .out_last     (corrected_last)
  );

  // the early reset clears depth_tvalid in the cycle in which the apply lane enters reset
  stream_slice #(
    .WIDTH (34),
    .FLAGS (2)
  ) u_depth_slice (
    .clk       (core_clk),
    .rst       (core_rst_early),
    .in_valid  (corrected_valid),
    .in_ready  (corrected_ready),
    .in_data   ({corrected_last, corrected_user, corrected_data}),
    .out_valid (depth_tvalid),
    .out_ready (depth_tready),
    .out_data  ({depth_tlast, depth_tuser, depth_tdata})
  );

  // register port
  wire        cross_req;
  wire        cross_we;
  wire [11:0] cross_addr;
  wire [31:0] cross_wdata;
  wire        cross_ack;
  wire [31:0] cross_rdata;
  wire        core_irq;
  wire        access_write;
  wire [11:0] access_addr;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;

  reg_port u_reg_port (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .core_irq    (core_irq)
  );

  reg_bridge u_reg_bridge (
    .clk          (core_clk),
    .rst          (core_rst),
    .hold         (core_hold),
    .cross_req    (cross_req),
    .cross_we     (cross_we),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .dt_req       (dt_req),
    .dt_we        (dt_we),
    .dt_index     (dt_index),
    .dt_wdata     (dt_wdata),
    .dt_ack       (dt_ack),
    .dt_rdata     (dt_rdata),
    .cs_req       (cs_req),
    .cs_we        (cs_we),
    .cs_index     (cs_index),
    .cs_wdata     (cs_wdata),
    .cs_ack       (cs_ack),
    .cs_rdata     (cs_rdata)
  );

  reg_core_registers #(
    .CLUSTERS (CLUSTERS)
  ) u_reg_core_registers (
    .clk                (core_clk),
    .rst                (core_rst),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .frame_nodes_done   (frame_nodes_done),
    .cluster_busy       (cluster_busy),
    .pixel_format_error (pixel_format_error),
    .spot_format_error  (spot_format_error),
    .spot_accepted      (spot_accepted),
    .spot_dropped       (spot_dropped),
    .spot_out_of_range  (spot_out_of_range),
    .ev_stored          (ev_stored),
    .ev_sparse          (ev_sparse),
    .ev_saturated       (ev_saturated),
    .ev_pivot           (ev_pivot),
    .ev_aborted         (ev_aborted),
    .burst_cycles       (burst_cycles),
    .burst_retires      (burst_retires),
    .update_enable      (update_enable),
    .dot_count          (dot_count),
    .lambda             (lambda),
    .pivot_min          (pivot_min),
    .slope_lambda       (slope_lambda),
    .irq                (core_irq)
  );

endmodule
