// ------------------------------------------------------------------
// merge_bench.sv   unit bench of the shot merger
// ------------------------------------------------------------------

module merge_bench #(
  parameter int PASS = 1
);
  import frac_pkg::*;

  localparam int SOURCES = LANES + 4;

  // ----------------------------------------------------------------
  // Clock, reset and signals
  // ----------------------------------------------------------------
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  geometry_t          geometry;
  logic [LANES-1:0]   lane_valid = '0;
  logic [LANES-1:0]   lane_ready;
  piece_t             lane_piece [LANES];
  logic [3:0]         bank_valid = '0;
  logic [3:0]         bank_ready;
  piece_t             bank_piece [4];
  logic               close_request = 1'b0;
  logic [8:0]         close_stripe  = '0;
  logic               close_done;
  logic [1:0]         flush_request = '0;
  logic [1:0]         flush_done    = '0;
  logic               shot_tvalid;
  logic               shot_tready   = 1'b0;
  logic [127:0]       shot_tdata;
  logic               shot_tlast;
  logic               split_event;
  logic               corner_event;
  logic               idle;

  shot_merger #(.PASS(PASS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .geometry      (geometry),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_piece    (lane_piece),
    .bank_valid    (bank_valid),
    .bank_ready    (bank_ready),
    .bank_piece    (bank_piece),
    .close_request (close_request),
    .close_stripe  (close_stripe),
    .close_done    (close_done),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .shot_tvalid   (shot_tvalid),
    .shot_tready   (shot_tready),
    .shot_tdata    (shot_tdata),
    .shot_tlast    (shot_tlast),
    .split_event   (split_event),
    .corner_event  (corner_event),
    .idle          (idle)
  );

  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ----------------------------------------------------------------
  // Reference record
  // ----------------------------------------------------------------
  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) begin
      quotient--;
    end
    return quotient;
  endfunction

  function automatic int slant_value(logic [1:0] code);
    return (code == SLANT_RIGHT) ? 1 : (code == SLANT_LEFT) ? -1 : 0;
  endfunction

  // The subfield is found from a point just above the lower edge, half a
  // unit from the corner towards the interior, in doubled coordinates.
  function automatic shot_record_t expected_record(piece_t piece);
    shot_record_t expected;
    longint       offset_x;
    longint       offset_y;
    longint       relative_x;
    longint       relative_y;
    longint       direction;
    longint       column;
    longint       row;
    longint       stripe;
    offset_x   = (PASS == 0) ? longint'(geometry.offset0_x) : longint'(geometry.offset1_x);
    offset_y   = (PASS == 0) ? longint'(geometry.offset0_y) : longint'(geometry.offset1_y);
    relative_x = longint'(piece.x_left) - offset_x;
    relative_y = longint'(piece.y_bottom) - offset_y;
    if (piece.width_bottom != 0) begin
      direction = 1;
    end else begin
      direction = slant_value(piece.slant_left) + slant_value(piece.slant_right);
    end
    column = floor_div(2 * relative_x + direction, 8192);
    row    = floor_div(relative_y, 4096);
    stripe = floor_div(relative_y, 65536);
    expected             = '0;
    expected.corner      = piece.corner;
    expected.split       = piece.split;
    expected.merged      = piece.merged;
    expected.stripe      = 9'(stripe);
    expected.subfield_x  = 13'(column);
    expected.subfield_y  = 4'(row - 16 * stripe);
    expected.corner_x    = 13'(relative_x - 4096 * column);
    expected.corner_y    = 13'(relative_y - 4096 * row);
    expected.width       = piece.width_bottom;
    expected.height      = piece.height;
    expected.slant_left  = piece.slant_left;
    expected.slant_right = piece.slant_right;
    expected.dose        = piece.dose;
    return expected;
  endfunction

  // ----------------------------------------------------------------
  // Sources
  // ----------------------------------------------------------------
  // The dose field carries the source and a sequence number
  piece_t source_queue [SOURCES][$];
  piece_t taken_queue [SOURCES][$];
  int     sequence_number [SOURCES];
  int     gap_percent   = 0;
  int     ready_percent = 100;
  bit     source_taken [SOURCES];
  int     splits_taken  = 0;
  int     corners_taken = 0;

  function automatic piece_t make_piece(int source, int x, int y, int width, int height,
                                        logic [1:0] slant_left, logic [1:0] slant_right);
    piece_t piece;
    piece              = '0;
    piece.x_left       = COORD_W'(x);
    piece.y_bottom     = COORD_W'(y);
    piece.width_bottom = SIZE_W'(width);
    piece.height       = SIZE_W'(height);
    piece.slant_left   = slant_left;
    piece.slant_right  = slant_right;
    piece.dose         = {3'(source), 14'(sequence_number[source])};
    sequence_number[source]++;
    return piece;
  endfunction

  task automatic push_piece(int source, piece_t piece);
    source_queue[source].push_back(piece);
  endtask

  function automatic piece_t random_piece(int source);
    piece_t     piece;
    logic [1:0] codes [3];
    codes[0] = SLANT_VERTICAL;
    codes[1] = SLANT_RIGHT;
    codes[2] = SLANT_LEFT;
    piece = make_piece(source, $urandom_range(0, 16777215), $urandom_range(0, 16777215),
                       $urandom_range(0, 2048), $urandom_range(1, 2048),
                       codes[$urandom_range(2)], codes[$urandom_range(2)]);
    if (piece.width_bottom == 0) begin
      piece.slant_left  = ($urandom_range(1) == 1) ? SLANT_LEFT : SLANT_VERTICAL;
      piece.slant_right = (piece.slant_left == SLANT_LEFT) ? codes[$urandom_range(1)] : SLANT_RIGHT;
    end
    // Corners on lines of the pass, to reach the right-line case often
    if ($urandom_range(3) == 0) begin
      piece.x_left[11:0] = (PASS == 0) ? geometry.offset0_x[11:0] : geometry.offset1_x[11:0];
      // A point-bottomed piece with both sides spreading cannot sit on a line
      if (piece.width_bottom == 0 && piece.slant_left == SLANT_LEFT && piece.slant_right == SLANT_RIGHT) begin
        piece.x_left[0] = 1'b1;
      end
    end
    piece.split  = $urandom_range(1);
    piece.corner = $urandom_range(1);
    piece.merged = $urandom_range(1);
    return piece;
  endfunction

  always @(negedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      logic holding;
      holding = (s < LANES) ? lane_valid[s] : bank_valid[s - LANES];
      if (!holding || source_taken[s]) begin
        if (source_queue[s].size() > 0 && $urandom_range(99) >= gap_percent) begin
          if (s < LANES) begin
            lane_valid[s] <= 1'b1;
            lane_piece[s] <= source_queue[s][0];
          end else begin
            bank_valid[s - LANES] <= 1'b1;
            bank_piece[s - LANES] <= source_queue[s][0];
          end
          void'(source_queue[s].pop_front());
        end else if (s < LANES) begin
          lane_valid[s] <= 1'b0;
        end else begin
          bank_valid[s - LANES] <= 1'b0;
        end
      end
    end
    shot_tready <= ($urandom_range(99) < ready_percent);
  end

  // ----------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------
  int           grant_log [$];
  int           output_log [$];
  longint       output_cycles [$];
  int           waiting_grants [SOURCES];
  bit           end_expected  = 1'b0;
  logic [8:0]   end_stripe;
  longint       close_cycle;
  int           ends_seen     = 0;
  int           done_seen     = 0;
  int           split_events  = 0;
  int           corner_events = 0;
  bit           last_held     = 1'b0;
  logic [127:0] last_data;
  logic         last_tlast;
  bit           held_before   = 1'b0;
  logic [1:0]   flush_open    = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      // Inputs taken
      for (int s = 0; s < SOURCES; s++) begin
        logic   valid;
        logic   ready;
        piece_t piece;
        valid = (s < LANES) ? lane_valid[s] : bank_valid[s - LANES];
        ready = (s < LANES) ? lane_ready[s] : bank_ready[s - LANES];
        piece = (s < LANES) ? lane_piece[s] : bank_piece[s - LANES];
        source_taken[s] = valid && ready;
        if (ready) begin
          check(valid, $sformatf("ready to source %0d without valid", s));
        end
        if (source_taken[s]) begin
          taken_queue[s].push_back(piece);
          grant_log.push_back(s);
          splits_taken  += piece.split;
          corners_taken += piece.corner;
          check(waiting_grants[s] < SOURCES, $sformatf("source %0d waited %0d grants", s, waiting_grants[s]));
          waiting_grants[s] = 0;
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        logic valid;
        valid = (s < LANES) ? lane_valid[s] : bank_valid[s - LANES];
        // A lane waits out a close by design
        if (valid && !source_taken[s] && ((lane_valid & lane_ready) != 0 || (bank_valid & bank_ready) != 0)
            && !(s < LANES && end_expected)) begin
          waiting_grants[s]++;
        end
      end

      // Output stream
      if (last_held) begin
        check(shot_tvalid && shot_tdata == last_data && shot_tlast == last_tlast, "output changed before it was taken");
      end
      last_held  = shot_tvalid && !shot_tready;
      last_data  = shot_tdata;
      last_tlast = shot_tlast;
      if (shot_tvalid && shot_tready) begin
        shot_record_t record;
        record = shot_tdata;
        output_cycles.push_back(cycle);
        check(shot_tlast == record.stripe_end, "tlast differs from the end bit");
        if (record.stripe_end) begin
          shot_record_t expected;
          expected            = '0;
          expected.stripe_end = 1'b1;
          expected.stripe     = end_stripe;
          check(end_expected, "stripe-end record without a close");
          check(flush_open == 2'b00, $sformatf("stripe-end record with flush %b still open", flush_open));
          check(record == expected, $sformatf("stripe-end record %h, expected %h", record, expected));
          for (int s = LANES; s < SOURCES; s++) begin
            check(taken_queue[s].size() == 0, $sformatf("stripe-end record ahead of a shot of source %0d", s));
          end
          end_expected = 1'b0;
          ends_seen++;
          output_log.push_back(-1);
        end else begin
          int source;
          source = int'(record.dose[16:14]);
          output_log.push_back(source);
          check(!(end_expected && source < LANES), $sformatf("shot of lane %0d ahead of the stripe-end record", source));
          if (taken_queue[source].size() == 0) begin
            check(1'b0, $sformatf("shot of source %0d that was never taken", source));
          end else begin
            shot_record_t expected;
            expected = expected_record(taken_queue[source][0]);
            check(record == expected, $sformatf("record %h, expected %h", record, expected));
            void'(taken_queue[source].pop_front());
          end
        end
      end

      // Close handshake and events. Lane pieces at a close belong to the
      // next stripe.
      if (close_done) begin
        done_seen++;
        for (int s = LANES; s < SOURCES; s++) begin
          check(source_queue[s].size() == 0, "close_done while a bank still had pieces");
        end
      end
      flush_open = (flush_open & ~flush_done) | flush_request;
      split_events  += split_event;
      corner_events += corner_event;

      // Idle while nothing is held
      if (held_before) begin
        check(!idle, "idle while a shot or a close is held");
      end
      held_before = end_expected;
      for (int s = 0; s < SOURCES; s++) begin
        held_before = held_before || (taken_queue[s].size() > 0);
      end
    end
  end

  // ----------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------
  function automatic bit sources_empty();
    bit empty;
    empty = (lane_valid == 0) && (bank_valid == 0);
    for (int s = 0; s < SOURCES; s++) begin
      empty = empty && (source_queue[s].size() == 0) && (taken_queue[s].size() == 0);
    end
    return empty;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((!sources_empty() || end_expected || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check(waited < limit, "step did not drain");
    check(idle, "not idle after the drain");
  endtask

  task automatic close_stripe_now(int stripe);
    @(negedge clk);
    close_request = 1'b1;
    close_stripe  = 9'(stripe);
    end_expected  = 1'b1;
    end_stripe    = 9'(stripe);
    @(negedge clk);
    close_request = 1'b0;
    close_stripe  = $urandom();
  endtask

  task automatic expect_fields(piece_t piece, int stripe, int column, int row, int corner_x, int corner_y);
    shot_record_t expected;
    expected = expected_record(piece);
    check(expected.stripe == 9'(stripe) && expected.subfield_x == 13'(column) && expected.subfield_y == 4'(row)
          && expected.corner_x == 13'(corner_x) && expected.corner_y == 13'(corner_y),
          $sformatf("hand check at x %0d y %0d: stripe %0d column %0d row %0d corner %0d %0d", piece.x_left, piece.y_bottom,
                    $signed(expected.stripe), $signed(expected.subfield_x), expected.subfield_y,
                    expected.corner_x, expected.corner_y));
  endtask

  initial begin
    geometry           = '0;
    geometry.max_shot  = 12'd2048;
    geometry.sliver    = 8'd100;
    geometry.offset1_x = 16'd2048;
    geometry.offset1_y = 16'd2048;
    for (int s = 0; s < SOURCES; s++) begin
      sequence_number[s] = 0;
      source_taken[s]    = 1'b0;
      waiting_grants[s]  = 0;
    end

    repeat (4) @(posedge clk);
    check(!shot_tvalid, "shot_tvalid high in reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check(idle, "not idle after reset");

    // Field edges, negative subfields and corners on the right line
    $display("step record fields, pass %0d", PASS);
    begin
      piece_t piece;
      piece = make_piece(0, 100, 200, 50, 30, SLANT_VERTICAL, SLANT_VERTICAL);
      if (PASS == 1) expect_fields(piece, -1, -1, 15, 2148, 2248);
      push_piece(0, piece);
      piece = make_piece(1, 6144, 5000, 0, 100, SLANT_LEFT, SLANT_VERTICAL);
      if (PASS == 1) expect_fields(piece, 0, 0, 0, 4096, 2952);
      push_piece(1, piece);
      piece = make_piece(2, 2048, 70000, 0, 100, SLANT_LEFT, SLANT_VERTICAL);
      if (PASS == 1) expect_fields(piece, 1, -1, 0, 4096, 2416);
      push_piece(2, piece);
      piece = make_piece(3, 2048, 70000, 0, 100, SLANT_VERTICAL, SLANT_RIGHT);
      if (PASS == 1) expect_fields(piece, 1, 0, 0, 0, 2416);
      push_piece(3, piece);
      piece = make_piece(4, 0, 0, 0, 100, SLANT_LEFT, SLANT_VERTICAL);
      if (PASS == 1) expect_fields(piece, -1, -1, 15, 2048, 2048);
      push_piece(4, piece);
      piece = make_piece(5, 16777215, 16777215, 1, 1, SLANT_VERTICAL, SLANT_VERTICAL);
      if (PASS == 1) expect_fields(piece, 255, 4095, 15, 2047, 2047);
      push_piece(5, piece);
      piece = make_piece(6, 2047, 2047, 0, 5, SLANT_LEFT, SLANT_RIGHT);
      if (PASS == 1) expect_fields(piece, -1, -1, 15, 4095, 4095);
      push_piece(6, piece);
      piece = make_piece(7, 6144, 2048, 10, 3, SLANT_LEFT, SLANT_LEFT);
      if (PASS == 1) expect_fields(piece, 0, 1, 0, 0, 0);
      push_piece(7, piece);
    end
    drain();

    // Round-robin over all eight sources at full rate
    $display("step fairness and full rate");
    grant_log.delete();
    output_cycles.delete();
    for (int n = 0; n < 40; n++) begin
      for (int s = 0; s < SOURCES; s++) begin
        push_piece(s, random_piece(s));
      end
    end
    drain();
    for (int k = 0; k < grant_log.size(); k++) begin
      check(grant_log[k] == k % SOURCES, $sformatf("grant %0d went to source %0d", k, grant_log[k]));
    end
    for (int k = 1; k < output_cycles.size(); k++) begin
      check(output_cycles[k] == output_cycles[k - 1] + 1, $sformatf("gap before output %0d", k));
    end
    check(output_cycles.size() == 320, $sformatf("%0d outputs, expected 320", output_cycles.size()));

    // Two sources share the stream evenly
    grant_log.delete();
    for (int n = 0; n < 30; n++) begin
      push_piece(2, random_piece(2));
      push_piece(6, random_piece(6));
    end
    drain();
    for (int k = 1; k < grant_log.size(); k++) begin
      check(grant_log[k] != grant_log[k - 1], "one source took two grants in a row against a waiting source");
    end

    // Stripe-end records behind pending bank pieces, ahead of the lanes'
    // pieces, and for an empty stripe
    $display("step stripe-end records");
    for (int n = 0; n < 6; n++) begin
      for (int s = LANES; s < SOURCES; s++) begin
        push_piece(s, random_piece(s));
      end
    end
    repeat (3) @(posedge clk);
    close_stripe_now(-1);
    for (int n = 0; n < 6; n++) begin
      for (int s = 0; s < LANES; s++) begin
        push_piece(s, random_piece(s));
      end
    end
    drain();
    close_stripe_now(255);
    drain();
    ready_percent = 0;
    push_piece(4, random_piece(4));
    push_piece(5, random_piece(5));
    repeat (10) @(posedge clk);
    close_stripe_now(-256);
    repeat (10) @(posedge clk);
    check(!idle, "idle with a stripe-end record held");
    ready_percent = 100;
    drain();
    check(ends_seen == 3 && done_seen == 3, $sformatf("%0d stripe-end records and %0d close_done", ends_seen, done_seen));

    // The record waits for both flushes of its pass, whose shots come with
    // gaps, and the lanes' pieces of the next stripe wait for the record
    $display("step close behind the flushes");
    begin
      int low;
      int high;
      low  = LANES + 2 * PASS;
      high = low + 1;
      @(negedge clk);
      flush_request = 2'b11;
      @(negedge clk);
      flush_request = 2'b00;
      push_piece(low, random_piece(low));
      push_piece(high, random_piece(high));
      close_stripe_now(7);
      for (int s = 0; s < LANES; s++) begin
        push_piece(s, random_piece(s));
      end
      repeat (6) @(posedge clk);
      @(negedge clk);
      flush_done = 2'b01;
      @(negedge clk);
      flush_done = 2'b00;
      repeat (12) @(posedge clk);
      push_piece(high, random_piece(high));
      while (source_queue[high].size() > 0 || bank_valid[high - LANES]) begin
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      @(negedge clk);
      flush_done = 2'b10;
      @(negedge clk);
      flush_done = 2'b00;
      drain();
      check(ends_seen == 4, $sformatf("%0d stripe-end records after the flushed close", ends_seen));
    end

    // Random traffic with backpressure
    $display("step random traffic");
    gap_percent   = 40;
    ready_percent = 70;
    for (int round = 0; round < 20; round++) begin
      for (int n = 0; n < 200; n++) begin
        int s;
        s = $urandom_range(SOURCES - 1);
        push_piece(s, random_piece(s));
      end
      while (!sources_empty()) begin
        @(posedge clk);
      end
      close_stripe_now(round);
      drain();
    end
    check(split_events == splits_taken && corner_events == corners_taken,
          $sformatf("events %0d split %0d corner, taken %0d and %0d", split_events, corner_events, splits_taken, corners_taken));

    $display("outputs %0d, stripe ends %0d", output_log.size(), ends_seen);
    if (errors == 0) begin
      $display("PASS merge_bench");
    end else begin
      $display("FAIL merge_bench: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL merge_bench: timeout");
    $finish;
  end

endmodule
