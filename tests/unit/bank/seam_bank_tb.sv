// ------------------------------------------------------------------
// seam_bank_tb.sv   unit bench of the seam crossbar and banks
// ------------------------------------------------------------------

module seam_bank_tb;
  import frac_pkg::*;

  localparam int GENERATOR = 0;
  localparam int CHECKER   = 1;
  localparam int TIMEOUT   = 2000;

  // ----------------------------------------------------------------
  // Clock, reset and geometry
  // ----------------------------------------------------------------
  logic      clk   = 1'b0;
  logic      rst_n = 1'b0;
  geometry_t geometry;
  int        cycle = 0;
  int        errors = 0;

  always #1 clk = !clk;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------
  logic [LANES-1:0] lane_request_valid = '0;
  logic [LANES-1:0] lane_request_ready;
  bank_request_t    lane_request [LANES];

  logic [3:0]       bank_request_valid;
  logic [3:0]       bank_request_ready;
  seam_request_t    bank_request [4];
  logic             xbar_idle;

  logic [1:0]       shot_valid [4];
  logic [1:0]       shot_ready [4];
  piece_t           shot_piece [4][2];
  logic [3:0]       flush_request = '0;
  logic [3:0]       flush_done;
  logic [3:0]       merge_event;
  logic [3:0]       bank_idle;

  int               write_count [4];
  int               write_cycle [4][256];

  seam_xbar u_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_request_valid (lane_request_valid),
    .lane_request_ready (lane_request_ready),
    .lane_request       (lane_request),
    .bank_request_valid (bank_request_valid),
    .bank_request_ready (bank_request_ready),
    .bank_request       (bank_request),
    .idle               (xbar_idle)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    seam_bank #(.BANK(b)) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .geometry      (geometry),
      .request_valid (bank_request_valid[b]),
      .request_ready (bank_request_ready[b]),
      .request       (bank_request[b]),
      .shot_valid    (shot_valid[b]),
      .shot_ready    (shot_ready[b]),
      .shot_piece    (shot_piece[b]),
      .flush_request (flush_request[b]),
      .flush_done    (flush_done[b]),
      .merge_event   (merge_event[b]),
      .settled       (),
      .idle          (bank_idle[b])
    );

    // SRAM writes, seen on the low macro of the bank
    always @(posedge clk) begin
      if (u_bank.u_ram_lo.chip_enable && u_bank.u_ram_lo.write_enable) begin
        write_count[b]++;
        write_cycle[b][u_bank.u_ram_lo.address] = cycle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Reference of the seam lists
  // ----------------------------------------------------------------
  // Two copies: the generator applies requests in each lane's order
  // when it builds them, the checker in the order each bank takes
  // them. Entries belong to one lane, so both agree entry by entry.
  bit     model_full  [2][4][256];
  piece_t model_piece [2][4][256];

  typedef struct {
    bit     pass;
    piece_t piece;
  } shot_t;

  shot_t  expected     [4][$];
  int     merges_made  [4];
  int     accepted_total [4];
  int     shots_total  [4];
  int     merges_seen  [4];

  function automatic int slope(logic [1:0] code);
    if (code == SLANT_RIGHT)
      return 1;
    if (code == SLANT_LEFT)
      return -1;
    return 0;
  endfunction

  function automatic int top_width(piece_t piece);
    return int'(piece.width_bottom) + (slope(piece.slant_right) - slope(piece.slant_left)) * int'(piece.height);
  endfunction

  // S lies beyond H away from the stripe line and shares H's facing edge
  function automatic bit touching(bit upper, piece_t held, piece_t sliver);
    int left;
    left = slope(held.slant_left);
    if (upper)
      return int'(sliver.y_bottom) == int'(held.y_bottom) + int'(held.height)
          && int'(sliver.x_left) == int'(held.x_left) + left * int'(held.height)
          && int'(sliver.width_bottom) == top_width(held);
    return int'(sliver.y_bottom) + int'(sliver.height) == int'(held.y_bottom)
        && int'(sliver.x_left) + left * int'(sliver.height) == int'(held.x_left)
        && top_width(sliver) == int'(held.width_bottom);
  endfunction

  function automatic bit merge_test(bit upper, piece_t held, piece_t sliver);
    int sum;
    sum = int'(held.height) + int'(sliver.height);
    return held.dose == sliver.dose
        && held.slant_left == sliver.slant_left
        && held.slant_right == sliver.slant_right
        && touching(upper, held, sliver)
        && sum >= int'(geometry.sliver)
        && sum <= int'(geometry.max_shot);
  endfunction

  function automatic piece_t merged_piece(bit upper, piece_t held, piece_t sliver);
    piece_t result;
    result        = held;
    result.height = held.height + sliver.height;
    result.merged = 1'b1;
    if (!upper) begin
      result.x_left       = sliver.x_left;
      result.y_bottom     = sliver.y_bottom;
      result.width_bottom = sliver.width_bottom;
    end
    return result;
  endfunction

  // A request as the banks take it. A merge request's fallback is the
  // sliver with its own flags, so only they are passed on.
  function automatic seam_request_t narrowed(bank_request_t request);
    seam_request_t result;
    result.merge           = request.merge;
    result.entry           = request.entry;
    result.piece           = request.piece;
    result.fallback_pass   = request.fallback_pass;
    result.fallback_split  = request.fallback.split;
    result.fallback_corner = request.fallback.corner;
    return result;
  endfunction

  // Returns 1 for a merge, and the shot that leaves, if any
  function automatic bit model_apply(int view, int bank, seam_request_t request, output bit shot, output shot_t leaving);
    bit upper;
    int entry;
    upper = bank[0];
    entry = int'(request.entry);
    shot  = 1'b0;
    leaving = '{pass: 1'b0, piece: '0};
    if (!request.merge) begin
      if (model_full[view][bank][entry]) begin
        shot    = 1'b1;
        leaving = '{pass: bank[1], piece: model_piece[view][bank][entry]};
      end
      model_full[view][bank][entry]  = 1'b1;
      model_piece[view][bank][entry] = request.piece;
      return 1'b0;
    end
    if (model_full[view][bank][entry] && merge_test(upper, model_piece[view][bank][entry], request.piece)) begin
      model_piece[view][bank][entry] = merged_piece(upper, model_piece[view][bank][entry], request.piece);
      return 1'b1;
    end
    shot                = 1'b1;
    leaving             = '{pass: request.fallback_pass, piece: request.piece};
    leaving.piece.split  = request.fallback_split;
    leaving.piece.corner = request.fallback_corner;
    leaving.piece.merged = 1'b0;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Lane drivers
  // ----------------------------------------------------------------
  typedef struct {
    bank_request_t request;
    int            gap;
  } lane_item_t;

  lane_item_t    lane_queue   [LANES][$];
  bank_request_t sent         [LANES][4][$];
  bit            lane_taken   [LANES];
  bit            lane_armed   [LANES];
  int            lane_wait    [LANES];
  bit            lane_seen    [LANES];
  int            lane_first   [LANES];
  int            ready_percent = 100;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane])
        lane_request_valid[lane] = 1'b0;
      if (!lane_request_valid[lane] && lane_queue[lane].size() != 0) begin
        if (!lane_armed[lane]) begin
          lane_armed[lane] = 1'b1;
          lane_wait[lane]  = lane_queue[lane][0].gap;
        end
        if (lane_wait[lane] == 0) begin
          lane_request[lane]       = lane_queue[lane][0].request;
          lane_request_valid[lane] = 1'b1;
          lane_armed[lane]         = 1'b0;
          void'(lane_queue[lane].pop_front());
        end
        else
          lane_wait[lane]--;
      end
    end

    for (int bank = 0; bank < 4; bank++)
      for (int pass = 0; pass < 2; pass++)
        shot_ready[bank][pass] = $urandom_range(99, 0) < ready_percent;
  end

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------
  typedef struct {
    int     cycle;
    bit     pass;
    piece_t piece;
  } offer_t;

  int     accept_log  [4][$];
  offer_t offer_log   [4][$];
  int     gap_count   [8];
  int     last_accept [4][256];
  int     starve      [LANES];
  int     flush_waiting [4];
  int     flush_begin   [4];
  int     flush_shots   [4];
  bit     flush_report;
  bit     offered     [4];
  logic [1:0] held_valid [4];
  piece_t held_piece  [4];

  always @(posedge clk) begin
    if (rst_n) begin
      // Lane side
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_request_valid[lane] && !lane_seen[lane]) begin
          lane_seen[lane]  = 1'b1;
          lane_first[lane] = cycle;
        end
        lane_taken[lane] = lane_request_valid[lane] && lane_request_ready[lane];
        if (lane_taken[lane]) begin
          sent[lane][lane_request[lane].bank].push_back(lane_request[lane]);
          lane_seen[lane] = 1'b0;
        end
      end

      // Round robin never passes over a waiting lane more than LANES-1 times
      for (int bank = 0; bank < 4; bank++) begin
        bit granted;
        granted = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (lane_taken[lane] && lane_request[lane].bank == 2'(bank))
            granted = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!(lane_request_valid[lane] && lane_request[lane].bank == 2'(bank)))
            continue;
          if (lane_taken[lane])
            starve[lane] = 0;
          else if (granted)
            starve[lane]++;
          if (starve[lane] > LANES - 1) begin
            $display("ERROR cycle %0d: lane %0d passed over %0d times at bank %0d", cycle, lane, starve[lane], bank);
            errors++;
          end
        end
      end

      // Bank side: order per lane, then the reference
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_request_valid[bank] && bank_request_ready[bank]) begin
          seam_request_t request;
          int            lane;
          bit            shot;
          shot_t         leaving;
          request = bank_request[bank];
          lane    = int'(request.entry[7:6]);
          if (sent[lane][bank].size() == 0 || narrowed(sent[lane][bank][0]) != request) begin
            $display("ERROR cycle %0d: bank %0d took a request out of lane %0d order", cycle, bank, lane);
            errors++;
          end
          else
            void'(sent[lane][bank].pop_front());
          if (model_apply(CHECKER, bank, request, shot, leaving))
            merges_made[bank]++;
          if (shot)
            expected[bank].push_back(leaving);
          if (last_accept[bank][request.entry] >= 0)
            gap_count[(cycle - last_accept[bank][request.entry] < 7) ? cycle - last_accept[bank][request.entry] : 7]++;
          last_accept[bank][request.entry] = cycle;
          accept_log[bank].push_back(cycle);
          accepted_total[bank]++;
        end
      end

      // Shots towards the mergers
      for (int bank = 0; bank < 4; bank++) begin
        for (int pass = 0; pass < 2; pass++) begin
          if (held_valid[bank][pass] && !(shot_valid[bank][pass] && shot_piece[bank][pass] == held_piece[bank])) begin
            $display("ERROR cycle %0d: bank %0d pass %0d shot changed before it was taken", cycle, bank, pass);
            errors++;
          end
          held_valid[bank][pass] = shot_valid[bank][pass] && !shot_ready[bank][pass];
          if (shot_valid[bank][pass]) begin
            held_piece[bank] = shot_piece[bank][pass];
            if (!offered[bank]) begin
              offer_log[bank].push_back('{cycle: cycle, pass: 1'(pass), piece: shot_piece[bank][pass]});
              offered[bank] = 1'b1;
            end
          end
          if (shot_valid[bank][pass] && shot_ready[bank][pass]) begin
            offered[bank] = 1'b0;
            shots_total[bank]++;
            if (expected[bank].size() == 0) begin
              $display("ERROR cycle %0d: bank %0d sent an unexpected shot on pass %0d", cycle, bank, pass);
              errors++;
            end
            else begin
              if (expected[bank][0].pass != 1'(pass) || expected[bank][0].piece != shot_piece[bank][pass]) begin
                $display("ERROR cycle %0d: bank %0d shot on pass %0d is %h, expected pass %0d %h",
                         cycle, bank, pass, shot_piece[bank][pass], expected[bank][0].pass, expected[bank][0].piece);
                errors++;
              end
              void'(expected[bank].pop_front());
            end
          end
        end
        if (shot_valid[bank] == 2'b11) begin
          $display("ERROR cycle %0d: bank %0d offers one shot to both passes", cycle, bank);
          errors++;
        end
      end

      // Merges and flushes
      for (int bank = 0; bank < 4; bank++) begin
        if (merge_event[bank])
          merges_seen[bank]++;
        if (flush_request[bank]) begin
          flush_begin[bank] = cycle;
          flush_shots[bank] = expected[bank].size();
        end
        if (flush_done[bank] && flush_report)
          $display("FIGURE flush_bank_%0d %0d shots in %0d cycles from flush_request to flush_done",
                   bank, flush_shots[bank], cycle - flush_begin[bank]);
        if (flush_done[bank]) begin
          if (flush_waiting[bank] == 0) begin
            $display("ERROR cycle %0d: bank %0d flush_done without a flush", cycle, bank);
            errors++;
          end
          if (expected[bank].size() != 0) begin
            $display("ERROR cycle %0d: bank %0d flush_done with %0d shots still to leave", cycle, bank, expected[bank].size());
            errors++;
          end
          flush_waiting[bank]--;
        end
      end
    end
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------
  // Request builders
  // ----------------------------------------------------------------
  function automatic logic [1:0] random_slant();
    int pick;
    pick = $urandom_range(2, 0);
    if (pick == 0)
      return SLANT_VERTICAL;
    if (pick == 1)
      return SLANT_RIGHT;
    return SLANT_LEFT;
  endfunction

  function automatic piece_t random_piece(int min_height, int max_height);
    piece_t piece;
    int     change;
    int     low;
    int     high;
    piece.height       = SIZE_W'($urandom_range(max_height, min_height));
    piece.slant_left   = random_slant();
    piece.slant_right  = random_slant();
    change             = (slope(piece.slant_right) - slope(piece.slant_left)) * int'(piece.height);
    low                = change < 0 ? -change : 0;
    high               = change > 0 ? 2048 - change : 2048;
    if (high < low)
      high = low;
    piece.width_bottom = SIZE_W'($urandom_range(high, low));
    if (piece.width_bottom == 0 && change == 0)
      piece.width_bottom = 1;
    piece.x_left       = COORD_W'($urandom_range(16_000_000, 100_000));
    piece.y_bottom     = COORD_W'($urandom_range(16_000_000, 100_000));
    piece.dose         = SHOT_DOSE_W'($urandom);
    piece.split        = 1'($urandom);
    piece.corner       = 1'($urandom);
    piece.merged       = 1'b0;
    return piece;
  endfunction

  // A sliver of the given height that merges with the held piece
  function automatic piece_t matching_sliver(bit upper, piece_t held, int height);
    piece_t sliver;
    int     left;
    sliver        = held;
    sliver.height = SIZE_W'(height);
    left          = slope(held.slant_left);
    if (upper) begin
      sliver.y_bottom     = held.y_bottom + COORD_W'(held.height);
      sliver.x_left       = COORD_W'(int'(held.x_left) + left * int'(held.height));
      sliver.width_bottom = SIZE_W'(top_width(held));
    end
    else begin
      sliver.y_bottom     = held.y_bottom - COORD_W'(height);
      sliver.x_left       = COORD_W'(int'(held.x_left) - left * height);
      sliver.width_bottom = SIZE_W'(int'(held.width_bottom) - (slope(held.slant_right) - left) * height);
    end
    sliver.split  = 1'($urandom);
    sliver.corner = 1'($urandom);
    sliver.merged = 1'($urandom);
    return sliver;
  endfunction

  // Sliver heights that keep both edges of the sliver in range
  function automatic int sliver_height(bit upper, piece_t held, int low, int high);
    for (int tries = 0; tries < 64; tries++) begin
      int     height;
      int     bottom;
      piece_t sliver;
      height = $urandom_range(high, low);
      bottom = int'(held.width_bottom) - (slope(held.slant_right) - slope(held.slant_left)) * height;
      if (upper)
        bottom = top_width(held);
      sliver = matching_sliver(upper, held, height);
      if (bottom >= 0 && bottom <= 4095 && top_width(sliver) >= 0 && top_width(sliver) <= 4095
          && !(bottom == 0 && top_width(sliver) == 0))
        return height;
    end
    return -1;
  endfunction

  function automatic bank_request_t make_request(int lane, int bank, int slot, bit merge, piece_t piece);
    bank_request_t request;
    request.merge         = merge;
    request.bank          = 2'(bank);
    request.entry         = 8'(64 * lane + slot);
    request.piece         = piece;
    request.fallback_pass   = 1'($urandom);
    request.fallback        = piece;
    request.fallback.split  = 1'($urandom);
    request.fallback.corner = 1'($urandom);
    request.fallback.merged = 1'b0;
    return request;
  endfunction

  // Queue a request and return what the reference makes of it
  function automatic bit send(int lane, bank_request_t request, int gap);
    bit    shot;
    shot_t leaving;
    bit    merged;
    merged = model_apply(GENERATOR, int'(request.bank), narrowed(request), shot, leaving);
    lane_queue[lane].push_back('{request: request, gap: gap});
    return merged;
  endfunction

  function automatic piece_t held_now(int bank, int lane, int slot);
    return model_piece[GENERATOR][bank][64 * lane + slot];
  endfunction

  function automatic bit full_now(int bank, int lane, int slot);
    return model_full[GENERATOR][bank][64 * lane + slot];
  endfunction

  // ----------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------
  task automatic drain();
    int waited;
    waited = 0;
    forever begin
      bit busy;
      @(negedge clk);
      busy = !xbar_idle || bank_idle != 4'hf || lane_request_valid != '0;
      for (int lane = 0; lane < LANES; lane++)
        busy = busy || lane_queue[lane].size() != 0;
      for (int bank = 0; bank < 4; bank++)
        busy = busy || expected[bank].size() != 0;
      if (!busy)
        break;
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR cycle %0d: no drain within %0d cycles", cycle, TIMEOUT);
        errors++;
        $fatal(1, "FAIL");
      end
    end
  endtask

  task automatic flush_pass(int pass);
    int waited;
    drain();
    for (int bank = 2 * pass; bank < 2 * pass + 2; bank++) begin
      for (int entry = 0; entry < 256; entry++) begin
        if (model_full[CHECKER][bank][entry])
          expected[bank].push_back('{pass: 1'(pass), piece: model_piece[CHECKER][bank][entry]});
        model_full[CHECKER][bank][entry]   = 1'b0;
        model_full[GENERATOR][bank][entry] = 1'b0;
      end
      flush_waiting[bank]++;
      flush_request[bank] = 1'b1;
    end
    @(negedge clk);
    flush_request = '0;
    waited = 0;
    while (flush_waiting[2 * pass] != 0 || flush_waiting[2 * pass + 1] != 0) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR cycle %0d: no flush_done on pass %0d", cycle, pass);
        errors++;
        $fatal(1, "FAIL");
      end
    end
  endtask

  task automatic flush_all();
    flush_pass(0);
    flush_pass(1);
  endtask

  task automatic clear_logs();
    for (int bank = 0; bank < 4; bank++) begin
      accept_log[bank].delete();
      offer_log[bank].delete();
    end
  endtask

  task automatic expect_merges();
    for (int bank = 0; bank < 4; bank++) begin
      if (merges_seen[bank] != merges_made[bank]) begin
        $display("ERROR cycle %0d: bank %0d merge_event count %0d, expected %0d", cycle, bank, merges_seen[bank], merges_made[bank]);
        errors++;
        merges_seen[bank] = merges_made[bank];
      end
    end
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------
  // Holds to empty and full entries on every bank
  task automatic test_holds();
    for (int round = 0; round < 3; round++)
      for (int bank = 0; bank < 4; bank++)
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < 6; slot++)
            void'(send(lane, make_request(lane, bank, slot * 11, 1'b0, random_piece(1, 2048)), $urandom_range(2, 0)));
    drain();
    flush_all();
    expect_merges();
  endtask

  // Merges on both sides, every slant pair, then a flush shows the grown shots
  task automatic test_merges();
    int made;
    made = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int pair = 0; pair < 9; pair++) begin
        int     lane;
        int     slot;
        int     height;
        piece_t held;
        lane = pair % LANES;
        slot = pair;
        do begin
          held             = random_piece(100, 1500);
          held.slant_left  = pair / 3 == 0 ? SLANT_VERTICAL : (pair / 3 == 1 ? SLANT_RIGHT : SLANT_LEFT);
          held.slant_right = pair % 3 == 0 ? SLANT_VERTICAL : (pair % 3 == 1 ? SLANT_RIGHT : SLANT_LEFT);
          held.width_bottom = 12'd1000;
          height = sliver_height(bank[0], held, 1, 99);
        end while (height < 0 || top_width(held) < 0 || top_width(held) > 2048);
        void'(send(lane, make_request(lane, bank, slot, 1'b0, held), 0));
        if (send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(bank[0], held, height)), $urandom_range(3, 0)))
          made++;
      end
    end
    drain();
    check(made == 36, $sformatf("merge test built %0d merges, expected 36", made));
    flush_all();
    expect_merges();
  endtask

  // Each way a merge can fail, and the limits T and M themselves
  typedef enum int {
    FAIL_DOSE, FAIL_SLANT_LEFT, FAIL_SLANT_RIGHT, FAIL_WIDTH, FAIL_X, FAIL_Y,
    FAIL_LOW, FAIL_HIGH, FAIL_EMPTY, PASS_AT_T, PASS_AT_M, FAIL_KINDS
  } failure_t;

  task automatic test_failed_merges();
    for (int bank = 0; bank < 4; bank++) begin
      for (int kind = 0; kind < FAIL_KINDS; kind++) begin
        int     lane;
        int     height;
        int     limit_t;
        int     limit_m;
        piece_t held;
        piece_t sliver;
        bit     merged;
        lane    = kind % LANES;
        limit_t = int'(geometry.sliver);
        limit_m = int'(geometry.max_shot);
        do begin
          held              = random_piece(1, limit_m - 40 < 1000 ? limit_m - 40 : 1000);
          held.width_bottom = 12'd1000;
          if (kind == FAIL_LOW || kind == PASS_AT_T)
            held.height = SIZE_W'(limit_t / 2);
          if (kind == FAIL_HIGH || kind == PASS_AT_M)
            held.height = SIZE_W'(limit_m - 20);
          height = 30;
          if (kind == FAIL_LOW)
            height = limit_t - 1 - int'(held.height);
          if (kind == PASS_AT_T)
            height = limit_t - int'(held.height);
          if (kind == FAIL_HIGH)
            height = 21;
          if (kind == PASS_AT_M)
            height = 20;
          sliver = matching_sliver(bank[0], held, height);
        end while (top_width(held) < 0 || top_width(held) > 2048 || top_width(sliver) < 0 || top_width(sliver) > 2048);
        case (kind)
          FAIL_DOSE:        sliver.dose = sliver.dose ^ 17'h00100;
          FAIL_SLANT_LEFT:  sliver.slant_left = held.slant_left == SLANT_VERTICAL ? SLANT_RIGHT : SLANT_VERTICAL;
          FAIL_SLANT_RIGHT: sliver.slant_right = held.slant_right == SLANT_LEFT ? SLANT_VERTICAL : SLANT_LEFT;
          FAIL_WIDTH:       sliver.width_bottom = sliver.width_bottom + 12'd1;
          FAIL_X:           sliver.x_left = sliver.x_left - 24'd1;
          FAIL_Y:           sliver.y_bottom = sliver.y_bottom + 24'd1;
          default:          ;
        endcase
        if (kind != FAIL_EMPTY)
          void'(send(lane, make_request(lane, bank, 40 + kind, 1'b0, held), 0));
        merged = send(lane, make_request(lane, bank, 40 + kind, 1'b1, sliver), $urandom_range(3, 0));
        check(merged == (kind == PASS_AT_T || kind == PASS_AT_M),
              $sformatf("failed-merge case %0d on bank %0d built the wrong outcome", kind, bank));
      end
    end
    drain();
    flush_all();
    expect_merges();
  endtask

  // Requests on one entry at every distance, on an idle bank
  typedef enum int {
    HOLD_MERGE, MERGE_MERGE, HOLD_HOLD, FAIL_THEN_MERGE, MERGE_THEN_HOLD, HOLD_MERGE_MERGE, HOLD_HOLD_MERGE, PATTERNS
  } pattern_t;

  task automatic run_pattern(int lane, int bank, int slot, int pattern, int distance, ref int planned, ref int made);
    piece_t held;
    piece_t sliver;
    int     height;
    bit     upper;
    upper = bank[0];
    do begin
      held              = random_piece(120, 400);
      held.width_bottom = 12'd1200;
      height            = sliver_height(upper, held, 20, 60);
    end while (height < 0 || top_width(held) < 0 || top_width(held) > 2048);

    // Patterns that merge into an entry that is already full
    if (pattern == MERGE_MERGE || pattern == FAIL_THEN_MERGE || pattern == MERGE_THEN_HOLD) begin
      void'(send(lane, make_request(lane, bank, slot, 1'b0, held), 0));
      drain();
    end

    case (pattern)
      HOLD_MERGE, MERGE_MERGE, HOLD_MERGE_MERGE: begin
        if (pattern == HOLD_MERGE || pattern == HOLD_MERGE_MERGE)
          void'(send(lane, make_request(lane, bank, slot, 1'b0, held), 0));
        else begin
          made += send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(upper, held, height)), 0);
          planned++;
          held = held_now(bank, lane, slot);
          height = sliver_height(upper, held, 20, 60);
        end
        made += send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(upper, held, height)), distance);
        planned++;
        if (pattern == HOLD_MERGE_MERGE) begin
          held   = held_now(bank, lane, slot);
          height = sliver_height(upper, held, 20, 60);
          made  += send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(upper, held, height)), distance);
          planned++;
        end
      end
      HOLD_HOLD, HOLD_HOLD_MERGE: begin
        void'(send(lane, make_request(lane, bank, slot, 1'b0, random_piece(1, 2048)), 0));
        void'(send(lane, make_request(lane, bank, slot, 1'b0, held), distance));
        if (pattern == HOLD_HOLD_MERGE) begin
          made += send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(upper, held, height)), distance);
          planned++;
        end
      end
      FAIL_THEN_MERGE: begin
        sliver      = matching_sliver(upper, held, height);
        sliver.dose = ~sliver.dose;
        void'(send(lane, make_request(lane, bank, slot, 1'b1, sliver), 0));
        made += send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(upper, held, height)), distance);
        planned++;
      end
      MERGE_THEN_HOLD: begin
        made += send(lane, make_request(lane, bank, slot, 1'b1, matching_sliver(upper, held, height)), 0);
        planned++;
        void'(send(lane, make_request(lane, bank, slot, 1'b0, random_piece(1, 2048)), distance));
      end
      default: ;
    endcase
  endtask

  task automatic test_distances(bit interleave);
    int planned;
    int made;
    planned = 0;
    made    = 0;
    for (int distance = 0; distance <= 4; distance++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          int lane;
          lane = interleave ? (bank + pattern) % LANES : pattern % LANES;
          run_pattern(lane, bank, 8 * pattern + distance, pattern, distance, planned, made);
          if (!interleave)
            drain();
        end
      end
      if (interleave)
        drain();
    end
    drain();
    check(made == planned, $sformatf("distance test built %0d of %0d planned merges", made, planned));
    flush_all();
    expect_merges();
  endtask

  // Full entries in many places, flushed under back-pressure
  task automatic test_flush();
    int places [$] = '{0, 1, 15, 16, 17, 31, 32, 63};
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int lane = 0; lane < LANES; lane++)
          for (int index = 0; index < places.size(); index++)
            if ($urandom_range(3, 0) != 0 || round == 0)
              void'(send(lane, make_request(lane, bank, places[index], 1'b0, random_piece(1, 2048)), 0));
      for (int extra = 0; extra < 40; extra++) begin
        int lane;
        lane = $urandom_range(LANES - 1, 0);
        void'(send(lane, make_request(lane, $urandom_range(3, 0), $urandom_range(63, 0), 1'b0, random_piece(1, 2048)), 0));
      end
      ready_percent = round == 0 ? 100 : 40;
      flush_report  = round == 0;
      flush_pass(round);
      flush_pass(1 - round);
      flush_report  = 1'b0;
    end
    // Empty lists still answer
    flush_all();
    ready_percent = 100;
    expect_merges();
  endtask

  // All lanes into one bank, back to back
  task automatic test_one_bank();
    ready_percent = 70;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int count = 0; count < 40; count++) begin
        int     slot;
        int     height;
        piece_t held;
        slot   = $urandom_range(7, 0);
        held   = held_now(1, lane, slot);
        height = sliver_height(1'b1, held, 1, 50);
        if (full_now(1, lane, slot) && $urandom_range(1, 0) == 0 && height > 0)
          void'(send(lane, make_request(lane, 1, slot, 1'b1, matching_sliver(1'b1, held, height)), 0));
        else
          void'(send(lane, make_request(lane, 1, slot, 1'b0, random_piece(1, 1500)), 0));
      end
    end
    drain();
    ready_percent = 100;
    flush_all();
    expect_merges();
  endtask

  // Random traffic on every lane and bank, with flushes between bursts
  task automatic test_random(int requests);
    ready_percent = 75;
    for (int burst = 0; burst < 4; burst++) begin
      for (int count = 0; count < requests; count++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int     bank;
          int     slot;
          int     pick;
          piece_t held;
          piece_t sliver;
          int     height;
          bank = $urandom_range(3, 0);
          slot = $urandom_range(5, 0);
          pick = $urandom_range(9, 0);
          held = held_now(bank, lane, slot);
          height = full_now(bank, lane, slot) ? sliver_height(bank[0], held, 1, 99) : -1;
          if (pick < 4 || height < 0)
            void'(send(lane, make_request(lane, bank, slot, 1'b0, random_piece(1, 1200)), $urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : 0));
          else begin
            sliver = matching_sliver(bank[0], held, height);
            if (pick == 9)
              sliver.x_left = sliver.x_left + 24'd16;
            void'(send(lane, make_request(lane, bank, slot, 1'b1, sliver), $urandom_range(1, 0)));
          end
        end
      end
      flush_pass(burst % 2);
    end
    ready_percent = 100;
    flush_all();
    expect_merges();
  endtask

  // Sliver to final outcome on an idle bank, counted from the lane register
  task automatic test_latency();
    for (int bank = 0; bank < 4; bank++) begin
      for (int merge = 0; merge < 2; merge++) begin
        piece_t held;
        piece_t sliver;
        int     height;
        int     outcome;
        bit     merged;
        do begin
          held   = random_piece(200, 400);
          held.width_bottom = 12'd1000;
          height = sliver_height(bank[0], held, 10, 90);
        end while (height < 0 || top_width(held) < 0 || top_width(held) > 2048);
        void'(send(0, make_request(0, bank, 50 + merge, 1'b0, held), 0));
        drain();
        sliver = matching_sliver(bank[0], held, height);
        if (merge == 0)
          sliver.y_bottom = sliver.y_bottom + 24'd2;
        clear_logs();
        merged = send(0, make_request(0, bank, 50 + merge, 1'b1, sliver), 0);
        drain();
        if (merged)
          outcome = write_cycle[bank][50 + merge];
        else
          outcome = offer_log[bank].size() != 0 ? offer_log[bank][0].cycle : -1;
        check(outcome - lane_first[0] + 1 == 5,
              $sformatf("bank %0d %s outcome in cycle %0d counted from the lane register, expected 5",
                        bank, merged ? "merge" : "fallback", outcome - lane_first[0] + 1));
        if (bank == 0 && merged)
          $display("FIGURE latency_merge_cycles %0d (merged entry written in cycle %0d)", outcome - lane_first[0] + 2, outcome - lane_first[0] + 1);
        if (bank == 0 && !merged)
          $display("FIGURE latency_fallback_cycles %0d (shot offered in cycle %0d, in the merger register in cycle %0d)",
                   outcome - lane_first[0] + 2, outcome - lane_first[0] + 1, outcome - lane_first[0] + 2);
      end
    end
    flush_all();
    expect_merges();
  endtask

  // Sustained request rate of one bank with always-ready mergers
  task automatic measure_rate(string name, int bank, int kind);
    int   count;
    real  rate;
    count = 64;
    ready_percent = 100;
    if (kind != 2) begin
      for (int slot = 0; slot < count; slot++)
        void'(send(0, make_request(0, bank, slot, 1'b0, random_piece(1, 2048)), 0));
      drain();
    end
    clear_logs();
    for (int index = 0; index < count; index++) begin
      bank_request_t request;
      request = make_request(0, bank, kind == 1 ? 7 : index, 1'b0, random_piece(1, 2048));
      if (kind == 2)
        request.merge = 1'b1;
      void'(send(0, request, 0));
    end
    drain();
    rate = real'(accept_log[bank].size() - 1) / real'(accept_log[bank][$] - accept_log[bank][0]);
    $display("FIGURE rate_%s %0.3f requests per cycle over %0d requests", name, rate, accept_log[bank].size());
    check(rate >= 0.5, $sformatf("rate %s below one request per two cycles", name));
    flush_all();
    expect_merges();
  endtask

  // Reset empties every list at once
  task automatic test_reset();
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < 4; slot++)
        void'(send(1, make_request(1, bank, slot, 1'b0, random_piece(1, 2048)), 0));
    drain();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      for (int entry = 0; entry < 256; entry++) begin
        model_full[GENERATOR][bank][entry] = 1'b0;
        model_full[CHECKER][bank][entry]   = 1'b0;
      end
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < 4; slot++)
        void'(send(1, make_request(1, bank, slot, 1'b0, random_piece(1, 2048)), 0));
    drain();
    flush_all();
    expect_merges();
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    geometry = '{max_shot: 12'd2048, sliver: 8'd100, offset0_x: 16'd0, offset0_y: 16'd0,
                 offset1_x: 16'd2048, offset1_y: 16'd2048};
    for (int bank = 0; bank < 4; bank++)
      for (int entry = 0; entry < 256; entry++)
        last_accept[bank][entry] = -1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    test_holds();
    $display("done holds           cycle %0d errors %0d", cycle, errors);
    test_merges();
    $display("done merges          cycle %0d errors %0d", cycle, errors);
    test_failed_merges();
    geometry.max_shot = 12'd300;
    test_failed_merges();
    geometry.max_shot = 12'd2048;
    $display("done failed merges   cycle %0d errors %0d", cycle, errors);
    test_distances(1'b0);
    test_distances(1'b1);
    $display("done distances       cycle %0d errors %0d", cycle, errors);
    test_flush();
    $display("done flush           cycle %0d errors %0d", cycle, errors);
    test_one_bank();
    $display("done one bank        cycle %0d errors %0d", cycle, errors);
    test_random(60);
    $display("done random          cycle %0d errors %0d", cycle, errors);
    test_latency();
    $display("done latency         cycle %0d errors %0d", cycle, errors);
    measure_rate("distinct_holds", 0, 0);
    measure_rate("same_entry_holds", 1, 1);
    measure_rate("failed_merges", 2, 2);
    test_reset();
    $display("done rate and reset  cycle %0d errors %0d", cycle, errors);

    for (int bank = 0; bank < 4; bank++)
      $display("FIGURE bank_%0d requests %0d merges %0d shots %0d sram_writes %0d",
               bank, accepted_total[bank], merges_made[bank], shots_total[bank], write_count[bank]);
    for (int gap = 1; gap < 8; gap++)
      $display("FIGURE same_entry_accept_gap_%0d%s %0d", gap, gap == 7 ? "_or_more" : "", gap_count[gap]);
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < 4; bank++)
        check(sent[lane][bank].size() == 0, $sformatf("lane %0d requests to bank %0d never reached it", lane, bank));

    if (errors != 0)
      $fatal(1, "FAIL with %0d errors", errors);
    $display("PASS after %0d cycles", cycle);
    $finish;
  end

endmodule
