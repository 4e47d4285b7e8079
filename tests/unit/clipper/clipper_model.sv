// ------------------------------------------------------------------
// clipper_model.sv   reference model and checks of the clipper
// ------------------------------------------------------------------

// The model is a class because Verilator inlines module functions at every
// call, which makes the nested model too large to compile.
package clipper_model_pkg;
  import frac_pkg::*;

  typedef struct {
    longint x;
    longint y;
    longint wb;
    longint h;
    int     sl;
    int     sr;
  } shape_t;

  typedef struct {
    int     tag;
    piece_t piece;
  } expected_shot_t;

  typedef struct {
    int            tag;
    bank_request_t request;
  } expected_request_t;

  typedef struct {
    trapezoid_t trap;
    bit         checked;
  } sent_t;

  // Kind: 0 shot, 1 hold, 2 merge request
  typedef struct {
    int     source;
    int     grid;
    int     kind;
    piece_t piece;
  } received_t;

  typedef struct {
    int            tag;
    bank_request_t request;
  } logged_request_t;

  class clipper_model;

    geometry_t         geometry;
    int                lane;
    int                errors;
    longint            cycle;

    // Shots by port and by source: 0 fractured on the port's pass, 1 split from the other
    expected_shot_t    expected_shots [2][2][$];
    expected_request_t expected_requests [2][$];

    sent_t             sent [$];
    received_t         received [int][$];
    logged_request_t   request_log [$];
    int                count_shots [2][2];
    int                count_requests [2];

    // Totals over the run, to show what the random cases reached
    int                total_shots;
    int                total_splits;
    int                total_corners;
    int                total_holds;
    int                total_merges;
    int                total_cut_slivers;
    int                total_wedges;
    int                total_parted;

    function new(input int lane_id);
      lane              = lane_id;
      errors            = 0;
      cycle             = 0;
      total_shots       = 0;
      total_splits      = 0;
      total_corners     = 0;
      total_holds       = 0;
      total_merges      = 0;
      total_cut_slivers = 0;
      total_wedges      = 0;
      total_parted      = 0;
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    // --------------------------------------------------------------
    // Grid and shape helpers
    // --------------------------------------------------------------
    static function longint floor_mod(input longint value, input longint modulus);
      longint remainder;
      remainder = value % modulus;
      if (remainder < 0) begin
        remainder = remainder + modulus;
      end
      return remainder;
    endfunction

    static function longint min2(input longint a, input longint b);
      return (a < b) ? a : b;
    endfunction

    static function longint max2(input longint a, input longint b);
      return (a > b) ? a : b;
    endfunction

    static function int slope_of(input logic [1:0] code);
      case (code)
        SLANT_RIGHT: return 1;
        SLANT_LEFT:  return -1;
        default:     return 0;
      endcase
    endfunction

    static function logic [1:0] code_of(input int slope);
      if (slope > 0) begin
        return SLANT_RIGHT;
      end
      if (slope < 0) begin
        return SLANT_LEFT;
      end
      return SLANT_VERTICAL;
    endfunction

    static function longint top_width(input shape_t s);
      return s.wb + (s.sr - s.sl) * s.h;
    endfunction

    static function longint shape_width(input shape_t s);
      return max2(s.wb, top_width(s));
    endfunction

    static function piece_t make_piece(input shape_t s, input logic [15:0] dose, input bit split, input bit corner);
      piece_t result;
      result.x_left       = s.x[23:0];
      result.y_bottom     = s.y[23:0];
      result.width_bottom = s.wb[11:0];
      result.height       = s.h[11:0];
      result.slant_left   = code_of(s.sl);
      result.slant_right  = code_of(s.sr);
      result.dose         = {1'b0, dose};
      result.split        = split;
      result.corner       = corner;
      result.merged       = 1'b0;
      return result;
    endfunction

    static function shape_t shape_of(input piece_t p);
      shape_t s;
      s.x  = longint'(p.x_left);
      s.y  = longint'(p.y_bottom);
      s.wb = longint'(p.width_bottom);
      s.h  = longint'(p.height);
      s.sl = slope_of(p.slant_left);
      s.sr = slope_of(p.slant_right);
      return s;
    endfunction

    static function shape_t shape_of_trapezoid(input trapezoid_t t);
      shape_t s;
      s.x  = longint'(t.x_left);
      s.y  = longint'(t.y_bottom);
      s.wb = longint'(t.width_bottom);
      s.h  = longint'(t.height);
      s.sl = slope_of(t.slant_left);
      s.sr = slope_of(t.slant_right);
      return s;
    endfunction

    static function bit has_area(input trapezoid_t t);
      return t.height != 0 && !(t.width_bottom == 0 && t.slant_left == t.slant_right);
    endfunction

    static function string piece_text(input piece_t p);
      return $sformatf("x %0d y %0d wb %0d h %0d sl %b sr %b dose %h split %b corner %b merged %b",
                       p.x_left, p.y_bottom, p.width_bottom, p.height, p.slant_left, p.slant_right,
                       p.dose, p.split, p.corner, p.merged);
    endfunction

    function longint pass_x(input int pass);
      return (pass == 0) ? longint'(geometry.offset0_x) : longint'(geometry.offset1_x);
    endfunction

    function longint pass_y(input int pass);
      return (pass == 0) ? longint'(geometry.offset0_y) : longint'(geometry.offset1_y);
    endfunction

    function bit on_horizontal(input int pass, input longint y);
      return floor_mod(y - pass_y(pass), 4096) == 0;
    endfunction

    function bit on_vertical(input int pass, input longint x);
      return floor_mod(x - pass_x(pass), 4096) == 0;
    endfunction

    function bit on_stripe(input int pass, input longint y);
      return floor_mod(y - pass_y(pass), 65536) == 0;
    endfunction

    function bit touches_horizontal(input int pass, input shape_t s);
      return (s.wb > 0 && on_horizontal(pass, s.y)) || (top_width(s) > 0 && on_horizontal(pass, s.y + s.h));
    endfunction

    function bit touches_vertical(input int pass, input shape_t s);
      return (s.sl == 0 && on_vertical(pass, s.x)) || (s.sr == 0 && on_vertical(pass, s.x + s.wb));
    endfunction

    // Least extent across the touched lines, or -1 when none is touched
    function longint least_extent(input int pass, input shape_t s);
      longint extent;
      extent = -1;
      if (touches_horizontal(pass, s)) begin
        extent = s.h;
      end
      if (touches_vertical(pass, s)) begin
        extent = (extent < 0) ? shape_width(s) : min2(extent, shape_width(s));
      end
      return extent;
    endfunction

    function bit is_sliver(input int pass, input shape_t s);
      longint extent;
      extent = least_extent(pass, s);
      return extent >= 0 && extent < longint'(geometry.sliver);
    endfunction

    // A horizontal sliver whose touching edge lies on a stripe line
    function bit is_seam_sliver(input int pass, input shape_t s);
      if (s.h >= longint'(geometry.sliver)) begin
        return 1'b0;
      end
      return (s.wb > 0 && on_stripe(pass, s.y)) || (top_width(s) > 0 && on_stripe(pass, s.y + s.h));
    endfunction

    // --------------------------------------------------------------
    // Outcomes
    // --------------------------------------------------------------
    // One sliver part S' of pass p: its pass and piece
    function void resolve_part(input int pass, input shape_t s, input logic [15:0] dose,
                               output int out_pass, output piece_t out_piece);
      int other;
      bit stays;
      other = 1 - pass;
      if (!is_sliver(other, s)) begin
        out_pass  = other;
        out_piece = make_piece(s, dose, 1'b1, 1'b0);
        return;
      end

      // A corner piece leaves on the pass where it is no seam sliver, else by extent
      if (is_seam_sliver(pass, s)) begin
        stays = 1'b0;
      end else if (is_seam_sliver(other, s)) begin
        stays = 1'b1;
      end else begin
        stays = least_extent(pass, s) >= least_extent(other, s);
      end
      out_pass  = stays ? pass : other;
      out_piece = make_piece(s, dose, !stays, 1'b1);
    endfunction

    function void push_shot(input int tag, input int port, input piece_t p);
      expected_shot_t item;
      item.tag   = tag;
      item.piece = p;
      expected_shots[port][p.split ? 1 : 0].push_back(item);
    endfunction

    function logic [7:0] entry_of(input int pass, input longint xe);
      longint offset;
      offset = floor_mod((xe - pass_x(pass)) >>> 4, 64);
      return {lane[1:0], offset[5:0]};
    endfunction

    function void model_piece(input int tag, input int pass, input shape_t s, input logic [15:0] dose);
      longint            wt;
      longint            threshold;
      longint            top;
      longint            line;
      longint            below;
      longint            above;
      bit                horizontal;
      bit                vertical;
      bit                seam_upper;
      bit                seam_lower;
      bit                near_upper;
      bit                near_lower;
      int                out_pass;
      piece_t            out_piece;
      expected_request_t item;
      shape_t            lower;
      shape_t            upper;
      int                other;

      other      = 1 - pass;
      wt         = top_width(s);
      top        = s.y + s.h;
      threshold  = longint'(geometry.sliver);
      horizontal = touches_horizontal(pass, s) && s.h < threshold;
      vertical   = touches_vertical(pass, s) && shape_width(s) < threshold;
      seam_upper = horizontal && wt > 0 && on_stripe(pass, top);
      seam_lower = horizontal && s.wb > 0 && on_stripe(pass, s.y);
      above      = floor_mod(pass_y(pass) - top, 65536);
      below      = floor_mod(s.y - pass_y(pass), 65536);
      near_upper = wt > 0 && above > 0 && above < threshold;
      near_lower = s.wb > 0 && below > 0 && below < threshold;

      item.tag                   = tag;
      item.request.bank          = {pass[0], 1'b0};
      item.request.fallback      = make_piece(s, dose, 1'b0, 1'b0);
      item.request.fallback_pass = pass[0];
      item.request.piece         = make_piece(s, dose, 1'b0, 1'b0);

      if (!horizontal && !vertical) begin
        if (near_upper || near_lower) begin
          item.request.merge   = 1'b0;
          item.request.bank[0] = near_upper;
          item.request.entry   = entry_of(pass, near_upper ? s.x + s.sl * s.h : s.x);
          expected_requests[pass].push_back(item);
        end else begin
          push_shot(tag, pass, make_piece(s, dose, 1'b0, 1'b0));
        end
      end else if ((seam_upper || seam_lower) && !vertical) begin
        resolve_part(pass, s, dose, out_pass, out_piece);
        item.request.merge         = 1'b1;
        item.request.bank[0]       = seam_upper;
        item.request.entry         = entry_of(pass, seam_upper ? s.x : s.x + s.sl * s.h);
        item.request.fallback_pass = out_pass[0];
        item.request.fallback      = out_piece;
        expected_requests[pass].push_back(item);
      end else begin
        // A vertical sliver is first cut at a horizontal line of the other pass inside it
        line = s.y + 1 + floor_mod(pass_y(other) - (s.y + 1), 4096);
        if (!horizontal && vertical && line < top) begin
          total_cut_slivers++;
          lower    = s;
          lower.h  = line - s.y;
          upper    = s;
          upper.y  = line;
          upper.x  = s.x + s.sl * lower.h;
          upper.wb = top_width(lower);
          upper.h  = top - line;
          resolve_part(pass, lower, dose, out_pass, out_piece);
          push_shot(tag, out_pass, out_piece);
          resolve_part(pass, upper, dose, out_pass, out_piece);
          push_shot(tag, out_pass, out_piece);
        end else begin
          resolve_part(pass, s, dose, out_pass, out_piece);
          push_shot(tag, out_pass, out_piece);
        end
      end
    endfunction

    // --------------------------------------------------------------
    // Rows and pieces
    // --------------------------------------------------------------
    function void model_parts(input int tag, input int pass, input longint x, input longint y,
                              input longint width, input longint height, input logic [15:0] dose);
      longint count;
      longint size;
      longint extra;
      shape_t s;
      if (width == 0) begin
        return;
      end
      count = (width + longint'(geometry.max_shot) - 1) / longint'(geometry.max_shot);
      size  = width / count;
      extra = width % count;
      s.x   = x;
      s.y   = y;
      s.h   = height;
      s.sl  = 0;
      s.sr  = 0;
      for (longint i = 0; i < count; i++) begin
        s.wb = size + ((i < extra) ? 1 : 0);
        model_piece(tag, pass, s, dose);
        s.x = s.x + s.wb;
      end
    endfunction

    function void model_row(input int tag, input int pass, input trapezoid_t t, input logic [15:0] dose,
                            input longint y, input longint height);
      longint left_bottom;
      longint left_top;
      longint right_bottom;
      longint right_top;
      longint low;
      longint high;
      longint cuts [$];
      longint x;
      bit     sliver_row;
      int     sl;
      int     sr;
      int     segments;
      longint segment_left_bottom;
      longint segment_left_top;
      longint segment_right_bottom;
      longint segment_right_top;
      int     segment_sl;
      int     segment_sr;
      longint core_left;
      longint core_right;
      shape_t s;

      sl           = slope_of(t.slant_left);
      sr           = slope_of(t.slant_right);
      left_bottom  = longint'(t.x_left) + sl * (y - longint'(t.y_bottom));
      left_top     = left_bottom + sl * height;
      right_bottom = longint'(t.x_left) + longint'(t.width_bottom) + sr * (y - longint'(t.y_bottom));
      right_top    = right_bottom + sr * height;
      low          = min2(left_bottom, left_top);
      high         = max2(right_bottom, right_top);
      sliver_row   = height < longint'(geometry.sliver) && (on_horizontal(pass, y) || on_horizontal(pass, y + height));

      for (int grid = 0; grid < 2; grid++) begin
        if (grid == pass || sliver_row) begin
          x = low + 1 + floor_mod(pass_x(grid) - (low + 1), 4096);
          while (x < high) begin
            cuts.push_back(x);
            x = x + 4096;
          end
        end
      end
      cuts.sort();

      segments = cuts.size() + 1;
      for (int j = 0; j < segments; j++) begin
        segment_left_bottom  = (j == 0) ? left_bottom : cuts[j-1];
        segment_left_top     = (j == 0) ? left_top : cuts[j-1];
        segment_right_bottom = (j == segments - 1) ? right_bottom : cuts[j];
        segment_right_top    = (j == segments - 1) ? right_top : cuts[j];
        segment_sl           = (j == 0) ? sl : 0;
        segment_sr           = (j == segments - 1) ? sr : 0;
        s.y = y;
        s.h = height;
        if (max2(segment_right_bottom - segment_left_bottom, segment_right_top - segment_left_top) <= longint'(geometry.max_shot)) begin
          s.x  = segment_left_bottom;
          s.wb = segment_right_bottom - segment_left_bottom;
          s.sl = segment_sl;
          s.sr = segment_sr;
          model_piece(tag, pass, s, dose);
        end else begin
          core_left  = (segment_sl != 0) ? max2(segment_left_bottom, segment_left_top) : segment_left_bottom;
          core_right = (segment_sr != 0) ? min2(segment_right_bottom, segment_right_top) : segment_right_bottom;
          total_wedges += ((segment_sl != 0) ? 1 : 0) + ((segment_sr != 0) ? 1 : 0);
          if (segment_sl != 0) begin
            s.x  = segment_left_bottom;
            s.wb = core_left - segment_left_bottom;
            s.sl = segment_sl;
            s.sr = 0;
            model_piece(tag, pass, s, dose);
          end
          model_parts(tag, pass, core_left, y, core_right - core_left, height, dose);
          if (segment_sr != 0) begin
            s.x  = core_right;
            s.wb = segment_right_bottom - core_right;
            s.sl = 0;
            s.sr = segment_sr;
            model_piece(tag, pass, s, dose);
          end
        end
      end
    endfunction

    function bit on_either_vertical(input longint x);
      return on_vertical(0, x) || on_vertical(1, x);
    endfunction

    function void model_pass(input int tag, input int pass, input trapezoid_t t, input logic [15:0] dose);
      longint bottom;
      longint top;
      longint cuts [$];
      longint run;
      longint rows;
      longint size;
      longint extra;
      longint y;
      longint height;
      int     sl;
      int     sr;
      bit     hard;

      sl     = slope_of(t.slant_left);
      sr     = slope_of(t.slant_right);
      bottom = longint'(t.y_bottom);
      top    = bottom + longint'(t.height);
      cuts.push_back(bottom);
      for (longint v = bottom + 1; v < top; v++) begin
        hard = on_horizontal(pass, v);
        if (sl != 0 && on_either_vertical(longint'(t.x_left) + sl * (v - bottom))) begin
          hard = 1'b1;
        end
        if (sr != 0 && on_either_vertical(longint'(t.x_left) + longint'(t.width_bottom) + sr * (v - bottom))) begin
          hard = 1'b1;
        end
        if (hard) begin
          cuts.push_back(v);
        end
      end
      cuts.push_back(top);

      for (int i = 0; i + 1 < cuts.size(); i++) begin
        run   = cuts[i+1] - cuts[i];
        rows  = (run + longint'(geometry.max_shot) - 1) / longint'(geometry.max_shot);
        total_parted += (rows > 1) ? 1 : 0;
        size  = run / rows;
        extra = run % rows;
        y     = cuts[i];
        for (longint r = 0; r < rows; r++) begin
          height = size + ((r < extra) ? 1 : 0);
          model_row(tag, pass, t, dose, y, height);
          y = y + height;
        end
      end
    endfunction

    // Record a trapezoid and expect its outcomes, returning its tag
    function int add(input trapezoid_t t, input logic [15:0] dose0, input logic [15:0] dose1);
      sent_t item;
      int    tag;
      tag          = sent.size();
      item.trap    = t;
      item.checked = 1'b0;
      sent.push_back(item);
      if (has_area(t)) begin
        model_pass(tag, 0, t, dose0);
        model_pass(tag, 1, t, dose1);
      end
      return tag;
    endfunction

    // --------------------------------------------------------------
    // Comparison of what the clipper sends
    // --------------------------------------------------------------
    function void take_shot(input int port, input piece_t p);
      int             source;
      expected_shot_t item;
      received_t      got;
      source = p.split ? 1 : 0;
      count_shots[port][source]++;
      total_shots++;
      total_splits += p.split ? 1 : 0;
      total_corners += p.corner ? 1 : 0;
      if (expected_shots[port][source].size() == 0) begin
        fail($sformatf("unexpected shot on port %0d: %s", port, piece_text(p)));
        return;
      end
      item = expected_shots[port][source].pop_front();
      if (item.piece !== p) begin
        fail($sformatf("port %0d source %0d got %s", port, source, piece_text(p)));
        fail($sformatf("port %0d source %0d exp %s", port, source, piece_text(item.piece)));
      end
      got.source = source ? 1 - port : port;
      got.grid   = port;
      got.kind   = 0;
      got.piece  = p;
      received[item.tag].push_back(got);
    endfunction

    function void take_request(input bank_request_t r);
      int                pass;
      expected_request_t item;
      received_t         got;
      logged_request_t   logged;
      bit                same;
      pass = int'(r.bank[1]);
      count_requests[pass]++;
      total_holds += r.merge ? 0 : 1;
      total_merges += r.merge ? 1 : 0;
      if (expected_requests[pass].size() == 0) begin
        fail($sformatf("unexpected request of pass %0d: %s", pass, piece_text(r.piece)));
        return;
      end
      item = expected_requests[pass].pop_front();
      same = r.merge === item.request.merge && r.bank === item.request.bank && r.entry === item.request.entry
          && r.piece === item.request.piece;
      if (r.merge) begin
        same = same && r.fallback_pass === item.request.fallback_pass && r.fallback === item.request.fallback;
      end
      if (!same) begin
        fail($sformatf("request got merge %b bank %0d entry %0d piece %s fallback %0d %s", r.merge, r.bank, r.entry,
                       piece_text(r.piece), r.fallback_pass, piece_text(r.fallback)));
        fail($sformatf("request exp merge %b bank %0d entry %0d piece %s fallback %0d %s", item.request.merge,
                       item.request.bank, item.request.entry, piece_text(item.request.piece),
                       item.request.fallback_pass, piece_text(item.request.fallback)));
      end
      got.source = pass;
      got.grid   = pass;
      got.kind   = r.merge ? 2 : 1;
      got.piece  = r.piece;
      received[item.tag].push_back(got);
      logged.tag     = item.tag;
      logged.request = r;
      request_log.push_back(logged);
      // The fallback leaves whenever the merge fails
      if (r.merge) begin
        check_placement(int'(r.fallback_pass), r.fallback, "fallback");
        if (is_seam_sliver(int'(r.fallback_pass), shape_of(r.fallback))) begin
          fail($sformatf("fallback is a seam sliver of pass %0d: %s", r.fallback_pass, piece_text(r.fallback)));
        end
      end
    endfunction

    function int expected_left();
      int left;
      left = 0;
      for (int k = 0; k < 2; k++) begin
        left += expected_shots[k][0].size() + expected_shots[k][1].size() + expected_requests[k].size();
      end
      return left;
    endfunction

    function void clear_counts();
      for (int k = 0; k < 2; k++) begin
        count_shots[k][0] = 0;
        count_shots[k][1] = 0;
        count_requests[k] = 0;
      end
    endfunction

    // --------------------------------------------------------------
    // Invariants: placement, size, slivers, tiling of each pass
    // --------------------------------------------------------------
    function void check_placement(input int grid, input piece_t p, input string what);
      shape_t s;
      longint low;
      longint high;
      s    = shape_of(p);
      low  = min2(s.x, s.x + s.sl * s.h);
      high = max2(s.x + s.wb, s.x + s.wb + s.sr * s.h);
      if (high <= low || s.h <= 0) begin
        fail($sformatf("%s has no area: %s", what, piece_text(p)));
        return;
      end
      if ((low - pass_x(grid)) >>> 12 != (high - 1 - pass_x(grid)) >>> 12) begin
        fail($sformatf("%s crosses a vertical line of pass %0d: %s", what, grid, piece_text(p)));
      end
      if ((s.y - pass_y(grid)) >>> 12 != (s.y + s.h - 1 - pass_y(grid)) >>> 12) begin
        fail($sformatf("%s crosses a horizontal line of pass %0d: %s", what, grid, piece_text(p)));
      end
      if (shape_width(s) > longint'(geometry.max_shot) || s.h > longint'(geometry.max_shot)) begin
        fail($sformatf("%s exceeds M: %s", what, piece_text(p)));
      end
      if (top_width(s) < 0) begin
        fail($sformatf("%s has a negative top width: %s", what, piece_text(p)));
      end
    endfunction

    // Points are given four times finer, at odd x and y = 2 mod 4, so none lies on an edge
    static function bit point_inside(input shape_t s, input longint px, input longint py);
      longint dy;
      if (py <= 4 * s.y || py >= 4 * (s.y + s.h)) begin
        return 1'b0;
      end
      dy = py - 4 * s.y;
      return px > 4 * s.x + s.sl * dy && px < 4 * (s.x + s.wb) + s.sr * dy;
    endfunction

    function void check_tiling(input int tag);
      shape_t    whole;
      shape_t    s;
      received_t got [$];
      longint    area [2];
      longint    whole_area;
      longint    low;
      longint    high;
      longint    px;
      longint    py;
      int        covered;

      whole      = shape_of_trapezoid(sent[tag].trap);
      whole_area = (whole.wb + top_width(whole)) * whole.h;
      area[0]    = 0;
      area[1]    = 0;
      if (received.exists(tag)) begin
        got = received[tag];
      end

      foreach (got[i]) begin
        s = shape_of(got[i].piece);
        area[got[i].source] += (s.wb + top_width(s)) * s.h;
        check_placement(got[i].grid, got[i].piece, "piece");
        // Only corner shots and merge requests may be slivers of their grid
        if (got[i].kind != 2 && !got[i].piece.corner && is_sliver(got[i].grid, s)) begin
          fail($sformatf("sliver outside a merge request or corner shot: %s", piece_text(got[i].piece)));
        end
        if (got[i].kind != 2 && is_seam_sliver(got[i].grid, s)) begin
          fail($sformatf("seam sliver of pass %0d leaves: %s", got[i].grid, piece_text(got[i].piece)));
        end
      end

      for (int pass = 0; pass < 2; pass++) begin
        if (area[pass] != whole_area) begin
          fail($sformatf("trapezoid %0d pass %0d area %0d, expected %0d", tag, pass, area[pass], whole_area));
        end
      end

      low  = min2(whole.x, whole.x + whole.sl * whole.h);
      high = max2(whole.x + whole.wb, whole.x + whole.wb + whole.sr * whole.h);
      for (int sample = 0; sample < 64; sample++) begin
        px = 4 * (low - 2 + longint'($urandom_range(32'(high - low + 3)))) + 1;
        py = 4 * (whole.y - 1 + longint'($urandom_range(32'(whole.h + 1)))) + 2;
        for (int pass = 0; pass < 2; pass++) begin
          covered = 0;
          foreach (got[i]) begin
            if (got[i].source == pass && point_inside(shape_of(got[i].piece), px, py)) begin
              covered++;
            end
          end
          if (covered != (point_inside(whole, px, py) ? 1 : 0)) begin
            fail($sformatf("trapezoid %0d pass %0d point (%0d/4, %0d/4) covered %0d times", tag, pass, px, py, covered));
          end
        end
      end
    endfunction

    function void check_new();
      foreach (sent[tag]) begin
        if (!sent[tag].checked) begin
          if (has_area(sent[tag].trap)) begin
            check_tiling(tag);
          end
          sent[tag].checked = 1'b1;
        end
      end
    endfunction

    // --------------------------------------------------------------
    // Lookups for directed checks
    // --------------------------------------------------------------
    // The index-th request of a trapezoid, in arrival order
    function bit request_of(input int tag, input int index, output bank_request_t r);
      int seen;
      seen = 0;
      foreach (request_log[i]) begin
        if (request_log[i].tag == tag) begin
          if (seen == index) begin
            r = request_log[i].request;
            return 1'b1;
          end
          seen++;
        end
      end
      return 1'b0;
    endfunction

    // The index-th piece that pass 0 fractured from a trapezoid, in arrival order
    function bit pass0_piece(input int tag, input int index, output piece_t p);
      int seen;
      seen = 0;
      if (!received.exists(tag)) begin
        return 1'b0;
      end
      foreach (received[tag][i]) begin
        if (received[tag][i].source == 0) begin
          if (seen == index) begin
            p = received[tag][i].piece;
            return 1'b1;
          end
          seen++;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
