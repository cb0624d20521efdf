module reg_port (
  input  wire        clk,
  input  wire        rst,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_irq,
  output reg         cross_req,
  output reg         cross_we,
  output reg  [11:0] cross_addr,
  output reg  [31:0] cross_wdata,
  input  wire        cross_ack,
  input  wire [31:0] cross_rdata,
  input  wire        core_irq
);

  localparam [31:0] ID_VALUE = 32'h56444655;

  wire ack_seen;
  wire irq_seen;

  sync_bit u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  sync_bit u_irq_sync (
    .clk (clk),
    .d   (core_irq),
    .q   (irq_seen)
  );

  wire accept    = reg_req & ~reg_ack & ~cross_req;
  wire id_access = reg_addr == 12'h000;
  wire local_end = accept & id_access;
  wire launch    = accept & ~id_access & ~ack_seen;
  wire cross_end = cross_req & ack_seen;

  // a new request waits for the acknowledge of the previous one to return low, which after a reset of
  // this domain also keeps out a late acknowledge of a request that the reset withdrew
  always @(posedge clk) begin
    if (rst) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_irq   <= 1'b0;
    end else begin
      if (launch) begin
        cross_req <= 1'b1;
      end else if (cross_end) begin
        cross_req <= 1'b0;
      end
      reg_ack <= local_end | cross_end;
      if (local_end) begin
        reg_rdata <= reg_we ? 32'd0 : ID_VALUE;
      end else if (cross_end) begin
        reg_rdata <= cross_rdata;
      end
      reg_irq <= irq_seen;
    end
  end

  // held stable for the core side while cross_req is high
  always @(posedge clk) begin
    if (launch) begin
      cross_we    <= reg_we;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

endmodule
