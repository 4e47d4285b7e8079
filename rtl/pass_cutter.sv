// ------------------------------------------------------------------
// pass_cutter.sv   rows, pieces and outcomes of both passes
// ------------------------------------------------------------------

module pass_cutter
  import frac_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  geometry_t         geometry,

  input  logic [1:0]        trap_valid,
  output logic [1:0]        trap_take,
  input  trapezoid_t        trap,
  input  logic [DOSE_W-1:0] trap_dose [2],

  // Equal parts of a run (0) or of a core (1), from the shared divider
  output logic [1:0]        divider_request,
  output logic [12:0]       divider_total [2],
  input  logic [1:0]        divider_ready,
  output logic              divider_accept,
  input  logic [12:0]       divider_count,
  input  logic [11:0]       divider_part,
  input  logic [11:0]       divider_long_count,

  // Channels of each pass: 0 shot of this pass, 1 shot of the other pass, 2 seam bank
  output logic [2:0]        outcome_valid [2],
  input  logic [1:0]        outcome_taken,
  output piece_t            outcome_piece [2],
  output bank_request_t     outcome_request [2],

  output logic              idle
);

  localparam logic [1:0] LANE_FIELD = LANE_ID[1:0];

  // ----------------------------------------------------------------
  // Passes in turn
  // ----------------------------------------------------------------
  // The passes share one row walk and one segment walk, each of two
  // stages. The two threads trade stages every cycle, so the measure and
  // setup stages hold the pass given by the phase and the emit and fire
  // stages the other one.
  logic        phase;
  logic        late_pass;
  logic [11:0] early_line_x;
  logic [11:0] late_line_x;
  logic [15:0] late_stripe_y;
  logic [11:0] max_shot;
  logic [7:0]  sliver;

  // A pass whose outcome register is still full holds both walks, so that
  // it fires as soon as the register empties instead of a turn later.
  logic stall;
  logic turn_clk;

  clock_gate u_turn_gate (
    .clk       (clk),
    .enable    (!stall),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (turn_clk)
  );

  // The pass of the late stages has a flop of its own, which keeps the
  // handshake logic off the select fan-out of the phase.
  always_ff @(posedge turn_clk) begin
    if (!rst_n) begin
      phase     <= 1'b0;
      late_pass <= 1'b1;
    end else begin
      phase     <= !phase;
      late_pass <= !late_pass;
    end
  end

  assign early_line_x  = phase ? geometry.offset1_x[11:0] : geometry.offset0_x[11:0];
  assign late_line_x   = phase ? geometry.offset0_x[11:0] : geometry.offset1_x[11:0];
  assign late_stripe_y = phase ? geometry.offset0_y : geometry.offset1_y;
  assign max_shot      = geometry.max_shot;
  assign sliver        = geometry.sliver;

  // x moved along a side with the given slant over a height
  function automatic logic [23:0] slant_move(input logic [23:0] x, input logic [1:0] slant, input logic [11:0] height);
    logic [23:0] step;
    case (slant)
      SLANT_RIGHT: step = {12'd0, height};
      SLANT_LEFT:  step = -{12'd0, height};
      default:     step = 24'd0;
    endcase
    return x + step;
  endfunction

  // Width of the edge at a height above the lower edge: wb + (sr - sl) * height.
  // The step is negated by inverting it with a carry in at an extra low bit.
  function automatic logic [11:0] width_at(input logic [11:0] width, input logic [1:0] slant_left,
                                           input logic [1:0] slant_right, input logic [11:0] height);
    logic [1:0]  widening;
    logic [1:0]  narrowing;
    logic [11:0] step;
    logic        negative;
    // The extra low bit only carries in
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    widening  = {slant_right == SLANT_RIGHT, slant_left == SLANT_LEFT};
    narrowing = {slant_right == SLANT_LEFT, slant_left == SLANT_RIGHT};
    negative  = narrowing != 2'b00 && widening == 2'b00;
    if (widening == 2'b11 || narrowing == 2'b11) begin
      step = {height[10:0], 1'b0};
    end else if ((widening == 2'b00) == (narrowing == 2'b00)) begin
      step = 12'd0;
    end else begin
      step = height;
    end
    sum = {width, 1'b1} + {step ^ {12{negative}}, negative};
    return sum[12:1];
  endfunction

  // ----------------------------------------------------------------
  // Thread state
  // ----------------------------------------------------------------
  typedef enum logic [1:0] {
    ROW_IDLE,
    ROW_MEASURE,
    ROW_DIVIDE,
    ROW_EMIT
  } row_state_t;

  typedef enum logic [2:0] {
    SEGMENT_IDLE,
    SEGMENT_SETUP,
    SEGMENT_CORE,
    SEGMENT_DIVIDE,
    SEGMENT_PART,
    SEGMENT_EMIT
  } segment_state_t;

  // A vertical sliver across the other pass's horizontal line leaves in two parts
  typedef enum logic [1:0] {
    CUT_NONE,
    CUT_LOWER,
    CUT_UPPER
  } cut_phase_t;

  typedef struct packed {
    row_state_t  state;
    logic [23:0] y;
    logic [23:0] x_left;
    logic [23:0] width;
    logic [15:0] remaining;
    logic [12:0] line_distance;
    logic [3:0]  line_index;
    logic [11:0] left_distance;
    logic [11:0] right_distance;
    logic [1:0]  slant_left;
    logic [1:0]  slant_right;
    logic [15:0] dose;
    logic        run_long;
    logic        run_final;
    logic        last_in_run;
    logic [11:0] height;
    logic [11:0] long_left;
    logic [12:0] count_left;
  } row_thread_t;

  typedef struct packed {
    segment_state_t state;
    cut_phase_t     cut_phase;
    logic           settle;
    logic [23:0]    y;
    logic [11:0]    height;
    logic [1:0]     slant_left;
    logic [1:0]     slant_right;
    logic [15:0]    dose;
    logic [9:0]     top_left;
    logic [23:0]    cursor;
    logic [23:0]    room;
    logic           half_period;
    logic           first;
    logic           last;
    logic [12:0]    width;
    logic           wedge_left_pending;
    logic           wedge_right_pending;
    logic [11:0]    part_size;
    logic [11:0]    parts_long_left;
    // First cut offset up to the first setup, then the core width until it
    // is divided, then the parts left
    logic [12:0]    span;
    logic [11:0]    next_bottom_width;
    logic [11:0]    next_top_width;
    logic [1:0]     next_slant_left;
    logic [1:0]     next_slant_right;
    logic           next_more;
    logic           next_may_cut;
    logic           bottom_line;
    logic           top_line;
    logic           bottom_stripe;
    logic           top_stripe;
    logic           near_lower;
    logic           near_upper;
    logic           short_row;
    logic           other_bottom;
    logic           other_top;
    logic           other_stripe;
    logic           other_inside;
    logic           right_line;
    logic [11:0]    lower_height;
    logic           lower_short;
    logic [11:0]    upper_height;
    logic           upper_short;
    logic [11:0]    cut_width;
  } segment_thread_t;

  // Stages of the row walk and of the segment walk. The flops have an
  // inverted output only, so the fire stage keeps its thread inverted, and a
  // segment field that the setup stage passes on unchanged goes from flop
  // to flop without an inverter.
  row_thread_t     measure_thread;
  row_thread_t     emit_thread;
  segment_thread_t setup_thread;
  segment_thread_t fire_kept;
  segment_thread_t fire_thread;

  assign fire_thread = ~fire_kept;

  // Results of each stage
  row_thread_t     measured;
  row_thread_t     emitted;
  segment_thread_t prepared;
  segment_thread_t fired;
  segment_thread_t loaded;

  logic segment_ready;
  logic segment_load;

  // ----------------------------------------------------------------
  // Row measure: nearest of top, horizontal line and side crossings
  // ----------------------------------------------------------------
  logic [12:0] candidate [4];
  logic        left_slanted;
  logic        right_slanted;
  logic        measure_top;
  logic [12:0] measure_run;
  logic        measure_big;

  // A remaining height beyond 8,191 is never the nearest, as lines lie within 4,096
  assign candidate[0] = (measure_thread.remaining[15:13] != 3'd0) ? 13'h1fff : measure_thread.remaining[12:0];
  assign candidate[1] = measure_thread.line_distance;
  assign candidate[2] = {1'b0, measure_thread.left_distance};
  assign candidate[3] = {1'b0, measure_thread.right_distance};

  assign left_slanted  = measure_thread.slant_left != SLANT_VERTICAL;
  assign right_slanted = measure_thread.slant_right != SLANT_VERTICAL;

  // Two pairs, then their winners, and ties go to the lower index, so the
  // top of the trapezoid wins and ends the walk. A vertical side never wins.
  logic [12:0] pair_low;
  logic [12:0] pair_high;
  logic        low_second;
  logic        high_second;
  logic        high_wins;

  assign low_second  = candidate[1] < candidate[0];
  assign high_second = right_slanted && (!left_slanted || candidate[3] < candidate[2]);
  assign pair_low    = low_second ? candidate[1] : candidate[0];
  assign pair_high   = high_second ? candidate[3] : candidate[2];
  assign high_wins   = (left_slanted || right_slanted) && pair_high < pair_low;
  assign measure_run = high_wins ? pair_high : pair_low;
  assign measure_top = !high_wins && !low_second;

  assign measure_big = measure_run > {1'b0, max_shot};

  always_comb begin
    measured = measure_thread;
    case (measure_thread.state)
      ROW_MEASURE: begin
        measured.state       = measure_big ? ROW_DIVIDE : ROW_EMIT;
        measured.run_long    = measure_run[12];
        measured.run_final   = measure_top;
        measured.height      = measure_run[11:0];
        measured.last_in_run = 1'b1;
      end
      ROW_DIVIDE: begin
        if (divider_ready[0]) begin
          measured.state        = ROW_EMIT;
          measured.long_left    = divider_long_count;
          measured.count_left   = divider_count;
          measured.height       = (divider_long_count != 12'd0) ? divider_part + 12'd1 : divider_part;
          measured.last_in_run  = divider_count == 13'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Trapezoid load, in the emit stage
  // ----------------------------------------------------------------
  logic              late_trap_valid;
  logic [DOSE_W-1:0] late_dose;
  logic [11:0]       load_line_low;
  logic              load_line_borrow;
  logic [12:0]       load_line_distance;
  logic [3:0]        load_line_index;
  logic [10:0]       load_left_offset;
  logic [10:0]       load_right_offset;
  logic [10:0]       load_left_low;
  logic [10:0]       load_right_low;
  logic [11:0]       load_left_distance;
  logic [11:0]       load_right_distance;

  assign late_trap_valid = late_pass ? trap_valid[1] : trap_valid[0];
  assign late_dose       = phase ? trap_dose[0] : trap_dose[1];

  // Index of the next line above, counted from the stripe line below. Only the
  // borrow of the low subtraction reaches the upper four bits.
  assign {load_line_borrow, load_line_low} = {1'b0, late_stripe_y[11:0]} - {1'b0, trap.y_bottom[11:0]};
  assign load_line_distance = (load_line_low == 12'd0) ? 13'd4096 : {1'b0, load_line_low};
  assign load_line_index    = trap.y_bottom[15:12] - late_stripe_y[15:12] + {3'd0, load_line_borrow || load_line_low == 12'd0};

  // Slanted sides cross a vertical line of either pass every 2,048 units of height
  assign load_left_offset  = trap.x_left[10:0] - late_line_x[10:0];
  assign load_right_offset = trap.x_left[10:0] + trap.width_bottom[10:0] - late_line_x[10:0];
  assign load_left_low     = (trap.slant_left == SLANT_RIGHT) ? -load_left_offset : load_left_offset;
  assign load_right_low    = (trap.slant_right == SLANT_RIGHT) ? -load_right_offset : load_right_offset;

  assign load_left_distance  = (load_left_low == 11'd0) ? 12'd2048 : {1'b0, load_left_low};
  assign load_right_distance = (load_right_low == 11'd0) ? 12'd2048 : {1'b0, load_right_low};

  // ----------------------------------------------------------------
  // Row emit, straight into the segment walk
  // ----------------------------------------------------------------
  logic        row_emit;
  logic        row_finishing;
  logic        row_load;
  logic [23:0] emit_left_top;
  logic [23:0] emit_width_step;
  logic [23:0] emit_room_step;
  logic [12:0] emit_line_gap;
  logic [11:0] emit_left_gap;
  logic [11:0] emit_right_gap;
  logic        emit_sliver_row;

  assign row_emit      = emit_thread.state == ROW_EMIT && segment_ready;
  assign row_finishing = row_emit && emit_thread.last_in_run && emit_thread.run_final;
  assign row_load      = late_trap_valid && (emit_thread.state == ROW_IDLE || row_finishing);
  assign trap_take     = {row_load && !stall && late_pass, row_load && !stall && !late_pass};
  assign segment_load  = row_emit;

  assign emit_left_top = slant_move(emit_thread.x_left, emit_thread.slant_left, emit_thread.height);

  // Lower width of the next row, and the row's x extent beyond its lower width
  always_comb begin
    case ({emit_thread.slant_right, emit_thread.slant_left})
      {SLANT_RIGHT, SLANT_LEFT}:     emit_width_step = {11'd0, emit_thread.height, 1'b0};
      {SLANT_LEFT, SLANT_RIGHT}:     emit_width_step = -{11'd0, emit_thread.height, 1'b0};
      {SLANT_RIGHT, SLANT_VERTICAL},
      {SLANT_VERTICAL, SLANT_LEFT}:  emit_width_step = {12'd0, emit_thread.height};
      {SLANT_LEFT, SLANT_VERTICAL},
      {SLANT_VERTICAL, SLANT_RIGHT}: emit_width_step = -{12'd0, emit_thread.height};
      default:                       emit_width_step = 24'd0;
    endcase
    case ({emit_thread.slant_right == SLANT_RIGHT, emit_thread.slant_left == SLANT_LEFT})
      2'b11:         emit_room_step = {11'd0, emit_thread.height, 1'b0};
      2'b10, 2'b01:  emit_room_step = {12'd0, emit_thread.height};
      default:       emit_room_step = 24'd0;
    endcase
  end

  assign emit_line_gap   = emit_thread.line_distance - {1'b0, emit_thread.height};
  assign emit_left_gap   = emit_thread.left_distance - emit_thread.height;
  assign emit_right_gap  = emit_thread.right_distance - emit_thread.height;
  assign emit_sliver_row = emit_thread.height < {4'd0, sliver}
                        && (emit_thread.line_distance == 13'd4096 || emit_thread.line_distance == {1'b0, emit_thread.height});

  always_comb begin
    emitted = emit_thread;

    case (emit_thread.state)
      ROW_IDLE: begin
        if (late_trap_valid) begin
          emitted.state = ROW_MEASURE;
        end
      end
      ROW_EMIT: begin
        if (row_emit && emit_thread.last_in_run) begin
          if (!emit_thread.run_final || late_trap_valid) begin
            emitted.state = ROW_MEASURE;
          end else begin
            emitted.state = ROW_IDLE;
          end
        end
      end
      default: begin
      end
    endcase

    if (row_load) begin
      emitted.y              = trap.y_bottom;
      emitted.x_left         = trap.x_left;
      emitted.width          = trap.width_bottom;
      emitted.remaining      = trap.height;
      emitted.line_distance  = load_line_distance;
      emitted.line_index     = load_line_index;
      emitted.left_distance  = load_left_distance;
      emitted.right_distance = load_right_distance;
      emitted.slant_left     = trap.slant_left;
      emitted.slant_right    = trap.slant_right;
      emitted.dose           = late_dose;
    end else if (row_emit) begin
      emitted.y         = emit_thread.y + {12'd0, emit_thread.height};
      emitted.x_left    = emit_left_top;
      emitted.width     = emit_thread.width + emit_width_step;
      emitted.remaining = emit_thread.remaining - {4'd0, emit_thread.height};
      if (emit_line_gap == 13'd0) begin
        emitted.line_distance = 13'd4096;
        emitted.line_index    = emit_thread.line_index + 4'd1;
      end else begin
        emitted.line_distance = emit_line_gap;
      end
      emitted.left_distance  = (emit_left_gap == 12'd0) ? 12'd2048 : emit_left_gap;
      emitted.right_distance = (emit_right_gap == 12'd0) ? 12'd2048 : emit_right_gap;
    end

    // Next row of a run in equal parts, one unit lower after the last long row
    if (row_emit && !emit_thread.last_in_run) begin
      emitted.long_left   = (emit_thread.long_left != 12'd0) ? emit_thread.long_left - 12'd1 : 12'd0;
      emitted.count_left  = emit_thread.count_left - 13'd1;
      emitted.height      = (emit_thread.long_left == 12'd1) ? emit_thread.height - 12'd1 : emit_thread.height;
      emitted.last_in_run = emit_thread.count_left == 13'd2;
    end
  end

  always_ff @(posedge turn_clk) begin
    measure_thread <= emitted;
    emit_thread    <= measured;
    if (!rst_n) begin
      measure_thread.state <= ROW_IDLE;
      emit_thread.state    <= ROW_IDLE;
    end
  end

  // ----------------------------------------------------------------
  // Segment load: row extent, first cut and row flags
  // ----------------------------------------------------------------
  logic [11:0] load_low;
  logic [11:0] load_cut_gap;
  logic [12:0] load_first_offset;
  logic [12:0] load_lower_limit;
  logic [11:0] load_lower_height;
  logic [11:0] load_upper_height;

  assign load_low = (emit_thread.slant_left == SLANT_LEFT) ? emit_thread.x_left[11:0] - emit_thread.height
                                                            : emit_thread.x_left[11:0];

  // A sliver row is also cut at the other pass's lines, so the cuts fall every 2,048
  assign load_cut_gap = late_line_x - load_low;

  always_comb begin
    if (emit_sliver_row) begin
      load_first_offset = (load_cut_gap[10:0] == 11'd0) ? 13'd2048 : {2'd0, load_cut_gap[10:0]};
    end else begin
      load_first_offset = (load_cut_gap == 12'd0) ? 13'd4096 : {1'b0, load_cut_gap};
    end
  end

  // Line index of the row whose middle line is a stripe line of the other
  // pass, for each pass in the late stages
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] other_stripe_sum [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  other_stripe_index;

  assign other_stripe_sum[0] = geometry.offset1_y - geometry.offset0_y + 16'h0800;
  assign other_stripe_sum[1] = geometry.offset0_y - geometry.offset1_y + 16'h0800;
  assign other_stripe_index  = late_pass ? other_stripe_sum[1][15:12] : other_stripe_sum[0][15:12];

  // The other pass's horizontal line lies 2,048 below this pass's next line
  assign load_lower_limit  = 13'd4096 - {5'd0, sliver};
  assign load_lower_height = {1'b0, emit_thread.line_distance[10:0]};
  assign load_upper_height = emit_thread.height - load_lower_height;

  always_comb begin
    loaded = fired;
    if (segment_load) begin
      loaded.state        = SEGMENT_SETUP;
      loaded.cut_phase    = CUT_NONE;
      loaded.settle       = 1'b0;
      loaded.y            = emit_thread.y;
      loaded.height       = emit_thread.height;
      loaded.slant_left   = emit_thread.slant_left;
      loaded.slant_right  = emit_thread.slant_right;
      loaded.dose         = emit_thread.dose;
      loaded.top_left     = emit_left_top[9:0];
      loaded.cursor       = emit_thread.x_left;
      loaded.room         = emit_thread.width + emit_room_step;
      loaded.first        = 1'b1;
      loaded.span         = load_first_offset;
      loaded.half_period  = emit_sliver_row;

      loaded.bottom_line   = emit_thread.line_distance == 13'd4096;
      loaded.top_line      = emit_line_gap == 13'd0;
      loaded.bottom_stripe = emit_thread.line_distance == 13'd4096 && emit_thread.line_index == 4'd1;
      loaded.top_stripe    = emit_line_gap == 13'd0 && emit_thread.line_index == 4'd0;
      loaded.near_lower    = emit_thread.line_index == 4'd1 && emit_thread.line_distance != 13'd4096
                          && emit_thread.line_distance > load_lower_limit;
      loaded.near_upper    = emit_thread.line_index == 4'd0 && emit_line_gap != 13'd0 && emit_line_gap < {5'd0, sliver};
      loaded.short_row     = emit_thread.height < {4'd0, sliver};
      loaded.other_bottom  = emit_thread.line_distance == 13'd2048;
      loaded.other_top     = emit_line_gap == 13'd2048;
      loaded.other_stripe  = emit_thread.line_index == other_stripe_index;
      loaded.other_inside  = emit_line_gap < 13'd2048 && emit_thread.line_distance > 13'd2048;
      loaded.right_line    = emit_thread.x_left[11:0] + emit_thread.width[11:0] == late_line_x;
      loaded.lower_height  = load_lower_height;
      loaded.lower_short   = load_lower_height < {4'd0, sliver};
      loaded.upper_height  = load_upper_height;
      loaded.upper_short   = load_upper_height < {4'd0, sliver};
    end
  end

  // ----------------------------------------------------------------
  // Segment setup: extent to the next cut, one piece or wedges and core
  // ----------------------------------------------------------------
  logic [12:0] setup_distance;
  logic        setup_last;
  logic [11:0] trim_left_bottom;
  logic [11:0] trim_left_top;
  logic [11:0] trim_right_bottom;
  logic [11:0] trim_right_top;
  logic [11:0] setup_bottom_last;
  logic [11:0] setup_top_last;
  logic [11:0] setup_bottom_inner;
  logic [11:0] setup_top_inner;
  logic        setup_parallel;
  logic [12:0] setup_wide;
  logic        setup_big;
  logic [12:0] setup_width;
  logic [12:0] core_trim_left;
  logic [12:0] core_trim_right;
  logic [11:0] room_less_one;
  logic [11:0] room_less_two;
  logic [11:0] distance_less;
  logic [12:0] core_trim;
  logic [11:0] part_width;

  always_comb begin
    if (setup_thread.first) begin
      setup_distance = setup_thread.span;
    end else if (setup_thread.half_period) begin
      setup_distance = 13'd2048;
    end else begin
      setup_distance = 13'd4096;
    end
  end

  assign setup_last = setup_thread.room[23:13] == 11'd0 && setup_thread.room[12:0] <= setup_distance;

  // One-piece widths are below 4,096, so 12-bit arithmetic is exact for them
  assign trim_left_bottom  = (setup_thread.first && setup_thread.slant_left == SLANT_LEFT) ? setup_thread.height : 12'd0;
  assign trim_left_top     = (setup_thread.first && setup_thread.slant_left == SLANT_RIGHT) ? setup_thread.height : 12'd0;
  assign trim_right_bottom = (setup_thread.slant_right == SLANT_RIGHT) ? setup_thread.height : 12'd0;
  assign trim_right_top    = (setup_thread.slant_right == SLANT_LEFT) ? setup_thread.height : 12'd0;

  // Each trim is the height or nothing, so the four widths share three subtractions
  assign room_less_one      = setup_thread.room[11:0] - setup_thread.height;
  assign room_less_two      = setup_thread.room[11:0] - {setup_thread.height[10:0], 1'b0};
  assign distance_less      = setup_distance[11:0] - setup_thread.height;
  assign setup_bottom_last  = trim_left_bottom != 12'd0 ? (trim_right_bottom != 12'd0 ? room_less_two : room_less_one)
                                                        : (trim_right_bottom != 12'd0 ? room_less_one : setup_thread.room[11:0]);
  assign setup_top_last     = trim_left_top != 12'd0 ? (trim_right_top != 12'd0 ? room_less_two : room_less_one)
                                                     : (trim_right_top != 12'd0 ? room_less_one : setup_thread.room[11:0]);
  assign setup_bottom_inner = trim_left_bottom != 12'd0 ? distance_less : setup_distance[11:0];
  assign setup_top_inner    = trim_left_top != 12'd0 ? distance_less : setup_distance[11:0];

  // The extent of a parallelogram exceeds its width by its height
  assign setup_parallel = setup_thread.first && setup_thread.slant_left == setup_thread.slant_right
                       && setup_thread.slant_right != SLANT_VERTICAL;
  assign setup_wide     = {1'b0, max_shot} + {1'b0, setup_thread.height};
  assign setup_big      = setup_last ? setup_thread.room[12:0] > (setup_parallel ? setup_wide : {1'b0, max_shot})
                                     : setup_distance > {1'b0, max_shot};
  assign setup_width    = setup_last ? setup_thread.room[12:0] : setup_distance;

  assign core_trim_left  = (setup_thread.first && setup_thread.slant_left != SLANT_VERTICAL) ? {1'b0, setup_thread.height} : 13'd0;
  assign core_trim_right = (setup_thread.last && setup_thread.slant_right != SLANT_VERTICAL) ? {1'b0, setup_thread.height} : 13'd0;
  assign core_trim       = (core_trim_left != 13'd0 && core_trim_right != 13'd0) ? {setup_thread.height, 1'b0}
                                                                                 : core_trim_left | core_trim_right;

  assign part_width = (setup_thread.parts_long_left != 12'd0) ? setup_thread.part_size + 12'd1 : setup_thread.part_size;

  always_comb begin
    prepared = setup_thread;
    case (setup_thread.state)
      SEGMENT_SETUP: begin
        prepared.state             = setup_big ? SEGMENT_CORE : SEGMENT_EMIT;
        prepared.last              = setup_last;
        prepared.width             = setup_width;
        prepared.next_bottom_width = setup_last ? setup_bottom_last : setup_bottom_inner;
        prepared.next_top_width    = setup_last ? setup_top_last : setup_top_inner;
        prepared.next_slant_left   = setup_thread.first ? setup_thread.slant_left : SLANT_VERTICAL;
        prepared.next_slant_right  = setup_last ? setup_thread.slant_right : SLANT_VERTICAL;
        prepared.next_more         = 1'b0;
        prepared.next_may_cut      = setup_thread.other_inside
                                  && (!setup_last || setup_thread.cursor[11:0] == early_line_x
                                      || (setup_thread.slant_right == SLANT_VERTICAL && setup_thread.right_line));
      end
      SEGMENT_CORE: begin
        prepared.state               = SEGMENT_DIVIDE;
        prepared.span                = setup_thread.width - core_trim;
        prepared.wedge_left_pending  = core_trim_left != 13'd0;
        prepared.wedge_right_pending = core_trim_right != 13'd0;
      end
      SEGMENT_DIVIDE: begin
        if (divider_ready[1]) begin
          prepared.state           = SEGMENT_PART;
          prepared.part_size       = divider_part;
          prepared.parts_long_left = divider_long_count;
          prepared.span            = divider_count;
        end
      end
      SEGMENT_PART: begin
        prepared.state        = SEGMENT_EMIT;
        prepared.next_may_cut = setup_thread.other_inside;
        if (setup_thread.wedge_left_pending) begin
          prepared.next_bottom_width  = (setup_thread.slant_left == SLANT_RIGHT) ? setup_thread.height : 12'd0;
          prepared.next_top_width     = (setup_thread.slant_left == SLANT_LEFT) ? setup_thread.height : 12'd0;
          prepared.next_slant_left    = setup_thread.slant_left;
          prepared.next_slant_right   = SLANT_VERTICAL;
          prepared.next_more          = setup_thread.span != 13'd0 || setup_thread.wedge_right_pending;
          prepared.wedge_left_pending = 1'b0;
        end else if (setup_thread.span != 13'd0) begin
          prepared.next_bottom_width = part_width;
          prepared.next_top_width    = part_width;
          prepared.next_slant_left   = SLANT_VERTICAL;
          prepared.next_slant_right  = SLANT_VERTICAL;
          prepared.next_more         = setup_thread.span != 13'd1 || setup_thread.wedge_right_pending;
          prepared.span              = setup_thread.span - 13'd1;
          prepared.parts_long_left   = (setup_thread.parts_long_left != 12'd0) ? setup_thread.parts_long_left - 12'd1 : 12'd0;
        end else begin
          prepared.next_bottom_width   = (setup_thread.slant_right == SLANT_LEFT) ? setup_thread.height : 12'd0;
          prepared.next_top_width      = (setup_thread.slant_right == SLANT_RIGHT) ? setup_thread.height : 12'd0;
          prepared.next_slant_left     = SLANT_VERTICAL;
          prepared.next_slant_right    = setup_thread.slant_right;
          prepared.next_more           = 1'b0;
          prepared.wedge_right_pending = 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Piece in the fire stage, or one part of a cut sliver
  // ----------------------------------------------------------------
  logic [11:0] cut_top_width;
  logic [11:0] cut_line_y;
  logic        cut_line_carry;
  logic [23:0] piece_x_left;
  logic [11:0] piece_x_right;
  logic [9:0]  piece_x_top;
  logic [23:0] piece_y;
  logic [11:0] piece_height;
  logic [11:0] piece_bottom_width;
  logic [11:0] piece_top_width;
  logic        piece_bottom_line;
  logic        piece_top_line;
  logic        piece_bottom_stripe;
  logic        piece_top_stripe;
  logic        piece_short;
  logic        piece_other_bottom;
  logic        piece_other_top;
  logic        piece_resolve;

  // Width at the other pass's line, kept while the whole piece is classified
  assign cut_top_width = width_at(fire_thread.next_bottom_width, fire_thread.next_slant_left, fire_thread.next_slant_right,
                                  fire_thread.lower_height);
  assign piece_x_right = fire_thread.cursor[11:0] + piece_bottom_width;

  // The upper part starts on the other pass's line, 2,048 from this pass's
  // lines, so only its carry into the upper bits needs the row's y
  assign cut_line_y     = late_stripe_y[11:0] ^ 12'h800;
  assign cut_line_carry = cut_line_y < fire_thread.y[11:0];
  assign piece_x_top   = (fire_thread.next_slant_left != SLANT_VERTICAL) ? fire_thread.top_left : fire_thread.cursor[9:0];

  // The row's edges never lie on this pass's horizontal lines when the other
  // pass's line is inside it. The lower part's fire moves the cursor to the
  // upper part's left end.
  always_comb begin
    piece_x_left        = fire_thread.cursor;
    piece_y             = fire_thread.y;
    piece_height        = fire_thread.height;
    piece_bottom_width  = fire_thread.next_bottom_width;
    piece_top_width     = fire_thread.next_top_width;
    piece_bottom_line   = fire_thread.bottom_line;
    piece_top_line      = fire_thread.top_line;
    piece_bottom_stripe = fire_thread.bottom_stripe;
    piece_top_stripe    = fire_thread.top_stripe;
    piece_short         = fire_thread.short_row;
    piece_other_bottom  = fire_thread.other_bottom;
    piece_other_top     = fire_thread.other_top;
    piece_resolve       = 1'b0;
    case (fire_thread.cut_phase)
      CUT_LOWER: begin
        piece_height    = fire_thread.lower_height;
        piece_top_width = fire_thread.cut_width;
        piece_short     = fire_thread.lower_short;
        piece_other_top = 1'b1;
        piece_resolve   = 1'b1;
      end
      CUT_UPPER: begin
        piece_y            = {fire_thread.y[23:12] + {11'd0, cut_line_carry}, cut_line_y};
        piece_height       = fire_thread.upper_height;
        piece_bottom_width = fire_thread.cut_width;
        piece_short        = fire_thread.upper_short;
        piece_other_bottom = 1'b1;
        piece_resolve      = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Classification
  // ----------------------------------------------------------------
  logic        bottom_positive;
  logic        top_positive;
  logic        widens;
  logic [11:0] piece_width;
  logic        narrow;
  logic        height_below_width;
  logic        width_below_height;
  logic        left_vertical;
  logic        right_vertical;
  logic        touch_vertical;
  logic        touch_horizontal;
  logic        touch_other_vertical;
  logic        touch_other_horizontal;
  logic        horizontal_sliver;
  logic        vertical_sliver;
  logic        seam_upper;
  logic        seam_sliver;
  logic        near_upper;
  logic        near_lower;
  logic        other_sliver;
  logic        other_seam;
  logic        own_wins;
  logic        stays_own;
  logic        merge_path;
  logic        hold_path;
  logic        resolve_path;
  logic        cut_detect;

  assign bottom_positive = piece_bottom_width != 12'd0;
  assign top_positive    = piece_top_width != 12'd0;
  assign left_vertical   = fire_thread.next_slant_left == SLANT_VERTICAL;
  assign right_vertical  = fire_thread.next_slant_right == SLANT_VERTICAL;

  assign widens      = (fire_thread.next_slant_right == SLANT_RIGHT && fire_thread.next_slant_left != SLANT_RIGHT)
                    || (fire_thread.next_slant_right == SLANT_VERTICAL && fire_thread.next_slant_left == SLANT_LEFT);
  assign piece_width = widens ? piece_top_width : piece_bottom_width;
  assign narrow      = piece_width < {4'd0, sliver};

  assign height_below_width = piece_height < piece_width;
  assign width_below_height = piece_width < piece_height;

  // The other pass's vertical line is the early stage's own line
  assign touch_vertical         = (left_vertical && piece_x_left[11:0] == late_line_x)
                               || (right_vertical && piece_x_right == late_line_x);
  assign touch_other_vertical   = (left_vertical && piece_x_left[11:0] == early_line_x)
                               || (right_vertical && piece_x_right == early_line_x);
  assign touch_horizontal       = (piece_bottom_line && bottom_positive) || (piece_top_line && top_positive);
  assign touch_other_horizontal = (piece_other_bottom && bottom_positive) || (piece_other_top && top_positive);

  assign horizontal_sliver = touch_horizontal && piece_short;
  assign vertical_sliver   = touch_vertical && narrow;
  assign seam_upper        = piece_top_stripe && top_positive;
  assign seam_sliver       = horizontal_sliver && (seam_upper || (piece_bottom_stripe && bottom_positive));
  assign near_upper        = fire_thread.near_upper && top_positive;
  assign near_lower        = fire_thread.near_lower && bottom_positive;

  // A corner piece leaves on the pass on which it is no seam sliver. Where
  // it is one on neither, it stays on this pass when its least extent is at
  // least the other's.
  assign other_sliver = (touch_other_horizontal && piece_short) || (touch_other_vertical && narrow);
  assign other_seam   = touch_other_horizontal && piece_short && fire_thread.other_stripe;
  assign own_wins     = (!touch_horizontal || touch_other_horizontal || (touch_other_vertical && !height_below_width))
                     && (!touch_vertical || touch_other_vertical || (touch_other_horizontal && !width_below_height));
  assign stays_own    = other_sliver && !seam_sliver && (other_seam || own_wins);

  assign merge_path   = !piece_resolve && seam_sliver && !vertical_sliver;
  assign hold_path    = !piece_resolve && !horizontal_sliver && !vertical_sliver && (near_upper || near_lower);
  assign cut_detect   = !piece_resolve && vertical_sliver && fire_thread.other_inside;
  assign resolve_path = piece_resolve || ((horizontal_sliver || vertical_sliver) && !merge_path && !cut_detect);

  // ----------------------------------------------------------------
  // Entry in the seam list
  // ----------------------------------------------------------------
  // Only uncut pieces go to a seam list, so both entries come from the cursor.
  // A hold takes its edge facing the stripe line and a merge request the edge
  // facing away from it, the one that a merge shares with the held shot. A
  // merge request is always a horizontal sliver and a hold never is, so that
  // flag picks the edge and the bank side without the whole classification.
  // Both fields matter only for requests.
  logic       entry_top;
  logic [5:0] entry_top_offset;
  logic [5:0] entry_bottom_offset;
  logic [5:0] entry_offset;

  assign entry_top           = horizontal_sliver ? !seam_upper : near_upper;
  assign entry_top_offset    = 6'((piece_x_top - late_line_x[9:0]) >> 4);
  assign entry_bottom_offset = 6'((fire_thread.cursor[9:0] - late_line_x[9:0]) >> 4);
  assign entry_offset        = entry_top ? entry_top_offset : entry_bottom_offset;

  // ----------------------------------------------------------------
  // Segment fire
  // ----------------------------------------------------------------
  logic outcome_free;
  logic segment_fire;
  logic segment_advance;
  logic segment_finishing;

  // A piece that may need the cut waits a turn after its outcome before the walk
  // moves on, so that the classification never reaches the row walk's enables.
  assign outcome_free      = (late_pass ? outcome_valid[1] : outcome_valid[0]) == 3'b000;
  assign segment_fire      = fire_thread.state == SEGMENT_EMIT && !fire_thread.settle && outcome_free;
  assign segment_advance   = fire_thread.settle
                          || (segment_fire && (fire_thread.cut_phase == CUT_UPPER
                                               || (fire_thread.cut_phase == CUT_NONE && !fire_thread.next_may_cut)));
  assign segment_finishing = segment_advance && !fire_thread.next_more && fire_thread.last;
  assign segment_ready     = fire_thread.state == SEGMENT_IDLE || segment_finishing;
  assign stall             = fire_thread.state == SEGMENT_EMIT && !fire_thread.settle && !outcome_free;

  // One adder moves the cursor, to the next piece or, at a cut's lower part,
  // to the upper part's left end. A piece followed by another in its row
  // has a vertical right side, so after the upper part its right end is
  // also the lower part's.
  logic [23:0] cursor_step;

  always_comb begin
    if (fire_thread.cut_phase == CUT_LOWER) begin
      case (fire_thread.next_slant_left)
        SLANT_RIGHT: cursor_step = {12'd0, fire_thread.lower_height};
        SLANT_LEFT:  cursor_step = -{12'd0, fire_thread.lower_height};
        default:     cursor_step = 24'd0;
      endcase
    end else begin
      cursor_step = {12'd0, piece_bottom_width};
    end
  end

  always_comb begin
    fired           = fire_thread;
    fired.cut_width = cut_top_width;
    fired.settle    = segment_fire && fire_thread.cut_phase == CUT_NONE && fire_thread.next_may_cut && !cut_detect;

    if (segment_fire) begin
      case (fire_thread.cut_phase)
        CUT_NONE:  fired.cut_phase = cut_detect ? CUT_LOWER : CUT_NONE;
        CUT_LOWER: fired.cut_phase = CUT_UPPER;
        default:   fired.cut_phase = CUT_NONE;
      endcase
    end

    if ((segment_fire && fire_thread.cut_phase == CUT_LOWER) || (fire_thread.state == SEGMENT_EMIT && segment_advance)) begin
      fired.cursor = fire_thread.cursor + cursor_step;
    end

    if (fire_thread.state == SEGMENT_EMIT && segment_advance) begin
      if (fire_thread.next_more) begin
        fired.state = SEGMENT_PART;
      end else if (!fire_thread.last) begin
        fired.state = SEGMENT_SETUP;
      end else begin
        fired.state = SEGMENT_IDLE;
      end
      if (!fire_thread.next_more) begin
        fired.room  = fire_thread.room - {11'd0, fire_thread.width};
        fired.first = 1'b0;
      end
    end
  end

  always_ff @(posedge turn_clk) begin
    setup_thread <= loaded;
    fire_kept    <= ~prepared;
    if (!rst_n) begin
      setup_thread.state <= SEGMENT_IDLE;
      fire_kept.state    <= ~SEGMENT_IDLE;
    end
  end

  // ----------------------------------------------------------------
  // Outcome register of each pass
  // ----------------------------------------------------------------
  for (genvar pass = 0; pass < 2; pass++) begin : g_outcome
    logic        outcome_clk;
    logic        outcome_load;
    logic [23:0] outcome_x_left;
    logic [23:0] outcome_y;
    logic [11:0] outcome_bottom_width;
    logic [11:0] outcome_height;
    logic [1:0]  outcome_slant_left;
    logic [1:0]  outcome_slant_right;
    logic [15:0] outcome_dose;
    logic        outcome_split;
    logic        outcome_corner;
    logic        outcome_merge;
    logic        outcome_side;
    logic [5:0]  outcome_entry;

    assign outcome_load = segment_fire && late_pass == pass[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outcome_valid[pass] <= 3'b000;
      end else if (outcome_load && !cut_detect) begin
        outcome_valid[pass][0] <= (hold_path || merge_path) ? 1'b0 : (resolve_path ? stays_own : 1'b1);
        outcome_valid[pass][1] <= resolve_path && !stays_own;
        outcome_valid[pass][2] <= hold_path || merge_path;
      end else if (outcome_taken[pass]) begin
        outcome_valid[pass] <= 3'b000;
      end
    end

    clock_gate u_outcome_gate (
      .clk       (clk),
      .enable    (outcome_load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
      outcome_x_left       <= piece_x_left;
      outcome_y            <= piece_y;
      outcome_bottom_width <= piece_bottom_width;
      outcome_height       <= piece_height;
      outcome_slant_left   <= fire_thread.next_slant_left;
      outcome_slant_right  <= fire_thread.next_slant_right;
      outcome_dose         <= fire_thread.dose;
      outcome_split        <= (resolve_path || merge_path) && !stays_own;
      outcome_corner       <= (resolve_path || merge_path) && other_sliver;
      outcome_merge        <= merge_path;
      outcome_side         <= horizontal_sliver ? seam_upper : near_upper;
      outcome_entry        <= entry_offset;
    end

    always_comb begin
      outcome_piece[pass].x_left       = outcome_x_left;
      outcome_piece[pass].y_bottom     = outcome_y;
      outcome_piece[pass].width_bottom = outcome_bottom_width;
      outcome_piece[pass].height       = outcome_height;
      outcome_piece[pass].slant_left   = outcome_slant_left;
      outcome_piece[pass].slant_right  = outcome_slant_right;
      outcome_piece[pass].dose         = {1'b0, outcome_dose};
      outcome_piece[pass].split        = outcome_split;
      outcome_piece[pass].corner       = outcome_corner;
      outcome_piece[pass].merged       = 1'b0;

      outcome_request[pass].merge         = outcome_merge;
      outcome_request[pass].bank          = {pass[0], outcome_side};
      outcome_request[pass].entry         = {LANE_FIELD, outcome_entry};
      outcome_request[pass].piece         = outcome_piece[pass];
      outcome_request[pass].piece.split   = 1'b0;
      outcome_request[pass].piece.corner  = 1'b0;
      outcome_request[pass].fallback_pass = outcome_split ? !pass[0] : pass[0];
      outcome_request[pass].fallback      = outcome_piece[pass];
    end
  end

  // ----------------------------------------------------------------
  // Divider requests
  // ----------------------------------------------------------------
  assign divider_request  = {setup_thread.state == SEGMENT_DIVIDE, measure_thread.state == ROW_DIVIDE};
  assign divider_accept   = !stall;
  assign divider_total[0] = {measure_thread.run_long, measure_thread.height};
  assign divider_total[1] = setup_thread.span;

  assign idle = measure_thread.state == ROW_IDLE && emit_thread.state == ROW_IDLE
             && setup_thread.state == SEGMENT_IDLE && fire_thread.state == SEGMENT_IDLE
             && outcome_valid[0] == 3'b000 && outcome_valid[1] == 3'b000;

  // A row enters the segment walk only when the walk is empty or ends now
  assert property (@(posedge clk) disable iff (!rst_n)
    segment_load |-> fire_thread.state == SEGMENT_IDLE || segment_finishing);

  // Only a piece marked as a possible cut may be cut, since only it waits
  assert property (@(posedge clk) disable iff (!rst_n)
    segment_fire && fire_thread.cut_phase == CUT_NONE && cut_detect |-> fire_thread.next_may_cut);

  // A big segment always has a wedge or a core part to give
  assert property (@(posedge clk) disable iff (!rst_n)
    setup_thread.state == SEGMENT_DIVIDE && divider_ready[1]
    |-> setup_thread.wedge_left_pending || setup_thread.wedge_right_pending || divider_count != 13'd0);

endmodule
