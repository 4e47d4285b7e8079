// ------------------------------------------------------------------
// seam_bank.sv   seam list of one pass and side
// ------------------------------------------------------------------

module seam_bank
  import frac_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Offsets are not used by the list
  /* verilator lint_off UNUSEDSIGNAL */
  input  geometry_t     geometry,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          request_valid,
  output logic          request_ready,
  // The bank field has been used by the crossbar
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_request_t request,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]    shot_valid,
  input  logic [1:0]    shot_ready,
  output piece_t        shot_piece [2],

  input  logic          flush_request,
  output logic          flush_done,
  output logic          merge_event,
  output logic          idle
);

  localparam bit PASS      = BANK[1];
  localparam bit UPPER     = BANK[0];
  localparam int OUT_DEPTH = 2;

  // ----------------------------------------------------------------
  // Entry format
  // ----------------------------------------------------------------
  // An entry keeps the edge that faces the stripe line (the upper edge
  // in an upper list), so the merge test after the SRAM needs no adder.
  typedef struct packed {
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
    logic [SIZE_W-1:0]  width;
  } edge_t;

  typedef struct packed {
    edge_t                  facing;
    logic [SIZE_W-1:0]      height;
    logic [1:0]             slant_left;
    logic [1:0]             slant_right;
    logic [SHOT_DOSE_W-1:0] dose;
    logic                   split;
    logic                   corner;
    logic                   merged;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  function automatic logic signed [2:0] slope(logic [1:0] slant);
    if (slant == SLANT_RIGHT)
      return 3'sd1;
    if (slant == SLANT_LEFT)
      return -3'sd1;
    return 3'sd0;
  endfunction

  // Each side moves by one add whose second operand is negated by
  // inverting it with a carry in at an extra low bit.
  function automatic logic [COORD_W-1:0] side_x(logic [COORD_W-1:0] x, logic [SIZE_W-1:0] height, logic [1:0] slant, logic upwards);
    logic signed [2:0]  step;
    logic [COORD_W-1:0] offset;
    logic               negative;
    // The extra low bit only carries in
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COORD_W:0]   sum;
    /* verilator lint_on UNUSEDSIGNAL */
    step     = upwards ? slope(slant) : -slope(slant);
    negative = step == -3'sd1;
    offset   = (step == 3'sd0) ? '0 : COORD_W'(height);
    sum      = {x, 1'b1} + {offset ^ {COORD_W{negative}}, negative};
    return sum[COORD_W:1];
  endfunction

  function automatic logic [SIZE_W-1:0] far_width(logic [SIZE_W-1:0] width, logic [SIZE_W-1:0] height, logic [1:0] slant_left, logic [1:0] slant_right, logic upwards);
    logic signed [2:0] spread;
    logic [SIZE_W-1:0] offset;
    logic              negative;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SIZE_W:0]   sum;
    /* verilator lint_on UNUSEDSIGNAL */
    spread = slope(slant_right) - slope(slant_left);
    if (!upwards)
      spread = -spread;
    negative = spread < 0;
    case (spread)
      3'sd1, -3'sd1: offset = height;
      3'sd2, -3'sd2: offset = {height[SIZE_W-2:0], 1'b0};
      default:       offset = '0;
    endcase
    sum = {width, 1'b1} + {offset ^ {SIZE_W{negative}}, negative};
    return sum[SIZE_W:1];
  endfunction

  function automatic edge_t edge_above(edge_t lower, logic [SIZE_W-1:0] height, logic [1:0] slant_left, logic [1:0] slant_right);
    edge_t upper;
    upper.x     = side_x(lower.x, height, slant_left, 1'b1);
    upper.y     = lower.y + COORD_W'(height);
    upper.width = far_width(lower.width, height, slant_left, slant_right, 1'b1);
    return upper;
  endfunction

  function automatic edge_t edge_below(edge_t upper, logic [SIZE_W-1:0] height, logic [1:0] slant_left, logic [1:0] slant_right);
    edge_t lower;
    lower.x     = side_x(upper.x, height, slant_left, 1'b0);
    lower.y     = upper.y - COORD_W'(height);
    lower.width = far_width(upper.width, height, slant_left, slant_right, 1'b0);
    return lower;
  endfunction

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  // Full flags
  logic [SEAM_ENTRIES-1:0] entry_full;
  logic [15:0]             group_full;
  logic [3:0]              first_group;
  logic [3:0]              look_group;
  logic [15:0]             group_bits;
  logic                    any_full;

  // Flush
  logic                    flush_pending;
  logic                    flush_active;
  logic                    flush_start;
  logic                    flush_find;
  logic                    flush_issue;
  logic                    flush_finish;
  logic                    flush_index_valid;
  logic [7:0]              flush_index;
  logic [15:0]             scan_bits;
  logic [3:0]              scan_group;
  logic [3:0]              scan_lowest;
  logic [15:0]             scan_rest;
  logic                    scan_take;
  logic                    scan_load;

  // Port
  logic                    accept;
  logic                    read_issue;
  logic                    ram_enable;
  logic                    ram_write;
  logic [7:0]              ram_address;
  logic [127:0]            ram_write_data;
  logic [63:0]             ram_read_low;
  // The top 32 bits of the high macro are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             ram_read_high;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t                  ram_word;

  // Read stage
  logic                    read_valid;
  logic                    read_flush;
  logic                    read_merge;
  logic [7:0]              read_entry;
  piece_t                  read_piece;
  logic                    read_fallback_pass;
  piece_t                  read_fallback;
  edge_t                   read_lower;
  logic                    read_moves;
  logic                    read_open;
  logic [7:0]              issue_entry;
  logic [7:0]              next_head_entry;
  logic [7:0]              next_tail_entry;
  logic                    read_forward_newer;
  logic                    read_forward_older;
  entry_t                  read_held;
  logic                    read_held_valid;

  // Decision stage
  logic                    decide_valid;
  logic                    decide_flush;
  logic                    decide_merge;
  logic [7:0]              decide_entry;
  piece_t                  decide_piece;
  edge_t                   decide_lower;
  edge_t                   decide_upper;
  entry_t                  decide_held;
  edge_t                   decide_held_lower;
  logic                    decide_held_valid;
  logic                    decide_hold;
  logic                    decide_stall;
  logic                    decide_moves;
  edge_t                   decide_facing;
  edge_t                   decide_far;
  logic [SIZE_W:0]         merged_height;
  logic                    merge_fits;
  logic                    merge_height_ok;
  logic                    merge_ok;
  logic                    decide_write;
  entry_t                  decide_word;
  logic                    decide_shot;
  logic                    decide_shot_pass;
  piece_t                  decide_shot_piece;

  // Write-back buffer, head oldest
  logic [1:0]              writeback_valid;
  logic [7:0]              head_entry;
  entry_t                  head_word;
  entry_t                  head_inverted;
  logic [7:0]              tail_entry;
  entry_t                  tail_word;
  entry_t                  tail_inverted;
  logic                    writeback_pop;
  logic [1:0]              writeback_kept;
  logic [1:0]              writeback_load;
  logic [1:0]              writeback_clk;

  // Shot queue, slot 0 oldest
  logic [OUT_DEPTH-1:0]    out_valid;
  logic                    out_pass;
  piece_t                  out_piece;
  logic                    out_pop;
  logic [1:0]              out_kept;
  logic [OUT_DEPTH-1:0]    out_load;
  logic [OUT_DEPTH-1:0]    out_clk;

  // Next state of the control flags
  logic                    read_valid_next;
  logic                    decide_valid_next;
  logic [1:0]              writeback_valid_next;
  logic [OUT_DEPTH-1:0]    out_valid_next;
  logic                    flush_pending_next;
  logic                    flush_active_next;
  logic [2:0]              in_flight_next;

  logic                    read_clk;
  logic                    decide_clk;

  // ----------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------
  // Each request in flight may still write once and send one shot, so
  // a request is taken only when both queues keep a slot for it. Ready
  // is registered from the next state, which keeps the crossbar and
  // the lanes clear of this bank's logic.
  //
  // No request is taken in the cycle after a request. The read stage
  // then still holds a request while it is decided, and no newer
  // request reads its entry before it reaches the write-back buffer.
  assign in_flight_next = 3'(read_valid_next) + 3'(decide_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_ready <= 1'b0;
    else
      request_ready <= !flush_pending_next
                    && !flush_active_next
                    && !accept
                    && in_flight_next + 3'(writeback_valid_next[0]) + 3'(writeback_valid_next[1]) <= 3'd2
                    && in_flight_next + 3'(out_valid_next[0]) + 3'(out_valid_next[1]) <= 3'd1;
  end

  assign accept = request_valid && request_ready;

  // ----------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------
  assign read_issue = accept || flush_issue;

  // Reads first, writes from the oldest buffer slot in free cycles
  assign writeback_pop = writeback_valid[0] && !read_issue;
  assign ram_enable    = read_issue || writeback_valid[0];
  assign ram_write     = writeback_pop;

  always_comb begin
    ram_address = head_entry;
    if (flush_issue)
      ram_address = flush_index;
    if (accept)
      ram_address = request.entry;
  end

  assign ram_write_data = 128'(head_word);

  sram_256x64 u_ram_lo (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[63:0]),
    .read_data    (ram_read_low)
  );

  sram_256x64 u_ram_hi (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[127:64]),
    .read_data    (ram_read_high)
  );

  assign ram_word = entry_t'({ram_read_high[ENTRY_W-65:0], ram_read_low});

  // ----------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------
  assign read_moves = read_valid && !decide_stall;
  assign read_open  = !read_valid || !decide_stall;

  clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  assign issue_entry = accept ? request.entry : flush_index;

  // Forwarding sources for the entry being read, chosen a cycle early
  // from the next state of the decision stage and the buffer, so that
  // only the SRAM data is late in the read stage
  assign next_head_entry = writeback_load[0] ? (writeback_valid[1] ? tail_entry : decide_entry) : head_entry;
  assign next_tail_entry = writeback_load[1] ? decide_entry : tail_entry;

  always_ff @(posedge read_clk) begin
    read_flush          <= !accept;
    read_merge          <= accept && request.merge;
    read_entry          <= issue_entry;
    read_piece          <= request.piece;
    read_fallback_pass  <= request.fallback_pass;
    read_fallback       <= request.fallback;
    read_forward_newer  <= writeback_valid_next[1] && next_tail_entry == issue_entry;
    read_forward_older  <= writeback_valid_next[0] && next_head_entry == issue_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_valid_next;
  end

  assign read_valid_next = read_issue || (read_valid && !read_moves);

  assign read_lower = '{x: read_piece.x_left, y: read_piece.y_bottom, width: read_piece.width_bottom};

  // Entry as left by every older request, newest source first
  always_comb begin
    read_held = ram_word;
    if (read_forward_older)
      read_held = head_word;
    if (read_forward_newer)
      read_held = tail_word;

    read_held_valid = group_bits[read_entry[3:0]];
  end

  // ----------------------------------------------------------------
  // Decision stage
  // ----------------------------------------------------------------
  // A flushed shot waits here while the shot queue is full. The read
  // stage then holds too, and the SRAM keeps its read data because no
  // other access is made during a flush.
  assign decide_stall = decide_valid && decide_flush && out_valid[OUT_DEPTH-1];
  assign decide_moves = decide_valid && !decide_stall;

  clock_gate u_gate_decide (
    .clk       (clk),
    .enable    (read_moves),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_flush      <= read_flush;
    decide_upper      <= edge_above(read_lower, read_piece.height, read_piece.slant_left, read_piece.slant_right);
    decide_held       <= read_held;
    decide_held_valid <= read_held_valid;
  end

  assign decide_valid_next = read_moves || decide_stall;

  // Request fields, still in the read stage
  assign decide_merge = read_merge;
  assign decide_entry = read_entry;
  assign decide_piece = read_piece;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= decide_valid_next;
  end

  // Merge test
  always_comb begin
    decide_hold   = !decide_flush && !decide_merge;
    decide_lower  = '{x: decide_piece.x_left, y: decide_piece.y_bottom, width: decide_piece.width_bottom};
    decide_facing = UPPER ? decide_upper : decide_lower;
    decide_far    = UPPER ? decide_lower : decide_upper;
    merged_height = (SIZE_W + 1)'(decide_held.height) + (SIZE_W + 1)'(decide_piece.height);

    merge_fits = decide_held.facing == decide_far
              && decide_held.dose == decide_piece.dose
              && decide_held.slant_left == decide_piece.slant_left
              && decide_held.slant_right == decide_piece.slant_right;

    merge_height_ok = merged_height >= (SIZE_W + 1)'(geometry.sliver)
                   && merged_height <= (SIZE_W + 1)'(geometry.max_shot);

    merge_ok     = decide_valid && decide_merge && decide_held_valid && merge_fits && merge_height_ok;
    decide_write = decide_valid && (decide_hold || merge_ok);
  end

  // New entry word
  always_comb begin
    decide_word.facing      = decide_facing;
    decide_word.height      = decide_piece.height;
    decide_word.slant_left  = decide_piece.slant_left;
    decide_word.slant_right = decide_piece.slant_right;
    decide_word.dose        = decide_piece.dose;
    decide_word.split       = decide_piece.split;
    decide_word.corner      = decide_piece.corner;
    decide_word.merged      = decide_piece.merged;
    if (decide_merge) begin
      decide_word.height = merged_height[SIZE_W-1:0];
      decide_word.split  = decide_held.split;
      decide_word.corner = decide_held.corner;
      decide_word.merged = 1'b1;
    end
  end

  // Displaced, flushed or fallback shot
  assign decide_held_lower = UPPER ? edge_below(decide_held.facing, decide_held.height, decide_held.slant_left, decide_held.slant_right)
                                   : decide_held.facing;

  always_comb begin
    decide_shot                    = decide_valid && (decide_flush || (decide_hold && decide_held_valid) || (decide_merge && !merge_ok));
    decide_shot_pass               = PASS;
    decide_shot_piece.x_left       = decide_held_lower.x;
    decide_shot_piece.y_bottom     = decide_held_lower.y;
    decide_shot_piece.width_bottom = decide_held_lower.width;
    decide_shot_piece.height       = decide_held.height;
    decide_shot_piece.slant_left   = decide_held.slant_left;
    decide_shot_piece.slant_right  = decide_held.slant_right;
    decide_shot_piece.dose         = decide_held.dose;
    decide_shot_piece.split        = decide_held.split;
    decide_shot_piece.corner       = decide_held.corner;
    decide_shot_piece.merged       = decide_held.merged;
    if (decide_merge) begin
      decide_shot_pass  = read_fallback_pass;
      decide_shot_piece = read_fallback;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_event <= 1'b0;
    else
      merge_event <= merge_ok;
  end

  // ----------------------------------------------------------------
  // Write-back buffer
  // ----------------------------------------------------------------
  // A slot is loaded whenever the decision could write into it, and
  // only its valid bit waits for the merge result.
  assign writeback_kept    = 2'(writeback_valid[0]) + 2'(writeback_valid[1]) - 2'(writeback_pop);
  assign writeback_load[0] = (writeback_pop && writeback_valid[1])
                          || (decide_valid && !decide_flush && writeback_kept == 2'd0);
  assign writeback_load[1] = decide_valid && !decide_flush && writeback_kept == 2'd1;

  for (genvar slot = 0; slot < 2; slot++) begin : g_writeback
    clock_gate u_gate (
      .clk       (clk),
      .enable    (writeback_load[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (writeback_clk[slot])
    );
  end

  // The head loads from the tail whenever the tail is full, which
  // keeps the pop out of this select.
  //
  // The kit's flops have an inverted output only, so words that go
  // straight to the SRAM or to the ports are stored inverted, which
  // saves an inverter on every bit.
  always_ff @(posedge writeback_clk[0]) begin
    if (writeback_valid[1]) begin
      head_entry    <= tail_entry;
      head_inverted <= tail_inverted;
    end
    else begin
      head_entry    <= decide_entry;
      head_inverted <= ~decide_word;
    end
  end

  always_ff @(posedge writeback_clk[1]) begin
    tail_entry    <= decide_entry;
    tail_inverted <= ~decide_word;
  end

  assign head_word = ~head_inverted;
  assign tail_word = ~tail_inverted;

  assign writeback_valid_next[0] = writeback_kept != 2'd0 || decide_write;
  assign writeback_valid_next[1] = writeback_kept == 2'd2 || (writeback_kept == 2'd1 && decide_write);

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_valid <= '0;
    else begin
      writeback_valid <= writeback_valid_next;
    end
  end

  // ----------------------------------------------------------------
  // Shot queue
  // ----------------------------------------------------------------
  assign out_pop  = out_valid[0] && shot_ready[out_pass];
  assign out_kept = 2'(out_valid[0]) + 2'(out_valid[1]) - 2'(out_pop);

  for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_out
    logic   shift_in;
    logic   pass;
    piece_t piece_inverted;

    assign out_load[slot] = shift_in || (decide_moves && out_kept == 2'(slot));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (out_load[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (out_clk[slot])
    );

    if (slot < OUT_DEPTH - 1) begin : g_shift
      assign shift_in = out_pop && out_valid[slot+1];

      always_ff @(posedge out_clk[slot]) begin
        if (out_valid[slot+1]) begin
          pass           <= g_out[slot+1].pass;
          piece_inverted <= g_out[slot+1].piece_inverted;
        end
        else begin
          pass           <= decide_shot_pass;
          piece_inverted <= ~decide_shot_piece;
        end
      end
    end
    else begin : g_last
      assign shift_in = 1'b0;

      always_ff @(posedge out_clk[slot]) begin
        pass           <= decide_shot_pass;
        piece_inverted <= ~decide_shot_piece;
      end
    end

    assign out_valid_next[slot] = out_kept > 2'(slot) || (out_kept == 2'(slot) && decide_moves && decide_shot);

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_valid[slot] <= 1'b0;
      else
        out_valid[slot] <= out_valid_next[slot];
    end
  end

  assign out_pass  = g_out[0].pass;
  assign out_piece = ~g_out[0].piece_inverted;

  assign shot_valid[0] = out_valid[0] && out_pass == 1'b0;
  assign shot_valid[1] = out_valid[0] && out_pass == 1'b1;
  assign shot_piece[0] = out_piece;
  assign shot_piece[1] = out_piece;

  // ----------------------------------------------------------------
  // Full flags
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_full <= '0;
    else begin
      if (decide_valid && decide_hold)
        entry_full[decide_entry] <= 1'b1;
      if (scan_load)
        entry_full[16*first_group +: 16] <= '0;
    end
  end

  function automatic logic [3:0] lowest_set(logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (bits[i])
        index = 4'(i);
    return index;
  endfunction

  always_comb begin
    for (int group = 0; group < 16; group++)
      group_full[group] = |entry_full[16*group +: 16];
  end

  // Requests are never read during a flush, so the flush scan and the
  // read stage share one group select.
  assign first_group = lowest_set(group_full);
  assign look_group  = flush_active ? first_group : read_entry[7:4];
  assign group_bits  = entry_full[16*look_group +: 16];
  assign any_full    = |group_full;

  // ----------------------------------------------------------------
  // Flush
  // ----------------------------------------------------------------
  // Requests in flight finish first. The full flags are then taken
  // sixteen at a time into a scan register, which gives one entry per
  // cycle in index order while the shot queue has room. The next group
  // is loaded in the cycle that takes the last entry of the current one.
  assign flush_start  = flush_pending && !read_valid && !decide_valid && !writeback_valid[0];
  assign flush_find   = flush_active && (!flush_index_valid || flush_issue);
  assign flush_issue  = flush_active && flush_index_valid && read_open;
  assign flush_finish = flush_active && !flush_index_valid && scan_bits == '0 && !any_full
                     && !read_valid && !decide_valid && !out_valid[0];

  assign flush_pending_next = (flush_pending || flush_request) && !flush_start;
  assign flush_active_next  = flush_start || (flush_active && !flush_finish);

  assign scan_lowest = lowest_set(scan_bits);
  assign scan_take   = flush_find && scan_bits != '0;
  assign scan_load   = flush_active && any_full && (scan_take ? scan_rest == '0 : scan_bits == '0);

  always_comb begin
    scan_rest              = scan_bits;
    scan_rest[scan_lowest] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending     <= 1'b0;
      flush_active      <= 1'b0;
      flush_index_valid <= 1'b0;
      flush_done        <= 1'b0;
      scan_bits         <= '0;
    end
    else begin
      flush_pending <= flush_pending_next;
      flush_active  <= flush_active_next;
      flush_done    <= flush_finish;
      if (flush_find)
        flush_index_valid <= scan_bits != '0;
      if (scan_load)
        scan_bits <= group_bits;
      else if (scan_take)
        scan_bits <= scan_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_find)
      flush_index <= {scan_group, scan_lowest};
    if (scan_load)
      scan_group <= first_group;
  end

  assign idle = !read_valid
             && !decide_valid
             && !writeback_valid[0]
             && !out_valid[0]
             && !flush_pending
             && !flush_active;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    !(writeback_kept == 2'd2 && decide_write));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && !read_flush && decide_valid && decide_merge));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(out_kept == 2'(OUT_DEPTH) && decide_moves && decide_shot));

  assert property (@(posedge clk) disable iff (!rst_n)
    decide_valid && !decide_flush |-> !$past(read_issue));

  assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && !read_flush |-> !flush_active);

  // Idle-bank sliver bound. Cycle 1 is the lane's request register and
  // cycle 2 the crossbar register, where this bank accepts. The read
  // (3) and the decision (4) follow. In cycle 5 the merged entry is in
  // the write-back stage, or the fallback shot is offered, and the
  // merger registers that shot at the end of cycle 5, which makes 6.
  // The SRAM write itself lands in cycle 5 unless a later read takes
  // the port, since reads come first.
  logic sliver_on_idle;

  assign sliver_on_idle = accept && request.merge && idle;

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(sliver_on_idle, 3) |->
      (merge_event && writeback_valid[0] && head_entry == $past(request.entry, 3) && head_word.merged)
      || (shot_valid[$past(request.fallback_pass, 3)] && out_piece == $past(request.fallback, 3)));

endmodule
