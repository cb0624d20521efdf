module spot_table (
  input  wire        clk,
  input  wire        rst,
  input  wire        flood_frame_active,
  input  wire        walk_busy,

  input  wire        read_valid,
  input  wire [9:0]  read_index,
  output wire        read_grant,
  output wire [63:0] read_data,

  input  wire        spot_in_valid,
  output wire        spot_in_ready,
  input  wire [31:0] spot_in_data,
  input  wire        spot_in_user,
  input  wire        spot_in_last,
  output reg         spot_format_error,

  input  wire        dt_req,
  input  wire        dt_we,
  input  wire [9:0]  dt_index,
  input  wire [63:0] dt_wdata,
  output reg         dt_ack,
  output wire [63:0] dt_rdata
);

  // entry i is in bank i[1:0] at address i[9:2]

  // spot stream
  reg  [10:0] entry_count;
  reg         spot_ready_q;

  wire        spot_take = spot_in_valid & spot_in_ready;
  wire [10:0] spot_entry = spot_in_user ? 11'd0 : entry_count;
  wire        spot_store = spot_take & ~spot_entry[10];
  wire [3:0]  spot_bank = spot_store ? (4'b0001 << spot_entry[1:0]) : 4'b0000;
  wire [10:0] entry_after = spot_in_last ? 11'd0 : (spot_entry[10] ? spot_entry : spot_entry + 11'd1);
  wire [10:0] entry_next = spot_take ? entry_after : entry_count;

  assign spot_in_ready = spot_ready_q & ~flood_frame_active;

  always @(posedge clk) begin
    if (rst) begin
      entry_count <= 11'd0;
      spot_format_error <= 1'b0;
    end else begin
      entry_count <= entry_next;
      spot_format_error <= spot_take & spot_entry[10];
    end
  end

  // read-modify-write of the high half
  reg        merge_read;
  reg [1:0]  merge_read_bank;
  reg [7:0]  merge_read_addr;
  reg [19:0] merge_read_spot;
  reg        merge_write;
  reg [1:0]  merge_write_bank;
  reg [7:0]  merge_write_addr;
  reg [19:0] merge_write_spot;

  always @(posedge clk) begin
    if (rst) begin
      merge_read <= 1'b0;
      merge_write <= 1'b0;
    end else begin
      merge_read <= spot_store;
      merge_write <= merge_read;
    end
  end

  always @(posedge clk) begin
    merge_read_bank <= spot_entry[1:0];
    merge_read_addr <= spot_entry[9:2];
    merge_read_spot <= spot_in_data[19:0];
    merge_write_bank <= merge_read_bank;
    merge_write_addr <= merge_read_addr;
    merge_write_spot <= merge_read_spot;
  end

  // a bank is held from the merge read to its write
  wire [3:0] merge_read_onehot = merge_read ? (4'b0001 << merge_read_bank) : 4'b0000;
  wire [3:0] merge_write_onehot = merge_write ? (4'b0001 << merge_write_bank) : 4'b0000;
  wire [3:0] bank_held = merge_read_onehot | merge_write_onehot;
  wire [3:0] bank_held_next = spot_bank | merge_read_onehot;

  // the stream is ready only if the bank of the next beat is free on arrival,
  // checked for the counted entry and for entry 0 in case the beat has tuser
  always @(posedge clk) begin
    if (rst) begin
      spot_ready_q <= 1'b0;
    end else begin
      spot_ready_q <= ~dt_req & ~walk_busy & ~bank_held_next[entry_next[1:0]] & ~bank_held_next[0];
    end
  end

  // sampler reads, then register port, in banks the stream leaves free
  wire [3:0] read_bank = 4'b0001 << read_index[1:0];
  wire [3:0] reg_bank = 4'b0001 << dt_index[1:0];
  reg        reg_issued;

  assign read_grant = read_valid & ~|(read_bank & (bank_held | spot_bank));

  wire [3:0] read_select = read_grant ? read_bank : 4'b0000;
  wire       reg_go = dt_req & ~rst & ~reg_issued & ~dt_ack & ~|(reg_bank & (bank_held | spot_bank | read_select));
  wire [3:0] reg_select = reg_go ? reg_bank : 4'b0000;

  // banks
  wire [255:0] bank_rdata;
  reg  [255:0] captured;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire        write_back = merge_write_onehot[bank];
      wire        ce = write_back | spot_bank[bank] | read_select[bank] | reg_select[bank];
      wire        we = write_back | (reg_select[bank] & dt_we);
      wire [7:0]  addr = write_back ? merge_write_addr : (spot_bank[bank] ? spot_entry[9:2] : (read_select[bank] ? read_index[9:2] : dt_index[9:2]));
      wire [63:0] wdata = write_back ? {12'd0, merge_write_spot, captured[64*bank +: 32]} : dt_wdata;

      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (bank_rdata[64*bank +: 64])
      );
    end
  endgenerate

  // read data is only valid in the cycle after the read, so every bank
  // output is captured on every clock
  always @(posedge clk) begin
    captured <= bank_rdata;
  end

  // return paths
  reg [1:0] read_bank_1;
  reg [1:0] read_bank_2;
  reg [1:0] reg_bank_1;
  reg [1:0] reg_bank_2;

  always @(posedge clk) begin
    read_bank_1 <= read_index[1:0];
    read_bank_2 <= read_bank_1;
    reg_bank_1 <= dt_index[1:0];
    reg_bank_2 <= reg_bank_1;
  end

  always @(posedge clk) begin
    if (rst) begin
      reg_issued <= 1'b0;
      dt_ack <= 1'b0;
    end else begin
      reg_issued <= reg_go;
      dt_ack <= reg_issued;
    end
  end

  assign read_data = captured[64*read_bank_2 +: 64];
  assign dt_rdata = captured[64*reg_bank_2 +: 64];

endmodule
