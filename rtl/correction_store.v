module correction_store #(
  parameter CLUSTERS = 2
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,
  output reg                    sweep_busy,

  input  wire                   apply_req,
  input  wire [10:0]            apply_index,
  input  wire [2:0]             apply_tag,
  output reg                    apply_rvalid,
  output reg  [2:0]             apply_rtag,
  output wire [63:0]            apply_rdata,

  input  wire [CLUSTERS-1:0]    coef_valid,
  output wire [CLUSTERS-1:0]    coef_ready,
  input  wire [CLUSTERS*11-1:0] coef_index,
  input  wire [CLUSTERS*64-1:0] coef_data,

  input  wire                   cs_req,
  input  wire                   cs_we,
  input  wire [10:0]            cs_index,
  input  wire [63:0]            cs_wdata,
  output wire                   cs_ack,
  output wire [63:0]            cs_rdata
);

  localparam BANKS = 5;
  localparam LAST_NODE = 1270;

  integer k;
  genvar bank;

  // start-up sweep
  reg [7:0] sweep_address;

  always @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // arbitration
  reg  [CLUSTERS-1:0] access_cluster;
  reg                 access_register;
  reg                 register_pending;
  reg                 register_done;
  reg  [1:0]          round_robin;

  wire                grant_apply;
  wire [CLUSTERS-1:0] cluster_eligible;
  reg  [CLUSTERS-1:0] grant_cluster;
  reg  [1:0]          grant_cluster_number;
  reg                 cluster_found;
  wire                grant_register;

  assign grant_apply = apply_req & ~sweep_busy;
  assign cluster_eligible = coef_valid & ~access_cluster & {CLUSTERS{~sweep_busy & ~apply_req}};

  // round robin from the pointer upwards, then from cluster 0
  always @* begin
    cluster_found = 1'b0;
    grant_cluster_number = 2'd0;
    for (k = CLUSTERS - 1; k >= 0; k = k - 1) begin
      if (cluster_eligible[k]) begin
        cluster_found = 1'b1;
        grant_cluster_number = k[1:0];
      end
    end
    for (k = CLUSTERS - 1; k >= 0; k = k - 1) begin
      if (cluster_eligible[k] && (k >= round_robin)) begin
        grant_cluster_number = k[1:0];
      end
    end
    for (k = 0; k < CLUSTERS; k = k + 1) begin
      grant_cluster[k] = cluster_found & (grant_cluster_number == k[1:0]);
    end
  end

  assign grant_register = cs_req & ~register_pending & ~sweep_busy & ~apply_req & ~cluster_found;

  always @(posedge clk) begin
    if (rst) begin
      round_robin <= 2'd0;
    end else if (cluster_found) begin
      if (grant_cluster_number == CLUSTERS - 1) begin
        round_robin <= 2'd0;
      end else begin
        round_robin <= grant_cluster_number + 2'd1;
      end
    end
  end

  // request select
  reg [10:0] cluster_index;
  reg [10:0] grant_index;
  reg        grant_write;

  always @* begin
    cluster_index = 11'd0;
    for (k = 0; k < CLUSTERS; k = k + 1) begin
      cluster_index = cluster_index | (coef_index[k*11 +: 11] & {11{grant_cluster[k]}});
    end
  end

  always @* begin
    if (grant_apply) begin
      grant_index = apply_index;
      grant_write = 1'b0;
    end else if (cluster_found) begin
      grant_index = cluster_index;
      grant_write = 1'b1;
    end else begin
      grant_index = cs_index;
      grant_write = cs_we;
    end
  end

  // register port indices beyond the last node touch no macro and read as zero
  wire grant_in_range;

  assign grant_in_range = ~grant_register | (cs_index <= LAST_NODE);

  // access stage
  reg       access_valid;
  reg       access_write;
  reg [2:0] access_bank;
  reg [7:0] access_address;
  reg       access_apply;
  reg [2:0] access_tag;

  always @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_apply <= 1'b0;
      access_cluster <= {CLUSTERS{1'b0}};
      access_register <= 1'b0;
    end else begin
      access_valid <= (grant_apply | cluster_found | grant_register) & grant_in_range;
      access_apply <= grant_apply;
      access_cluster <= grant_cluster;
      access_register <= grant_register;
    end
  end

  always @(posedge clk) begin
    access_write <= grant_write;
    access_bank <= grant_index[10:8];
    access_address <= grant_index[7:0];
    access_tag <= apply_tag;
  end

  always @(posedge clk) begin
    if (rst) begin
      register_pending <= 1'b0;
      register_done <= 1'b0;
    end else begin
      register_done <= cs_ack;
      if (grant_register) begin
        register_pending <= 1'b1;
      end else if (register_done) begin
        register_pending <= 1'b0;
      end
    end
  end

  assign coef_ready = access_cluster;

  // write data
  reg [63:0] write_data;

  always @* begin
    write_data = cs_wdata & {64{access_register}};
    for (k = 0; k < CLUSTERS; k = k + 1) begin
      write_data = write_data | (coef_data[k*64 +: 64] & {64{access_cluster[k]}});
    end
    if (sweep_busy) begin
      write_data = 64'd0;
    end
  end

  // macros
  wire [BANKS-1:0]    bank_enable;
  wire                macro_write;
  wire [7:0]          macro_address;
  wire [BANKS*64-1:0] bank_rdata;
  wire [BANKS-1:0]    bank_read;
  reg  [BANKS-1:0]    capture_bank;
  wire [BANKS*64-1:0] capture_data;

  assign macro_write = sweep_busy | access_write;
  assign macro_address = sweep_busy ? sweep_address : access_address;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank
      wire       capture_clk;
      reg [63:0] captured;

      assign bank_enable[bank] = sweep_busy | (access_valid & (access_bank == bank));
      assign bank_read[bank] = ~sweep_busy & access_valid & ~access_write & (access_bank == bank);

      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_enable[bank]),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (write_data),
        .rdata (bank_rdata[bank*64 +: 64])
      );

      // each bank captures its own read data, because the macro output may pass through no more than a 2:1 mux
      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_bank[bank]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk) begin
        captured <= bank_rdata[bank*64 +: 64];
      end

      assign capture_data[bank*64 +: 64] = captured;
    end
  endgenerate

  // read return
  reg             capture_apply;
  reg             capture_register;
  reg [2:0]       capture_tag;
  reg [BANKS-1:0] return_bank;
  reg             return_register;
  reg             write_ack;
  reg [63:0]      return_data;

  always @(posedge clk) begin
    if (rst) begin
      capture_bank <= {BANKS{1'b0}};
      capture_apply <= 1'b0;
      capture_register <= 1'b0;
      return_bank <= {BANKS{1'b0}};
      return_register <= 1'b0;
      apply_rvalid <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      capture_bank <= bank_read;
      capture_apply <= access_apply;
      capture_register <= access_register & ~access_write;
      return_bank <= capture_bank;
      return_register <= capture_register;
      apply_rvalid <= capture_apply;
      write_ack <= grant_register & grant_write;
    end
  end

  always @(posedge clk) begin
    capture_tag <= access_tag;
    apply_rtag <= capture_tag;
  end

  always @* begin
    return_data = 64'd0;
    for (k = 0; k < BANKS; k = k + 1) begin
      return_data = return_data | (capture_data[k*64 +: 64] & {64{return_bank[k]}});
    end
  end

  assign apply_rdata = return_data;
  assign cs_rdata = return_data;
  assign cs_ack = write_ack | return_register;

endmodule
