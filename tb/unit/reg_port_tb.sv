`timescale 1ps/1ps

// register path as the top wires it, with the dot table and correction store replaced by models
module register_path #(
  parameter CLUSTERS = 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   sweep_busy,
  output logic                   core_rst,
  output logic                   core_hold,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,
  output logic                   dt_req,
  output logic                   dt_we,
  output logic [9:0]             dt_index,
  output logic [63:0]            dt_wdata,
  input  logic                   dt_ack,
  input  logic [63:0]            dt_rdata,
  output logic                   cs_req,
  output logic                   cs_we,
  output logic [10:0]            cs_index,
  output logic [63:0]            cs_wdata,
  input  logic                   cs_ack,
  input  logic [63:0]            cs_rdata,
  input  logic                   frame_start,
  input  logic                   frame_end,
  input  logic                   frame_nodes_done,
  input  logic [CLUSTERS-1:0]    cluster_busy,
  input  logic                   pixel_format_error,
  input  logic                   spot_format_error,
  input  logic                   spot_accepted,
  input  logic                   spot_dropped,
  input  logic                   spot_out_of_range,
  input  logic [CLUSTERS-1:0]    ev_stored,
  input  logic [CLUSTERS-1:0]    ev_sparse,
  input  logic [CLUSTERS-1:0]    ev_saturated,
  input  logic [CLUSTERS-1:0]    ev_pivot,
  input  logic [CLUSTERS-1:0]    ev_aborted,
  input  logic [32*CLUSTERS-1:0] burst_cycles,
  input  logic [32*CLUSTERS-1:0] burst_retires,
  output logic                   update_enable,
  output logic [10:0]            dot_count,
  output logic [31:0]            lambda,
  output logic [31:0]            pivot_min,
  output logic [31:0]            slope_lambda
);

  logic        core_rst_early;
  logic        reg_rst;
  logic        cross_req;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        core_irq;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_early)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_early;
  end

  assign core_hold = core_rst_early | core_rst | sweep_busy;

  reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst)
  );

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

module reg_port_tb;

  localparam int CLUSTERS        = 2;
  localparam int REG_HALF        = 2500;
  localparam int SWEEP_CYCLES    = 256;
  localparam int CORE_RESET_MIN  = 2;
  localparam int TIMEOUT_CYCLES  = 4000;

  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CONTROL_ADDR     = 12'h001;
  localparam logic [11:0] STATUS_ADDR      = 12'h002;
  localparam logic [11:0] IRQ_ENABLE_ADDR  = 12'h003;
  localparam logic [11:0] DOT_COUNT_ADDR   = 12'h004;
  localparam logic [11:0] LAMBDA_ADDR      = 12'h005;
  localparam logic [11:0] PIVOT_MIN_ADDR   = 12'h006;
  localparam logic [11:0] SLOPE_LAMBDA_ADDR = 12'h007;
  localparam logic [11:0] FRAMES_ADDR      = 12'h010;
  localparam logic [11:0] BURST_ADDR       = 12'h020;
  localparam logic [11:0] CS_INDEX_ADDR    = 12'h040;
  localparam logic [11:0] CS_LO_ADDR       = 12'h041;
  localparam logic [11:0] CS_HI_ADDR       = 12'h042;
  localparam logic [11:0] DOT_ADDR         = 12'h800;
  localparam logic [31:0] ID_VALUE         = 32'h56444655;
  localparam logic [31:0] LAMBDA_RESET     = 32'h44100000;
  localparam logic [31:0] PIVOT_MIN_RESET  = 32'h3F800000;
  localparam logic [31:0] SLOPE_LAMBDA_RESET = 32'h44800000;

  // clocks, with a random phase between them
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  int   seed;
  int   core_half = 416;
  int   core_phase;
  int   reg_reset_min;
  time  ack_window;

  // a slower core clock (+core_half=5000 runs it as in scan shift) lengthens the register reset, because
  // the core must see the request fall and its acknowledge must cross back while the reset lasts
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("core_half=%d", core_half));
    void'($urandom(seed));
    reg_reset_min = 1 + 3 + (8 * core_half + 2 * REG_HALF - 1) / (2 * REG_HALF);
    ack_window    = 8 * core_half + 10 * REG_HALF;
    core_phase    = $urandom_range(0, 2 * core_half);
    #(core_phase);
    forever begin
      #(core_half) core_clk = ~core_clk;
      #(core_half + 1) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(REG_HALF) reg_clk = ~reg_clk;
    end
  end

  // stimulus signals
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n  = 1'b0;
  logic                   reg_req    = 1'b0;
  logic                   reg_we     = 1'b0;
  logic [11:0]            reg_addr   = 12'd0;
  logic [31:0]            reg_wdata  = 32'd0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   reg_irq;
  logic                   core_rst;
  logic                   core_hold;
  logic                   sweep_busy;
  logic                   dt_req;
  logic                   dt_we;
  logic [9:0]             dt_index;
  logic [63:0]            dt_wdata;
  logic                   dt_ack;
  logic [63:0]            dt_rdata;
  logic                   cs_req;
  logic                   cs_we;
  logic [10:0]            cs_index;
  logic [63:0]            cs_wdata;
  logic                   cs_ack;
  logic [63:0]            cs_rdata;
  logic                   frame_start        = 1'b0;
  logic                   frame_end          = 1'b0;
  logic                   frame_nodes_done   = 1'b0;
  logic [CLUSTERS-1:0]    cluster_busy       = '0;
  logic                   pixel_format_error = 1'b0;
  logic                   spot_format_error  = 1'b0;
  logic                   spot_accepted      = 1'b0;
  logic                   spot_dropped       = 1'b0;
  logic                   spot_out_of_range  = 1'b0;
  logic [CLUSTERS-1:0]    ev_stored          = '0;
  logic [CLUSTERS-1:0]    ev_sparse          = '0;
  logic [CLUSTERS-1:0]    ev_saturated       = '0;
  logic [CLUSTERS-1:0]    ev_pivot           = '0;
  logic [CLUSTERS-1:0]    ev_aborted         = '0;
  logic [32*CLUSTERS-1:0] burst_cycles;
  logic [32*CLUSTERS-1:0] burst_retires;
  logic                   update_enable;
  logic [10:0]            dot_count;
  logic [31:0]            lambda;
  logic [31:0]            pivot_min;
  logic [31:0]            slope_lambda;

  assign burst_cycles  = {32'hC1C1_0001, 32'hC0C0_0000};
  assign burst_retires = {32'hE1E1_0001, 32'hE0E0_0000};

  register_path #(
    .CLUSTERS (CLUSTERS)
  ) dut (.*);

  // start-up sweep after every core reset, as the memories do it
  int sweep_left;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep_left <= SWEEP_CYCLES;
    end else if (sweep_left != 0) begin
      sweep_left <= sweep_left - 1;
    end
  end

  assign sweep_busy = core_rst | (sweep_left != 0);

  // memory models with a variable acknowledge latency
  logic [63:0] dot_memory [0:1023];
  logic [63:0] store_memory [0:2047];
  int          memory_latency_max = 6;
  int          dt_wait;
  int          cs_wait;
  logic        dt_busy;
  logic        cs_busy;

  always_ff @(posedge core_clk) begin
    dt_ack <= 1'b0;
    cs_ack <= 1'b0;
    if (core_rst) begin
      dt_busy <= 1'b0;
      cs_busy <= 1'b0;
    end else begin
      if (dt_req & ~dt_busy & ~dt_ack) begin
        dt_busy <= 1'b1;
        dt_wait <= $urandom_range(0, memory_latency_max);
      end else if (dt_busy) begin
        if (dt_wait == 0) begin
          dt_busy <= 1'b0;
          dt_ack  <= 1'b1;
          if (dt_we) begin
            dot_memory[dt_index] <= dt_wdata;
            dt_rdata <= 64'hX;
          end else begin
            dt_rdata <= dot_memory[dt_index];
          end
        end else begin
          dt_wait <= dt_wait - 1;
        end
      end
      if (cs_req & ~cs_busy & ~cs_ack) begin
        cs_busy <= 1'b1;
        cs_wait <= $urandom_range(0, memory_latency_max);
      end else if (cs_busy) begin
        if (cs_wait == 0) begin
          cs_busy <= 1'b0;
          cs_ack  <= 1'b1;
          if (cs_we) begin
            store_memory[cs_index] <= cs_wdata;
            cs_rdata <= 64'hX;
          end else begin
            cs_rdata <= store_memory[cs_index];
          end
        end else begin
          cs_wait <= cs_wait - 1;
        end
      end
    end
  end

  // checks at the port
  int   errors = 0;
  int   checks = 0;
  logic       reg_ack_last = 1'b0;
  logic [3:0] reg_rst_n_history = 4'd0;

  // the port runs on for the synchronizer's cycles after reg_rst_n falls, while the master
  // has already dropped its request
  always @(posedge reg_clk) begin
    reg_rst_n_history <= {reg_rst_n_history[2:0], reg_rst_n};
    if (reg_ack & ~reg_req & (&reg_rst_n_history) & reg_rst_n) begin
      $error("reg_ack without a request at %0t (addr %h)", $time, reg_addr);
      errors++;
    end
    if (reg_ack & reg_ack_last & (&reg_rst_n_history)) begin
      $error("reg_ack high for two cycles at %0t", $time);
      errors++;
    end
    reg_ack_last <= reg_ack;
  end

  // cases that the reset sequences must reach
  int withdrawn_count = 0;
  int held_count      = 0;
  int reg_abandoned   = 0;

  always @(posedge core_clk) begin
    if (dut.u_reg_bridge.withdrawn & dut.u_reg_bridge.done) begin
      withdrawn_count++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      $error("%s: read %h, expected %h at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // register master
  logic master_abort = 1'b0;

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic acked);
    int waited;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    acked     = 1'b0;
    rdata     = 32'hX;
    waited    = 0;
    while (!acked && !master_abort) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $error("no acknowledge for %h at %0t", addr, $time);
        errors++;
        master_abort = 1'b1;
      end
    end
    #1;
    reg_req = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        acked;
    access(1'b1, addr, wdata, unused, acked);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    logic acked;
    access(1'b0, addr, 32'd0, rdata, acked);
  endtask

  task automatic expect_read(input string what, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read(addr, value);
    check(what, value, expected);
  endtask

  task automatic core_pulse(ref logic line, input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
      line = 1'b1;
      @(posedge core_clk);
      #1;
      line = 1'b0;
    end
  endtask

  task automatic wait_core_ready();
    @(posedge core_clk);
    while (core_hold) begin
      @(posedge core_clk);
    end
  endtask

  // resets at their minimum length
  time core_reset_start;
  time core_ready_time;

  task automatic core_reset(input int cycles);
    core_reset_start = $time;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    master_abort = 1'b1;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    master_abort = 1'b0;
  endtask

  always @(negedge core_hold) begin
    core_ready_time = $time;
  end

  // expected core registers
  logic [31:0] expected_lambda;

  // every register after reset and after a write
  logic [11:0] unmapped_addresses [8] = '{12'h008, 12'h00F, 12'h01A, 12'h024, 12'h03F,
                                          12'h043, 12'h400, 12'h7FF};

  task automatic test_registers();
    time start;
    logic [31:0] value;
    for (int k = 0; k < 3; k++) begin
      @(posedge reg_clk);
      #1;
      start = $time;
      read(k == 0 ? ID_ADDR : LAMBDA_ADDR, value);
      $display("reg_port_tb: %s read acknowledged %0d reg_clk cycles after the request",
               k == 0 ? "ID" : "LAMBDA", ($time - start + 2 * REG_HALF - 2) / (2 * REG_HALF));
    end
    expect_read("ID", ID_ADDR, ID_VALUE);
    expect_read("CONTROL reset", CONTROL_ADDR, 32'd1);
    expect_read("STATUS reset", STATUS_ADDR, 32'd0);
    expect_read("IRQ_ENABLE reset", IRQ_ENABLE_ADDR, 32'd0);
    expect_read("DOT_COUNT reset", DOT_COUNT_ADDR, 32'd0);
    expect_read("LAMBDA reset", LAMBDA_ADDR, LAMBDA_RESET);
    expect_read("PIVOT_MIN reset", PIVOT_MIN_ADDR, PIVOT_MIN_RESET);
    expect_read("SLOPE_LAMBDA reset", SLOPE_LAMBDA_ADDR, SLOPE_LAMBDA_RESET);
    for (int k = 0; k < 10; k++) begin
      expect_read($sformatf("counter %0d reset", k), FRAMES_ADDR + k, 32'd0);
    end
    expect_read("BURST_CYCLES 0", BURST_ADDR, 32'hC0C0_0000);
    expect_read("BURST_RETIRES 0", BURST_ADDR + 1, 32'hE0E0_0000);
    expect_read("BURST_CYCLES 1", BURST_ADDR + 2, 32'hC1C1_0001);
    expect_read("BURST_RETIRES 1", BURST_ADDR + 3, 32'hE1E1_0001);
    expect_read("BURST_CYCLES 2 absent", BURST_ADDR + 4, 32'd0);
    expect_read("BURST_RETIRES 2 absent", BURST_ADDR + 5, 32'd0);
    expect_read("CS_INDEX reset", CS_INDEX_ADDR, 32'd0);
    foreach (unmapped_addresses[k]) begin
      expect_read($sformatf("unmapped %h", unmapped_addresses[k]), unmapped_addresses[k], 32'd0);
      write(unmapped_addresses[k], 32'hFFFF_FFFF);
    end

    write(ID_ADDR, 32'h1234_5678);
    expect_read("ID after write", ID_ADDR, ID_VALUE);
    write(CONTROL_ADDR, 32'hFFFF_FFFE);
    expect_read("CONTROL", CONTROL_ADDR, 32'd0);
    check("update_enable", {31'd0, update_enable}, 32'd0);
    write(CONTROL_ADDR, 32'd1);
    expect_read("CONTROL", CONTROL_ADDR, 32'd1);
    write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    expect_read("IRQ_ENABLE", IRQ_ENABLE_ADDR, 32'd7);
    write(IRQ_ENABLE_ADDR, 32'd0);
    write(DOT_COUNT_ADDR, 32'd1000);
    expect_read("DOT_COUNT", DOT_COUNT_ADDR, 32'd1000);
    check("dot_count", {21'd0, dot_count}, 32'd1000);
    write(DOT_COUNT_ADDR, 32'd1024);
    expect_read("DOT_COUNT 1024", DOT_COUNT_ADDR, 32'd1024);
    write(DOT_COUNT_ADDR, 32'd1500);
    expect_read("DOT_COUNT above 1024", DOT_COUNT_ADDR, 32'd1500);
    write(LAMBDA_ADDR, 32'h4120_0000);
    expect_read("LAMBDA", LAMBDA_ADDR, 32'h4120_0000);
    check("lambda", lambda, 32'h4120_0000);
    write(PIVOT_MIN_ADDR, 32'h3A83_126F);
    expect_read("PIVOT_MIN", PIVOT_MIN_ADDR, 32'h3A83_126F);
    check("pivot_min", pivot_min, 32'h3A83_126F);
    write(SLOPE_LAMBDA_ADDR, 32'h4380_0000);
    expect_read("SLOPE_LAMBDA", SLOPE_LAMBDA_ADDR, 32'h4380_0000);
    check("slope_lambda", slope_lambda, 32'h4380_0000);
    for (int k = 0; k < 10; k++) begin
      write(FRAMES_ADDR + k, 32'h5555_5555);
      expect_read($sformatf("counter %0d is read-only", k), FRAMES_ADDR + k, 32'd0);
    end
    write(BURST_ADDR, 32'd0);
    expect_read("BURST_CYCLES is read-only", BURST_ADDR, 32'hC0C0_0000);
  endtask

  task automatic irq_settle();
    repeat (4) @(posedge core_clk);
    repeat (4) @(posedge reg_clk);
  endtask

  // counters, STATUS with write-one-to-clear, and the interrupt
  task automatic test_status();
    expect_read("STATUS ahead of events", STATUS_ADDR, 32'd0);
    fork
      core_pulse(frame_start, 2);
      core_pulse(frame_end, 3);
      core_pulse(pixel_format_error, 2);
      core_pulse(spot_format_error, 4);
      core_pulse(spot_accepted, 7);
      core_pulse(spot_dropped, 5);
      core_pulse(spot_out_of_range, 6);
    join
    @(posedge core_clk);
    #1;
    ev_stored = 2'b11;
    ev_sparse = 2'b01;
    ev_saturated = 2'b10;
    ev_pivot = 2'b11;
    ev_aborted = 2'b01;
    @(posedge core_clk);
    #1;
    ev_stored = 2'b01;
    ev_sparse = 2'b00;
    ev_saturated = 2'b00;
    ev_pivot = 2'b10;
    ev_aborted = 2'b00;
    @(posedge core_clk);
    #1;
    ev_stored = '0;
    ev_pivot = '0;
    expect_read("FRAMES", 12'h010, 32'd2);
    expect_read("FORMAT_ERRORS", 12'h011, 32'd6);
    expect_read("SPOTS_ACCEPTED", 12'h012, 32'd7);
    expect_read("SPOTS_DROPPED", 12'h013, 32'd5);
    expect_read("NODES_STORED", 12'h014, 32'd3);
    expect_read("NODES_SPARSE", 12'h015, 32'd1);
    expect_read("NODES_SATURATED", 12'h016, 32'd1);
    expect_read("NODES_PIVOT", 12'h017, 32'd3);
    expect_read("NODES_ABORTED", 12'h018, 32'd1);
    expect_read("SPOTS_OUT_OF_RANGE", 12'h019, 32'd6);
    expect_read("STATUS frame and format", STATUS_ADDR, 32'd5);

    // solve_done waits for every cluster to be idle
    cluster_busy = 2'b10;
    core_pulse(frame_nodes_done, 1);
    repeat (20) @(posedge core_clk);
    expect_read("STATUS while a cluster is busy", STATUS_ADDR, 32'd5);
    #1;
    cluster_busy = 2'b00;
    expect_read("STATUS solve_done", STATUS_ADDR, 32'd7);

    // write one to clear, and a set wins over a clear in the same cycle
    write(STATUS_ADDR, 32'd2);
    expect_read("STATUS after clearing solve_done", STATUS_ADDR, 32'd5);
    fork
      core_pulse(frame_end, 200);
      begin
        write(STATUS_ADDR, 32'd1);
      end
    join
    expect_read("STATUS with frame_end during the clear", STATUS_ADDR, 32'd5);
    write(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_read("STATUS cleared", STATUS_ADDR, 32'd0);

    // interrupt
    check("reg_irq idle", {31'd0, reg_irq}, 32'd0);
    core_pulse(frame_end, 1);
    irq_settle();
    check("reg_irq masked", {31'd0, reg_irq}, 32'd0);
    write(IRQ_ENABLE_ADDR, 32'd1);
    irq_settle();
    check("reg_irq enabled", {31'd0, reg_irq}, 32'd1);
    write(STATUS_ADDR, 32'd1);
    irq_settle();
    check("reg_irq after clear", {31'd0, reg_irq}, 32'd0);
    write(IRQ_ENABLE_ADDR, 32'd4);
    core_pulse(spot_format_error, 1);
    irq_settle();
    check("reg_irq format_error", {31'd0, reg_irq}, 32'd1);
    write(STATUS_ADDR, 32'd4);
    write(IRQ_ENABLE_ADDR, 32'd0);
  endtask

  // windows: the high half commits the word held with the low half
  task automatic test_windows();
    logic [63:0] previous;
    for (int k = 0; k < 8; k++) begin
      int          index;
      logic [63:0] word;
      index = (k == 7) ? 1270 : $urandom_range(0, 1270);
      word  = {$urandom(), $urandom()};
      write(CS_INDEX_ADDR, index);
      expect_read("CS_INDEX", CS_INDEX_ADDR, index);
      previous = store_memory[index];
      write(CS_LO_ADDR, word[31:0]);
      check("store untouched by the low half", store_memory[index][31:0], previous[31:0]);
      write(CS_HI_ADDR, word[63:32]);
      check("store word", store_memory[index][31:0], word[31:0]);
      check("store word high", store_memory[index][63:32], word[63:32]);
      expect_read("CS_LO", CS_LO_ADDR, word[31:0]);
      expect_read("CS_HI", CS_HI_ADDR, word[63:32]);
    end
    for (int k = 0; k < 8; k++) begin
      int          index;
      logic [63:0] word;
      index = (k == 7) ? 1023 : (k == 0) ? 0 : $urandom_range(0, 1023);
      word  = {$urandom(), $urandom()};
      write(DOT_ADDR + 2 * index, word[31:0]);
      write(DOT_ADDR + 2 * index + 1, word[63:32]);
      check("dot word", dot_memory[index][31:0], word[31:0]);
      check("dot word high", dot_memory[index][63:32], word[63:32]);
      expect_read("dot LO", DOT_ADDR + 2 * index, word[31:0]);
      expect_read("dot HI", DOT_ADDR + 2 * index + 1, word[63:32]);
    end
  endtask

  // after any reset: one access of each kind, the first issued with the reset's end
  task automatic follow_up(input string what);
    logic [31:0] value;
    logic [63:0] word;
    int          index;
    expected_lambda = $urandom();
    write(LAMBDA_ADDR, expected_lambda);
    expect_read({what, ": LAMBDA"}, LAMBDA_ADDR, expected_lambda);
    expect_read({what, ": ID"}, ID_ADDR, ID_VALUE);
    index = $urandom_range(0, 1023);
    word  = {$urandom(), $urandom()};
    write(DOT_ADDR + 2 * index, word[31:0]);
    write(DOT_ADDR + 2 * index + 1, word[63:32]);
    expect_read({what, ": dot HI"}, DOT_ADDR + 2 * index + 1, word[63:32]);
    expect_read({what, ": dot LO"}, DOT_ADDR + 2 * index, word[31:0]);
  endtask

  // a register reset meets a LAMBDA write at an offset of some core cycles, and the write is either
  // performed or not, but always performed when it was acknowledged
  task automatic reg_reset_during_write(input int offset, input bit slow_memory);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] unused;
    logic        acked;
    old_value = expected_lambda;
    value  = $urandom();
    if (slow_memory) begin
      memory_latency_max = 400;
    end
    fork
      begin
        if (slow_memory) begin
          access(1'b0, DOT_ADDR + 12'd5, 32'd0, unused, acked);
        end else begin
          access(1'b1, LAMBDA_ADDR, value, unused, acked);
        end
      end
      begin
        repeat (offset) @(posedge core_clk);
        #1;
        reg_reset(reg_reset_min);
      end
    join
    // the next access starts in the first cycle after the reset
    memory_latency_max = 6;
    if (!acked) begin
      reg_abandoned++;
    end
    if (!slow_memory) begin
      read(LAMBDA_ADDR, unused);
      if (acked) begin
        check("write acknowledged ahead of a register reset", unused, value);
      end else if (unused !== value && unused !== old_value) begin
        check("withdrawn write", unused, old_value);
      end
    end
    follow_up($sformatf("register reset at %0d", offset));
  endtask

  // a core reset meets a LAMBDA write, which is held and performed after the sweep unless its
  // acknowledge had reached the register port first
  task automatic core_reset_during_write(input int offset, input bit with_register_reset);
    logic [31:0] value;
    logic [31:0] seen;
    logic        acked;
    time         ack_time;
    value = $urandom();
    fork
      begin
        access(1'b1, LAMBDA_ADDR, value, seen, acked);
        ack_time = $time;
      end
      begin
        repeat (offset) @(posedge core_clk);
        #1;
        fork
          core_reset(CORE_RESET_MIN);
          if (with_register_reset) begin
            reg_reset(reg_reset_min);
          end
        join
      end
    join
    wait_core_ready();
    if (with_register_reset) begin
      follow_up($sformatf("both resets at %0d", offset));
      return;
    end
    if (acked && ack_time > core_reset_start + ack_window && ack_time < core_ready_time) begin
      $error("reg_ack during a core reset at %0t", ack_time);
      errors++;
    end
    read(LAMBDA_ADDR, seen);
    if (ack_time > core_ready_time) begin
      held_count++;
      check("write held over a core reset", seen, value);
    end else begin
      check("write ahead of a core reset", seen, LAMBDA_RESET);
    end
    follow_up($sformatf("core reset at %0d", offset));
  endtask

  // the ID register answers during a core reset, and an access in the first core cycle after a
  // core reset ends waits for the sweep
  task automatic core_reset_then_access();
    logic [31:0] seen;
    logic        acked;
    time         ack_time;
    fork
      core_reset(SWEEP_CYCLES);
      begin
        repeat (CORE_RESET_MIN + 2) @(posedge core_clk);
        #1;
        access(1'b0, ID_ADDR, 32'd0, seen, acked);
        check("ID during a core reset", seen, ID_VALUE);
        if (!core_hold) begin
          $error("ID read took longer than the core reset");
          errors++;
        end
      end
    join
    access(1'b0, LAMBDA_ADDR, 32'd0, seen, acked);
    ack_time = $time;
    check("LAMBDA after a core reset", seen, LAMBDA_RESET);
    if (ack_time < core_ready_time || core_hold) begin
      $error("core register acknowledged during the sweep at %0t", ack_time);
      errors++;
    end
    expected_lambda = LAMBDA_RESET;
  endtask

  initial begin
    int offsets;
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 72;
    end

    // both resets together from a random start state
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(reg_reset_min);
    join
    wait_core_ready();
    @(posedge reg_clk);
    #1;
    expected_lambda = LAMBDA_RESET;

    test_registers();
    test_status();
    test_windows();
    expected_lambda = 32'h3A83_126F;
    write(LAMBDA_ADDR, expected_lambda);
    core_reset_then_access();

    for (int offset = 0; offset < offsets; offset++) begin
      reg_reset_during_write(offset, 1'b0);
    end
    for (int offset = 0; offset < offsets; offset += 4) begin
      reg_reset_during_write(offset, 1'b1);
    end
    for (int offset = 0; offset < offsets; offset++) begin
      core_reset_during_write(offset, 1'b0);
    end
    for (int offset = 0; offset < offsets; offset += 3) begin
      core_reset_during_write(offset, 1'b1);
    end

    $display("reg_port_tb: %0d withdrawn by a register reset, %0d abandoned, %0d held over a core reset",
             withdrawn_count, reg_abandoned, held_count);
    if (withdrawn_count == 0 || held_count == 0) begin
      $error("the reset sequences missed a case");
      errors++;
    end
    $display("reg_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "reg_port_tb failed");
    end
    $finish;
  end

endmodule
