// ------------------------------------------------------------------
// model_tb.sv   directed and random checks of the reference model
// ------------------------------------------------------------------

module model_tb;

  import frac_pkg::*;
  import frac_model_pkg::*;

  localparam int SPLIT  = 1;
  localparam int CORNER = 2;
  localparam int MERGED = 4;

  localparam int LEFT     = -1;
  localparam int VERTICAL = 0;
  localparam int RIGHT    = 1;

  frac_model model;
  int        errors;
  int        checks;
  int        flagged[3];
  string     case_name;

  // Geometry set on the model
  longint    max_shot;
  longint    sliver;
  longint    offset_x[2];
  longint    offset_y[2];

  // ================================================================
  // Stimulus
  // ================================================================
  function automatic logic [63:0] vertex(longint x, longint y, int dose_class);
    vertex_t v;
    v            = '0;
    v.x          = 24'(x);
    v.y          = 24'(y);
    v.dose_class = 6'(dose_class);
    v.valid      = 1;
    return v;
  endfunction

  task automatic send_figure(longint xs[$], longint ys[$], int dose_class);
    logic [255:0] beat;
    int           slot;
    beat = '0;
    slot = 0;
    foreach (xs[i]) begin
      beat[64 * slot +: 64] = vertex(xs[i], ys[i], dose_class);
      slot++;
      if (slot == 4 || i == xs.size() - 1) begin
        model.accept_beat(beat, i == xs.size() - 1);
        beat = '0;
        slot = 0;
      end
    end
  endtask

  task automatic send_rectangle(longint x0, longint y0, longint x1, longint y1, int dose_class);
    send_figure('{x0, x1, x1, x0}, '{y0, y0, y1, y1}, dose_class);
  endtask

  task automatic send_marker(bit eop);
    vertex_t v;
    v        = '0;
    v.marker = 1;
    v.eop    = eop;
    model.accept_beat({192'b0, v}, 1);
  endtask

  task automatic set_geometry(longint m, longint t, longint ox0, longint oy0, longint ox1, longint oy1);
    max_shot    = m;
    sliver      = t;
    offset_x[0] = ox0;
    offset_y[0] = oy0;
    offset_x[1] = ox1;
    offset_y[1] = oy1;
    model.set_geometry(32'(m), 32'(t), 32'(ox0), 32'(oy0), 32'(ox1), 32'(oy1));
  endtask

  // Default geometry, dose class 1 at 100 and 200
  task automatic start_case(string name);
    case_name = name;
    model.reset();
    set_geometry(2048, 100, 0, 0, 2048, 2048);
    model.set_dose(0, 1, 100);
    model.set_dose(1, 1, 200);
  endtask

  // ================================================================
  // Records
  // ================================================================
  function automatic logic [1:0] slant(int s);
    return (s > 0) ? SLANT_RIGHT : (s < 0) ? SLANT_LEFT : SLANT_VERTICAL;
  endfunction

  function automatic logic [127:0] shot(int stripe, int sub_x, int sub_y, int corner_x, int corner_y,
                                        int width, int height, int sl, int sr, int dose, int flags = 0);
    shot_record_t r;
    r             = '0;
    r.split       = (flags & SPLIT) != 0;
    r.corner      = (flags & CORNER) != 0;
    r.merged      = (flags & MERGED) != 0;
    r.stripe      = 9'(stripe);
    r.subfield_x  = 13'(sub_x);
    r.subfield_y  = 4'(sub_y);
    r.corner_x    = 13'(corner_x);
    r.corner_y    = 13'(corner_y);
    r.width       = 12'(width);
    r.height      = 12'(height);
    r.slant_left  = slant(sl);
    r.slant_right = slant(sr);
    r.dose        = 17'(dose);
    return r;
  endfunction

  function automatic string image(logic [127:0] record);
    shot_record_t r;
    r = record;
    return $sformatf("stripe %0d sub (%0d,%0d) corner (%0d,%0d) w %0d h %0d slants %b/%b dose %0d flags %b%b%b",
                     $signed(r.stripe), $signed(r.subfield_x), r.subfield_y, r.corner_x, r.corner_y,
                     r.width, r.height, r.slant_left, r.slant_right, r.dose, r.split, r.corner, r.merged);
  endfunction

  // ================================================================
  // Checks
  // ================================================================
  task automatic fail(string message);
    errors++;
    $display("FAIL %s: %s", case_name, message);
  endtask

  task automatic expect_stripe(int pass, int stripe, logic [127:0] want[$]);
    logic [127:0] got[$];
    int           index;
    checks++;
    if (model.stripes_ready(pass) == 0) begin
      fail($sformatf("pass %0d stripe %0d not closed", pass, stripe));
      return;
    end
    model.pop_stripe(pass, index, got);
    if (index != stripe)
      fail($sformatf("pass %0d closed stripe %0d, expected %0d", pass, index, stripe));
    foreach (want[i]) begin
      int found;
      found = -1;
      foreach (got[k])
        if (found < 0 && got[k] === want[i])
          found = k;
      if (found < 0)
        fail($sformatf("pass %0d stripe %0d missing %s", pass, stripe, image(want[i])));
      else
        got.delete(found);
    end
    foreach (got[k])
      fail($sformatf("pass %0d stripe %0d extra %s", pass, stripe, image(got[k])));
  endtask

  task automatic expect_no_stripe(int pass);
    checks++;
    if (model.stripes_ready(pass) != 0)
      fail($sformatf("pass %0d has %0d unexpected closed stripes", pass, model.stripes_ready(pass)));
  endtask

  task automatic expect_counts(int figures, int drops, int splits, int merges, int corners);
    checks++;
    if (model.fig_count != figures || model.drop_count != drops || model.split_count != splits ||
        model.merge_count != merges || model.corner_count != corners)
      fail($sformatf("counts fig %0d drop %0d split %0d merge %0d corner %0d, expected %0d %0d %0d %0d %0d",
                     model.fig_count, model.drop_count, model.split_count, model.merge_count,
                     model.corner_count, figures, drops, splits, merges, corners));
  endtask

  // ================================================================
  // Directed cases, default geometry, M 2048, T 100
  // ================================================================
  task automatic directed_cases();
    logic [127:0] none[$];

    // Empty band closes pass 1 stripe -1
    start_case("empty band");
    send_marker(0);
    expect_no_stripe(0);
    expect_stripe(1, -1, none);
    expect_counts(0, 0, 0, 0, 0);

    // Rectangle inside one subfield of each pass
    start_case("rectangle in one subfield");
    send_marker(0);
    send_rectangle(5000, 9000, 5600, 9500, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 2, 904, 808, 600, 500, 0, 0, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 1, 2952, 2856, 600, 500, 0, 0, 200)});
    expect_no_stripe(0);
    expect_no_stripe(1);
    expect_counts(1, 0, 0, 0, 0);

    // Rectangle across x 4096 (pass 0) and 6144 (pass 1), cores in equal parts
    start_case("rectangle across vertical lines");
    send_marker(0);
    send_rectangle(3500, 9000, 6500, 9500, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 0, 2, 3500, 808, 596, 500, 0, 0, 100),
                          shot(0, 1, 2, 0, 808, 1202, 500, 0, 0, 100),
                          shot(0, 1, 2, 1202, 808, 1202, 500, 0, 0, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 1, 1452, 2856, 1322, 500, 0, 0, 200),
                          shot(0, 0, 1, 2774, 2856, 1322, 500, 0, 0, 200),
                          shot(0, 1, 1, 0, 2856, 356, 500, 0, 0, 200)});
    expect_counts(1, 0, 0, 0, 0);

    // Rectangle across y 12288 of pass 0
    start_case("rectangle across horizontal line");
    send_marker(0);
    send_rectangle(5000, 12000, 5600, 12600, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 2, 904, 3808, 600, 288, 0, 0, 100),
                          shot(0, 1, 3, 904, 0, 600, 312, 0, 0, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 2, 2952, 1760, 600, 600, 0, 0, 200)});

    // Triangle in both windings, vertical edge and +45 edge start at one vertex
    for (int winding = 0; winding < 2; winding++) begin
      start_case($sformatf("triangle winding %0d", winding));
      if (winding == 0)
        send_figure('{0, 1000, 0}, '{0, 1000, 1000}, 1);
      else
        send_figure('{0, 0, 1000}, '{0, 1000, 1000}, 1);
      send_marker(1);
      expect_stripe(0, 0, '{shot(0, 0, 0, 0, 0, 0, 1000, VERTICAL, RIGHT, 100)});
      expect_stripe(1, -1, '{shot(-1, -1, 15, 2048, 2048, 0, 1000, VERTICAL, RIGHT, 200)});
      expect_counts(1, 0, 0, 0, 0);
    end

    // Diamond on x 4096, lower corner on the right line of its subfield
    start_case("diamond");
    send_marker(0);
    send_figure('{4096, 4596, 4096, 3596}, '{9000, 9500, 10000, 9500}, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 0, 2, 4096, 808, 0, 500, LEFT, VERTICAL, 100),
                          shot(0, 1, 2, 0, 808, 0, 500, VERTICAL, RIGHT, 100),
                          shot(0, 0, 2, 3596, 1308, 500, 500, RIGHT, VERTICAL, 100),
                          shot(0, 1, 2, 0, 1308, 500, 500, VERTICAL, LEFT, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 1, 2048, 2856, 0, 500, LEFT, RIGHT, 200),
                          shot(0, 0, 1, 1548, 3356, 1000, 500, RIGHT, LEFT, 200)});
    expect_counts(1, 0, 0, 0, 0);

    // Bowtie, edges change order
    start_case("bowtie");
    send_figure('{0, 101, 0, 101}, '{0, 101, 101, 0}, 1);
    send_marker(1);
    expect_stripe(0, 0, none);
    expect_stripe(1, -1, none);
    expect_counts(0, 1, 0, 0, 0);

    // Vertical sliver 4046 to 4096 of pass 0 split to pass 1
    start_case("subfield sliver split");
    send_marker(0);
    send_rectangle(4046, 9000, 4500, 9500, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 2, 0, 808, 404, 500, 0, 0, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 1, 1998, 2856, 454, 500, 0, 0, 200),
                          shot(0, 0, 1, 1998, 2856, 50, 500, 0, 0, 100, SPLIT)});
    expect_counts(1, 0, 1, 0, 0);

    // A piece exactly T wide is no sliver
    start_case("sliver threshold");
    send_marker(0);
    send_rectangle(3996, 9000, 4500, 9500, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 0, 2, 3996, 808, 100, 500, 0, 0, 100),
                          shot(0, 1, 2, 0, 808, 404, 500, 0, 0, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 1, 1948, 2856, 504, 500, 0, 0, 200)});
    expect_counts(1, 0, 0, 0, 0);

    // Held shot 50 below 65536 takes the 50-high sliver above it
    start_case("upper merge");
    send_marker(0);
    send_figure('{5000, 5600, 5600, 5000, 5000}, '{64000, 64000, 65536, 65536, 65486}, 1);
    send_marker(0);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 15, 904, 2560, 600, 1536, 0, 0, 100, MERGED)});
    expect_stripe(0, 1, none);
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 512, 600, 1486, 0, 0, 200),
                          shot(0, 0, 15, 2952, 1998, 600, 50, 0, 0, 200)});
    expect_counts(1, 0, 0, 1, 0);

    // Merge limits, h_H + h_S = 1536 against M, and 80 against T
    for (int limit = 1536; limit >= 1535; limit--) begin
      start_case($sformatf("upper merge with M %0d", limit));
      set_geometry(longint'(limit), 100, 0, 0, 2048, 2048);
      send_marker(0);
      send_figure('{5000, 5600, 5600, 5000, 5000}, '{64000, 64000, 65536, 65536, 65486}, 1);
      send_marker(1);
      expect_stripe(1, -1, none);
      if (limit == 1536) begin
        expect_stripe(0, 0, '{shot(0, 1, 15, 904, 2560, 600, 1536, 0, 0, 100, MERGED)});
        expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 512, 600, 1486, 0, 0, 200),
                              shot(0, 0, 15, 2952, 1998, 600, 50, 0, 0, 200)});
        expect_counts(1, 0, 0, 1, 0);
      end else begin
        expect_stripe(0, 0, '{shot(0, 1, 15, 904, 2560, 600, 1486, 0, 0, 100)});
        expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 512, 600, 1486, 0, 0, 200),
                              shot(0, 0, 15, 2952, 1998, 600, 50, 0, 0, 200),
                              shot(0, 0, 15, 2952, 1998, 600, 50, 0, 0, 100, SPLIT)});
        expect_counts(1, 0, 1, 0, 0);
      end
    end

    start_case("merge below T");
    send_marker(0);
    send_figure('{5000, 5600, 5600, 5000, 5000}, '{65456, 65456, 65536, 65536, 65486}, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 15, 904, 4016, 600, 30, 0, 0, 100)});
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 1968, 600, 30, 0, 0, 200),
                          shot(0, 0, 15, 2952, 1998, 600, 50, 0, 0, 200),
                          shot(0, 0, 15, 2952, 1998, 600, 50, 0, 0, 100, SPLIT)});
    expect_counts(1, 0, 1, 0, 0);

    // Sliver narrower than the held shot does not merge and is split
    start_case("failed merge");
    send_marker(0);
    send_figure('{5000, 5600, 5600, 5500, 5500, 5000}, '{64000, 64000, 65486, 65486, 65536, 65536}, 1);
    send_marker(0);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 15, 904, 2560, 600, 1486, 0, 0, 100)});
    expect_stripe(0, 1, none);
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 512, 600, 1486, 0, 0, 200),
                          shot(0, 0, 15, 2952, 1998, 500, 50, 0, 0, 200),
                          shot(0, 0, 15, 2952, 1998, 500, 50, 0, 0, 100, SPLIT)});
    expect_counts(1, 0, 1, 0, 0);

    // Corner 6084 to 6144 by 65456 to 65536, a sliver in both passes
    start_case("corner piece");
    send_marker(0);
    send_rectangle(6084, 65456, 6600, 65536, 1);
    send_marker(1);
    expect_stripe(0, 0, none);
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 0, 15, 4036, 1968, 60, 80, 0, 0, 100, SPLIT | CORNER),
                          shot(0, 0, 15, 4036, 1968, 60, 80, 0, 0, 200, CORNER),
                          shot(0, 1, 15, 0, 1968, 456, 80, 0, 0, 100, SPLIT),
                          shot(0, 1, 15, 0, 1968, 456, 80, 0, 0, 200)});
    expect_counts(1, 0, 2, 0, 2);

    // 30 x 50 on pass 0's stripe line and pass 1's column line 2048
    start_case("corner piece on a stripe line");
    send_marker(0);
    send_marker(0);
    send_rectangle(2048, 65536, 2078, 65586, 1);
    send_marker(1);
    expect_stripe(0, 0, none);
    expect_stripe(1, -1, none);
    expect_stripe(0, 1, none);
    expect_stripe(1, 0, '{shot(0, 0, 15, 0, 2048, 30, 50, 0, 0, 100, SPLIT | CORNER),
                          shot(0, 0, 15, 0, 2048, 30, 50, 0, 0, 200, CORNER)});
    expect_counts(1, 0, 1, 0, 2);

    // L shape whose 10 x 50 foot lies on 65536 right of column line 6144
    start_case("L-shaped corner");
    send_marker(0);
    send_marker(0);
    send_figure('{5000, 6154, 6154, 5500, 5500, 5000}, '{65536, 65536, 66536, 66536, 65586, 65586}, 1);
    send_marker(1);
    expect_stripe(0, 0, none);
    expect_stripe(1, -1, none);
    expect_stripe(0, 1, '{shot(1, 1, 0, 1404, 50, 654, 950, 0, 0, 100),
                          shot(1, 1, 0, 2048, 50, 10, 950, 0, 0, 200, SPLIT)});
    expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 2048, 1144, 50, 0, 0, 100, SPLIT),
                          shot(0, 0, 15, 2952, 2048, 1144, 50, 0, 0, 200),
                          shot(0, 1, 15, 0, 2048, 10, 50, 0, 0, 100, SPLIT | CORNER),
                          shot(0, 1, 15, 0, 2048, 10, 50, 0, 0, 200, CORNER),
                          shot(0, 0, 15, 3452, 2098, 644, 950, 0, 0, 200)});
    expect_counts(1, 0, 3, 0, 2);

    // Two prongs 1024 apart share an entry, the second displaces the first
    start_case("displacement");
    send_marker(0);
    send_figure('{6200, 7724, 7724, 7224, 7224, 6700, 6700, 6200, 6200},
                '{64000, 64000, 65486, 65486, 64400, 64400, 65536, 65536, 65486}, 1);
    send_marker(0);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 15, 2104, 2560, 1524, 400, 0, 0, 100),
                          shot(0, 1, 15, 2104, 2960, 500, 1086, 0, 0, 100),
                          shot(0, 1, 15, 3128, 2960, 500, 1086, 0, 0, 100)});
    expect_stripe(0, 1, none);
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, '{shot(0, 1, 15, 56, 512, 1524, 400, 0, 0, 200),
                          shot(0, 1, 15, 56, 912, 500, 1086, 0, 0, 200),
                          shot(0, 1, 15, 1080, 912, 500, 1086, 0, 0, 200),
                          shot(0, 1, 15, 56, 1998, 500, 50, 0, 0, 200),
                          shot(0, 1, 15, 56, 1998, 500, 50, 0, 0, 100, SPLIT)});
    expect_counts(1, 0, 1, 0, 0);

    // Lower merge across figures of one lane, and a miss from another lane
    for (int fillers = 3; fillers >= 2; fillers--) begin
      start_case($sformatf("lower merge with %0d figures between", fillers));
      send_marker(0);
      send_marker(0);
      send_rectangle(5000, 65586, 5600, 66000, 1);
      for (int k = 0; k < fillers; k++)
        send_figure('{20000, 20100, 20200}, '{66000, 66000, 66000}, 1);
      send_rectangle(5000, 65536, 5600, 65586, 1);
      send_marker(1);
      expect_stripe(0, 0, none);
      expect_stripe(1, -1, none);
      if (fillers == 3) begin
        expect_stripe(0, 1, '{shot(1, 1, 0, 904, 0, 600, 464, 0, 0, 100, MERGED)});
        expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 2098, 600, 414, 0, 0, 200),
                              shot(0, 0, 15, 2952, 2048, 600, 50, 0, 0, 200)});
        expect_counts(5, 0, 0, 1, 0);
      end else begin
        expect_stripe(0, 1, '{shot(1, 1, 0, 904, 50, 600, 414, 0, 0, 100)});
        expect_stripe(1, 0, '{shot(0, 0, 15, 2952, 2098, 600, 414, 0, 0, 200),
                              shot(0, 0, 15, 2952, 2048, 600, 50, 0, 0, 200),
                              shot(0, 0, 15, 2952, 2048, 600, 50, 0, 0, 100, SPLIT)});
        expect_counts(4, 0, 1, 0, 0);
      end
    end

    // Drops, repeated vertices, and a stray marker bit that ends the band
    start_case("figure checks");
    send_figure('{0, 100, 50}, '{0, 0, 101}, 1);
    send_rectangle(5000, 1000, 5600, 2100, 1);
    begin
      logic [255:0] beat;
      beat             = '0;
      beat[63:0]       = vertex(5000, 1000, 1);
      beat[191:128]    = vertex(5600, 1000, 1);
      beat[255:192]    = vertex(5600, 1500, 1);
      model.accept_beat(beat, 0);
      beat             = '0;
      beat[63:0]       = vertex(5000, 1500, 1);
      model.accept_beat(beat, 1);
      beat             = '0;
      beat[63:0]       = vertex(5000, 1000, 1);
      beat[127:64]     = vertex(5600, 1000, 1);
      beat[191:128]    = vertex(5600, 1500, 1);
      beat[121]        = 1;
      model.accept_beat(beat, 1);
    end
    send_figure('{5000, 5000, 5600, 5600, 5000, 5000}, '{1000, 1000, 1000, 1500, 1500, 1000}, 1);
    begin
      logic [255:0] beat;
      beat          = '0;
      beat[63:0]    = vertex(5000, 1000, 1);
      beat[127:64]  = vertex(5600, 1000, 1);
      beat[191:128] = vertex(5600, 1500, 1);
      beat[255:192] = vertex(5000, 1500, 1);
      beat[247]     = 1;
      model.accept_beat(beat, 1);
    end
    expect_no_stripe(0);
    expect_stripe(1, -1, '{shot(-1, 0, 15, 2952, 3048, 600, 500, 0, 0, 200)});
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 0, 904, 1000, 600, 500, 0, 0, 100)});
    expect_stripe(1, 0, none);
    expect_counts(1, 5, 0, 0, 0);

    // End of pattern closes both passes and restarts at y 0
    start_case("end of pattern");
    send_marker(0);
    send_marker(1);
    expect_stripe(0, 0, none);
    expect_stripe(1, -1, none);
    expect_stripe(1, 0, none);
    send_rectangle(5000, 1000, 5600, 1500, 1);
    send_marker(1);
    expect_stripe(0, 0, '{shot(0, 1, 0, 904, 1000, 600, 500, 0, 0, 100)});
    expect_stripe(1, -1, '{shot(-1, 0, 15, 2952, 3048, 600, 500, 0, 0, 200)});
    expect_no_stripe(0);
    expect_no_stripe(1);
  endtask

  // ================================================================
  // Random figures against the invariants
  // ================================================================
  typedef struct packed {
    longint yb;
    longint h;
    longint xl;
    longint wb;
    longint sl;
    longint sr;
  } trapezoid_t;

  longint vertex_x[$];
  longint vertex_y[$];
  int     figure_first[$];
  int     figure_size[$];
  longint figure_dose[$];

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic bit on_line(longint v, longint phase, longint pitch);
    return floor_div(v - phase, pitch) * pitch == v - phase;
  endfunction

  function automatic longint random_range(longint low, longint high);
    if (high <= low)
      return low;
    return low + longint'($urandom_range(0, 32'(high - low)));
  endfunction

  function automatic longint slant_value(logic [1:0] code);
    return (code == SLANT_RIGHT) ? 1 : (code == SLANT_LEFT) ? -1 : 0;
  endfunction

  // Next band line above y
  function automatic longint next_band_line(longint y);
    longint line;
    line = 64'd16777216;
    for (int pass = 0; pass < 2; pass++) begin
      longint candidate;
      candidate = offset_y[pass] + 65536 * (floor_div(y - offset_y[pass], 65536) + 1);
      if (candidate < line)
        line = candidate;
    end
    return line;
  endfunction

  // Sample point (4x+1, 4y+2)/4 lies on no edge of 0, 90 or 45 degrees
  function automatic bit inside_trapezoid(trapezoid_t t, longint sx, longint sy);
    longint left;
    longint right;
    if (sy <= 4 * t.yb || sy >= 4 * (t.yb + t.h))
      return 0;
    left  = 4 * t.xl + t.sl * (sy - 4 * t.yb);
    right = 4 * (t.xl + t.wb) + t.sr * (sy - 4 * t.yb);
    return sx > left && sx < right;
  endfunction

  // Scaled x where figure f's edges cross the sample row sy
  function automatic void row_crossings(int f, longint sy, output longint crossings[$]);
    int first;
    int n;
    crossings.delete();
    first = figure_first[f];
    n     = figure_size[f];
    for (int i = 0; i < n; i++) begin
      int     lower;
      int     upper;
      longint slope;
      lower = first + i;
      upper = first + (i + 1) % n;
      if (vertex_y[lower] > vertex_y[upper]) begin
        lower = first + (i + 1) % n;
        upper = first + i;
      end
      if (sy > 4 * vertex_y[lower] && sy < 4 * vertex_y[upper]) begin
        slope = (vertex_x[upper] > vertex_x[lower]) ? 1 : (vertex_x[upper] < vertex_x[lower]) ? -1 : 0;
        crossings.push_back(4 * vertex_x[lower] + slope * (sy - 4 * vertex_y[lower]));
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Figure generators
  // ----------------------------------------------------------------
  function automatic longint event_line(longint y0, longint h);
    case ($urandom_range(0, 2))
      0:       return y0 + h - random_range(1, (sliver < h - 1) ? sliver : h - 1);
      1:       return y0 + random_range(1, (sliver < h - 1) ? sliver : h - 1);
      default: return y0 + random_range(1, h - 1);
    endcase
  endfunction

  task automatic make_rectangle(longint x0, longint y0, longint w, longint h,
                                ref longint xs[$], ref longint ys[$]);
    xs = '{x0, x0 + w, x0 + w};
    ys = '{y0, y0, y0 + h};
    // Collinear vertices on the sides make extra sweep events, often
    // within T of the top or bottom, where a sliver can merge
    if (h > 1 && $urandom_range(0, 1) == 1) begin
      xs = '{x0, x0 + w, x0 + w, x0 + w};
      ys = '{y0, y0, event_line(y0, h), y0 + h};
    end
    xs.push_back(x0);
    ys.push_back(y0 + h);
    if (h > 1 && $urandom_range(0, 1) == 1) begin
      xs.push_back(x0);
      ys.push_back(event_line(y0, h));
    end
  endtask

  task automatic make_histogram(longint x0, longint y0, longint w, longint h,
                                ref longint xs[$], ref longint ys[$]);
    longint cut[$];
    longint bottom[$];
    longint top[$];
    int     columns;
    columns = int'(random_range(1, (w < 7) ? w : 7));
    cut.push_back(x0);
    for (int i = 1; i < columns; i++)
      cut.push_back(x0 + (w * i) / longint'(columns) + random_range(0, w / longint'(2 * columns)) - w / longint'(4 * columns));
    cut.push_back(x0 + w);
    for (int i = 0; i < columns; i++) begin
      longint b;
      longint t;
      for (int attempt = 0; attempt < 20; attempt++) begin
        b = y0 + random_range(0, h - 1);
        t = b + random_range(1, y0 + h - b);
        if (i == 0 || (b < top[i - 1] && bottom[i - 1] < t))
          break;
        b = bottom[i - 1];
        t = top[i - 1];
      end
      bottom.push_back(b);
      top.push_back(t);
    end
    xs.delete();
    ys.delete();
    xs.push_back(cut[0]);
    ys.push_back(bottom[0]);
    for (int i = 1; i < columns; i++) begin
      xs.push_back(cut[i]);
      ys.push_back(bottom[i - 1]);
      xs.push_back(cut[i]);
      ys.push_back(bottom[i]);
    end
    xs.push_back(cut[columns]);
    ys.push_back(bottom[columns - 1]);
    xs.push_back(cut[columns]);
    ys.push_back(top[columns - 1]);
    for (int i = columns - 1; i >= 1; i--) begin
      xs.push_back(cut[i]);
      ys.push_back(top[i]);
      xs.push_back(cut[i]);
      ys.push_back(top[i - 1]);
    end
    xs.push_back(cut[0]);
    ys.push_back(top[0]);
  endtask

  // Lower and upper profiles of 0 and 45 degree steps, upper strictly above
  task automatic make_profile(longint x0, longint y0, longint w, longint h,
                              ref longint xs[$], ref longint ys[$]);
    longint px[$];
    longint bottom[$];
    longint top[$];
    int     steps;
    longint x;
    steps = int'(random_range(1, (w < 12) ? w : 12));
    px.push_back(x0);
    bottom.push_back(y0 + random_range(0, h - 1));
    top.push_back(bottom[0] + random_range(1, y0 + h - bottom[0]));
    x = x0;
    for (int i = 0; i < steps && x < x0 + w; i++) begin
      longint dx;
      longint b;
      longint t;
      dx = random_range(1, x0 + w - x);
      b  = bottom[i];
      t  = top[i];
      for (int attempt = 0; attempt < 10; attempt++) begin
        longint nb;
        longint nt;
        nb = bottom[i] + dx * random_range(-1, 1);
        nt = top[i] + dx * random_range(-1, 1);
        if (nb >= y0 && nt <= y0 + h && nt > nb) begin
          b = nb;
          t = nt;
          break;
        end
      end
      x += dx;
      px.push_back(x);
      bottom.push_back(b);
      top.push_back(t);
    end
    xs.delete();
    ys.delete();
    foreach (px[i]) begin
      xs.push_back(px[i]);
      ys.push_back(bottom[i]);
    end
    for (int i = px.size() - 1; i >= 0; i--) begin
      xs.push_back(px[i]);
      ys.push_back(top[i]);
    end
  endtask

  // Trapezoid or triangle with random slants
  task automatic make_trapezoid(longint x0, longint y0, longint w, longint h,
                                ref longint xs[$], ref longint ys[$]);
    longint sl;
    longint sr;
    longint height;
    longint wb;
    sl     = random_range(-1, 1);
    sr     = random_range(-1, 1);
    height = random_range(1, h);
    wb     = random_range(0, w);
    if (wb + (sr - sl) * height < 0)
      sr = sl;
    if (wb == 0 && sr == sl)
      wb = 1;
    x0 = x0 + height;
    xs = '{x0, x0 + wb, x0 + wb + sr * height, x0 + sl * height};
    ys = '{y0, y0, y0 + height, y0 + height};
  endtask

  // ----------------------------------------------------------------
  // One random case, a few figures in one band
  // ----------------------------------------------------------------
  task automatic random_case(int number, ref int shot_total);
    longint        band_lower;
    longint        band_upper;
    longint        focus_x;
    longint        grid_x;
    longint        grid_y;
    longint        step;
    longint        columns;
    longint        rows;
    longint        dose_sum[];
    int            figures;
    int            splits;
    int            corners;
    int            merges;
    int unsigned   dose_of_class[2][4];
    longint        box_x0;
    longint        box_y0;
    longint        box_x1;
    longint        box_y1;

    case_name = $sformatf("random %0d", number);
    model.reset();

    // Geometry
    begin
      longint m;
      longint t;
      longint ox0;
      longint oy0;
      m   = ($urandom_range(0, 3) == 0) ? random_range(1, 2048) : random_range(8, 400);
      t   = ($urandom_range(0, 1) == 0) ? m / 2 : random_range(0, m / 2);
      if (t > 255)
        t = 255;
      ox0 = random_range(0, 65535);
      oy0 = ($urandom_range(0, 1) == 0) ? 0 : random_range(0, 65535);
      set_geometry(m, t, ox0, oy0, (ox0 + 2048 + 4096 * random_range(0, 15)) % 65536,
                   (oy0 + 2048 + 4096 * random_range(0, 15)) % 65536);
    end
    for (int k = 0; k < 4; k++)
      for (int pass = 0; pass < 2; pass++) begin
        dose_of_class[pass][k] = $urandom_range(1, 65535);
        model.set_dose(pass, k, dose_of_class[pass][k]);
      end

    // Band of at least 16 units among the first few
    band_lower = 0;
    band_upper = next_band_line(0);
    for (int b = 0; b < 6; b++) begin
      if (band_upper - band_lower >= 16 && (b >= 3 || $urandom_range(0, 1) == 0))
        break;
      send_marker(0);
      band_lower = band_upper;
      band_upper = next_band_line(band_lower);
    end

    // Figures near one crossing of grid lines
    focus_x = offset_x[0] + 2048 * random_range(1, 8);
    vertex_x.delete();
    vertex_y.delete();
    figure_first.delete();
    figure_size.delete();
    figure_dose.delete();
    figures = int'(random_range(1, 6));
    box_x0  = 64'd1 << 40;
    box_y0  = 64'd1 << 40;
    box_x1  = 0;
    box_y1  = 0;
    for (int f = 0; f < figures; f++) begin
      longint xs[$];
      longint ys[$];
      longint w;
      longint h;
      longint x0;
      longint y0;
      int     dose_class;
      int     kind;

      w  = random_range(1, ($urandom_range(0, 2) == 0) ? 60 : 600);
      h  = random_range(1, ($urandom_range(0, 2) == 0) ? 60 : 600);
      if (h > band_upper - band_lower)
        h = band_upper - band_lower;
      case ($urandom_range(0, 2))
        0:       x0 = focus_x - random_range(0, 2 * sliver);
        1:       x0 = focus_x - w + random_range(0, 2 * sliver);
        default: x0 = focus_x - random_range(0, w);
      endcase
      case ($urandom_range(0, 4))
        0:       y0 = band_lower;
        1:       y0 = band_upper - h;
        2:       y0 = band_upper - h - random_range(0, 2 * sliver);
        3:       y0 = band_lower + random_range(0, 2 * sliver);
        default: y0 = random_range(band_lower, band_upper - h);
      endcase
      if (y0 < band_lower)
        y0 = band_lower;
      if (y0 + h > band_upper)
        y0 = band_upper - h;

      kind = $urandom_range(0, 3);
      case (kind)
        0:       make_rectangle(x0, y0, w, h, xs, ys);
        1:       make_histogram(x0, y0, w, h, xs, ys);
        2:       make_profile(x0, y0, w, h, xs, ys);
        default: make_trapezoid(x0, y0, w, h, xs, ys);
      endcase

      // Winding, start vertex and a repeated vertex
      if ($urandom_range(0, 1) == 1) begin
        longint rx[$];
        longint ry[$];
        for (int i = xs.size() - 1; i >= 0; i--) begin
          rx.push_back(xs[i]);
          ry.push_back(ys[i]);
        end
        xs = rx;
        ys = ry;
      end
      for (int r = int'(random_range(0, longint'(xs.size()) - 1)); r > 0; r--) begin
        xs.push_back(xs.pop_front());
        ys.push_back(ys.pop_front());
      end
      if ($urandom_range(0, 3) == 0 && xs.size() < 32) begin
        int at;
        at = int'(random_range(0, longint'(xs.size()) - 1));
        xs.insert(at, xs[at]);
        ys.insert(at, ys[at]);
      end

      dose_class = int'(random_range(0, 1));
      figure_first.push_back(vertex_x.size());
      figure_size.push_back(xs.size());
      foreach (xs[i]) begin
        vertex_x.push_back(xs[i]);
        vertex_y.push_back(ys[i]);
      end
      figure_dose.push_back(longint'(dose_of_class[0][dose_class]) + longint'(dose_of_class[1][dose_class]));
      foreach (xs[i]) begin
        if (xs[i] < box_x0) box_x0 = xs[i];
        if (xs[i] > box_x1) box_x1 = xs[i];
        if (ys[i] < box_y0) box_y0 = ys[i];
        if (ys[i] > box_y1) box_y1 = ys[i];
      end
      send_figure(xs, ys, dose_class);
    end
    send_marker(1);

    // Sample grid over the figures, about 200 points a side
    step    = (box_x1 - box_x0 > box_y1 - box_y0) ? box_x1 - box_x0 : box_y1 - box_y0;
    step    = step / 200 + 1;
    grid_x  = box_x0 - 1;
    grid_y  = box_y0 - 1;
    columns = (box_x1 - grid_x) / step + 2;
    rows    = (box_y1 - grid_y) / step + 2;
    dose_sum = new[int'(columns * rows)];
    foreach (dose_sum[i])
      dose_sum[i] = 0;

    // Shots of every closed stripe
    splits  = 0;
    corners = 0;
    merges  = 0;
    for (int pass = 0; pass < 2; pass++)
      while (model.stripes_ready(pass) > 0) begin
        logic [127:0] got[$];
        int           index;
        model.pop_stripe(pass, index, got);
        foreach (got[k]) begin
          shot_record_t r;
          trapezoid_t   t;
          longint       wt;
          longint       width;
          longint       column_left;
          longint       row_bottom;
          bit           sliver_shot;

          r    = got[k];
          t.sl = slant_value(r.slant_left);
          t.sr = slant_value(r.slant_right);
          t.wb = longint'(r.width);
          t.h  = longint'(r.height);
          column_left = offset_x[pass] + 4096 * longint'($signed(r.subfield_x));
          row_bottom  = offset_y[pass] + 65536 * longint'($signed(r.stripe)) + 4096 * longint'(r.subfield_y);
          t.xl  = column_left + longint'(r.corner_x);
          t.yb  = row_bottom + longint'(r.corner_y);
          wt    = t.wb + (t.sr - t.sl) * t.h;
          width = (t.wb > wt) ? t.wb : wt;
          shot_total++;
          splits  += r.split;
          corners += r.corner;
          merges  += r.merged;
          flagged[0] += r.split;
          flagged[1] += r.corner;
          flagged[2] += r.merged;

          // Record, stripe, subfield and size
          checks++;
          if (r.stripe_end || r.reserved_high != 0 || r.reserved_low != 0 || r.slant_left == 2'b10 ||
              r.slant_right == 2'b10 || int'($signed(r.stripe)) != index)
            fail($sformatf("pass %0d stripe %0d bad record %s", pass, index, image(got[k])));
          if (t.h < 1 || t.h > max_shot || width > max_shot || wt < 0 || width == 0)
            fail($sformatf("pass %0d size %s", pass, image(got[k])));
          if (r.corner_y > 4095 || r.corner_x > 4096 ||
              t.xl + (t.sl < 0 ? t.sl * t.h : 0) < column_left ||
              t.xl + t.wb + (t.sr > 0 ? t.sr * t.h : 0) > column_left + 4096 ||
              t.yb + t.h > row_bottom + 4096)
            fail($sformatf("pass %0d outside its subfield %s", pass, image(got[k])));

          // Only corner shots may be slivers
          sliver_shot = ((t.wb > 0 && on_line(t.yb, offset_y[pass], 4096)) ||
                         (wt > 0 && on_line(t.yb + t.h, offset_y[pass], 4096))) && t.h < sliver;
          sliver_shot |= ((t.sl == 0 && on_line(t.xl, offset_x[pass], 4096)) ||
                          (t.sr == 0 && on_line(t.xl + t.wb, offset_x[pass], 4096))) && width < sliver;
          if (sliver_shot && !r.corner)
            fail($sformatf("pass %0d unflagged sliver %s", pass, image(got[k])));

          // No seam sliver leaves, flagged or not
          checks++;
          if (t.h < sliver && ((t.wb > 0 && on_line(t.yb, offset_y[pass], 65536)) ||
                               (wt > 0 && on_line(t.yb + t.h, offset_y[pass], 65536))))
            fail($sformatf("pass %0d seam sliver %s", pass, image(got[k])));

          // Dose sum over the sample points in the shot's box
          for (longint i = floor_div(t.xl - t.h - grid_x, step); i <= (t.xl + t.wb + t.h - grid_x) / step + 1; i++)
            for (longint j = floor_div(t.yb - grid_y, step); j <= (t.yb + t.h - grid_y) / step + 1; j++)
              if (i >= 0 && i < columns && j >= 0 && j < rows &&
                  inside_trapezoid(t, 4 * (grid_x + i * step) + 1, 4 * (grid_y + j * step) + 2))
                dose_sum[j * columns + i] += longint'(r.dose);
        end
      end

    // Expected dose by the even-odd rule along each sample row
    checks++;
    for (longint j = 0; j < rows && errors == 0; j++) begin
      longint sy;
      longint crossings[6][$];
      sy = 4 * (grid_y + j * step) + 2;
      for (int f = 0; f < figures; f++)
        row_crossings(f, sy, crossings[f]);
      for (longint i = 0; i < columns; i++) begin
        longint sx;
        longint expected;
        sx       = 4 * (grid_x + i * step) + 1;
        expected = 0;
        for (int f = 0; f < figures; f++) begin
          int right;
          right = 0;
          for (int k = 0; k < crossings[f].size(); k++)
            if (crossings[f][k] > sx)
              right++;
          if (right % 2 == 1)
            expected += figure_dose[f];
        end
        if (dose_sum[j * columns + i] != expected) begin
          fail($sformatf("dose %0d at (%0.2f, %0.2f), expected %0d", dose_sum[j * columns + i],
                         (sx - 1) / 4.0, (sy - 2) / 4.0 + 0.5, expected));
          break;
        end
      end
    end

    checks++;
    if (model.fig_count != figures || model.drop_count != 0 || model.split_count != splits ||
        model.corner_count != corners || model.merge_count != merges)
      fail($sformatf("counts fig %0d drop %0d split %0d corner %0d merge %0d, shots say %0d %0d %0d %0d",
                     model.fig_count, model.drop_count, model.split_count, model.corner_count,
                     model.merge_count, figures, splits, corners, merges));

    if (errors != 0) begin
      $display("  geometry M %0d T %0d offsets (%0d,%0d) (%0d,%0d) band %0d to %0d", max_shot, sliver,
               offset_x[0], offset_y[0], offset_x[1], offset_y[1], band_lower, band_upper);
      foreach (figure_first[f]) begin
        string text;
        text = "";
        for (int i = figure_first[f]; i < figure_first[f] + figure_size[f]; i++)
          text = {text, $sformatf(" (%0d,%0d)", vertex_x[i], vertex_y[i])};
        $display("  figure %0d:%s", f, text);
      end
    end
  endtask

  // ================================================================
  // Run
  // ================================================================
  initial begin
    int cases;
    int ran;
    int seed;
    int shot_total;

    errors     = 0;
    checks     = 0;
    shot_total = 0;
    cases      = 400;
    seed       = 1;
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();

    directed_cases();
    $display("model_tb: directed cases done, %0d checks, %0d errors", checks, errors);

    ran = 0;
    for (int n = 0; n < cases && errors == 0; n++) begin
      random_case(n, shot_total);
      ran++;
    end
    $display("model_tb: %0d random cases, %0d shots (%0d split, %0d corner, %0d merged), %0d checks, %0d errors",
             ran, shot_total, flagged[0], flagged[1], flagged[2], checks, errors);

    if (errors != 0)
      $fatal(1, "MODEL TB FAIL");
    $display("MODEL TB PASS");
    $finish;
  end

endmodule
