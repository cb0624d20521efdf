module moment_update #(
  parameter CLUSTERS = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                sweep,

  input  wire                issue_valid,
  input  wire [1:0]          issue_kind,
  input  wire [7:0]          issue_address,
  input  wire                issue_last,
  input  wire [7:0]          issue_weight,
  input  wire [5:0]          issue_u,
  input  wire [5:0]          issue_v,
  input  wire [10:0]         issue_residual,
  input  wire [15:0]         issue_mean,
  input  wire [1:0]          issue_cluster,
  input  wire [10:0]         issue_index,
  input  wire                issue_abort,
  input  wire                issue_frame_last,

  input  wire [7:0]          probe_address,
  output wire                probe_hit,

  input  wire [511:0]        bank_rdata,
  output wire                read3_enable,
  output wire [7:0]          read3_address,
  output wire                read012_enable,
  output wire [7:0]          read012_address,
  output wire                write012_enable,
  output wire                write3_enable,
  output wire [7:0]          write_address,
  output wire [511:0]        write_data,

  output wire                spot_done,
  output reg                 out_of_range,
  output reg  [CLUSTERS-1:0] node_valid,
  output wire [511:0]        node_word,
  output reg  [10:0]         node_index,
  output reg                 node_abort,
  output reg                 frame_nodes_done
);

  localparam KIND_NOP        = 2'd0;
  localparam KIND_ACCUMULATE = 2'd1;
  localparam KIND_LOAD       = 2'd2;

  integer cluster;
  genvar  s;

  // operation flags, one stage per cycle from the bank 3 read (stage 0)
  reg [5:0] stage_load;
  reg [2:0] stage_accumulate;
  reg [5:3] stage_update;
  reg [5:0] stage_last;
  reg       frame_last_seen;

  wire [5:0] memory_op;
  wire       in_range;

  assign memory_op[2:0] = stage_load[2:0] | stage_accumulate;
  assign memory_op[5:3] = stage_load[5:3] | stage_update;

  always @(posedge clk) begin
    if (rst) begin
      stage_load       <= 6'd0;
      stage_accumulate <= 3'd0;
      stage_update     <= 3'd0;
      stage_last       <= 6'd0;
    end else begin
      stage_load       <= {stage_load[4:0], issue_valid & (issue_kind == KIND_LOAD)};
      stage_accumulate <= {stage_accumulate[1:0], issue_valid & (issue_kind == KIND_ACCUMULATE)};
      stage_update     <= {stage_update[4:3], stage_accumulate[2] & in_range};
      stage_last       <= {stage_last[4:0], issue_valid & issue_last};
    end
  end

  // issues are at least two cycles apart, so a register loaded as an
  // operation enters stage s keeps it through stage s + 1 and serves both.
  wire [4:0] stage_clk;
  wire [4:0] stage_enable = {memory_op[4] | rst, memory_op[3:1], issue_valid & (issue_kind != KIND_NOP)};

  generate
    for (s = 0; s < 5; s = s + 1) begin : g_stage_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );
    end
  endgenerate

  // stages 0 and 1: node inputs
  reg        [7:0]  s0_address;
  reg        [1:0]  s0_cluster;
  reg        [10:0] s0_index;
  reg               s0_abort;
  reg               s0_frame_last;
  reg        [7:0]  s0_weight;
  reg signed [5:0]  s0_u;
  reg signed [5:0]  s0_v;
  reg signed [10:0] s0_residual;
  reg        [15:0] s0_mean;

  always @(posedge stage_clk[0]) begin
    s0_address    <= issue_address;
    s0_cluster    <= issue_cluster;
    s0_index      <= issue_index;
    s0_abort      <= issue_abort;
    s0_frame_last <= issue_frame_last;
    s0_weight     <= issue_weight;
    s0_u          <= issue_u;
    s0_v          <= issue_v;
    s0_residual   <= issue_residual;
    s0_mean       <= issue_mean;
  end

  wire signed [8:0]  s0_weight_signed = {1'b0, s0_weight};
  wire signed [13:0] s0_wu = s0_weight_signed * s0_u;
  wire signed [13:0] s0_wv = s0_weight_signed * s0_v;
  wire signed [18:0] s0_wr = s0_weight_signed * s0_residual;

  // stages 2 and 3: bank 3 word and first products
  reg        [7:0]   s2_address;
  reg        [1:0]   s2_cluster;
  reg        [10:0]  s2_index;
  reg                s2_abort;
  reg                s2_frame_last;
  reg        [7:0]   s2_weight;
  reg signed [5:0]   s2_u;
  reg signed [5:0]   s2_v;
  reg        [15:0]  s2_mean;
  reg signed [13:0]  s2_wu;
  reg signed [13:0]  s2_wv;
  reg signed [18:0]  s2_wr;
  reg        [127:0] s2_bank3;

  always @(posedge stage_clk[1]) begin
    s2_address    <= s0_address;
    s2_cluster    <= s0_cluster;
    s2_index      <= s0_index;
    s2_abort      <= s0_abort;
    s2_frame_last <= s0_frame_last;
    s2_weight     <= s0_weight;
    s2_u          <= s0_u;
    s2_v          <= s0_v;
    s2_mean       <= s0_mean;
    s2_wu         <= s0_wu;
    s2_wv         <= s0_wv;
    s2_wr         <= s0_wr;
    s2_bank3      <= bank_rdata[511:384];
  end

  // depth against the node reference
  wire [15:0] s2_reference       = s2_bank3[111:96];
  wire        s2_reference_valid = s2_bank3[112];
  wire [16:0] s2_difference      = s2_reference_valid ? {1'b0, s2_mean} - {1'b0, s2_reference} : 17'd0;

  assign in_range = (s2_difference[16:13] == 4'b0000) | ((s2_difference[16:13] == 4'b1111) & (s2_difference[12:0] != 13'd0));

  wire        s2_set_reference = stage_accumulate[2] & ~s2_reference_valid;
  wire [16:0] s2_new_reference = s2_set_reference ? {1'b1, s2_mean} : s2_bank3[112:96];

  wire signed [8:0]  s2_weight_signed = {1'b0, s2_weight};
  wire signed [13:0] s2_z   = s2_difference[13:0];
  wire signed [21:0] s2_wz  = s2_weight_signed * s2_z;
  wire signed [18:0] s2_wuu = s2_wu * s2_u;
  wire signed [18:0] s2_wuv = s2_wu * s2_v;
  wire signed [18:0] s2_wvv = s2_wv * s2_v;
  wire signed [23:0] s2_wur = s2_wr * s2_u + 24'sd2;
  wire signed [23:0] s2_wvr = s2_wr * s2_v + 24'sd2;

  // stages 3 and 4: z, z-free terms and the bank words
  reg signed [13:0] s3_z;
  reg signed [21:0] s3_wz;
  reg        [7:0]  s3_term0;
  reg signed [13:0] s3_term1;
  reg signed [13:0] s3_term2;
  reg signed [18:0] s3_term4;
  reg signed [18:0] s3_term5;
  reg signed [18:0] s3_term7;
  reg signed [18:0] s3_term10;
  reg signed [21:0] s3_term11;
  reg signed [21:0] s3_term12;
  reg        [31:0] s3_field12;
  reg        [31:0] s3_field13;
  reg        [15:0] s3_count;
  reg               s3_saturated;
  reg        [16:0] s3_reference;
  reg       [383:0] s3_bank012;

  always @(posedge stage_clk[2]) begin
    s3_z         <= s2_z;
    s3_wz        <= s2_wz;
    s3_term0     <= s2_weight;
    s3_term1     <= s2_wu;
    s3_term2     <= s2_wv;
    s3_term4     <= s2_wuu;
    s3_term5     <= s2_wuv;
    s3_term7     <= s2_wvv;
    s3_term10    <= s2_wr;
    s3_term11    <= s2_wur[23:2];
    s3_term12    <= s2_wvr[23:2];
    s3_field12   <= s2_bank3[31:0];
    s3_field13   <= s2_bank3[63:32];
    s3_count     <= s2_bank3[79:64];
    s3_saturated <= s2_bank3[95];
    s3_reference <= s2_new_reference;
    s3_bank012   <= bank_rdata[383:0];
  end

  // products with z, each with the rounding constant of its shift
  wire signed [26:0] s3_wuz = s3_wz * s2_u + 27'sd2;
  wire signed [26:0] s3_wvz = s3_wz * s2_v + 27'sd2;
  wire signed [35:0] s3_wzz = s3_wz * s3_z + 36'sd64;
  wire signed [32:0] s3_wzr = s2_wr * s3_z + 33'sd64;

  // stages 4 and 5: z terms
  reg        [7:0]  s4_address;
  reg signed [24:0] s4_term6;
  reg signed [24:0] s4_term8;
  reg        [26:0] s4_term9;
  reg signed [25:0] s4_term13;

  always @(posedge stage_clk[3]) begin
    s4_address <= s2_address;
    s4_term6   <= s3_wuz[26:2];
    s4_term8   <= s3_wvz[26:2];
    s4_term9   <= s3_wzz[33:7];
    s4_term13  <= s3_wzr[32:7];
  end

  assign node_word = {15'd0, s3_reference, s3_saturated, 15'd0, s3_count, s3_field13, s3_field12, s3_bank012};

  // saturating moment adds
  wire signed [31:0] s4_term [0:13];
  wire        [31:0] s4_field [0:13];
  wire        [32:0] s4_sum [0:13];
  wire        [13:0] s4_clipped;
  wire        [13:0] s4_keep;
  wire        [13:0] s4_fill;
  wire       [447:0] s4_next;

  assign s4_term[0]  = {24'd0, s3_term0};
  assign s4_term[1]  = s3_term1;
  assign s4_term[2]  = s3_term2;
  assign s4_term[3]  = s3_wz;
  assign s4_term[4]  = s3_term4;
  assign s4_term[5]  = s3_term5;
  assign s4_term[6]  = s4_term6;
  assign s4_term[7]  = s3_term7;
  assign s4_term[8]  = s4_term8;
  assign s4_term[9]  = {5'd0, s4_term9};
  assign s4_term[10] = s3_term10;
  assign s4_term[11] = s3_term11;
  assign s4_term[12] = s3_term12;
  assign s4_term[13] = s4_term13;

  assign s4_field[12] = s3_field12;
  assign s4_field[13] = s3_field13;

  // a load writes zero to clear its node, and so does the start-up sweep. banks
  // 0 to 2 take the sums straight from the adders; bank 3 writes a cycle later
  // from registers, which the reset clears for the sweep.
  wire s4_clear012 = stage_load[4] | sweep;
  wire s4_clear3   = stage_load[4] | rst;

  generate
    for (s = 0; s < 12; s = s + 1) begin : g_bank_field
      assign s4_field[s] = s3_bank012[32*s+31:32*s];
    end
    for (s = 0; s < 14; s = s + 1) begin : g_sum
      wire clear = (s < 12) ? s4_clear012 : s4_clear3;

      assign s4_sum[s]     = {s4_field[s][31], s4_field[s]} + {s4_term[s][31], s4_term[s]};
      assign s4_clipped[s] = s4_sum[s][32] != s4_sum[s][31];
      assign s4_keep[s]    = ~s4_clipped[s] & ~clear;
      assign s4_fill[s]    = s4_clipped[s] & ~s4_sum[s][32] & ~clear;
      assign s4_next[32*s+31]   = s4_sum[s][32] & ~clear;
      assign s4_next[32*s +: 31] = (s4_sum[s][30:0] & {31{s4_keep[s]}}) | {31{s4_fill[s]}};
    end
  endgenerate

  wire [15:0] s4_count_next = (s3_count == 16'hffff) ? s3_count : s3_count + 16'd1;

  // stage 5: bank 3 write data
  reg [63:0] s5_fields;
  reg [15:0] s5_count;
  reg        s5_saturated;
  reg [16:0] s5_reference;

  always @(posedge stage_clk[4]) begin
    s5_fields    <= s4_next[447:384];
    s5_count     <= s4_count_next & {16{~s4_clear3}};
    s5_saturated <= (s3_saturated | (|s4_clipped)) & ~s4_clear3;
    s5_reference <= s3_reference & {17{~s4_clear3}};
  end

  assign write_data = {15'd0, s5_reference, s5_saturated, 15'd0, s5_count, s5_fields, s4_next[383:0]};

  // bank commands
  assign read3_enable    = memory_op[0];
  assign read3_address   = s0_address;
  assign read012_enable  = memory_op[1];
  assign read012_address = s0_address;
  assign write012_enable = memory_op[4];
  assign write3_enable   = memory_op[5];
  assign write_address   = s4_address;

  // an issue decision falls on the cycle before an even stage, so only stages
  // 1 and 3 can hold an operation whose writes are still to come.
  assign probe_hit = (memory_op[1] & (s0_address == probe_address)) | (memory_op[3] & (s2_address == probe_address));

  assign spot_done = stage_last[5];

  // events and node hand-out
  always @(posedge clk) begin
    if (rst) begin
      out_of_range     <= 1'b0;
      node_valid       <= {CLUSTERS{1'b0}};
      frame_last_seen  <= 1'b0;
      frame_nodes_done <= 1'b0;
    end else begin
      out_of_range <= stage_accumulate[2] & ~in_range;
      for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
        node_valid[cluster] <= stage_load[3] & (s2_cluster == cluster);
      end
      frame_last_seen  <= stage_load[3] & s2_frame_last;
      frame_nodes_done <= frame_last_seen;
    end
  end

  always @(posedge clk) begin
    node_index <= s2_index;
    node_abort <= s2_abort;
  end

endmodule
