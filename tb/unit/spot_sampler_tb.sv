module spot_sampler_tb;

  localparam int WIDTH = 640;
  localparam int MAX_ROWS = 64;
  localparam int TABLE_SIZE = 1024;
  localparam int MAX_BEATS = 1088;

  // case data
  logic [31:0] pixels [0:WIDTH*MAX_ROWS-1];
  logic [63:0] calibration [0:TABLE_SIZE-1];
  logic [31:0] spots [0:MAX_BEATS-1];
  logic [54:0] records [0:TABLE_SIZE-1];
  logic [31:0] summary [0:8];
  logic [63:0] shadow [0:TABLE_SIZE-1];

  int dot_total;
  int record_total;
  int drop_total;
  int format_total;
  int rows;
  int beat_total;
  int stall_limit;
  int full_record_total;
  int full_drop_total;

  // frames 0 and 1 are short and frame 1 is cut off by the next frame start,
  // frame 2 repeats the rows down to row 479
  int frame_rows [0:2];
  bit frame_ends [0:2];
  int frame_first [0:2];
  int frame_count [0:2];

  int errors = 0;
  int cycle = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 2000000) begin
      $fatal(1, "no progress after %0d cycles", cycle);
    end
  end

  // device under test
  logic        pix_valid = 1'b0;
  logic [31:0] pix_data = '0;
  logic [9:0]  pix_x = '0;
  logic [8:0]  pix_y = '0;
  logic        frame_start = 1'b0;
  logic        frame_end = 1'b0;
  logic        frame_active = 1'b0;
  wire         flood_frame_active = frame_active | (pix_valid & frame_start);
  wire         sample_ready;
  logic [10:0] dot_count = '0;
  wire         spot_valid;
  wire         spot_ready;
  wire  [54:0] spot_data;
  logic [4:0]  spot_free = '0;
  wire  [9:0]  dots_done_row;
  wire         spot_accepted;
  wire         spot_dropped;
  logic        spot_in_valid = 1'b0;
  wire         spot_in_ready;
  logic [31:0] spot_in_data = '0;
  logic        spot_in_user = 1'b0;
  logic        spot_in_last = 1'b0;
  wire         spot_format_error;
  logic        dt_req = 1'b0;
  logic        dt_we = 1'b0;
  logic [9:0]  dt_index = '0;
  logic [63:0] dt_wdata = '0;
  wire         dt_ack;
  wire  [63:0] dt_rdata;

  spot_sampler dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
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
    .spot_in_data       (spot_in_data),
    .spot_in_user       (spot_in_user),
    .spot_in_last       (spot_in_last),
    .spot_format_error  (spot_format_error),
    .dt_req             (dt_req),
    .dt_we              (dt_we),
    .dt_index           (dt_index),
    .dt_wdata           (dt_wdata),
    .dt_ack             (dt_ack),
    .dt_rdata           (dt_rdata)
  );

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // pixel source: a pixel taken while sample_ready is high appears one cycle later
  int  frames_to_run = 0;
  int  frame_number = 0;
  int  pixel_index = 0;
  int  gap_percent = 0;
  int  stall_cycles = 0;
  bit  count_stalls = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      if (pix_valid && frame_start) begin
        frame_active <= 1'b1;
      end
      if (pix_valid && frame_end) begin
        frame_active <= 1'b0;
      end
      if (frame_number < frames_to_run && sample_ready && $urandom_range(99) >= gap_percent) begin
        int x;
        int y;
        bit last;
        x = pixel_index % WIDTH;
        y = pixel_index / WIDTH;
        last = (pixel_index == frame_rows[frame_number] * WIDTH - 1);
        pix_valid <= 1'b1;
        pix_data <= pixels[(y % rows) * WIDTH + x];
        pix_x <= 10'(x);
        pix_y <= 9'(y);
        frame_start <= (pixel_index == 0);
        frame_end <= last & frame_ends[frame_number];
        pixel_index <= last ? 0 : pixel_index + 1;
        frame_number <= last ? frame_number + 1 : frame_number;
      end else begin
        pix_valid <= 1'b0;
        pix_data <= $urandom;
        pix_x <= 10'($urandom);
        pix_y <= 9'($urandom);
        frame_start <= 1'b0;
        frame_end <= 1'b0;
      end
      if (count_stalls && !sample_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
    end
  end

  // spot FIFO of the accumulator with a registered free count
  int fifo_depth = 8;
  int fifo_count = 0;
  int drain_percent = 40;
  int block_percent = 2;
  int blocked = 0;

  assign spot_ready = (fifo_count < fifo_depth);

  always @(posedge clk) begin
    int count;
    count = fifo_count;
    if (!rst) begin
      if (spot_valid) begin
        if (count >= fifo_depth) begin
          fail("record pushed into a full spot FIFO");
        end
        count++;
      end
      if (blocked > 0) begin
        blocked <= blocked - 1;
      end else if ($urandom_range(99) < block_percent) begin
        blocked <= $urandom_range(80, 10);
      end else if (fifo_count > 0 && $urandom_range(99) < drain_percent) begin
        count--;
      end
    end
    fifo_count <= count;
    spot_free <= 5'(fifo_depth - count);
  end

  // record and event checks, records counted within the frame they belong to
  int records_seen = 0;
  int frame_records = 0;
  int accepted_seen = 0;
  int drops_seen = 0;
  int format_seen = 0;
  int frames_done = 0;
  logic [9:0] done_last = '0;

  function automatic int records_below(input int frame, input int row);
    int count;
    count = 0;
    for (int index = frame_first[frame]; index < frame_first[frame] + frame_count[frame]; index++) begin
      if (int'(records[index][44:36]) < row) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (spot_valid) begin
        logic [54:0] expected;
        expected = 'x;
        if (frames_done < 3 && frame_records < frame_count[frames_done]) begin
          expected = records[frame_first[frames_done] + frame_records];
        end
        if (spot_data !== expected) begin
          fail($sformatf("record %0d of frame %0d is %h, expected %h", frame_records, frames_done, spot_data, expected));
        end
        if (int'(spot_data[44:36]) < int'(dots_done_row)) begin
          fail($sformatf("record at row %0d after dots_done_row %0d", spot_data[44:36], dots_done_row));
        end
        records_seen++;
        frame_records++;
      end
      if (spot_accepted) begin
        accepted_seen++;
      end
      if (spot_dropped) begin
        drops_seen++;
      end
      if (spot_format_error) begin
        format_seen++;
      end
      if (spot_in_valid && spot_in_ready && (flood_frame_active || dut.walk_busy)) begin
        fail("spot beat taken during a flood frame or a table walk");
      end
      if (dots_done_row !== done_last) begin
        if (dots_done_row == 10'd480) begin
          if (frames_done >= 3 || frame_records != frame_count[frames_done]) begin
            fail($sformatf("frame %0d closed after %0d records", frames_done, frame_records));
          end
          frames_done++;
          frame_records = 0;
        end else if (dots_done_row == 10'd0) begin
          if (done_last != 10'd480) begin
            fail("dots_done_row restarted before the frame closed");
          end
        end else begin
          if (dots_done_row < done_last) begin
            fail("dots_done_row went back");
          end
          if (frames_done < 3 && frame_records < records_below(frames_done, int'(dots_done_row))) begin
            fail($sformatf("dots_done_row %0d before its records", dots_done_row));
          end
        end
        done_last = dots_done_row;
      end
    end
  end

  // spot stream source
  logic [33:0] beat_queue [$];
  int          beat_gap_percent = 0;
  int          beats_taken = 0;
  int          beats_before_walk = 0;

  always @(posedge clk) begin
    if (rst) begin
      spot_in_valid <= 1'b0;
    end else begin
      bit taken;
      taken = spot_in_valid && spot_in_ready;
      if (taken) begin
        beats_taken <= beats_taken + 1;
      end
      if (!spot_in_valid || taken) begin
        if (beat_queue.size() > 0 && $urandom_range(99) >= beat_gap_percent) begin
          logic [33:0] beat;
          beat = beat_queue.pop_front();
          spot_in_valid <= 1'b1;
          spot_in_last <= beat[33];
          spot_in_user <= beat[32];
          spot_in_data <= beat[31:0];
        end else begin
          spot_in_valid <= 1'b0;
          spot_in_last <= 1'($urandom);
          spot_in_user <= 1'($urandom);
          spot_in_data <= $urandom;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_beats(input int count);
    while (beats_taken < count) begin
      @(posedge clk);
    end
  endtask

  // register port of the dot table, driven on the falling edge
  task automatic table_access(input bit write, input int index, input logic [63:0] data, output logic [63:0] result);
    @(negedge clk);
    dt_req = 1'b1;
    dt_we = write;
    dt_index = 10'(index);
    dt_wdata = data;
    do begin
      @(negedge clk);
    end while (!dt_ack);
    result = dt_rdata;
    dt_req = 1'b0;
    dt_we = 1'($urandom);
    dt_index = 10'($urandom);
    dt_wdata = {$urandom, $urandom};
  endtask

  task automatic table_write(input int index, input logic [63:0] data);
    logic [63:0] unused;
    table_access(1'b1, index, data, unused);
    shadow[index] = data;
  endtask

  task automatic table_check(input int index);
    logic [63:0] value;
    table_access(1'b0, index, '0, value);
    if (value !== shadow[index]) begin
      fail($sformatf("entry %0d reads %h, expected %h", index, value, shadow[index]));
    end
  endtask

  function automatic logic [63:0] merged(input logic [63:0] word, input logic [31:0] spot);
    return {12'd0, spot[19:0], word[31:0]};
  endfunction

  // register reads while the sampler walks the table
  bit reads_running = 1'b0;
  int reads_done = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (reads_running && $urandom_range(31) == 0) begin
        table_check($urandom_range(TABLE_SIZE - 1));
        reads_done++;
      end
    end
  end

  // read-modify-write of entry 0..3 against a register write at each offset
  int spot_first = 0;
  int register_first = 0;

  task automatic merge_race(input int entry, input int offset);
    logic [63:0] original;
    logic [63:0] written;
    logic [63:0] value;
    logic [31:0] spot;
    int          launch;
    int          taken;
    original = {$urandom, $urandom};
    written = {$urandom, $urandom};
    spot = $urandom;
    for (int index = 0; index < entry; index++) begin
      beat_queue.push_back({1'b0, index == 0, $urandom});
    end
    wait_beats(beats_taken + entry);
    table_write(entry, original);
    wait_cycles(4);
    if (!spot_in_ready) begin
      fail("spot stream not ready before the race");
    end
    // the beat is presented in cycle launch, the request rises in cycle launch + offset
    launch = cycle + 6;
    taken = beats_taken + 1;
    fork
      begin
        do begin
          @(negedge clk);
        end while (cycle < launch - 1);
        beat_queue.push_back({1'b1, entry == 0, spot});
      end
      begin
        while (cycle < launch + offset - 1) begin
          @(negedge clk);
        end
        table_write(entry, written);
      end
    join
    wait_beats(taken);
    wait_cycles(4);
    table_access(1'b0, entry, '0, value);
    if (value === written) begin
      spot_first++;
    end else if (value === merged(written, spot)) begin
      register_first++;
    end else begin
      fail($sformatf("entry %0d offset %0d reads %h after writing %h and spot %h", entry, offset, value, written, spot));
    end
    shadow[entry] = value;
  endtask

  // weighted mean divider on its own, one operand pair a cycle
  logic [23:0] check_numerator = '0;
  logic [7:0]  check_denominator = 8'd1;
  logic        check_valid = 1'b0;
  wire  [15:0] check_mean;
  wire         check_out_valid;
  wire  [31:0] check_operands;
  int          mean_checks = 0;
  int          mean_halves = 0;

  weighted_mean #(
    .FLAG_WIDTH (1),
    .TAG_WIDTH  (32)
  ) u_mean_check (
    .clk         (clk),
    .rst         (rst),
    .numerator   (check_numerator),
    .denominator (check_denominator),
    .flags_in    (check_valid),
    .tag_in      ({check_numerator, check_denominator}),
    .mean        (check_mean),
    .flags_out   (check_out_valid),
    .tag_out     (check_operands)
  );

  always @(posedge clk) begin
    int denominator;
    int quotient;
    int numerator;
    denominator = $urandom_range(135, 1);
    quotient = $urandom_range(65535);
    case ($urandom_range(4))
      0: numerator = $urandom_range(65535 * denominator);
      1: numerator = quotient * denominator + denominator / 2;
      2: numerator = quotient * denominator + (denominator + 1) / 2;
      3: numerator = quotient * denominator + denominator / 2 - 1;
      default: numerator = ($urandom_range(1) == 1) ? 65535 * denominator : quotient * denominator;
    endcase
    if (numerator < 0) begin
      numerator = 0;
    end
    if (numerator > 65535 * denominator) begin
      numerator = 65535 * denominator;
    end
    check_numerator <= 24'(numerator);
    check_denominator <= 8'(denominator);
    check_valid <= !rst;
  end

  always @(negedge clk) begin
    if (check_out_valid) begin
      int numerator;
      int denominator;
      int quotient;
      int remainder;
      numerator = int'(check_operands[31:8]);
      denominator = int'(check_operands[7:0]);
      quotient = numerator / denominator;
      remainder = numerator % denominator;
      if (2 * remainder == denominator) begin
        mean_halves++;
      end
      if (2 * remainder > denominator || (2 * remainder == denominator && quotient % 2 == 1)) begin
        quotient++;
      end
      if (int'(check_mean) != quotient) begin
        fail($sformatf("mean of %0d / %0d is %0d, expected %0d", numerator, denominator, check_mean, quotient));
      end
      mean_checks++;
    end
  end

  // test sequence
  initial begin
    string case_dir;
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases/sampler";
    end
    $readmemh({case_dir, "/pixels.hex"}, pixels);
    $readmemh({case_dir, "/calibration.hex"}, calibration);
    $readmemh({case_dir, "/spots.hex"}, spots);
    $readmemh({case_dir, "/records.hex"}, records);
    $readmemh({case_dir, "/summary.hex"}, summary);
    dot_total = int'(summary[0]);
    record_total = int'(summary[1]);
    drop_total = int'(summary[2]);
    format_total = int'(summary[3]);
    rows = int'(summary[4]);
    beat_total = int'(summary[5]);
    stall_limit = int'(summary[6]);
    full_record_total = int'(summary[7]);
    full_drop_total = int'(summary[8]);
    frame_rows = '{rows, rows, 480};
    frame_ends = '{1'b1, 1'b0, 1'b1};
    frame_first = '{0, 0, record_total};
    frame_count = '{record_total, record_total, full_record_total};

    wait_cycles(6);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(4);

    for (int entry = 0; entry < 4; entry++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        merge_race(entry, offset);
      end
    end
    $display("cycle %0d: merge races: %0d with the spot first, %0d with the register first", cycle, spot_first, register_first);
    if (spot_first == 0 || register_first == 0) begin
      fail("the races did not reach both orders");
    end

    // short spot frames back to back, with tuser and tlast at random
    begin
      int counter;
      int entry;
      for (int index = 0; index < 64; index++) begin
        table_write(index, {$urandom, $urandom});
      end
      counter = 0;
      for (int index = 0; index < 400; index++) begin
        logic [33:0] beat;
        beat = {1'($urandom_range(5) == 0), 1'($urandom_range(3) == 0), $urandom};
        if (counter >= 60) begin
          beat[32] = 1'b1;
        end
        entry = beat[32] ? 0 : counter;
        shadow[entry] = merged(shadow[entry], beat[31:0]);
        counter = beat[33] ? 0 : entry + 1;
        beat_queue.push_back(beat);
      end
      wait_beats(beats_taken + 400);
      wait_cycles(4);
      for (int index = 0; index < 64; index++) begin
        table_check(index);
      end
      $display("cycle %0d: short spot frames done", cycle);
    end

    // calibration through the register port, spots through the stream
    for (int index = 0; index < TABLE_SIZE; index++) begin
      table_write(index, calibration[index]);
    end
    beat_gap_percent = 25;
    format_seen = 0;
    for (int index = 0; index < beat_total; index++) begin
      beat_queue.push_back({index == beat_total - 1, index == 0, spots[index]});
    end
    wait_beats(beats_taken + beat_total);
    wait_cycles(4);
    $display("cycle %0d: table loaded", cycle);
    if (format_seen != format_total) begin
      fail($sformatf("%0d format errors, expected %0d", format_seen, format_total));
    end
    for (int index = 0; index < TABLE_SIZE; index++) begin
      shadow[index] = merged(calibration[index], spots[index]);
      table_check(index);
    end

    // short frame with gaps, a small FIFO and register reads
    @(negedge clk);
    dot_count = 11'(dot_total);
    drops_seen = 0;
    accepted_seen = 0;
    beat_gap_percent = 0;
    gap_percent = 30;
    frames_to_run = 1;
    reads_running = 1'b1;
    while (frame_number < 1) begin
      @(posedge clk);
    end
    reads_running = 1'b0;
    $display("cycle %0d: first frame taken", cycle);

    // dots below the short frame stay queued until the next frame start drops
    // them, and the walk keeps the spot stream out meanwhile
    beats_before_walk = beats_taken;
    for (int index = 0; index < 4; index++) begin
      beat_queue.push_back({1'b0, index == 0, $urandom});
    end
    wait_cycles(200);
    if (beats_taken != beats_before_walk) begin
      fail("spot beats taken while the walk held the table");
    end

    // short frame at full rate, cut off by a full frame with gaps and a small FIFO
    gap_percent = 0;
    fifo_depth = 31;
    drain_percent = 100;
    block_percent = 0;
    frames_to_run = 2;
    while (pixel_index < 1) begin
      @(posedge clk);
    end
    count_stalls = 1'b1;
    while (frame_number < 2) begin
      @(posedge clk);
    end
    count_stalls = 1'b0;
    gap_percent = 10;
    fifo_depth = 12;
    drain_percent = 60;
    block_percent = 1;
    frames_to_run = 3;
    while (frame_number < 3) begin
      @(posedge clk);
    end
    wait_cycles(2000);

    if (records_seen != 2 * record_total + full_record_total) begin
      fail($sformatf("%0d records, expected %0d", records_seen, 2 * record_total + full_record_total));
    end
    if (accepted_seen != records_seen) begin
      fail($sformatf("%0d accepted pulses for %0d records", accepted_seen, records_seen));
    end
    if (drops_seen != 2 * drop_total + full_drop_total) begin
      fail($sformatf("%0d drops, expected %0d", drops_seen, 2 * drop_total + full_drop_total));
    end
    if (frames_done != 3 || dots_done_row != 10'd480) begin
      fail($sformatf("%0d frames closed, dots_done_row %0d", frames_done, dots_done_row));
    end
    if (stall_cycles > stall_limit) begin
      fail($sformatf("%0d stall cycles in the full rate frame, at most %0d expected", stall_cycles, stall_limit));
    end
    if (reads_done == 0 || mean_halves == 0) begin
      fail("register reads or exact halves were not exercised");
    end

    $display("records %0d, drops %0d, format errors %0d, table reads in frame %0d, stalls %0d, means %0d (%0d halves), cycles %0d",
             records_seen, drops_seen, format_seen, reads_done, stall_cycles, mean_checks, mean_halves, cycle);
    if (errors == 0) begin
      $display("spot_sampler_tb: 1 passed, 0 failed");
    end else begin
      $display("spot_sampler_tb: 0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
