// ------------------------------------------------------------------
// pass_cutter.sv   rows, pieces and outcomes of one pass
// ------------------------------------------------------------------

module pass_cutter
  import frac_pkg::*;
#(
  parameter int PASS    = 0,
  parameter int LANE_ID = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  geometry_t         geometry,

  input  logic              trap_valid,
  output logic              trap_take,
  input  trapezoid_t        trap,
  input  logic [DOSE_W-1:0] trap_dose,

  // Equal parts of a run (0) or of a core (1), from the shared divider
  output logic [1:0]        divider_request,
  output logic [12:0]       divider_total [2],
  input  logic [1:0]        divider_ready,
  input  logic [12:0]       divider_count,
  input  logic [11:0]       divider_part,
  input  logic [11:0]       divider_long_count,

  // Channels: 0 shot of this pass, 1 shot of the other pass, 2 seam bank
  output logic [2:0]        outcome_valid,
  input  logic              outcome_taken,
  output piece_t            outcome_piece,
  output bank_request_t     outcome_request,

  output logic              idle
);

  localparam logic       OWN_PASS   = PASS[0];
  localparam logic [1:0] LANE_FIELD = LANE_ID[1:0];

  // ----------------------------------------------------------------
  // Grid of this pass
  // ----------------------------------------------------------------
  logic [11:0] line_x;
  logic [11:0] other_line_x;
  logic [15:0] stripe_y;
  logic [11:0] max_shot;
  logic [7:0]  sliver;

  assign line_x       = OWN_PASS ? geometry.offset1_x[11:0] : geometry.offset0_x[11:0];
  assign other_line_x = OWN_PASS ? geometry.offset0_x[11:0] : geometry.offset1_x[11:0];
  assign stripe_y     = OWN_PASS ? geometry.offset1_y : geometry.offset0_y;
  assign max_shot     = geometry.max_shot;
  assign sliver       = geometry.sliver;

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
  // Declarations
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

  row_state_t     row_state;
  segment_state_t segment_state;
  cut_phase_t     cut_phase;

  // Row walk over the trapezoid
  logic [23:0] row_y;
  logic [23:0] row_x_left;
  logic [23:0] row_width;
  logic [15:0] row_remaining;
  logic [12:0] row_line_distance;
  logic [3:0]  row_line_index;
  logic [11:0] row_left_distance;
  logic [11:0] row_right_distance;
  logic [1:0]  row_slant_left;
  logic [1:0]  row_slant_right;
  logic [15:0] row_dose;
  logic [12:0] run_height;
  logic        run_final;
  logic        row_last_in_run;
  logic [11:0] row_height;
  logic [11:0] row_short_height;
  logic [11:0] row_long_left;
  logic [12:0] row_count_left;

  // Segment walk over one row
  logic [23:0] segment_y;
  logic [11:0] segment_height;
  logic [1:0]  segment_slant_left;
  logic [1:0]  segment_slant_right;
  logic [15:0] segment_dose;
  logic [9:0]  segment_top_left;
  logic [23:0] segment_cursor;
  logic [23:0] segment_room;
  logic [12:0] segment_first_offset;
  logic [12:0] segment_wide_limit;
  logic        segment_half_period;
  logic        segment_first;
  logic        segment_last;
  logic [12:0] segment_width;
  logic [12:0] core_width;
  logic        wedge_left_pending;
  logic        wedge_right_pending;
  logic [11:0] part_size;
  logic [11:0] parts_long_left;
  logic [12:0] parts_left;
  logic [11:0] next_bottom_width;
  logic [11:0] next_top_width;
  logic [1:0]  next_slant_left;
  logic [1:0]  next_slant_right;
  logic        next_more;
  logic        next_may_cut;
  logic        segment_settle;

  // Row flags, for every piece of the row
  logic        flag_bottom_line;
  logic        flag_top_line;
  logic        flag_bottom_stripe;
  logic        flag_top_stripe;
  logic        flag_near_lower;
  logic        flag_near_upper;
  logic        flag_short;
  logic        flag_other_bottom;
  logic        flag_other_top;
  logic        flag_other_inside;
  logic        flag_right_line;
  logic [11:0] flag_lower_height;
  logic        flag_lower_short;
  logic [11:0] flag_upper_height;
  logic        flag_upper_short;

  // Outcome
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

  logic        segment_ready;

  // ----------------------------------------------------------------
  // Trapezoid load
  // ----------------------------------------------------------------
  logic [11:0] load_line_low;
  logic [12:0] load_line_distance;
  logic [3:0]  load_line_index;
  logic [10:0] load_left_low;
  logic [10:0] load_right_low;
  logic [11:0] load_left_distance;
  logic [11:0] load_right_distance;

  assign load_line_low      = stripe_y[11:0] - trap.y_bottom[11:0];
  assign load_line_distance = (load_line_low == 12'd0) ? 13'd4096 : {1'b0, load_line_low};
  assign load_line_index    = 4'((trap.y_bottom[15:0] - stripe_y + 16'h1000) >> 12);

  // Slanted sides cross a vertical line of either pass every 2,048 units of height
  logic [10:0] load_left_offset;
  logic [10:0] load_right_offset;

  assign load_left_offset  = trap.x_left[10:0] - line_x[10:0];
  assign load_right_offset = trap.x_left[10:0] + trap.width_bottom[10:0] - line_x[10:0];
  assign load_left_low     = (trap.slant_left == SLANT_RIGHT) ? -load_left_offset : load_left_offset;
  assign load_right_low    = (trap.slant_right == SLANT_RIGHT) ? -load_right_offset : load_right_offset;

  assign load_left_distance  = (load_left_low == 11'd0) ? 12'd2048 : {1'b0, load_left_low};
  assign load_right_distance = (load_right_low == 11'd0) ? 12'd2048 : {1'b0, load_right_low};

  // ----------------------------------------------------------------
  // Run measure: nearest of top, horizontal line and side crossings
  // ----------------------------------------------------------------
  logic [12:0] candidate [4];
  logic        candidate_beaten [4][4];
  logic [3:0]  candidate_enable;
  logic [3:0]  candidate_chosen;
  logic [12:0] measure_run;
  logic        measure_big;

  // A remaining height beyond 8,191 is never the nearest, as lines lie within 4,096
  assign candidate[0] = (row_remaining[15:13] != 3'd0) ? 13'h1fff : row_remaining[12:0];
  assign candidate[1] = row_line_distance;
  assign candidate[2] = {1'b0, row_left_distance};
  assign candidate[3] = {1'b0, row_right_distance};

  assign candidate_enable = {row_slant_right != SLANT_VERTICAL, row_slant_left != SLANT_VERTICAL, 2'b11};

  // One compare per pair, and ties go to the lower index, so the top of
  // the trapezoid wins and ends the walk
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        candidate_beaten[i][j] = 1'b0;
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = j + 1; i < 4; i++) begin
        candidate_beaten[i][j] = candidate[j] <= candidate[i];
        candidate_beaten[j][i] = !candidate_beaten[i][j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      candidate_chosen[i] = candidate_enable[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && candidate_enable[j] && candidate_beaten[i][j]) begin
          candidate_chosen[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    measure_run = 13'd0;
    for (int i = 0; i < 4; i++) begin
      measure_run = measure_run | (candidate_chosen[i] ? candidate[i] : 13'd0);
    end
  end

  assign measure_big = measure_run > {1'b0, max_shot};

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

  assign row_emit      = row_state == ROW_EMIT && segment_ready;
  assign row_finishing = row_emit && row_last_in_run && run_final;
  assign row_load      = trap_valid && (row_state == ROW_IDLE || row_finishing);
  assign trap_take     = row_load;

  assign emit_left_top = slant_move(row_x_left, row_slant_left, row_height);

  // Lower width of the next row, and the row's x extent beyond its lower width
  always_comb begin
    case ({row_slant_right, row_slant_left})
      {SLANT_RIGHT, SLANT_LEFT}:     emit_width_step = {11'd0, row_height, 1'b0};
      {SLANT_LEFT, SLANT_RIGHT}:     emit_width_step = -{11'd0, row_height, 1'b0};
      {SLANT_RIGHT, SLANT_VERTICAL},
      {SLANT_VERTICAL, SLANT_LEFT}:  emit_width_step = {12'd0, row_height};
      {SLANT_LEFT, SLANT_VERTICAL},
      {SLANT_VERTICAL, SLANT_RIGHT}: emit_width_step = -{12'd0, row_height};
      default:                       emit_width_step = 24'd0;
    endcase
    case ({row_slant_right == SLANT_RIGHT, row_slant_left == SLANT_LEFT})
      2'b11:         emit_room_step = {11'd0, row_height, 1'b0};
      2'b10, 2'b01:  emit_room_step = {12'd0, row_height};
      default:       emit_room_step = 24'd0;
    endcase
  end

  assign emit_line_gap   = row_line_distance - {1'b0, row_height};
  assign emit_left_gap   = row_left_distance - row_height;
  assign emit_right_gap  = row_right_distance - row_height;
  assign emit_sliver_row = row_height < {4'd0, sliver} && (row_line_distance == 13'd4096 || row_line_distance == {1'b0, row_height});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_state <= ROW_IDLE;
    end else begin
      case (row_state)
        ROW_IDLE: begin
          if (trap_valid) begin
            row_state <= ROW_MEASURE;
          end
        end
        ROW_MEASURE: begin
          row_state <= measure_big ? ROW_DIVIDE : ROW_EMIT;
        end
        ROW_DIVIDE: begin
          if (divider_ready[0]) begin
            row_state <= ROW_EMIT;
          end
        end
        default: begin
          if (row_emit && row_last_in_run) begin
            if (!run_final || trap_valid) begin
              row_state <= ROW_MEASURE;
            end else begin
              row_state <= ROW_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Each register group has its own clock gate on its exact load
  // condition, which saves most registers their hold select.
  logic row_clk;
  logic run_clk;
  logic row_advance;
  logic run_update;

  assign row_advance = row_load || row_emit;
  assign run_update  = row_state == ROW_MEASURE || row_state == ROW_DIVIDE || (row_emit && !row_last_in_run);

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_advance),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  clock_gate u_run_gate (
    .clk       (clk),
    .enable    (run_update),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_load) begin
      row_y              <= trap.y_bottom;
      row_x_left         <= trap.x_left;
      row_width          <= trap.width_bottom;
      row_remaining      <= trap.height;
      row_line_distance  <= load_line_distance;
      row_line_index     <= load_line_index;
      row_left_distance  <= load_left_distance;
      row_right_distance <= load_right_distance;
      row_slant_left     <= trap.slant_left;
      row_slant_right    <= trap.slant_right;
      row_dose           <= trap_dose;
    end else begin
      row_y         <= row_y + {12'd0, row_height};
      row_x_left    <= emit_left_top;
      row_width     <= row_width + emit_width_step;
      row_remaining <= row_remaining - {4'd0, row_height};
      if (emit_line_gap == 13'd0) begin
        row_line_distance <= 13'd4096;
        row_line_index    <= row_line_index + 4'd1;
      end else begin
        row_line_distance <= emit_line_gap;
      end
      row_left_distance  <= (emit_left_gap == 12'd0) ? 12'd2048 : emit_left_gap;
      row_right_distance <= (emit_right_gap == 12'd0) ? 12'd2048 : emit_right_gap;
    end
  end

  // Run bookkeeping
  always_ff @(posedge run_clk) begin
    if (row_state == ROW_MEASURE) begin
      run_height      <= measure_run;
      run_final       <= candidate_chosen[0];
      row_height      <= measure_run[11:0];
      row_last_in_run <= 1'b1;
    end else if (row_state == ROW_DIVIDE) begin
      row_short_height <= divider_part;
      row_long_left    <= divider_long_count;
      row_count_left   <= divider_count;
      row_height       <= (divider_long_count != 12'd0) ? divider_part + 12'd1 : divider_part;
      row_last_in_run  <= divider_count == 13'd1;
    end else begin
      row_long_left   <= (row_long_left != 12'd0) ? row_long_left - 12'd1 : 12'd0;
      row_count_left  <= row_count_left - 13'd1;
      row_height      <= (row_long_left > 12'd1) ? row_short_height + 12'd1 : row_short_height;
      row_last_in_run <= row_count_left == 13'd2;
    end
  end

  // ----------------------------------------------------------------
  // Segment load: row extent, first cut and row flags
  // ----------------------------------------------------------------
  logic        segment_load;
  logic [11:0] load_low;
  logic [11:0] load_cut_gap;
  logic [12:0] load_first_offset;
  logic [12:0] load_lower_limit;
  logic [11:0] load_lower_height;
  logic [11:0] load_upper_height;

  assign segment_load = row_emit;

  assign load_low = (row_slant_left == SLANT_LEFT) ? row_x_left[11:0] - row_height : row_x_left[11:0];

  // A sliver row is also cut at the other pass's lines, so the cuts fall every 2,048
  assign load_cut_gap = line_x - load_low;

  always_comb begin
    if (emit_sliver_row) begin
      load_first_offset = (load_cut_gap[10:0] == 11'd0) ? 13'd2048 : {2'd0, load_cut_gap[10:0]};
    end else begin
      load_first_offset = (load_cut_gap == 12'd0) ? 13'd4096 : {1'b0, load_cut_gap};
    end
  end

  // The other pass's horizontal line lies 2,048 below this pass's next line
  assign load_lower_limit  = 13'd4096 - {5'd0, sliver};
  assign load_lower_height = {1'b0, row_line_distance[10:0]};
  assign load_upper_height = row_height - load_lower_height;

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
  logic        setup_big;
  logic [12:0] setup_width;
  logic [12:0] core_trim_left;
  logic [12:0] core_trim_right;
  logic [11:0] room_less_one;
  logic [11:0] room_less_two;
  logic [11:0] distance_less;
  logic [12:0] core_trim;

  always_comb begin
    if (segment_first) begin
      setup_distance = segment_first_offset;
    end else if (segment_half_period) begin
      setup_distance = 13'd2048;
    end else begin
      setup_distance = 13'd4096;
    end
  end

  assign setup_last = segment_room[23:13] == 11'd0 && segment_room[12:0] <= setup_distance;

  // One-piece widths are below 4,096, so 12-bit arithmetic is exact for them
  assign trim_left_bottom  = (segment_first && segment_slant_left == SLANT_LEFT) ? segment_height : 12'd0;
  assign trim_left_top     = (segment_first && segment_slant_left == SLANT_RIGHT) ? segment_height : 12'd0;
  assign trim_right_bottom = (segment_slant_right == SLANT_RIGHT) ? segment_height : 12'd0;
  assign trim_right_top    = (segment_slant_right == SLANT_LEFT) ? segment_height : 12'd0;

  // Each trim is the height or nothing, so the four widths share three subtractions
  assign room_less_one      = segment_room[11:0] - segment_height;
  assign room_less_two      = segment_room[11:0] - {segment_height[10:0], 1'b0};
  assign distance_less      = setup_distance[11:0] - segment_height;
  assign setup_bottom_last  = trim_left_bottom != 12'd0 ? (trim_right_bottom != 12'd0 ? room_less_two : room_less_one)
                                                        : (trim_right_bottom != 12'd0 ? room_less_one : segment_room[11:0]);
  assign setup_top_last     = trim_left_top != 12'd0 ? (trim_right_top != 12'd0 ? room_less_two : room_less_one)
                                                     : (trim_right_top != 12'd0 ? room_less_one : segment_room[11:0]);
  assign setup_bottom_inner = trim_left_bottom != 12'd0 ? distance_less : setup_distance[11:0];
  assign setup_top_inner    = trim_left_top != 12'd0 ? distance_less : setup_distance[11:0];

  // The extent of a parallelogram exceeds its width by its height
  assign setup_parallel = segment_first && segment_slant_left == segment_slant_right && segment_slant_right != SLANT_VERTICAL;
  assign setup_big      = setup_last ? segment_room[12:0] > (setup_parallel ? segment_wide_limit : {1'b0, max_shot})
                                     : setup_distance > {1'b0, max_shot};
  assign setup_width    = setup_last ? segment_room[12:0] : setup_distance;

  assign core_trim_left  = (segment_first && segment_slant_left != SLANT_VERTICAL) ? {1'b0, segment_height} : 13'd0;
  assign core_trim_right = (segment_last && segment_slant_right != SLANT_VERTICAL) ? {1'b0, segment_height} : 13'd0;
  assign core_trim       = (core_trim_left != 13'd0 && core_trim_right != 13'd0) ? {segment_height, 1'b0} : core_trim_left | core_trim_right;

  // ----------------------------------------------------------------
  // Piece in the emit cycle, or one part of a cut sliver
  // ----------------------------------------------------------------
  logic [11:0] cut_top_width;
  logic [11:0] cut_width;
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

  // Width at the other pass's line, registered while the whole piece is classified
  assign cut_top_width = width_at(next_bottom_width, next_slant_left, next_slant_right, flag_lower_height);
  assign piece_x_right = segment_cursor[11:0] + next_bottom_width;
  assign piece_x_top   = (next_slant_left != SLANT_VERTICAL) ? segment_top_left : segment_cursor[9:0];

  // The row's edges never lie on this pass's horizontal lines when the other pass's line is inside it
  always_comb begin
    piece_x_left        = segment_cursor;
    piece_y             = segment_y;
    piece_height        = segment_height;
    piece_bottom_width  = next_bottom_width;
    piece_top_width     = next_top_width;
    piece_bottom_line   = flag_bottom_line;
    piece_top_line      = flag_top_line;
    piece_bottom_stripe = flag_bottom_stripe;
    piece_top_stripe    = flag_top_stripe;
    piece_short         = flag_short;
    piece_other_bottom  = flag_other_bottom;
    piece_other_top     = flag_other_top;
    piece_resolve       = 1'b0;
    case (cut_phase)
      CUT_LOWER: begin
        piece_height     = flag_lower_height;
        piece_top_width  = cut_width;
        piece_short      = flag_lower_short;
        piece_other_top  = 1'b1;
        piece_resolve    = 1'b1;
      end
      CUT_UPPER: begin
        piece_x_left       = slant_move(segment_cursor, next_slant_left, flag_lower_height);
        piece_y            = segment_y + {12'd0, flag_lower_height};
        piece_height       = flag_upper_height;
        piece_bottom_width = cut_width;
        piece_short        = flag_upper_short;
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
  logic        own_wins;
  logic        stays_own;
  logic        merge_path;
  logic        hold_path;
  logic        resolve_path;
  logic        cut_detect;

  assign bottom_positive = piece_bottom_width != 12'd0;
  assign top_positive    = piece_top_width != 12'd0;
  assign left_vertical   = next_slant_left == SLANT_VERTICAL;
  assign right_vertical  = next_slant_right == SLANT_VERTICAL;

  assign widens      = (next_slant_right == SLANT_RIGHT && next_slant_left != SLANT_RIGHT)
                    || (next_slant_right == SLANT_VERTICAL && next_slant_left == SLANT_LEFT);
  assign piece_width = widens ? piece_top_width : piece_bottom_width;
  assign narrow      = piece_width < {4'd0, sliver};

  assign height_below_width = piece_height < piece_width;
  assign width_below_height = piece_width < piece_height;

  assign touch_vertical         = (left_vertical && piece_x_left[11:0] == line_x) || (right_vertical && piece_x_right == line_x);
  assign touch_other_vertical   = (left_vertical && piece_x_left[11:0] == other_line_x)
                               || (right_vertical && piece_x_right == other_line_x);
  assign touch_horizontal       = (piece_bottom_line && bottom_positive) || (piece_top_line && top_positive);
  assign touch_other_horizontal = (piece_other_bottom && bottom_positive) || (piece_other_top && top_positive);

  assign horizontal_sliver = touch_horizontal && piece_short;
  assign vertical_sliver   = touch_vertical && narrow;
  assign seam_upper        = piece_top_stripe && top_positive;
  assign seam_sliver       = horizontal_sliver && (seam_upper || (piece_bottom_stripe && bottom_positive));
  assign near_upper        = flag_near_upper && top_positive;
  assign near_lower        = flag_near_lower && bottom_positive;

  // Corner pieces stay on this pass when its least extent is at least the other's
  assign other_sliver = (touch_other_horizontal && piece_short) || (touch_other_vertical && narrow);
  assign own_wins     = (!touch_horizontal || touch_other_horizontal || (touch_other_vertical && !height_below_width))
                     && (!touch_vertical || touch_other_vertical || (touch_other_horizontal && !width_below_height));
  assign stays_own    = other_sliver && own_wins;

  assign merge_path   = !piece_resolve && seam_sliver && !vertical_sliver;
  assign hold_path    = !piece_resolve && !horizontal_sliver && !vertical_sliver && (near_upper || near_lower);
  assign cut_detect   = !piece_resolve && vertical_sliver && flag_other_inside;
  assign resolve_path = piece_resolve || ((horizontal_sliver || vertical_sliver) && !merge_path && !cut_detect);

  // ----------------------------------------------------------------
  // Entry in the seam list
  // ----------------------------------------------------------------
  // Only uncut pieces go to a seam list, so both entries come from the cursor.
  // A hold takes its edge facing the stripe line and a merge request the edge
  // facing away from it, the one that a merge shares with the held shot.
  logic       entry_top;
  logic [5:0] entry_top_offset;
  logic [5:0] entry_bottom_offset;
  logic [5:0] entry_offset;

  assign entry_top           = merge_path ? !seam_upper : near_upper;
  assign entry_top_offset    = 6'((piece_x_top - line_x[9:0]) >> 4);
  assign entry_bottom_offset = 6'((segment_cursor[9:0] - line_x[9:0]) >> 4);
  assign entry_offset        = entry_top ? entry_top_offset : entry_bottom_offset;

  // ----------------------------------------------------------------
  // Segment walk control
  // ----------------------------------------------------------------
  logic outcome_free;
  logic segment_fire;
  logic segment_advance;
  logic segment_finishing;

  // A piece that may need the cut waits a cycle after its outcome before the walk
  // moves on, so that the classification never reaches the row walk's enables.
  assign outcome_free      = outcome_valid == 3'b000;
  assign segment_fire      = segment_state == SEGMENT_EMIT && !segment_settle && outcome_free;
  assign segment_advance   = segment_settle || (segment_fire && (cut_phase == CUT_UPPER || (cut_phase == CUT_NONE && !next_may_cut)));
  assign segment_finishing = segment_advance && !next_more && segment_last;
  assign segment_ready     = segment_state == SEGMENT_IDLE || segment_finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_state  <= SEGMENT_IDLE;
      cut_phase      <= CUT_NONE;
      segment_settle <= 1'b0;
    end else begin
      case (segment_state)
        SEGMENT_IDLE: begin
          if (segment_load) begin
            segment_state <= SEGMENT_SETUP;
          end
        end
        SEGMENT_SETUP: begin
          segment_state <= setup_big ? SEGMENT_CORE : SEGMENT_EMIT;
        end
        SEGMENT_CORE: begin
          segment_state <= SEGMENT_DIVIDE;
        end
        SEGMENT_DIVIDE: begin
          if (divider_ready[1]) begin
            segment_state <= SEGMENT_PART;
          end
        end
        SEGMENT_PART: begin
          segment_state <= SEGMENT_EMIT;
        end
        default: begin
          if (segment_advance) begin
            if (next_more) begin
              segment_state <= SEGMENT_PART;
            end else if (!segment_last || segment_load) begin
              segment_state <= SEGMENT_SETUP;
            end else begin
              segment_state <= SEGMENT_IDLE;
            end
          end
        end
      endcase

      segment_settle <= segment_fire && cut_phase == CUT_NONE && next_may_cut && !cut_detect;

      if (segment_fire) begin
        case (cut_phase)
          CUT_NONE:  cut_phase <= cut_detect ? CUT_LOWER : CUT_NONE;
          CUT_LOWER: cut_phase <= CUT_UPPER;
          default:   cut_phase <= CUT_NONE;
        endcase
      end
    end
  end

  // ----------------------------------------------------------------
  // Segment walk data
  // ----------------------------------------------------------------
  logic segment_clk;
  logic load_clk;
  logic cursor_clk;
  logic room_clk;
  logic next_clk;
  logic room_update;
  logic next_update;

  assign room_update = segment_load || (segment_advance && !next_more);
  assign next_update = segment_state == SEGMENT_SETUP || segment_state == SEGMENT_PART;

  clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (segment_state != SEGMENT_IDLE || segment_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (segment_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (segment_load || segment_advance),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (cursor_clk)
  );

  clock_gate u_room_gate (
    .clk       (clk),
    .enable    (room_update),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (room_clk)
  );

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_update),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  logic [11:0] part_width;

  assign part_width = (parts_long_left != 12'd0) ? part_size + 12'd1 : part_size;

  // Row values and flags
  always_ff @(posedge load_clk) begin
    segment_y            <= row_y;
    segment_height       <= row_height;
    segment_slant_left   <= row_slant_left;
    segment_slant_right  <= row_slant_right;
    segment_dose         <= row_dose;
    segment_top_left     <= emit_left_top[9:0];
    segment_first_offset <= load_first_offset;
    segment_wide_limit   <= {1'b0, max_shot} + {1'b0, row_height};
    segment_half_period  <= emit_sliver_row;

    flag_bottom_line   <= row_line_distance == 13'd4096;
    flag_top_line      <= emit_line_gap == 13'd0;
    flag_bottom_stripe <= row_line_distance == 13'd4096 && row_line_index == 4'd1;
    flag_top_stripe    <= emit_line_gap == 13'd0 && row_line_index == 4'd0;
    flag_near_lower    <= row_line_index == 4'd1 && row_line_distance != 13'd4096 && row_line_distance > load_lower_limit;
    flag_near_upper    <= row_line_index == 4'd0 && emit_line_gap != 13'd0 && emit_line_gap < {5'd0, sliver};
    flag_short         <= row_height < {4'd0, sliver};
    flag_other_bottom  <= row_line_distance == 13'd2048;
    flag_other_top     <= emit_line_gap == 13'd2048;
    flag_other_inside  <= emit_line_gap < 13'd2048 && row_line_distance > 13'd2048;
    flag_right_line    <= row_x_left[11:0] + row_width[11:0] == line_x;
    flag_lower_height  <= load_lower_height;
    flag_lower_short   <= load_lower_height < {4'd0, sliver};
    flag_upper_height  <= load_upper_height;
    flag_upper_short   <= load_upper_height < {4'd0, sliver};
  end

  // Cursor and room
  always_ff @(posedge cursor_clk) begin
    if (segment_load) begin
      segment_cursor <= row_x_left;
    end else begin
      segment_cursor <= segment_cursor + {12'd0, next_bottom_width};
    end
  end

  always_ff @(posedge room_clk) begin
    if (segment_load) begin
      segment_room  <= row_width + emit_room_step;
      segment_first <= 1'b1;
    end else begin
      segment_room  <= segment_room - {11'd0, segment_width};
      segment_first <= 1'b0;
    end
  end

  // Next piece
  always_ff @(posedge next_clk) begin
    if (segment_state == SEGMENT_SETUP) begin
      next_bottom_width <= setup_last ? setup_bottom_last : setup_bottom_inner;
      next_top_width    <= setup_last ? setup_top_last : setup_top_inner;
      next_slant_left   <= segment_first ? segment_slant_left : SLANT_VERTICAL;
      next_slant_right  <= setup_last ? segment_slant_right : SLANT_VERTICAL;
      next_more         <= 1'b0;
      next_may_cut      <= flag_other_inside && (!setup_last || segment_cursor[11:0] == line_x
                                                 || (segment_slant_right == SLANT_VERTICAL && flag_right_line));
    end else begin
      next_may_cut <= flag_other_inside;
      if (wedge_left_pending) begin
        next_bottom_width <= (segment_slant_left == SLANT_RIGHT) ? segment_height : 12'd0;
        next_top_width    <= (segment_slant_left == SLANT_LEFT) ? segment_height : 12'd0;
        next_slant_left   <= segment_slant_left;
        next_slant_right  <= SLANT_VERTICAL;
        next_more         <= parts_left != 13'd0 || wedge_right_pending;
      end else if (parts_left != 13'd0) begin
        next_bottom_width <= part_width;
        next_top_width    <= part_width;
        next_slant_left   <= SLANT_VERTICAL;
        next_slant_right  <= SLANT_VERTICAL;
        next_more         <= parts_left != 13'd1 || wedge_right_pending;
      end else begin
        next_bottom_width <= (segment_slant_right == SLANT_LEFT) ? segment_height : 12'd0;
        next_top_width    <= (segment_slant_right == SLANT_RIGHT) ? segment_height : 12'd0;
        next_slant_left   <= SLANT_VERTICAL;
        next_slant_right  <= segment_slant_right;
        next_more         <= 1'b0;
      end
    end
  end

  // Cut width, core and parts
  //
  // The cut width is taken in every cycle, since the piece that it is
  // made from holds while the cut parts leave.
  always_ff @(posedge segment_clk) begin
    cut_width <= cut_top_width;

    case (segment_state)
      SEGMENT_SETUP: begin
        segment_last  <= setup_last;
        segment_width <= setup_width;
      end
      SEGMENT_CORE: begin
        core_width          <= segment_width - core_trim;
        wedge_left_pending  <= core_trim_left != 13'd0;
        wedge_right_pending <= core_trim_right != 13'd0;
      end
      SEGMENT_DIVIDE: begin
        part_size       <= divider_part;
        parts_long_left <= divider_long_count;
        parts_left      <= divider_count;
      end
      SEGMENT_PART: begin
        if (wedge_left_pending) begin
          wedge_left_pending <= 1'b0;
        end else if (parts_left != 13'd0) begin
          parts_left      <= parts_left - 13'd1;
          parts_long_left <= (parts_long_left != 12'd0) ? parts_long_left - 12'd1 : 12'd0;
        end else begin
          wedge_right_pending <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Outcome register
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 3'b000;
    end else if (segment_fire && !cut_detect) begin
      outcome_valid[0] <= (hold_path || merge_path) ? 1'b0 : (resolve_path ? stays_own : 1'b1);
      outcome_valid[1] <= resolve_path && !stays_own;
      outcome_valid[2] <= hold_path || merge_path;
    end else if (outcome_taken) begin
      outcome_valid <= 3'b000;
    end
  end

  logic outcome_clk;

  clock_gate u_outcome_gate (
    .clk       (clk),
    .enable    (segment_fire),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    outcome_x_left       <= piece_x_left;
    outcome_y            <= piece_y;
    outcome_bottom_width <= piece_bottom_width;
    outcome_height       <= piece_height;
    outcome_slant_left   <= next_slant_left;
    outcome_slant_right  <= next_slant_right;
    outcome_dose         <= segment_dose;
    outcome_split        <= (resolve_path || merge_path) && !stays_own;
    outcome_corner       <= (resolve_path || merge_path) && other_sliver;
    outcome_merge        <= merge_path;
    outcome_side         <= merge_path ? seam_upper : near_upper;
    outcome_entry        <= entry_offset;
  end

  always_comb begin
    outcome_piece.x_left       = outcome_x_left;
    outcome_piece.y_bottom     = outcome_y;
    outcome_piece.width_bottom = outcome_bottom_width;
    outcome_piece.height       = outcome_height;
    outcome_piece.slant_left   = outcome_slant_left;
    outcome_piece.slant_right  = outcome_slant_right;
    outcome_piece.dose         = {1'b0, outcome_dose};
    outcome_piece.split        = outcome_split;
    outcome_piece.corner       = outcome_corner;
    outcome_piece.merged       = 1'b0;

    outcome_request.merge         = outcome_merge;
    outcome_request.bank          = {OWN_PASS, outcome_side};
    outcome_request.entry         = {LANE_FIELD, outcome_entry};
    outcome_request.piece         = outcome_piece;
    outcome_request.piece.split   = 1'b0;
    outcome_request.piece.corner  = 1'b0;
    outcome_request.fallback_pass = outcome_split ? !OWN_PASS : OWN_PASS;
    outcome_request.fallback      = outcome_piece;
  end

  // ----------------------------------------------------------------
  // Divider requests
  // ----------------------------------------------------------------
  assign divider_request  = {segment_state == SEGMENT_DIVIDE, row_state == ROW_DIVIDE};
  assign divider_total[0] = run_height;
  assign divider_total[1] = core_width;

  assign idle = row_state == ROW_IDLE && segment_state == SEGMENT_IDLE && outcome_free;

  // Only a piece marked as a possible cut may be cut, since only it waits
  assert property (@(posedge clk) disable iff (!rst_n)
    segment_fire && cut_phase == CUT_NONE && cut_detect |-> next_may_cut);

  // A big segment always has a wedge or a core part to give
  assert property (@(posedge clk) disable iff (!rst_n)
    segment_state == SEGMENT_DIVIDE && divider_ready[1] |-> wedge_left_pending || wedge_right_pending || divider_count != 13'd0);

endmodule
