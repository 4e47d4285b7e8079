// ------------------------------------------------------------------
// frac_model_pkg.sv   reference model of the fracturer
// ------------------------------------------------------------------

package frac_model_pkg;

  import frac_pkg::*;

  localparam longint SUBFIELD  = 4096;
  localparam longint STRIPE    = 65536;
  localparam longint HALF_STEP = 2048;
  localparam longint FIELD_TOP = 64'd16777216;
  localparam int     LOWER     = 0;
  localparam int     UPPER     = 1;

  // ----------------------------------------------------------------
  // Integer helpers
  // ----------------------------------------------------------------
  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint floor_mod(longint a, longint b);
    return a - b * floor_div(a, b);
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return (a + b - 1) / b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Least line above v, lines at phase modulo pitch
  function automatic longint line_above(longint v, longint phase, longint pitch);
    return v + 1 + floor_mod(phase - v - 1, pitch);
  endfunction

  function automatic bit on_line(longint v, longint phase, longint pitch);
    return floor_mod(v - phase, pitch) == 0;
  endfunction

  // Insert into an ascending list, once
  function automatic void add_cut(ref longint cuts[$], input longint v);
    int at;
    at = cuts.size();
    for (int k = 0; k < cuts.size(); k++) begin
      if (cuts[k] == v)
        return;
      if (cuts[k] > v) begin
        at = k;
        break;
      end
    end
    cuts.insert(at, v);
  endfunction

  function automatic longint slope_rank(longint slope);
    return slope + 1;
  endfunction

  function automatic logic [1:0] slant_code(longint slant);
    if (slant > 0)
      return SLANT_RIGHT;
    if (slant < 0)
      return SLANT_LEFT;
    return SLANT_VERTICAL;
  endfunction

  // ----------------------------------------------------------------
  // Trapezoid, piece or shot
  // ----------------------------------------------------------------
  class frac_shape;
    longint      yb;
    longint      h;
    longint      xl;
    longint      wb;
    longint      sl;
    longint      sr;
    int unsigned dose;
    bit          split;
    bit          corner;
    bit          merged;

    function new(longint yb = 0, longint h = 0, longint xl = 0, longint wb = 0,
                 longint sl = 0, longint sr = 0);
      this.yb     = yb;
      this.h      = h;
      this.xl     = xl;
      this.wb     = wb;
      this.sl     = sl;
      this.sr     = sr;
      this.dose   = 0;
      this.split  = 0;
      this.corner = 0;
      this.merged = 0;
    endfunction

    function longint yt();
      return yb + h;
    endfunction

    function longint wt();
      return wb + (sr - sl) * h;
    endfunction

    function longint xtl();
      return xl + sl * h;
    endfunction

    function longint xbr();
      return xl + wb;
    endfunction

    function longint xtr();
      return xl + wb + sr * h;
    endfunction

    function longint width();
      return max2(wb, wt());
    endfunction

    function longint x_min();
      return min2(xl, xtl());
    endfunction

    function longint x_max();
      return max2(xbr(), xtr());
    endfunction

    function bit has_area();
      return (wb > 0) || (wt() > 0);
    endfunction

    // Part from y0 to y1 of the same sides
    function frac_shape slice(longint y0, longint y1);
      frac_shape part;
      part        = new(y0, y1 - y0, xl + sl * (y0 - yb), wb + (sr - sl) * (y0 - yb), sl, sr);
      part.dose   = dose;
      part.split  = split;
      part.corner = corner;
      part.merged = merged;
      return part;
    endfunction

    function string image();
      string text;
      text = $sformatf("yb %0d h %0d xl %0d wb %0d sl %0d sr %0d dose %0d", yb, h, xl, wb, sl, sr, dose);
      if (split)
        text = {text, " split"};
      if (corner)
        text = {text, " corner"};
      if (merged)
        text = {text, " merged"};
      return text;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Edge record of the sweep
  // ----------------------------------------------------------------
  class frac_edge;
    longint x_lower;
    longint y_lower;
    longint y_upper;
    longint slope;

    function new(longint x_lower, longint y_lower, longint y_upper, longint slope);
      this.x_lower = x_lower;
      this.y_lower = y_lower;
      this.y_upper = y_upper;
      this.slope   = slope;
    endfunction

    function longint x_at(longint y);
      return x_lower + slope * (y - y_lower);
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Closed stripe of one pass
  // ----------------------------------------------------------------
  class frac_stripe;
    int           index;
    logic [127:0] shots[$];

    function new(int index);
      this.index = index;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------
  class frac_model;
    int unsigned fig_count;
    int unsigned drop_count;
    int unsigned split_count;
    int unsigned merge_count;
    int unsigned corner_count;
    bit          verbose;

    // Shadow geometry and dose tables
    longint      max_shot;
    longint      sliver;
    longint      offset_x[2];
    longint      offset_y[2];
    int unsigned dose_table[2][64];

    // Band and dealing turn
    longint      band_lower;
    int          turn;

    // Figure being received
    bit           in_figure;
    logic [255:0] figure_beats[$];
    int unsigned  figure_dose[2];
    int           figure_lane;

    // Seam lists, index 2*pass + side, null when empty
    frac_shape    seam[4][SEAM_ENTRIES];

    // Shots of the current stripes and closed stripes
    logic [127:0] open_shots[2][$];
    frac_stripe   closed[2][$];

    function new();
      verbose = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < 64; k++)
          dose_table[pass][k] = 0;
      set_geometry(2048, 100, 0, 0, 2048, 2048);
      reset();
    endfunction

    // ================================================================
    // Interface
    // ================================================================
    function void reset();
      fig_count    = 0;
      drop_count   = 0;
      split_count  = 0;
      merge_count  = 0;
      corner_count = 0;
      band_lower   = 0;
      turn         = 0;
      in_figure    = 0;
      figure_beats.delete();
      for (int list = 0; list < 4; list++)
        for (int entry = 0; entry < SEAM_ENTRIES; entry++)
          seam[list][entry] = null;
      for (int pass = 0; pass < 2; pass++) begin
        open_shots[pass].delete();
        closed[pass].delete();
      end
    endfunction

    function void set_geometry(int unsigned max_shot, int unsigned sliver,
                               int unsigned offset0_x, int unsigned offset0_y,
                               int unsigned offset1_x, int unsigned offset1_y);
      this.max_shot = longint'(max_shot);
      this.sliver   = longint'(sliver);
      offset_x[0]   = longint'(offset0_x);
      offset_y[0]   = longint'(offset0_y);
      offset_x[1]   = longint'(offset1_x);
      offset_y[1]   = longint'(offset1_y);
    endfunction

    function void set_dose(int pass, int dose_class, int unsigned value);
      dose_table[pass][dose_class] = value;
    endfunction

    function void accept_beat(logic [255:0] data, bit last);
      vertex_t slot0;
      slot0 = data[63:0];

      // Marker beat
      if (!in_figure && last && slot0.marker) begin
        end_band(slot0.eop);
        return;
      end

      // First beat deals the figure and fixes its doses
      if (!in_figure) begin
        in_figure   = 1;
        figure_lane = turn;
        turn        = (turn + 1) % LANES;
        figure_beats.delete();
        figure_dose[0] = dose_table[0][slot0.dose_class];
        figure_dose[1] = dose_table[1][slot0.dose_class];
      end

      figure_beats.push_back(data);
      if (last) begin
        in_figure = 0;
        process_figure();
      end
    endfunction

    function int stripes_ready(int pass);
      return closed[pass].size();
    endfunction

    function void pop_stripe(int pass, output int stripe, output logic [127:0] shots[$]);
      frac_stripe oldest;
      shots.delete();
      stripe = 0;
      if (closed[pass].size() == 0)
        return;
      oldest = closed[pass].pop_front();
      stripe = oldest.index;
      shots  = oldest.shots;
    endfunction

    // ================================================================
    // Grid
    // ================================================================
    function bit on_vertical_line(int pass, longint x);
      return on_line(x, offset_x[pass], SUBFIELD);
    endfunction

    function bit on_horizontal_line(int pass, longint y);
      return on_line(y, offset_y[pass], SUBFIELD);
    endfunction

    function bit on_stripe_line(int pass, longint y);
      return on_line(y, offset_y[pass], STRIPE);
    endfunction

    function longint stripe_index(int pass, longint y);
      return floor_div(y - offset_y[pass], STRIPE);
    endfunction

    function longint band_upper();
      longint upper;
      upper = FIELD_TOP;
      for (int pass = 0; pass < 2; pass++)
        upper = min2(upper, line_above(band_lower, offset_y[pass], STRIPE));
      // A band that starts at the field top has no line above it. It is kept
      // empty (every vertex lies above it) until an end of pattern.
      if (band_lower >= FIELD_TOP)
        upper = FIELD_TOP;
      return upper;
    endfunction

    // ================================================================
    // Bands and stripes
    // ================================================================
    function void end_band(bit eop);
      longint upper;
      upper = band_upper();
      for (int pass = 0; pass < 2; pass++)
        if (eop || (on_stripe_line(pass, upper) && band_lower < FIELD_TOP))
          close_stripe(pass);

      if (eop) begin
        band_lower = 0;
        turn       = 0;
      end else begin
        band_lower = upper;
      end
    endfunction

    function void close_stripe(int pass);
      frac_stripe done;

      // Flush both seam lists
      for (int side = 0; side < 2; side++)
        for (int entry = 0; entry < SEAM_ENTRIES; entry++)
          if (seam[2 * pass + side][entry] != null) begin
            emit(pass, seam[2 * pass + side][entry]);
            seam[2 * pass + side][entry] = null;
          end

      done       = new(int'(stripe_index(pass, band_lower)));
      done.shots = open_shots[pass];
      open_shots[pass].delete();
      closed[pass].push_back(done);
      if (verbose)
        $display("model: pass %0d stripe %0d closed with %0d shots", pass, done.index, done.shots.size());
    endfunction

    // ================================================================
    // Figure checks
    // ================================================================
    function void process_figure();
      longint    xs[$];
      longint    ys[$];
      longint    px[$];
      longint    py[$];
      frac_shape traps[$];
      bit        drop;
      bit        marker;
      int        beats;

      drop   = 0;
      marker = 0;
      beats  = figure_beats.size();
      if (beats > 8)
        drop = 1;

      // Slot rules
      for (int b = 0; b < beats; b++) begin
        bit gap;
        gap = 0;
        for (int s = 0; s < 4; s++) begin
          vertex_t v;
          v = figure_beats[b][64 * s +: 64];
          if (v.marker)
            marker = 1;
          if (!v.valid) begin
            gap = 1;
            if (b != beats - 1 || s == 0)
              drop = 1;
          end else begin
            if (gap || v.reserved != 0 || v.eop)
              drop = 1;
            xs.push_back(longint'(v.x));
            ys.push_back(longint'(v.y));
          end
        end
      end
      if (marker)
        drop = 1;

      // Repeated vertices
      foreach (xs[i])
        if (px.size() == 0 || xs[i] != px[px.size() - 1] || ys[i] != py[py.size() - 1]) begin
          px.push_back(xs[i]);
          py.push_back(ys[i]);
        end
      while (px.size() > 1 && px[px.size() - 1] == px[0] && py[py.size() - 1] == py[0]) begin
        void'(px.pop_back());
        void'(py.pop_back());
      end
      if (px.size() < 3)
        drop = 1;

      // Edge angles and band
      if (!drop)
        foreach (px[i]) begin
          int     j;
          longint dx;
          longint dy;
          j  = (i + 1) % px.size();
          dx = px[j] - px[i];
          dy = py[j] - py[i];
          if (dx != 0 && dy != 0 && dx != dy && dx != -dy)
            drop = 1;
          if (py[i] < band_lower || py[i] > band_upper())
            drop = 1;
        end

      // Sweep order
      if (!drop)
        drop = !sweep(px, py, traps);

      if (drop) begin
        drop_count++;
        if (verbose)
          $display("model: figure dropped");
      end else begin
        fig_count++;
        foreach (traps[i])
          for (int pass = 0; pass < 2; pass++)
            clip(traps[i], pass);
      end

      // A stray marker bit ends the band like a marker beat. Its eop bit is
      // not read, since eop is read only on a marker beat.
      if (marker)
        end_band(0);
    endfunction

    // ================================================================
    // Sweep
    // ================================================================
    function bit sweep(longint px[$], longint py[$], output frac_shape traps[$]);
      frac_edge pending[$];
      frac_edge active[$];
      int       n;
      longint   y;
      longint   y_next;

      traps.delete();
      n = px.size();

      // Edge records
      for (int i = 0; i < n; i++) begin
        int       j;
        frac_edge e;
        j = (i + 1) % n;
        if (py[i] == py[j])
          continue;
        if (py[i] < py[j])
          e = new(px[i], py[i], py[j], (px[j] > px[i]) ? 1 : (px[j] < px[i]) ? -1 : 0);
        else
          e = new(px[j], py[j], py[i], (px[i] > px[j]) ? 1 : (px[i] < px[j]) ? -1 : 0);
        insert_pending(pending, e);
      end
      if (pending.size() == 0)
        return 1;

      y = pending[0].y_lower;
      forever begin
        // Leaving edges
        for (int k = active.size() - 1; k >= 0; k--)
          if (active[k].y_upper == y)
            active.delete(k);

        // Entering edges, in order of x then slope rank
        while (pending.size() > 0 && pending[0].y_lower == y)
          insert_active(active, pending.pop_front(), y);

        if (active.size() == 0 && pending.size() == 0)
          break;

        // Next event line
        y_next = FIELD_TOP * 2;
        foreach (active[k])
          y_next = min2(y_next, active[k].y_upper);
        if (pending.size() > 0)
          y_next = min2(y_next, pending[0].y_lower);

        // Parity and order checks
        if (active.size() % 2 != 0)
          return 0;
        for (int k = 0; k + 1 < active.size(); k++)
          if (active[k].x_at(y_next) > active[k + 1].x_at(y_next))
            return 0;

        // Trapezoids between edge pairs
        for (int k = 0; k + 1 < active.size(); k += 2) begin
          frac_shape t;
          t = new(y, y_next - y, active[k].x_at(y), active[k + 1].x_at(y) - active[k].x_at(y),
                  active[k].slope, active[k + 1].slope);
          if (t.has_area())
            traps.push_back(t);
        end

        y = y_next;
      end
      return 1;
    endfunction

    // Sorted by lower y, then x, then slope rank, ties kept in edge order
    function void insert_pending(ref frac_edge pending[$], input frac_edge e);
      int at;
      at = pending.size();
      for (int k = 0; k < pending.size(); k++)
        if (pending[k].y_lower > e.y_lower ||
            (pending[k].y_lower == e.y_lower && pending[k].x_lower > e.x_lower) ||
            (pending[k].y_lower == e.y_lower && pending[k].x_lower == e.x_lower &&
             slope_rank(pending[k].slope) > slope_rank(e.slope))) begin
          at = k;
          break;
        end
      pending.insert(at, e);
    endfunction

    // The list is never sorted again after an insert, so two edges that
    // cross at an event line keep their order and fail the order check.
    function void insert_active(ref frac_edge active[$], input frac_edge e, input longint y);
      int at;
      at = active.size();
      for (int k = 0; k < active.size(); k++)
        if (active[k].x_at(y) > e.x_at(y) ||
            (active[k].x_at(y) == e.x_at(y) && slope_rank(active[k].slope) > slope_rank(e.slope))) begin
          at = k;
          break;
        end
      active.insert(at, e);
    endfunction

    // ================================================================
    // Rows
    // ================================================================
    function void clip(frac_shape trap, int pass);
      longint cuts[$];
      longint line;

      // Hard cuts
      add_cut(cuts, trap.yb);
      line = line_above(trap.yb, offset_y[pass], SUBFIELD);
      while (line < trap.yt()) begin
        add_cut(cuts, line);
        line += SUBFIELD;
      end
      add_crossings(cuts, trap, trap.xl, trap.sl);
      add_crossings(cuts, trap, trap.xbr(), trap.sr);
      add_cut(cuts, trap.yt());

      // Runs into rows of equal height, taller rows lowest
      for (int k = 0; k + 1 < cuts.size(); k++) begin
        longint run;
        longint rows;
        longint base;
        longint extra;
        longint y;
        run   = cuts[k + 1] - cuts[k];
        rows  = ceil_div(run, max_shot);
        base  = run / rows;
        extra = run % rows;
        y     = cuts[k];
        for (longint r = 0; r < rows; r++) begin
          longint height;
          height = base + ((r < extra) ? 1 : 0);
          cut_row(trap.slice(y, y + height), pass);
          y += height;
        end
      end
    endfunction

    // Where a slanted side meets a vertical line of either pass
    function void add_crossings(ref longint cuts[$], input frac_shape trap, input longint x_bottom,
                                input longint slope);
      longint x_low;
      longint x_high;
      longint x;
      if (slope == 0)
        return;
      x_low  = min2(x_bottom, x_bottom + slope * trap.h);
      x_high = max2(x_bottom, x_bottom + slope * trap.h);
      x = line_above(x_low, offset_x[0], HALF_STEP);
      while (x < x_high) begin
        add_cut(cuts, trap.yb + slope * (x - x_bottom));
        x += HALF_STEP;
      end
    endfunction

    // ================================================================
    // Pieces
    // ================================================================
    function void cut_row(frac_shape row, int pass);
      longint cuts[$];
      longint least_left;
      longint greatest_right;
      bit     sliver_row;

      least_left     = row.x_min();
      greatest_right = row.x_max();

      // A row edge on a line counts even where its width is zero
      sliver_row = row.h < sliver &&
                   (on_horizontal_line(pass, row.yb) || on_horizontal_line(pass, row.yt()));

      // Vertical cuts
      for (int grid = 0; grid < 2; grid++) begin
        longint x;
        if (grid != pass && !sliver_row)
          continue;
        x = line_above(least_left, offset_x[grid], SUBFIELD);
        while (x < greatest_right) begin
          add_cut(cuts, x);
          x += SUBFIELD;
        end
      end

      // Segments
      for (int k = 0; k <= cuts.size(); k++) begin
        frac_shape segment;
        longint    left_bottom;
        longint    right_bottom;
        longint    left_slant;
        longint    right_slant;

        if (k == 0) begin
          left_bottom = row.xl;
          left_slant  = row.sl;
        end else begin
          left_bottom = cuts[k - 1];
          left_slant  = 0;
        end
        if (k == cuts.size()) begin
          right_bottom = row.xbr();
          right_slant  = row.sr;
        end else begin
          right_bottom = cuts[k];
          right_slant  = 0;
        end

        segment = new(row.yb, row.h, left_bottom, right_bottom - left_bottom, left_slant, right_slant);
        if (!segment.has_area())
          continue;
        if (segment.width() <= max_shot)
          route(segment, pass);
        else
          part_segment(segment, pass);
      end
    endfunction

    // Left wedge, core of equal pieces, right wedge
    function void part_segment(frac_shape segment, int pass);
      longint    core_left;
      longint    core_right;
      longint    pieces;
      longint    base;
      longint    extra;
      longint    x;
      frac_shape piece;

      core_left  = (segment.sl != 0) ? max2(segment.xl, segment.xtl()) : segment.xl;
      core_right = (segment.sr != 0) ? min2(segment.xbr(), segment.xtr()) : segment.xbr();

      if (segment.sl != 0) begin
        piece = new(segment.yb, segment.h, segment.xl, core_left - segment.xl, segment.sl, 0);
        route(piece, pass);
      end

      pieces = ceil_div(core_right - core_left, max_shot);
      if (pieces > 0) begin
        base  = (core_right - core_left) / pieces;
        extra = (core_right - core_left) % pieces;
        x     = core_left;
        for (longint k = 0; k < pieces; k++) begin
          longint width;
          width = base + ((k < extra) ? 1 : 0);
          piece = new(segment.yb, segment.h, x, width, 0, 0);
          route(piece, pass);
          x += width;
        end
      end

      if (segment.sr != 0) begin
        piece = new(segment.yb, segment.h, core_right, segment.xbr() - core_right, 0, segment.sr);
        route(piece, pass);
      end
    endfunction

    // ================================================================
    // Classification
    // ================================================================
    function bit touches_horizontal(frac_shape s, int pass);
      return (s.wb > 0 && on_horizontal_line(pass, s.yb)) ||
             (s.wt() > 0 && on_horizontal_line(pass, s.yt()));
    endfunction

    function bit touches_vertical(frac_shape s, int pass);
      return (s.sl == 0 && on_vertical_line(pass, s.xl)) ||
             (s.sr == 0 && on_vertical_line(pass, s.xbr()));
    endfunction

    function bit horizontal_sliver(frac_shape s, int pass);
      return touches_horizontal(s, pass) && s.h < sliver;
    endfunction

    function bit vertical_sliver(frac_shape s, int pass);
      return touches_vertical(s, pass) && s.width() < sliver;
    endfunction

    function bit is_sliver(frac_shape s, int pass);
      return horizontal_sliver(s, pass) || vertical_sliver(s, pass);
    endfunction

    // Least extent across the lines touched, FIELD_TOP when none
    function longint extent(frac_shape s, int pass);
      longint least;
      least = FIELD_TOP;
      if (touches_horizontal(s, pass))
        least = min2(least, s.h);
      if (touches_vertical(s, pass))
        least = min2(least, s.width());
      return least;
    endfunction

    // Side of the seam list for a horizontal sliver on a stripe line, or -1
    function int seam_sliver_side(frac_shape s, int pass);
      if (!horizontal_sliver(s, pass))
        return -1;
      if (s.wt() > 0 && on_stripe_line(pass, s.yt()))
        return UPPER;
      if (s.wb > 0 && on_stripe_line(pass, s.yb))
        return LOWER;
      return -1;
    endfunction

    // Side of the seam list for a piece near a seam, or -1
    function int near_seam_side(frac_shape s, int pass);
      longint stripe_bottom;
      longint above;
      longint below;
      stripe_bottom = offset_y[pass] + STRIPE * stripe_index(pass, s.yb);
      above         = stripe_bottom + STRIPE - s.yt();
      below         = s.yb - stripe_bottom;
      if (s.wt() > 0 && above > 0 && above < sliver)
        return UPPER;
      if (s.wb > 0 && below > 0 && below < sliver)
        return LOWER;
      return -1;
    endfunction

    function void route(frac_shape piece, int pass);
      int side;
      piece.dose = figure_dose[pass];

      if (!is_sliver(piece, pass)) begin
        side = near_seam_side(piece, pass);
        if (side < 0)
          emit(pass, piece);
        else
          hold(pass, side, piece);
        return;
      end

      side = seam_sliver_side(piece, pass);
      if (side >= 0 && !vertical_sliver(piece, pass))
        if (merge(pass, side, piece))
          return;

      resolve(piece, pass);
    endfunction

    // ================================================================
    // Seam lists
    // ================================================================
    // A hold takes the left end of its edge facing the stripe line, a
    // merge request the left end of the sliver's edge facing away from it
    function int seam_entry(int pass, int side, frac_shape s, bit request);
      longint edge_x;
      if (request)
        edge_x = (side == UPPER) ? s.xl : s.xtl();
      else
        edge_x = (side == UPPER) ? s.xtl() : s.xl;
      return 64 * figure_lane + int'(((edge_x - offset_x[pass]) >>> 4) & 63);
    endfunction

    function void hold(int pass, int side, frac_shape piece);
      int list;
      int entry;
      list  = 2 * pass + side;
      entry = seam_entry(pass, side, piece, 0);
      if (seam[list][entry] != null) begin
        if (verbose)
          $display("model: pass %0d list %0d entry %0d displaced", pass, side, entry);
        emit(pass, seam[list][entry]);
      end
      seam[list][entry] = piece;
    endfunction

    function bit merge(int pass, int side, frac_shape s);
      frac_shape held;
      bit        abuts;
      longint    total;

      held = seam[2 * pass + side][seam_entry(pass, side, s, 1)];
      if (held == null)
        return 0;

      if (side == UPPER)
        abuts = s.yb == held.yt() && s.xl == held.xtl() && s.wb == held.wt();
      else
        abuts = s.yt() == held.yb && s.xtl() == held.xl && s.wt() == held.wb;
      total = held.h + s.h;
      if (!abuts || held.dose != s.dose || held.sl != s.sl || held.sr != s.sr ||
          total < sliver || total > max_shot)
        return 0;

      // Upper side keeps H's lower edge, lower side takes S's lower edge
      if (side == LOWER) begin
        held.yb = s.yb;
        held.xl = s.xl;
        held.wb = s.wb;
      end
      held.h      = total;
      held.merged = 1;
      merge_count++;
      return 1;
    endfunction

    // ================================================================
    // Split and corner pieces
    // ================================================================
    function void resolve(frac_shape s, int pass);
      int        other;
      frac_shape parts[$];
      longint    line;

      other = 1 - pass;
      line  = line_above(s.yb, offset_y[other], SUBFIELD);
      if (!horizontal_sliver(s, pass) && line < s.yt()) begin
        parts.push_back(s.slice(s.yb, line));
        parts.push_back(s.slice(line, s.yt()));
      end else begin
        parts.push_back(s);
      end

      // The extents are those of the part, after the cut above
      foreach (parts[i]) begin
        if (!is_sliver(parts[i], other)) begin
          parts[i].split = 1;
          split_count++;
          emit(other, parts[i]);
        end else begin
          parts[i].corner = 1;
          corner_count++;
          if (corner_stays(parts[i], pass)) begin
            emit(pass, parts[i]);
          end else begin
            // Counted as a split shot too, since it is sent to the other pass
            parts[i].split = 1;
            split_count++;
            emit(other, parts[i]);
          end
        end
      end
    endfunction

    // A corner piece leaves on the pass where it is no seam sliver. A
    // piece on a stripe line of one pass touches no horizontal line of the
    // other, so at most one of the two tests below holds.
    function bit corner_stays(frac_shape s, int pass);
      if (seam_sliver_side(s, pass) >= 0)
        return 0;
      if (seam_sliver_side(s, 1 - pass) >= 0)
        return 1;
      return extent(s, pass) >= extent(s, 1 - pass);
    endfunction

    // ================================================================
    // Shot records
    // ================================================================
    function void emit(int pass, frac_shape s);
      if (verbose)
        $display("model: pass %0d shot %s", pass, s.image());
      open_shots[pass].push_back(shot_record(pass, s));
    endfunction

    function logic [127:0] shot_record(int pass, frac_shape s);
      shot_record_t record;
      longint       rel_x;
      longint       rel_y;
      longint       stripe;
      longint       column;
      longint       row;

      rel_x  = s.x_min() - offset_x[pass];
      rel_y  = s.yb - offset_y[pass];
      stripe = floor_div(rel_y, STRIPE);
      column = floor_div(rel_x, SUBFIELD);
      row    = floor_div(rel_y - stripe * STRIPE, SUBFIELD);

      record             = '0;
      record.corner      = s.corner;
      record.split       = s.split;
      record.merged      = s.merged;
      record.stripe      = 9'(stripe);
      record.subfield_x  = 13'(column);
      record.subfield_y  = 4'(row);
      record.corner_x    = 13'(s.xl - offset_x[pass] - column * SUBFIELD);
      record.corner_y    = 13'(rel_y - stripe * STRIPE - row * SUBFIELD);
      record.width       = 12'(s.wb);
      record.height      = 12'(s.h);
      record.slant_left  = slant_code(s.sl);
      record.slant_right = slant_code(s.sr);
      record.dose        = 17'(s.dose);
      return record;
    endfunction
  endclass

endpackage
