// ------------------------------------------------------------------
// lane_sweep.sv   event loop and trapezoids of one lane
// ------------------------------------------------------------------

module lane_sweep
  import frac_pkg::*;
#(
  parameter int SORTED = 8
) (
  input  logic                clk,
  // Ungated clock for the unit's own gates, which fold in clock_enable
  // so that no gate stands behind the lane's gate
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                clock_enable,

  // Oldest queued buffer figure
  input  logic                head_valid,
  input  logic [1:0]          head_region,
  input  logic [5:0]          head_count,
  input  logic                head_single,
  input  logic                head_slanted,
  input  logic [DOSE_W-1:0]   head_dose0,
  input  logic [DOSE_W-1:0]   head_dose1,
  input  logic [COORD_W-1:0]  head_band_lower,
  input  logic                head_sorted,
  input  logic [4:0]          head_order [SORTED],
  output logic                sort_take,
  output logic                head_release,

  // Figures in arrival order
  input  logic                head_turn,
  output logic                head_take,
  input  logic                pair_figure_valid,
  input  pair_figure_t        pair_figure,
  output logic                pair_figure_take,
  input  logic                loader_drop,

  // Vertex buffer reads, from flops, data two cycles after the request
  output logic                read_valid,
  output logic [6:0]          read_address,
  input  logic [63:0]         read_data,

  // Edge list
  output logic                list_insert,
  output logic                list_load_first,
  output logic                list_clear,
  output logic                list_remove,
  output logic                list_enable,
  output logic [COORD_W-1:0]  list_new_x,
  output logic [1:0]          list_new_rank,
  output logic [BAND_Y_W-1:0] list_new_y_upper,
  output logic [BAND_Y_W-1:0] list_expire_y,
  output logic                list_pair_read,
  output logic                list_pair_advance,
  output logic [3:0]          list_pair_index,
  output logic                list_pair_take,
  output logic [BAND_Y_W-1:0] list_height,
  input  logic [4:0]          list_key [MAX_EDGES],
  input  logic                walk_valid,
  input  logic [1:0]          walk_present,
  input  logic [COORD_W-1:0]  walk_x [2],
  input  logic [COORD_W-1:0]  walk_x_next [2],
  input  logic [1:0]          walk_rank [2],
  input  logic [BAND_Y_W-1:0] walk_y_upper [2],
  input  logic [1:0]          walk_leaving,

  // Trapezoids to the clipper
  output logic                trap_valid,
  input  logic                trap_ready,
  output trapezoid_t          trap,
  output logic [DOSE_W-1:0]   trap_dose0,
  output logic [DOSE_W-1:0]   trap_dose1,

  output logic                fig_done,
  output logic                fig_drop,
  output logic                idle
);

  localparam int                QUEUE = 4;
  localparam int                HOLD  = 5;
  localparam logic [BAND_Y_W:0] NONE  = {1'b1, {BAND_Y_W{1'b0}}};

  // Slope rank 0, 1, 2 stands for slope -1, 0, +1
  typedef struct packed {
    logic [COORD_W-1:0]  x;
    logic [BAND_Y_W-1:0] y_lower;
    logic [BAND_Y_W-1:0] y_upper;
    logic [1:0]          rank;
  } queued_edge_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_WAIT,
    READ_DONE
  } read_state_t;

  typedef enum logic [3:0] {
    SWEEP_IDLE,
    SWEEP_SORT,
    SWEEP_ORDER,
    SWEEP_FIRST,
    SWEEP_INSERT,
    SWEEP_NEXT,
    SWEEP_SPAN,
    SWEEP_SETTLE,
    SWEEP_REMOVE,
    SWEEP_FLUSH
  } sweep_state_t;

  function automatic logic [1:0] slant_rank(logic [1:0] slant);
    case (slant)
      SLANT_LEFT:  return 2'd0;
      SLANT_RIGHT: return 2'd2;
      default:     return 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] rank_slant(logic [1:0] rank);
    case (rank)
      2'd0:    return SLANT_LEFT;
      2'd2:    return SLANT_RIGHT;
      default: return SLANT_VERTICAL;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Signals shared by the reader and the event loop
  // ----------------------------------------------------------------
  sweep_state_t        state;
  logic                take;
  logic                released;
  logic                pass_advance;
  logic                abort;
  logic                failing;
  logic                figure_over;
  logic                next_found;
  logic                late_fail;
  logic                flushing;
  logic                pass_checks;
  logic                pass_final;
  logic                pass_holds;

  // Figure read and not yet taken
  logic                next_ready;
  logic                next_sorted;
  logic                next_empty;
  logic [5:0]          next_count;
  logic                next_single;
  logic                next_two;
  logic [DOSE_W-1:0]   next_dose0;
  logic [DOSE_W-1:0]   next_dose1;

  // The head's fields leave on the list ports, which the loop reads as
  // well, since a second name on those nets would cost a buffer each in
  // synthesis
  queued_edge_t        queue [1:QUEUE-1];
  logic [BAND_Y_W-1:0] head_y_lower;
  logic [2:0]          queue_count;
  logic                queue_pop;
  logic                queue_clear;

  logic [2:0]          flight;
  logic                flight_sort [3];
  logic [4:0]          flight_index [3];

  logic [4:0]          order [MAX_EDGES];

  assign flushing = state == SWEEP_FLUSH;

  // ----------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------
  // Reads the buffer figure at the head of the loader's queue pass by
  // pass: a sort pass unless the loader sorted it, then one sweep pass,
  // or two after a spill. Reads of the final pass may run ahead into the
  // next figure.
  read_state_t         read_state;
  logic [1:0]          read_region;
  logic [5:0]          read_count;
  logic                read_sort;
  logic [5:0]          read_index;

  logic                read_start;
  logic [1:0]          current_region;
  logic [5:0]          current_count;
  logic                current_sort;
  logic [5:0]          current_index;
  logic                head_two;
  logic                issue_wanted;
  logic                room;
  logic                issue;
  logic                issue_last;
  logic                reads_finished;

  assign head_two   = head_slanted && !head_single;
  assign read_start = read_state == READ_IDLE && head_valid && !flushing && !next_ready;

  always_comb begin
    if (read_state == READ_IDLE) begin
      current_region = head_region;
      current_count  = head_count;
      current_sort   = !head_sorted;
      current_index  = 6'd0;
    end else begin
      current_region = read_region;
      current_count  = read_count;
      current_sort   = read_sort;
      current_index  = read_index;
    end
  end

  // A buffer read passes the request flops here, the loader's port flops
  // and the macro, so four reads are in flight for one record a cycle
  logic [3:0] in_flight;

  assign in_flight    = {1'b0, queue_count} - {3'd0, queue_pop}
                      + {3'd0, flight[0]} + {3'd0, flight[1]} + {3'd0, flight[2]};
  assign issue_wanted = (read_start && head_count != 6'd0) || read_state == READ_ISSUE;
  assign room         = in_flight < 4'(QUEUE);
  assign issue        = issue_wanted && room;
  assign issue_last   = issue && current_index == current_count - 6'd1;

  // The order register loads as a sorted figure's first read issues. It
  // is read by an AND-OR of decoded indices, which maps to fewer cells
  // than an indexed read.
  logic [4:0] current_order;

  always_comb begin
    current_order = {5{read_state == READ_IDLE}} & head_order[0];
    for (int i = 0; i < MAX_EDGES; i++) begin
      current_order = current_order | ({5{read_state != READ_IDLE && current_index[4:0] == 5'(i)}} & order[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {current_region, current_sort ? current_index[4:0] : current_order};
    end
  end

  // A checked figure of several spans keeps its records until its
  // pass has ended, since a full hold buffer makes it read them again
  // for an emit pass. A failed check flushes the records read ahead.
  logic release_hold;
  logic reread;

  assign release_hold   = (next_ready && next_two)
                       || (!released && state != SWEEP_IDLE && state != SWEEP_FLUSH && pass_holds);
  assign reads_finished = (issue_last && !current_sort) || (read_start && head_count == 6'd0);
  assign reread         = pass_advance && (read_state == READ_WAIT || read_state == READ_DONE);

  // The release is decoded from flops, since it steers the loader's
  // stages
  assign head_release = read_state == READ_DONE && !release_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else if (head_release) begin
      read_state <= READ_IDLE;
    end else if (abort && read_state != READ_IDLE) begin
      read_state <= READ_DONE;
    end else if (reads_finished) begin
      read_state <= READ_DONE;
    end else if (issue_last && current_sort) begin
      read_state <= READ_WAIT;
    end else if (read_start) begin
      read_state <= READ_ISSUE;
    end else if (reread) begin
      read_state <= READ_ISSUE;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_region <= head_region;
      read_count  <= head_count;
      read_sort   <= !head_sorted;
    end else if (reread) begin
      read_sort   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_index <= current_index + 6'd1;
    end else if (read_start || reread) begin
      read_index <= 6'd0;
    end
  end

  // ----------------------------------------------------------------
  // Records in flight and the record queue
  // ----------------------------------------------------------------
  // A sort pass stores the key {lower y, index} in place of x, so that
  // the edge list sorts the edge table by lower y with its own insert.
  // The spare bits of a record are not read
  /* verilator lint_off UNUSEDSIGNAL */
  edge_record_t  arrival_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          arrival_valid;
  logic          arrival_sort;
  logic [4:0]    arrival_index;
  queued_edge_t  arrival;
  logic [2:0]    arrival_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 3'b000;
    end else begin
      flight <= {flight[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_sort[0]  <= current_sort;
      flight_index[0] <= current_index[4:0];
    end
    for (int i = 1; i < 3; i++) begin
      if (flight[i-1]) begin
        flight_sort[i]  <= flight_sort[i-1];
        flight_index[i] <= flight_index[i-1];
      end
    end
  end

  assign read_valid     = flight[0];
  assign arrival_valid  = flight[2];
  assign arrival_record = edge_record_t'(read_data);
  assign arrival_sort   = flight_sort[2];
  assign arrival_index  = flight_index[2];

  always_comb begin
    arrival.y_lower = arrival_record.y_lower;
    arrival.y_upper = arrival_record.y_upper;
    if (arrival_sort) begin
      arrival.x    = {arrival_record.y_lower, 3'd0, arrival_index};
      arrival.rank = 2'd1;
    end else begin
      arrival.x    = arrival_record.x;
      arrival.rank = slant_rank(arrival_record.slant);
    end
  end

  assign arrival_at = queue_count - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (queue_clear) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count - {2'd0, queue_pop} + {2'd0, arrival_valid};
    end
  end

  // The kit's flops have an inverted output only, so the entries are
  // stored inverted behind a clock gate each: an arrival or a shift is
  // then one inverting select, and the head leaves from the flops.
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic         entry_arrival;
    logic         entry_clk;
    queued_edge_t entry_inverted;

    assign entry_arrival = arrival_valid && arrival_at == 3'(i);

    clock_gate u_queue_gate (
      .clk       (free_clk),
      .enable    (clock_enable && (entry_arrival || (queue_pop && i < QUEUE - 1))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i < QUEUE - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry_inverted <= entry_arrival ? ~arrival : ~queue[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry_inverted <= ~arrival;
      end
    end

    if (i == 0) begin : g_head
      assign list_new_x       = ~entry_inverted.x;
      assign list_new_rank    = ~entry_inverted.rank;
      assign list_new_y_upper = ~entry_inverted.y_upper;
      assign head_y_lower     = ~entry_inverted.y_lower;
    end else begin : g_behind
      assign queue[i] = ~entry_inverted;
    end
  end

  // ----------------------------------------------------------------
  // Event loop registers
  // ----------------------------------------------------------------
  logic [DOSE_W-1:0]   figure_dose0;
  logic [DOSE_W-1:0]   figure_dose1;
  logic [DOSE_W-1:0]   figure_dose0_inverted;
  logic [DOSE_W-1:0]   figure_dose1_inverted;
  logic [5:0]          figure_count;
  logic                figure_single;
  logic [5:0]          consumed;
  logic [BAND_Y_W-1:0] y;
  logic [BAND_Y_W-1:0] y_next;
  logic [BAND_Y_W-1:0] height;
  logic [BAND_Y_W:0]   inserted_min;
  logic [3:0]          pair_index;
  logic [5:0]          active;
  logic [5:0]          remove_left;
  logic                begin_pass;

  logic                head_here;
  logic                records_left;
  logic                head_matches;
  logic                head_level;
  logic                last_record;

  assign head_here    = queue_count != 3'd0;
  assign records_left = consumed != figure_count;
  assign head_matches = head_here && head_level;
  assign last_record  = consumed + 6'd1 == figure_count;

  assign list_pair_index  = pair_index;

  // ----------------------------------------------------------------
  // Pair walk
  // ----------------------------------------------------------------
  // Each span reads the list a pair at a time. The edge list writes back
  // the pair's x at the span's upper line as it moves on into the pair
  // stage, and the least upper end of the edges that go on is found as
  // it moves. The stage checks the order at the upper line and holds the
  // pair's trapezoid for the clipper.
  // A one-pair figure leaves the list as its pair moves on, so the next
  // figure inserts behind it.
  logic                walk_fail;
  logic [COORD_W-1:0]  walk_prev_x;
  logic                walk_last_valid;
  logic [1:0]          walk_last_rank;
  logic                walk_last_level;
  logic [BAND_Y_W:0]   walk_min;
  logic [5:0]          walk_expired;
  logic [5:0]          expired_next;
  logic                walk_survivor;
  logic                walk_first;

  logic                pair_valid;
  logic [1:0]          pair_present;
  logic [1:0]          pair_survives;
  logic [COORD_W-1:0]  pair_x_next [2];
  logic [1:0]          pair_rank [2];
  logic                pair_first;
  logic                pair_single;
  logic                pair_checks;
  logic                pair_holds;
  logic [COORD_W-1:0]  pair_x_left;
  logic [COORD_W-1:0]  pair_width;
  logic [BAND_Y_W-1:0] pair_height;
  logic [BAND_Y_W-1:0] pair_y;
  logic [DOSE_W-1:0]   pair_dose0;
  logic [DOSE_W-1:0]   pair_dose1;

  logic [4:0]          pairs;
  logic                read_go;
  logic                read_last;
  logic                single_take;
  logic                pair_ok;
  logic                pair_empty;
  logic                pair_wants_trap;
  logic                pair_eval;
  logic                pair_done;
  logic                pair_trap_valid;
  logic                pair_trap_taken;
  logic                hold_output;
  logic                walk_done;

  // A span's first pair is read as its upper line is found
  logic span_open;

  assign span_open   = next_found && !figure_single;
  assign pairs       = active[5:1];
  assign read_go     = (state == SWEEP_SPAN || span_open) && !(pass_checks && active[0]) && {1'b0, pair_index} < pairs
                    && (!walk_valid || list_pair_take) && !late_fail;
  assign read_last   = read_go && {1'b0, pair_index} == pairs - 5'd1;
  assign single_take = state == SWEEP_SPAN && figure_single && pair_index == 4'd1 && list_pair_take;
  // A span settles once its last pair has been evaluated, while that
  // pair's trapezoid may still wait for the clipper
  assign walk_done   = !walk_valid && (!pair_valid || pair_trap_valid);

  assign list_expire_y     = y_next;
  assign list_height       = height;
  assign list_pair_read    = read_go;
  assign list_pair_advance = !figure_single;
  // A pair moves on only into an empty pair stage, which keeps the
  // clipper's ready and the checks off the edge list's selects
  assign list_pair_take    = walk_valid && !pair_valid;

  always_ff @(posedge clk) begin
    if (read_go) begin
      walk_first <= pair_index == 4'd0;
    end
  end

  // The pair stage evaluates a pair in its first cycle, and a pair with
  // a trapezoid then stays until the clipper takes it. A held pair goes
  // to the hold buffer instead, once the buffer holds no earlier figure.
  assign pair_eval       = pair_valid && !pair_trap_valid && !(pair_holds && hold_output);
  assign pair_trap_taken = pair_trap_valid && trap_ready && !hold_output;
  assign pair_done       = (pair_eval && (!pair_wants_trap || pair_holds)) || pair_trap_taken;

  // A pair figure enters the pair stage straight from the loader's
  // queue, once the figures before it have left the event loop
  logic pair_load;

  assign pair_load        = list_pair_take || pair_figure_take;
  assign pair_figure_take = pair_figure_valid && state == SWEEP_IDLE && !walk_valid && (!pair_valid || pair_trap_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid      <= 1'b0;
      pair_trap_valid <= 1'b0;
    end else begin
      pair_valid      <= pair_load || (pair_valid && !pair_done);
      pair_trap_valid <= (pair_eval && pair_wants_trap && !pair_holds) || (pair_trap_valid && !pair_trap_taken);
    end
  end

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk       (free_clk),
    .enable    (clock_enable && pair_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  // x of a pair figure's edges at the upper line, one adder a side. A
  // slope of -1 adds the inverted height and a carry.
  logic [COORD_W-1:0] figure_x_next [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic [COORD_W-1:0] x;
      logic [1:0]         rank;
      logic               down;
      logic [COORD_W-1:0] offset;
      x      = side == 0 ? pair_figure.x_left : pair_figure.x_right;
      rank   = side == 0 ? pair_figure.rank_left : pair_figure.rank_right;
      down   = rank == 2'd0;
      offset = (rank == 2'd1) ? '0 : {{(COORD_W - BAND_Y_W){down}}, pair_figure.height ^ {BAND_Y_W{down}}};
      figure_x_next[side] = x + offset + COORD_W'(down);
    end
  end

  // The wide fields are stored inverted, since the kit's flops have an
  // inverted output only. Each field is then one inverting select of its
  // two sources, and its readers take the flops' outputs.
  typedef struct packed {
    logic [1:0][COORD_W-1:0]  x_next;
    logic [1:0][1:0]          rank;
    logic [COORD_W-1:0]       x_left;
    logic [COORD_W-1:0]       width;
    logic [BAND_Y_W-1:0]      height;
    logic [BAND_Y_W-1:0]      y;
    logic [DOSE_W-1:0]        dose0;
    logic [DOSE_W-1:0]        dose1;
  } pair_stage_t;

  pair_stage_t stage_next_inverted;
  pair_stage_t stage_inverted;
  pair_stage_t stage;

  // The stage loads from the walk register whenever that holds a pair,
  // so that the take of a pair figure, which waits on the clipper's
  // ready, reaches only the stage's gate
  always_comb begin
    pair_stage_t stage_next;
    if (!walk_valid) begin
      stage_next.x_next[0] = figure_x_next[0];
      stage_next.x_next[1] = figure_x_next[1];
      stage_next.rank[0]   = pair_figure.rank_left;
      stage_next.rank[1]   = pair_figure.rank_right;
      stage_next.x_left    = pair_figure.x_left;
      stage_next.width     = pair_figure.x_right - pair_figure.x_left;
      stage_next.height    = pair_figure.height;
      stage_next.y         = pair_figure.y_lower;
      stage_next.dose0     = pair_figure.dose0;
      stage_next.dose1     = pair_figure.dose1;
    end else begin
      for (int side = 0; side < 2; side++) begin
        stage_next.x_next[side] = walk_x_next[side];
        stage_next.rank[side]   = walk_rank[side];
      end
      stage_next.x_left = walk_x[0];
      stage_next.width  = walk_x[1] - walk_x[0];
      stage_next.height = height;
      stage_next.y      = y;
      stage_next.dose0  = figure_dose0;
      stage_next.dose1  = figure_dose1;
    end
    stage_next_inverted = ~stage_next;
  end

  always_ff @(posedge pair_clk) begin
    stage_inverted <= stage_next_inverted;
    if (!walk_valid) begin
      pair_present  <= 2'b11;
      pair_survives <= 2'b00;
      pair_first    <= 1'b1;
      pair_single   <= 1'b1;
      pair_checks   <= 1'b1;
      pair_holds    <= 1'b0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        pair_present[side]  <= walk_present[side];
        pair_survives[side] <= walk_present[side] && !walk_leaving[side];
      end
      pair_first  <= walk_first;
      pair_single <= figure_single;
      pair_checks <= pass_checks;
      pair_holds  <= pass_holds;
    end
  end

  assign stage = ~stage_inverted;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      pair_x_next[side]  = stage.x_next[side];
      pair_rank[side]    = stage.rank[side];
    end
  end

  assign pair_x_left = stage.x_left;
  assign pair_width  = stage.width;
  assign pair_height = stage.height;
  assign pair_y      = stage.y;
  assign pair_dose0  = stage.dose0;
  assign pair_dose1  = stage.dose1;

  // Order at the upper line, and edges that go on in order of x, then
  // slope rank, which the next insert needs. Two edges that meet out of
  // slope rank order and both go on cross in the next span.
  //
  // The x order of neighbouring edges is checked with two comparators.
  // A failed check fails the figure whatever follows, so the later ties
  // may assume every x so far in order: two edges that go on then share
  // an x only when every edge from one to the other does. The walk keeps
  // the slope rank of the last edge that goes on and whether its x
  // equals that of the last edge, instead of its key.
  logic       last_valid;
  logic       middle_valid;
  logic       middle_level;
  logic [1:0] middle_rank;
  logic       level_left;
  logic       level_right;
  logic       order_ok;
  logic       left_tie_ok;
  logic       right_tie_ok;

  assign level_left   = walk_prev_x == pair_x_next[0];
  assign level_right  = pair_x_next[0] == pair_x_next[1];
  assign last_valid   = !pair_first && walk_last_valid;
  assign middle_valid = pair_survives[0] || last_valid;
  assign middle_level = pair_survives[0] || (walk_last_level && level_left);
  assign middle_rank  = pair_survives[0] ? pair_rank[0] : walk_last_rank;

  assign order_ok     = (pair_first || walk_prev_x <= pair_x_next[0])
                     && (!pair_present[1] || pair_x_next[0] <= pair_x_next[1]);
  assign left_tie_ok  = !(pair_survives[0] && last_valid && walk_last_level && level_left)
                     || walk_last_rank <= pair_rank[0];
  assign right_tie_ok = !(pair_survives[1] && middle_valid && middle_level && level_right)
                     || middle_rank <= pair_rank[1];
  assign pair_ok      = order_ok && left_tie_ok && right_tie_ok;

  assign pair_empty      = !pair_present[1] || (pair_width == '0 && pair_rank[0] == pair_rank[1]);
  assign expired_next    = (pair_first ? 6'd0 : walk_expired)
                         + {5'd0, pair_present[0] && !pair_survives[0]}
                         + {5'd0, pair_present[1] && !pair_survives[1]};
  assign pair_wants_trap = !pair_empty && (!pair_single || pair_ok);

  // The two upper ends are compared with the least so far and with each
  // other side by side, which keeps one compare behind the leaving test
  logic [1:0] walk_goes;
  logic [1:0] walk_below;
  logic       walk_left_least;
  logic [1:0] walk_pick;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      walk_goes[side]  = walk_present[side] && !walk_leaving[side];
      walk_below[side] = walk_first || {1'b0, walk_y_upper[side]} < walk_min;
    end
    walk_left_least = walk_y_upper[0] <= walk_y_upper[1];
    walk_pick[0]    = walk_goes[0] && walk_below[0] && (!walk_goes[1] || walk_left_least);
    walk_pick[1]    = walk_goes[1] && walk_below[1] && (!walk_goes[0] || !walk_left_least);
  end

  always_ff @(posedge clk) begin
    if (list_pair_take && !figure_single) begin
      if (walk_pick[0]) begin
        walk_min <= {1'b0, walk_y_upper[0]};
      end else if (walk_pick[1]) begin
        walk_min <= {1'b0, walk_y_upper[1]};
      end else if (walk_first) begin
        walk_min <= NONE;
      end
    end else if (begin_pass) begin
      walk_min <= NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_eval && !pair_single) begin
      walk_fail       <= (!pair_first && walk_fail) || (pair_checks && !pair_ok);
      walk_prev_x     <= pair_present[1] ? pair_x_next[1] : pair_x_next[0];
      walk_last_valid <= pair_survives[1] || middle_valid;
      walk_last_rank  <= pair_survives[1] ? pair_rank[1] : middle_rank;
      walk_last_level <= pair_survives[1] || (middle_level && (level_right || !pair_present[1]));
      walk_expired    <= expired_next;
      walk_survivor   <= (!pair_first && walk_survivor) || (|pair_survives);
    end
  end

  // ----------------------------------------------------------------
  // Hold buffer
  // ----------------------------------------------------------------
  // A checked figure of several spans emits in its one pass into the
  // hold buffer, which lets its trapezoids out only once every span has
  // passed the order check. A figure with more trapezoids than entries
  // spills: the buffer drops them, the pass goes on as a check, and an
  // emit pass follows. The buffer holds one figure at a time.
  typedef struct packed {
    logic [BAND_Y_W-1:0] y;
    logic [BAND_Y_W-1:0] height;
    logic [COORD_W-1:0]  x_left;
    logic [COORD_W-1:0]  width;
    logic [1:0]          rank_left;
    logic [1:0]          rank_right;
  } held_trap_t;

  held_trap_t          hold [HOLD];
  held_trap_t          hold_in;
  logic [DOSE_W-1:0]   hold_dose0;
  logic [DOSE_W-1:0]   hold_dose1;
  logic [2:0]          hold_count;
  logic [2:0]          hold_read;
  logic                hold_last;
  logic                hold_committed;
  logic                hold_spilled;
  logic                hold_offer;
  logic                hold_push;
  logic                hold_spill;
  logic                hold_pop;
  logic                hold_commit;
  logic                hold_discard;

  assign hold_in.y          = pair_y;
  assign hold_in.height     = pair_height;
  assign hold_in.x_left     = pair_x_left;
  assign hold_in.width      = pair_width;
  assign hold_in.rank_left  = pair_rank[0];
  assign hold_in.rank_right = pair_rank[1];

  assign hold_output  = hold_committed;
  assign hold_offer   = pair_eval && pair_holds && pair_wants_trap && !hold_spilled;
  assign hold_push    = hold_offer && hold_count != 3'(HOLD);
  assign hold_spill   = hold_offer && hold_count == 3'(HOLD);
  assign hold_pop     = hold_output && trap_ready;
  assign hold_last    = hold_read == hold_count - 3'd1;
  assign hold_commit  = figure_over && pass_holds && hold_count != 3'd0;
  assign hold_discard = (failing || hold_spill) && !hold_committed;

  // Entries fill from 0 and drain in place, and the buffer empties
  // before it takes the next figure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count     <= 3'd0;
      hold_read      <= 3'd0;
      hold_committed <= 1'b0;
      hold_spilled   <= 1'b0;
    end else begin
      if (hold_discard || (hold_pop && hold_last)) begin
        hold_count <= 3'd0;
      end else if (hold_push) begin
        hold_count <= hold_count + 3'd1;
      end

      if (hold_pop) begin
        hold_read <= hold_last ? 3'd0 : hold_read + 3'd1;
      end

      if (hold_commit) begin
        hold_committed <= 1'b1;
      end else if (hold_pop && hold_last) begin
        hold_committed <= 1'b0;
      end

      if (take) begin
        hold_spilled <= 1'b0;
      end else if (hold_spill) begin
        hold_spilled <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < HOLD; i++) begin : g_hold
    logic       entry_clk;
    held_trap_t entry;

    clock_gate u_hold_gate (
      .clk       (free_clk),
      .enable    (clock_enable && (hold_push && hold_count == 3'(i))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= hold_in;
    end

    assign hold[i] = entry;
  end

  // Doses are loaded with the first entry of the figure
  logic hold_dose_clk;

  clock_gate u_hold_dose_gate (
    .clk       (free_clk),
    .enable    (clock_enable && (hold_push && hold_count == 3'd0)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_dose_clk)
  );

  always_ff @(posedge hold_dose_clk) begin
    hold_dose0 <= pair_dose0;
    hold_dose1 <= pair_dose1;
  end

  // ----------------------------------------------------------------
  // Trapezoid to the clipper
  // ----------------------------------------------------------------
  // A committed hold buffer goes first, since any pair stage trapezoid
  // that waits behind it belongs to a later figure. The entry is picked
  // by an AND-OR of decoded selects, which maps to fewer cells than an
  // indexed read.
  assign trap_valid = hold_output || pair_trap_valid;

  always_comb begin
    held_trap_t out_trap;
    out_trap = {$bits(held_trap_t){!hold_output}} & hold_in;
    for (int i = 0; i < HOLD; i++) begin
      out_trap = out_trap | ({$bits(held_trap_t){hold_output && hold_read == 3'(i)}} & hold[i]);
    end
    trap.y_bottom     = head_band_lower + {{(COORD_W - BAND_Y_W){1'b0}}, out_trap.y};
    trap.height       = out_trap.height;
    trap.x_left       = out_trap.x_left;
    trap.width_bottom = out_trap.width;
    trap.slant_left   = rank_slant(out_trap.rank_left);
    trap.slant_right  = rank_slant(out_trap.rank_right);
  end

  assign trap_dose0 = hold_output ? hold_dose0 : pair_dose0;
  assign trap_dose1 = hold_output ? hold_dose1 : pair_dose1;

  // ----------------------------------------------------------------
  // Next event line
  // ----------------------------------------------------------------
  // The least of the upper ends that went on, the upper ends inserted
  // since and the next lower end
  logic [BAND_Y_W:0]   candidate [3];
  logic [2:0]          candidate_pick;
  logic [BAND_Y_W-1:0] event_y;
  logic [BAND_Y_W-1:0] event_height;

  assign candidate[0] = walk_min;
  assign candidate[1] = inserted_min;
  assign candidate[2] = (records_left && head_here) ? {1'b0, head_y_lower} : NONE;

  always_comb begin
    candidate_pick[0] = candidate[0] <= candidate[1] && candidate[0] <= candidate[2];
    candidate_pick[1] = candidate[1] <  candidate[0] && candidate[1] <= candidate[2];
    candidate_pick[2] = candidate[2] <  candidate[0] && candidate[2] <  candidate[1];
    event_y = '0;
    for (int i = 0; i < 3; i++) begin
      if (candidate_pick[i]) begin
        event_y = event_y | candidate[i][BAND_Y_W-1:0];
      end
    end
  end

  assign event_height = event_y - y;

  // ----------------------------------------------------------------
  // Event loop
  // ----------------------------------------------------------------
  logic          begin_last;
  logic          begin_single;
  logic          settle;
  logic          settle_early;
  logic          settle_take;
  logic          check_wait;
  logic [5:0]    take_expired;
  logic          span_done;
  logic          check_due;
  logic          pass_over;
  logic          merge;
  logic          engine_done;

  assign begin_last       = take ? next_count == 6'd1 : figure_count == 6'd1;
  assign begin_single     = take ? next_single : figure_single;

  // A one-pair figure ends as its pair moves into the pair stage
  assign settle      = state == SWEEP_SETTLE && walk_done;
  // A span with records still to come settles as its last pair is
  // evaluated, and that pair's order check fails the figure a cycle later
  assign settle_early = state == SWEEP_SETTLE && !walk_valid && pair_eval && records_left;
  // A span of one pair with records still to come settles as its pair
  // moves on, and the check fails the figure two cycles later. A hold
  // buffer that still drains would delay the pair's evaluation.
  assign settle_take  = state == SWEEP_SETTLE && list_pair_take && walk_first && records_left
                     && !(pass_holds && hold_output);
  assign take_expired = {5'd0, walk_present[0] && walk_leaving[0]} + {5'd0, walk_present[1] && walk_leaving[1]};
  assign span_done    = settle || settle_early || settle_take;
  assign late_fail    = check_due && pass_checks && walk_fail;
  assign failing      = ((state == SWEEP_SPAN || span_open) && pass_checks && active[0])
                     || (settle && pass_checks && walk_fail) || late_fail;
  assign pass_over   = single_take || (settle && !failing && !records_left && !walk_survivor);
  assign figure_over = pass_over && pass_final;
  // The next line waits for the least upper end of the span's last pair
  assign next_found  = (state == SWEEP_NEXT || (state == SWEEP_INSERT && head_here && !head_matches)) && !check_wait;

  // The next figure starts in the cycle that ends the current one. Its
  // facts are kept from the start of its reads, so the loader releases
  // its slot or region as soon as the reads are issued and refills it
  // while the current figure is swept and clipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
    end else if (read_start) begin
      next_ready <= 1'b1;
    end else if (take) begin
      next_ready <= 1'b0;
    end
  end

  logic next_clk;

  clock_gate u_next_gate (
    .clk       (free_clk),
    .enable    (clock_enable && read_start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_sorted <= head_sorted;
    next_empty  <= head_count == 6'd0;
    next_count  <= head_count;
    next_single <= head_single;
    next_two    <= head_two;
    next_dose0  <= head_dose0;
    next_dose1  <= head_dose1;
  end

  assign take       = next_ready && head_turn && (state == SWEEP_IDLE || (figure_over && !next_empty));
  assign merge      = take && state != SWEEP_IDLE;
  assign begin_pass = (state == SWEEP_FIRST || (take && next_sorted && !next_empty)) && head_here;
  assign head_take  = take;
  assign sort_take  = read_start && head_sorted;

  // The first record of a pass goes to an empty list. Its start is
  // decoded deep, and a first load keeps that off all but entry 0.
  assign list_load_first = begin_pass;
  assign list_insert     = (state == SWEEP_SORT && head_here) || (state == SWEEP_INSERT && head_matches && !late_fail);

  assign list_clear   = state == SWEEP_ORDER || pass_over || failing;
  assign list_remove  = state == SWEEP_REMOVE && !late_fail;
  assign queue_pop    = list_insert || list_load_first;
  assign queue_clear  = flushing && flight == 3'b000;
  assign pass_advance = state == SWEEP_ORDER || (pass_over && !pass_final);
  assign abort        = failing && !released;
  assign engine_done  = (figure_over && !figure_single) || (take && next_empty);

  // The list's gate opens in every state that can operate on the list.
  // It is decoded from flops, since the operations are decoded late.
  assign list_enable = state != SWEEP_IDLE || next_ready || walk_valid || check_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SWEEP_IDLE;
      released   <= 1'b0;
      active     <= 6'd0;
      check_due  <= 1'b0;
      check_wait <= 1'b0;
    end else begin
      check_wait <= settle_take;
      check_due  <= settle_early || check_wait;

      // A figure may be taken after its reads are released
      if (take) begin
        released <= read_state == READ_IDLE || head_release;
      end else if (head_release) begin
        released <= 1'b1;
      end

      if (list_clear || list_load_first) begin
        active <= {5'd0, list_load_first};
      end else if (list_insert) begin
        active <= active + 6'd1;
      end else if (list_remove) begin
        active <= active - 6'd1;
      end

      case (state)
        SWEEP_IDLE: begin
          if (take && !next_empty) begin
            state <= next_sorted ? SWEEP_FIRST : SWEEP_SORT;
          end
        end

        SWEEP_SORT: begin
          if (head_here && last_record) begin
            state <= SWEEP_ORDER;
          end
        end

        SWEEP_ORDER: begin
          state <= SWEEP_FIRST;
        end

        SWEEP_FIRST: begin
        end

        SWEEP_INSERT: begin
          if (head_matches) begin
            if (last_record) begin
              state <= figure_single ? SWEEP_SPAN : SWEEP_NEXT;
            end
          end else if (head_here && !check_wait) begin
            state <= SWEEP_SPAN;
          end
        end

        SWEEP_NEXT: begin
          state <= SWEEP_SPAN;
        end

        SWEEP_SPAN: begin
          if (failing) begin
            state <= SWEEP_FLUSH;
          end else if (read_last && !figure_single) begin
            state <= SWEEP_SETTLE;
          end
        end

        SWEEP_SETTLE: begin
          if (settle) begin
            if (failing) begin
              state <= SWEEP_FLUSH;
            end else if (pass_over) begin
              state <= SWEEP_FIRST;
            end else if (walk_expired != 6'd0) begin
              state <= SWEEP_REMOVE;
            end else begin
              state <= records_left ? SWEEP_INSERT : SWEEP_NEXT;
            end
          end else if (settle_early) begin
            state <= (expired_next != 6'd0) ? SWEEP_REMOVE : SWEEP_INSERT;
          end else if (settle_take) begin
            state <= (take_expired != 6'd0) ? SWEEP_REMOVE : SWEEP_INSERT;
          end
        end

        SWEEP_REMOVE: begin
          if (remove_left == 6'd1) begin
            state <= records_left ? SWEEP_INSERT : SWEEP_NEXT;
          end
        end

        SWEEP_FLUSH: begin
          if (flight == 3'b000) begin
            state <= SWEEP_IDLE;
          end
        end

        default: begin
          state <= SWEEP_IDLE;
        end
      endcase

      if (span_open) begin
        if (failing) begin
          state <= SWEEP_FLUSH;
        end else if (read_last) begin
          state <= SWEEP_SETTLE;
        end
      end
      if (late_fail) begin
        state <= SWEEP_FLUSH;
      end

      // The end of the final pass overrides the state chosen above
      if (figure_over) begin
        state <= SWEEP_IDLE;
      end

      // A figure taken as the current one ends starts its first pass, at
      // once when it is sorted and its first record is queued
      if (merge) begin
        state <= next_sorted ? SWEEP_FIRST : SWEEP_SORT;
      end
      if (begin_pass) begin
        if (begin_last) begin
          state <= begin_single ? SWEEP_SPAN : SWEEP_NEXT;
        end else begin
          state <= SWEEP_INSERT;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Figure and pass registers
  // ----------------------------------------------------------------
  logic figure_clk;

  clock_gate u_figure_gate (
    .clk       (free_clk),
    .enable    (clock_enable && take),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (figure_clk)
  );

  // The doses are stored inverted from the next figure's flops, and so
  // leave from these flops as they are
  assign figure_dose0 = ~figure_dose0_inverted;
  assign figure_dose1 = ~figure_dose1_inverted;

  always_ff @(posedge figure_clk) begin
    figure_dose0_inverted <= ~next_dose0;
    figure_dose1_inverted <= ~next_dose1;
    figure_count  <= next_count;
    figure_single <= next_single;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pass_checks <= next_single || next_two;
      pass_final  <= 1'b1;
      pass_holds  <= next_two;
    end else if (pass_over && !pass_final) begin
      pass_checks <= 1'b0;
      pass_final  <= 1'b1;
      pass_holds  <= 1'b0;
    end else if (hold_spill) begin
      pass_final  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take || state == SWEEP_ORDER || pass_over) begin
      consumed <= {5'd0, begin_pass};
    end else if (queue_pop) begin
      consumed <= consumed + 6'd1;
    end
  end

  logic order_clk;

  clock_gate u_order_gate (
    .clk       (free_clk),
    .enable    (clock_enable && (state == SWEEP_ORDER || sort_take)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  // A sorted figure's order comes from the loader as its reads start,
  // when the reads of the figure before it have all been issued
  always_ff @(posedge order_clk) begin
    for (int i = 0; i < MAX_EDGES; i++) begin
      order[i] <= (sort_take && i < SORTED) ? head_order[i % SORTED] : list_key[i];
    end
  end

  always_ff @(posedge clk) begin
    if (settle && walk_expired != 6'd0) begin
      remove_left <= walk_expired;
    end else if (settle_early) begin
      remove_left <= expired_next;
    end else if (settle_take) begin
      remove_left <= take_expired;
    end else if (list_remove) begin
      remove_left <= remove_left - 6'd1;
    end
  end

  // The next head's lower end is compared with the next event line a
  // cycle ahead, which keeps the compare off the edge list's selects
  logic [BAND_Y_W-1:0] next_lower;
  logic [BAND_Y_W-1:0] next_y;

  always_comb begin
    if (arrival_valid && arrival_at == 3'd0) begin
      next_lower = arrival.y_lower;
    end else if (queue_pop) begin
      next_lower = queue[1].y_lower;
    end else begin
      next_lower = head_y_lower;
    end
    if (begin_pass) begin
      next_y = head_y_lower;
    end else if (span_done) begin
      next_y = y_next;
    end else begin
      next_y = y;
    end
  end

  always_ff @(posedge clk) begin
    head_level <= next_lower == next_y;
  end

  // Event lines and heights
  always_ff @(posedge clk) begin
    if (begin_pass) begin
      y            <= head_y_lower;
      y_next       <= list_new_y_upper;
      height       <= list_new_y_upper - head_y_lower;
      inserted_min <= {1'b0, list_new_y_upper};
    end else begin
      if (state == SWEEP_INSERT && head_matches && {1'b0, list_new_y_upper} < inserted_min) begin
        inserted_min <= {1'b0, list_new_y_upper};
      end
      if (next_found && !figure_single) begin
        y_next       <= event_y;
        height       <= event_height;
        inserted_min <= NONE;
      end
      if (span_done) begin
        y <= y_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      pair_index <= pair_index + 4'd1;
    end else if (state != SWEEP_SPAN) begin
      pair_index <= 4'd0;
    end
  end

  // ----------------------------------------------------------------
  // Figure counts
  // ----------------------------------------------------------------
  // A one-pair figure is counted when its pair has been checked, so its
  // count can meet the next figure's, and drops of the loader can meet
  // drops here. The later ones wait.
  logic       single_done;
  logic       single_drop;
  logic [1:0] done_pending;
  logic [1:0] drop_pending;
  logic [2:0] done_total;
  logic [2:0] drop_total;

  assign single_done = pair_eval && pair_single && pair_ok;
  assign single_drop = pair_eval && pair_single && !pair_ok;
  assign done_total  = {1'b0, done_pending} + {2'd0, engine_done} + {2'd0, single_done};
  assign drop_total  = {1'b0, drop_pending} + {2'd0, failing} + {2'd0, single_drop} + {2'd0, loader_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fig_done     <= 1'b0;
      fig_drop     <= 1'b0;
      done_pending <= 2'd0;
      drop_pending <= 2'd0;
    end else begin
      fig_done     <= done_total != 3'd0;
      fig_drop     <= drop_total != 3'd0;
      done_pending <= (done_total == 3'd0) ? 2'd0 : 2'(done_total - 3'd1);
      drop_pending <= (drop_total == 3'd0) ? 2'd0 : 2'(drop_total - 3'd1);
    end
  end

  // ----------------------------------------------------------------
  // Idle and clock enable
  // ----------------------------------------------------------------
  logic quiet;

  assign quiet = state == SWEEP_IDLE
              && read_state == READ_IDLE
              && queue_count == 3'd0
              && flight == 3'b000
              && !walk_valid
              && !pair_valid
              && !trap_valid
              && hold_count == 3'd0
              && !fig_done
              && !fig_drop
              && done_pending == 2'd0
              && drop_pending == 2'd0
              && !next_ready;

  assign idle         = quiet;
  assign clock_enable = !quiet || head_valid || loader_drop || pair_figure_valid;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, queue_count} - {3'd0, queue_pop} + {3'd0, arrival_valid} <= 4'(QUEUE));

  assert property (@(posedge clk) disable iff (!rst_n)
    queue_pop |-> head_here);

  assert property (@(posedge clk) disable iff (!rst_n)
    state == SWEEP_INSERT |-> records_left);

  // A failing figure still holds the reader, so its flush drops only
  // its own records
  assert property (@(posedge clk) disable iff (!rst_n)
    failing |-> !released);

  assert property (@(posedge clk) disable iff (!rst_n)
    trap_valid && !trap_ready |=> trap_valid && $stable(trap));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(list_pair_take && pair_figure_take));

  assert property (@(posedge clk) disable iff (!rst_n)
    check_wait |-> pair_eval);

endmodule
