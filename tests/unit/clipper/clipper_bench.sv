// ------------------------------------------------------------------
// clipper_bench.sv   unit bench of the pass clipper
// ------------------------------------------------------------------

module clipper_bench;
  import frac_pkg::*;
  import clipper_model_pkg::*;

  localparam int LANE = 2;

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

  geometry_t         geometry;
  logic              trap_valid    = 1'b0;
  logic              trap_ready;
  trapezoid_t        trap          = '0;
  logic [DOSE_W-1:0] trap_dose0    = '0;
  logic [DOSE_W-1:0] trap_dose1    = '0;
  logic [1:0]        shot_valid;
  logic [1:0]        shot_ready    = 2'b11;
  piece_t            shot_piece [2];
  logic              request_valid;
  logic              request_ready = 1'b1;
  bank_request_t     request;
  logic              seam_hold     = 1'b0;
  logic              idle;

  pass_clipper #(
    .LANE_ID (LANE)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .geometry      (geometry),
    .trap_valid    (trap_valid),
    .trap_ready    (trap_ready),
    .trap          (trap),
    .trap_dose0    (trap_dose0),
    .trap_dose1    (trap_dose1),
    .shot_valid    (shot_valid),
    .shot_ready    (shot_ready),
    .shot_piece    (shot_piece),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request),
    .seam_hold     (seam_hold),
    .cut_idle      (),
    .idle          (idle)
  );

  clipper_model model = new(LANE);

  always @(posedge clk) begin
    model.cycle = cycle;
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  trapezoid_t  input_queue [$];
  logic [15:0] input_dose0 [$];
  logic [15:0] input_dose1 [$];
  int          break_index = -1;
  longint      accept_cycles [$];
  int          ready_percent = 100;

  function automatic void set_geometry(input int max_shot, input int sliver, input int x0, input int y0,
                                       input int x1, input int y1);
    geometry.max_shot  = 12'(max_shot);
    geometry.sliver    = 8'(sliver);
    geometry.offset0_x = 16'(x0);
    geometry.offset0_y = 16'(y0);
    geometry.offset1_x = 16'(x1);
    geometry.offset1_y = 16'(y1);
    model.geometry     = geometry;
  endfunction

  // The broken-input run moves one trapezoid by a unit behind the model's back
  function automatic int send(input trapezoid_t t, input logic [15:0] dose0, input logic [15:0] dose1);
    int         tag;
    trapezoid_t driven;
    tag    = model.add(t, dose0, dose1);
    driven = t;
    if (tag == break_index) begin
      driven.x_left = driven.x_left + 24'd1;
    end
    input_queue.push_back(driven);
    input_dose0.push_back(dose0);
    input_dose1.push_back(dose1);
    return tag;
  endfunction

  function automatic trapezoid_t rectangle(input longint x0, input longint y0, input longint x1, input longint y1);
    trapezoid_t t;
    t.y_bottom     = y0[23:0];
    t.height       = 16'(y1 - y0);
    t.x_left       = x0[23:0];
    t.width_bottom = 24'(x1 - x0);
    t.slant_left   = SLANT_VERTICAL;
    t.slant_right  = SLANT_VERTICAL;
    return t;
  endfunction

  function automatic trapezoid_t slanted(input longint x0, input longint y0, input longint width, input longint height,
                                         input int sl, input int sr);
    trapezoid_t t;
    t.y_bottom     = y0[23:0];
    t.height       = height[15:0];
    t.x_left       = x0[23:0];
    t.width_bottom = width[23:0];
    t.slant_left   = clipper_model::code_of(sl);
    t.slant_right  = clipper_model::code_of(sr);
    return t;
  endfunction

  // ----------------------------------------------------------------
  // Driver and consumers
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    if (trap_valid && trap_ready) begin
      void'(input_queue.pop_front());
      void'(input_dose0.pop_front());
      void'(input_dose1.pop_front());
      accept_cycles.push_back(cycle);
    end
  end

  always @(negedge clk) begin
    trap_valid <= rst_n && input_queue.size() > 0;
    if (input_queue.size() > 0) begin
      trap       <= input_queue[0];
      trap_dose0 <= input_dose0[0];
      trap_dose1 <= input_dose1[0];
    end
    for (int k = 0; k < 2; k++) begin
      shot_ready[k] <= ($urandom_range(99) < ready_percent);
    end
    request_ready <= ($urandom_range(99) < ready_percent);
  end

  // ----------------------------------------------------------------
  // Monitor: handshake rules and comparison with the model
  // ----------------------------------------------------------------
  logic [1:0]    last_shot_valid    = 2'b00;
  logic [1:0]    last_shot_ready    = 2'b00;
  piece_t        last_shot_piece [2];
  logic          last_request_valid = 1'b0;
  logic          last_request_ready = 1'b0;
  bank_request_t last_request;
  logic          hold_seen          = 1'b0;
  int            held_shots [2]     = '{0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        if (last_shot_valid[k] && !last_shot_ready[k] && (!shot_valid[k] || shot_piece[k] !== last_shot_piece[k])) begin
          model.fail($sformatf("shot %0d changed while stalled", k));
        end
        if (shot_valid[k] && shot_ready[k]) begin
          model.take_shot(k, shot_piece[k]);
        end
        last_shot_piece[k] = shot_piece[k];
      end
      // The clipper copies the hold, so it applies from the second cycle
      for (int k = 0; k < 2; k++) begin
        if (seam_hold && shot_valid[k] && shot_ready[k]) begin
          held_shots[k]++;
        end
      end
      if (hold_seen && seam_hold && request_valid) begin
        model.fail("request offered under the seam hold");
      end
      hold_seen = seam_hold;
      if (last_request_valid && !last_request_ready && (!request_valid || request !== last_request)) begin
        model.fail("request changed while stalled");
      end
      if (request_valid && request_ready) begin
        model.take_request(request);
      end
      // Outcomes still to come with nothing left to drive are inside the clipper
      if (idle && !(trap_valid && trap_ready) && input_queue.size() == 0 && model.expected_left() > 0) begin
        model.fail("idle with outcomes still inside");
      end
      last_shot_valid    = shot_valid;
      last_shot_ready    = shot_ready;
      last_request_valid = request_valid;
      last_request_ready = request_ready;
      last_request       = request;
    end
  end

  // ----------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------
  // A drain fails after 200,000 cycles without an outcome, so a trapezoid of
  // many small pieces may take longer as long as its pieces keep coming.
  task automatic drain(input string name);
    int waited;
    int left;
    waited = 0;
    left   = model.expected_left();
    while ((input_queue.size() > 0 || !idle || model.expected_left() > 0) && waited < 200000) begin
      @(posedge clk);
      waited++;
      if (model.expected_left() < left) begin
        left   = model.expected_left();
        waited = 0;
      end
    end
    repeat (4) @(posedge clk);
    if (waited >= 200000) begin
      model.fail($sformatf("%s: no drain, %0d outcomes missing, idle %b", name, model.expected_left(), idle));
    end
    if (!idle || shot_valid != 2'b00 || request_valid) begin
      model.fail($sformatf("%s: clipper not idle after the last outcome", name));
    end
    model.check_new();
  endtask

  task automatic expect_counts(input string name, input int own0, input int split0, input int own1, input int split1,
                               input int requests0, input int requests1);
    if (model.count_shots[0][0] != own0 || model.count_shots[0][1] != split0 || model.count_shots[1][0] != own1
        || model.count_shots[1][1] != split1 || model.count_requests[0] != requests0 || model.count_requests[1] != requests1) begin
      model.fail($sformatf("%s: counts %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d", name,
                           model.count_shots[0][0], model.count_shots[0][1], model.count_shots[1][0],
                           model.count_shots[1][1], model.count_requests[0], model.count_requests[1],
                           own0, split0, own1, split1, requests0, requests1));
    end
    $display("  %-38s shots %0d+%0d %0d+%0d  requests %0d %0d", name, model.count_shots[0][0], model.count_shots[0][1],
             model.count_shots[1][0], model.count_shots[1][1], model.count_requests[0], model.count_requests[1]);
  endtask

  task automatic check_request(input int tag, input int index, input bit merge, input logic [1:0] bank,
                               input logic [7:0] entry, input longint x, input longint width, input int fallback_pass);
    bank_request_t r;
    if (!model.request_of(tag, index, r)) begin
      model.fail($sformatf("trapezoid %0d has no request %0d", tag, index));
      return;
    end
    if (r.merge !== merge || r.bank !== bank || r.entry !== entry || longint'(r.piece.x_left) != x
        || longint'(r.piece.width_bottom) != width || (merge && int'(r.fallback_pass) != fallback_pass)) begin
      model.fail($sformatf("trapezoid %0d request %0d: merge %b bank %0d entry %0d x %0d wb %0d fallback %0d", tag, index,
                           r.merge, r.bank, r.entry, r.piece.x_left, r.piece.width_bottom, r.fallback_pass));
    end
  endtask

  task automatic check_piece(input int tag, input int index, input longint x, input longint width, input longint height,
                             input logic [1:0] slant_left, input logic [1:0] slant_right);
    piece_t p;
    if (!model.pass0_piece(tag, index, p)) begin
      model.fail($sformatf("trapezoid %0d has no piece %0d", tag, index));
      return;
    end
    if (longint'(p.x_left) != x || longint'(p.width_bottom) != width || longint'(p.height) != height
        || p.slant_left !== slant_left || p.slant_right !== slant_right) begin
      model.fail($sformatf("trapezoid %0d piece %0d: %s", tag, index, clipper_model::piece_text(p)));
    end
  endtask

  // ----------------------------------------------------------------
  // Directed cases
  // ----------------------------------------------------------------
  task automatic directed_cases();
    int tag;

    set_geometry(2048, 100, 0, 0, 2048, 2048);

    model.clear_counts();
    void'(send(rectangle(1000, 300, 2000, 800), 16'h1111, 16'h2222));
    drain("plain");
    expect_counts("rectangle crossing no line", 1, 0, 1, 0, 0, 0);

    model.clear_counts();
    void'(send(rectangle(3000, 300, 5000, 800), 16'h1111, 16'h2222));
    drain("vertical one");
    expect_counts("vertical line of pass 0", 2, 0, 1, 0, 0, 0);

    model.clear_counts();
    void'(send(rectangle(1000, 300, 5000, 800), 16'h1111, 16'h2222));
    drain("vertical both");
    expect_counts("vertical lines of both passes", 3, 0, 3, 0, 0, 0);

    model.clear_counts();
    void'(send(rectangle(300, 3500, 800, 4600), 16'h1111, 16'h2222));
    drain("horizontal one");
    expect_counts("horizontal line of pass 0", 2, 0, 1, 0, 0, 0);

    model.clear_counts();
    void'(send(rectangle(300, 1500, 800, 4600), 16'h1111, 16'h2222));
    drain("horizontal both");
    expect_counts("horizontal lines of both passes", 3, 0, 3, 0, 0, 0);

    model.clear_counts();
    void'(send(rectangle(1000, 1500, 5000, 4600), 16'h1111, 16'h2222));
    drain("grid both");
    expect_counts("lines of both passes both ways", 9, 0, 9, 0, 0, 0);

    // Sliver rows at the pass 0 stripe line, cut at pass 1's line at 2,048
    set_geometry(2048, 200, 0, 0, 2048, 2048);
    model.clear_counts();
    tag = send(rectangle(100, 65436, 4000, 65536), 16'h1111, 16'h2222);
    drain("sliver row upper");
    expect_counts("x 100 to 4000 sliver row, upper", 0, 0, 2, 0, 2, 0);
    check_request(tag, 0, 1'b1, 2'd1, {LANE[1:0], 6'd6}, 100, 2048 - 100, 1);
    check_request(tag, 1, 1'b1, 2'd1, {LANE[1:0], 6'd0}, 2048, 4000 - 2048, 1);

    model.clear_counts();
    tag = send(rectangle(0, 65536, 3800, 65586), 16'h1111, 16'h2222);
    drain("sliver row lower");
    expect_counts("x 0 to 3800 sliver row, lower", 0, 0, 2, 0, 2, 0);
    check_request(tag, 0, 1'b1, 2'd0, {LANE[1:0], 6'd0}, 0, 2048, 1);
    check_request(tag, 1, 1'b1, 2'd0, {LANE[1:0], 6'd0}, 2048, 3800 - 2048, 1);

    // 45 degree sides across the column line at 4,096
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    model.clear_counts();
    tag = send(slanted(3500, 300, 300, 1000, 1, 1), 16'h1111, 16'h2222);
    drain("slanted column");
    expect_counts("45 degree trapezoid across a column", 4, 0, 3, 0, 0, 0);
    check_piece(tag, 0, 3500, 300, 296, SLANT_RIGHT, SLANT_RIGHT);
    check_piece(tag, 1, 3796, 300, 300, SLANT_RIGHT, SLANT_VERTICAL);
    check_piece(tag, 2, 4096, 0, 300, SLANT_VERTICAL, SLANT_RIGHT);
    check_piece(tag, 3, 4096, 300, 404, SLANT_RIGHT, SLANT_RIGHT);

    model.clear_counts();
    void'(send(slanted(5000, 8500, 3000, 1500, -1, -1), 16'h1111, 16'h2222));
    void'(send(slanted(4000, 9000, 0, 1200, -1, 1), 16'h1111, 16'h2222));
    drain("slanted triangles");
    expect_counts("slanted trapezoid and triangle", 11, 0, 9, 0, 0, 0);

    // Wedges and core
    set_geometry(1000, 100, 0, 0, 2048, 2048);
    model.clear_counts();
    tag = send(slanted(1000, 300, 1500, 400, -1, 1), 16'h1111, 16'h2222);
    drain("wedges");
    expect_counts("wide slanted segment, wedges and core", 4, 0, 4, 0, 0, 0);
    check_piece(tag, 0, 1000, 0, 400, SLANT_LEFT, SLANT_VERTICAL);
    check_piece(tag, 1, 1000, 750, 400, SLANT_VERTICAL, SLANT_VERTICAL);
    check_piece(tag, 2, 1750, 750, 400, SLANT_VERTICAL, SLANT_VERTICAL);
    check_piece(tag, 3, 2500, 0, 400, SLANT_VERTICAL, SLANT_RIGHT);

    // Equal parts with M = 1,000: rows 834, 833, 833 and columns of 1,000
    model.clear_counts();
    tag = send(rectangle(100, 300, 3100, 2800), 16'h1111, 16'h2222);
    drain("equal parts");
    expect_counts("M 1000, equal rows and columns", 9, 0, 12, 0, 0, 0);
    check_piece(tag, 0, 100, 1000, 834, SLANT_VERTICAL, SLANT_VERTICAL);
    check_piece(tag, 4, 1100, 1000, 833, SLANT_VERTICAL, SLANT_VERTICAL);
    check_piece(tag, 8, 2100, 1000, 833, SLANT_VERTICAL, SLANT_VERTICAL);

    // No slivers with T = 0
    set_geometry(2048, 0, 0, 0, 2048, 2048);
    model.clear_counts();
    void'(send(rectangle(4000, 4090, 4100, 4200), 16'h1111, 16'h2222));
    void'(send(rectangle(1000, 65530, 1500, 65540), 16'h1111, 16'h2222));
    drain("no slivers");
    expect_counts("T 0, no slivers", 6, 0, 2, 0, 0, 0);

    // Corner pieces: pass 0 slivers at x 4,096 across pass 1's line at y 6,144
    set_geometry(2048, 200, 0, 0, 2048, 2048);
    model.clear_counts();
    void'(send(rectangle(4000, 6044, 4196, 6244), 16'hffff, 16'hfffe));
    drain("corner");
    expect_counts("corner pieces", 2, 0, 4, 2, 0, 0);

    // Corner pieces on a stripe line leave on the pass where they are no seam
    // sliver, even against the extent rule (extents 50 and 30 here)
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    model.clear_counts();
    tag = send(rectangle(2048, 65536, 2078, 65586), 16'h1111, 16'h2222);
    drain("corner on stripe 0");
    expect_counts("30 x 50 corner on a pass 0 stripe line", 0, 0, 1, 0, 1, 0);
    check_request(tag, 0, 1'b1, 2'd0, {LANE[1:0], 6'd0}, 2048, 30, 1);

    model.clear_counts();
    tag = send(rectangle(4096, 67584, 4126, 67634), 16'h1111, 16'h2222);
    drain("corner on stripe 1");
    expect_counts("30 x 50 corner on a pass 1 stripe line", 1, 0, 0, 0, 0, 1);
    check_request(tag, 0, 1'b1, 2'd2, {LANE[1:0], 6'd0}, 4096, 30, 0);

    // A pass 0 vertical sliver cut at pass 1's stripe line gives two corners
    model.clear_counts();
    tag = send(rectangle(4096, 67534, 4126, 67634), 16'h1111, 16'h2222);
    drain("corner across stripe 1");
    expect_counts("vertical sliver across a pass 1 stripe", 2, 0, 0, 0, 0, 2);
    check_request(tag, 0, 1'b1, 2'd3, {LANE[1:0], 6'd0}, 4096, 30, 0);
    check_request(tag, 1, 1'b1, 2'd2, {LANE[1:0], 6'd0}, 4096, 30, 0);

    // Near-seam holds and merge requests on both sides of both passes
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    model.clear_counts();
    tag = send(rectangle(1000, 65336, 1500, 65486), 16'h1111, 16'h2222);
    void'(send(rectangle(1000, 65486, 1500, 65536), 16'h1111, 16'h2222));
    void'(send(rectangle(1000, 65536, 1500, 65586), 16'h1111, 16'h2222));
    void'(send(rectangle(1000, 65586, 1500, 65700), 16'h1111, 16'h2222));
    void'(send(slanted(1000, 65486, 500, 50, 1, 0), 16'h1111, 16'h2222));
    drain("seams pass 0");
    expect_counts("holds and merges of pass 0", 0, 0, 5, 0, 5, 0);
    check_request(tag, 0, 1'b0, 2'd1, {LANE[1:0], 6'd62}, 1000, 500, 0);
    check_request(tag + 1, 0, 1'b1, 2'd1, {LANE[1:0], 6'd62}, 1000, 500, 1);
    check_request(tag + 2, 0, 1'b1, 2'd0, {LANE[1:0], 6'd62}, 1000, 500, 1);
    check_request(tag + 3, 0, 1'b0, 2'd0, {LANE[1:0], 6'd62}, 1000, 500, 0);
    check_request(tag + 4, 0, 1'b1, 2'd1, {LANE[1:0], 6'd62}, 1000, 500, 1);

    model.clear_counts();
    tag = send(rectangle(3000, 67400, 3500, 67550), 16'h1111, 16'h2222);
    void'(send(rectangle(3000, 67550, 3500, 67584), 16'h1111, 16'h2222));
    void'(send(rectangle(3000, 67584, 3500, 67650), 16'h1111, 16'h2222));
    void'(send(rectangle(3000, 67650, 3500, 67800), 16'h1111, 16'h2222));
    drain("seams pass 1");
    expect_counts("holds and merges of pass 1", 4, 0, 0, 0, 0, 4);
    check_request(tag, 0, 1'b0, 2'd3, {LANE[1:0], 6'd59}, 3000, 500, 1);
    check_request(tag + 1, 0, 1'b1, 2'd3, {LANE[1:0], 6'd59}, 3000, 500, 0);
    check_request(tag + 2, 0, 1'b1, 2'd2, {LANE[1:0], 6'd59}, 3000, 500, 0);
    check_request(tag + 3, 0, 1'b0, 2'd2, {LANE[1:0], 6'd59}, 3000, 500, 1);

    // Exactly T from the stripe line is not near, T - 1 is
    model.clear_counts();
    void'(send(rectangle(1000, 65300, 1500, 65436), 16'h1111, 16'h2222));
    void'(send(rectangle(1000, 65636, 1500, 65800), 16'h1111, 16'h2222));
    tag = send(rectangle(1000, 65300, 1500, 65437), 16'h1111, 16'h2222);
    void'(send(rectangle(1000, 65635, 1500, 65800), 16'h1111, 16'h2222));
    drain("near threshold");
    expect_counts("near-seam threshold", 2, 0, 4, 0, 2, 0);
    check_request(tag, 0, 1'b0, 2'd1, {LANE[1:0], 6'd62}, 1000, 500, 0);
    check_request(tag + 1, 0, 1'b0, 2'd0, {LANE[1:0], 6'd62}, 1000, 500, 0);

    // A sliver at a column line near a stripe line is resolved, never held
    model.clear_counts();
    void'(send(rectangle(4050, 65400, 4096, 65500), 16'h1111, 16'h2222));
    drain("sliver near seam");
    expect_counts("vertical sliver near a stripe line", 0, 0, 1, 1, 0, 0);

    // Both passes divide different runs and cores at once while the consumers
    // stall: pass 0 has one run of 3,000 and cores of 2,900, pass 1 runs of
    // 1,048 and 1,952 and cores of 1,948 and 952, all with M = 700
    set_geometry(700, 50, 0, 0, 2048, 2048);
    ready_percent = 30;
    model.clear_counts();
    void'(send(rectangle(100, 1000, 3000, 4000), 16'h1111, 16'h2222));
    void'(send(rectangle(100, 1000, 3000, 4000), 16'h3333, 16'h4444));
    drain("shared divider");
    expect_counts("both passes dividing, consumers stalling", 50, 0, 50, 0, 0, 0);

    // A trapezoid that reaches the idle row walks while both passes wait on
    // blocked consumers, which holds both walks until the consumers take again
    set_geometry(2048, 50, 0, 0, 2048, 2048);
    ready_percent = 0;
    model.clear_counts();
    void'(send(rectangle(1000, 300, 5000, 800), 16'h1111, 16'h2222));
    repeat (40) @(posedge clk);
    void'(send(rectangle(1000, 1300, 5000, 1800), 16'h1111, 16'h2222));
    repeat (40) @(posedge clk);
    ready_percent = 100;
    drain("late trapezoid");
    expect_counts("trapezoid reaching idle row walks", 6, 0, 6, 0, 0, 0);
  endtask

  // ----------------------------------------------------------------
  // Seam hold
  // ----------------------------------------------------------------
  // Trapezoids of both passes' pieces, holds and merge requests arrive
  // under the hold. No request leaves, the shots of both passes keep
  // leaving, and the requests come out once the hold falls.
  task automatic hold_case();
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    ready_percent = 100;
    model.clear_counts();
    held_shots = '{0, 0};
    seam_hold  = 1'b1;
    @(posedge clk);
    void'(send(rectangle(1000, 300, 2000, 800), 16'h1111, 16'h2222));
    void'(send(rectangle(1000, 65336, 1500, 65486), 16'h1111, 16'h2222));
    void'(send(rectangle(1000, 65486, 1500, 65536), 16'h1111, 16'h2222));
    void'(send(rectangle(300, 1500, 800, 4600), 16'h1111, 16'h2222));
    repeat (60) @(posedge clk);
    if (held_shots[0] == 0 || held_shots[1] == 0) begin
      model.fail($sformatf("seam hold: %0d and %0d shots left under it", held_shots[0], held_shots[1]));
    end
    seam_hold = 1'b0;
    drain("seam hold");
    expect_counts("seam requests held, then released", 4, 0, 6, 0, 2, 0);
  endtask

  // ----------------------------------------------------------------
  // Throughput of one-piece trapezoids, consumers always ready
  // ----------------------------------------------------------------
  task automatic throughput_case();
    longint span;
    int     count;
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    ready_percent = 100;
    count         = 200;
    model.clear_counts();
    accept_cycles.delete();
    for (int i = 0; i < count; i++) begin
      void'(send(rectangle(200 + 3 * i, 300 + (i % 7) * 200, 900 + 3 * i, 450 + (i % 7) * 200), 16'h0100, 16'h0200));
    end
    drain("throughput");
    expect_counts("one-piece trapezoids", count, 0, count, 0, 0, 0);
    span = accept_cycles[count - 1] - accept_cycles[0];
    $display("  throughput: %0d one-piece trapezoids accepted in %0d cycles, %.2f cycles each", count, span,
             real'(span) / real'(count - 1));
    if (span > 2 * (count - 1)) begin
      model.fail($sformatf("one-piece trapezoids accepted every %.2f cycles", real'(span) / real'(count - 1)));
    end
  endtask

  // ----------------------------------------------------------------
  // Random trapezoids, many near lines and stripe lines
  // ----------------------------------------------------------------
  // Positions near lines, some exactly T or T - 1 from a stripe line
  function automatic longint near_line(input longint base, input longint spread, input longint threshold);
    longint value;
    case ($urandom_range(4))
      0:       value = 4096 * longint'($urandom_range(3900)) + base - spread + longint'($urandom_range(32'(2 * spread)));
      1:       value = 65536 * longint'($urandom_range(240)) + base - spread + longint'($urandom_range(32'(2 * spread)));
      2:       value = 65536 * longint'($urandom_range(240)) + base + (($urandom_range(1) == 0) ? -1 : 1) * (threshold - longint'($urandom_range(1)));
      default: value = longint'($urandom_range(16000000));
    endcase
    return value + 65536;
  endfunction

  task automatic random_cases(input int batches, input int per_batch);
    int         max_shot;
    int         sliver;
    int         x0;
    int         y0;
    longint     scale;
    longint     height;
    longint     width;
    int         sl;
    int         sr;
    trapezoid_t t;

    for (int batch = 0; batch < batches; batch++) begin
      case (batch % 4)
        0:       max_shot = 2048;
        1:       max_shot = 1 + $urandom_range(2047);
        2:       max_shot = 200 + $urandom_range(1000);
        default: max_shot = 1 + $urandom_range(60);
      endcase
      sliver = $urandom_range((max_shot / 2 > 255) ? 255 : max_shot / 2);
      if (batch % 5 == 0) begin
        sliver = (max_shot / 2 > 255) ? 255 : max_shot / 2;
      end
      x0 = (batch == 0) ? 0 : $urandom_range(65535);
      y0 = (batch == 0) ? 0 : $urandom_range(65535);
      set_geometry(max_shot, sliver, x0, y0, (x0 + 2048 + 4096 * $urandom_range(3)) % 65536,
                   (y0 + 2048 + 4096 * $urandom_range(3)) % 65536);
      ready_percent = (batch % 3 == 0) ? 100 : 40 + $urandom_range(60);
      scale         = (max_shot < 64) ? 12 * longint'(max_shot) : 6000;

      for (int i = 0; i < per_batch; i++) begin
        height = 1 + longint'($urandom_range(32'(scale)));
        width  = longint'($urandom_range(32'(scale)));
        if ($urandom_range(3) == 0) begin
          height = 1 + longint'($urandom_range(32'(sliver + 2)));
        end
        if ($urandom_range(3) == 0) begin
          width = longint'($urandom_range(32'(sliver + 2)));
        end
        sl = int'($urandom_range(2)) - 1;
        sr = int'($urandom_range(2)) - 1;
        if (width + (sr - sl) * height < 0) begin
          width = (sl - sr) * height + longint'($urandom_range(32'(scale / 4)));
        end
        if ($urandom_range(3) == 0) begin
          // Top edge T or T - 1 below a stripe line of either pass
          t.y_bottom = 24'(near_line(longint'($urandom_range(1) ? geometry.offset0_y : geometry.offset1_y) - height,
                                     3 * longint'(sliver) + 20, longint'(sliver)));
        end else begin
          t.y_bottom = 24'(near_line(longint'(geometry.offset0_y), 3 * longint'(sliver) + 20, longint'(sliver)));
        end
        t.height       = 16'(height);
        t.x_left       = 24'(near_line(longint'(geometry.offset1_x), 3 * longint'(sliver) + 20, longint'(sliver)));
        t.width_bottom = 24'(width);
        t.slant_left   = clipper_model::code_of(sl);
        t.slant_right  = clipper_model::code_of(sr);
        void'(send(t, 16'($urandom()), 16'($urandom())));
        if ($urandom_range(7) == 0) begin
          drain("random");
        end
      end
      drain("random");
    end
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------
  initial begin
    int seed;
    int batches;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("batches=%d", batches)) begin
      batches = 24;
    end
    if ($test$plusargs("break_input")) begin
      break_index = 3;
    end
    void'($urandom(seed));
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    model.clear_counts();

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!idle || !trap_ready) begin
      model.fail("not idle after reset");
    end

    $display("clipper_bench seed %0d", seed);
    directed_cases();
    hold_case();
    throughput_case();
    random_cases(batches, 120);
    $display("  %0d trapezoids in all, %0d cycles", model.sent.size(), cycle);
    $display("  %0d shots, %0d split, %0d corner, %0d holds, %0d merge requests", model.total_shots, model.total_splits,
             model.total_corners, model.total_holds, model.total_merges);
    $display("  %0d vertical slivers cut, %0d wedges, %0d runs in equal rows", model.total_cut_slivers, model.total_wedges,
             model.total_parted);

    if (model.errors == 0) begin
      $display("PASS clipper_bench");
    end else begin
      $display("FAIL clipper_bench, %0d errors", model.errors);
    end
    $finish;
  end

endmodule
