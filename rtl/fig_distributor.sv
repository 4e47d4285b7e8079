// ------------------------------------------------------------------
// fig_distributor.sv   figure input, band barrier and lane dealing
// ------------------------------------------------------------------

module fig_distributor
  import frac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fig_tvalid,
  output logic                 fig_tready,
  input  logic [255:0]         fig_tdata,
  input  logic                 fig_tlast,

  // Only the y offsets are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  geometry_t            geometry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 running,
  input  logic                 running_next,
  output logic [1:0][7:0]      dose_pick,
  input  logic [DOSE_W-1:0]    dose0,
  input  logic [DOSE_W-1:0]    dose1,
  input  logic                 table_claim,
  input  logic [5:0]           table_row,

  output logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_ready,
  output logic [255:0]         lane_beat,
  output logic                 lane_last,
  output logic                 lane_first,
  output figure_context_t      lane_context,

  input  logic [LANES-1:0]     lanes_idle,
  input  logic [LANES-1:0]     lanes_cut_idle,
  input  logic                 xbar_idle,
  input  logic [3:0]           banks_idle,
  input  logic [3:0]           banks_settled,
  input  logic [1:0]           mergers_idle,
  output logic [3:0]           flush_request,
  output logic [1:0]           close_request,
  output logic [1:0][8:0]      close_stripe,
  input  logic [1:0]           close_done,
  output logic                 seam_hold,

  output logic                 idle
);

  localparam int TURN_W     = $clog2(LANES);
  localparam int DOSE_SLOTS = 3;

  // A vertex slot as the lanes read it. They take no dose class from the
  // beat and only test the reserved field for zero, so the slot keeps one
  // reserved bit, set when any reserved bit is set.
  typedef struct packed {
    logic               reserved;
    logic               eop;
    logic               marker;
    logic               valid;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
  } slot_t;

  typedef struct packed {
    slot_t [3:0]       beat;
    logic              last;
    logic              first;
    logic              marker;
    logic              band_end;
    logic              end_of_pattern;
  } entry_t;

  typedef enum logic [1:0] {
    BAND_RUN,
    BAND_DRAIN,
    BAND_CLOSE
  } band_state_t;

  logic                 at_group_start;
  logic                 figure_marked;
  logic                 figure_start;
  logic                 band_end_taken;
  logic [1:0]           band_ends;
  logic [1:0]           band_ends_next;
  logic                 band_done;
  logic                 pattern_active;

  logic                 input_valid;
  logic                 skid_valid;
  logic                 skid_full_next;
  logic                 head_valid;
  entry_t               input_entry;
  entry_t               skid;
  entry_t               head;
  entry_t               head_inverted;
  logic                 input_free;
  logic                 input_load;
  logic                 input_move;
  logic                 skid_load;
  logic                 head_closed;
  logic                 lines_settling;
  logic                 head_take;
  logic                 input_clk;
  logic                 skid_clk;
  logic                 head_clk;

  logic                 lookup_valid;
  logic                 claim_seen;
  logic [5:0]           pick_class;
  logic                 pick_load;
  logic [1:0]           dose_write_slot;
  logic [1:0]           dose_read_slot;
  logic [1:0]           dose_count;
  logic [DOSE_W-1:0]    slot_dose0 [DOSE_SLOTS];
  logic [DOSE_W-1:0]    slot_dose1 [DOSE_SLOTS];
  logic                 figure_end;

  logic [TURN_W-1:0]    turn;
  logic                 deal;

  band_state_t          band_state;
  logic                 band_start;
  logic                 band_finish;
  logic                 band_advance;
  logic                 drain_done;
  logic                 band_open;
  logic                 band_eop;
  logic [1:0]           close_mask;
  logic [1:0]           flush_pass;
  logic [1:0]           line_hit;
  logic [1:0]           drain_count;
  logic [1:0]           cut_count;
  logic                 flush_sent;
  logic                 flush_now;
  logic                 cuts_idle;
  logic                 drain_idle;
  logic [1:0]           close_pending;
  logic                 units_idle;

  logic [COORD_W:0]     band_lower;
  logic [COORD_W:0]     band_upper;
  logic [1:0][15:0]     gap;
  logic [1:0]           above;
  logic                 pass0_nearer;
  logic                 nearer_pass;
  logic                 nearer_wraps;
  logic [8:0]           lower_high;
  logic [8:0]           lower_high_less;
  logic [8:0]           upper_high;
  logic [15:0]          upper_low;
  logic [1:0]           stripe_above;
  logic [8:0]           stripe_high_less;
  logic [1:0][8:0]      stripe_inverted;
  logic [1:0][8:0]      stripe_closing;

  // ----------------------------------------------------------------
  // Input decode
  // ----------------------------------------------------------------
  vertex_t [3:0]        port_slot;
  logic                 port_marker_bit;
  logic                 accept;
  entry_t               port_entry;

  assign port_slot       = fig_tdata;
  assign port_marker_bit = port_slot[0].marker | port_slot[1].marker | port_slot[2].marker | port_slot[3].marker;

  assign accept = fig_tvalid & fig_tready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_entry.beat[i].reserved = |port_slot[i].reserved;
      port_entry.beat[i].eop      = port_slot[i].eop;
      port_entry.beat[i].marker   = port_slot[i].marker;
      port_entry.beat[i].valid    = port_slot[i].valid;
      port_entry.beat[i].y        = port_slot[i].y;
      port_entry.beat[i].x        = port_slot[i].x;
    end
    port_entry.last           = fig_tlast;
    port_entry.first          = at_group_start;
    port_entry.marker         = at_group_start & fig_tlast & port_slot[0].marker;
    port_entry.band_end       = fig_tlast & (port_marker_bit | figure_marked);
    port_entry.end_of_pattern = port_entry.marker & port_slot[0].eop;
  end

  assign figure_start = accept & at_group_start & !port_entry.marker;

  // figure_marked is only ever set inside a figure, after a beat without tlast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_group_start <= 1'b1;
      figure_marked  <= 1'b0;
    end else if (accept) begin
      at_group_start <= fig_tlast;
      figure_marked  <= !fig_tlast & (port_marker_bit | figure_marked);
    end
  end

  // ----------------------------------------------------------------
  // Input stop
  // ----------------------------------------------------------------
  // The band end is taken from a registered copy of the accepted beat, so
  // fig_tready stays high for one cycle after a band end and a single
  // further beat may arrive. That beat waits in the input register until
  // the band has advanced. Since it may itself end a band, the input stays
  // shut while any band end taken has not finished its band.
  assign band_done      = band_advance | (band_finish & band_eop);
  assign band_ends_next = band_ends + 2'(band_end_taken) - 2'(band_done);

  // fig_tready comes from a flop of its own, and no figure port reaches its
  // input. It takes running in this cycle and the next, so that it falls
  // with running and rises a cycle after it. A table claim drops it for
  // one cycle, which leaves the dose tables free two cycles after the claim
  // for a register read. The skid entry is counted as full whenever a beat
  // could arrive in this cycle and stay, whether or not one does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_end_taken <= 1'b0;
      band_ends      <= 2'd0;
      fig_tready     <= 1'b0;
      pattern_active <= 1'b0;
    end else begin
      band_end_taken <= accept & port_entry.band_end;
      band_ends      <= band_ends_next;
      fig_tready     <= running & running_next & !table_claim & !skid_full_next & (band_ends_next == 2'd0);

      // A beat held past the end of pattern belongs to the next pattern
      if (accept) begin
        pattern_active <= 1'b1;
      end else if (band_finish & band_eop & !input_valid) begin
        pattern_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Input register and skid entry
  // ----------------------------------------------------------------
  // The head takes no entry from the band end's take until two cycles
  // after the band lines move, which covers the two stages of the band
  // line computation. The lines move at the advance, after the flush
  // request and ahead of the close, or at the end of the close after an
  // end of pattern. The shadow geometry only changes while not running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_settling <= 1'b0;
    end else begin
      lines_settling <= band_done;
    end
  end

  assign head_closed = band_start | (band_state == BAND_DRAIN) | ((band_state != BAND_RUN) & band_eop) | lines_settling;

  // Both registers load whenever a beat could arrive, with selects and
  // clock enables from flops, and their valid flops take the handshake.
  // A beat taken while the input register stays full waits in the skid
  // entry.
  assign input_move     = input_valid & !head_closed & (!head_valid | head_take);
  assign input_free     = !input_valid | input_move;
  assign input_load     = input_free & (skid_valid | fig_tready);
  assign skid_load      = fig_tready & !input_free;
  assign skid_full_next = !input_free & (skid_valid | fig_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= skid_valid | accept;
        skid_valid  <= 1'b0;
      end else if (accept) begin
        skid_valid  <= 1'b1;
      end
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry <= skid_valid ? skid : port_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid <= port_entry;
  end

  // ----------------------------------------------------------------
  // Dose lookup
  // ----------------------------------------------------------------
  // The tables are read one cycle after a figure's first beat is accepted,
  // whatever the input and head registers do. Each lookup lands in its own
  // slot, so the table multiplexers drive flops with no select in front.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      claim_seen   <= 1'b0;
    end else begin
      lookup_valid <= figure_start;
      claim_seen   <= table_claim;
    end
  end

  // The register file's multiplexers select by two one-hot groups of eight
  // straight from these flops, so that synthesis cannot fold a decoder
  // into each of their 2,048 terms. In the cycle after a table claim,
  // which takes no beat, they take the row of the register read instead.
  // They load the port's class in every cycle that could bring a first
  // beat, whether or not one comes and whether or not it is a marker, so
  // that the handshake and the marker bit stay off this path. Only a
  // figure's first beat raises lookup_valid, so any other row is unused.
  assign pick_class = claim_seen ? table_row : port_slot[0].dose_class;
  assign pick_load  = (fig_tready & at_group_start) | claim_seen;

  always_ff @(posedge clk) begin
    if (pick_load) begin
      dose_pick[0] <= 8'b0000_0001 << pick_class[2:0];
      dose_pick[1] <= 8'b0000_0001 << pick_class[5:3];
    end
  end

  // One slot for each figure the skid, input and head registers can hold
  for (genvar slot = 0; slot < DOSE_SLOTS; slot++) begin : g_dose
    logic              slot_write;
    logic              slot_clk;
    logic [DOSE_W-1:0] value0_inverted;
    logic [DOSE_W-1:0] value1_inverted;

    assign slot_write = lookup_valid & (dose_write_slot == 2'(slot));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value0_inverted <= ~dose0;
      value1_inverted <= ~dose1;
    end

    assign slot_dose0[slot] = ~value0_inverted;
    assign slot_dose1[slot] = ~value1_inverted;
  end

  assign figure_end = deal & head.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dose_write_slot <= 2'd0;
      dose_read_slot  <= 2'd0;
      dose_count      <= 2'd0;
    end else begin
      if (lookup_valid) begin
        dose_write_slot <= (dose_write_slot == 2'(DOSE_SLOTS - 1)) ? 2'd0 : dose_write_slot + 2'd1;
      end
      if (figure_end) begin
        dose_read_slot <= (dose_read_slot == 2'(DOSE_SLOTS - 1)) ? 2'd0 : dose_read_slot + 2'd1;
      end
      dose_count <= dose_count + 2'(lookup_valid) - 2'(figure_end);
    end
  end

  // ----------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------
  // A band end waits at the head until the barrier before it has closed
  assign head_take = (head_valid & head.marker & band_open) | deal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (input_move) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (input_move),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // The kit's flops have an inverted output only, so the head is stored
  // inverted and drives the lanes' beat without an inverter on each bit.
  always_ff @(posedge head_clk) begin
    head_inverted <= ~input_entry;
  end

  assign head = ~head_inverted;

  // ----------------------------------------------------------------
  // Dealing
  // ----------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = head_valid & !head.marker & (band_open | !head.band_end) & (turn == TURN_W'(i));
    end
  end

  assign deal = |(lane_valid & lane_ready);

  // Vertex checks for all lanes at once. Each slot leaves with y
  // relative to the band's lower line and one reserved bit, set when the
  // vertex has a reserved or eop bit set or lies outside the band lines.
  vertex_t [3:0] head_slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic outside;
      outside = {1'b0, head.beat[i].y} < band_lower || {1'b0, head.beat[i].y} > band_upper;
      head_slot[i].reserved   = {6'd0, head.beat[i].reserved | head.beat[i].eop | outside};
      head_slot[i].eop        = 1'b0;
      head_slot[i].marker     = head.beat[i].marker;
      head_slot[i].valid      = head.beat[i].valid;
      head_slot[i].dose_class = '0;
      head_slot[i].y          = {{(COORD_W - BAND_Y_W){1'b0}}, head.beat[i].y[BAND_Y_W-1:0] - band_lower[BAND_Y_W-1:0]};
      head_slot[i].x          = head.beat[i].x;
    end
  end

  assign lane_beat               = head_slot;
  assign lane_last               = head.last;
  assign lane_first              = head.first;
  assign lane_context.dose0      = slot_dose0[dose_read_slot];
  assign lane_context.dose1      = slot_dose1[dose_read_slot];
  assign lane_context.band_lower = band_lower;
  assign lane_context.band_upper = band_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (band_finish & band_eop) begin
      turn <= '0;
    end else if (deal & head.last) begin
      turn <= (turn == TURN_W'(LANES - 1)) ? '0 : turn + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Band lines
  // ----------------------------------------------------------------
  // Two stages from the lower line to the upper line. The next stripe
  // line of a pass lies at the pass's offset in the low 16 bits, so the
  // upper line needs no wide adder: its low bits are the nearer pass's
  // offset, and its high bits take a carry when that offset is at or
  // below the lower line's low bits. The same carry gives the stripe
  // index of each pass without a subtraction of the whole line.
  //
  // The offset plus the inverted low bits is the distance to the pass's
  // next line less one, and its carry out marks an offset above the lower
  // line. Both stripe indices pick from one decrement of the high bits.
  always_comb begin
    {above[0], gap[0]} = {1'b0, geometry.offset0_y} + {1'b0, ~band_lower[15:0]};
    {above[1], gap[1]} = {1'b0, geometry.offset1_y} + {1'b0, ~band_lower[15:0]};
  end

  assign pass0_nearer    = gap[0] < gap[1];
  assign lower_high      = band_lower[COORD_W:16];
  assign lower_high_less = lower_high - 9'd1;

  always_ff @(posedge clk) begin
    nearer_pass  <= !pass0_nearer;
    nearer_wraps <= pass0_nearer ? !above[0] : !above[1];
  end

  // The stripe indices are read only when the band drains, long after the
  // lines settle, and they travel to the mergers. They take a stage of
  // their own after the carries, so that the long wire starts from a flop
  // and the carries stay off it.
  always_ff @(posedge clk) begin
    stripe_above       <= above;
    stripe_high_less   <= lower_high_less;
    stripe_inverted[0] <= stripe_above[0] ? ~stripe_high_less : ~lower_high;
    stripe_inverted[1] <= stripe_above[1] ? ~stripe_high_less : ~lower_high;
  end

  assign upper_high = lower_high + 9'(nearer_wraps);
  assign upper_low  = nearer_pass ? geometry.offset1_y : geometry.offset0_y;

  always_ff @(posedge clk) begin
    if (upper_high[8] & ((|upper_high[7:0]) | (|upper_low))) begin
      band_upper <= {1'b1, {COORD_W{1'b0}}};
    end else begin
      band_upper <= {upper_high, upper_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_lower <= '0;
    end else if (band_finish & band_eop) begin
      band_lower <= '0;
    end else if (band_advance) begin
      band_lower <= band_upper;
    end
  end

  assign line_hit[0] = band_upper[15:0] == geometry.offset0_y;
  assign line_hit[1] = band_upper[15:0] == geometry.offset1_y;

  // The closing stripes are kept from the drain's end, when the band lines
  // move on to the next band
  always_ff @(posedge clk) begin
    if (drain_done) begin
      stripe_closing <= ~stripe_inverted;
    end
  end

  assign close_stripe = stripe_closing;

  // ----------------------------------------------------------------
  // Band barrier
  // ----------------------------------------------------------------
  assign band_start   = head_take & head.band_end;
  assign band_finish  = (band_state == BAND_CLOSE) & (close_pending == 2'b00);
  assign flush_now    = (band_state == BAND_DRAIN) & !flush_sent & (cut_count == 2'd2) & cuts_idle;
  assign drain_done   = (band_state == BAND_DRAIN) & flush_sent & (drain_count == 2'd2) & drain_idle;
  assign band_advance = drain_done & !band_eop;
  assign band_open    = band_state == BAND_RUN;

  // The seam lists are final once no lane cuts and the crossbar is empty,
  // since a bank finishes the requests it holds before it flushes. The
  // drain then waits for the lanes' last shots, and a bank that flushes
  // counts as drained, as it holds no request's shot. The mergers keep
  // their records in order, so only the idle flag of the block waits for
  // them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cuts_idle  <= 1'b0;
      drain_idle <= 1'b0;
      units_idle <= 1'b0;
    end else begin
      cuts_idle  <= (&lanes_cut_idle) & xbar_idle;
      drain_idle <= (&lanes_idle) & xbar_idle & (&banks_settled);
      units_idle <= (&lanes_idle) & xbar_idle & (&banks_idle) & (&mergers_idle);
    end
  end

  // The idle flags arrive registered and may lag their units by a cycle,
  // so the flush and the drain each skip the sample of the band's last
  // deal and then need two clean samples in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_state    <= BAND_RUN;
      band_eop      <= 1'b0;
      close_mask    <= 2'b00;
      drain_count   <= 2'd0;
      cut_count     <= 2'd0;
      flush_sent    <= 1'b0;
      close_pending <= 2'b00;
      flush_pass    <= 2'b00;
      close_request <= 2'b00;
    end else begin
      flush_pass    <= 2'b00;
      close_request <= 2'b00;

      unique case (band_state)
        BAND_RUN: begin
          if (band_start) begin
            band_state  <= BAND_DRAIN;
            band_eop    <= head.end_of_pattern;
            close_mask  <= head.end_of_pattern ? 2'b11 : line_hit;
            drain_count <= 2'd0;
            cut_count   <= 2'd0;
            flush_sent  <= 1'b0;
          end
        end

        BAND_DRAIN: begin
          if (cut_count == 2'd0 || !cuts_idle) begin
            cut_count <= 2'd1;
          end else if (cut_count == 2'd1) begin
            cut_count <= 2'd2;
          end
          if (drain_count == 2'd0 || !drain_idle) begin
            drain_count <= 2'd1;
          end else if (drain_count == 2'd1) begin
            drain_count <= 2'd2;
          end
          // Both lower lists flush at every close. A lower list takes
          // requests from the first band of its stripe alone, which is at
          // least 2,048 high, so it is final once that band has been cut.
          // Each closing pass's merger waits for its own banks' flushes.
          if (flush_now) begin
            flush_pass    <= close_mask;
            flush_sent    <= 1'b1;
          end
          if (drain_done) begin
            close_request <= close_mask;
            close_pending <= close_mask;
            band_state    <= BAND_CLOSE;
          end
        end

        BAND_CLOSE: begin
          close_pending <= close_pending & ~close_done;
          if (close_pending == 2'b00) begin
            band_state <= BAND_RUN;
          end
        end
      endcase
    end
  end

  // Each closing pass's upper list and both lower lists flush
  assign flush_request = {flush_pass[1], |flush_pass, flush_pass[0], |flush_pass};

  // The next band's figures are dealt while the closing passes flush and
  // close. The lanes hold back their seam requests until the stripe-end
  // records have been issued, and each closing pass's merger holds back
  // the lanes' shots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_hold <= 1'b0;
    end else if (band_advance) begin
      seam_hold <= |close_mask;
    end else if (band_finish) begin
      seam_hold <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------
  // A pattern is open from its first accepted beat to the end of its
  // end-of-pattern barrier, so this flag covers every beat held here.
  assign idle = !pattern_active & units_idle;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    (band_state == BAND_DRAIN || (band_state != BAND_RUN && band_eop)) |-> !head_valid && !skid_valid && !accept);

  assert property (@(posedge clk) disable iff (!rst_n)
    band_start |-> band_state == BAND_RUN);

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(lane_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !pattern_active |-> !head_valid && !input_valid && !skid_valid && band_state == BAND_RUN);

  assert property (@(posedge clk) disable iff (!rst_n)
    fig_tready |-> !skid_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    band_done |-> band_ends != 2'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    band_ends != 2'd3);

  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid && !figure_end |-> dose_count != 2'(DOSE_SLOTS));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(figure_start && claim_seen));

  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid && !head.marker |-> dose_count != 2'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    (close_done & ~close_pending) == 2'b00);

endmodule
