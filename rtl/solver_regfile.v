module solver_regfile (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [3:0]   write_enable,
  input  wire [23:0]  write_address,
  input  wire [127:0] write_data,
  input  wire [4:0]   read_enable,
  input  wire [47:0]  read_address,
  input  wire [7:0]   read_force,
  input  wire [255:0] read_constant,
  output wire [255:0] read_data
);

  localparam ENTRIES = 48;
  localparam WRITE_PORTS = 4;
  localparam READ_PORTS = 8;
  localparam GROUPS = 5;

  wire [32*ENTRIES-1:0] entries;

  genvar entry;
  genvar port;
  genvar group;

  // entries, each on its own clock gate
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire [WRITE_PORTS-1:0] hit;
      wire [31:0]            merged [0:WRITE_PORTS];
      wire                   entry_clk;
      reg  [31:0]            value;

      assign merged[0] = 32'd0;

      for (port = 0; port < WRITE_PORTS; port = port + 1) begin : g_port
        assign hit[port] = write_enable[port] & (write_address[6*port +: 6] == entry);
        assign merged[port + 1] = merged[port] | ({32{hit[port]}} & write_data[32*port +: 32]);
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= merged[WRITE_PORTS];
      end

      assign entries[32*entry +: 32] = value;
    end
  endgenerate

  // operand flops, one clock gate per unit
  wire [GROUPS-1:0] group_clk;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_enable[group]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[group])
      );
    end
  endgenerate

  // read ports
  // nothing is forwarded: the schedule reads a result no earlier than the cycle after its write
  generate
    for (port = 0; port < READ_PORTS; port = port + 1) begin : g_read
      // groups: fma a b c, add a b, compare, seed, store
      localparam integer GROUP = (port < 3) ? 0 : (port < 5) ? 1 : port - 3;
      wire [5:0]  address = read_address[6*port +: 6];
      wire [31:0] in_slot_0 = entries[32*address[3:0] +: 32];
      wire [31:0] in_slot_1 = entries[512 + 32*address[3:0] +: 32];
      wire [31:0] in_slot_2 = entries[1024 + 32*address[3:0] +: 32];
      wire [31:0] selected = (address[5:4] == 2'd0) ? in_slot_0 : (address[5:4] == 2'd1) ? in_slot_1 : in_slot_2;
      reg  [31:0] operand;

      always @(posedge group_clk[GROUP]) begin
        operand <= read_force[port] ? read_constant[32*port +: 32] : selected;
      end

      assign read_data[32*port +: 32] = operand;
    end
  endgenerate

endmodule
