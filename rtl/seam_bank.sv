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
  input  seam_request_t request,

  output logic [1:0]    shot_valid,
  input  logic [1:0]    shot_ready,
  output piece_t        shot_piece [2],

  input  logic          flush_request,
  output logic          flush_done,
  output logic          merge_event,
  output logic          settled,
  output logic          idle
);

  localparam bit PASS   = BANK[1];
  localparam bit UPPER  = BANK[0];
  localparam int GROUPS = SEAM_ENTRIES / 16;

  // ----------------------------------------------------------------
  // Entry format
  // ----------------------------------------------------------------
  // An entry is the held piece itself, with its lower edge. The merge
  // test checks that the upper edge of the lower piece is the lower edge
  // of the upper one without an adder after the SRAM. It takes each of
  // x, y and width as a value that moves by a step, to == from + step or
  // to == from - step, in carry-save form: with same = ~(from ^ to), the
  // bits same ^ step and the carries into them, step where same is set
  // and from ^ down elsewhere, must differ in every position.
  function automatic logic moves_coord(logic [COORD_W-1:0] from, logic [COORD_W-1:0] to, logic [COORD_W-1:0] step,
                                       logic down);
    logic [COORD_W-1:0] same;
    logic [COORD_W-1:0] carry;
    same  = ~(from ^ to);
    carry = {(same[COORD_W-2:0] & step[COORD_W-2:0]) | (~same[COORD_W-2:0] & (from[COORD_W-2:0] ^ {(COORD_W-1){down}})), 1'b0};
    return &((same ^ step) ^ carry);
  endfunction

  function automatic logic moves_size(logic [SIZE_W-1:0] from, logic [SIZE_W-1:0] to, logic [SIZE_W-1:0] step,
                                      logic down);
    logic [SIZE_W-1:0] same;
    logic [SIZE_W-1:0] carry;
    same  = ~(from ^ to);
    carry = {(same[SIZE_W-2:0] & step[SIZE_W-2:0]) | (~same[SIZE_W-2:0] & (from[SIZE_W-2:0] ^ {(SIZE_W-1){down}})), 1'b0};
    return &((same ^ step) ^ carry);
  endfunction

  function automatic logic signed [2:0] slope(logic [1:0] slant);
    if (slant == SLANT_RIGHT)
      return 3'sd1;
    if (slant == SLANT_LEFT)
      return -3'sd1;
    return 3'sd0;
  endfunction

  // The upper edge of the lower piece is the lower edge of the upper one.
  // The slants are the request's, which the merge test checks against
  // the entry's, so only the height and the edges wait for the SRAM. Only
  // the edges of the pieces are read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic meets_above(piece_t lower, piece_t upper, logic [1:0] slant_left, logic [1:0] slant_right,
                                       logic [SIZE_W-1:0] height);
  /* verilator lint_on UNUSEDSIGNAL */
    logic signed [2:0] left;
    logic signed [2:0] spread;
    logic [SIZE_W-1:0] widen;
    left   = slope(slant_left);
    spread = slope(slant_right) - left;
    case (spread)
      3'sd1, -3'sd1: widen = height;
      3'sd2, -3'sd2: widen = {height[SIZE_W-2:0], 1'b0};
      default:       widen = '0;
    endcase
    return moves_coord(lower.y_bottom, upper.y_bottom, COORD_W'(height), 1'b0)
        && moves_coord(lower.x_left, upper.x_left, (left == 3'sd0) ? '0 : COORD_W'(height), left < 0)
        && moves_size(lower.width_bottom, upper.width_bottom, widen, spread < 0);
  endfunction

  // Merge test of a request against an entry word: same dose and slants,
  // shared edge, and a merged height from the sliver bound to the largest
  // shot. The height bounds arrive with the sliver's own height taken
  // off, so the entry's height is compared without an adder. An upper-side sliver
  // lies above its held shot, a lower-side one below.
  function automatic logic merges(piece_t entry, piece_t sliver_piece, logic [SIZE_W:0] floor,
                                  logic [SIZE_W:0] ceiling);
    logic fits;
    logic touch;
    fits   = entry.dose == sliver_piece.dose
          && entry.slant_left == sliver_piece.slant_left
          && entry.slant_right == sliver_piece.slant_right;
    touch  = UPPER ? meets_above(entry, sliver_piece, sliver_piece.slant_left, sliver_piece.slant_right, entry.height)
                   : meets_above(sliver_piece, entry, sliver_piece.slant_left, sliver_piece.slant_right, sliver_piece.height);
    return fits && touch
        && $signed({1'b0, entry.height}) >= $signed(floor)
        && $signed({1'b0, entry.height}) <= $signed(ceiling);
  endfunction

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  // Full flags
  logic [GROUPS-1:0][15:0] entry_full;
  logic [GROUPS-1:0]       group_full;
  logic [3:0]              look_group;
  logic [15:0]             group_bits;
  logic [GROUPS-1:0]       group_set;
  logic [GROUPS-1:0]       group_clk;

  // Flush
  logic                    flush_pending;
  logic                    flush_active;
  logic                    flush_start;
  logic                    flush_issue;
  logic                    flush_finish;
  logic                    flush_index_valid;
  logic                    flush_word_valid;
  logic                    flush_capture;
  logic [7:0]              flush_index;
  logic                    flush_clear;
  logic [GROUPS-1:0]       groups_left;
  logic                    groups_remain;
  logic [3:0]              next_group;
  logic [15:0]             scan_bits;
  logic [3:0]              scan_group;
  logic [3:0]              scan_lowest;
  logic [15:0]             scan_rest;
  logic                    scan_take;
  logic                    scan_load;
  logic                    scan_started;

  // Port
  logic                    accept;
  logic                    read_issue;
  logic                    write_issue;
  logic                    ram_enable;
  logic [7:0]              ram_address;
  logic [127:0]            ram_write_data;
  logic [63:0]             ram_read_low;
  // The top 32 bits of the high macro are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             ram_read_high;
  /* verilator lint_on UNUSEDSIGNAL */
  piece_t                  ram_word;

  // Request, held from its read through its decision
  logic                    read_valid;
  logic                    decide_valid;
  logic                    held_merge;
  logic [7:0]              held_entry;
  piece_t                  held_piece;
  logic                    held_fallback_pass;
  logic                    held_fallback_split;
  logic                    held_fallback_corner;
  logic                    held_forward_slot;
  logic                    held_forward_decision;
  logic                    forward_select;
  logic                    forward_match;
  logic [SIZE_W:0]         floor_next;
  logic [SIZE_W:0]         ceiling_next;
  logic [SIZE_W:0]         height_floor;
  logic [SIZE_W:0]         height_ceiling;
  logic [7:0]              issue_entry;
  logic                    request_clk;

  // Decision
  piece_t                  entry_word;
  logic                    entry_valid;
  logic                    decide_hold;
  logic                    decide_full;
  logic                    merge_match;
  logic [SIZE_W-1:0]       merged_height;
  logic                    merge_ok;
  logic                    decide_write;
  piece_t                  decide_word;
  logic                    decide_shot;
  logic                    decide_shot_pass;
  piece_t                  decide_shot_piece;

  // Write-back slot
  logic                    writeback_valid;
  logic [7:0]              writeback_entry;
  piece_t                  writeback_word;
  piece_t                  writeback_inverted;
  logic                    writeback_load;
  logic                    writeback_clk;

  // Shot queue
  logic [1:0]              slot_valid;
  logic [1:0]              slot_pass;
  piece_t                  slot_inverted [2];
  logic [1:0]              slot_load;
  logic                    write_slot;
  logic                    read_slot;
  logic                    head_valid;
  logic                    head_pass;
  piece_t                  out_piece;
  logic                    out_pop;
  logic                    queue_empty;
  logic                    kept_none;
  logic                    kept_one;
  logic                    request_room;

  logic                    flush_pending_next;
  logic                    flush_active_next;

  // ----------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------
  // A request is taken only when its decision will find a free entry in
  // the shot queue, so that no decision ever waits. The bound counts the
  // shots kept after this cycle's pop and one more for a decision in this
  // cycle or the next, whatever the merge result. Ready is registered from
  // the next state, which keeps the crossbar and the lanes clear of this
  // bank's logic.
  //
  // No request is read in the cycle after a read. The SRAM's read data
  // then holds until the decision, a write waits at most one cycle, and
  // the next decision finds the write-back slot free.
  assign kept_none    = queue_empty || (slot_valid != 2'b11 && out_pop);
  assign kept_one     = slot_valid != 2'b11 || out_pop;
  assign request_room = (decide_valid || read_valid) ? kept_none : kept_one;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_ready <= 1'b0;
    else
      request_ready <= !flush_pending_next && !flush_active_next && !read_issue && request_room;
  end

  assign accept = request_valid && request_ready;

  // ----------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------
  assign read_issue  = accept || flush_issue;
  assign issue_entry = accept ? request.entry : flush_index;

  // Reads first, the write-back slot in a free cycle
  assign write_issue = writeback_valid && !read_issue;
  assign ram_enable  = read_issue || writeback_valid;
  assign ram_address = read_issue ? issue_entry : writeback_entry;

  assign ram_write_data = 128'(writeback_word);

  sram_256x64 u_ram_lo (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_issue),
    .address      (ram_address),
    .write_data   (ram_write_data[63:0]),
    .read_data    (ram_read_low)
  );

  sram_256x64 u_ram_hi (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_issue),
    .address      (ram_address),
    .write_data   (ram_write_data[127:64]),
    .read_data    (ram_read_high)
  );

  assign ram_word = piece_t'({ram_read_high[PIECE_W-65:0], ram_read_low});

  // ----------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------
  // The read data of an entry is stale when the decision in progress or
  // the write-back slot is about to change it. The slot then holds the
  // newer word at this request's decision. Whether the decision in
  // progress writes is read from the slot's valid bit in the next cycle,
  // which keeps the merge test out of the issue cycle.

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (read_issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_merge           <= accept && request.merge;
    held_entry           <= issue_entry;
    held_piece           <= request.piece;
    held_fallback_pass   <= request.fallback_pass;
    held_fallback_split  <= request.fallback_split;
    held_fallback_corner <= request.fallback_corner;
    held_forward_slot     <= writeback_valid && writeback_entry == issue_entry;
    held_forward_decision <= decide_valid && held_entry == issue_entry;
  end

  // The slot's word, the request and the full flags are all final in the
  // read cycle, since no decision falls in it. The merge test on the
  // slot's word, the height bounds and the flag lookup are made there and
  // registered, so that the decision has only the SRAM's word to test.
  // A difference of two sizes fits SIZE_W + 1 bits signed, so the bounds
  // carry one sign bit and no copy of it.
  assign floor_next   = (SIZE_W + 1)'(geometry.sliver) - (SIZE_W + 1)'(held_piece.height);
  assign ceiling_next = (SIZE_W + 1)'(geometry.max_shot) - (SIZE_W + 1)'(held_piece.height);

  // A flush takes the SRAM's word without forwarding, so the select is
  // cleared when the flush starts.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      forward_select <= held_forward_slot || (held_forward_decision && writeback_valid);
      forward_match  <= merges(writeback_word, held_piece, floor_next, ceiling_next);
      height_floor   <= floor_next;
      height_ceiling <= ceiling_next;
      decide_full    <= group_bits[held_entry[3:0]];
    end else if (flush_start) begin
      forward_select <= 1'b0;
    end
  end

  // Only requests pass the read and decision stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid   <= accept;
      decide_valid <= read_valid;
    end
  end

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------
  // The entry as left by every older request
  assign entry_word  = forward_select ? writeback_word : ram_word;
  assign entry_valid = decide_full;

  assign decide_hold = !held_merge;

  always_comb begin
    merged_height = entry_word.height + held_piece.height;
    merge_match   = forward_select ? forward_match : merges(ram_word, held_piece, height_floor, height_ceiling);
    merge_ok      = decide_valid && held_merge && entry_valid && merge_match;
    decide_write  = (decide_valid && decide_hold) || merge_ok;
  end

  // New entry word. An upper-side merge keeps the held lower edge, and a
  // lower-side merge takes the sliver's.
  always_comb begin
    decide_word = held_piece;
    if (held_merge) begin
      if (UPPER) begin
        decide_word.x_left       = entry_word.x_left;
        decide_word.y_bottom     = entry_word.y_bottom;
        decide_word.width_bottom = entry_word.width_bottom;
      end
      decide_word.height = merged_height;
      decide_word.split  = entry_word.split;
      decide_word.corner = entry_word.corner;
      decide_word.merged = 1'b1;
    end
  end

  // Displaced, flushed or fallback shot. A flush read loads no merge flag,
  // so its word leaves as the entry itself.
  always_comb begin
    decide_shot       = decide_valid && ((decide_hold && entry_valid) || (held_merge && !merge_ok));
    decide_shot_pass  = PASS;
    decide_shot_piece = entry_word;
    if (held_merge) begin
      decide_shot_pass         = held_fallback_pass;
      decide_shot_piece        = held_piece;
      decide_shot_piece.split  = held_fallback_split;
      decide_shot_piece.corner = held_fallback_corner;
      decide_shot_piece.merged = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_event <= 1'b0;
    else
      merge_event <= merge_ok;
  end

  // ----------------------------------------------------------------
  // Write-back slot
  // ----------------------------------------------------------------
  // The slot is loaded whenever the decision could write, and only its
  // valid bit waits for the merge result. It keeps its word after the
  // write, for a request that read the entry before it.
  assign writeback_load = decide_valid;

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  // The kit's flops have an inverted output only, so the word that goes
  // to the SRAM is stored inverted, which saves an inverter on every bit.
  always_ff @(posedge writeback_clk) begin
    writeback_entry    <= held_entry;
    writeback_inverted <= ~decide_word;
  end

  assign writeback_word = ~writeback_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= decide_write || (writeback_valid && !write_issue);
  end

  // ----------------------------------------------------------------
  // Shot queue
  // ----------------------------------------------------------------
  // Two entries in turn. A decision loads the entry at the write slot,
  // which is free, and only the valid bit waits for the decision. The pop
  // moves the read slot and clears its valid bit, and reaches nothing
  // else. Stored inverted for the same reason as the write-back slot.
  assign head_valid  = slot_valid[read_slot];
  assign head_pass   = slot_pass[read_slot];
  assign out_piece   = ~slot_inverted[read_slot];
  assign out_pop     = head_valid && shot_ready[head_pass];
  assign queue_empty = slot_valid == 2'b00;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic   slot_clk;
    logic   valid;
    logic   pass;
    piece_t inverted;

    assign slot_load[slot] = (decide_valid || flush_capture) && write_slot == 1'(slot);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pass     <= decide_shot_pass;
      inverted <= ~decide_shot_piece;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else if ((decide_shot || flush_capture) && write_slot == 1'(slot))
        valid <= 1'b1;
      else if (out_pop && read_slot == 1'(slot))
        valid <= 1'b0;
    end

    assign slot_valid[slot]    = valid;
    assign slot_pass[slot]     = pass;
    assign slot_inverted[slot] = inverted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (decide_shot || flush_capture)
        write_slot <= !write_slot;
      if (out_pop)
        read_slot <= !read_slot;
    end
  end

  assign shot_valid[0] = head_valid && head_pass == 1'b0;
  assign shot_valid[1] = head_valid && head_pass == 1'b1;
  assign shot_piece[0] = out_piece;
  assign shot_piece[1] = out_piece;

  // ----------------------------------------------------------------
  // Full flags
  // ----------------------------------------------------------------
  // One gate for each group of sixteen, opened by a hold into the group,
  // by the end of a flush, which empties every list at once, or by the
  // reset. The flags are stored as empty flags, so that the flops'
  // inverted outputs give the full flags that every reader takes.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_set[group] = decide_valid && decide_hold && held_entry[7:4] == 4'(group);
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [15:0] empty;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (group_set[group] || flush_clear),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );

    always_ff @(posedge group_clk[group]) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        empty[bit_index] <= !rst_n || flush_clear || (empty[bit_index] && held_entry[3:0] != 4'(bit_index));
      end
    end

    assign entry_full[group] = ~empty;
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
    for (int group = 0; group < GROUPS; group++)
      group_full[group] = |entry_full[group];
  end

  // Requests are never decided during a flush, so the flush scan and the
  // decision share one group select.
  assign look_group = flush_active ? next_group : held_entry[7:4];
  assign group_bits = entry_full[look_group];

  // ----------------------------------------------------------------
  // Flush
  // ----------------------------------------------------------------
  // Requests in flight finish first. The full flags of each group with a
  // full entry are then taken, in index order, into a scan register,
  // which gives one entry a cycle. A flush read needs no decision. Its
  // word stays at the SRAM's output until the shot queue has a free entry,
  // which takes it in the cycle of the next read. The flags stay until the
  // flush ends and then clear at once.
  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      groups_left[group] = group_full[group] && (!scan_started || 4'(group) > scan_group);
  end

  assign next_group    = lowest_set(groups_left);
  assign groups_remain = |groups_left;

  assign flush_start   = flush_pending && !read_valid && !decide_valid && !writeback_valid && queue_empty;
  assign flush_capture = flush_word_valid && slot_valid != 2'b11;
  assign flush_issue   = flush_active && flush_index_valid && (!flush_word_valid || flush_capture);
  assign scan_take     = flush_active && (!flush_index_valid || flush_issue) && scan_bits != '0;
  assign scan_load     = flush_active && groups_remain && (scan_take ? scan_rest == '0 : scan_bits == '0);
  assign flush_finish  = flush_active && !flush_index_valid && scan_bits == '0 && !groups_remain
                      && !flush_word_valid && queue_empty;
  assign flush_clear   = flush_finish;

  assign scan_lowest = lowest_set(scan_bits);

  always_comb begin
    scan_rest              = scan_bits;
    scan_rest[scan_lowest] = 1'b0;
  end

  assign flush_pending_next = (flush_pending || flush_request) && !flush_start;
  assign flush_active_next  = flush_start || (flush_active && !flush_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending     <= 1'b0;
      flush_active      <= 1'b0;
      flush_index_valid <= 1'b0;
      flush_word_valid  <= 1'b0;
      flush_done        <= 1'b0;
      scan_started      <= 1'b0;
      scan_bits         <= '0;
    end
    else begin
      flush_pending <= flush_pending_next;
      flush_active  <= flush_active_next;
      flush_done    <= flush_finish;
      if (flush_active && (!flush_index_valid || flush_issue))
        flush_index_valid <= scan_bits != '0;
      if (flush_issue)
        flush_word_valid <= 1'b1;
      else if (flush_capture)
        flush_word_valid <= 1'b0;
      if (scan_load)
        scan_bits <= group_bits;
      else if (scan_take)
        scan_bits <= scan_rest;
      if (scan_load)
        scan_started <= 1'b1;
      else if (flush_finish)
        scan_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take)
      flush_index <= {scan_group, scan_lowest};
    if (scan_load)
      scan_group <= next_group;
  end

  assign idle = !read_valid
             && !decide_valid
             && !writeback_valid
             && queue_empty
             && !flush_pending
             && !flush_active;

  // A flush starts with the queue empty, so a flushing bank holds no
  // request's shot
  assign settled = idle || flush_active;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  // A decision finds the write-back slot free or writing
  assert property (@(posedge clk) disable iff (!rst_n)
    !(writeback_load && writeback_valid && !write_issue));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_issue && read_valid));

  // A decision finds its queue entry free
  assert property (@(posedge clk) disable iff (!rst_n)
    !((decide_shot || flush_capture) && slot_valid[write_slot]));

  assert property (@(posedge clk) disable iff (!rst_n)
    flush_capture |-> !decide_valid && !read_valid && !writeback_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_issue && decide_valid && decide_hold));

  assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> !flush_active);

  // Idle-bank sliver bound. Cycle 1 is the lane's request register and
  // cycle 2 the crossbar's choice, where this bank accepts. The read (3)
  // and the decision (4) follow. In cycle 5 the merged entry is in the
  // write-back slot, or the fallback shot is offered, and the merger
  // registers that shot at the end of cycle 5, which makes 6. The SRAM
  // write itself lands in cycle 5 unless a later read takes the port,
  // since reads come first.
  logic   sliver_on_idle;
  piece_t sliver_fallback;

  assign sliver_on_idle = accept && request.merge && idle;

  always_comb begin
    sliver_fallback        = request.piece;
    sliver_fallback.split  = request.fallback_split;
    sliver_fallback.corner = request.fallback_corner;
    sliver_fallback.merged = 1'b0;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(sliver_on_idle, 3) |->
      (merge_event && writeback_valid && writeback_entry == $past(request.entry, 3) && writeback_word.merged)
      || (shot_valid[$past(request.fallback_pass, 3)] && out_piece == $past(sliver_fallback, 3)));

endmodule
