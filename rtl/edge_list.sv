// ------------------------------------------------------------------
// edge_list.sv   sorted active-edge list of one lane
// ------------------------------------------------------------------

module edge_list
  import frac_pkg::*;
(
  input  logic                clk,
  // Ungated clock for the unit's own gates, which fold in clock_enable
  // so that no gate stands behind the lane's gate
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // Enable of the lane's list gate, decoded by the sweep from its flops.
  // It covers every operation below and may be high without one.
  input  logic                clock_enable,

  // List operations, one per cycle except a clear with a first load.
  // A first load puts the new edge in entry 0 of an empty or cleared
  // list, so it reaches only that entry.
  input  logic                insert,
  input  logic                load_first,
  input  logic                clear,
  input  logic                remove,
  input  logic [COORD_W-1:0]  new_x,
  input  logic [1:0]          new_rank,
  input  logic [BAND_Y_W-1:0] new_y_upper,
  input  logic [BAND_Y_W-1:0] expire_y,

  // Pair walk: a read takes entries 2k and 2k+1 into the walk register,
  // and the take that moves them on writes back their advanced x and
  // marks those that end at expire_y for removal
  input  logic                pair_read,
  input  logic                pair_advance,
  input  logic [3:0]          pair_index,
  input  logic                pair_take,
  input  logic [BAND_Y_W-1:0] height,

  output logic [4:0]          key [MAX_EDGES],

  output logic                walk_valid,
  output logic [1:0]          walk_present,
  output logic [COORD_W-1:0]  walk_x [2],
  output logic [COORD_W-1:0]  walk_x_next [2],
  output logic [1:0]          walk_rank [2],
  output logic [BAND_Y_W-1:0] walk_y_upper [2],
  output logic [1:0]          walk_leaving
);

  localparam int N = MAX_EDGES;

  // Slope rank 0, 1, 2 stands for slope -1, 0, +1.
  //
  // The low five bits of each x are read from the key port itself. A
  // second name on those nets would cost a buffer each in synthesis.
  logic [COORD_W-1:5]  entry_x_high  [N];
  logic [1:0]          entry_rank    [N];
  logic [BAND_Y_W-1:0] entry_y_upper [N];
  logic [N-1:0]        entry_valid;
  logic [N-1:0]        entry_leaving;

  logic                walk_advance;
  logic [3:0]          walk_index;
  logic                write_back;

  assign write_back = walk_valid && pair_take && walk_advance;

  // ----------------------------------------------------------------
  // Insert position
  // ----------------------------------------------------------------
  // stay[i] marks the entries at or below the new edge in x, then slope
  // rank. The list is sorted and packed from entry 0, so stay is a
  // thermometer code and each entry keeps its value, takes its lower
  // neighbour's or takes the new edge.
  logic [N-1:0] stay;
  logic [N-1:0] stay_below;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      stay[i] = entry_valid[i] && ({entry_x_high[i], key[i], entry_rank[i]} <= {new_x, new_rank});
    end
  end

  assign stay_below = {stay[N-2:0], 1'b1};

  // ----------------------------------------------------------------
  // Removal
  // ----------------------------------------------------------------
  // A remove takes out the lowest entry marked as leaving. The prefix OR
  // is written in five levels, since a mapped chain of 32 is too slow.
  logic [N-1:0] leaving_at_or_below;

  always_comb begin
    logic [N-1:0] prefix;
    prefix = entry_valid & entry_leaving;
    for (int span = 1; span < N; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    leaving_at_or_below = prefix;
  end

  // ----------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------
  logic [N-1:0] take_new;
  logic [N-1:0] take_lower;
  logic [N-1:0] take_upper;
  logic [N-1:0] take_walk;
  logic [N-1:0] keep;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      take_new[i]   = (load_first && i == 0) || (insert && !stay[i] && stay_below[i]);
      take_lower[i] = insert && !stay[i] && !stay_below[i];
      take_upper[i] = remove && leaving_at_or_below[i];
      take_walk[i]  = write_back && walk_index == 4'(i / 2);
      keep[i]       = !(take_new[i] || take_lower[i] || take_upper[i] || take_walk[i]);
    end
  end

  // The data selects are one-hot whenever an entry's gate opens, and
  // leave out the insert and first load, which the sweep decodes late.
  // Those two reach the entry gates only.
  logic [N-1:0] pick_x;
  logic [N-1:0] pick_lower;
  logic [N-1:0] pick_upper;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      pick_upper[i] = take_upper[i];
      pick_lower[i] = !take_upper[i] && !write_back && !stay_below[i];
      pick_x[i]     = !take_upper[i] && (write_back || stay_below[i]);
    end
  end

  // A write-back never meets an insert, so it shares the new edge's
  // inputs, one set per side of the pair. It rewrites the slope rank and
  // upper end from the walk register, which lets each entry have one
  // clock gate.
  logic [COORD_W-1:0]  source_x       [2];
  logic [1:0]          source_rank    [2];
  logic [BAND_Y_W-1:0] source_y_upper [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      source_x[side]       = write_back ? walk_x_next[side] : new_x;
      source_rank[side]    = write_back ? walk_rank[side] : new_rank;
      source_y_upper[side] = write_back ? walk_y_upper[side] : new_y_upper;
    end
  end

  logic [COORD_W-1:0]  next_x        [N];
  logic [1:0]          next_rank     [N];
  logic [BAND_Y_W-1:0] next_y_upper  [N];
  logic [N-1:0]        next_leaving;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [COORD_W-1:0]  lower_x;
      logic [1:0]          lower_rank;
      logic [BAND_Y_W-1:0] lower_y_upper;
      logic [COORD_W-1:0]  upper_x;
      logic [1:0]          upper_rank;
      logic [BAND_Y_W-1:0] upper_y_upper;
      logic                lower_leaving;
      logic                upper_leaving;

      lower_x       = (i > 0) ? {entry_x_high[(i + N - 1) % N], key[(i + N - 1) % N]} : '0;
      lower_rank    = (i > 0) ? entry_rank[(i + N - 1) % N] : '0;
      lower_y_upper = (i > 0) ? entry_y_upper[(i + N - 1) % N] : '0;
      upper_x       = (i < N - 1) ? {entry_x_high[(i + 1) % N], key[(i + 1) % N]} : '0;
      upper_rank    = (i < N - 1) ? entry_rank[(i + 1) % N] : '0;
      upper_y_upper = (i < N - 1) ? entry_y_upper[(i + 1) % N] : '0;
      lower_leaving = (i > 0) ? entry_leaving[(i + N - 1) % N] : 1'b0;
      upper_leaving = (i < N - 1) ? entry_leaving[(i + 1) % N] : 1'b0;

      next_x[i]       = ({COORD_W{pick_x[i]}} & source_x[i % 2])
                      | ({COORD_W{pick_lower[i]}} & lower_x)
                      | ({COORD_W{pick_upper[i]}} & upper_x);
      next_rank[i]    = ({2{pick_x[i]}} & source_rank[i % 2])
                      | ({2{pick_lower[i]}} & lower_rank)
                      | ({2{pick_upper[i]}} & upper_rank);
      next_y_upper[i] = ({BAND_Y_W{pick_x[i]}} & source_y_upper[i % 2])
                      | ({BAND_Y_W{pick_lower[i]}} & lower_y_upper)
                      | ({BAND_Y_W{pick_upper[i]}} & upper_y_upper);
      next_leaving[i] = (keep[i] && entry_leaving[i] && !clear)
                      || (take_lower[i] && lower_leaving)
                      || (take_upper[i] && upper_leaving)
                      || (take_walk[i] && walk_leaving[i % 2]);
    end
  end

  // The list is packed from entry 0, so a count of its edges gives the
  // valid entries. A clear keeps only an edge loaded with it.
  logic [5:0] filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled        <= 6'd0;
      entry_leaving <= '0;
    end else begin
      if (clear || load_first) begin
        filled <= {5'd0, load_first};
      end else if (insert) begin
        filled <= filled + 6'd1;
      end else if (remove) begin
        filled <= filled - 6'd1;
      end
      entry_leaving <= next_leaving;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_valid[i] = filled > 6'(i);
    end
  end

  // Each entry behind a clock gate of its own, which leaves the kept
  // value out of the selects.
  //
  // The kit's flops have an inverted output only. Even entries store
  // their value inverted and odd entries as it is, so that every shift
  // select reads its neighbour's flop output without an inverter.
  for (genvar i = 0; i < N; i++) begin : g_entry
    localparam logic INVERT = (i % 2) == 0;

    logic                entry_clk;
    logic [COORD_W-1:0]  x;
    logic [1:0]          rank;
    logic [BAND_Y_W-1:0] y_upper;

    clock_gate u_gate (
      .clk       (free_clk),
      .enable    (clock_enable && (!keep[i])),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      x       <= next_x[i] ^ {COORD_W{INVERT}};
      rank    <= next_rank[i] ^ {2{INVERT}};
      y_upper <= next_y_upper[i] ^ {BAND_Y_W{INVERT}};
    end

    assign entry_x_high[i]  = x[COORD_W-1:5] ^ {(COORD_W - 5){INVERT}};
    assign key[i]           = x[4:0] ^ {5{INVERT}};
    assign entry_rank[i]    = rank ^ {2{INVERT}};
    assign entry_y_upper[i] = y_upper ^ {BAND_Y_W{INVERT}};
  end

  // ----------------------------------------------------------------
  // Pair walk
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (pair_read) begin
      walk_valid <= 1'b1;
    end else if (pair_take) begin
      walk_valid <= 1'b0;
    end
  end

  // The pair's x and upper ends are stored inverted, so that they leave
  // from the flops' outputs
  logic [COORD_W-1:0]  walk_x_inverted       [2];
  logic [BAND_Y_W-1:0] walk_y_upper_inverted [2];

  // The pair is selected by an AND-OR of decoded pair indices, which
  // maps to far fewer cells than an indexed read
  logic [N/2-1:0] pair_select;

  always_comb begin
    for (int k = 0; k < N / 2; k++) begin
      pair_select[k] = pair_index == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_read) begin
      walk_advance <= pair_advance;
      walk_index   <= pair_index;
      for (int side = 0; side < 2; side++) begin
        logic                present;
        logic [COORD_W-1:0]  x;
        logic [1:0]          rank;
        logic [BAND_Y_W-1:0] y_upper;
        present = 1'b0;
        x       = '0;
        rank    = '0;
        y_upper = '0;
        for (int k = 0; k < N / 2; k++) begin
          present = present | (pair_select[k] & entry_valid[2 * k + side]);
          x       = x | ({COORD_W{pair_select[k]}} & {entry_x_high[2 * k + side], key[2 * k + side]});
          rank    = rank | ({2{pair_select[k]}} & entry_rank[2 * k + side]);
          y_upper = y_upper | ({BAND_Y_W{pair_select[k]}} & entry_y_upper[2 * k + side]);
        end
        walk_present[side]          <= present;
        walk_x_inverted[side]       <= ~x;
        walk_rank[side]             <= rank;
        walk_y_upper_inverted[side] <= ~y_upper;
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      walk_x[side]       = ~walk_x_inverted[side];
      walk_y_upper[side] = ~walk_y_upper_inverted[side];
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      walk_leaving[side] = walk_present[side] && walk_y_upper[side] == expire_y;
    end
  end

  // x at the end of the span, one adder a side. A slope of -1 adds the
  // inverted height and a carry.
  logic [COORD_W-1:0] step;

  assign step = {{(COORD_W - BAND_Y_W){1'b0}}, height};

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic               down;
      logic [COORD_W-1:0] offset;
      down              = walk_rank[side] == 2'd0;
      offset            = (walk_rank[side] == 2'd1) ? '0 : step ^ {COORD_W{down}};
      walk_x_next[side] = walk_x[side] + offset + COORD_W'(down);
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  // Entries are packed from entry 0
  assert property (@(posedge clk) disable iff (!rst_n)
    ((entry_valid + 1'b1) & entry_valid) == '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    insert |-> !entry_valid[N-1] && !clear);

  assert property (@(posedge clk) disable iff (!rst_n)
    load_first |-> clear || !entry_valid[0]);

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({insert, load_first | clear, remove, write_back}));

  assert property (@(posedge clk) disable iff (!rst_n)
    pair_read |-> !walk_valid || pair_take);

  assert property (@(posedge clk) disable iff (!rst_n)
    remove |-> |(entry_valid & entry_leaving));

  // Checked on the free clock, since a missing enable stops clk
  assert property (@(posedge free_clk) disable iff (!rst_n)
    (insert || load_first || clear || remove || pair_read || pair_take) |-> clock_enable);

endmodule
