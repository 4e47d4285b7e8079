// ------------------------------------------------------------------
// lane_loader.sv   figure checks and edge tables of one lane
// ------------------------------------------------------------------

module lane_loader
  import frac_pkg::*;
#(
  parameter int SORTED = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Slots come checked against the band lines, with y relative to the
  // band's lower line, and the band's upper line is not read
  input  logic                beat_valid,
  output logic                beat_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                beat_last,
  input  logic                beat_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  figure_context_t     beat_context,
  /* verilator lint_on UNUSEDSIGNAL */

  // Vertex buffer port, driven from flops
  output logic                buffer_chip_enable,
  output logic                buffer_write_enable,
  output logic [6:0]          buffer_address,
  output logic [63:0]         buffer_write_data,
  input  logic                read_valid,
  input  logic [6:0]          read_address,

  // Oldest queued buffer figure
  output logic                head_valid,
  output logic [1:0]          head_region,
  output logic [5:0]          head_count,
  output logic                head_single,
  output logic                head_slanted,
  output logic [DOSE_W-1:0]   head_dose0,
  output logic [DOSE_W-1:0]   head_dose1,
  output logic [COORD_W-1:0]  head_band_lower,
  output logic                head_sorted,
  output logic [4:0]          head_order [SORTED],
  input  logic                sort_take,
  input  logic                head_release,

  // Figures in arrival order, a buffer figure or a pair figure first
  output logic                head_turn,
  input  logic                head_take,
  output logic                pair_valid,
  output pair_figure_t        pair,
  input  logic                pair_take,

  output logic                figure_drop,
  output logic                idle
);

  localparam int REGIONS = 4;
  localparam int PAIRS   = 6;
  localparam int PAIR_W  = $clog2(PAIRS);
  localparam int SORT_W  = $clog2(SORTED);

  // ----------------------------------------------------------------
  // Beat checks at the input
  // ----------------------------------------------------------------
  vertex_t [3:0]       in_slot;
  logic [3:0]          in_valid;
  logic [3:0]          in_vertex_bad;
  logic                in_slots_ok;
  logic                in_marker;
  logic                in_bad;
  logic [BAND_Y_W-1:0] in_y [4];

  assign in_slot  = beat;
  assign in_valid = {in_slot[3].valid, in_slot[2].valid, in_slot[1].valid, in_slot[0].valid};

  always_comb begin
    in_marker = 1'b0;
    for (int i = 0; i < 4; i++) begin
      in_marker        = in_marker | in_slot[i].marker;
      in_vertex_bad[i] = in_valid[i] && in_slot[i].reserved[0];
      in_y[i]          = in_slot[i].y[BAND_Y_W-1:0];
    end
  end

  // Full beats, except the last, which fills from slot 0 upwards
  always_comb begin
    if (beat_last) begin
      in_slots_ok = in_valid == 4'b0001
                 || in_valid == 4'b0011
                 || in_valid == 4'b0111
                 || in_valid == 4'b1111;
    end else begin
      in_slots_ok = in_valid == 4'b1111;
    end
  end

  assign in_bad = !in_slots_ok || in_marker || (|in_vertex_bad);

  // ----------------------------------------------------------------
  // Stage A, the beat
  // ----------------------------------------------------------------
  logic                a_valid;
  logic                a_first;
  logic                a_last;
  logic                a_bad;
  logic [3:1]          a_mask;
  logic [COORD_W-1:0]  a_x [4];
  logic [BAND_Y_W-1:0] a_y [4];
  logic [DOSE_W-1:0]   a_dose0;
  logic [DOSE_W-1:0]   a_dose1;
  logic                a_move;
  logic                accept;
  logic                b_valid;

  // Ready is decoded from flops, since it goes out to the distributor
  assign beat_ready = !a_valid || !b_valid;
  assign accept     = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (accept) begin
      a_valid <= 1'b1;
    end else if (a_move) begin
      a_valid <= 1'b0;
    end
  end

  // Stage A loads whenever it is ready, since it is empty or moving on
  // then. A gate enabled by the beat's valid races the input drivers in
  // simulation.
  logic                a_clk;

  clock_gate u_a_gate (
    .clk       (clk),
    .enable    (beat_ready),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_first <= beat_first;
    a_last  <= beat_last;
    a_bad   <= in_bad;
    a_mask  <= in_valid[3:1];
    a_dose0 <= beat_context.dose0;
    a_dose1 <= beat_context.dose1;
    for (int i = 0; i < 4; i++) begin
      a_x[i] <= in_slot[i].x;
      a_y[i] <= in_y[i];
    end
  end

  // ----------------------------------------------------------------
  // Band of the lane
  // ----------------------------------------------------------------
  // A band ends only when every lane is idle, so the figures held in a
  // lane share one band and its lower line is kept once.
  logic [COORD_W-1:0]  band_lower;
  logic [COORD_W-1:0]  band_lower_inverted;

  // Stored inverted, so that the flops drive the sweep's adder
  always_ff @(posedge clk) begin
    if (accept && beat_first) begin
      band_lower_inverted <= ~beat_context.band_lower[COORD_W-1:0];
    end
  end

  assign band_lower = ~band_lower_inverted;

  // ----------------------------------------------------------------
  // Edges of the beat
  // ----------------------------------------------------------------
  // Vertices 0 to 3 are the slots, 4 the last vertex of the previous
  // beat and 5 the first vertex of the figure
  logic [COORD_W-1:0]  prev_x;
  logic [BAND_Y_W-1:0] prev_y;
  logic [COORD_W-1:0]  first_x;
  logic [BAND_Y_W-1:0] first_y;

  logic [COORD_W-1:0]  vertex_x [6];
  logic [BAND_Y_W-1:0] vertex_y [6];
  logic [2:0]          last_slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      vertex_x[i] = a_x[i];
      vertex_y[i] = a_y[i];
    end
    vertex_x[4] = prev_x;
    vertex_y[4] = prev_y;
    vertex_x[5] = a_first ? a_x[0] : first_x;
    vertex_y[5] = a_first ? a_y[0] : first_y;
  end

  always_comb begin
    if (a_mask[3]) begin
      last_slot = 3'd3;
    end else if (a_mask[2]) begin
      last_slot = 3'd2;
    end else if (a_mask[1]) begin
      last_slot = 3'd1;
    end else begin
      last_slot = 3'd0;
    end
  end

  logic [2:0]     end_a [5];
  logic [2:0]     end_b [5];
  logic [4:0]     edge_exists;
  logic [4:0]     edge_present;
  logic [4:0]     edge_nonzero;
  logic [4:0]     edge_angle_bad;
  edge_record_t   edge_record [5];

  assign end_a[0] = 3'd4;
  assign end_b[0] = 3'd0;
  assign end_a[1] = 3'd0;
  assign end_b[1] = 3'd1;
  assign end_a[2] = 3'd1;
  assign end_b[2] = 3'd2;
  assign end_a[3] = 3'd2;
  assign end_b[3] = 3'd3;
  assign end_a[4] = last_slot;
  assign end_b[4] = 3'd5;

  assign edge_exists = {a_last, a_mask[3], a_mask[2], a_mask[1], !a_first};

  // A 45 degree edge has dx equal to dy (slope +1) or to -dy (slope -1).
  // The second test needs no carry chain, since dx + dy is zero exactly
  // when each bit of dx ^ dy equals the OR of the two bits below it.
  always_comb begin
    for (int e = 0; e < 5; e++) begin
      logic [COORD_W-1:0]  xa;
      logic [COORD_W-1:0]  xb;
      logic [BAND_Y_W-1:0] ya;
      logic [BAND_Y_W-1:0] yb;
      logic                horizontal;
      logic                vertical;
      logic                rising;
      logic                falling;
      logic                a_lower;
      logic [COORD_W:0]    dx;
      logic [COORD_W:0]    dy;
      logic [COORD_W:0]    carry;

      xa         = vertex_x[end_a[e]];
      ya         = vertex_y[end_a[e]];
      xb         = vertex_x[end_b[e]];
      yb         = vertex_y[end_b[e]];
      dx         = {1'b0, xb} - {1'b0, xa};
      dy         = (COORD_W + 1)'($signed({1'b0, yb} - {1'b0, ya}));
      carry      = {dx[COORD_W-1:0] | dy[COORD_W-1:0], 1'b0};
      horizontal = dy == '0;
      vertical   = dx == '0;
      rising     = dx == dy;
      falling    = (dx ^ dy) == carry;
      a_lower    = !dy[COORD_W] && !horizontal;

      edge_present[e]   = edge_exists[e] && !horizontal;
      edge_nonzero[e]   = edge_exists[e] && !(horizontal && vertical);
      edge_angle_bad[e] = edge_exists[e] && !horizontal && !vertical && !rising && !falling;

      edge_record[e].spare   = 6'd0;
      edge_record[e].x       = a_lower ? xa : xb;
      edge_record[e].y_lower = a_lower ? ya : yb;
      edge_record[e].y_upper = a_lower ? yb : ya;
      if (vertical) begin
        edge_record[e].slant = SLANT_VERTICAL;
      end else if (rising) begin
        edge_record[e].slant = SLANT_RIGHT;
      end else begin
        edge_record[e].slant = SLANT_LEFT;
      end
    end
  end

  // ----------------------------------------------------------------
  // Figure state, updated as each beat enters stage B
  // ----------------------------------------------------------------
  // A figure needs three vertices after repeated ones are removed, which
  // is the same as three edges of nonzero length, the closing edge
  // included.
  logic                in_figure;
  logic [3:0]          figure_beats;
  logic                figure_bad;
  logic [1:0]          figure_nonzero;
  logic [DOSE_W-1:0]   figure_dose0;
  logic [DOSE_W-1:0]   figure_dose1;
  logic [DOSE_W-1:0]   figure_dose0_inverted;
  logic [DOSE_W-1:0]   figure_dose1_inverted;

  logic [3:0]          beats_next;
  logic                bad_next;
  logic [3:0]          nonzero_sum;
  logic [1:0]          nonzero_next;

  always_comb begin
    beats_next  = a_first ? 4'd1 : (figure_beats == 4'd9 ? 4'd9 : figure_beats + 4'd1);
    nonzero_sum = {2'b00, a_first ? 2'd0 : figure_nonzero};
    for (int e = 0; e < 5; e++) begin
      nonzero_sum = nonzero_sum + {3'd0, edge_nonzero[e]};
    end
    nonzero_next = (nonzero_sum > 4'd3) ? 2'd3 : nonzero_sum[1:0];
    bad_next     = (!a_first && figure_bad) || a_bad || (|edge_angle_bad) || beats_next > 4'd8;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_figure <= 1'b0;
    end else if (a_move) begin
      in_figure <= !a_last;
    end
  end

  logic                move_clk;
  logic                first_clk;

  clock_gate u_move_gate (
    .clk       (clk),
    .enable    (a_move),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (move_clk)
  );

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (a_move && a_first),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge move_clk) begin
    figure_beats   <= beats_next;
    figure_bad     <= bad_next;
    figure_nonzero <= nonzero_next;
    prev_x         <= a_x[3];
    prev_y         <= a_y[3];
  end

  always_ff @(posedge first_clk) begin
    first_x               <= a_x[0];
    first_y               <= a_y[0];
    figure_dose0_inverted <= ~a_dose0;
    figure_dose1_inverted <= ~a_dose1;
  end

  // The doses are stored inverted from stage A's flops, and so leave
  // from these flops as they are
  assign figure_dose0 = ~figure_dose0_inverted;
  assign figure_dose1 = ~figure_dose1_inverted;

  // A one-beat figure of exactly two edges is a pair figure, which
  // bypasses the vertex buffer and the edge list
  logic two_edges;

  always_comb begin
    logic [2:0] present;
    present = 3'd0;
    for (int e = 1; e < 5; e++) begin
      present = present + {2'd0, edge_present[e]};
    end
    two_edges = present == 3'd2;
  end

  // ----------------------------------------------------------------
  // Stage B, the edges of one beat
  // ----------------------------------------------------------------
  logic                b_pair;
  logic                b_last;
  logic                b_drop;
  logic [4:0]          b_pending;
  edge_record_t        b_edge [5];
  logic                b_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
    end else if (b_finish) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge move_clk) begin
    b_pair        <= a_first && a_last && two_edges;
    b_last        <= a_last;
    b_drop        <= bad_next || (a_last && nonzero_next != 2'd3);
    b_edge        <= edge_record;
  end

  // ----------------------------------------------------------------
  // Figure queue
  // ----------------------------------------------------------------
  // Buffer figures take the four buffer regions in turn and their
  // descriptors in the matching entries. Pair figures wait in a queue
  // of their own, and an order queue of one bit a figure keeps the
  // arrival order across both.
  logic [DOSE_W-1:0]   queue_dose0       [REGIONS];
  logic [DOSE_W-1:0]   queue_dose1       [REGIONS];
  logic [5:0]          queue_count       [REGIONS];
  logic                queue_slanted     [REGIONS];
  logic [1:0]          read_region;
  logic [1:0]          write_region;
  logic [2:0]          queued;

  logic                release_region;
  logic                commit;
  logic                region_free;
  logic                pair_push;
  logic                pair_room;

  assign head_valid      = queued != 3'd0;
  assign head_region     = read_region;
  assign head_count      = queue_count[read_region];
  // The two edges of a closed figure of two edges span the same lines,
  // so such a figure is one span
  assign head_single     = head_count == 6'd2;
  assign head_slanted    = queue_slanted[read_region];
  assign head_dose0      = queue_dose0[read_region];
  assign head_dose1      = queue_dose1[read_region];
  assign head_band_lower = band_lower;

  assign release_region = head_release;
  assign region_free    = queued != 3'(REGIONS);

  // ----------------------------------------------------------------
  // Buffer writes of figures of several beats
  // ----------------------------------------------------------------
  logic [5:0]          written;
  logic                written_slanted;
  logic [4:0]          write_select;
  logic                write_go;
  edge_record_t        write_edge;
  logic [4:0]          pending_after;

  always_comb begin
    write_select = 5'd0;
    for (int e = 4; e >= 0; e--) begin
      if (b_pending[e]) begin
        write_select = 5'd1 << e;
      end
    end
  end

  always_comb begin
    write_edge = '0;
    for (int e = 0; e < 5; e++) begin
      if (write_select[e]) begin
        write_edge = write_edge | b_edge[e];
      end
    end
  end

  assign write_go      = b_valid && !b_pair && (|b_pending) && !read_valid && region_free;
  assign pending_after = write_go ? (b_pending & ~write_select) : b_pending;

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_pending <= edge_present & {5{!bad_next}};
    end else if (write_go) begin
      b_pending <= pending_after;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move && a_first) begin
      written         <= 6'd0;
      written_slanted <= 1'b0;
    end else if (write_go) begin
      written         <= written + 6'd1;
      written_slanted <= written_slanted || write_edge.slant != SLANT_VERTICAL;
    end
  end

  // ----------------------------------------------------------------
  // Sort of small buffer figures
  // ----------------------------------------------------------------
  // The records of a buffer figure of up to eight edges are sorted by
  // lower y as they are written, ties in edge order, so that the sweep
  // needs no sort pass. The sorter serves one figure at a time and
  // holds its order until the sweep starts to read it.
  logic [BAND_Y_W-1:0] sort_key   [SORTED];
  logic [SORT_W-1:0]   sort_index [SORTED];
  logic [SORTED-1:0]   sort_used;
  logic                sort_open;
  logic                sort_ready;
  logic [1:0]          sort_region;
  logic                sort_insert;
  logic                sort_keep;
  logic [SORTED-1:0]   sort_stay;

  assign sort_insert = write_go && sort_open;
  assign sort_keep   = commit && sort_open && written + {5'd0, write_go} <= 6'(SORTED);

  always_comb begin
    for (int i = 0; i < SORTED; i++) begin
      sort_stay[i] = sort_used[i] && sort_key[i] <= write_edge.y_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_open  <= 1'b0;
      sort_ready <= 1'b0;
      sort_used  <= '0;
    end else begin
      if (sort_keep) begin
        sort_ready <= 1'b1;
      end else if (sort_take) begin
        sort_ready <= 1'b0;
      end

      if (a_move && a_first) begin
        sort_open <= (!sort_ready || sort_take) && !sort_keep;
        sort_used <= '0;
      end else if (sort_keep) begin
        sort_open <= 1'b0;
      end else if (sort_insert) begin
        sort_used <= {sort_used[SORTED-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sort_keep) begin
      sort_region <= write_region;
    end
  end

  // Entries are stored inverted behind a clock gate each, so that a
  // shift is one inverting select from the neighbour's flop output
  for (genvar i = 0; i < SORTED; i++) begin : g_sort
    logic                entry_clk;
    logic [BAND_Y_W-1:0] key_inverted;
    logic [SORT_W-1:0]   index_inverted;

    clock_gate u_sort_gate (
      .clk       (clk),
      .enable    (sort_insert && !sort_stay[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge entry_clk) begin
        key_inverted   <= ~write_edge.y_lower;
        index_inverted <= ~written[SORT_W-1:0];
      end
    end else begin : g_next
      always_ff @(posedge entry_clk) begin
        if (sort_stay[i - 1]) begin
          key_inverted   <= ~write_edge.y_lower;
          index_inverted <= ~written[SORT_W-1:0];
        end else begin
          key_inverted   <= ~sort_key[i - 1];
          index_inverted <= ~sort_index[i - 1];
        end
      end
    end

    assign sort_key[i]   = ~key_inverted;
    assign sort_index[i] = ~index_inverted;
  end

  assign head_sorted = sort_ready && sort_region == read_region;
  always_comb begin
    for (int i = 0; i < SORTED; i++) begin
      head_order[i] = 5'(sort_index[i]);
    end
  end

  // ----------------------------------------------------------------
  // Pair figures
  // ----------------------------------------------------------------
  // The edge list would load the earlier of the two edges first and put
  // the later one after it unless its x, then slope rank, is less, so
  // the entry lists the two in that order.
  function automatic logic [1:0] slant_rank(logic [1:0] slant);
    case (slant)
      SLANT_LEFT:  return 2'd0;
      SLANT_RIGHT: return 2'd2;
      default:     return 2'd1;
    endcase
  endfunction

  // A pair figure has no edge 0, so its first edge is the one that a
  // buffer write would take. The second edge's lower and upper y equal
  // the first's.
  /* verilator lint_off UNUSEDSIGNAL */
  edge_record_t        pair_first;
  edge_record_t        pair_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]          pair_first_rank;
  logic [1:0]          pair_second_rank;
  logic                pair_swap;
  pair_figure_t        pair_in;

  assign pair_first = write_edge;

  always_comb begin
    pair_second = '0;
    for (int e = 1; e < 5; e++) begin
      if (b_pending[e]) begin
        pair_second = b_edge[e];
      end
    end
  end

  assign pair_first_rank  = slant_rank(pair_first.slant);
  assign pair_second_rank = slant_rank(pair_second.slant);
  assign pair_swap        = {pair_second.x, pair_second_rank} < {pair_first.x, pair_first_rank};

  assign pair_in.y_lower    = pair_first.y_lower;
  assign pair_in.height     = pair_first.y_upper - pair_first.y_lower;
  assign pair_in.x_left     = pair_swap ? pair_second.x : pair_first.x;
  assign pair_in.x_right    = pair_swap ? pair_first.x : pair_second.x;
  assign pair_in.rank_left  = pair_swap ? pair_second_rank : pair_first_rank;
  assign pair_in.rank_right = pair_swap ? pair_first_rank : pair_second_rank;
  assign pair_in.dose0      = figure_dose0;
  assign pair_in.dose1      = figure_dose1;

  // The head has a register of its own, so that the sweep's adders start
  // from a flop, and the figures behind it wait in a ring of five entries
  // written in place. The kit's flops have an inverted output only, so
  // every entry is stored inverted and the head leaves from its flops.
  //
  // The sweep's take comes late in the cycle, so it reaches only the
  // head's clock gate and the pointers. A push writes the ring slot at
  // the write pointer whenever the head is full, and the head selects
  // the new figure whenever the ring is empty, both whether or not the
  // head is taken in the same cycle.
  localparam int RING   = PAIRS - 1;
  localparam int RING_W = $clog2(RING);

  logic [PAIR_W:0]     pair_count;
  logic                pair_held;
  logic                ring_empty;
  logic                ring_load;
  logic                ring_advance;
  logic [RING_W-1:0]   ring_write;
  logic [RING_W-1:0]   ring_read;
  pair_figure_t        ring_inverted [RING];

  assign pair_room    = pair_count != (PAIR_W + 1)'(PAIRS);
  assign pair_push    = b_valid && b_pair && !b_drop && pair_room;
  assign pair_held    = pair_count != '0;
  assign ring_empty   = pair_count <= (PAIR_W + 1)'(1);
  assign ring_load    = pair_push && pair_held;
  assign ring_advance = ring_load && !(pair_take && ring_empty);

  function automatic logic [RING_W-1:0] ring_next(logic [RING_W-1:0] index);
    return (index == RING_W'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
      ring_write <= '0;
      ring_read  <= '0;
    end else begin
      pair_count <= pair_count + (PAIR_W + 1)'(pair_push) - (PAIR_W + 1)'(pair_take);
      if (ring_advance) begin
        ring_write <= ring_next(ring_write);
      end
      if (pair_take && !ring_empty) begin
        ring_read <= ring_next(ring_read);
      end
    end
  end

  for (genvar k = 0; k < RING; k++) begin : g_ring
    logic         ring_clk;
    pair_figure_t entry_inverted;

    clock_gate u_ring_gate (
      .clk       (clk),
      .enable    (ring_load && ring_write == RING_W'(k)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entry_inverted <= ~pair_in;
    end

    assign ring_inverted[k] = entry_inverted;
  end

  logic                pair_clk;
  pair_figure_t        pair_inverted;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    ((pair_push && !pair_held) || pair_take),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_inverted <= ring_empty ? ~pair_in : ring_inverted[ring_read];
  end

  assign pair = ~pair_inverted;

  // Arrival order, 1 for a pair figure, oldest in entry 0. Four regions,
  // six pairs and a buffer figure read ahead by the sweep fit in sixteen
  // entries. A take pops the order a cycle later, which keeps the sweep's
  // take decode off the order registers, and no figure is offered in
  // between. The offers then come from flops.
  localparam int ORDERS = 16;

  logic [ORDERS-1:0]   order;
  logic [ORDERS-1:0]   order_shifted;
  logic [4:0]          order_count;
  logic [4:0]          order_at;
  logic                order_push;
  logic                order_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_pop <= 1'b0;
    end else begin
      order_pop <= head_take || pair_take;
    end
  end

  assign head_turn  = !order_pop && order_count != 5'd0 && !order[0];
  assign pair_valid = !order_pop && order_count != 5'd0 && order[0];

  assign order_push    = commit || pair_push;
  assign order_at      = order_count - {4'd0, order_pop};
  assign order_shifted = {1'b0, order[ORDERS-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 5'd0;
    end else begin
      order_count <= order_count + {4'd0, order_push} - {4'd0, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDERS; i++) begin
      if (order_push && order_at == 5'(i)) begin
        order[i] <= pair_push;
      end else if (order_pop) begin
        order[i] <= order_shifted[i];
      end
    end
  end

  // ----------------------------------------------------------------
  // Stage B completion
  // ----------------------------------------------------------------
  always_comb begin
    if (b_pair) begin
      b_finish = b_valid && (b_drop || pair_room);
    end else begin
      b_finish = b_valid && pending_after == 5'd0 && (!b_last || b_drop || region_free);
    end
  end

  assign a_move = a_valid && (!b_valid || b_finish);
  assign commit = b_finish && !b_pair && b_last && !b_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      figure_drop <= 1'b0;
    end else begin
      figure_drop <= b_finish && b_last && b_drop;
    end
  end

  // ----------------------------------------------------------------
  // Queue state
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_region  <= 2'd0;
      write_region <= 2'd0;
      queued       <= 3'd0;
    end else begin
      if (release_region) begin
        read_region <= read_region + 2'd1;
      end
      if (commit) begin
        write_region <= write_region + 2'd1;
      end
      queued <= queued + {2'd0, commit} - {2'd0, release_region};
    end
  end

  // A commit can come with the figure's last write
  logic [5:0] commit_count;
  logic       commit_slanted;

  assign commit_count   = written + {5'd0, write_go};
  assign commit_slanted = written_slanted || (write_go && write_edge.slant != SLANT_VERTICAL);

  // Descriptors, one clock gate per region
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic              region_clk;
    logic [DOSE_W-1:0] dose0;
    logic [DOSE_W-1:0] dose1;
    logic [5:0]        count;
    logic              slanted;

    clock_gate u_region_gate (
      .clk       (clk),
      .enable    (commit && write_region == 2'(r)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (region_clk)
    );

    always_ff @(posedge region_clk) begin
      dose0   <= figure_dose0;
      dose1   <= figure_dose1;
      count   <= commit_count;
      slanted <= commit_slanted;
    end

    assign queue_dose0[r]   = dose0;
    assign queue_dose1[r]   = dose1;
    assign queue_count[r]   = count;
    assign queue_slanted[r] = slanted;
  end

  // ----------------------------------------------------------------
  // Vertex buffer port
  // ----------------------------------------------------------------
  // Reads of the sweep take the port first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_chip_enable  <= 1'b0;
      buffer_write_enable <= 1'b0;
    end else begin
      buffer_chip_enable  <= read_valid || write_go;
      buffer_write_enable <= !read_valid && write_go;
    end
  end

  // Address and data are stored inverted, so that the flops drive the
  // macro's pins
  logic [6:0]  address_inverted;
  logic [63:0] data_inverted;

  always_ff @(posedge clk) begin
    address_inverted <= ~(read_valid ? read_address : {write_region, written[4:0]});
    data_inverted    <= ~write_edge;
  end

  assign buffer_address    = ~address_inverted;
  assign buffer_write_data = ~data_inverted;

  assign idle = !a_valid && !b_valid && !in_figure && pair_count == '0 && queued == 3'd0 && !figure_drop && !order_pop;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  // A new band starts only with the lane idle
  assert property (@(posedge clk) disable iff (!rst_n)
    accept && beat_first && !idle |-> beat_context.band_lower[COORD_W-1:0] == band_lower);

  assert property (@(posedge clk) disable iff (!rst_n)
    write_go |-> written < 6'd32);

  assert property (@(posedge clk) disable iff (!rst_n)
    head_release |-> head_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    head_take |-> head_turn);

  assert property (@(posedge clk) disable iff (!rst_n)
    pair_take |-> pair_valid && pair_count != '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    order_count <= 5'(ORDERS));

endmodule
