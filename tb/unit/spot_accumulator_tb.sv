`timescale 1ns / 1ps

module spot_accumulator_tb;

  parameter CLUSTERS = 2;
  parameter LATENCY  = 12;

  localparam NODES       = 1271;
  localparam MAX_FRAMES  = 16;
  localparam MAX_SPOTS   = 20000;
  localparam FRAME_PIXELS = 640 * 480;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // device under test
  logic                spot_valid;
  logic                spot_ready;
  logic [54:0]         spot_data;
  logic [4:0]          spot_free;
  logic [9:0]          dots_done_row;
  logic                frame_start;
  logic                frame_end;
  logic                pix_abort;
  logic [CLUSTERS-1:0] node_req;
  logic [CLUSTERS-1:0] node_valid;
  logic [511:0]        node_word;
  logic [10:0]         node_index;
  logic                node_abort;
  logic                frame_nodes_done;
  logic                sweep_busy;
  logic                spot_out_of_range;

  spot_accumulator #(
    .CLUSTERS (CLUSTERS)
  ) u_dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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
    .sweep_busy        (sweep_busy),
    .spot_out_of_range (spot_out_of_range)
  );

  // case files
  logic [63:0]  frame_table [0:MAX_FRAMES-1];
  logic [63:0]  spot_table [0:MAX_SPOTS-1];
  logic [511:0] expected [0:MAX_FRAMES*NODES-1];
  string        case_dir;
  int           frame_count;
  int           total_spots;
  int           expected_out_of_range;
  int           cluster_gap;
  longint       timeout;
  int           errors;

  function automatic int frame_spots(int f);
    return int'(frame_table[f][63:44]);
  endfunction

  function automatic int frame_cut(int f);
    return int'(frame_table[f][43:34]);
  endfunction

  function automatic int frame_abort_row(int f);
    return int'(frame_table[f][33:24]);
  endfunction

  function automatic int frame_gap(int f);
    return int'(frame_table[f][23:4]);
  endfunction

  function automatic bit frame_direct(int f);
    return frame_table[f][0];
  endfunction

  function automatic bit frame_full_rate(int f);
    return frame_table[f][1];
  endfunction

  initial begin
    int    file;
    string key;
    int    value;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    if (!$value$plusargs("cluster_gap=%d", cluster_gap)) begin
      cluster_gap = 64;
    end
    file = $fopen({case_dir, "/case.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/case.txt", case_dir);
    end
    while ($fscanf(file, "%s %d", key, value) == 2) begin
      if (key == "frames") frame_count = value;
      if (key == "spots") total_spots = value;
      if (key == "out_of_range") expected_out_of_range = value;
    end
    $fclose(file);
    $readmemh({case_dir, "/frames.hex"}, frame_table);
    $readmemh({case_dir, "/spots.hex"}, spot_table);
    $readmemh({case_dir, "/expected.hex"}, expected);
    timeout = 200000 + longint'(frame_count) * 400000;
    for (int f = 0; f < frame_count; f++) begin
      timeout += 40 * frame_spots(f) + frame_gap(f);
    end
    $display("case %s: %0d frames, %0d spots, %0d clusters", case_dir, frame_count, total_spots, CLUSTERS);
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the reset is released by a clocked process, like the reset synchronizer,
  // so that gated flops see it change after the clock edge
  always @(posedge clk) begin
    if (cycle == 7) begin
      rst <= 1'b0;
    end
  end

  // sampler stand-in: a fixed pipeline of LATENCY stages behind each pixel,
  // admitting pixels by the sampler's rule on spot_free
  logic        line_dot [0:LATENCY-1];
  logic [54:0] line_data [0:LATENCY-1];
  logic        line_row [0:LATENCY-1];
  logic [9:0]  line_value [0:LATENCY-1];
  logic        dot_in;
  logic [54:0] dot_data;
  logic        row_in;
  logic [9:0]  row_value;
  logic        direct_valid;
  logic [54:0] direct_data;
  logic        sample_ready;
  logic [3:0]  outstanding;

  always @(posedge clk) begin
    line_dot[0]   <= dot_in;
    line_data[0]  <= dot_data;
    line_row[0]   <= row_in;
    line_value[0] <= row_value;
    for (int k = 1; k < LATENCY; k++) begin
      line_dot[k]   <= line_dot[k-1];
      line_data[k]  <= line_data[k-1];
      line_row[k]   <= line_row[k-1];
      line_value[k] <= line_value[k-1];
    end
    if (rst) begin
      dots_done_row <= 10'd0;
      outstanding   <= 4'd0;
      for (int k = 0; k < LATENCY; k++) begin
        line_dot[k] <= 1'b0;
        line_row[k] <= 1'b0;
      end
    end else begin
      if (line_row[LATENCY-1]) begin
        dots_done_row <= line_value[LATENCY-1];
      end
      outstanding <= outstanding + 4'(dot_in) - 4'(line_dot[LATENCY-1]);
    end
    // dot_in counts a hit one cycle after the sampler would
    sample_ready <= spot_free >= 5'(outstanding) + 5'(dot_in) + 5'd3;
  end

  assign spot_valid = line_dot[LATENCY-1] | direct_valid;
  assign spot_data  = direct_valid ? direct_data : line_data[LATENCY-1];

  int lowest_free = 31;

  always @(posedge clk) begin
    if (frame_start) begin
      lowest_free <= 31;
    end else if (~rst && spot_free < lowest_free) begin
      lowest_free <= spot_free;
    end
  end

  // frame driver
  typedef enum {DRIVE_SWEEP, DRIVE_BEGIN, DRIVE_PIXELS, DRIVE_DIRECT, DRIVE_DIRECT_END, DRIVE_GAP, DRIVE_DONE} drive_state_t;

  drive_state_t drive_state;
  int           frame;
  int           pixel;
  int           spot_next;
  int           spot_end;
  int           spot_base;
  int           wait_count;
  int           spots_pushed;
  bit           previous_cut;
  longint       frame_begin;
  longint       abort_cycle [0:MAX_FRAMES-1];

  always @(posedge clk) begin
    frame_start <= 1'b0;
    frame_end   <= 1'b0;
    pix_abort   <= 1'b0;
    dot_in      <= 1'b0;
    row_in      <= 1'b0;
    if (rst) begin
      drive_state  <= DRIVE_SWEEP;
      direct_valid <= 1'b0;
      frame        <= 0;
      spot_base    <= 0;
      spots_pushed <= 0;
      previous_cut <= 1'b0;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        abort_cycle[f] <= -1;
      end
    end else begin
      if (spot_valid & spot_ready) begin
        spots_pushed <= spots_pushed + 1;
      end
      if (line_dot[LATENCY-1] & ~spot_ready) begin
        $error("spot lost: FIFO full with a sample in flight (cycle %0d)", cycle);
        errors++;
      end
      case (drive_state)
        DRIVE_SWEEP: begin
          if (~sweep_busy) begin
            drive_state <= DRIVE_BEGIN;
          end
        end
        DRIVE_BEGIN: begin
          pixel       <= 0;
          spot_next   <= spot_base;
          spot_end    <= spot_base + frame_spots(frame);
          drive_state <= frame_direct(frame) ? DRIVE_DIRECT : DRIVE_PIXELS;
        end
        DRIVE_PIXELS: begin
          if (sample_ready) begin
            automatic int px = pixel % 640;
            automatic int py = pixel / 640;
            if (pixel == 0) begin
              frame_start <= 1'b1;
              frame_begin <= cycle;
              row_in      <= 1'b1;
              row_value   <= 10'd0;
              if (previous_cut) begin
                pix_abort              <= 1'b1;
                abort_cycle[frame - 1] <= cycle + 1;
              end
            end
            if ((frame_abort_row(frame) < 480) && (pixel == frame_abort_row(frame) * 640)) begin
              pix_abort          <= 1'b1;
              abort_cycle[frame] <= cycle + 1;
            end
            if ((spot_next < spot_end) && (int'(spot_table[spot_next][54:45]) + 1 == px) && (int'(spot_table[spot_next][44:36]) + 1 == py)) begin
              dot_in    <= 1'b1;
              dot_data  <= spot_table[spot_next][54:0];
              spot_next <= spot_next + 1;
            end
            if ((px == 639) && (pixel != 0)) begin
              row_in    <= 1'b1;
              row_value <= (py == 479) ? 10'd480 : 10'(py);
            end
            if (pixel == FRAME_PIXELS - 1) begin
              frame_end <= 1'b1;
            end
            if (pixel + 1 == frame_cut(frame) * 640) begin
              previous_cut <= frame_cut(frame) < 480;
              wait_count   <= frame_gap(frame);
              drive_state  <= DRIVE_GAP;
              $display("frame %0d: %0d pixels in %0d cycles, lowest spot_free %0d", frame, pixel + 1, cycle - frame_begin + 1, lowest_free);
              if (frame_full_rate(frame) && (cycle - frame_begin + 1 != pixel + 1)) begin
                $error("frame %0d did not run at one pixel a cycle", frame);
                errors++;
              end
            end
            pixel <= pixel + 1;
          end
        end
        DRIVE_DIRECT: begin
          if (pixel == 0) begin
            frame_start <= 1'b1;
            row_in      <= 1'b1;
            row_value   <= 10'd0;
            pixel       <= 1;
            if (previous_cut) begin
              pix_abort              <= 1'b1;
              abort_cycle[frame - 1] <= cycle + 1;
            end
          end else if (pixel < 2 * 640 + 2) begin
            // no spot of a frame completes before pixel (2, 2)
            pixel <= pixel + 1;
          end else if (direct_valid & spot_ready) begin
            if (spot_next + 1 < spot_end) begin
              direct_data <= spot_table[spot_next + 1][54:0];
              spot_next   <= spot_next + 1;
              row_in      <= 1'b1;
              row_value   <= 10'(spot_table[spot_next + 1][44:36]);
            end else begin
              direct_valid <= 1'b0;
              wait_count   <= 32;
              drive_state  <= DRIVE_DIRECT_END;
            end
          end else if (~direct_valid) begin
            if (spot_next < spot_end) begin
              direct_valid <= 1'b1;
              direct_data  <= spot_table[spot_next][54:0];
              row_in       <= 1'b1;
              row_value    <= 10'(spot_table[spot_next][44:36]);
            end else begin
              wait_count  <= 32;
              drive_state <= DRIVE_DIRECT_END;
            end
          end
        end
        DRIVE_DIRECT_END: begin
          // direct pushes outrun the band, so the frame ends once they are written
          if ((wait_count == 0) && !u_dut.oldest_valid) begin
            frame_end    <= 1'b1;
            row_in       <= 1'b1;
            row_value    <= 10'd480;
            previous_cut <= 1'b0;
            wait_count   <= frame_gap(frame);
            drive_state  <= DRIVE_GAP;
          end else if (wait_count != 0) begin
            wait_count <= wait_count - 1;
          end
        end
        DRIVE_GAP: begin
          if (wait_count == 0) begin
            spot_base <= spot_end;
            frame     <= frame + 1;
            drive_state <= (frame + 1 < frame_count) ? DRIVE_BEGIN : DRIVE_DONE;
          end else begin
            wait_count <= wait_count - 1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // behavioural clusters: either a random pause before each request, or a
  // cluster that holds up to three nodes and retires one every cluster_rate cycles
  int pause [0:CLUSTERS-1];
  int held [0:CLUSTERS-1];
  int cluster_rate;

  initial begin
    if (!$value$plusargs("cluster_rate=%d", cluster_rate)) begin
      cluster_rate = 0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (rst) begin
        node_req[c] <= 1'b0;
        pause[c]    <= 0;
        held[c]     <= 0;
      end else if (cluster_rate > 0) begin
        automatic int now_held = held[c] + int'(node_valid[c]);
        if (now_held > 0 && pause[c] + 1 >= cluster_rate) begin
          now_held = now_held - 1;
          pause[c] <= 0;
        end else if (now_held > 0) begin
          pause[c] <= pause[c] + 1;
        end
        held[c]     <= now_held;
        node_req[c] <= now_held < 3;
      end else if (node_req[c] & node_valid[c]) begin
        automatic int gap = (cluster_gap == 0) ? 0 : int'($urandom % (cluster_gap + 1));
        if (gap == 0) begin
          node_req[c] <= 1'b1;
        end else begin
          node_req[c] <= 1'b0;
          pause[c]    <= gap;
        end
      end else if (~node_req[c]) begin
        if (pause[c] == 0) begin
          node_req[c] <= 1'b1;
        end else begin
          pause[c] <= pause[c] - 1;
        end
      end
    end
  end

  // node checker
  int  check_frame = 0;
  int  nodes_seen = 0;
  int  current_row = -1;
  int  current_column = -1;
  int  rows_started = 0;
  bit  row_thirty_seen = 0;
  bit  seen [0:NODES-1];
  int  out_of_range_count = 0;
  int  node_words_checked = 0;
  int  aborted_nodes = 0;

  always @(posedge clk) begin
    if (~rst) begin
      if (spot_out_of_range) begin
        out_of_range_count <= out_of_range_count + 1;
      end
      if (|node_valid) begin
        automatic int index  = int'(node_index);
        automatic int row    = index / 41;
        automatic int column = index % 41;
        automatic longint abort_at = abort_cycle[check_frame];
        if ($countones(node_valid) != 1) begin
          $error("node_valid %b has more than one bit set", node_valid);
          errors++;
        end
        if (check_frame >= frame_count) begin
          $error("node %0d handed out after the last frame", index);
          errors++;
        end else if (index >= NODES) begin
          $error("node index %0d out of range", index);
          errors++;
        end else begin
          if (seen[index]) begin
            $error("frame %0d: node %0d handed out twice", check_frame, index);
            errors++;
          end
          seen[index] = 1'b1;
          if (node_word !== expected[check_frame * NODES + index]) begin
            $error("frame %0d node %0d (row %0d column %0d): word mismatch\n  got      %h\n  expected %h", check_frame, index, row, column, node_word, expected[check_frame * NODES + index]);
            errors++;
          end
          node_words_checked <= node_words_checked + 1;
          if (column == 0) begin
            if (current_column != -1 && current_column != 40) begin
              $error("frame %0d: row %0d started before row %0d was complete", check_frame, row, current_row);
              errors++;
            end
            if (row <= 24 && row != rows_started) begin
              $error("frame %0d: row %0d handed out as row number %0d", check_frame, row, rows_started);
              errors++;
            end
            if ((row == 28 || row == 29) && !row_thirty_seen && frame_cut(check_frame) == 480) begin
              $error("frame %0d: row %0d handed out before row 30", check_frame, row);
              errors++;
            end
            if (row == 30) begin
              row_thirty_seen = 1'b1;
            end
            rows_started = rows_started + 1;
          end else if (row != current_row || column != current_column + 1) begin
            $error("frame %0d: node %0d out of order after row %0d column %0d", check_frame, index, current_row, current_column);
            errors++;
          end
          current_row    = row;
          current_column = column;
          if (abort_at >= 0 && cycle >= abort_at + 7 && !node_abort) begin
            $error("frame %0d node %0d: not marked aborted", check_frame, index);
            errors++;
          end
          if ((abort_at < 0 || cycle <= abort_at + 4) && node_abort) begin
            $error("frame %0d node %0d: marked aborted", check_frame, index);
            errors++;
          end
          if (node_abort) begin
            aborted_nodes <= aborted_nodes + 1;
          end
        end
        nodes_seen = nodes_seen + 1;
      end
      if (frame_nodes_done) begin
        if (nodes_seen != NODES) begin
          $error("frame %0d: frame_nodes_done after %0d nodes", check_frame, nodes_seen);
          errors++;
        end
        $display("frame %0d: %0d nodes checked (cycle %0d)", check_frame, nodes_seen, cycle);
        check_frame     = check_frame + 1;
        nodes_seen      = 0;
        current_row     = -1;
        current_column  = -1;
        rows_started    = 0;
        row_thirty_seen = 1'b0;
        for (int n = 0; n < NODES; n++) begin
          seen[n] = 1'b0;
        end
      end
    end
  end

  // a pending request with a row ready waits only for other loads
  int waiting [0:CLUSTERS-1];
  int longest_wait = 0;

  always @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (rst | node_valid[c] | ~node_req[c]) begin
        waiting[c] <= 0;
      end else if (u_dut.u_band.load_active) begin
        waiting[c] <= waiting[c] + 1;
        if (waiting[c] + 1 > longest_wait) begin
          longest_wait <= waiting[c] + 1;
        end
        if (waiting[c] == 12 + 2 * CLUSTERS) begin
          $error("cluster %0d waited %0d cycles for a ready node (cycle %0d)", c, waiting[c], cycle);
          errors++;
        end
      end
    end
  end

  // one access per bank and cycle
  always @(posedge clk) begin
    if (~rst) begin
      if ((u_dut.u_banks.read012_enable & u_dut.u_banks.write012_enable) | (u_dut.u_banks.read3_enable & u_dut.u_banks.write3_enable)) begin
        $error("read and write meet on a bank (cycle %0d)", cycle);
        errors++;
      end
    end
  end

  // end of run
  always @(posedge clk) begin
    if (~rst && (check_frame == frame_count) && (drive_state == DRIVE_DONE)) begin
      if (spots_pushed != total_spots) begin
        $error("%0d spots pushed, %0d expected", spots_pushed, total_spots);
        errors++;
      end
      if (out_of_range_count != expected_out_of_range) begin
        $error("%0d out-of-range events, %0d expected", out_of_range_count, expected_out_of_range);
        errors++;
      end
      $display("nodes checked %0d, aborted %0d, out-of-range events %0d, longest load wait %0d cycles", node_words_checked, aborted_nodes, out_of_range_count, longest_wait);
      if (errors == 0) begin
        $display("1 passed, 0 failed");
        $finish;
      end else begin
        $display("0 passed, 1 failed");
        $fatal(1, "%0d errors", errors);
      end
    end
    if (cycle > timeout) begin
      $display("band: frame state %0d, push parity %0d, close pending %0d, open row %0d, final row %0d, load active %0d, D %0d, fifo free %0d, drive state %0d, spots pushed %0d",
               u_dut.u_band.frame_state, u_dut.u_band.push_parity, u_dut.u_band.close_pending, u_dut.u_band.open_row,
               u_dut.u_band.final_row, u_dut.u_band.load_active, dots_done_row, u_dut.u_fifo.free, drive_state, spots_pushed);
      for (int k = 0; k < 6; k++) begin
        $display("slot %0d: state %0d row %0d frame %0d", k, u_dut.u_band.slot_state[k], u_dut.u_band.slot_row_number[k], u_dut.u_band.slot_frame[k]);
      end
      $display("0 passed, 1 failed");
      $fatal(1, "timeout at cycle %0d: frame %0d driven, %0d checked, %0d nodes of the current one", cycle, frame, check_frame, nodes_seen);
    end
  end

endmodule
