`timescale 1ns/1ps
// ------------------------------------------------------------------
// fracturer_tb.sv   self-checking testbench of the fracturer
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// Pins of the block as the bench samples them
// ------------------------------------------------------------------
interface fracturer_pins;
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         fig_tvalid;
  logic         fig_tready;
  logic [255:0] fig_tdata;
  logic         fig_tlast;
  logic         shot0_tvalid;
  logic         shot0_tready;
  logic [127:0] shot0_tdata;
  logic         shot0_tlast;
  logic         shot1_tvalid;
  logic         shot1_tready;
  logic [127:0] shot1_tdata;
  logic         shot1_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Reset requests to the top
  event         core_reset_go;
  event         ahb_reset_go;
endinterface

// ------------------------------------------------------------------
// Stimulus, reference comparison and checks
// ------------------------------------------------------------------
package fracturer_tb_pkg;

  import frac_model_pkg::*;

  // A conditional between string literals of different lengths pads the
  // shorter one, so text is chosen through string arguments instead
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string response_name(bit aborted, bit error);
    if (aborted)
      return "no response";
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------
  // SplitMix64, one object for each stream
  class random_stream;
    longint unsigned state;

    function new(longint unsigned start);
      state = start;
    endfunction

    function int unsigned word();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------
  typedef struct {
    logic [255:0] data;
    bit           last;
    int           group;
  } beat_t;

  // Shot in absolute coordinates
  typedef struct {
    int xl;
    int yb;
    int wb;
    int h;
    int sl;
    int sr;
    int dose;
    int pass;
  } area_t;

  typedef struct {
    int stripe;
    int segment;
    bit ends_pattern;
  } close_t;

  // Record taken from a stream, with its core cycle
  typedef struct {
    int           pass;
    longint       cycle;
    logic [127:0] data;
  } timed_record_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          aborted;
    int          wait_cycles;
    realtime     start_time;
    realtime     end_time;
  } ahb_op_t;

  class figure_rec;
    string        name;
    int           xs[$];
    int           ys[$];
    int           dose_class;
    bit           drop;
    bit           marker;
    bit           eop;
    bit           marker_valid;
    bit           ends_band;
    int           malformation;
    bit           junk;
    logic [255:0] beats[$];
    int           dose0;
    int           dose1;
    int           segment;

    function void add(int x, int y);
      xs.push_back(x);
      ys.push_back(y);
    endfunction

    function void shift(int dx, int dy);
      foreach (xs[i]) begin
        xs[i] += dx;
        ys[i] += dy;
      end
    endfunction

    function int min_x();
      int v = xs[0];
      foreach (xs[i])
        if (xs[i] < v)
          v = xs[i];
      return v;
    endfunction

    function int max_x();
      int v = xs[0];
      foreach (xs[i])
        if (xs[i] > v)
          v = xs[i];
      return v;
    endfunction

    function int min_y();
      int v = ys[0];
      foreach (ys[i])
        if (ys[i] < v)
          v = ys[i];
      return v;
    endfunction

    function int max_y();
      int v = ys[0];
      foreach (ys[i])
        if (ys[i] > v)
          v = ys[i];
      return v;
    endfunction

    function void reverse();
      xs.reverse();
      ys.reverse();
    endfunction

    function void rotate(int count);
      for (int i = 0; i < count; i++) begin
        xs.push_back(xs.pop_front());
        ys.push_back(ys.pop_front());
      end
    endfunction

    function string image();
      string text = $sformatf("%s class %0d%s:", name, dose_class, choose(drop, " (dropped)", ""));
      foreach (xs[i])
        text = {text, $sformatf(" (%0d,%0d)", xs[i], ys[i])};
      return text;
    endfunction
  endclass

  class segment_rec;
    figure_rec figures[$];
    area_t     shots[$];
    int        open_closes;
    bit        ended;
  endclass

  // ----------------------------------------------------------------
  // Bench
  // ----------------------------------------------------------------
  class fracturer_bench;

    // ----------------------------------------------------------------
    // Register map and grid
    // ----------------------------------------------------------------
    localparam logic [11:0] REG_CTRL         = 12'h000;
    localparam logic [11:0] REG_STATUS       = 12'h004;
    localparam logic [11:0] REG_MAX_SHOT     = 12'h008;
    localparam logic [11:0] REG_SLIVER       = 12'h00C;
    localparam logic [11:0] REG_OFFSET0      = 12'h010;
    localparam logic [11:0] REG_OFFSET1      = 12'h014;
    localparam logic [11:0] REG_FIG_COUNT    = 12'h020;
    localparam logic [11:0] REG_DROP_COUNT   = 12'h024;
    localparam logic [11:0] REG_SPLIT_COUNT  = 12'h028;
    localparam logic [11:0] REG_MERGE_COUNT  = 12'h02C;
    localparam logic [11:0] REG_CORNER_COUNT = 12'h030;
    localparam logic [11:0] REG_DOSE0        = 12'h400;
    localparam logic [11:0] REG_DOSE1        = 12'h500;

    localparam int FIELD_TOP = 1 << 24;
    localparam int COORD_MAX = (1 << 24) - 1;
    localparam int STRIPE    = 65536;
    localparam int SUBFIELD  = 4096;
    localparam int CELL_BITS = 10;

    localparam real RESET_MIN_NS = 20.0;
    localparam int  STALL_CYCLES = 10000;

    // Figure malformations
    localparam int MAL_RESERVED       = 1;
    localparam int MAL_EOP            = 2;
    localparam int MAL_MARKER_SLOT    = 3;
    localparam int MAL_MARKER_FIRST   = 4;
    localparam int MAL_NONLAST_IDLE   = 5;
    localparam int MAL_LAST_GAP       = 6;
    localparam int MAL_LAST_EMPTY     = 7;

    // Consumer ready profiles
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_BURSTS = 2;

    virtual fracturer_pins pins;

    // ----------------------------------------------------------------
    // Bench state
    // ----------------------------------------------------------------
    frac_model    model;
    string        test_name;
    int           seed;
    bit           model_only;
    bit           verbose;
    bit           checks_on;
    int           error_count;
    int           max_errors;
    real          clk_period;
    real          hclk_period;
    real          hclk_phase;
    real          time_limit_ns;
    longint       clk_cycle;
    longint       progress_cycle;
    longint       first_beat_cycle;
    longint       last_end_cycle;
    longint       shots_seen;
    longint       records_seen[2];
    longint       beats_accepted;
    random_stream traffic;
    random_stream pattern;
    longint unsigned name_hash;

    // Geometry in force and register contents
    int           geo_max_shot;
    int           geo_sliver;
    int           geo_offset_x[2];
    int           geo_offset_y[2];
    int           reg_max_shot;
    int           reg_sliver;
    logic [31:0]  reg_offset[2];
    bit           reg_enable;
    bit           running;
    int           dose_table[2][64];
    bit           dose_loaded[2][64];
    longint       count_base[5];
    int           label_drops;

    // Figure stream
    figure_rec    groups[int];
    int           next_group;
    beat_t        beat_queue[$];
    beat_t        drive_beat;
    bit           drive_valid;
    bit           stream_hold;
    bit           pattern_queued;
    int           gap_percent;
    bit           idle_junk;
    bit           group_open;
    logic [255:0] group_first_beat;
    bit           group_first_is_last;
    bit           group_marker_bit;
    int           band_lower;
    int           pattern_figures;

    // Shot streams
    int           ready_mode[2];
    int           ready_percent[2];
    int           burst_left[2];
    bit           burst_state[2];
    bit           held_valid[2];
    logic [127:0] held_data[2];
    bit           held_last[2];
    logic [127:0] collected[2][$];
    close_t       exp_close[2][$];
    segment_rec   segments[int];
    int           current_segment;
    int           next_segment;
    int           points_per_figure;
    bit           expect_tready_low;
    int           stream_band[2];

    // Cycle probes
    bit            probe_on;
    longint        probe_beats[$];
    timed_record_t probe_records[$];

    // Resets
    int           core_assert_edges;
    int           core_release_edges;
    int           ahb_assert_edges;
    int           ahb_release_edges;
    realtime      core_fall_time;
    realtime      core_rise_time;
    realtime      ahb_fall_time;
    realtime      ahb_rise_time;
    realtime      reset_activity_time;

    // Register port
    ahb_op_t      ahb_ops[$];
    bit           ahb_lock;
    bit           ahb_busy;
    int           ahb_addr_index;
    int           ahb_data_index;
    int           ahb_edges;
    int           ahb_stall_edges;
    bit           manual_drive;
    ahb_op_t      manual_op;
    real          core_reset_length;
    real          ahb_reset_length;

    // Values the top applies at each clock edge
    bit           out_fig_tvalid;
    logic [255:0] out_fig_tdata;
    bit           out_fig_tlast;
    bit           out_ready[2];
    bit           out_hsel;
    logic [11:0]  out_haddr;
    logic [1:0]   out_htrans;
    bit           out_hwrite;
    logic [2:0]   out_hsize;
    logic [31:0]  out_hwdata;
    bit           out_hready_force;
    bit           out_hready_value;
    bit           out_test_mode;
    bit           monitor_data_phase;
    bit           previous_hresp;
    bit           previous_hreadyout;

    // ----------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------
    function void fail(string message);
      error_count++;
      if (error_count <= max_errors)
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("NOTE  %0.3f ns: %s", $realtime, message);
    endfunction

    // ----------------------------------------------------------------
    // Arithmetic
    // ----------------------------------------------------------------
    function int floor_div(int a, int b);
      if (a >= 0)
        return a / b;
      return -((-a + b - 1) / b);
    endfunction

    function int floor_mod(int a, int b);
      return a - floor_div(a, b) * b;
    endfunction

    function int min_of(int a, int b);
      return a < b ? a : b;
    endfunction

    function int max_of(int a, int b);
      return a > b ? a : b;
    endfunction

    function int slant_value(logic [1:0] code);
      case (code)
        2'b01:   return 1;
        2'b11:   return -1;
        default: return 0;
      endcase
    endfunction

    function longint cell_key(int cx, int cy);
      return longint'(cx) * 64'd1048576 + longint'(cy);
    endfunction

    // ----------------------------------------------------------------
    // Bands and stripes
    // ----------------------------------------------------------------
    function bit is_stripe_line(int pass, int y);
      return floor_mod(y - geo_offset_y[pass], STRIPE) == 0;
    endfunction

    function int stripe_index(int pass, int y);
      return floor_div(y - geo_offset_y[pass], STRIPE);
    endfunction

    function int band_upper(int lower);
      int best = FIELD_TOP;
      for (int p = 0; p < 2; p++) begin
        int line = lower + 1 + floor_mod(geo_offset_y[p] - lower - 1, STRIPE);
        if (line < best)
          best = line;
      end
      return best;
    endfunction

    // Lower line of the band that holds a shot's lower edge
    function int band_lower_of(int y);
      int lower = 0;
      for (int p = 0; p < 2; p++) begin
        int line = y - floor_mod(y - geo_offset_y[p], STRIPE);
        if (line > lower)
          lower = line;
      end
      return lower;
    endfunction

    // ----------------------------------------------------------------
    // Figure encoding
    // ----------------------------------------------------------------
    function logic [63:0] vertex_word(int x, int y, int dose_class);
      logic [63:0] word = '0;
      word[23:0]  = x[23:0];
      word[47:24] = y[23:0];
      word[53:48] = dose_class[5:0];
      word[54]    = 1'b1;
      return word;
    endfunction

    // An unused slot may carry anything but the valid and marker bits
    function logic [63:0] idle_slot(bit junk);
      logic [63:0] word = '0;
      if (junk) begin
        word      = {pattern.word(), pattern.word()};
        word[54]  = 1'b0;
        word[55]  = 1'b0;
      end
      return word;
    endfunction

    function void encode_figure(figure_rec f);
      logic [63:0] slots[$];
      logic [63:0] word;
      int          n = f.xs.size();
      int          index;

      for (int i = 0; i < n; i++) begin
        int dose = (i == 0 || !f.junk) ? f.dose_class : pattern.range(0, 63);
        slots.push_back(vertex_word(f.xs[i], f.ys[i], dose));
      end

      // Faults on single vertices
      case (f.malformation)
        MAL_RESERVED: begin
          index = pattern.range(0, n - 1);
          word = slots[index];
          word[57 + pattern.range(0, 6)] = 1'b1;
          slots[index] = word;
        end
        MAL_EOP: begin
          index = pattern.range(0, n - 1);
          word = slots[index];
          word[56] = 1'b1;
          slots[index] = word;
        end
        MAL_MARKER_SLOT: begin
          index = pattern.range(1, n - 1);
          word = slots[index];
          word[55] = 1'b1;
          slots[index] = word;
        end
        MAL_MARKER_FIRST: begin
          word = slots[0];
          word[55] = 1'b1;
          slots[0] = word;
        end
        MAL_NONLAST_IDLE:
          slots.insert(2, idle_slot(f.junk));
        MAL_LAST_GAP:
          slots.insert(slots.size() - 1, idle_slot(f.junk));
        default: ;
      endcase

      // Beats of four slots
      f.beats.delete();
      while (slots.size() > 0) begin
        logic [255:0] beat;
        for (int s = 0; s < 4; s++)
          beat[64*s +: 64] = slots.size() > 0 ? slots.pop_front() : idle_slot(f.junk);
        f.beats.push_back(beat);
      end
      if (f.malformation == MAL_LAST_EMPTY)
        f.beats.push_back({idle_slot(f.junk), idle_slot(f.junk), idle_slot(f.junk), idle_slot(f.junk)});
    endfunction

    function void encode_marker(figure_rec f);
      logic [255:0] beat = '0;
      if (f.junk)
        for (int i = 0; i < 8; i++)
          beat[32*i +: 32] = pattern.word();
      beat[54] = beat[54] | f.marker_valid;
      beat[55] = 1'b1;
      beat[56] = f.eop;
      f.beats.delete();
      f.beats.push_back(beat);
    endfunction

    function figure_rec new_figure(string name, int dose_class);
      figure_rec f = new;
      f.name       = name;
      f.dose_class = dose_class;
      f.junk       = idle_junk;
      return f;
    endfunction

    function figure_rec polygon(string name, int dose_class, int coords[$]);
      figure_rec f = new_figure(name, dose_class);
      add_points(f, coords);
      return f;
    endfunction

    function void add_points(figure_rec f, int coords[$]);
      for (int i = 0; i + 1 < coords.size(); i += 2)
        f.add(coords[i], coords[i + 1]);
    endfunction

    function figure_rec rectangle(string name, int dose_class, int x0, int y0, int x1, int y1);
      return polygon(name, dose_class, '{x0, y0, x1, y0, x1, y1, x0, y1});
    endfunction

    // Queue a figure or marker on the stream
    function void send(figure_rec f);
      int id = next_group++;
      if (f.marker)
        encode_marker(f);
      else
        encode_figure(f);
      groups[id] = f;
      foreach (f.beats[i])
        beat_queue.push_back('{data: f.beats[i], last: i == f.beats.size() - 1, group: id});
      if (!f.marker)
        pattern_figures++;
    endfunction

    function void send_marker(bit eop);
      figure_rec f = new_figure(choose(eop, "end-of-pattern marker", "marker"), 0);
      f.marker = 1'b1;
      f.eop    = eop;
      send(f);
      if (eop)
        pattern_figures = 0;
    endfunction

    // ----------------------------------------------------------------
    // Stream tracking
    // ----------------------------------------------------------------
    function void new_segment();
      segment_rec s = new;
      current_segment = next_segment++;
      segments[current_segment] = s;
    endfunction

    function void close_band(bit eop);
      int         upper = band_upper(band_lower);
      segment_rec s     = segments[current_segment];
      for (int p = 0; p < 2; p++)
        if (eop || is_stripe_line(p, upper)) begin
          exp_close[p].push_back('{stripe: stripe_index(p, band_lower), segment: current_segment, ends_pattern: eop});
          s.open_closes++;
        end
      if (eop) begin
        s.ended = 1'b1;
        new_segment();
        band_lower = 0;
      end
      else
        band_lower = upper;
    endfunction

    function void end_group(figure_rec f);
      bit is_marker = group_first_is_last && group_first_beat[55];
      if (is_marker != f.marker)
        fail($sformatf("bench: group %s parsed as %s", f.name, choose(is_marker, "marker", "figure")));
      if (is_marker) begin
        close_band(group_first_beat[56]);
        return;
      end
      segments[current_segment].figures.push_back(f);
      if (f.drop)
        label_drops++;
      if (group_marker_bit != f.ends_band)
        fail($sformatf("bench: marker bit of %s does not match its label", f.name));
      if (group_marker_bit)
        close_band(1'b0);
    endfunction

    function void on_beat(beat_t b);
      figure_rec f = groups[b.group];
      model.accept_beat(b.data, b.last);
      beats_accepted++;
      if (probe_on)
        probe_beats.push_back(clk_cycle);
      progress_cycle = clk_cycle;
      if (first_beat_cycle < 0)
        first_beat_cycle = clk_cycle;
      if (!group_open) begin
        group_open          = 1'b1;
        group_first_beat    = b.data;
        group_first_is_last = b.last;
        group_marker_bit    = 1'b0;
        f.dose0             = dose_table[0][f.dose_class];
        f.dose1             = dose_table[1][f.dose_class];
        f.segment           = current_segment;
      end
      for (int i = 0; i < 4; i++)
        if (b.data[64*i + 55])
          group_marker_bit = 1'b1;
      if (b.last) begin
        group_open = 1'b0;
        end_group(f);
        groups.delete(b.group);
      end
      if (model_only)
        collect_from_model();
    endfunction

    // ----------------------------------------------------------------
    // Shot records
    // ----------------------------------------------------------------
    function int record_stripe(logic [127:0] r);
      int value = $signed(r[115:107]);
      return value;
    endfunction

    function area_t record_area(int pass, logic [127:0] r);
      area_t a;
      int    subfield_x = $signed(r[106:94]);
      a.xl   = geo_offset_x[pass] + subfield_x * SUBFIELD + int'(r[89:77]);
      a.yb   = geo_offset_y[pass] + record_stripe(r) * STRIPE + int'(r[93:90]) * SUBFIELD + int'(r[76:64]);
      a.wb   = int'(r[63:52]);
      a.h    = int'(r[51:40]);
      a.sl   = slant_value(r[39:38]);
      a.sr   = slant_value(r[37:36]);
      a.dose = int'(r[35:19]);
      a.pass = pass;
      return a;
    endfunction

    function string record_image(int pass, logic [127:0] r);
      area_t a = record_area(pass, r);
      string flags = "";
      if (r[127]) return $sformatf("pass %0d stripe-end %0d", pass, record_stripe(r));
      if (r[126]) flags = {flags, " corner"};
      if (r[125]) flags = {flags, " split"};
      if (r[124]) flags = {flags, " merged"};
      return $sformatf("pass %0d stripe %0d subfield (%0d,%0d) corner (%0d,%0d) w %0d h %0d slants %0d/%0d dose %0d%s, at (%0d,%0d)",
                       pass, record_stripe(r), $signed(r[106:94]), r[93:90], r[89:77], r[76:64], r[63:52], r[51:40],
                       slant_value(r[39:38]), slant_value(r[37:36]), r[35:19], flags, a.xl, a.yb);
    endfunction

    // Least extent across the lines of one grid that a piece touches, or -1
    function int grid_extent(area_t a, int grid_x, int grid_y);
      int wt     = a.wb + (a.sr - a.sl) * a.h;
      int width  = max_of(a.wb, wt);
      int extent = -1;
      if (a.wb > 0 && floor_mod(a.yb - grid_y, SUBFIELD) == 0)
        extent = a.h;
      if (wt > 0 && floor_mod(a.yb + a.h - grid_y, SUBFIELD) == 0)
        extent = extent < 0 ? a.h : min_of(extent, a.h);
      if ((a.sl == 0 && floor_mod(a.xl - grid_x, SUBFIELD) == 0) ||
          (a.sr == 0 && floor_mod(a.xl + a.wb - grid_x, SUBFIELD) == 0))
        extent = extent < 0 ? width : min_of(extent, width);
      return extent;
    endfunction

    // A horizontal sliver on a stripe line of the given pass
    function bit seam_sliver(area_t a, int pass);
      int wt = a.wb + (a.sr - a.sl) * a.h;
      if (a.h >= geo_sliver)
        return 1'b0;
      return (a.wb > 0 && floor_mod(a.yb - geo_offset_y[pass], STRIPE) == 0) ||
             (wt > 0 && floor_mod(a.yb + a.h - geo_offset_y[pass], STRIPE) == 0);
    endfunction

    // Shot invariants that hold whatever the model says
    function void check_shot(int pass, logic [127:0] r);
      int    h     = int'(r[51:40]);
      int    wb    = int'(r[63:52]);
      int    sl    = slant_value(r[39:38]);
      int    sr    = slant_value(r[37:36]);
      int    cx    = int'(r[89:77]);
      int    cy    = int'(r[76:64]);
      int    wt    = wb + (sr - sl) * h;
      int    width = max_of(wb, wt);
      area_t a     = record_area(pass, r);
      int    own;
      int    other;
      string text  = record_image(pass, r);

      if (r[123:116] != 0 || r[18:0] != 0)
        fail({"reserved bits set in shot: ", text});
      if (r[39:38] == 2'b10 || r[37:36] == 2'b10)
        fail({"slant code 10 in shot: ", text});
      if (h == 0 || wt < 0 || width == 0)
        fail({"shot without area or with negative top width: ", text});
      if (h > geo_max_shot || width > geo_max_shot)
        fail($sformatf("shot beyond M = %0d: %s", geo_max_shot, text));
      if (cy + h > SUBFIELD)
        fail({"shot leaves its subfield row: ", text});
      if (cx > SUBFIELD || cx + sl * h < 0 || cx + sl * h > SUBFIELD ||
          cx + wb > SUBFIELD || cx + wb + sr * h < 0 || cx + wb + sr * h > SUBFIELD)
        fail({"shot leaves its subfield column: ", text});
      if (int'(r[35:19]) > 65535)
        fail({"shot dose above any table value: ", text});
      if (r[124] && (r[125] || r[126]))
        fail({"merged shot also split or corner: ", text});

      own   = grid_extent(a, geo_offset_x[pass], geo_offset_y[pass]);
      other = grid_extent(a, geo_offset_x[1 - pass], geo_offset_y[1 - pass]);
      if (seam_sliver(a, pass))
        fail($sformatf("seam sliver of its pass (height %0d, T %0d): %s", a.h, geo_sliver, text));
      else if (own >= 0 && own < geo_sliver && !r[126])
        fail($sformatf("sliver of its pass without the corner flag (extent %0d, T %0d): %s", own, geo_sliver, text));
      if (r[126] && !(own >= 0 && own < geo_sliver && other >= 0 && other < geo_sliver))
        fail($sformatf("corner shot that is not a sliver on both grids (extents %0d, %0d): %s", own, other, text));
    endfunction

    // A shot held in a lower seam list leaves when its stripe closes, after
    // the shots of the stripe's upper band, so such shots are left out: a
    // lower-side hold, and a merged shot whose lower edge lies on the line.
    function bit from_lower_list(int pass, area_t a, bit merged);
      int above = floor_mod(a.yb - geo_offset_y[pass], STRIPE);
      if (a.wb == 0)
        return 1'b0;
      return merged ? above == 0 : above > 0 && above < geo_sliver;
    endfunction

    function void check_band_order(int pass, logic [127:0] r);
      area_t a = record_area(pass, r);
      int    band;
      if (from_lower_list(pass, a, r[124]))
        return;
      band = band_lower_of(a.yb);
      if (band < stream_band[pass])
        fail($sformatf("pass %0d shot of the band from %0d after a shot of the band from %0d: %s",
                       pass, band, stream_band[pass], record_image(pass, r)));
      else
        stream_band[pass] = band;
    endfunction

    function bit end_record_ok(logic [127:0] r);
      logic [127:0] expected = '0;
      expected[127]     = 1'b1;
      expected[115:107] = r[115:107];
      return r == expected;
    endfunction

    function void compare_stripe(int pass, int stripe, logic [127:0] got[$], logic [127:0] expected[$]);
      int           count[logic [127:0]];
      int           extra;
      int           missing;
      logic [127:0] key;
      foreach (got[i])
        count[got[i]] = count.exists(got[i]) ? count[got[i]] + 1 : 1;
      foreach (expected[i])
        count[expected[i]] = count.exists(expected[i]) ? count[expected[i]] - 1 : -1;
      if (count.first(key))
        do begin
          if (count[key] > 0) begin
            extra += count[key];
            if (extra <= 6)
              $display("      unexpected %0dx %s", count[key], record_image(pass, key));
          end
          else if (count[key] < 0) begin
            missing -= count[key];
            if (missing <= 6)
              $display("      missing    %0dx %s", -count[key], record_image(pass, key));
          end
        end while (count.next(key));
      if (extra > 0 || missing > 0)
        fail($sformatf("pass %0d stripe %0d: %0d shots, model %0d, %0d unexpected and %0d missing (listed above)",
                       pass, stripe, got.size(), expected.size(), extra, missing));
    endfunction

    function void close_stripe(int pass, int stripe, logic [127:0] got[$], bit compare);
      close_t       c;
      segment_rec   s;
      int           model_stripe;
      logic [127:0] expected[$];

      if (exp_close[pass].size() == 0) begin
        fail($sformatf("pass %0d stripe-end record of stripe %0d with no stripe to close", pass, stripe));
        return;
      end
      c = exp_close[pass].pop_front();
      if (c.ends_pattern)
        stream_band[pass] = -1;
      if (c.stripe != stripe)
        fail($sformatf("pass %0d closed stripe %0d, expected stripe %0d", pass, stripe, c.stripe));
      foreach (got[i])
        if (record_stripe(got[i]) != stripe)
          fail($sformatf("shot in the records of stripe %0d: %s", stripe, record_image(pass, got[i])));

      if (compare) begin
        if (model.stripes_ready(pass) == 0)
          fail($sformatf("pass %0d stripe %0d closed but the model has closed none", pass, stripe));
        else begin
          model.pop_stripe(pass, model_stripe, expected);
          if (model_stripe != stripe)
            fail($sformatf("pass %0d closed stripe %0d, model closed stripe %0d", pass, stripe, model_stripe));
          compare_stripe(pass, stripe, got, expected);
        end
      end

      if (!segments.exists(c.segment))
        return;
      s = segments[c.segment];
      foreach (got[i])
        s.shots.push_back(record_area(pass, got[i]));
      s.open_closes--;
      if (s.ended && s.open_closes == 0) begin
        check_segment(s);
        segments.delete(c.segment);
      end
    endfunction

    function void on_record(int pass, logic [127:0] r, bit last);
      progress_cycle = clk_cycle;
      records_seen[pass]++;
      if (probe_on)
        probe_records.push_back('{pass: pass, cycle: clk_cycle, data: r});
      if (!last) begin
        if (r[127])
          fail($sformatf("pass %0d end record without tlast: %h", pass, r));
        check_shot(pass, r);
        check_band_order(pass, r);
        shots_seen++;
        collected[pass].push_back(r);
        return;
      end
      last_end_cycle = clk_cycle;
      if (!end_record_ok(r))
        fail($sformatf("pass %0d tlast on a record that is no stripe-end record: %h", pass, r));
      close_stripe(pass, record_stripe(r), collected[pass], 1'b1);
      collected[pass].delete();
    endfunction

    // Model-only mode treats the model's stripes as the block's output
    function void collect_from_model();
      int           stripe;
      logic [127:0] shots[$];
      for (int p = 0; p < 2; p++)
        while (model.stripes_ready(p) > 0) begin
          model.pop_stripe(p, stripe, shots);
          foreach (shots[i]) begin
            check_shot(p, shots[i]);
            shots_seen++;
          end
          close_stripe(p, stripe, shots, 1'b0);
          last_end_cycle = clk_cycle;
        end
    endfunction

    // ----------------------------------------------------------------
    // Dose sum
    // ----------------------------------------------------------------
    function bit inside_polygon(figure_rec f, longint px, longint py);
      bit covered = 1'b0;
      int n      = f.xs.size();
      for (int i = 0; i < n; i++) begin
        longint x1 = 4 * longint'(f.xs[i]);
        longint y1 = 4 * longint'(f.ys[i]);
        longint x2 = 4 * longint'(f.xs[(i + 1) % n]);
        longint y2 = 4 * longint'(f.ys[(i + 1) % n]);
        if ((y1 > py) != (y2 > py)) begin
          longint xc = x1 + (py - y1) * (x2 - x1) / (y2 - y1);
          if (xc > px)
            covered = !covered;
        end
      end
      return covered;
    endfunction

    function bit inside_area(area_t a, longint px, longint py);
      longint bottom = 4 * longint'(a.yb);
      longint top    = 4 * longint'(a.yb + a.h);
      longint dy;
      longint left;
      longint right;
      if (py <= bottom || py >= top)
        return 1'b0;
      dy    = py - bottom;
      left  = 4 * longint'(a.xl) + a.sl * dy;
      right = 4 * longint'(a.xl + a.wb) + a.sr * dy;
      return px > left && px < right;
    endfunction

    function int near_line(random_stream draw, int low, int high, int phase);
      int first = low + floor_mod(phase - low, SUBFIELD);
      if (first > high)
        return draw.range(low, high);
      return first + SUBFIELD * draw.range(0, (high - first) / SUBFIELD) + draw.range(-geo_sliver - 2, geo_sliver + 1);
    endfunction

    // Sample points lie at (x + 1/4, y + 1/2), which is never on a shot or figure edge
    function void pick_point(figure_rec f, output int gx, output int gy);
      int margin = geo_sliver + 4;
      int x0     = f.min_x() - 3;
      int x1     = f.max_x() + 2;
      int y0     = f.min_y() - 3;
      int y1     = f.max_y() + 2;
      int pass   = traffic.range(0, 1);
      int v;
      gx = traffic.range(x0, x1);
      gy = traffic.range(y0, y1);
      case (traffic.range(0, 4))
        1: gx = near_line(traffic, x0 - margin, x1 + margin, geo_offset_x[pass]);
        2: gy = near_line(traffic, y0 - margin, y1 + margin, geo_offset_y[pass]);
        3: begin
          gx = near_line(traffic, x0 - margin, x1 + margin, geo_offset_x[pass]);
          gy = near_line(traffic, y0 - margin, y1 + margin, geo_offset_y[traffic.range(0, 1)]);
        end
        4: begin
          v  = traffic.range(0, f.xs.size() - 1);
          gx = f.xs[v] + traffic.range(-3, 2);
          gy = f.ys[v] + traffic.range(-3, 2);
        end
        default: ;
      endcase
    endfunction

    function void check_segment(segment_rec s);
      int        shot_head[longint];
      int        shot_next[$];
      int        shot_item[$];
      int        figure_head[longint];
      int        figure_next[$];
      int        figure_item[$];
      int        mismatches;
      int        points;

      foreach (s.shots[i]) begin
        area_t a  = s.shots[i];
        int    x0 = min_of(a.xl, a.xl + a.sl * a.h);
        int    x1 = max_of(a.xl + a.wb, a.xl + a.wb + a.sr * a.h);
        for (int cx = x0 >>> CELL_BITS; cx <= x1 >>> CELL_BITS; cx++)
          for (int cy = a.yb >>> CELL_BITS; cy <= (a.yb + a.h) >>> CELL_BITS; cy++) begin
            longint key = cell_key(cx, cy);
            shot_item.push_back(i);
            shot_next.push_back(shot_head.exists(key) ? shot_head[key] : -1);
            shot_head[key] = shot_item.size() - 1;
          end
      end

      foreach (s.figures[i]) begin
        figure_rec f = s.figures[i];
        if (f.drop)
          continue;
        for (int cx = (f.min_x() - 4) >>> CELL_BITS; cx <= (f.max_x() + 4) >>> CELL_BITS; cx++)
          for (int cy = (f.min_y() - 4) >>> CELL_BITS; cy <= (f.max_y() + 4) >>> CELL_BITS; cy++) begin
            longint key = cell_key(cx, cy);
            figure_item.push_back(i);
            figure_next.push_back(figure_head.exists(key) ? figure_head[key] : -1);
            figure_head[key] = figure_item.size() - 1;
          end
      end

      foreach (s.figures[i]) begin
        figure_rec f = s.figures[i];
        for (int k = 0; k < points_per_figure; k++) begin
          int     gx;
          int     gy;
          longint px;
          longint py;
          longint key;
          int     expected = 0;
          int     actual   = 0;
          int     entry;

          pick_point(f, gx, gy);
          px  = 4 * longint'(gx) + 1;
          py  = 4 * longint'(gy) + 2;
          key = cell_key(gx >>> CELL_BITS, gy >>> CELL_BITS);
          points++;

          entry = figure_head.exists(key) ? figure_head[key] : -1;
          while (entry >= 0) begin
            figure_rec g = s.figures[figure_item[entry]];
            if (inside_polygon(g, px, py))
              expected += g.dose0 + g.dose1;
            entry = figure_next[entry];
          end

          entry = shot_head.exists(key) ? shot_head[key] : -1;
          while (entry >= 0) begin
            if (inside_area(s.shots[shot_item[entry]], px, py))
              actual += s.shots[shot_item[entry]].dose;
            entry = shot_next[entry];
          end

          if (expected != actual) begin
            mismatches++;
            if (mismatches <= 3) begin
              $display("      dose sum at (%0d.25, %0d.5) near %s", gx, gy, f.image());
              entry = shot_head.exists(key) ? shot_head[key] : -1;
              while (entry >= 0) begin
                area_t a = s.shots[shot_item[entry]];
                if (inside_area(a, px, py))
                  $display("      covered by pass %0d shot at (%0d,%0d) w %0d h %0d slants %0d/%0d dose %0d",
                           a.pass, a.xl, a.yb, a.wb, a.h, a.sl, a.sr, a.dose);
                entry = shot_next[entry];
              end
              fail($sformatf("dose sum %0d at (%0d.25, %0d.5), expected %0d", actual, gx, gy, expected));
            end
          end
        end
      end
      if (mismatches > 3)
        fail($sformatf("%0d more dose sum mismatches in this pattern", mismatches - 3));
      note($sformatf("dose sums checked at %0d points over %0d figures and %0d shots", points, s.figures.size(), s.shots.size()));
    endfunction

    // ----------------------------------------------------------------
    // Core clock side
    // ----------------------------------------------------------------
    function bit next_ready(int pass);
      case (ready_mode[pass])
        READY_RANDOM:
          return traffic.chance(ready_percent[pass]);
        READY_BURSTS: begin
          if (burst_left[pass] == 0) begin
            burst_state[pass] = !burst_state[pass];
            burst_left[pass]  = burst_state[pass] ? traffic.range(1, 40) : traffic.range(1, 60);
          end
          burst_left[pass]--;
          return burst_state[pass];
        end
        default:
          return 1'b1;
      endcase
    endfunction

    function bit core_reset_window();
      if (core_assert_edges < 3)
        return 1'b0;
      return !pins.rst_n || core_release_edges <= 3;
    endfunction

    function void watch_stream(int pass, bit valid, bit ready, logic [127:0] data, bit last);
      if (!checks_on || !pins.rst_n || core_reset_window()) begin
        held_valid[pass] = 1'b0;
        return;
      end
      if (held_valid[pass] && (!valid || data != held_data[pass] || last != held_last[pass]))
        fail($sformatf("pass %0d record changed or withdrawn before it was taken", pass));
      if (valid && ready && !model_only)
        on_record(pass, data, last);
      held_valid[pass] = valid && !ready;
      held_data[pass]  = data;
      held_last[pass]  = last;
    endfunction

    // Called by the top at every rising edge of clk, before the edge updates its outputs
    function void core_edge();
      clk_cycle++;

      // An edge in the same instant as the fall of the reset may reach the
      // block before the reset does, so only later edges are counted
      if (!pins.rst_n) begin
        if ($realtime > core_fall_time)
          core_assert_edges++;
        core_release_edges = 0;
      end
      else if (core_release_edges < 1000000)
        core_release_edges++;

      // Reset and enable rules on the outputs
      if (checks_on && core_reset_window() && (pins.fig_tready || pins.shot0_tvalid || pins.shot1_tvalid))
        fail($sformatf("fig_tready %0b, shot0_tvalid %0b, shot1_tvalid %0b while the core is in reset",
                       pins.fig_tready, pins.shot0_tvalid, pins.shot1_tvalid));
      if (checks_on && expect_tready_low && pins.fig_tready && !model_only && (pins.rst_n || core_assert_edges >= 3))
        fail("fig_tready high while the block is not enabled and running");

      // Figure stream
      if (drive_valid && pins.fig_tvalid && (pins.fig_tready || model_only) && pins.rst_n) begin
        on_beat(drive_beat);
        drive_valid = 1'b0;
      end
      if (!drive_valid && !stream_hold && pins.rst_n && beat_queue.size() > 0 && !traffic.chance(gap_percent)) begin
        drive_beat  = beat_queue.pop_front();
        drive_valid = 1'b1;
      end
      out_fig_tvalid = drive_valid;
      if (drive_valid) begin
        out_fig_tdata = drive_beat.data;
        out_fig_tlast = drive_beat.last;
      end
      else if (idle_junk) begin
        out_fig_tdata = {traffic.word(), traffic.word(), traffic.word(), traffic.word(),
                         traffic.word(), traffic.word(), traffic.word(), traffic.word()};
        out_fig_tlast = traffic.chance(50);
      end
      else begin
        out_fig_tdata = '0;
        out_fig_tlast = 1'b0;
      end

      // Shot streams
      watch_stream(0, pins.shot0_tvalid, pins.shot0_tready, pins.shot0_tdata, pins.shot0_tlast);
      watch_stream(1, pins.shot1_tvalid, pins.shot1_tready, pins.shot1_tdata, pins.shot1_tlast);
      out_ready[0] = next_ready(0);
      out_ready[1] = next_ready(1);
    endfunction

    // ----------------------------------------------------------------
    // Register clock side
    // ----------------------------------------------------------------
    // Called by the top at every rising edge of hclk, before the edge updates its outputs
    function void register_edge();
      bit data_phase;
      data_phase = monitor_data_phase;

      if (!pins.hresetn) begin
        if ($realtime > ahb_fall_time)
          ahb_assert_edges++;
        ahb_release_edges = 0;
      end
      else if (ahb_release_edges < 1000000)
        ahb_release_edges++;

      if (checks_on && !pins.hresetn && ahb_assert_edges >= 3 && (!pins.ahb_hreadyout || pins.ahb_hresp))
        fail($sformatf("hreadyout %0b, hresp %0b while hresetn is asserted", pins.ahb_hreadyout, pins.ahb_hresp));

      if (checks_on && pins.hresetn && ahb_release_edges > 1) begin
        if (!monitor_data_phase && (!pins.ahb_hreadyout || pins.ahb_hresp))
          fail($sformatf("hreadyout %0b, hresp %0b with no transfer in its data phase", pins.ahb_hreadyout, pins.ahb_hresp));
        if (pins.ahb_hresp && pins.ahb_hreadyout && !(previous_hresp && !previous_hreadyout))
          fail("ERROR response without its first cycle");
        if (previous_hresp && !previous_hreadyout && !(pins.ahb_hresp && pins.ahb_hreadyout))
          fail("ERROR response not followed by its second cycle");
      end

      if (!pins.hresetn)
        data_phase = 1'b0;
      else begin
        if (monitor_data_phase && pins.ahb_hreadyout)
          data_phase = 1'b0;
        if (pins.ahb_hsel && pins.ahb_htrans[1] && pins.ahb_hready)
          data_phase = 1'b1;
      end
      monitor_data_phase = data_phase;
      previous_hresp     = pins.ahb_hresp;
      previous_hreadyout = pins.ahb_hreadyout;

      // Master
      if (ahb_busy)
        ahb_step();
      else if (manual_drive)
        drive_address(manual_op);
      else
        drive_idle();
    endfunction

    // ----------------------------------------------------------------
    // AHB master
    // ----------------------------------------------------------------
    function ahb_op_t make_op(bit write, logic [11:0] addr, logic [31:0] wdata);
      ahb_op_t op;
      op.write = write;
      op.addr  = addr;
      op.wdata = wdata;
      op.size  = 3'b010;
      op.trans = 2'b10;
      op.sel   = 1'b1;
      return op;
    endfunction

    function void drive_address(ahb_op_t op);
      out_hsel   = op.sel;
      out_haddr  = op.addr;
      out_htrans = op.trans;
      out_hwrite = op.write;
      out_hsize  = op.size;
    endfunction

    function void drive_idle();
      out_hsel   = 1'b0;
      out_htrans = 2'b00;
      out_haddr  = 12'(traffic.word());
      out_hwrite = 1'(traffic.word());
      out_hsize  = 3'b010;
    endfunction

    // One edge of ahb_ops in order, with pipelined address and data phases
    function void ahb_step();
      int n = ahb_ops.size();
      ahb_edges++;
      ahb_stall_edges++;
      if (!pins.hresetn) begin
        for (int i = 0; i < n; i++)
          if (!ahb_ops[i].done)
            ahb_ops[i].aborted = 1'b1;
        drive_idle();
        ahb_busy = 1'b0;
        return;
      end
      if (ahb_edges == 1) begin
        drive_address(ahb_ops[0]);
        return;
      end
      if (ahb_data_index >= 0)
        ahb_ops[ahb_data_index].wait_cycles++;
      if (pins.ahb_hready) begin
        ahb_stall_edges = 0;
        if (ahb_data_index >= 0) begin
          ahb_ops[ahb_data_index].rdata    = pins.ahb_hrdata;
          ahb_ops[ahb_data_index].error    = pins.ahb_hresp;
          ahb_ops[ahb_data_index].done     = 1'b1;
          ahb_ops[ahb_data_index].end_time = $realtime;
        end
        ahb_data_index = -1;
        if (ahb_addr_index < n) begin
          ahb_ops[ahb_addr_index].start_time = $realtime;
          if (ahb_ops[ahb_addr_index].sel && ahb_ops[ahb_addr_index].trans[1]) begin
            ahb_data_index = ahb_addr_index;
            out_hwdata     = ahb_ops[ahb_addr_index].wdata;
          end
          else
            ahb_ops[ahb_addr_index].done = 1'b1;
          ahb_addr_index++;
        end
        if (ahb_addr_index < n)
          drive_address(ahb_ops[ahb_addr_index]);
        else
          drive_idle();
        if (ahb_addr_index >= n && ahb_data_index < 0)
          ahb_busy = 1'b0;
      end
      if (ahb_stall_edges > 400) begin
        fail($sformatf("AHB transfer to 0x%03h hangs", ahb_ops[ahb_data_index >= 0 ? ahb_data_index : 0].addr));
        stop();
      end
    endfunction

    task ahb_run();
      while (ahb_lock)
        @(posedge pins.hclk);
      ahb_lock = 1'b1;

      if (model_only) begin
        foreach (ahb_ops[i])
          emulate_access(i);
        ahb_lock = 1'b0;
        return;
      end

      ahb_addr_index  = 0;
      ahb_data_index  = -1;
      ahb_edges       = 0;
      ahb_stall_edges = 0;
      ahb_busy        = 1'b1;
      while (ahb_busy)
        @(posedge pins.hclk);

      // Transfer time bound
      foreach (ahb_ops[i])
        if (ahb_ops[i].done && ahb_ops[i].wait_cycles > 10 &&
            ahb_ops[i].start_time - reset_activity_time > 100.0)
          fail($sformatf("AHB transfer to 0x%03h took %0d cycles", ahb_ops[i].addr, ahb_ops[i].wait_cycles));
      ahb_lock = 1'b0;
    endtask

    function void emulate_access(int i);
      ahb_ops[i].done  = 1'b1;
      ahb_ops[i].error = 1'b0;
      ahb_ops[i].rdata = '0;
      case (ahb_ops[i].addr)
        REG_CTRL:     ahb_ops[i].rdata = {31'b0, reg_enable};
        REG_STATUS:   ahb_ops[i].rdata = {31'b0, running};
        REG_MAX_SHOT: ahb_ops[i].rdata = reg_max_shot;
        REG_SLIVER:   ahb_ops[i].rdata = reg_sliver;
        REG_OFFSET0:  ahb_ops[i].rdata = reg_offset[0];
        REG_OFFSET1:  ahb_ops[i].rdata = reg_offset[1];
        default: ;
      endcase
    endfunction

    task reg_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
      ahb_ops.delete();
      ahb_ops.push_back(make_op(write, addr, wdata));
      ahb_run();
      rdata   = ahb_ops[0].rdata;
      error   = ahb_ops[0].error;
      aborted = ahb_ops[0].aborted;
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      bit          aborted;
      reg_access(1'b1, addr, data, rdata, error, aborted);
      if (error || aborted)
        fail($sformatf("write of 0x%08h to 0x%03h got %s", data, addr, response_name(aborted, error)));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      bit error;
      bit aborted;
      reg_access(1'b0, addr, '0, data, error, aborted);
      if (error || aborted)
        fail($sformatf("read of 0x%03h got %s", addr, response_name(aborted, error)));
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      if (model_only)
        return;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task reg_expect_error(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, string what);
      if (model_only)
        return;
      ahb_ops.delete();
      ahb_ops.push_back(make_op(write, addr, wdata));
      ahb_ops[0].size = size;
      ahb_run();
      if (!ahb_ops[0].error)
        fail($sformatf("%s: %s of 0x%03h size %0d got OKAY", what, choose(write, "write", "read"), addr, size));
    endtask

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------
    function void on_core_reset();
      beat_queue.delete();
      groups.delete();
      drive_valid = 1'b0;
      group_open  = 1'b0;
      for (int p = 0; p < 2; p++) begin
        collected[p].delete();
        exp_close[p].delete();
        held_valid[p]  = 1'b0;
        stream_band[p] = -1;
      end
      segments.delete();
      new_segment();
      band_lower      = 0;
      pattern_figures = 0;
      model.reset();
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 64; k++)
          if (dose_loaded[p][k])
            model.set_dose(p, k, dose_table[p][k]);
      label_drops = 0;
      foreach (count_base[i])
        count_base[i] = 0;
      reg_max_shot      = 2048;
      reg_sliver        = 100;
      reg_offset[0]     = 32'h0000_0000;
      reg_offset[1]     = 32'h0800_0800;
      reg_enable        = 1'b0;
      running           = 1'b0;
      expect_tready_low = 1'b1;
    endfunction

    // The top drives the resets and the bench asks for each pulse by an event
    task core_reset_pulse(real length_ns);
      core_reset_length = length_ns;
      ->pins.core_reset_go;
      core_assert_edges   = 0;
      core_fall_time      = $realtime;
      reset_activity_time = $realtime;
      on_core_reset();
      @(posedge pins.rst_n);
      core_rise_time      = $realtime;
      reset_activity_time = $realtime;
    endtask

    task ahb_reset_pulse(real length_ns);
      ahb_reset_length = length_ns;
      ->pins.ahb_reset_go;
      ahb_assert_edges    = 0;
      ahb_fall_time       = $realtime;
      reset_activity_time = $realtime;
      @(posedge pins.hresetn);
      ahb_rise_time       = $realtime;
      reset_activity_time = $realtime;
    endtask

    task both_reset_pulse(real length_ns);
      core_reset_length = length_ns;
      ahb_reset_length  = length_ns;
      ->pins.core_reset_go;
      ->pins.ahb_reset_go;
      core_assert_edges   = 0;
      ahb_assert_edges    = 0;
      core_fall_time      = $realtime;
      ahb_fall_time       = $realtime;
      reset_activity_time = $realtime;
      on_core_reset();
      @(posedge pins.rst_n);
      if (!pins.hresetn)
        @(posedge pins.hresetn);
      core_rise_time      = $realtime;
      ahb_rise_time       = $realtime;
      reset_activity_time = $realtime;
    endtask

    // Both resets are asserted from time zero by the top, with the clocks
    // running and the state of the block unknown. The pulse that ends them is
    // asked for at the first clk edge, so that the top is waiting for it.
    task power_on(real length_ns);
      core_assert_edges = 0;
      ahb_assert_edges  = 0;
      on_core_reset();
      ahb_lock = 1'b0;
      @(posedge pins.clk);
      core_reset_length = length_ns - $realtime;
      ahb_reset_length  = length_ns - $realtime;
      ->pins.core_reset_go;
      ->pins.ahb_reset_go;
      @(posedge pins.rst_n);
      if (!pins.hresetn)
        @(posedge pins.hresetn);
      reset_activity_time = $realtime;
      repeat (2) @(posedge pins.clk);
      checks_on = 1'b1;
      repeat (6) @(posedge pins.hclk);
    endtask

    // ----------------------------------------------------------------
    // Block control
    // ----------------------------------------------------------------
    function bit geometry_legal();
      int ox0 = reg_offset[0][15:0];
      int oy0 = reg_offset[0][31:16];
      int ox1 = reg_offset[1][15:0];
      int oy1 = reg_offset[1][31:16];
      return reg_max_shot >= 1 && reg_max_shot <= 2048 && reg_sliver <= reg_max_shot / 2 &&
             floor_mod(ox0 - ox1, 4096) == 2048 && floor_mod(oy0 - oy1, 4096) == 2048;
    endfunction

    task write_geometry(int max_shot, int sliver, int ox0, int oy0, int ox1, int oy1);
      reg_write(REG_MAX_SHOT, max_shot);
      reg_write(REG_SLIVER, sliver);
      reg_write(REG_OFFSET0, {16'(oy0), 16'(ox0)});
      reg_write(REG_OFFSET1, {16'(oy1), 16'(ox1)});
      reg_max_shot  = max_shot & 32'hFFF;
      reg_sliver    = sliver & 32'hFF;
      reg_offset[0] = {16'(oy0), 16'(ox0)};
      reg_offset[1] = {16'(oy1), 16'(ox1)};
    endtask

    // Enable from idle: copies and checks the geometry
    task enable_block();
      bit legal = geometry_legal();
      expect_tready_low = 1'b0;
      reg_write(REG_CTRL, 1);
      if (legal) begin
        geo_max_shot    = reg_max_shot;
        geo_sliver      = reg_sliver;
        geo_offset_x[0] = reg_offset[0][15:0];
        geo_offset_y[0] = reg_offset[0][31:16];
        geo_offset_x[1] = reg_offset[1][15:0];
        geo_offset_y[1] = reg_offset[1][31:16];
        model.set_geometry(geo_max_shot, geo_sliver, geo_offset_x[0], geo_offset_y[0], geo_offset_x[1], geo_offset_y[1]);
        reg_enable = 1'b1;
        running    = 1'b1;
        band_lower = 0;
        reg_expect(REG_STATUS, 32'h1, "enable with legal geometry");
        reg_expect(REG_CTRL, 32'h1, "enable with legal geometry");
      end
      else begin
        expect_tready_low = 1'b1;
        reg_expect(REG_STATUS, 32'h4, "enable with illegal geometry");
        reg_expect(REG_CTRL, 32'h0, "enable with illegal geometry");
      end
    endtask

    task wait_not_busy(bit expect_running);
      logic [31:0] status;
      if (model_only) begin
        running = expect_running;
        return;
      end
      for (int i = 0; i < 40; i++) begin
        reg_read(REG_STATUS, status);
        if (!status[1] && status[0] == expect_running) begin
          running = status[0];
          return;
        end
      end
      fail($sformatf("STATUS stays 0x%08h, expected busy 0 and running %0b", status, expect_running));
    endtask

    // One enable from idle, left disabled again
    task try_enable(int max_shot, int sliver, int ox0, int oy0, int ox1, int oy1);
      write_geometry(max_shot, sliver, ox0, oy0, ox1, oy1);
      enable_block();
      repeat (10) @(posedge pins.clk);
      if (running)
        disable_block();
    endtask

    task disable_block();
      reg_write(REG_CTRL, 0);
      reg_enable        = 1'b0;
      expect_tready_low = 1'b1;
      wait_not_busy(1'b0);
    endtask

    task configure(int max_shot, int sliver, int ox0, int oy0, int ox1, int oy1);
      if (reg_enable || running)
        disable_block();
      write_geometry(max_shot, sliver, ox0, oy0, ox1, oy1);
      enable_block();
    endtask

    task set_dose(int pass, int dose_class, int value);
      reg_write((pass == 0 ? REG_DOSE0 : REG_DOSE1) + 12'(4 * dose_class), value);
      dose_table[pass][dose_class]  = value;
      dose_loaded[pass][dose_class] = 1'b1;
      model.set_dose(pass, dose_class, value);
    endtask

    // Back-to-back writes, each a bus cycle shorter than a write on its own
    task load_doses(int first, int last);
      int values[$];
      ahb_ops.delete();
      for (int k = first; k <= last; k++)
        for (int p = 0; p < 2; p++) begin
          values.push_back(pattern.range(1, 65535));
          ahb_ops.push_back(make_op(1'b1, (p == 0 ? REG_DOSE0 : REG_DOSE1) + 12'(4 * k), values[values.size() - 1]));
        end
      ahb_run();
      foreach (ahb_ops[i]) begin
        int p = i % 2;
        int k = first + i / 2;
        if (ahb_ops[i].error || ahb_ops[i].aborted)
          fail($sformatf("write of 0x%08h to 0x%03h got %s", values[i], ahb_ops[i].addr,
                         response_name(ahb_ops[i].aborted, ahb_ops[i].error)));
        dose_table[p][k]  = values[i];
        dose_loaded[p][k] = 1'b1;
        model.set_dose(p, k, values[i]);
      end
    endtask

    // A dose write between figures, with the stream held so that no first beat meets it
    task change_dose_in_traffic(int pass, int dose_class, int value);
      hold_stream();
      set_dose(pass, dose_class, value);
      stream_hold = 1'b0;
    endtask

    // ----------------------------------------------------------------
    // Waiting and end checks
    // ----------------------------------------------------------------
    task wait_drain();
      progress_cycle = clk_cycle;
      while (beat_queue.size() > 0 || drive_valid || group_open ||
             exp_close[0].size() > 0 || exp_close[1].size() > 0) begin
        @(posedge pins.clk);
        if (clk_cycle - progress_cycle > STALL_CYCLES) begin
          fail($sformatf("no progress for %0d cycles: %0d beats queued, stripes open %0d and %0d, records %0d and %0d waiting",
                         STALL_CYCLES, beat_queue.size(), exp_close[0].size(), exp_close[1].size(),
                         collected[0].size(), collected[1].size()));
          stop();
        end
      end
      repeat (4) @(posedge pins.clk);
    endtask

    // Figure stream empty and no record for the given number of cycles
    task wait_quiet(int cycles);
      longint start = clk_cycle;
      progress_cycle = clk_cycle;
      while (beat_queue.size() > 0 || drive_valid || clk_cycle - progress_cycle < cycles) begin
        @(posedge pins.clk);
        if (clk_cycle - start > STALL_CYCLES) begin
          fail($sformatf("no quiet spell of %0d cycles in %0d cycles", cycles, STALL_CYCLES));
          stop();
        end
      end
    endtask

    task start_probe();
      probe_beats.delete();
      probe_records.delete();
      probe_on = 1'b1;
    endtask

    // Cycles from the first beat of one figure, sent at rest, to its first
    // record of the given pass whose flags match
    task figure_latency(figure_rec f, int pass, logic [3:0] flags, output longint cycles);
      cycles = 0;
      if (model_only) begin
        send(f);
        return;
      end
      wait_quiet(64);
      start_probe();
      send(f);
      wait_quiet(64);
      probe_on = 1'b0;
      cycles   = -1;
      foreach (probe_records[i])
        if (cycles < 0 && probe_records[i].pass == pass && probe_records[i].data[127:124] == flags)
          cycles = probe_records[i].cycle - probe_beats[0];
      if (cycles < 0)
        fail($sformatf("%s gave no pass %0d shot with flags %b", f.name, pass, flags));
    endtask

    // Cycles from a marker, sent at rest, to the stripe-end record of the given pass
    task close_latency(int pass, output longint cycles);
      longint start;
      cycles = 0;
      if (model_only) begin
        send_marker(1'b0);
        return;
      end
      wait_quiet(64);
      start_probe();
      send_marker(1'b0);
      start  = clk_cycle;
      cycles = -1;
      while (cycles < 0) begin
        @(posedge pins.clk);
        foreach (probe_records[i])
          if (probe_records[i].pass == pass && probe_records[i].data[127])
            cycles = probe_records[i].cycle - probe_beats[0];
        if (clk_cycle - start > STALL_CYCLES) begin
          fail($sformatf("pass %0d stripe-end record not seen for %0d cycles after a marker", pass, STALL_CYCLES));
          stop();
        end
      end
      probe_on = 1'b0;
    endtask

    function longint model_count(int index);
      case (index)
        0:       return model.fig_count;
        1:       return model.drop_count;
        2:       return model.split_count;
        3:       return model.merge_count;
        default: return model.corner_count;
      endcase
    endfunction

    task check_counters(string where);
      logic [31:0] value;
      string       names[5] = '{"FIG_COUNT", "DROP_COUNT", "SPLIT_COUNT", "MERGE_COUNT", "CORNER_COUNT"};
      if (model.drop_count != label_drops)
        fail($sformatf("%s: model dropped %0d figures, the stimulus has %0d to drop", where, model.drop_count, label_drops));
      if (model_only)
        return;
      for (int i = 0; i < 5; i++) begin
        reg_read(REG_FIG_COUNT + 12'(4 * i), value);
        if (value != 32'(model_count(i) - count_base[i]))
          fail($sformatf("%s: %s reads %0d, model %0d", where, names[i], value, 32'(model_count(i) - count_base[i])));
      end
    endtask

    task clear_counters();
      for (int i = 0; i < 5; i++) begin
        reg_write(REG_FIG_COUNT + 12'(4 * i), traffic.word());
        count_base[i] = model_count(i);
      end
    endtask

    task finish_pattern(string where);
      wait_drain();
      note($sformatf("%s: model counts %0d figures, %0d dropped, %0d split, %0d merged, %0d corner", where,
                     model.fig_count, model.drop_count, model.split_count, model.merge_count, model.corner_count));
      for (int p = 0; p < 2; p++)
        if (collected[p].size() > 0)
          fail($sformatf("%s: %0d pass %0d shots after the last stripe-end record", where, collected[p].size(), p));
      if (!model_only)
        for (int p = 0; p < 2; p++)
          if (model.stripes_ready(p) != 0)
            fail($sformatf("%s: the model closed %0d pass %0d stripes that the block did not", where, model.stripes_ready(p), p));
      wait_not_busy(reg_enable);
      check_counters(where);
    endtask

    task set_traffic(int gap, int ready0, int percent0, int ready1, int percent1);
      gap_percent      = gap;
      ready_mode[0]    = ready0;
      ready_percent[0] = percent0;
      ready_mode[1]    = ready1;
      ready_percent[1] = percent1;
    endtask

    // ----------------------------------------------------------------
    // Shapes
    // ----------------------------------------------------------------
    // Trapezoid of lower width w and height h, optionally with extra vertices
    // on both sides at height split so that the sweep cuts it there
    function figure_rec trapezoid(string name, int dose_class, int w, int h, int sl, int sr, int split);
      figure_rec f = new_figure(name, dose_class);
      f.add(0, 0);
      if (w > 0)
        f.add(w, 0);
      if (split > 0)
        f.add(w + sr * split, split);
      f.add(w + sr * h, h);
      if (w + (sr - sl) * h > 0)
        f.add(sl * h, h);
      if (split > 0)
        f.add(sl * split, split);
      f.shift(-min_of(0, f.min_x()), 0);
      return f;
    endfunction

    // Rectangle with a notch, a 45 degree chamfer or nothing at each corner
    function figure_rec cornered(string name, int dose_class, int w, int h);
      figure_rec f = new_figure(name, dose_class);
      int        kind[4];
      int        a[4];
      int        b[4];
      int        corner[$];
      for (int i = 0; i < 4; i++) begin
        kind[i] = (w >= 6 && h >= 6) ? pattern.range(0, 2) : 0;
        a[i]    = pattern.range(1, w / 2 - 1);
        b[i]    = pattern.range(1, h / 2 - 1);
        if (kind[i] == 2) begin
          a[i] = pattern.range(1, min_of(w, h) / 2 - 1);
          b[i] = a[i];
        end
      end
      case (kind[0])
        1:       corner = '{0, b[0], a[0], b[0], a[0], 0};
        2:       corner = '{0, a[0], a[0], 0};
        default: corner = '{0, 0};
      endcase
      add_points(f, corner);
      case (kind[1])
        1:       corner = '{w - a[1], 0, w - a[1], b[1], w, b[1]};
        2:       corner = '{w - a[1], 0, w, a[1]};
        default: corner = '{w, 0};
      endcase
      add_points(f, corner);
      case (kind[2])
        1:       corner = '{w, h - b[2], w - a[2], h - b[2], w - a[2], h};
        2:       corner = '{w, h - a[2], w - a[2], h};
        default: corner = '{w, h};
      endcase
      add_points(f, corner);
      case (kind[3])
        1:       corner = '{a[3], h, a[3], h - b[3], 0, h - b[3]};
        2:       corner = '{a[3], h, 0, h - a[3]};
        default: corner = '{0, h};
      endcase
      add_points(f, corner);
      return f;
    endfunction

    // Base with teeth on top, each tooth optionally cut by extra vertices split below its top
    function figure_rec comb(string name, int dose_class, int teeth, int tooth_w, int pitch,
                                       int base_h, int tooth_h, int split);
      figure_rec f = new_figure(name, dose_class);
      int        w = 2 + teeth * pitch;
      f.add(0, 0);
      f.add(w, 0);
      f.add(w, base_h);
      for (int i = teeth - 1; i >= 0; i--) begin
        int left  = 1 + i * pitch;
        int right = left + tooth_w;
        f.add(right, base_h);
        if (split > 0)
          f.add(right, base_h + tooth_h - split);
        f.add(right, base_h + tooth_h);
        f.add(left, base_h + tooth_h);
        if (split > 0)
          f.add(left, base_h + tooth_h - split);
        f.add(left, base_h);
      end
      f.add(0, base_h);
      return f;
    endfunction

    function figure_rec staircase(string name, int dose_class, int steps, int step_w, int step_h, bit extra);
      figure_rec f = new_figure(name, dose_class);
      int        w = (steps + 1) * step_w;
      f.add(0, 0);
      if (extra)
        f.add(w / 2, 0);
      f.add(w, 0);
      for (int i = 0; i < steps; i++) begin
        f.add(w - i * step_w, (i + 1) * step_h);
        f.add(w - (i + 1) * step_w, (i + 1) * step_h);
      end
      f.add(0, steps * step_h);
      return f;
    endfunction

    // Columns of width step_w whose lower edges lie at the given y, under a
    // flat top at height above the highest. The vertical edges are written
    // left to right, the left side last.
    function figure_rec stepped_bottom(string name, int dose_class, int x, int bottoms[$], int step_w, int height);
      figure_rec f   = new_figure(name, dose_class);
      int        top = bottoms.max()[0] + height;
      f.add(x, bottoms[0]);
      for (int i = 1; i < bottoms.size(); i++) begin
        f.add(x + i * step_w, bottoms[i - 1]);
        f.add(x + i * step_w, bottoms[i]);
      end
      f.add(x + bottoms.size() * step_w, bottoms[bottoms.size() - 1]);
      f.add(x + bottoms.size() * step_w, top);
      f.add(x, top);
      return f;
    endfunction

    function void flip_vertical(figure_rec f);
      int top = f.max_y();
      int bottom = f.min_y();
      foreach (f.ys[i])
        f.ys[i] = top + bottom - f.ys[i];
    endfunction

    function void place(figure_rec f, int x, int y);
      f.shift(x - f.min_x(), y - f.min_y());
    endfunction

    // ----------------------------------------------------------------
    // Random figures
    // ----------------------------------------------------------------
    function int random_size(int limit);
      int size;
      case (pattern.range(0, 9))
        0, 1, 2, 3: size = pattern.range(1, 2 * geo_sliver + 8);
        4, 5, 6, 7: size = pattern.range(1, 2 * geo_max_shot);
        default:    size = pattern.range(1, 3 * SUBFIELD);
      endcase
      return max_of(1, min_of(size, limit));
    endfunction

    function int random_x(int width);
      int x;
      if (pattern.chance(50))
        x = near_line(pattern, 0, 200000, geo_offset_x[pattern.range(0, 1)]) - (pattern.chance(50) ? width : 0);
      else
        x = pattern.range(0, 200000);
      return max_of(0, min_of(x, COORD_MAX - width));
    endfunction

    function int random_y(int lower, int upper, int height);
      int y;
      case (pattern.range(0, 5))
        0:       y = lower;
        1:       y = upper - height;
        2:       y = lower + pattern.range(1, geo_sliver + 4);
        3:       y = upper - height - pattern.range(1, geo_sliver + 4);
        default: y = pattern.range(lower, upper - height);
      endcase
      return max_of(lower, min_of(y, min_of(upper, COORD_MAX) - height));
    endfunction

    function figure_rec random_illegal(int lower, int upper, int dose_class);
      figure_rec f;
      int        top    = min_of(upper, COORD_MAX);
      int        band_h = top - lower;
      int        s      = pattern.range(1, max_of(1, min_of(300, band_h / 3)));
      case (pattern.range(0, 9))
        0: f = polygon("edge not at 45 degrees", dose_class, '{0, 0, 2 * s + 1, 0, s, s, 0, s});
        1: f = polygon("bowtie", dose_class, '{0, 0, s, s, 0, s, s, 0});
        2: f = polygon("crossing edges", dose_class, '{0, 0, 3 * s, 3 * s, s, 3 * s, s, 0});
        3: f = polygon("two vertices left", dose_class, '{0, 0, 0, 0, s, s});
        4: begin
          f = rectangle("reserved bit", dose_class, 0, 0, s, s);
          f.malformation = MAL_RESERVED;
        end
        5: begin
          f = rectangle("eop bit in a vertex", dose_class, 0, 0, s, s);
          f.malformation = MAL_EOP;
        end
        6: begin
          f = polygon("idle slot in a full beat", dose_class, '{0, 0, 2 * s, 0, 2 * s, s, s, s, s, 2 * s, 0, 2 * s});
          f.malformation = MAL_NONLAST_IDLE;
        end
        7: begin
          f = rectangle("empty last beat", dose_class, 0, 0, s, s);
          f.malformation = MAL_LAST_EMPTY;
        end
        9: f = polygon("crossing edges over two spans", dose_class, '{0, 0, 2 * s, 2 * s, s, 3 * s, s, 0});
        default: begin
          f = rectangle("vertex outside its band", dose_class, 0, 0, s, s);
          f.drop = 1'b1;
          if (lower > 0)
            place(f, random_x(s), lower - pattern.range(1, s));
          else
            place(f, random_x(s), top - s + pattern.range(1, s));
          return f;
        end
      endcase
      f.drop = 1'b1;
      if (f.max_y() - f.min_y() > band_h)
        f = polygon("edge not at 45 degrees", dose_class, '{0, 0, 3, 0, 1, 1, 0, 1});
      f.drop = 1'b1;
      place(f, random_x(f.max_x() - f.min_x()), random_y(lower, top, f.max_y() - f.min_y()));
      return f;
    endfunction

    function figure_rec random_figure(int lower, int upper);
      figure_rec f;
      int        top      = min_of(upper, COORD_MAX);
      int        band_h   = top - lower;
      int        dose     = pattern.range(0, 63);
      int        kind     = pattern.range(0, 99);
      int        w        = random_size(40000);
      int        h        = random_size(band_h);
      int        d;
      bit        at_lower = 1'b0;
      bit        at_upper = 1'b0;

      if (kind < 4)
        return random_illegal(lower, upper, dose);

      if (kind < 30)
        f = rectangle("random rectangle", dose, 0, 0, w, h);
      else if (kind < 45) begin
        int sl = pattern.range(-1, 1);
        int sr = pattern.range(-1, 1);
        h = min_of(h, 3000);
        if (w + (sr - sl) * h < 0)
          w = (sl - sr) * h;
        if (w + (sr - sl) * h == 0 && pattern.chance(50))
          w++;
        f = trapezoid("random 45 degree figure", dose, w, h, sl, sr, 0);
      end
      else if (kind < 57)
        f = cornered("random rectilinear figure", dose, max_of(w, 2), max_of(h, 2));
      else if (kind < 72) begin
        // Held piece and a seam sliver that may merge into it
        int sl = pattern.chance(60) ? 0 : pattern.range(-1, 1);
        int sr = pattern.chance(60) ? 0 : pattern.range(-1, 1);
        d = pattern.range(1, geo_sliver + 3);
        h = min_of(band_h, d + (pattern.chance(50) ? geo_max_shot - d + pattern.range(-2, 1) : pattern.range(1, geo_max_shot)));
        h = max_of(h, 2);
        d = min_of(d, h - 1);
        w = max_of(w, 2 * h + 1);
        w = min_of(w, 3 * geo_max_shot);
        f = trapezoid("random seam figure", dose, w, h, sl, sr, h - d);
        if (pattern.chance(50)) begin
          flip_vertical(f);
          at_lower = 1'b1;
        end
        else
          at_upper = 1'b1;
      end
      else if (kind < 80) begin
        int teeth   = pattern.range(1, 4);
        int tooth_w = pattern.range(1, 2 * geo_sliver + 4);
        int pitch   = pattern.chance(50) ? 1024 : tooth_w + pattern.range(1, 300);
        int base_h  = pattern.range(1, 400);
        int tooth_h = pattern.range(2, geo_sliver + 200);
        if (tooth_w >= pitch)
          tooth_w = pitch - 1;
        if (base_h + tooth_h > band_h) begin
          base_h  = max_of(1, band_h / 2);
          tooth_h = max_of(1, band_h - base_h);
        end
        d = tooth_h > 1 ? pattern.range(1, min_of(tooth_h - 1, geo_sliver + 2)) : 0;
        f = comb("random comb", dose, teeth, tooth_w, pitch, base_h, tooth_h, d);
        if (pattern.chance(50)) begin
          flip_vertical(f);
          at_lower = 1'b1;
        end
        else
          at_upper = 1'b1;
      end
      else if (kind < 85) begin
        int steps = pattern.range(1, 14);
        int step  = max_of(1, min_of(random_size(2000), band_h / (steps + 1)));
        f = staircase("random staircase", dose, steps, pattern.range(1, 600), step, pattern.chance(50));
      end
      else
        f = rectangle("small rectangle", dose, 0, 0, pattern.range(1, geo_sliver + 10), min_of(band_h, pattern.range(1, geo_sliver + 10)));

      if (pattern.chance(50))
        f.reverse();
      f.rotate(pattern.range(0, f.xs.size() - 1));
      if (pattern.chance(5)) begin
        int v = pattern.range(0, f.xs.size() - 1);
        f.xs.insert(v, f.xs[v]);
        f.ys.insert(v, f.ys[v]);
      end
      if (f.xs.size() < 32 && pattern.chance(5))
        f.add(f.xs[0], f.ys[0]);

      // Place inside the band, often against one of its lines
      h = f.max_y() - f.min_y();
      if (h > band_h) begin
        f = rectangle("random rectangle", dose, 0, 0, w, band_h);
        h = band_h;
      end
      w = f.max_x() - f.min_x();
      if (at_upper)
        place(f, random_x(w), top - h);
      else if (at_lower)
        place(f, random_x(w), lower);
      else
        place(f, random_x(w), random_y(lower, top, h));
      if (f.xs.size() > 32)
        f.drop = 1'b1;
      return f;
    endfunction

    task wait_queue_below(int count);
      progress_cycle = clk_cycle;
      while (beat_queue.size() >= count) begin
        @(posedge pins.clk);
        if (clk_cycle - progress_cycle > STALL_CYCLES) begin
          fail($sformatf("figure stream stalled for %0d cycles with %0d beats queued", STALL_CYCLES, beat_queue.size()));
          stop();
        end
      end
    endtask

    // Offers no new beat and waits until the one on the stream is taken
    task hold_stream();
      stream_hold    = 1'b1;
      progress_cycle = clk_cycle;
      while (drive_valid) begin
        @(posedge pins.clk);
        if (clk_cycle - progress_cycle > STALL_CYCLES) begin
          fail($sformatf("beat not taken for %0d cycles", STALL_CYCLES));
          stop();
        end
      end
    endtask

    // Sends random figures over the bands from y = 0, ending with an end-of-pattern marker
    task random_pattern(int band_count, int max_figures);
      int lower = 0;
      for (int b = 0; b < band_count; b++) begin
        int upper = band_upper(lower);
        int count = pattern.chance(15) ? 0 : pattern.range(1, max_figures);
        bit last  = b == band_count - 1 || upper >= FIELD_TOP;
        for (int i = 0; i < count; i++) begin
          send(random_figure(lower, upper));
          wait_queue_below(64);
        end
        if (!last && count > 0 && pattern.chance(4)) begin
          figure_rec f = rectangle("figure with a marker bit", pattern.range(0, 63), 1000, lower, 1300, lower + 1);
          f.malformation = MAL_MARKER_SLOT;
          f.drop         = 1'b1;
          f.ends_band    = 1'b1;
          send(f);
        end
        else
          send_marker(last);
        if (last)
          break;
        lower = upper;
      end
      pattern_queued = 1'b1;
    endtask

    // Waits the given number of cycles, or less once random_pattern has
    // queued its last figure, so that what follows still meets traffic. The
    // caller clears pattern_queued before it forks the two.
    task wait_in_pattern(int cycles);
      for (int i = 0; i < cycles && !pattern_queued; i++)
        @(posedge pins.clk);
    endtask

    function void random_geometry(int max_low, int max_high);
      int m   = pattern.range(max_low, max_high);
      int t   = pattern.range(0, min_of(255, m / 2));
      int ox0 = pattern.range(0, 65535);
      int oy0 = pattern.chance(30) ? 0 : pattern.range(0, 65535);
      int ox1 = (ox0 + 2048 + 4096 * pattern.range(0, 15)) & 16'hFFFF;
      int oy1 = (oy0 + 2048 + 4096 * pattern.range(0, 15)) & 16'hFFFF;
      reg_max_shot  = m;
      reg_sliver    = t;
      reg_offset[0] = {16'(oy0), 16'(ox0)};
      reg_offset[1] = {16'(oy1), 16'(ox1)};
    endfunction

    // ----------------------------------------------------------------
    // Reference workload
    // ----------------------------------------------------------------
    function figure_rec workload_figure(int lower, int upper);
      figure_rec f;
      int        dose = pattern.range(0, 63);
      int        kind = pattern.range(0, 99);
      int        w    = pattern.range(64, 1024);
      int        h    = pattern.range(64, 1024);
      if (kind < 90)
        f = rectangle("workload rectangle", dose, 0, 0, w, h);
      else if (kind < 96) begin
        int sl = pattern.range(-1, 1);
        int sr = pattern.range(-1, 1);
        if (sl == 0 && sr == 0)
          sr = 1;
        h = min_of(h, w);
        if (sl == 1 && sr == -1)
          w = max_of(w, 2 * h);
        f = trapezoid("workload 45 degree figure", dose, pattern.chance(30) ? 0 : w, h, sl, sr, 0);
        if (f.xs.size() < 3)
          f = trapezoid("workload 45 degree figure", dose, w, h, 0, 1, 0);
      end
      else begin
        f = cornered("workload rectilinear figure", dose, w, h);
        while (f.xs.size() < 6)
          f = cornered("workload rectilinear figure", dose, w, h);
      end
      place(f, pattern.range(0, COORD_MAX - (f.max_x() - f.min_x())),
            pattern.range(lower, upper - (f.max_y() - f.min_y())));
      return f;
    endfunction

    // Each draw is one pattern of the reference workload, from the figure
    // stream that +seed=N gives, and is measured from its first accepted beat
    // to its last stripe-end record. The next draw is queued only when the
    // block is idle again, so no two windows overlap.
    localparam int WORKLOAD_DRAWS = 20;

    task test_workload();
      longint cycles;
      longint rate;
      longint least_rate;
      longint least_cycles;
      int     least_seed;
      power_on(40.0);
      idle_junk         = 1'b0;
      points_per_figure = 16;
      reg_expect(REG_MAX_SHOT, 32'h800, "reset value");
      reg_expect(REG_SLIVER, 32'h64, "reset value");
      reg_expect(REG_OFFSET0, 32'h0, "reset value");
      reg_expect(REG_OFFSET1, 32'h0800_0800, "reset value");
      load_doses(0, 63);
      enable_block();
      set_traffic(0, READY_ALWAYS, 100, READY_ALWAYS, 100);

      least_rate = -1;
      for (int draw = 1; draw <= WORKLOAD_DRAWS; draw++) begin
        int lower = 0;

        // The stream first gives the 128 dose values that a run with this
        // seed loads, which are passed over, so draw 1 keeps the figures
        // that the run measured alone before
        pattern = new(pattern_start(draw));
        repeat (128)
          void'(pattern.word());

        first_beat_cycle = -1;
        shots_seen       = 0;
        for (int b = 0; b < 4; b++) begin
          int upper = band_upper(lower);
          for (int i = 0; i < 400; i++)
            send(workload_figure(lower, upper));
          send_marker(b == 3);
          lower = upper;
        end
        finish_pattern($sformatf("workload seed %0d", draw));

        cycles = last_end_cycle - first_beat_cycle + 1;
        rate   = shots_seen * 1000 / cycles;
        $display("workload: seed %2d, %0d shots in %0d cycles, %0d shots per 1,000 cycles", draw, shots_seen, cycles, rate);
        if (least_rate < 0 || rate < least_rate) begin
          least_rate   = rate;
          least_cycles = cycles;
          least_seed   = draw;
        end
      end

      $display("workload: least of %0d draws at seed %0d, %0d shots per 1,000 cycles in %0d cycles",
               WORKLOAD_DRAWS, least_seed, least_rate, least_cycles);
      if (!model_only) begin
        $display("FIGURE shots_per_kcycle %0d", least_rate);
        $display("FIGURE cycles %0d", least_cycles);
      end
    endtask

    // ----------------------------------------------------------------
    // Bands, markers and stripe order
    // ----------------------------------------------------------------
    task test_bands();
      figure_rec f;
      int        lower;
      int        band;
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 200;
      load_doses(0, 63);
      configure(2048, 200, 0, 0, 2048, 2048);
      set_traffic(30, READY_RANDOM, 60, READY_BURSTS, 50);

      // Band 0 to 2,048, in pass 1's partial stripe -1
      send(rectangle("field-edge sliver", 1, 1000, 0, 1500, 100));
      send(rectangle("full band", 2, 3000, 0, 3500, 2048));
      send(rectangle("sliver under pass 1 stripe line", 3, 5000, 1900, 5300, 2048));
      send(polygon("field-edge triangle", 4, '{8000, 0, 9000, 1000, 8000, 1000}));
      send_marker(1'b0);

      // Band 2,048 to 65,536, ended by a figure that carries the marker bit
      send(rectangle("sliver over pass 1 stripe line", 5, 1000, 2048, 1500, 2100));
      send(rectangle("interior", 6, 20000, 30000, 21000, 31000));
      send(rectangle("sliver under pass 0 stripe line", 7, 1000, 65400, 1500, 65536));
      f = polygon("300 by 100 edge with a marker bit", 8, '{30000, 40000, 30300, 40100, 30000, 40100});
      f.malformation = MAL_MARKER_SLOT;
      f.drop         = 1'b1;
      f.ends_band    = 1'b1;
      send(f);

      // Band 65,536 to 67,584, in pass 1 stripe 0
      send(rectangle("rectangle after the 65,536 marker", 9, 3000, 66000, 4000, 67000));
      send(rectangle("sliver over pass 0 stripe line", 10, 7000, 65536, 7300, 65600));
      send_marker(1'b0);

      // Band 67,584 to 131,072
      send(rectangle("interior", 11, 100, 100000, 900, 101000));
      f = rectangle("figure across 131,072", 12, 3000, 130000, 3500, 132000);
      f.drop = 1'b1;
      send(f);
      f = staircase("two-beat figure with a marker bit in slot 0", 13, 1, 300, 300, 1'b1);
      place(f, 50000, 110000);
      f.malformation = MAL_MARKER_FIRST;
      f.drop         = 1'b1;
      f.ends_band    = 1'b1;
      send(f);

      // Up the field, most bands empty
      lower = 131072;
      band  = 4;
      while (lower < FIELD_TOP) begin
        int upper = band_upper(lower);
        int top   = min_of(upper, COORD_MAX);
        if (upper == FIELD_TOP) begin
          send(rectangle("top of the field", 14, 100, 16777000, 600, COORD_MAX));
          send(rectangle("sliver over the last pass 1 stripe line", 15, 1000, lower, 1100, lower + 72));
          send(rectangle("corner of the field", 16, COORD_MAX - 1000, COORD_MAX - 1000, COORD_MAX, COORD_MAX));
          send(rectangle("right edge of the field", 17, COORD_MAX - 50, lower + 5000, COORD_MAX, lower + 9000));
        end
        else if (band % 37 == 0 || upper == FIELD_TOP - 63488) begin
          int x = pattern.range(0, 100000);
          send(rectangle("band sample", pattern.range(0, 63), x, max_of(lower, top - 3000), x + 300, top));
        end
        send_marker(upper == FIELD_TOP);
        wait_queue_below(64);
        lower = upper;
        band++;
      end
      finish_pattern("bands over the field");

      // After an end of pattern the next band starts again at 0
      send(rectangle("after end of pattern", 18, 500, 0, 900, 2048));
      send(rectangle("after end of pattern", 19, 500, 1000, 900, 1500));
      send_marker(1'b0);
      send(rectangle("after end of pattern", 20, 500, 2048, 900, 3000));
      send_marker(1'b1);
      finish_pattern("pattern after end of pattern");

      // Offsets away from zero, pass 0 stripe lines above pass 1's
      configure(1500, 150, 1000, 30000, 1000 + 6144, 52528);
      send(rectangle("under the first band line", 21, 900, 29900, 1500, 30000));
      send_marker(1'b0);
      send(rectangle("between the offsets", 22, 7000, 30000, 7200, 30100));
      send(rectangle("between the offsets", 23, 5100, 50000, 5200, 52528));
      send_marker(1'b0);
      send(rectangle("over pass 1 stripe line", 24, 7100, 52528, 7300, 52600));
      send_marker(1'b1);
      finish_pattern("offset grids");

      // Pass 1 stripe line below pass 0's, across the 16-bit wrap
      configure(2048, 100, 64000, 64000, 512, 512);
      send(rectangle("under pass 1's first line", 25, 400, 400, 700, 512));
      send_marker(1'b0);
      send(rectangle("wrapped offsets", 26, 63900, 63900, 64100, 64000));
      send_marker(1'b0);
      send(rectangle("wrapped offsets", 27, 63900, 64000, 64100, 64100));
      send_marker(1'b1);
      finish_pattern("wrapped offsets");
    endtask

    // ----------------------------------------------------------------
    // Seam slivers, merges, splits and corners
    // ----------------------------------------------------------------
    task seam_rectangle(string name, int dose_class, int x, int line, int width, int held, int sliver, bit upper_side);
      figure_rec f;
      if (upper_side)
        f = polygon(name, dose_class, '{x, line - held - sliver, x + width, line - held - sliver, x + width, line - sliver,
                                        x + width, line, x, line, x, line - sliver});
      else
        f = polygon(name, dose_class, '{x, line, x + width, line, x + width, line + sliver,
                                        x + width, line + sliver + held, x, line + sliver + held, x, line + sliver});
      send(f);
    endtask

    // One narrow rectangle for each lane and entry offset, dealt in lane
    // order. The x step of 1,040 moves the offset by one and keeps every
    // figure in a dose-sum cell of its own, and the lane step of 69,632
    // leaves the offset as it is. No figure touches a column line.
    task hold_every_entry(int y, int height, int dose_class);
      for (int offset = 0; offset < 64; offset++)
        for (int lane = 0; lane < 4; lane++) begin
          int x = 204804 + 1040 * offset + 69632 * lane;
          send(rectangle("hold in every entry", dose_class, x, y, x + 8, y + height));
        end
    endtask

    // Interior fillers so that the next figure goes to lane 0
    task align_lanes(int lower);
      while (pattern_figures % 4 != 0)
        send(rectangle("filler", 0, 100000 + 1000 * pattern_figures, lower + 1000, 100500 + 1000 * pattern_figures, lower + 1200));
    endtask

    task test_slivers();
      figure_rec f;
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 400;
      load_doses(0, 62);
      set_dose(0, 63, 65535);
      set_dose(1, 63, 65535);
      set_traffic(25, READY_RANDOM, 50, READY_RANDOM, 70);

      // ---------------------------- M 2,048, T 200
      configure(2048, 200, 0, 0, 2048, 2048);
      send_marker(1'b0);

      // Four holds from four lanes, then a sliver from lane 0 that merges into its hold
      send(rectangle("hold lane 0", 5, 30000, 65186, 30400, 65486));
      send(rectangle("hold lane 1", 5, 31000, 65236, 31300, 65486));
      send(rectangle("hold lane 2", 5, 32000, 65286, 32300, 65486));
      send(rectangle("hold lane 3", 5, 33000, 65336, 33300, 65486));
      send(rectangle("sliver into lane 0's hold", 5, 30000, 65486, 30400, 65536));

      send(rectangle("split sliver row, lower part", 1, 0, 60000, 3800, 65536));
      send(rectangle("sliver row cut at 2,048", 2, 100, 65436, 4000, 65536));
      seam_rectangle("merge", 3, 10000, 65536, 600, 600, 50, 1'b1);
      seam_rectangle("merge to exactly M", 3, 12000, 65536, 500, 1988, 60, 1'b1);
      seam_rectangle("merge one over M", 3, 14000, 65536, 500, 1989, 60, 1'b1);
      seam_rectangle("merge under T", 3, 16000, 65536, 300, 100, 30, 1'b1);
      send(polygon("45 degree merge", 4, '{18000, 65136, 19000, 65136, 18650, 65486, 18600, 65536,
                                          18400, 65536, 18350, 65486}));
      send(polygon("chamfer whose sliver differs in slant", 4, '{22000, 64536, 23000, 64536, 23000, 65486,
                                                                22950, 65536, 22050, 65536, 22000, 65486}));
      f = comb("back-to-back slivers on one entry", 6, 3, 200, 1024, 536, 200, 50);
      place(f, 20009, 64800);
      send(f);
      send(rectangle("corner at full doses", 63, 6000, 65436, 6250, 65536));
      send(rectangle("holds across columns, pass 0 upper", 5, 122920, 65236, 139264, 65386));
      send(polygon("45 degrees across a subfield column", 7, '{3000, 10000, 5000, 10000, 3000, 12000}));
      send(polygon("parallelogram across columns", 7, '{1000, 20000, 2000, 20000, 6000, 24000, 5000, 24000}));
      send(polygon("diamond on a column line", 7, '{4096, 30000, 5096, 31000, 4096, 32000, 3096, 31000}));
      send(polygon("lower edge point on a column line", 7, '{4096, 40000, 5096, 41000, 3096, 41000}));
      send(polygon("wide 45 degree trapezoid", 7, '{10000, 50000, 20000, 50000, 17000, 53000, 13000, 53000}));
      send(polygon("-45 degree side over 6,144", 7, '{6000, 45000, 6300, 45000, 6000, 45300}));
      send(rectangle("vertical sliver near a seam", 8, 4096, 65386, 4146, 65486));
      send(rectangle("vertical and seam sliver", 8, 8142, 65436, 8192, 65536));
      send(rectangle("seam sliver on a pass 1 column", 8, 6144, 65436, 6194, 65536));
      send(rectangle("vertical sliver on both passes' lines", 8, 4096 + 2048 - 30, 50000, 4096 + 2048 + 30, 50100));
      send_marker(1'b0);

      // Band 65,536 to 67,584
      align_lanes(65536);
      send(rectangle("hold lane 0, lower side", 9, 40000, 65586, 40400, 65886));
      send(rectangle("hold lane 1, lower side", 9, 41000, 65586, 41300, 65786));
      send(rectangle("hold lane 2, lower side", 9, 42000, 65586, 42300, 65686));
      send(rectangle("hold lane 3, lower side", 9, 43000, 65586, 43300, 65986));
      send(rectangle("sliver into lane 0's lower hold", 9, 40000, 65536, 40400, 65586));
      send(rectangle("split sliver row, upper part", 1, 0, 65536, 3800, 65586));
      send(rectangle("sliver row cut at 2,048, band part", 2, 100, 65536, 4000, 67584));
      send(rectangle("corner at full doses, lower side", 63, 6100, 65536, 6190, 65600));
      send(rectangle("vertical and seam sliver, lower side", 8, 4096, 65536, 4150, 65600));
      seam_rectangle("pass 1 merge", 3, 9000, 67584, 500, 600, 50, 1'b1);
      // 45 degree merges on the other three lists, with widths that differ in their low bits. A
      // lower-side hold comes as a figure of its own ahead of its sliver, from the same lane.
      send(polygon("45 degree merge, pass 1 upper side", 4, '{31049, 67233, 32351, 67233, 32051, 67533, 32000, 67584,
                                                              31400, 67584, 31349, 67533}));
      align_lanes(65536);
      send(polygon("45 degree hold, pass 0 lower side", 4, '{31349, 65587, 32051, 65587, 32351, 65887, 31049, 65887}));
      align_lanes(65536);
      send(polygon("45 degree sliver into it", 4, '{31400, 65536, 32000, 65536, 32051, 65587, 31349, 65587}));
      // Back-to-back holds and slivers on one pass 1 upper entry
      f = comb("back-to-back slivers on one pass 1 entry", 6, 3, 200, 1024, 536, 200, 50);
      place(f, 28201, 66848);
      send(f);
      // Every column piece of these has the same entry, so the holds follow each other
      send(rectangle("holds across columns, pass 1 upper", 5, 122920, 67384, 139264, 67534));
      send(rectangle("holds across columns, pass 0 lower", 5, 122920, 65586, 139264, 65736));
      f = comb("four teeth on one pass 1 entry", 6, 4, 200, 1024, 536, 200, 50);
      place(f, 32777, 66848);
      send(f);
      f = comb("six teeth on one pass 1 entry, unsplit", 6, 6, 300, 1024, 600, 100, 0);
      place(f, 45065, 66884);
      send(f);
      send_marker(1'b0);

      // Band 67,584 to 131,072
      send(rectangle("sliver row cut at 2,048, top part", 2, 100, 67584, 4000, 68536));
      seam_rectangle("pass 1 lower sliver under its own hold", 3, 9000, 67584, 500, 700, 50, 1'b0);
      align_lanes(67584);
      send(polygon("45 degree hold, pass 1 lower side", 4, '{31349, 67635, 32051, 67635, 32351, 67935, 31049, 67935}));
      align_lanes(67584);
      send(polygon("45 degree sliver into it", 4, '{31400, 67584, 32000, 67584, 32051, 67635, 31349, 67635}));
      send(rectangle("holds across columns, pass 1 lower", 5, 122920, 67634, 139264, 67784));
      f = rectangle("rectangle across two band lines", 2, 200100, 65436, 204000, 68536);
      f.drop = 1'b1;
      send(f);
      send_marker(1'b1);
      finish_pattern("sliver cases at T = 200");

      // ---------------------------- M 2,048, T 100
      configure(2048, 100, 0, 0, 2048, 2048);
      send_marker(1'b0);
      send(polygon("sliver whose union with the hold is no trapezoid", 11, '{1000, 64536, 2000, 64536, 2000, 65486,
                                                                            1950, 65536, 1050, 65536, 1000, 65486}));
      send(rectangle("split sliver before its stripe closes", 12, 5000, 60000, 6154, 61000));
      send_marker(1'b0);
      send(polygon("L-shaped corner", 13, '{5000, 65536, 6154, 65536, 6154, 66536, 5500, 66536, 5500, 65586, 5000, 65586}));
      send(rectangle("split sliver before pass 1's stripe closes", 14, 4090, 66000, 5000, 67000));
      send_marker(1'b0);
      send(rectangle("after the close", 15, 4090, 67584, 5000, 68000));
      send_marker(1'b1);
      finish_pattern("sliver cases at T = 100");

      // ---------------------------- small M, T at M/2
      configure(40, 20, 0, 0, 2048, 2048);
      send(polygon("small M triangle", 16, '{4000, 100, 4200, 100, 4000, 300}));
      send(rectangle("small M rectangle", 17, 2000, 1900, 2100, 2048));
      send(polygon("small M diamond", 18, '{6144, 500, 6244, 600, 6144, 700, 6044, 600}));
      send_marker(1'b1);
      finish_pattern("sliver cases at M = 40");

      // ---------------------------- every seam entry, M 2,048, T 200
      // Pass 0 upper holds under 65,536, then pass 0 lower and pass 1
      // upper holds from one piece each between 65,536 and 67,584, then
      // pass 1 lower holds over 67,584. Each list is full when it flushes.
      configure(2048, 200, 0, 0, 2048, 2048);
      points_per_figure = 20;
      send_marker(1'b0);
      hold_every_entry(65186, 300, 19);
      send_marker(1'b0);
      hold_every_entry(65586, 1948, 20);
      send_marker(1'b0);
      hold_every_entry(67634, 300, 21);
      send_marker(1'b1);
      finish_pattern("a hold in every seam entry");

      cycle_bounds();

      corner_on_stripe_line(rectangle("corner rectangle on 65,536 and 2,048", 3, 2048, 65536, 2078, 65586), 2048, 30, 0, 1);
      corner_on_stripe_line(polygon("L shape with a corner foot on 65,536", 3,
                                    '{5000, 65536, 6154, 65536, 6154, 66536, 5500, 66536, 5500, 65586, 5000, 65586}),
                            6144, 10, 2, 3);
    endtask

    // ----------------------------------------------------------------
    // Corner pieces on a stripe line, from both resets
    // ----------------------------------------------------------------
    // Marker beats with slot 0 valid, as a decompressor may send them
    function void send_valid_marker(bit eop);
      figure_rec f = new_figure(choose(eop, "end-of-pattern marker", "marker"), 0);
      f.marker       = 1'b1;
      f.eop          = eop;
      f.marker_valid = 1'b1;
      send(f);
      if (eop)
        pattern_figures = 0;
    endfunction

    function bit same_shot(int pass, logic [127:0] r, int x, int y, int w, int h, int dose, logic [3:0] flags);
      area_t a = record_area(pass, r);
      return r[127:124] == flags && a.xl == x && a.yb == y && a.wb == w && a.h == h &&
             a.sl == 0 && a.sr == 0 && a.dose == dose;
    endfunction

    // One figure in the band 65,536 to 67,584 with register defaults. Its
    // pieces from x to x + w on y 65,536 to 65,586 are slivers on pass 0's
    // stripe line and on pass 1's column line x, so both passes' pieces
    // leave on pass 1 (specification, section 6.5). The figure's other
    // pieces give pass0_shots shots on pass 0 and splits split shots in all.
    task corner_on_stripe_line(figure_rec f, int x, int w, int pass0_shots, int splits);
      int           dose0;
      int           dose1;
      int           found[2];
      int           pass0_seen;
      int           covered;
      logic [31:0]  value;
      logic [127:0] r;

      // A reset in the instant of a clk edge races the bench's own checks
      wait_quiet(64);
      #(clk_period / 2.0);
      both_reset_pulse(RESET_MIN_NS);
      repeat (6) @(posedge pins.hclk);
      idle_junk = 1'b0;
      check_core_registers_reset();
      load_doses(0, 63);
      dose0 = dose_table[0][3];
      dose1 = dose_table[1][3];
      enable_block();
      set_traffic(0, READY_ALWAYS, 100, READY_ALWAYS, 100);
      points_per_figure = 400;

      start_probe();
      send_valid_marker(1'b0);
      send_valid_marker(1'b0);
      send(f);
      send_valid_marker(1'b1);
      finish_pattern(f.name);
      probe_on = 1'b0;
      if (model_only)
        return;

      // Pass, flags and dose of the corner pieces
      found      = '{0, 0};
      pass0_seen = 0;
      covered    = 0;
      foreach (probe_records[i]) begin
        int pass = probe_records[i].pass;
        r = probe_records[i].data;
        if (r[127])
          continue;
        if (pass == 1 && same_shot(1, r, x, 65536, w, 50, dose0, 4'b0110))
          found[0]++;
        if (pass == 1 && same_shot(1, r, x, 65536, w, 50, dose1, 4'b0100))
          found[1]++;
        if (seam_sliver(record_area(pass, r), pass))
          fail($sformatf("%s: seam sliver left: %s", f.name, record_image(pass, r)));
        if (pass == 0)
          pass0_seen++;
        if (inside_area(record_area(pass, r), 4 * longint'(x) + 5, 4 * 65560 + 2))
          covered += int'(r[35:19]);
      end
      if (pass0_seen != pass0_shots)
        fail($sformatf("%s: %0d pass 0 shots, expected %0d", f.name, pass0_seen, pass0_shots));
      if (found[0] != 1 || found[1] != 1)
        fail($sformatf("%s: %0d pass 1 corner shots of pass 0 with split and dose %0d, %0d of pass 1 with dose %0d, expected one each",
                       f.name, found[0], dose0, found[1], dose1));
      if (covered != dose0 + dose1)
        fail($sformatf("%s: dose sum %0d at (%0d.25, 65560.5), expected %0d", f.name, covered, x + 1, dose0 + dose1));

      reg_read(REG_CORNER_COUNT, value);
      if (value != 2)
        fail($sformatf("%s: CORNER_COUNT reads %0d, expected 2", f.name, value));
      reg_read(REG_SPLIT_COUNT, value);
      if (value != splits)
        fail($sformatf("%s: SPLIT_COUNT reads %0d, expected %0d", f.name, value, splits));
    endtask

    // ----------------------------------------------------------------
    // Cycle bounds of the specification
    // ----------------------------------------------------------------
    // Each figure or marker is sent at rest with both consumers ready, so
    // that only the block's own pipeline sets the cycles.
    task cycle_bounds();
      longint plain_cycles;
      longint split_cycles;
      longint empty_close;
      longint full_close;
      longint first;
      longint last;
      longint bank_shots[$];
      int     own_corners;
      int     pass0_shots;
      configure(2048, 200, 0, 0, 2048, 2048);
      set_traffic(0, READY_ALWAYS, 100, READY_ALWAYS, 100);
      points_per_figure = 20;
      send_marker(1'b0);

      // Sliver to final shot: a seam sliver that finds its entry empty
      // reaches the merger within 6 cycles of detection, where the same
      // piece off the seam passes only the merger's register on the way
      figure_latency(rectangle("plain piece for the sliver bound", 22, 4196, 60000, 4796, 60050), 0, 4'b0000, plain_cycles);
      figure_latency(rectangle("seam sliver for the sliver bound", 22, 4196, 65486, 4796, 65536), 1, 4'b0010, split_cycles);
      note($sformatf("sliver bound: plain shot after %0d cycles, split sliver after %0d", plain_cycles, split_cycles));
      if (split_cycles - plain_cycles > 5)
        fail($sformatf("seam sliver left %0d cycles after the plain shot of the same piece, over the 5 that the 6-cycle bound allows",
                       split_cycles - plain_cycles));

      // Seam bank rate: pass 0's corner pieces are seam slivers of pass 0,
      // so each passes through the pass 0 upper bank, one request every two
      // cycles, and leaves on pass 1 as a split shot. Pass 1's own pieces
      // of the same squares stay on pass 1 and no shot leaves on pass 0.
      wait_quiet(64);
      start_probe();
      for (int i = 0; i < 64; i++)
        send(rectangle("corner piece through the bank", i % 64, 6144 + 4096 * i, 65486, 6194 + 4096 * i, 65536));
      wait_quiet(64);
      probe_on = 1'b0;
      bank_shots.delete();
      own_corners = 0;
      pass0_shots = 0;
      foreach (probe_records[i])
        if (probe_records[i].pass == 0)
          pass0_shots++;
        else if (probe_records[i].data[127:124] == 4'b0110)
          bank_shots.push_back(probe_records[i].cycle);
        else if (probe_records[i].data[127:124] == 4'b0100)
          own_corners++;
      if (!model_only) begin
        if (pass0_shots != 0 || own_corners != 64)
          fail($sformatf("64 corner squares on 65,536 gave %0d pass 0 records and %0d pass 1 corner shots without split, expected 0 and 64",
                         pass0_shots, own_corners));
        if (bank_shots.size() != 64)
          fail($sformatf("%0d pass 1 split corner shots from 64 pass 0 corner pieces", bank_shots.size()));
        else begin
          note($sformatf("bank rate: shots 8 to 56 in %0d cycles", bank_shots[56] - bank_shots[8]));
          if (bank_shots[56] - bank_shots[8] > 2 * 48 + 4)
            fail($sformatf("48 requests through one seam bank took %0d cycles, against one every two cycles",
                           bank_shots[56] - bank_shots[8]));
        end
      end

      // Flush of a full seam list: two cycles per held shot over an empty close
      close_latency(0, empty_close);
      send_marker(1'b0);
      align_lanes(67584);
      hold_every_entry(131072 - 350, 300, 23);
      close_latency(0, full_close);
      note($sformatf("stripe close: %0d cycles empty, %0d with 256 holds", empty_close, full_close));
      if (full_close - empty_close > 2 * 256 + 8)
        fail($sformatf("pass 0 close with 256 held shots took %0d cycles, %0d more than an empty close",
                       full_close, full_close - empty_close));

      // Rectangles that cross no line, one beat each, taken one a cycle
      wait_quiet(64);
      start_probe();
      for (int i = 0; i < 400; i++)
        send(rectangle("rectangle at the full rate", i % 64, 2048 * i + 500, 131572, 2048 * i + 564, 131636));
      wait_quiet(64);
      probe_on = 1'b0;
      first = probe_beats[100];
      last  = probe_beats[300];
      note($sformatf("rate: beats 100 to 300 taken in %0d cycles", last - first));
      if (last - first > 200 + 4)
        fail($sformatf("200 one-beat rectangles took %0d cycles, against one a cycle", last - first));
      send_marker(1'b0);
      send_marker(1'b1);
      finish_pattern("cycle bounds");
    endtask

    // ----------------------------------------------------------------
    // Figure rules
    // ----------------------------------------------------------------
    task send_dropped(figure_rec f);
      f.drop = 1'b1;
      send(f);
    endtask

    task test_figures();
      figure_rec f;
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 300;
      load_doses(0, 63);
      set_traffic(30, READY_BURSTS, 50, READY_RANDOM, 60);
      configure(2048, 200, 0, 0, 2048, 2048);

      // Band 0 to 2,048
      send(polygon("tie triangle", 1, '{0, 0, 1000, 1000, 0, 1000}));
      send(polygon("tie triangle, other winding", 1, '{20000, 0, 20000, 1000, 21000, 1000}));
      send(polygon("diamond", 2, '{5500, 0, 6500, 1000, 5500, 2000, 4500, 1000}));
      send(polygon("V triangle", 3, '{10000, 0, 11000, 1000, 9000, 1000}));
      send(polygon("vertical and -45 from one vertex", 3, '{12000, 0, 12000, 1000, 11000, 1000}));
      send(polygon("vertical and -45 from one vertex, other winding", 3, '{14000, 0, 13000, 1000, 14000, 1000}));
      send_dropped(polygon("bowtie", 4, '{0, 0, 101, 101, 0, 101, 101, 0}));
      send_marker(1'b0);

      // Band 2,048 to 65,536
      // Loader sort keys a unit or two apart, 1,021 to 1,026 above the band
      // line, in six figures of up to eight edges. Between them, every key
      // bit of each of the sorter's first seven entries, written inverted,
      // stuck at 0 or stuck at 1, sends a later edge to the wrong side of
      // the record there. The lanes are idle after the marker, so each
      // loader sorts its copy.
      send_each_lane(stepped_bottom("sort keys", 5, 69700, '{3074, 3072, 3073, 3072, 3073, 3072, 3073}, 100, 300));
      send_each_lane(stepped_bottom("sort keys", 5, 70700, '{3070, 3071, 3072, 3071, 3072, 3071, 3072}, 100, 300));
      send_each_lane(stepped_bottom("sort keys", 5, 71750, '{3070, 3071, 3069, 3070, 3069, 3070, 3071}, 100, 300));
      send_each_lane(stepped_bottom("sort keys", 5, 72750, '{3073, 3074, 3073, 3074, 3073, 3074, 3072}, 100, 300));
      send_each_lane(stepped_bottom("sort keys", 5, 73800, '{3070, 3071, 3070, 3071, 3070, 3072}, 100, 300));
      send_each_lane(stepped_bottom("sort keys", 5, 74800, '{3072, 3070, 3071, 3070, 3071, 3070, 3071}, 100, 300));
      send(polygon("repeated vertex", 5, '{1000, 3000, 1500, 3000, 1500, 3000, 1500, 3500, 1000, 3500}));
      send(polygon("last vertex repeats the first", 5, '{2000, 3000, 2500, 3000, 2500, 3500, 2000, 3500, 2000, 3000}));
      send(polygon("repeats at both ends", 5, '{3000, 3000, 3000, 3000, 3500, 3000, 3500, 3500, 3000, 3500, 3000, 3000, 3000, 3000}));
      send_dropped(polygon("two vertices after removal", 5, '{4000, 3000, 4000, 3000, 4500, 3500}));
      send_dropped(polygon("two vertices after closing removal", 5, '{4000, 4000, 4500, 4500, 4000, 4000}));
      send_dropped(polygon("edge not at 45 degrees", 6, '{5000, 3000, 5300, 3000, 5250, 3100, 5000, 3100}));
      send_dropped(rectangle("vertex under the band", 6, 6000, 2000, 6500, 2500));
      f = rectangle("reserved bit", 6, 7000, 3000, 7500, 3500);
      f.malformation = MAL_RESERVED;
      send_dropped(f);
      f = rectangle("eop bit in a vertex", 6, 8000, 3000, 8500, 3500);
      f.malformation = MAL_EOP;
      send_dropped(f);
      f = staircase("nine beats", 6, 15, 40, 40, 1'b0);
      place(f, 9000, 3000);
      send_dropped(f);
      f = cornered("idle slot in a full beat", 6, 600, 600);
      while (f.xs.size() < 6)
        f = cornered("idle slot in a full beat", 6, 600, 600);
      place(f, 10000, 3000);
      f.malformation = MAL_NONLAST_IDLE;
      send_dropped(f);
      f = polygon("gap in the last beat", 6, '{11000, 3000, 11600, 3000, 11600, 3300, 11300, 3300, 11300, 3600, 11000, 3600});
      f.malformation = MAL_LAST_GAP;
      send_dropped(f);
      f = rectangle("empty last beat", 6, 12000, 3000, 12500, 3500);
      f.malformation = MAL_LAST_EMPTY;
      send_dropped(f);
      send_dropped(polygon("vertical edge crossing a diagonal", 6, '{3000, 5000, 3300, 5300, 3100, 5300, 3100, 5000}));
      send_dropped(polygon("vertical edge crossing a diagonal, two beats", 6, '{3500, 5000, 3800, 5300, 3600, 5300, 3600, 5200,
                                                                              3600, 5150, 3600, 5000}));
      // Two edges that both go on meet at an event line out of slope rank
      // order, so the sweep's tie check drops the figure there. In each
      // figure a vertical edge starts at the meeting point, and it would
      // take the place of the +45 degree edge in a list left out of order.
      // Each lane gets every figure.
      f = polygon("edges meeting out of slope rank order in one pair", 6, '{1000, 1000, 1000, 1500, 1500, 1500, 500, 500,
                                                                           1000, 500, 1000, 1500, 1200, 1500, 1200, 1000});
      place(f, 80000, 8000);
      f.drop = 1'b1;
      send_each_lane(f);
      f = polygon("edges meeting out of slope rank order in one pair, mirrored", 6, '{1000, 1000, 1000, 1500, 500, 1500, 1500, 500,
                                                                                     1000, 500, 1000, 1500, 800, 1500, 800, 1000});
      place(f, 83000, 8000);
      f.drop = 1'b1;
      send_each_lane(f);
      f = polygon("edges meeting out of slope rank order across two pairs", 6, '{0, 500, 0, 1500, 1000, 1500, 1000, 1000,
                                                                                1200, 1000, 1200, 1500, 1000, 1500, 1000, 500,
                                                                                2000, 500, 2000, 1500, 1500, 1500, 500, 500});
      place(f, 86000, 8000);
      f.drop = 1'b1;
      send_each_lane(f);

      // Edges crossing horizontal ones change no order in the sweep, so
      // these figures are fractured by the even-odd rule
      f = polygon("rectilinear figure with crossing edges", 6, '{0, 100, 300, 100, 300, 200, 200, 200,
                                                                200, 0, 100, 0, 100, 300, 0, 300});
      place(f, 90000, 8000);
      send(f);
      f = polygon("45 degree edge crossing a horizontal edge", 6, '{0, 0, 200, 200, 200, 100, 0, 100});
      place(f, 95000, 8000);
      send(f);

      // Each lane queues vertical and crossing slanted figures of two beats
      // in turn, so every region's neighbour holds the other kind
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 8; i++) begin
          int x = 40000 + 1000 * i;
          int y = 44000 + 1000 * round;
          if (i < 4)
            send(polygon("vertical L of two beats", 6, '{x, y, x + 300, y, x + 300, y + 100,
                                                         x + 100, y + 100, x + 100, y + 300, x, y + 300}));
          else
            send_dropped(polygon("crossing figure of two beats between vertical ones", 6,
                                 '{x, y, x + 300, y + 300, x + 100, y + 300, x + 100, y + 200,
                                   x + 100, y + 150, x + 100, y}));
        end
      send(polygon("edges touching at a point", 7, '{6000, 6000, 6100, 6000, 6100, 6100, 6200, 6100, 6200, 6200,
                                                      6100, 6200, 6100, 6100, 6000, 6100}));
      send(polygon("no area, horizontal", 8, '{7000, 7000, 7100, 7000, 7200, 7000}));
      send(polygon("no area, vertical", 8, '{7000, 8000, 7000, 8100, 7000, 8200}));
      f = staircase("32 vertices", 9, 14, 60, 60, 1'b1);
      place(f, 14000, 4000);
      send(f);
      f = staircase("29 vertices", 9, 13, 60, 60, 1'b0);
      place(f, 16000, 4000);
      send(f);
      f = comb("seven teeth", 10, 7, 100, 300, 200, 300, 0);
      place(f, 18000, 4000);
      send(f);
      for (int sl = -1; sl <= 1; sl++)
        for (int sr = -1; sr <= 1; sr++) begin
          f = trapezoid($sformatf("slants %0d and %0d", sl, sr), 11, 600, 300, sl, sr, 0);
          place(f, 22000 + 1000 * (3 * (sl + 1) + sr + 1), 5000);
          send(f);
        end
      f = polygon("top width zero with a repeated top vertex", 11, '{40000, 5000, 40600, 5000, 40300, 5300, 40300, 5300});
      send(f);
      f = cornered("notched and chamfered", 12, 1000, 1000);
      place(f, 8000, 10000);
      send(f);
      send(rectangle("large rectangle", 13, 30000, 20000, 50000, 40000));
      send(rectangle("full band height", 14, 60000, 2048, 61000, 65536));
      send_marker(1'b1);
      finish_pattern("figure rules");

      // Maximum shot size of one unit
      configure(1, 0, 0, 0, 2048, 2048);
      send(rectangle("unit shots", 15, 4090, 100, 4100, 106));
      send(polygon("unit shots on a 45 degree side", 16, '{2040, 200, 2048, 200, 2048, 208}));
      send_marker(1'b1);
      finish_pattern("M = 1");

      // No slivers at all
      configure(2048, 0, 0, 0, 2048, 2048);
      send(rectangle("no sliver threshold", 17, 4095, 2040, 6145, 2048));
      send(rectangle("no sliver threshold", 17, 4095, 0, 4097, 2048));
      send_marker(1'b1);
      finish_pattern("T = 0");
    endtask

    // ----------------------------------------------------------------
    // Divided rows and cores, wedges, cut slivers and full lane queues
    // ----------------------------------------------------------------
    function figure_rec copy_figure(figure_rec f);
      figure_rec copy = new_figure(f.name, f.dose_class);
      copy.xs           = f.xs;
      copy.ys           = f.ys;
      copy.drop         = f.drop;
      copy.malformation = f.malformation;
      return copy;
    endfunction

    // Four copies in a row, so that every lane fractures one
    task send_each_lane(figure_rec f);
      for (int lane = 0; lane < 4; lane++) begin
        figure_rec copy = copy_figure(f);
        copy.shift(32768 * lane, 0);
        send(copy);
      end
    endtask

    // Moved by half a subfield the figure lies the same way on the other grid
    task send_both_grids(figure_rec f);
      figure_rec moved = copy_figure(f);
      moved.shift(2048, 2048);
      send_each_lane(f);
      send_each_lane(moved);
    endtask

    // Holds and seam slivers from every lane at both lines of each band,
    // each band ended by its marker
    task seam_bands(int lower, int bands, int dose_class);
      for (int b = 0; b < bands; b++) begin
        int upper = band_upper(lower);
        for (int lane = 0; lane < 4; lane++) begin
          int x = 150000 + 4096 * (8 * b + lane) + 100;
          seam_rectangle("hold and sliver at the upper line", dose_class, x, upper, 400, 300, 50, 1'b1);
        end
        for (int lane = 0; lane < 4; lane++) begin
          int x = 150000 + 4096 * (8 * b + lane) + 1000;
          seam_rectangle("hold and sliver at the lower line", dose_class, x, lower, 400, 300, 50, 1'b0);
        end
        send(rectangle("sliver under the band line", dose_class, 150000 + 4096 * (8 * b + 4) + 100, upper - 40,
                       150000 + 4096 * (8 * b + 4) + 700, upper));
        send_marker(1'b0);
        lower = upper;
      end
    endtask

    task test_cores();
      figure_rec f;
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 200;
      load_doses(0, 63);
      set_traffic(20, READY_RANDOM, 70, READY_BURSTS, 50);

      // ---------------------------- M 500, T 100
      configure(500, 100, 0, 0, 2048, 2048);
      send_marker(1'b0);

      // Segments wider than M with 45 degree sides, one row and a divided run
      send_both_grids(polygon("shrinking trapezoid wider than M", 20, '{4196, 8292, 5996, 8292, 5696, 8592, 4496, 8592}));
      send_both_grids(polygon("growing trapezoid wider than M", 21, '{4496, 12388, 5696, 12388, 5996, 12688, 4196, 12688}));
      send_both_grids(polygon("parallelogram wider than M", 22, '{4196, 16484, 5196, 16484, 5896, 17184, 4896, 17184}));
      send_both_grids(polygon("wide trapezoid across lines", 23, '{10000, 20000, 26000, 20000, 23000, 23000, 13000, 23000}));
      send_both_grids(polygon("V triangle wider than M, no core", 23, '{5146, 49256, 5446, 49556, 4846, 49556}));
      send_both_grids(polygon("peak triangle wider than M, no core", 23, '{4846, 53352, 5446, 53352, 5146, 53652}));

      // A core narrower than T on a column line holds the other pass's row line
      send_both_grids(polygon("core sliver right of a column line", 24, '{4096, 10000, 4146, 10000, 4626, 10480, 4096, 10480}));
      send_both_grids(polygon("core sliver left of a column line", 24, '{4046, 14096, 4096, 14096, 4096, 14576, 3566, 14576}));
      send_both_grids(rectangle("vertical sliver across the other row line", 24, 4096, 18192, 4146, 18672));

      // Runs and cores above M, in equal parts and with remainders
      send_both_grids(rectangle("equal rows and cores", 25, 4196, 20580, 5696, 22080));
      send_both_grids(rectangle("rows and cores with remainders", 26, 4196, 24676, 5697, 26177));

      // Rectilinear figures of several beats
      f = staircase("rectilinear figure of three beats", 27, 3, 300, 300, 1'b0);
      place(f, 4196, 28772);
      send_both_grids(f);

      // Fourteen active edges, and all 32 edges of a figure active in one span
      f = comb("seven teeth", 27, 7, 100, 300, 200, 300, 0);
      place(f, 100000, 57444);
      send_each_lane(f);
      send_each_lane(polygon("32 active edges", 27, '{110692, 58044, 110732, 58004, 110732, 58044, 110772, 58004,
                                                     110772, 58044, 110812, 58004, 110812, 58044, 110852, 58004,
                                                     110852, 58044, 110892, 58004, 110892, 58044, 110932, 58004,
                                                     110932, 58044, 110972, 58004, 110972, 58044, 111012, 58004,
                                                     111012, 58044, 111052, 58004, 111052, 58044, 111092, 58004,
                                                     111092, 58044, 111132, 58004, 111132, 58044, 111172, 58004,
                                                     111172, 58044, 111212, 58004, 111212, 58044, 111242, 58014,
                                                     111312, 58084, 111312, 58004, 111282, 58034, 110692, 57444}));

      // Edges that cross inside one span of a figure of several spans
      f = polygon("crossing in the first of two spans", 28, '{4196, 32868, 4796, 33468, 4496, 33768, 4496, 32868});
      f.drop = 1'b1;
      send_each_lane(f);
      f = polygon("crossing in the second of two spans", 28, '{4196, 36964, 5096, 37864, 4496, 37864, 4496, 37114, 4496, 36964});
      f.drop = 1'b1;
      send_each_lane(f);

      // Lane 0 gets large figures of two beats and the other lanes small
      // ones, so that lane 0's queue stays full. The last beat of each large
      // figure adds no edge, and the no-area figure has none at all, so that
      // it must wait at the full queue for a region. Large figures 2,000
      // high keep the queue full when it comes. At 900 high the other lanes'
      // shots could hold the stream until lane 0's queue had drained.
      align_lanes(2048);
      wait_queue_below(1);
      for (int round = 0; round < 12; round++) begin
        int x = 200000 + 16384 * round;
        if (round == 9)
          send(polygon("no area, two beats", 30, '{x, 45160, x + 100, 45160, x + 200, 45160, x + 300, 45160,
                                                 x + 400, 45160}));
        else
          send(polygon("large, last vertex on the lower edge", 30, '{x, 40000, x, 42000, x + 8000, 42000,
                                                                   x + 8000, 40000, x + 4000, 40000}));
        for (int lane = 1; lane < 4; lane++)
          send(rectangle("small beside a full queue", 31, x + 10000 + 1000 * lane, 40000, x + 10050 + 1000 * lane, 40050));
      end
      wait_queue_below(1);

      // Seam traffic right before each marker, both streams in bursts
      set_traffic(0, READY_BURSTS, 50, READY_BURSTS, 50);
      send_marker(1'b0);
      seam_bands(65536, 6, 31);
      send_marker(1'b1);
      finish_pattern("cores and wedges at M = 500");
    endtask

    // ----------------------------------------------------------------
    // Random figures and geometry
    // ----------------------------------------------------------------
    // Seeds 1, 4 and so on take M from 200 to 2,048, seeds 2, 5 small M and
    // small figures, and seeds 3, 6 M from 300 to 700
    task test_random();
      int patterns      = 6;
      bit small_figures = seed % 3 == 2;
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 40;
      load_doses(0, 63);
      for (int n = 0; n < patterns; n++) begin
        case (seed % 3)
          2:       random_geometry(8, 300);
          0:       random_geometry(300, 700);
          default: random_geometry(200, 2048);
        endcase
        if (n == 0 && seed % 3 == 1) begin
          reg_max_shot  = 2048;
          reg_sliver    = 255;
        end
        configure(reg_max_shot, reg_sliver, reg_offset[0][15:0], reg_offset[0][31:16], reg_offset[1][15:0], reg_offset[1][31:16]);
        set_traffic(traffic.range(0, 60),
                    traffic.range(0, 2), traffic.range(20, 95),
                    traffic.range(0, 2), traffic.range(20, 95));
        note($sformatf("pattern %0d: M %0d, T %0d, offsets (%0d,%0d) and (%0d,%0d)", n, geo_max_shot, geo_sliver,
                       geo_offset_x[0], geo_offset_y[0], geo_offset_x[1], geo_offset_y[1]));
        pattern_queued = 1'b0;
        fork
          random_pattern(pattern.range(3, 8), small_figures ? 12 : 30);
          begin
            wait_in_pattern(traffic.range(500, 3000));
            change_dose_in_traffic(traffic.range(0, 1), traffic.range(0, 63), traffic.range(0, 65535));
          end
        join
        finish_pattern($sformatf("random pattern %0d", n));
      end
    endtask

    // ----------------------------------------------------------------
    // Register port
    // ----------------------------------------------------------------
    task test_registers();
      logic [31:0] value;
      logic [31:0] status;
      bit          saw_busy;
      int          bad_addresses[$] = '{12'h018, 12'h01C, 12'h034, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'hFFC};
      logic [2:0]  bad_sizes[$]     = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 40;

      // Reset values
      reg_expect(REG_CTRL, 32'h0, "reset value");
      reg_expect(REG_STATUS, 32'h0, "reset value");
      reg_expect(REG_MAX_SHOT, 32'h800, "reset value");
      reg_expect(REG_SLIVER, 32'h64, "reset value");
      reg_expect(REG_OFFSET0, 32'h0, "reset value");
      reg_expect(REG_OFFSET1, 32'h0800_0800, "reset value");
      for (int i = 0; i < 5; i++)
        reg_expect(REG_FIG_COUNT + 12'(4 * i), 32'h0, "reset value");

      // Read back, reserved bits zero
      reg_write(REG_MAX_SHOT, 32'hFFFF_FFFF);
      reg_expect(REG_MAX_SHOT, 32'hFFF, "reserved bits");
      reg_write(REG_SLIVER, 32'hFFFF_FFFF);
      reg_expect(REG_SLIVER, 32'hFF, "reserved bits");
      reg_write(REG_OFFSET0, 32'hDEAD_BEEF);
      reg_expect(REG_OFFSET0, 32'hDEAD_BEEF, "read back");
      reg_write(REG_OFFSET1, 32'h1234_5678);
      reg_expect(REG_OFFSET1, 32'h1234_5678, "read back");
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h0, "reserved bits");
      for (int k = 0; k < 64; k++) begin
        set_dose(0, k, pattern.range(1, 65535));
        set_dose(1, k, pattern.range(1, 65535));
      end
      reg_write(REG_DOSE0 + 12'd8, 32'hFFFF_1234);
      dose_table[0][2] = 32'h1234;
      model.set_dose(0, 2, 32'h1234);
      for (int k = 0; k < 64; k++) begin
        reg_expect(REG_DOSE0 + 12'(4 * k), dose_table[0][k], "dose table read back");
        reg_expect(REG_DOSE1 + 12'(4 * k), dose_table[1][k], "dose table read back");
      end

      // ERROR responses, with no effect
      write_geometry(2048, 100, 0, 0, 2048, 2048);
      foreach (bad_addresses[i]) begin
        reg_expect_error(1'b0, 12'(bad_addresses[i]), 0, 3'b010, "undecoded address");
        reg_expect_error(1'b1, 12'(bad_addresses[i]), 0, 3'b010, "undecoded address");
      end
      for (int a = 1; a < 4; a++) begin
        reg_expect_error(1'b1, REG_MAX_SHOT + 12'(a), 32'h123, 3'b010, "unaligned address");
        reg_expect_error(1'b0, REG_SLIVER + 12'(a), 0, 3'b010, "unaligned address");
      end
      foreach (bad_sizes[i]) begin
        reg_expect_error(1'b1, REG_SLIVER, 32'h7, bad_sizes[i], "transfer size");
        reg_expect_error(1'b0, REG_OFFSET0, 0, bad_sizes[i], "transfer size");
      end
      reg_expect_error(1'b1, REG_STATUS, 32'h7, 3'b010, "write to STATUS");
      reg_expect(REG_MAX_SHOT, 32'h800, "after refused writes");
      reg_expect(REG_SLIVER, 32'h64, "after refused writes");
      reg_expect(REG_STATUS, 32'h0, "after refused writes");

      // Cycles that start no transfer
      ahb_ops.delete();
      ahb_ops.push_back(make_op(1'b1, REG_SLIVER, 32'h11));
      ahb_ops[0].sel = 1'b0;
      ahb_ops.push_back(make_op(1'b1, REG_SLIVER, 32'h12));
      ahb_ops[1].trans = 2'b00;
      ahb_ops.push_back(make_op(1'b1, REG_SLIVER, 32'h13));
      ahb_ops[2].trans = 2'b01;
      ahb_run();
      manual_op        = make_op(1'b1, REG_SLIVER, 32'h14);
      manual_drive     = 1'b1;
      out_hready_force = 1'b1;
      out_hready_value = 1'b0;
      repeat (4) @(posedge pins.hclk);
      manual_drive     = 1'b0;
      out_hready_force = 1'b0;
      repeat (3) @(posedge pins.hclk);
      reg_expect(REG_SLIVER, 32'h64, "after cycles that start no transfer");

      // Back-to-back transfers, errors among them
      ahb_ops.delete();
      ahb_ops.push_back(make_op(1'b1, REG_SLIVER, 32'h21));
      ahb_ops.push_back(make_op(1'b0, REG_SLIVER, 0));
      ahb_ops.push_back(make_op(1'b1, 12'h01C, 32'h5));
      ahb_ops.push_back(make_op(1'b1, REG_MAX_SHOT, 32'h400));
      ahb_ops.push_back(make_op(1'b0, REG_OFFSET1, 0));
      ahb_ops.push_back(make_op(1'b0, REG_MAX_SHOT, 0));
      ahb_ops.push_back(make_op(1'b1, REG_STATUS, 32'h1));
      ahb_ops.push_back(make_op(1'b0, REG_DOSE1 + 12'd12, 0));
      ahb_run();
      if (!model_only) begin
        if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[1].rdata != 32'h21)
          fail($sformatf("back-to-back write and read of SLIVER: read 0x%08h, errors %0b %0b", ahb_ops[1].rdata, ahb_ops[0].error, ahb_ops[1].error));
        if (!ahb_ops[2].error || ahb_ops[3].error || !ahb_ops[6].error)
          fail("back-to-back transfers: ERROR responses on the wrong transfers");
        if (ahb_ops[4].rdata != 32'h0800_0800 || ahb_ops[5].rdata != 32'h400 || ahb_ops[7].rdata != dose_table[1][3])
          fail($sformatf("back-to-back reads give 0x%08h 0x%08h 0x%08h", ahb_ops[4].rdata, ahb_ops[5].rdata, ahb_ops[7].rdata));
      end
      reg_sliver   = 32'h21;
      reg_max_shot = 32'h400;

      // Illegal geometry at enable, then legal corner cases
      try_enable(0, 0, 0, 0, 2048, 2048);
      try_enable(2049, 0, 0, 0, 2048, 2048);
      try_enable(4095, 100, 0, 0, 2048, 2048);
      try_enable(100, 51, 0, 0, 2048, 2048);
      try_enable(1, 1, 0, 0, 2048, 2048);
      try_enable(2048, 100, 0, 0, 2047, 2048);
      try_enable(2048, 100, 0, 0, 2048, 2049);
      try_enable(2048, 100, 100, 100, 100 + 2048, 100);
      try_enable(2048, 100, 0, 0, 0, 2048);
      try_enable(2048, 255, 0, 0, 2048, 6144);
      try_enable(1, 0, 5, 7, 5 + 2048 + 4096 * 7, 7 + 2048 + 4096 * 15);
      try_enable(511, 255, 65535, 65535, 2047, 2047);
      write_geometry(510, 255, 0, 0, 2048, 2048);
      enable_block();

      // Geometry writes while enabled get ERROR and change nothing
      set_traffic(20, READY_RANDOM, 40, READY_RANDOM, 40);
      fork
        random_pattern(3, 20);
        begin
          reg_expect_error(1'b1, REG_MAX_SHOT, 32'h10, 3'b010, "geometry write while enabled");
          reg_expect_error(1'b1, REG_SLIVER, 32'h0, 3'b010, "geometry write while enabled");
          reg_expect_error(1'b1, REG_OFFSET0, 32'h0, 3'b010, "geometry write while enabled");
          reg_expect_error(1'b1, REG_OFFSET1, 32'h0, 3'b010, "geometry write while enabled");
          reg_expect(REG_MAX_SHOT, 32'd510, "after geometry writes while enabled");
          reg_expect(REG_OFFSET1, 32'h0800_0800, "after geometry writes while enabled");
          saw_busy = model_only;
          for (int i = 0; i < 20 && !saw_busy; i++) begin
            reg_read(REG_STATUS, status);
            saw_busy = status[1];
          end
          if (!saw_busy)
            fail("STATUS.busy never seen during traffic");
        end
      join
      finish_pattern("geometry writes while enabled");

      // Counters clear on any write, also while counting
      clear_counters();
      check_counters("after clearing");
      fork
        random_pattern(2, 20);
        begin
          repeat (300) @(posedge pins.clk);
          reg_write(REG_FIG_COUNT, 32'hFFFF_FFFF);
          reg_write(REG_SPLIT_COUNT, 0);
        end
      join
      wait_drain();
      wait_not_busy(1'b1);
      reg_read(REG_FIG_COUNT, value);
      if (value > model.fig_count - count_base[0])
        fail($sformatf("FIG_COUNT reads %0d after a clear in traffic, above the %0d figures since the last clear",
                       value, model.fig_count - count_base[0]));
      clear_counters();

      // Enable cleared within a pattern
      set_traffic(10, READY_BURSTS, 50, READY_RANDOM, 50);
      random_pattern(4, 30);
      wait_queue_below(21);
      hold_stream();
      reg_write(REG_CTRL, 0);
      reg_enable        = 1'b0;
      expect_tready_low = 1'b1;
      stream_hold       = 1'b0;
      repeat (600) @(posedge pins.clk);
      reg_expect(REG_CTRL, 32'h0, "enable cleared in traffic");
      if (!model_only) begin
        reg_read(REG_STATUS, status);
        if (!status[0] || !status[1])
          fail($sformatf("STATUS 0x%08h after enable cleared within a pattern, expected running and busy", status));
      end
      write_geometry(500, 30, 0, 0, 2048, 2048);
      expect_tready_low = 1'b0;
      reg_write(REG_CTRL, 1);
      reg_enable = 1'b1;
      finish_pattern("resumed with the old geometry");
      disable_block();
      enable_block();
      random_pattern(3, 20);
      finish_pattern("new geometry after idle");

      // Dose writes between figures in traffic
      pattern_queued = 1'b0;
      fork
        random_pattern(4, 30);
        begin
          for (int i = 0; i < 6; i++) begin
            wait_in_pattern(traffic.range(50, 400));
            change_dose_in_traffic(traffic.range(0, 1), traffic.range(0, 63), traffic.range(0, 65535));
          end
        end
      join
      finish_pattern("dose writes in traffic");
    endtask

    // ----------------------------------------------------------------
    // Reset tests
    // ----------------------------------------------------------------
    // Only a geometry register that does not hold its wanted value is
    // written, so that a wrong reset value shows in the traffic after the
    // resets whose register values are not read. The dose tables are kept
    // over a core reset and are left as they are.
    task restore_after_core_reset(int max_shot, int sliver);
      logic [31:0] offset[2] = '{32'h0000_0000, 32'h0800_0800};
      if (reg_max_shot != (max_shot & 32'hFFF)) begin
        reg_write(REG_MAX_SHOT, max_shot);
        reg_max_shot = max_shot & 32'hFFF;
      end
      if (reg_sliver != (sliver & 32'hFF)) begin
        reg_write(REG_SLIVER, sliver);
        reg_sliver = sliver & 32'hFF;
      end
      for (int p = 0; p < 2; p++)
        if (reg_offset[p] != offset[p]) begin
          reg_write(p == 0 ? REG_OFFSET0 : REG_OFFSET1, offset[p]);
          reg_offset[p] = offset[p];
        end
      enable_block();
    endtask

    task short_traffic(int figures);
      for (int i = 0; i < figures; i++)
        send(random_figure(0, 2048));
      send_marker(1'b0);
      for (int i = 0; i < figures; i++)
        send(random_figure(2048, 65536));
      send_marker(1'b1);
    endtask

    task check_core_registers_reset();
      reg_expect(REG_CTRL, 32'h0, "after core reset");
      reg_expect(REG_STATUS, 32'h0, "after core reset");
      reg_expect(REG_MAX_SHOT, 32'h800, "after core reset");
      reg_expect(REG_SLIVER, 32'h64, "after core reset");
      reg_expect(REG_OFFSET0, 32'h0, "after core reset");
      reg_expect(REG_OFFSET1, 32'h0800_0800, "after core reset");
      for (int i = 0; i < 5; i++)
        reg_expect(REG_FIG_COUNT + 12'(4 * i), 32'h0, "after core reset");
      for (int k = 10; k < 14; k++)
        if (dose_loaded[0][k])
          reg_expect(REG_DOSE0 + 12'(4 * k), dose_table[0][k], "dose table kept over core reset");
    endtask

    // One access started the cycle a reset ends, judged against what the port
    // may do then. A write goes to DOSE1[63], which no traffic here uses.
    localparam int PORT_RESET_EDGES = 3;

    task access_at_release(string which, bit write, logic [11:0] addr, logic [31:0] expected);
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          old   = dose_table[1][63];
      int          value = (old + 1 + traffic.range(0, 1000)) & 16'hFFFF;
      // The register port's reset ends on the third hclk edge after hresetn
      // rises, and the bus starts no transfer before then
      if (which != "core")
        while (ahb_release_edges < PORT_RESET_EDGES)
          @(posedge pins.hclk);
      if (write)
        reg_access(1'b1, REG_DOSE1 + 12'd252, value, data, error, aborted);
      else
        reg_access(1'b0, addr, 0, data, error, aborted);
      if (model_only)
        return;
      if (aborted)
        fail($sformatf("access in the first cycle after the %s reset got no response", which));
      else if (!write && !error && data != expected)
        fail($sformatf("read in the first cycle after the %s reset: 0x%03h reads 0x%08h with OKAY, expected 0x%08h",
                       which, addr, data, expected));
      else if (error)
        note($sformatf("access in the first cycle after the %s reset got ERROR", which));
      if (write) begin
        repeat (6) @(posedge pins.hclk);
        reg_read(REG_DOSE1 + 12'd252, data);
        if (data != value && (data != old || !error))
          fail($sformatf("write of 0x%04h in the first cycle after the %s reset got %s, DOSE1[63] reads 0x%04h over 0x%04h",
                         value, which, response_name(1'b0, error), data, old));
        dose_table[1][63]  = data & 16'hFFFF;
        dose_loaded[1][63] = 1'b1;
        model.set_dose(1, 63, data & 16'hFFFF);
      end
    endtask

    task mid_traffic_core_reset(real length_ns);
      set_traffic(traffic.range(0, 40), READY_RANDOM, traffic.range(30, 90), READY_BURSTS, 50);
      random_pattern(6, 20);
      repeat (traffic.range(200, 2500)) @(posedge pins.clk);
      #(traffic.range(0, 999) / 1000.0);
      core_reset_pulse(length_ns);
      access_at_release("core", 1'b0, REG_SLIVER, 32'h64);
      repeat (5) @(posedge pins.hclk);
      check_core_registers_reset();
      restore_after_core_reset(2048, 100);
      short_traffic(6);
      finish_pattern("after core reset in traffic");
    endtask

    task mid_traffic_ahb_reset(real length_ns);
      logic [31:0] data;
      bit          error;
      bit          aborted;
      set_traffic(traffic.range(0, 40), READY_RANDOM, traffic.range(30, 90), READY_RANDOM, 70);
      fork
        random_pattern(5, 20);
        begin
          repeat (traffic.range(100, 1500)) @(posedge pins.clk);
          #(traffic.range(0, 999) / 1000.0);
          fork
            reg_access(1'b0, REG_OFFSET0, 0, data, error, aborted);
            begin
              #(traffic.range(0, 40000) / 1000.0);
              ahb_reset_pulse(length_ns);
            end
          join
          if (!aborted && !error && data != reg_offset[0])
            fail($sformatf("read around a register port reset gives 0x%08h with OKAY", data));
          while (!pins.hresetn)
            @(posedge pins.hclk);
          access_at_release("register port", 1'b0, REG_SLIVER, reg_sliver);
          reg_expect(REG_SLIVER, reg_sliver, "register file kept over a register port reset");
        end
      join
      finish_pattern("register port reset in traffic");
    endtask

    // Reset asserted at each core cycle of one register write. A reset that
    // falls in the last cycles of a transfer cannot reach the bridge through
    // its synchronizer in time, so OKAY is refused only for earlier resets.
    task sweep_reset_over_write(int kind, int steps, real start_ns);
      for (int i = 0; i < steps; i++) begin
        logic [31:0] data;
        bit          error;
        bit          aborted;
        int          k        = 20 + i % 40;
        int          old      = dose_table[0][k];
        int          value    = (old + 1 + traffic.range(0, 1000)) & 16'hFFFF;
        real         delay_ns = start_ns + i * clk_period + traffic.range(0, 99) / 100.0;
        realtime     fall;
        ahb_op_t     write_op;

        @(posedge pins.hclk);
        fork
          begin
            if (delay_ns < 0.0)
              #(-delay_ns);
            reg_access(1'b1, REG_DOSE0 + 12'(4 * k), value, data, error, aborted);
            write_op = ahb_ops[0];
          end
          begin
            if (delay_ns > 0.0)
              #(delay_ns);
            case (kind)
              0:       core_reset_pulse(RESET_MIN_NS);
              1:       ahb_reset_pulse(RESET_MIN_NS);
              default: both_reset_pulse(RESET_MIN_NS);
            endcase
          end
        join
        fall = kind == 1 ? ahb_fall_time : core_fall_time;
        case (kind)
          0:       access_at_release("core", i % 2, REG_SLIVER, 32'h64);
          1:       access_at_release("register port", i % 2, REG_SLIVER, reg_sliver);
          default: access_at_release("both", i % 2, REG_SLIVER, 32'h64);
        endcase

        if (!model_only) begin
          if (kind != 1 && !aborted && !error &&
              fall < write_op.end_time - 3.0 * hclk_period - 2.0 * clk_period)
            fail($sformatf("write got OKAY though the core reset fell %0.3f ns after its address phase and %0.3f ns before its end",
                           fall - write_op.start_time, write_op.end_time - fall));
          if (aborted && kind == 0)
            fail("write during a core reset got no response");
        end
        repeat (5) @(posedge pins.hclk);
        reg_read(REG_DOSE0 + 12'(4 * k), data);
        if (!model_only && data != value && (data != old || (!error && !aborted)))
          fail($sformatf("DOSE0[%0d] reads 0x%04h after a write of 0x%04h over 0x%04h, response %s",
                         k, data, value, old, response_name(aborted, error)));
        if (!model_only) begin
          dose_table[0][k] = data & 16'hFFFF;
          model.set_dose(0, k, data & 16'hFFFF);
        end

        if (kind != 1) begin
          if (i % 4 == 0)
            check_core_registers_reset();
          restore_after_core_reset(2048, 100);
        end
        if (i % 3 == 0 || kind != 1) begin
          short_traffic(2);
          finish_pattern($sformatf("after reset step %0d", i));
        end
      end
    endtask

    // Transfers started at each core cycle around the release of a core reset
    task sweep_access_over_release(int steps);
      for (int i = 0; i < steps; i++) begin
        logic [31:0] data;
        bit          error;
        bit          aborted;
        real         before_ns = (steps / 2 - i) * clk_period;
        fork
          core_reset_pulse(RESET_MIN_NS + 10.0);
          begin
            #(RESET_MIN_NS + 10.0 - before_ns);
            reg_access(1'b0, REG_SLIVER, 0, data, error, aborted);
          end
        join
        if (!model_only) begin
          if (aborted)
            fail("access around a core reset release got no response");
          else if (ahb_ops[0].start_time < core_rise_time && !error)
            fail("access during a core reset got OKAY");
          else if (!error && data != 32'h64)
            fail($sformatf("access after a core reset reads SLIVER 0x%08h with OKAY", data));
        end
        repeat (6) @(posedge pins.hclk);
        reg_expect(REG_SLIVER, 32'h64, "after access around a core reset release");
        restore_after_core_reset(2048, 100);
      end
      short_traffic(4);
      finish_pattern("after the release sweep");
    endtask

    // A core reset while lane 3 divides a run, then the same run again. Each
    // step takes a new height, so that no division before it is remembered.
    task reset_during_division(int steps);
      configure(500, 100, 0, 0, 2048, 2048);
      set_traffic(0, READY_ALWAYS, 100, READY_ALWAYS, 100);
      for (int i = 0; i < steps; i++) begin
        int height = 1200 + 7 * i;
        for (int lane = 0; lane < 4; lane++)
          send(rectangle("run divided over a reset", 0, 8292 + 4096 * lane, 100, 8592 + 4096 * lane, 100 + height));
        while (beat_queue.size() > 0 || drive_valid)
          @(posedge pins.clk);
        repeat (3 * i) @(posedge pins.clk);

        // Half a cycle off the edge, so that no record taken at the edge
        // meets the bench state that the reset clears
        #(clk_period / 2.0);
        core_reset_pulse(RESET_MIN_NS);
        repeat (5) @(posedge pins.hclk);
        restore_after_core_reset(500, 100);
        for (int lane = 0; lane < 4; lane++)
          send(rectangle("run divided after a reset", 1, 8292 + 4096 * lane, 100, 8592 + 4096 * lane, 100 + height));
        send_marker(1'b1);
        finish_pattern($sformatf("after a reset in a division, step %0d", i));
      end
    endtask

    // Holds in every lane and seam list, then a core reset before their
    // stripes close. A held shot that outlives the reset would leave at
    // the next close as an extra shot.
    task reset_with_held_seams();
      configure(2048, 100, 0, 0, 2048, 2048);
      set_traffic(0, READY_ALWAYS, 100, READY_ALWAYS, 100);
      send_marker(1'b0);
      for (int lane = 0; lane < 4; lane++)
        send(rectangle("pass 1 lower hold", 0, 8292 + 4096 * lane, 2098, 8592 + 4096 * lane, 2400));
      for (int lane = 0; lane < 4; lane++)
        send(rectangle("pass 0 upper hold", 0, 8292 + 4096 * lane, 65236, 8592 + 4096 * lane, 65486));
      while (beat_queue.size() > 0 || drive_valid)
        @(posedge pins.clk);
      repeat (200) @(posedge pins.clk);
      #(clk_period / 2.0);
      core_reset_pulse(RESET_MIN_NS);
      repeat (5) @(posedge pins.hclk);
      restore_after_core_reset(2048, 100);
      send(rectangle("after the reset", 1, 30000, 100, 30500, 600));
      send_marker(1'b0);
      send(rectangle("after the reset", 1, 30000, 3000, 30500, 3600));
      send_marker(1'b0);
      send_marker(1'b1);
      finish_pattern("held seam entries over a core reset");
    endtask

    task test_core_reset();
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 30;
      load_doses(0, 63);
      restore_after_core_reset(2048, 100);

      // In traffic, at the minimum length and longer
      mid_traffic_core_reset(RESET_MIN_NS);
      mid_traffic_core_reset(RESET_MIN_NS + traffic.range(0, 200));
      mid_traffic_core_reset(RESET_MIN_NS);
      reset_with_held_seams();

      // Every transfer during a reset gets ERROR
      fork
        core_reset_pulse(200.0);
        begin
          logic [31:0] data;
          bit          error;
          bit          aborted;
          #30.0;
          for (int i = 0; i < 4; i++) begin
            reg_access(1'b0, REG_CTRL, 0, data, error, aborted);
            if (!model_only && !error)
              fail("read while the core is in reset got OKAY");
          end
        end
      join
      repeat (6) @(posedge pins.hclk);
      restore_after_core_reset(2048, 100);

      sweep_reset_over_write(0, 44, -5.0);
      sweep_access_over_release(24);
      reset_during_division(16);
    endtask

    task test_ahb_reset();
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 30;
      load_doses(0, 63);
      restore_after_core_reset(2048, 100);

      mid_traffic_ahb_reset(RESET_MIN_NS);
      mid_traffic_ahb_reset(RESET_MIN_NS + traffic.range(0, 100));
      mid_traffic_ahb_reset(RESET_MIN_NS);

      // A transfer offered while hresetn is asserted is not taken
      fork
        ahb_reset_pulse(60.0);
        begin
          #25.0;
          manual_op    = make_op(1'b1, REG_SLIVER, 32'h33);
          manual_drive = 1'b1;
          repeat (3) @(posedge pins.hclk);
          manual_drive = 1'b0;
        end
      join
      repeat (2) @(posedge pins.hclk);
      reg_expect(REG_SLIVER, reg_sliver, "write offered during a register port reset");

      sweep_reset_over_write(1, 44, -5.0);
      check_counters("after register port resets");

      // Transfers in the first cycle after the release
      disable_block();
      port_release_cases();
    endtask

    // ----------------------------------------------------------------
    // Register port transfers right after its reset
    // ----------------------------------------------------------------
    // Minimum length of hresetn
    localparam int PORT_RESET_MIN_CYCLES = 4;

    // The traffic here uses dose classes below this one, so that the rows
    // above it take the register port's writes without changing a shot
    localparam int SPARE_DOSE_CLASS = 48;

    // Waits for the hclk edge from which a minimum-length register port
    // reset puts the edge that samples the first address phase the given
    // quarters of a clk period after a rising edge of clk. Each hclk cycle
    // moves that phase by the step below, so a window of one step is met
    // within five cycles.
    task align_to_clk(int quarter);
      real step   = hclk_period - clk_period * $floor(hclk_period / clk_period);
      real target = quarter * clk_period / 4.0;
      for (int i = 0; i < 64; i++) begin
        real offset;
        @(posedge pins.hclk);
        offset = $realtime + (PORT_RESET_MIN_CYCLES + 2) * hclk_period - clk_period / 2.0 - target;
        offset = offset - clk_period * $floor(offset / clk_period);
        if (offset < step + 0.001)
          return;
      end
      fail($sformatf("no hclk edge in 64 cycles at %0d quarters of the clk period", quarter));
    endtask

    // A register port reset of the minimum length, then one transfer with
    // its address phase in the first hclk cycle after hresetn rises. The
    // master drives the address at the first edge that sees hresetn high,
    // so the transfer is queued in the same instant as the release. Even
    // quarters release just after an hclk edge, odd ones just before one.
    task access_after_port_reset(int quarter, bit in_traffic, bit write, logic [11:0] addr, logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit error);
      bit      aborted;
      longint  beats;
      longint  records;
      string   what;
      real     release_ns = quarter % 2 == 0 ? 0.25 : hclk_period - 0.25;

      what = $sformatf("%s of 0x%03h in the first hclk cycle after hresetn rises (clk phase %0d/4)",
                       choose(write, "write", "read"), addr, quarter);
      align_to_clk(quarter);
      #(release_ns);
      beats   = beats_accepted;
      records = records_seen[0] + records_seen[1];
      ahb_reset_pulse(PORT_RESET_MIN_CYCLES * hclk_period);
      reg_access(write, addr, wdata, rdata, error, aborted);
      if (model_only)
        return;

      if (aborted)
        fail($sformatf("%s got no response", what));
      else if (ahb_ops[0].start_time - ahb_rise_time > 2.0 * hclk_period)
        fail($sformatf("%s: address phase ended %0.3f ns after the release, later than the second hclk edge",
                       what, ahb_ops[0].start_time - ahb_rise_time));
      else if (error)
        fail($sformatf("%s got ERROR", what));
      note($sformatf("%s: hresetn low from %0.3f to %0.3f ns, address sampled at %0.3f ns (%0.3f ns after a clk edge), data phase of %0d cycles, %0d beats and %0d records meanwhile",
                     what, ahb_fall_time, ahb_rise_time, ahb_ops[0].start_time,
                     ahb_ops[0].start_time - clk_period / 2.0 - clk_period * $floor((ahb_ops[0].start_time - clk_period / 2.0) / clk_period),
                     ahb_ops[0].wait_cycles, beats_accepted - beats, records_seen[0] + records_seen[1] - records));

      // Traffic through the reset and the transfer
      if (in_traffic && beats_accepted == beats)
        fail($sformatf("%s: no figure beat taken from the reset to the end of the transfer", what));
      if (in_traffic && records_seen[0] + records_seen[1] == records)
        fail($sformatf("%s: no shot record left from the reset to the end of the transfer", what));
    endtask

    // Write in the first cycle, read back at once
    task write_after_port_reset(int quarter, bit in_traffic, logic [11:0] addr, logic [31:0] old,
                                logic [31:0] value, output logic [31:0] now);
      logic [31:0] rdata;
      bit          error;
      access_after_port_reset(quarter, in_traffic, 1'b1, addr, value, rdata, error);
      reg_read(addr, now);
      if (!model_only && now != value)
        fail($sformatf("write of 0x%08h to 0x%03h in the first hclk cycle after hresetn rises got %s, and it reads 0x%08h over 0x%08h",
                       value, addr, response_name(1'b0, error), now, old));
    endtask

    // Read in the first cycle. The read of STATUS before the reset leaves
    // other data on the bus than the value expected.
    task read_after_port_reset(int quarter, bit in_traffic, logic [11:0] addr, logic [31:0] expected);
      logic [31:0] rdata;
      logic [31:0] status;
      bit          error;
      reg_expect(addr, expected, "before a register port reset");
      reg_read(REG_STATUS, status);
      access_after_port_reset(quarter, in_traffic, 1'b0, addr, 0, rdata, error);
      if (!model_only && !error && rdata != expected)
        fail($sformatf("read of 0x%03h in the first hclk cycle after hresetn rises gives 0x%08h with OKAY, expected 0x%08h",
                       addr, rdata, expected));
    endtask

    function logic [31:0] fresh_word(logic [31:0] old);
      logic [31:0] value = pattern.word();
      while (value == old || value < 32'h100)
        value = pattern.word();
      return value;
    endfunction

    function int fresh_dose(int old);
      int value = pattern.range(32'h100, 32'hFFFF);
      while (value == old)
        value = pattern.range(32'h100, 32'hFFFF);
      return value;
    endfunction

    // Block disabled and idle, so the offsets take any value
    task port_release_idle();
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [31:0] value;
        logic [31:0] now;
        value = fresh_word(reg_offset[0]);
        write_after_port_reset(quarter, 1'b0, REG_OFFSET0, reg_offset[0], value, now);
        reg_offset[0] = now;

        value = fresh_word(reg_offset[1]);
        reg_write(REG_OFFSET1, value);
        reg_offset[1] = value;
        read_after_port_reset(quarter, 1'b0, REG_OFFSET1, value);
      end
      write_geometry(2048, 100, 0, 0, 2048, 2048);
    endtask

    function figure_rec traffic_figure(int lower, int upper);
      figure_rec f = workload_figure(lower, upper);
      f.dose_class = f.dose_class % SPARE_DOSE_CLASS;
      return f;
    endfunction

    // Block enabled, with figures streaming and shots leaving through
    // every reset. The spare dose rows take the transfers.
    task port_release_traffic();
      bit     steps_done = 1'b0;
      longint start;
      set_traffic(traffic.range(5, 30), READY_ALWAYS, 100, READY_RANDOM, traffic.range(80, 95));
      fork
        begin
          for (int i = 0; i < 8; i++)
            send(traffic_figure(0, 2048));
          send_marker(1'b0);
          while (!steps_done) begin
            send(traffic_figure(2048, STRIPE));
            wait_queue_below(16);
          end
          send_marker(1'b1);
        end
        begin
          start = records_seen[0] + records_seen[1];
          while (!model_only && records_seen[0] + records_seen[1] < start + 32)
            @(posedge pins.clk);
          for (int quarter = 0; quarter < 4; quarter++) begin
            int          k = SPARE_DOSE_CLASS + quarter;
            int          value;
            logic [31:0] now;
            value = fresh_dose(dose_table[0][k]);
            write_after_port_reset(quarter, 1'b1, REG_DOSE0 + 12'(4 * k), dose_table[0][k], value, now);
            dose_table[0][k] = now & 16'hFFFF;
            model.set_dose(0, k, now & 16'hFFFF);

            set_dose(1, k, fresh_dose(dose_table[1][k]));
            read_after_port_reset(quarter, 1'b1, REG_DOSE1 + 12'(4 * k), dose_table[1][k]);
          end
          steps_done = 1'b1;
        end
      join
      finish_pattern("register port resets in traffic");
    endtask

    task port_release_cases();
      port_release_idle();
      enable_block();
      port_release_traffic();
    endtask

    // The last part of the ahb_reset run alone
    task test_ahb_release();
      power_on(40.0);
      idle_junk         = 1'b1;
      points_per_figure = 16;
      load_doses(0, 63);
      port_release_cases();
    endtask

    // In test mode the reset ports reach the logic without the
    // synchronizers, so each reset acts at the first edge of its clock
    // after the fall, one edge earlier than through the synchronizer
    task test_mode_resets();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      bit          ready_low;

      out_test_mode = 1'b1;
      repeat (4) @(posedge pins.hclk);

      // Core reset in the middle of a clk cycle
      @(posedge pins.clk);
      #(clk_period / 2.0);
      if (!pins.fig_tready)
        fail("fig_tready low with the block enabled and idle before a test-mode reset");
      fork
        core_reset_pulse(RESET_MIN_NS);
        begin
          @(posedge pins.clk);
          #(clk_period / 4.0);
          if (pins.fig_tready || pins.shot0_tvalid || pins.shot1_tvalid)
            fail($sformatf("test mode: fig_tready %0b, shot0_tvalid %0b, shot1_tvalid %0b after the first clk edge of a core reset",
                           pins.fig_tready, pins.shot0_tvalid, pins.shot1_tvalid));
        end
      join
      repeat (6) @(posedge pins.hclk);
      check_core_registers_reset();
      restore_after_core_reset(2048, 100);
      short_traffic(4);
      finish_pattern("test mode after a core reset");

      // Register port reset in a wait state, between two hclk edges
      ready_low = 1'b0;
      fork
        reg_access(1'b0, REG_OFFSET1, 0, data, error, aborted);
        begin
          for (int i = 0; i < 10 && !ready_low; i++) begin
            @(negedge pins.hclk);
            ready_low = !pins.ahb_hreadyout;
          end
          if (!ready_low)
            fail("test mode: a read of OFFSET1 showed no wait state");
          else
            fork
              ahb_reset_pulse(RESET_MIN_NS);
              begin
                repeat (2) @(posedge pins.hclk);
                #(hclk_period / 10.0);
                if (!pins.ahb_hreadyout || pins.ahb_hresp)
                  fail($sformatf("test mode: hreadyout %0b, hresp %0b after the second hclk edge of a register port reset",
                                 pins.ahb_hreadyout, pins.ahb_hresp));
              end
            join
        end
      join
      repeat (PORT_RESET_EDGES) @(posedge pins.hclk);
      reg_expect(REG_SLIVER, reg_sliver, "register file kept over a test-mode register port reset");

      // Back to functional mode, with the synchronizers out of reset
      out_test_mode = 1'b0;
      repeat (4) @(posedge pins.hclk);
      short_traffic(4);
      finish_pattern("after test mode");
    endtask

    task test_both_reset();
      power_on(RESET_MIN_NS);
      idle_junk         = 1'b1;
      points_per_figure = 30;
      check_core_registers_reset();
      load_doses(0, 63);
      restore_after_core_reset(2048, 100);
      short_traffic(10);
      finish_pattern("after reset from a random state");

      // Together in traffic
      for (int i = 0; i < 3; i++) begin
        set_traffic(traffic.range(0, 40), READY_RANDOM, 60, READY_RANDOM, 60);
        random_pattern(4, 20);
        repeat (traffic.range(200, 2000)) @(posedge pins.clk);
        #(traffic.range(0, 999) / 1000.0);
        both_reset_pulse(RESET_MIN_NS);
        access_at_release("both", 1'b0, REG_SLIVER, 32'h64);
        repeat (5) @(posedge pins.hclk);
        check_core_registers_reset();
        restore_after_core_reset(2048, 100);
        short_traffic(5);
        finish_pattern("after both resets in traffic");
      end

      // Each alone at its minimum length, then the pair over one transfer
      core_reset_pulse(RESET_MIN_NS);
      repeat (6) @(posedge pins.hclk);
      check_core_registers_reset();
      restore_after_core_reset(2048, 100);
      ahb_reset_pulse(RESET_MIN_NS);
      repeat (6) @(posedge pins.hclk);
      reg_expect(REG_STATUS, 32'h1, "after a register port reset");
      short_traffic(4);
      finish_pattern("after each reset at its minimum length");

      sweep_reset_over_write(2, 44, -5.0);
      test_mode_resets();
    endtask

    // A stall leaves nothing sensible to check, so it ends the run
    function void stop();
      $display("%0d beats taken, %0d and %0d records, %0d shots, %0.0f ns", beats_accepted, records_seen[0],
               records_seen[1], shots_seen, $realtime);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", error_count);
      $finish;
    endfunction

    // ----------------------------------------------------------------
    // Watchdog
    // ----------------------------------------------------------------
    task watchdog();
      forever begin
        #1000.0;
        if (error_count > max_errors) begin
          $display("BENCH FAIL after %0d errors", error_count);
          $finish;
        end
        if ($realtime > time_limit_ns) begin
          fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // ----------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------
    function new(virtual fracturer_pins bench_pins);
      pins = bench_pins;
      setup();
    endfunction

    function longint unsigned pattern_start(int stream_seed);
      return name_hash ^ (64'(stream_seed) << 32) ^ 64'hD1B5_4A32_D192_ED03;
    endfunction

    // Plusargs and bench state, before the top starts the clocks
    function void setup();
      name_hash = 0;

      test_name = "workload";
      seed      = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      clk_period    = 1.176;
      hclk_period   = 5.0;
      time_limit_ns = 4.0e5;
      max_errors    = 40;
      void'($value$plusargs("period_ns=%f", clk_period));
      void'($value$plusargs("limit_ns=%f", time_limit_ns));
      void'($value$plusargs("max_errors=%d", max_errors));
      model_only = $test$plusargs("model_only");
      verbose    = $test$plusargs("verbose");
      for (int i = 0; i < test_name.len(); i++)
        name_hash = name_hash * 131 + test_name[i];
      // Figures, geometry and dose tables draw from a stream of their own,
      // so that a change in the block's timing, which moves every draw of
      // the traffic, leaves the patterns of a run as they were
      traffic = new(name_hash ^ (64'(seed) << 32));
      pattern = new(pattern_start(seed));

      // Bench state
      model              = new();
      error_count        = 0;
      checks_on          = 1'b0;
      clk_cycle          = 0;
      first_beat_cycle   = -1;
      last_end_cycle     = 0;
      shots_seen         = 0;
      beats_accepted     = 0;
      next_group         = 0;
      next_segment       = 0;
      drive_valid        = 1'b0;
      stream_hold        = 1'b0;
      pattern_queued     = 1'b0;
      gap_percent        = 0;
      idle_junk          = 1'b0;
      points_per_figure  = 16;
      ahb_lock           = 1'b0;
      monitor_data_phase = 1'b0;
      previous_hresp     = 1'b0;
      previous_hreadyout = 1'b1;
      out_hready_force   = 1'b0;
      out_hready_value   = 1'b1;
      out_test_mode      = 1'b0;
      manual_drive       = 1'b0;
      ahb_busy           = 1'b0;
      out_fig_tvalid     = 1'b0;
      out_fig_tdata      = '0;
      out_fig_tlast      = 1'b0;
      out_ready          = '{1'b0, 1'b0};
      out_hwdata         = '0;
      reset_activity_time = 0.0;
      core_assert_edges  = 0;
      core_release_edges = 0;
      ahb_assert_edges   = 0;
      ahb_release_edges  = 0;
      geo_max_shot       = 2048;
      geo_sliver         = 100;
      geo_offset_x       = '{0, 2048};
      geo_offset_y       = '{0, 2048};
      ready_mode         = '{READY_ALWAYS, READY_ALWAYS};
      burst_left         = '{0, 0};
      burst_state        = '{1'b0, 1'b0};
      records_seen       = '{0, 0};
      stream_band        = '{-1, -1};
      probe_on           = 1'b0;
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 64; k++) begin
          dose_table[p][k]  = 0;
          dose_loaded[p][k] = 1'b0;
        end
      drive_idle();
      hclk_phase = traffic.range(0, 4999) / 1000.0;
    endfunction

    task main();
      fork
        watchdog();
      join_none

      $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns from %0.3f ns%s", test_name, seed, clk_period,
               hclk_period, hclk_phase, choose(model_only, ", model only", ""));
      case (test_name)
        "workload":   test_workload();
        "bands":      test_bands();
        "slivers":    test_slivers();
        "figures":    test_figures();
        "random":     test_random();
        "cores":      test_cores();
        "registers":  test_registers();
        "core_reset": test_core_reset();
        "ahb_reset":  test_ahb_reset();
        "ahb_release": test_ahb_release();
        "both_reset": test_both_reset();
        default:      fail($sformatf("no test named %s", test_name));
      endcase

      stop();
    endtask

  endclass

endpackage

// ------------------------------------------------------------------
// Top
// ------------------------------------------------------------------
module fracturer_tb;

  import fracturer_tb_pkg::*;

  // The bench object only samples through pins. Every input of the block is
  // driven here in the top, because Verilator 5.046 can leave logic in the
  // block stale when its inputs are written through a virtual interface.
  fracturer_pins  pins ();
  fracturer_bench bench;

  logic           clk;
  logic           rst_n;
  logic           hclk;
  logic           hresetn;
  logic           fig_tvalid;
  wire            fig_tready;
  logic [255:0]   fig_tdata;
  logic           fig_tlast;
  wire            shot0_tvalid;
  logic           shot0_tready;
  wire  [127:0]   shot0_tdata;
  wire            shot0_tlast;
  wire            shot1_tvalid;
  logic           shot1_tready;
  wire  [127:0]   shot1_tdata;
  wire            shot1_tlast;
  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  wire            ahb_hready;
  wire            ahb_hreadyout;
  wire  [31:0]    ahb_hrdata;
  wire            ahb_hresp;
  logic           hready_force;
  logic           hready_value;
  wire            scan_en   = 1'b0;
  logic           test_mode;
  wire  [15:0]    scan_in   = 16'h0;
  wire  [15:0]    scan_out;

  // A second slave on the bus can hold hready low
  assign ahb_hready = hready_force ? hready_value : ahb_hreadyout;

  fracturer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fig_tvalid    (fig_tvalid),
    .fig_tready    (fig_tready),
    .fig_tdata     (fig_tdata),
    .fig_tlast     (fig_tlast),
    .shot0_tvalid  (shot0_tvalid),
    .shot0_tready  (shot0_tready),
    .shot0_tdata   (shot0_tdata),
    .shot0_tlast   (shot0_tlast),
    .shot1_tvalid  (shot1_tvalid),
    .shot1_tready  (shot1_tready),
    .shot1_tdata   (shot1_tdata),
    .shot1_tlast   (shot1_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // What the bench samples
  // ----------------------------------------------------------------
  assign pins.clk           = clk;
  assign pins.rst_n         = rst_n;
  assign pins.hclk          = hclk;
  assign pins.hresetn       = hresetn;
  assign pins.fig_tvalid    = fig_tvalid;
  assign pins.fig_tready    = fig_tready;
  assign pins.fig_tdata     = fig_tdata;
  assign pins.fig_tlast     = fig_tlast;
  assign pins.shot0_tvalid  = shot0_tvalid;
  assign pins.shot0_tready  = shot0_tready;
  assign pins.shot0_tdata   = shot0_tdata;
  assign pins.shot0_tlast   = shot0_tlast;
  assign pins.shot1_tvalid  = shot1_tvalid;
  assign pins.shot1_tready  = shot1_tready;
  assign pins.shot1_tdata   = shot1_tdata;
  assign pins.shot1_tlast   = shot1_tlast;
  assign pins.ahb_hsel      = ahb_hsel;
  assign pins.ahb_haddr     = ahb_haddr;
  assign pins.ahb_htrans    = ahb_htrans;
  assign pins.ahb_hwrite    = ahb_hwrite;
  assign pins.ahb_hsize     = ahb_hsize;
  assign pins.ahb_hwdata    = ahb_hwdata;
  assign pins.ahb_hready    = ahb_hready;
  assign pins.ahb_hreadyout = ahb_hreadyout;
  assign pins.ahb_hrdata    = ahb_hrdata;
  assign pins.ahb_hresp     = ahb_hresp;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  initial begin
    clk       = 1'b0;
    hclk      = 1'b0;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    test_mode = 1'b0;
    bench     = new(pins);
    fork
      forever #(bench.clk_period / 2.0) clk = ~clk;
      begin
        #(bench.hclk_phase);
        forever #(bench.hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
    bench.main();
  end

  always @(pins.core_reset_go) begin
    rst_n = 1'b0;
    #(bench.core_reset_length);
    rst_n = 1'b1;
  end

  always @(pins.ahb_reset_go) begin
    hresetn = 1'b0;
    #(bench.ahb_reset_length);
    hresetn = 1'b1;
  end

  // ----------------------------------------------------------------
  // Inputs, updated at each edge from the bench
  // ----------------------------------------------------------------
  always @(posedge clk)
    if (bench != null) begin
      bench.core_edge();
      fig_tvalid   <= bench.out_fig_tvalid;
      fig_tdata    <= bench.out_fig_tdata;
      fig_tlast    <= bench.out_fig_tlast;
      shot0_tready <= bench.out_ready[0];
      shot1_tready <= bench.out_ready[1];
      test_mode    <= bench.out_test_mode;
    end

  always @(posedge hclk)
    if (bench != null) begin
      bench.register_edge();
      ahb_hsel     <= bench.out_hsel;
      ahb_haddr    <= bench.out_haddr;
      ahb_htrans   <= bench.out_htrans;
      ahb_hwrite   <= bench.out_hwrite;
      ahb_hsize    <= bench.out_hsize;
      ahb_hwdata   <= bench.out_hwdata;
      hready_force <= bench.out_hready_force;
      hready_value <= bench.out_hready_value;
    end

endmodule
