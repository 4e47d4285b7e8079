// ------------------------------------------------------------------
// tb_frac_lane.sv   lane bench, trapezoids against a sweep reference
// ------------------------------------------------------------------

module tb_frac_lane;
  import frac_pkg::*;

  // ----------------------------------------------------------------
  // Lane under test
  // ----------------------------------------------------------------
  logic            clk;
  logic            rst_n;
  geometry_t       geometry;
  logic            beat_valid;
  logic            beat_ready;
  logic [255:0]    beat;
  logic            beat_last;
  logic            beat_first;
  figure_context_t beat_context;
  logic [1:0]      shot_valid;
  logic [1:0]      shot_ready;
  piece_t          shot_piece [2];
  logic            request_valid;
  logic            request_ready;
  bank_request_t   request;
  logic            idle;
  logic            fig_done;
  logic            fig_drop;

  frac_lane #(.LANE_ID(1)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .geometry      (geometry),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat          (beat),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_context  (beat_context),
    .shot_valid    (shot_valid),
    .shot_ready    (shot_ready),
    .shot_piece    (shot_piece),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request),
    .seam_hold     (1'b0),
    .cut_idle      (),
    .idle          (idle),
    .fig_done      (fig_done),
    .fig_drop      (fig_drop)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------
  localparam longint BAND_LOW_LOWER  = 0;
  localparam longint BAND_LOW_UPPER  = 2048;
  localparam longint BAND_MAIN_LOWER = 2048;
  localparam longint BAND_MAIN_UPPER = 65536;
  localparam longint BAND_TOP_LOWER  = 16713728;
  localparam longint BAND_TOP_UPPER  = 16777216;

  typedef struct {
    longint x;
    longint y;
  } point_t;

  class figure_c;
    string           name;
    logic [255:0]    beats [$];
    figure_context_t band;
    bit              drop;
    trapezoid_t      traps [$];
  endclass

  function automatic figure_context_t make_band(longint lower, longint upper, int seed);
    figure_context_t band;
    band.band_lower = 25'(lower);
    band.band_upper = 25'(upper);
    band.dose0      = 16'(1000 + seed);
    band.dose1      = 16'(2000 + seed);
    return band;
  endfunction

  function automatic logic [63:0] make_vertex(point_t p, int dose_class);
    vertex_t v;
    v            = '0;
    v.x          = 24'(p.x);
    v.y          = 24'(p.y);
    v.dose_class = 6'(dose_class);
    v.valid      = 1'b1;
    return v;
  endfunction

  // Four slots a beat, the last beat filled from slot 0
  function automatic figure_c make_figure(string name, point_t points [$], figure_context_t band);
    figure_c f;
    f      = new();
    f.name = name;
    f.band = band;
    for (int i = 0; i < points.size(); i += 4) begin
      logic [255:0] b;
      b = '0;
      for (int s = 0; s < 4 && i + s < points.size(); s++) begin
        b[64*s +: 64] = make_vertex(points[i+s], 5);
      end
      f.beats.push_back(b);
    end
    return f;
  endfunction

  // A beat as the distributor deals it: eop and dose class cleared, y
  // relative to the band's lower line, and the lowest reserved bit set
  // when any reserved bit or eop is set or y lies outside the band lines
  function automatic logic [255:0] dealt(logic [255:0] data, figure_context_t band);
    logic [255:0] result;
    for (int s = 0; s < 4; s++) begin
      vertex_t v;
      bit      outside;
      v            = data[64*s +: 64];
      outside      = {1'b0, v.y} < band.band_lower || {1'b0, v.y} > band.band_upper;
      v.reserved   = {6'd0, (|v.reserved) || v.eop || outside};
      v.eop        = 1'b0;
      v.dose_class = '0;
      v.y          = {8'd0, v.y[15:0] - band.band_lower[15:0]};
      result[64*s +: 64] = v;
    end
    return result;
  endfunction

  function automatic point_t pt(longint x, longint y);
    point_t p;
    p.x = x;
    p.y = y;
    return p;
  endfunction

  function automatic void shift(ref point_t points [$], input longint dx, input longint dy);
    foreach (points[i]) begin
      points[i].x += dx;
      points[i].y += dy;
    end
  endfunction

  // ----------------------------------------------------------------
  // Reference of the figure checks and the sweep
  // ----------------------------------------------------------------
  typedef struct {
    longint x;
    longint y_lower;
    longint y_upper;
    int     slope;
  } edge_t;

  function automatic longint x_at(edge_t e, longint y);
    return e.x + e.slope * (y - e.y_lower);
  endfunction

  function automatic logic [1:0] slant_of(int slope);
    return (slope > 0) ? SLANT_RIGHT : (slope < 0) ? SLANT_LEFT : SLANT_VERTICAL;
  endfunction

  // Sets drop and traps of a figure from its beats and band
  function automatic void reference(figure_c f);
    longint xs [$];
    longint ys [$];
    longint px [$];
    longint py [$];
    edge_t  pending [$];
    edge_t  active [$];
    bit     drop;
    longint lower;
    longint upper;
    longint y;
    longint y_next;
    int     n;

    drop  = f.beats.size() > 8;
    lower = longint'(f.band.band_lower);
    upper = longint'(f.band.band_upper);
    f.traps.delete();

    // Slots, reserved bits, markers
    foreach (f.beats[b]) begin
      bit last;
      bit gap;
      last = b == f.beats.size() - 1;
      gap  = 0;
      for (int s = 0; s < 4; s++) begin
        vertex_t v;
        v = f.beats[b][64*s +: 64];
        if (v.marker) drop = 1;
        if (!v.valid) begin
          gap = 1;
          if (!last || s == 0) drop = 1;
        end else begin
          if (gap || v.reserved != 0 || v.eop) drop = 1;
          if (longint'(v.y) < lower || longint'(v.y) > upper) drop = 1;
          xs.push_back(longint'(v.x));
          ys.push_back(longint'(v.y));
        end
      end
    end

    // Repeated vertices, the closing one included
    foreach (xs[i]) begin
      if (px.size() == 0 || xs[i] != px[$] || ys[i] != py[$]) begin
        px.push_back(xs[i]);
        py.push_back(ys[i]);
      end
    end
    while (px.size() > 1 && px[$] == px[0] && py[$] == py[0]) begin
      void'(px.pop_back());
      void'(py.pop_back());
    end
    n = px.size();
    if (n < 3) drop = 1;

    // Edge records, sorted by lower y with ties in edge order
    for (int i = 0; i < n && !drop; i++) begin
      int     j;
      longint dx;
      longint dy;
      edge_t  e;
      j  = (i + 1) % n;
      dx = px[j] - px[i];
      dy = py[j] - py[i];
      if (dx != 0 && dy != 0 && dx != dy && dx != -dy) drop = 1;
      if (dy != 0) begin
        int at;
        if (dy > 0) begin
          e.x = px[i];
          e.y_lower = py[i];
          e.y_upper = py[j];
        end else begin
          e.x = px[j];
          e.y_lower = py[j];
          e.y_upper = py[i];
        end
        e.slope = (dx == 0) ? 0 : ((dx > 0) == (dy > 0)) ? 1 : -1;
        at = pending.size();
        foreach (pending[k]) begin
          if (pending[k].y_lower > e.y_lower) begin
            at = k;
            break;
          end
        end
        pending.insert(at, e);
      end
    end

    // Event loop of the sweep
    if (!drop && pending.size() > 0) begin
      y = pending[0].y_lower;
      forever begin
        trapezoid_t t;
        for (int k = active.size() - 1; k >= 0; k--) begin
          if (active[k].y_upper == y) active.delete(k);
        end
        while (pending.size() > 0 && pending[0].y_lower == y) begin
          edge_t e;
          int    at;
          e  = pending.pop_front();
          at = active.size();
          foreach (active[k]) begin
            if (x_at(active[k], y) > e.x || (x_at(active[k], y) == e.x && active[k].slope > e.slope)) begin
              at = k;
              break;
            end
          end
          active.insert(at, e);
        end
        if (active.size() == 0 && pending.size() == 0) break;

        y_next = 64'h7fff_ffff;
        foreach (active[k]) begin
          if (active[k].y_upper < y_next) y_next = active[k].y_upper;
        end
        if (pending.size() > 0 && pending[0].y_lower < y_next) y_next = pending[0].y_lower;

        if (active.size() % 2 != 0) begin
          drop = 1;
          break;
        end
        for (int k = 0; k + 1 < active.size(); k++) begin
          if (x_at(active[k], y_next) > x_at(active[k+1], y_next)) drop = 1;
        end
        if (drop) break;

        for (int k = 0; k + 1 < active.size(); k += 2) begin
          longint xl;
          longint wb;
          longint wt;
          xl = x_at(active[k], y);
          wb = x_at(active[k+1], y) - xl;
          wt = wb + (active[k+1].slope - active[k].slope) * (y_next - y);
          if (wb != 0 || wt != 0) begin
            t.y_bottom     = 24'(y);
            t.height       = 16'(y_next - y);
            t.x_left       = 24'(xl);
            t.width_bottom = 24'(wb);
            t.slant_left   = slant_of(active[k].slope);
            t.slant_right  = slant_of(active[k+1].slope);
            f.traps.push_back(t);
          end
        end
        y = y_next;
      end
    end

    f.drop = drop;
    if (drop) f.traps.delete();
  endfunction

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------
  trapezoid_t        expected [$];
  logic [DOSE_W-1:0] expected_dose0 [$];
  logic [DOSE_W-1:0] expected_dose1 [$];
  string             expected_name [$];
  figure_c           to_send [$];
  int                errors;
  int                traps_checked;
  int                figures_sent;
  int                drops_expected;
  int                dones_expected;
  int                drops_seen;
  int                dones_seen;
  int                outstanding;
  bit                in_figure;
  longint            cycle;
  longint            last_trap_cycle;
  int                break_at;
  bit                verbose;
  bit                stall;

  // Failures are counted per figure, and per lane-wide check
  int failed [string];

  task automatic fail(string what, string figure = "lane");
    errors++;
    failed[figure] = 1;
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic string image(trapezoid_t t);
    return $sformatf("yb %0d h %0d xl %0d wb %0d sl %b sr %b", t.y_bottom, t.height, t.x_left,
                     t.width_bottom, t.slant_left, t.slant_right);
  endfunction

  // Queues a figure after taking its expectation from the reference
  task automatic send(figure_c f);
    reference(f);
    if (verbose) $display("cycle %0d: queued %s, drop %0d, %0d trapezoids", cycle, f.name, f.drop, f.traps.size());
    foreach (f.traps[i]) begin
      expected.push_back(f.traps[i]);
      expected_dose0.push_back(f.band.dose0);
      expected_dose1.push_back(f.band.dose1);
      expected_name.push_back(f.name);
    end
    if (f.drop) drops_expected++;
    else dones_expected++;

    // A broken input reaches the lane with one vertex moved
    if (figures_sent == break_at) begin
      $display("NOTE figure %0d (%s): broken input, vertex 0 moved one unit right", figures_sent, f.name);
      f.beats[0][23:0] = f.beats[0][23:0] + 24'd1;
    end
    figures_sent++;
    to_send.push_back(f);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (dut.trap_valid && dut.trap_ready) begin
        traps_checked++;
        last_trap_cycle = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected trapezoid %s", image(dut.trap)));
        end else begin
          if (dut.trap !== expected[0] || dut.trap_dose0 !== expected_dose0[0] || dut.trap_dose1 !== expected_dose1[0]) begin
            fail($sformatf("%s: trapezoid %s dose %0d/%0d, expected %s dose %0d/%0d", expected_name[0],
                           image(dut.trap), dut.trap_dose0, dut.trap_dose1, image(expected[0]),
                           expected_dose0[0], expected_dose1[0]), expected_name[0]);
          end
          void'(expected.pop_front());
          void'(expected_dose0.pop_front());
          void'(expected_dose1.pop_front());
          void'(expected_name.pop_front());
        end
      end
      if (fig_done) begin
        dones_seen++;
        outstanding--;
      end
      if (fig_drop) begin
        drops_seen++;
        outstanding--;
      end
      if ((outstanding > 0 || in_figure) && idle) begin
        fail("idle while a figure is held");
      end
      if (beat_valid && beat_ready) begin
        in_figure = !beat_last;
        if (beat_last) outstanding++;
      end
    end
  end

  // Lane trace
  always @(posedge clk) begin
    if (verbose && rst_n) begin
      $display("cycle %0d: A %b B %b queued %0d pairs %0d | %s %s q %0d fl %b next %b cons %0d/%0d act %0d y %0d/%0d h %0d | walk %b pair %b/%b ok %b trap %b/%b done %b drop %b",
               cycle, dut.u_loader.a_valid, dut.u_loader.b_valid, dut.u_loader.queued, dut.u_loader.pair_count,
               dut.u_sweep.state.name(), dut.u_sweep.read_state.name(), dut.u_sweep.queue_count, dut.u_sweep.flight,
               dut.u_sweep.next_ready, dut.u_sweep.consumed, dut.u_sweep.figure_count, dut.u_sweep.active,
               dut.u_sweep.y, dut.u_sweep.y_next, dut.u_sweep.height, dut.walk_valid, dut.u_sweep.pair_valid,
               dut.u_sweep.pair_single, dut.u_sweep.pair_ok, dut.trap_valid, dut.trap_ready, fig_done, fig_drop);
    end
  end

  // Coverage of the lane's cases
  int cover_span_drop;
  int cover_late_drop;
  int cover_take_drop;
  int cover_take_held;
  bit was_check_wait;
  int cover_tie_drop;
  int cover_flush;
  int cover_merge;
  int cover_sort;
  int cover_two_pass;
  int cover_full_queue;
  int cover_pair_behind;
  int cover_pair_through;
  int cover_pair_full;
  int cover_stall;
  int cover_longest;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_sweep.failing || dut.u_sweep.single_drop) cover_span_drop++;
      if (dut.u_sweep.late_fail) cover_late_drop++;
      if (dut.u_sweep.late_fail && was_check_wait) cover_take_drop++;
      was_check_wait = dut.u_sweep.check_wait;
      if (dut.u_sweep.state == dut.u_sweep.SWEEP_SETTLE && dut.list_pair_take && dut.u_sweep.walk_first
          && dut.u_sweep.records_left && dut.u_sweep.pass_holds && dut.u_sweep.hold_output) cover_take_held++;
      if (dut.u_sweep.pair_eval && dut.u_sweep.pair_checks && dut.u_sweep.order_ok
          && !(dut.u_sweep.left_tie_ok && dut.u_sweep.right_tie_ok)) cover_tie_drop++;
      if (dut.u_sweep.state == dut.u_sweep.SWEEP_FLUSH && dut.u_sweep.queue_clear) cover_flush++;
      if (dut.u_sweep.merge) cover_merge++;
      if (dut.u_sweep.state == dut.u_sweep.SWEEP_ORDER) cover_sort++;
      if (dut.u_sweep.pass_advance && dut.u_sweep.state != dut.u_sweep.SWEEP_ORDER) cover_two_pass++;
      if (dut.u_loader.queued == 3'd4 && dut.u_loader.b_valid) cover_full_queue++;
      if (dut.u_loader.pair_push && dut.u_loader.queued != 3'd0) cover_pair_behind++;
      if (dut.u_loader.pair_push && dut.pair_take && dut.u_loader.pair_count == 3'd1) cover_pair_through++;
      if (dut.u_loader.b_valid && dut.u_loader.b_pair && !dut.u_loader.pair_room) cover_pair_full++;
      if (dut.trap_valid && !dut.trap_ready) cover_stall++;
      if (32'(dut.u_sweep.active) > cover_longest) cover_longest = 32'(dut.u_sweep.active);
    end
  end

  // Slanted flag of each buffer figure, from the records written to its
  // region. A figure of horizontal edges only writes no record.
  logic [3:0] region_slanted;
  logic       expected_slanted;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.buffer_chip_enable && dut.buffer_write_enable) begin
        edge_record_t record;
        logic [1:0]   region;
        record = edge_record_t'(dut.buffer_write_data);
        region = dut.buffer_address[6:5];
        if (dut.buffer_address[4:0] == 5'd0) region_slanted[region] = 1'b0;
        if (record.slant != SLANT_VERTICAL) region_slanted[region] = 1'b1;
      end
      if (dut.head_release) begin
        expected_slanted = dut.head_count != 6'd0 && region_slanted[dut.head_region];
        if (dut.head_slanted !== expected_slanted) begin
          fail($sformatf("region %0d released with slanted %b, its %0d records give %b", dut.head_region,
                         dut.head_slanted, dut.head_count, expected_slanted));
        end
      end
    end
  end

  // Consumers of the clipper
  always @(posedge clk) begin
    shot_ready    <= stall ? 2'($urandom_range(3)) : 2'b11;
    request_ready <= stall ? 1'($urandom_range(1)) : 1'b1;
  end

  // ----------------------------------------------------------------
  // Beat driver
  // ----------------------------------------------------------------
  bit gaps;

  task automatic drive_all();
    while (to_send.size() > 0) begin
      figure_c f;
      f = to_send.pop_front();
      if (verbose) $display("cycle %0d: sending %s", cycle, f.name);
      foreach (f.beats[b]) begin
        while (gaps && $urandom_range(3) == 0) begin
          @(posedge clk);
        end
        beat_valid   <= 1'b1;
        beat         <= dealt(f.beats[b], f.band);
        beat_first   <= b == 0;
        beat_last    <= b == f.beats.size() - 1;
        beat_context <= f.band;
        @(posedge clk);
        while (!beat_ready) @(posedge clk);
        beat_valid <= 1'b0;
      end
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || outstanding > 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0 || outstanding > 0 || !idle) begin
      fail($sformatf("lane not drained: %0d trapezoids, %0d figures outstanding, idle %b",
                     expected.size(), outstanding, idle));
    end
  endtask

  // ----------------------------------------------------------------
  // Directed figures
  // ----------------------------------------------------------------
  task automatic directed();
    point_t          p [$];
    figure_context_t main;
    figure_c         f;

    main = make_band(BAND_MAIN_LOWER, BAND_MAIN_UPPER, 1);

    p = '{pt(0, 0), pt(1000, 1000), pt(0, 1000)};
    shift(p, 100, 2100);
    send(make_figure("triangle", p, main));

    p = '{pt(0, 0), pt(0, 1000), pt(1000, 1000)};
    shift(p, 100, 2100);
    send(make_figure("triangle reversed", p, main));

    p = '{pt(500, 0), pt(1000, 500), pt(500, 1000), pt(0, 500)};
    shift(p, 3000, 5000);
    send(make_figure("diamond", p, main));

    p = '{pt(0, 0), pt(300, 0), pt(300, 300), pt(200, 300), pt(200, 100), pt(100, 100), pt(100, 300), pt(0, 300)};
    shift(p, 7000, 9000);
    send(make_figure("U shape", p, main));

    p = '{pt(0, 0), pt(200, 0), pt(200, 100), pt(100, 100), pt(100, 300), pt(0, 300)};
    shift(p, 100, 20000);
    send(make_figure("L shape", p, main));

    // 32 vertices: a base and fifteen steps down to the left
    p = '{pt(0, 0), pt(1500, 0)};
    for (int k = 1; k <= 15; k++) begin
      p.push_back(pt(100 * (16 - k), 60 * k));
      p.push_back(pt(100 * (15 - k), 60 * k));
    end
    shift(p, 500, 30000);
    send(make_figure("staircase", p, main));

    // 32 edges of one span, which fill the edge list
    p = '{};
    for (int k = 0; k < 32; k++) begin
      p.push_back(pt((k < 16) ? 100 * k : 100 * (31 - k), 100 * (k % 2)));
    end
    shift(p, 2000, 31000);
    send(make_figure("32 edges in one span", p, main));

    p = '{pt(0, 0), pt(101, 101), pt(0, 101), pt(101, 0)};
    shift(p, 100, 40000);
    send(make_figure("bowtie", p, main));

    p = '{pt(0, 0), pt(0, 0), pt(400, 0), pt(400, 200), pt(400, 200), pt(0, 200), pt(0, 0)};
    shift(p, 900, 41000);
    send(make_figure("repeated vertex", p, main));

    p = '{pt(0, 0), pt(300, 100), pt(0, 100)};
    shift(p, 100, 42000);
    send(make_figure("300 by 100 edge", p, main));

    p = '{pt(0, 0), pt(300, 0), pt(300, 200), pt(0, 200)};
    shift(p, 100, 65400);
    send(make_figure("outside band", p, main));

    p = '{pt(0, 0), pt(300, 0), pt(300, 200), pt(0, 200)};
    shift(p, 100, 1900);
    send(make_figure("below band", p, main));

    p = '{pt(0, 0), pt(10, 0), pt(10, 10), pt(20, 10), pt(20, 0), pt(30, 0), pt(30, 10), pt(0, 10)};
    shift(p, 100, 43000);
    send(make_figure("one span of four edges", p, main));

    p = '{pt(0, 0), pt(20, 20), pt(0, 20), pt(20, 0), pt(40, 0), pt(40, 10), pt(45, 10), pt(45, 0)};
    shift(p, 100, 44000);
    send(make_figure("crossing on an event line", p, main));

    p = '{pt(0, 0), pt(100, 0), pt(200, 0)};
    shift(p, 100, 45000);
    send(make_figure("no area", p, main));

    p = '{pt(0, 0), pt(100, 0), pt(0, 0)};
    shift(p, 100, 45100);
    send(make_figure("two vertices", p, main));

    p = '{pt(0, 0), pt(100, 100), pt(200, 0), pt(100, -100)};
    shift(p, 100, 46000);
    send(make_figure("diamond one beat", p, main));

    p = '{pt(0, 0), pt(200, 0), pt(100, 100)};
    shift(p, 300, 47000);
    send(make_figure("apex triangle", p, main));

    // Beat format faults
    p = '{pt(0, 0), pt(300, 0), pt(300, 200), pt(0, 200)};
    shift(p, 100, 48000);
    f = make_figure("reserved bit", p, main);
    f.beats[0][64*2+60] = 1'b1;
    send(f);

    f = make_figure("eop bit", p, main);
    f.beats[0][64*1+56] = 1'b1;
    send(f);

    f = make_figure("marker bit", p, main);
    f.beats[0][64*3+55] = 1'b1;
    send(f);

    p = '{pt(0, 0), pt(300, 0), pt(300, 200)};
    shift(p, 100, 48000);
    f = make_figure("slot gap", p, main);
    f.beats[0][64*1+54] = 1'b0;
    f.beats[0][64*3 +: 64] = make_vertex(pt(100, 48200), 5);
    send(f);

    p = '{};
    for (int k = 0; k < 18; k++) begin
      p.push_back(pt(100 + 10 * k, 49000 + ((k % 2 == 0) ? 0 : 10)));
      p.push_back(pt(110 + 10 * k, 49000 + ((k % 2 == 0) ? 0 : 10)));
    end
    f = make_figure("nine beats", p, main);
    send(f);

    p = '{pt(0, 0), pt(300, 0), pt(300, 200), pt(0, 200), pt(0, 100)};
    shift(p, 100, 50000);
    f = make_figure("short middle beat", p, main);
    f.beats[0][64*3+54] = 1'b0;
    send(f);
  endtask

  // Bands change only with the lane idle, as at a band barrier
  task automatic other_bands();
    point_t p [$];
    drain(20000);
    p = '{pt(0, 0), pt(300, 0), pt(300, 200), pt(0, 200)};
    shift(p, 100, 100);
    send(make_figure("low band rectangle", p, make_band(BAND_LOW_LOWER, BAND_LOW_UPPER, 2)));
    p = '{pt(0, 0), pt(10, 0), pt(10, 2048), pt(0, 2048)};
    send(make_figure("low band full height", p, make_band(BAND_LOW_LOWER, BAND_LOW_UPPER, 2)));
    drive_all();
    drain(20000);
    p = '{pt(0, 0), pt(300, 0), pt(300, 200), pt(0, 200)};
    shift(p, 16777215 - 300, 16777215 - 200);
    send(make_figure("field corner", p, make_band(BAND_TOP_LOWER, BAND_TOP_UPPER, 3)));
    p = '{pt(0, 0), pt(63488, 63488), pt(0, 63488)};
    shift(p, 16777215 - 63488, BAND_TOP_LOWER);
    send(make_figure("top band triangle", p, make_band(BAND_TOP_LOWER, BAND_TOP_UPPER, 3)));
    drive_all();
    drain(20000);
  endtask

  // ----------------------------------------------------------------
  // A crossing right behind a held figure
  // ----------------------------------------------------------------
  // The second figure's first span is checked while the octagon's hold
  // buffer still drains its many pieces into a stalling clipper
  task automatic held_then_crossing(int count);
    point_t          p [$];
    figure_context_t band;
    band = make_band(BAND_MAIN_LOWER, BAND_MAIN_UPPER, 5);
    for (int i = 0; i < count; i++) begin
      p = '{pt(2000, 0), pt(8000, 0), pt(10000, 2000), pt(10000, 6000), pt(8000, 8000), pt(2000, 8000), pt(0, 6000), pt(0, 2000)};
      shift(p, 1000 + 12000 * i, 10000);
      send(make_figure("octagon", p, band));
      p = '{pt(0, 0), pt(100, 0), pt(0, 100), pt(0, 200), pt(100, 200), pt(100, 100)};
      shift(p, 11500 + 12000 * i, 10000);
      send(make_figure("crossing in the first span", p, band));
    end
    drive_all();
    drain(20000);
  endtask

  // ----------------------------------------------------------------
  // Random figures
  // ----------------------------------------------------------------
  function automatic void random_rectilinear(ref point_t p [$], input int corners, input longint span);
    longint xs [$];
    longint ys [$];
    p.delete();
    for (int i = 0; i < corners; i++) begin
      xs.push_back($urandom_range(0, span));
      ys.push_back($urandom_range(0, span));
    end
    for (int i = 0; i < corners; i++) begin
      p.push_back(pt(xs[i], ys[i]));
      p.push_back(pt(xs[(i + 1) % corners], ys[i]));
    end
  endfunction

  // Closed walk of axis and 45 degree moves
  function automatic void random_octilinear(ref point_t p [$], input int moves, input longint step);
    longint x;
    longint y;
    longint dx;
    longint dy;
    longint d;
    p.delete();
    x = 0;
    y = 0;
    p.push_back(pt(x, y));
    for (int i = 0; i < moves; i++) begin
      int direction;
      longint length;
      direction = $urandom_range(7);
      length    = $urandom_range(1, step);
      case (direction)
        0: x += length;
        1: begin x += length; y += length; end
        2: y += length;
        3: begin x -= length; y += length; end
        4: x -= length;
        5: begin x -= length; y -= length; end
        6: y -= length;
        default: begin x += length; y -= length; end
      endcase
      p.push_back(pt(x, y));
    end
    dx = -x;
    dy = -y;
    d  = (dx < 0 ? -dx : dx) < (dy < 0 ? -dy : dy) ? (dx < 0 ? -dx : dx) : (dy < 0 ? -dy : dy);
    x += (dx < 0) ? -d : d;
    y += (dy < 0) ? -d : d;
    p.push_back(pt(x, y));
  endfunction

  task automatic random_figures(int count);
    point_t          p [$];
    figure_context_t band;
    figure_c         f;
    for (int i = 0; i < count; i++) begin
      int kind;
      band = make_band(BAND_MAIN_LOWER, BAND_MAIN_UPPER, i % 7);
      kind = $urandom_range(99);
      if (kind < 30) begin
        longint w;
        longint h;
        w = $urandom_range(0, 1200);
        h = $urandom_range(1, 1200);
        p = '{pt(0, 0), pt(w, 0), pt(w, h), pt(0, h)};
        if ($urandom_range(1)) p = '{pt(0, 0), pt(0, h), pt(w, h), pt(w, 0)};
        shift(p, $urandom_range(0, 20000), $urandom_range(2048, 60000));
        f = make_figure($sformatf("random rectangle %0d", i), p, band);
      end else if (kind < 45) begin
        longint a;
        longint b;
        a = $urandom_range(1, 600);
        b = $urandom_range(0, 600);
        case ($urandom_range(3))
          0: p = '{pt(0, 0), pt(a + b + a, 0), pt(a + b, a), pt(a, a)};
          1: p = '{pt(0, 0), pt(a, 0), pt(a, a)};
          2: p = '{pt(a, 0), pt(a, a), pt(0, a)};
          default: p = '{pt(0, 0), pt(b, 0), pt(b + a, a), pt(a, a)};
        endcase
        shift(p, $urandom_range(0, 20000), $urandom_range(2048, 60000));
        f = make_figure($sformatf("random slanted %0d", i), p, band);
      end else if (kind < 75) begin
        random_rectilinear(p, $urandom_range(2, 16), $urandom_range(4, 800));
        shift(p, $urandom_range(0, 20000), $urandom_range(2048, 60000));
        f = make_figure($sformatf("random rectilinear %0d", i), p, band);
      end else begin
        random_octilinear(p, $urandom_range(2, 28), $urandom_range(2, 300));
        shift(p, $urandom_range(10000, 20000), $urandom_range(12000, 50000));
        f = make_figure($sformatf("random octilinear %0d", i), p, band);
      end
      if ($urandom_range(49) == 0) begin
        f.beats[0][64*0+57] = 1'b1;
      end
      send(f);
    end
  endtask

  // ----------------------------------------------------------------
  // Rectangle throughput
  // ----------------------------------------------------------------
  task automatic throughput(int count);
    point_t          p [$];
    figure_context_t band;
    longint          start;
    longint          finish;
    int              traps_before;
    band = make_band(BAND_MAIN_LOWER, BAND_MAIN_UPPER, 9);
    for (int i = 0; i < count; i++) begin
      longint w;
      longint h;
      w = $urandom_range(64, 1024);
      h = $urandom_range(64, 1024);
      p = '{pt(0, 0), pt(w, 0), pt(w, h), pt(0, h)};
      // Inside one subfield of each pass, so that each gives one shot a pass
      shift(p, 2148 + $urandom_range(0, 1848 - w), 4296 + $urandom_range(0, 1648 - h));
      send(make_figure($sformatf("throughput rectangle %0d", i), p, band));
    end
    traps_before = traps_checked;
    @(posedge clk);
    start = cycle;
    drive_all();
    drain(20000);
    finish = last_trap_cycle;
    $display("FIGURE lane_cycles_per_rectangle %0.2f (%0d rectangles, %0d trapezoids in %0d cycles)",
             real'(finish - start) / real'(count), count, traps_checked - traps_before, finish - start);
    if (real'(finish - start) / real'(count) > 4.0) begin
      fail("a rectangle takes more than 4 cycles on average");
    end
  endtask

  // ----------------------------------------------------------------
  // Reset in mid-traffic
  // ----------------------------------------------------------------
  task automatic reset_in_traffic();
    point_t          p [$];
    figure_context_t band;
    band = make_band(BAND_MAIN_LOWER, BAND_MAIN_UPPER, 4);
    for (int i = 0; i < 6; i++) begin
      random_rectilinear(p, 6, 500);
      shift(p, 1000, 3000 + 1000 * i);
      send(make_figure("before reset", p, band));
    end
    fork
      drive_all();
      begin
        repeat (25) @(posedge clk);
        rst_n <= 1'b0;
      end
    join_any
    disable fork;
    beat_valid <= 1'b0;
    repeat (4) @(posedge clk);
    to_send.delete();
    expected.delete();
    expected_dose0.delete();
    expected_dose1.delete();
    expected_name.delete();
    outstanding = 0;
    in_figure   = 0;
    drops_expected = drops_seen;
    dones_expected = dones_seen;
    rst_n <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      random_rectilinear(p, 5, 500);
      shift(p, 1000, 3000 + 1000 * i);
      send(make_figure("after reset", p, band));
    end
    drive_all();
    drain(5000);
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    int seed;
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("figures=%d", count)) count = 3000;
    if (!$value$plusargs("break_input=%d", break_at)) break_at = -1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    geometry.max_shot  = 12'd2048;
    geometry.sliver    = 8'd100;
    geometry.offset0_x = 16'd0;
    geometry.offset0_y = 16'd0;
    geometry.offset1_x = 16'd2048;
    geometry.offset1_y = 16'd2048;

    errors          = 0;
    traps_checked   = 0;
    figures_sent    = 0;
    drops_expected  = 0;
    dones_expected  = 0;
    drops_seen      = 0;
    dones_seen      = 0;
    outstanding     = 0;
    in_figure       = 0;
    cycle           = 0;
    last_trap_cycle = 0;
    stall           = 0;
    gaps            = 0;
    beat_valid      = 1'b0;
    beat            = '0;
    beat_first      = 1'b0;
    beat_last       = 1'b0;
    beat_context    = '0;
    rst_n           = 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    $display("directed figures");
    directed();
    drive_all();
    drain(20000);
    other_bands();

    $display("random figures, free running");
    random_figures(count / 2);
    drive_all();
    drain(200000);

    $display("random figures, gaps and stalls");
    stall = 1;
    gaps  = 1;
    random_figures(count / 2);
    drive_all();
    drain(400000);
    gaps  = 0;

    $display("crossings behind held figures");
    held_then_crossing(40);
    stall = 0;

    $display("rectangle throughput");
    throughput(400);

    $display("reset in traffic");
    reset_in_traffic();

    $display("cover: sweep drops %0d, late drops %0d (%0d after a settle on the take, %0d takes behind a draining hold), tie drops %0d, flushes %0d, merged starts %0d, sorts %0d, two-pass %0d, full queue %0d, pairs behind buffer figures %0d, pairs through an emptied head %0d, full pair queue %0d, trapezoid stalls %0d, longest list %0d",
             cover_span_drop, cover_late_drop, cover_take_drop, cover_take_held, cover_tie_drop, cover_flush, cover_merge, cover_sort, cover_two_pass,
             cover_full_queue, cover_pair_behind, cover_pair_through, cover_pair_full, cover_stall, cover_longest);
    if (dones_seen != dones_expected) fail($sformatf("%0d figures done, expected %0d", dones_seen, dones_expected));
    if (drops_seen != drops_expected) fail($sformatf("%0d figures dropped, expected %0d", drops_seen, drops_expected));

    $display("tb_frac_lane: %0d figures, %0d done, %0d dropped, %0d trapezoids checked",
             figures_sent, dones_seen, drops_seen, traps_checked);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", figures_sent);
      $display("PASS tb_frac_lane");
    end else begin
      $display("%0d passed, %0d failed", figures_sent - failed.num(), failed.num());
      $display("FAIL tb_frac_lane");
    end
    $finish;
  end

endmodule
