// ------------------------------------------------------------------
// dist_bench.sv   unit bench of the figure distributor
// ------------------------------------------------------------------

module dist_bench;
  import frac_pkg::*;

  // ----------------------------------------------------------------
  // Clock, reset and signals
  // ----------------------------------------------------------------
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                  fig_tvalid = 1'b0;
  logic                  fig_tready;
  logic [255:0]          fig_tdata  = '0;
  logic                  fig_tlast  = 1'b0;
  geometry_t             geometry;
  logic                  running    = 1'b0;
  logic                  running_register;
  logic [1:0][7:0]       dose_pick;
  logic [5:0]            table_row  = '0;
  logic [DOSE_W-1:0]     dose0;
  logic [DOSE_W-1:0]     dose1;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_ready = '0;
  logic [255:0]          lane_beat;
  logic                  lane_last;
  logic                  lane_first;
  figure_context_t       lane_context;
  logic [LANES-1:0]      lanes_idle = '1;
  logic                  xbar_idle;
  logic [3:0]            banks_idle;
  logic [3:0]            banks_settled;
  logic [LANES-1:0]      lanes_cut_idle;
  logic [1:0]            mergers_idle;
  logic [3:0]            flush_request;
  logic [3:0]            flush_done = '0;
  logic [1:0]            close_request;
  logic [1:0][8:0]       close_stripe;
  logic [1:0]            close_done = '0;
  logic                  seam_hold;
  logic                  idle;

  // The register file's running is a flop, and the steps below set its
  // next value
  always @(posedge clk) begin
    running_register <= running;
  end

  fig_distributor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .fig_tvalid     (fig_tvalid),
    .fig_tready     (fig_tready),
    .fig_tdata      (fig_tdata),
    .fig_tlast      (fig_tlast),
    .geometry       (geometry),
    .running        (running_register),
    .running_next   (running),
    .dose_pick      (dose_pick),
    .dose0          (dose0),
    .dose1          (dose1),
    .table_claim    (table_claim),
    .table_row      (table_row),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_beat      (lane_beat),
    .lane_last      (lane_last),
    .lane_first     (lane_first),
    .lane_context   (lane_context),
    .lanes_idle     (lanes_idle),
    .lanes_cut_idle (lanes_cut_idle),
    .xbar_idle      (xbar_idle),
    .banks_idle     (banks_idle),
    .banks_settled  (banks_settled),
    .mergers_idle   (mergers_idle),
    .flush_request  (flush_request),
    .close_request  (close_request),
    .close_stripe   (close_stripe),
    .close_done     (close_done),
    .seam_hold      (seam_hold),
    .idle           (idle)
  );

  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ----------------------------------------------------------------
  // Dose tables
  // ----------------------------------------------------------------
  logic [DOSE_W-1:0] table0 [64];
  logic [DOSE_W-1:0] table1 [64];

  // The selects are two one-hot groups, and anything else reads as ones
  function automatic logic [6:0] class_of(logic [1:0][7:0] pick);
    logic [6:0] result;
    result = 7'h40;
    if ($onehot(pick[0]) && $onehot(pick[1])) begin
      result = '0;
      for (int i = 0; i < 8; i++) begin
        if (pick[0][i]) result[2:0] = 3'(i);
        if (pick[1][i]) result[5:3] = 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [1:0][7:0] pick_of(logic [5:0] row);
    return {8'b0000_0001 << row[5:3], 8'b0000_0001 << row[2:0]};
  endfunction

  logic [6:0] picked;

  assign picked = class_of(dose_pick);

  // A register read that claims the tables takes them two cycles later,
  // with the read's row selected, and a lookup in that cycle would get
  // the wrong row. The register file makes one access at a time, so the
  // row stays until the claimed cycle has passed.
  logic       table_claim   = 1'b0;
  logic [1:0] claim_history = 2'b00;
  int         claim_percent = 0;
  int         claims_seen   = 0;

  always @(posedge clk) begin
    claim_history <= {claim_history[0], table_claim};
    table_claim   <= rst_n && !table_claim && claim_history == 2'b00 && $urandom_range(99) < claim_percent;
    if (table_claim) begin
      claims_seen++;
      table_row <= 6'($urandom);
    end
    if (rst_n && claim_history[1]) begin
      check(dose_pick == pick_of(table_row), "claimed cycle without the read's row selected");
    end
  end

  assign dose0 = picked[6] ? '1 : claim_history[1] ? ~table0[picked[5:0]] : table0[picked[5:0]];
  assign dose1 = picked[6] ? '1 : claim_history[1] ? ~table1[picked[5:0]] : table1[picked[5:0]];

  // ----------------------------------------------------------------
  // Figure stream driver
  // ----------------------------------------------------------------
  // A beat may carry a dose-table write that lands when it is presented
  typedef struct packed {
    logic [255:0]      data;
    logic              last;
    logic              table_write;
    logic [5:0]        table_class;
    logic [DOSE_W-1:0] table_value;
  } send_t;

  send_t  send_queue [$];
  bit     accepted_now = 1'b0;
  int     gap_percent  = 0;
  int     figure_count = 0;

  always @(negedge clk) begin
    if (!fig_tvalid || accepted_now) begin
      if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        fig_tvalid <= 1'b1;
        fig_tdata  <= send_queue[0].data;
        fig_tlast  <= send_queue[0].last;
        if (send_queue[0].table_write) begin
          table0[send_queue[0].table_class] = send_queue[0].table_value;
          table1[send_queue[0].table_class] = ~send_queue[0].table_value;
        end
        void'(send_queue.pop_front());
      end else begin
        fig_tvalid <= 1'b0;
      end
    end
  end

  function automatic logic [63:0] vertex(int x, int y, int dose_index, bit valid, bit marker, bit eop);
    vertex_t v;
    v            = '0;
    v.x          = COORD_W'(x);
    v.y          = COORD_W'(y);
    v.dose_class = 6'(dose_index);
    v.valid      = valid;
    v.marker     = marker;
    v.eop        = eop;
    return v;
  endfunction

  // The lanes get each slot with the dose class and eop bit cleared, y
  // relative to the band's lower line, and the reserved field reduced to
  // its lowest bit, set when any reserved bit or eop is set or y lies
  // outside the band lines
  function automatic logic [255:0] as_dealt(logic [255:0] data, longint lower, longint upper);
    vertex_t     v;
    logic [255:0] result;
    bit          outside;
    for (int s = 0; s < 4; s++) begin
      v            = data[64*s +: 64];
      outside      = longint'(v.y) < lower || longint'(v.y) > upper;
      v.reserved   = {6'd0, (|v.reserved) || v.eop || outside};
      v.eop        = 1'b0;
      v.dose_class = '0;
      v.y          = COORD_W'((longint'(v.y) - lower) & 64'hFFFF);
      result[64*s +: 64] = v;
    end
    return result;
  endfunction

  // Share of slots with random reserved bits
  int reserved_percent = 0;

  // Share of slots with y at or next to a band line of the band that the
  // figure should fall in, or anywhere in the field. The band is followed
  // as the beats are queued, which steers the values only: the checks
  // take the band at acceptance.
  int     edge_percent = 0;
  longint push_lower   = 0;

  function automatic int edge_y();
    longint upper;
    longint y;
    upper = next_upper(push_lower);
    case ($urandom_range(4))
      0:       y = push_lower - 1;
      1:       y = push_lower;
      2:       y = upper;
      3:       y = upper + 1;
      default: y = $urandom_range(24'hFFFFFF);
    endcase
    return int'((y < 0) ? 0 : (y > 24'hFFFFFF) ? 24'hFFFFFF : y);
  endfunction

  // Slot x carries the figure number, beat and slot so that deals can be traced.
  // Only slot 0 of the first beat carries the figure's class.
  task automatic push_figure(int beats, int dose_index, int marker_beat = -1, int marker_slot = 0,
                             bit eop_bit = 1'b0, bit table_write = 1'b0, int table_value = 0);
    send_t beat;
    for (int b = 0; b < beats; b++) begin
      beat = '0;
      for (int s = 0; s < 4; s++) begin
        beat.data[64*s +: 64] = vertex(figure_count * 64 + b * 4 + s,
                                       ($urandom_range(99) < edge_percent) ? edge_y() : 100 + s,
                                       (dose_index + 8 * b + s) % 64, 1'b1,
                                       (b == marker_beat) && (s == marker_slot), (b == marker_beat) && eop_bit);
        if ($urandom_range(99) < reserved_percent) begin
          beat.data[64*s + 57 +: 7] = 7'($urandom_range(1, 127));
        end
      end
      beat.last        = (b == beats - 1);
      beat.table_write = table_write;
      beat.table_class = 6'(dose_index);
      beat.table_value = DOSE_W'(table_value + b);
      send_queue.push_back(beat);
    end
    figure_count++;
    if (marker_beat >= 0) begin
      push_lower = next_upper(push_lower);
    end
  endtask

  // A marker's other slots hold noise, which must be ignored
  task automatic push_marker(bit eop_bit);
    send_t beat;
    beat      = '0;
    beat.data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 64'd0};
    beat.data[63:0] = vertex($urandom(), $urandom(), $urandom_range(63), 1'b0, 1'b1, eop_bit);
    beat.last = 1'b1;
    send_queue.push_back(beat);
    push_lower = eop_bit ? 0 : next_upper(push_lower);
  endtask

  // ----------------------------------------------------------------
  // Downstream units
  // ----------------------------------------------------------------
  logic [LANES-1:0] ready_mask     = '1;
  int               ready_percent  = 100;
  int               lane_hold      = 3;
  bit               idle_lag       = 1'b0;
  int               lane_busy [LANES];
  logic [LANES-1:0] lanes_idle_now = '1;
  logic [3:0]       hold_banks     = '0;
  logic             hold_xbar      = 1'b0;
  logic [1:0]       hold_mergers   = '0;
  int               flush_latency [4];
  int               close_latency [2];
  int               flush_wait [4];
  int               close_wait [2];

  logic [3:0]       banks_flushing = '0;

  // A bank is busy from its flush request to its flush_done, and a held
  // bank stands for one that still serves requests. The lanes' cut flags
  // follow their idle flags.
  assign banks_idle     = ~hold_banks & ~banks_flushing;
  assign banks_settled  = ~hold_banks;
  assign lanes_cut_idle = lanes_idle;
  assign xbar_idle    = ~hold_xbar;
  assign mergers_idle = ~hold_mergers;

  always @(negedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_ready[i] <= ready_mask[i] && ($urandom_range(99) < ready_percent);
    end
  end

  // Called last in the monitor, so that its checks see the busy state of the cycle
  function automatic void lane_model_step();
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i] && lane_ready[i]) begin
        lane_busy[i] = lane_hold;
      end else if (lane_busy[i] > 0) begin
        lane_busy[i]--;
      end
      lanes_idle_now[i] <= (lane_busy[i] == 0);
    end
    lanes_idle <= idle_lag ? lanes_idle_now : lanes_idle_next();
  endfunction

  function automatic logic [LANES-1:0] lanes_idle_next();
    logic [LANES-1:0] value;
    for (int i = 0; i < LANES; i++) begin
      value[i] = (lane_busy[i] == 0);
    end
    return value;
  endfunction

  // Flush and close responders
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      flush_done[b] <= (flush_wait[b] == 1);
      if (flush_wait[b] > 0) begin
        flush_wait[b]--;
      end
    end
    for (int p = 0; p < 2; p++) begin
      close_done[p] <= (close_wait[p] == 1);
      if (close_wait[p] > 0) begin
        close_wait[p]--;
      end
    end
  end

  // ----------------------------------------------------------------
  // Reference model and scoreboard
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [255:0]      beat;
    logic              last;
    logic              first;
    figure_context_t   context_value;
    logic [1:0]        lane;
    int                figure;
    logic              late;
  } deal_t;

  // One beat may be taken in the cycle after a band end, and it waits
  // until that band has advanced. A beat taken late after an end of
  // pattern opens the next pattern.
  longint  band_end_cycle   = -8;
  bit      band_end_late    = 1'b0;
  bit      band_end_eop     = 1'b0;
  bit      accept_late      = 1'b0;
  bit      held_past_eop    = 1'b0;
  int      late_accepts     = 0;
  int      late_band_ends   = 0;

  typedef struct packed {
    logic [1:0]        mask;
    logic [1:0][8:0]   stripe;
  } close_t;

  deal_t   expected_deals [$];
  close_t  expected_closes [$];
  logic [2:0] barrier_queue [$];
  int      barrier_deal_queue [$];
  int      barrier_deals    = 0;
  logic [1:0] barrier_mask;
  int      early_accepts    = 0;
  longint  model_lower      = 0;
  int      model_turn       = 0;
  bit      model_group      = 1'b1;
  bit      model_marked     = 1'b0;
  int      model_figure     = 0;
  bit      lookup_due       = 1'b0;
  logic [5:0] lookup_class;
  logic [2*DOSE_W-1:0] figure_dose [int];
  bit      pattern_open     = 1'b0;
  bit      barrier_open     = 1'b0;
  bit      barrier_eop      = 1'b0;
  logic [3:0] flush_expected;
  logic [3:0] flush_seen;
  logic [1:0] close_seen;
  logic [1:0] close_answered;
  longint  close_done_cycle = 0;
  int      deals_seen       = 0;
  int      closes_seen      = 0;
  longint  accept_cycles [$];
  int      lane_of_deal [$];
  close_t  close_log [$];

  function automatic longint next_upper(longint lower);
    longint best;
    longint offset;
    longint gap;
    best = longint'(1) << 24;
    for (int p = 0; p < 2; p++) begin
      offset = (p == 0) ? longint'(geometry.offset0_y) : longint'(geometry.offset1_y);
      gap    = ((offset - lower) % 65536 + 65536) % 65536;
      if (gap == 0) begin
        gap = 65536;
      end
      if (lower + gap < best) begin
        best = lower + gap;
      end
    end
    return best;
  endfunction

  function automatic logic [8:0] stripe_of(longint lower, int pass);
    longint offset;
    offset = (pass == 0) ? longint'(geometry.offset0_y) : longint'(geometry.offset1_y);
    return 9'((lower - offset) >>> 16);
  endfunction

  // The next band's beats may enter while a barrier flushes and closes, so
  // its marker can come before that barrier ends and waits its turn here.
  function automatic void open_barrier();
    logic [2:0] next;
    if (!barrier_open && barrier_queue.size() > 0) begin
      next           = barrier_queue.pop_front();
      barrier_deals  = barrier_deal_queue.pop_front();
      barrier_open   = 1'b1;
      barrier_eop    = next[2];
      barrier_mask   = next[1:0];
      flush_expected = {next[1], 1'b1, next[0], 1'b1};
      flush_seen     = '0;
      close_seen     = '0;
      close_answered = '0;
    end
  endfunction

  function automatic void model_band_end(bit eop);
    longint upper;
    close_t expected;
    upper           = next_upper(model_lower);
    expected.mask   = eop ? 2'b11 : {upper % 65536 == geometry.offset1_y, upper % 65536 == geometry.offset0_y};
    expected.stripe = {stripe_of(model_lower, 1), stripe_of(model_lower, 0)};
    if (expected.mask != 2'b00) begin
      expected_closes.push_back(expected);
      barrier_queue.push_back({eop, expected.mask});
      barrier_deal_queue.push_back(deals_seen + expected_deals.size());
      open_barrier();
    end else if (eop) begin
      pattern_open = 1'b0;
    end
    model_lower = eop ? 0 : upper;
    if (accept_late) begin
      late_band_ends++;
    end
    band_end_cycle = cycle;
    band_end_late  = accept_late;
    band_end_eop   = eop;
    if (eop) begin
      model_turn = 0;
    end
  endfunction

  // The tables are read one cycle after the first beat is accepted
  function automatic void model_lookup();
    if (lookup_due) begin
      figure_dose[model_figure] = {table0[lookup_class], table1[lookup_class]};
      lookup_due                = 1'b0;
    end
  endfunction

  function automatic void model_accept(logic [255:0] data, bit last);
    vertex_t slot [4];
    bit      marker_bits;
    deal_t   expected;
    marker_bits = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slot[s]     = data[64*s +: 64];
      marker_bits = marker_bits | slot[s].marker;
    end
    pattern_open = 1'b1;
    if (model_group && last && slot[0].marker) begin
      model_band_end(slot[0].eop);
    end else begin
      if (model_group) begin
        model_figure++;
        lookup_due   = 1'b1;
        lookup_class = slot[0].dose_class;
      end
      expected.beat                     = as_dealt(data, model_lower, next_upper(model_lower));
      expected.last                     = last;
      expected.first                    = model_group;
      expected.context_value.dose0      = '0;
      expected.context_value.dose1      = '0;
      expected.context_value.band_lower = 25'(model_lower);
      expected.context_value.band_upper = 25'(next_upper(model_lower));
      expected.lane                     = 2'(model_turn);
      expected.figure                   = model_figure;
      expected.late                     = accept_late;
      expected_deals.push_back(expected);
      if (last) begin
        model_turn = (model_turn + 1) % LANES;
      end
      if (last && (marker_bits || model_marked)) begin
        model_band_end(1'b0);
      end
      model_marked = !last && (marker_bits || model_marked);
    end
    model_group = last;
  endfunction

  function automatic bit cuts_busy();
    bit busy;
    busy = hold_xbar;
    for (int i = 0; i < LANES; i++) begin
      busy = busy || (lane_busy[i] != 0);
    end
    return busy;
  endfunction

  function automatic bit units_busy();
    bit busy;
    busy = (hold_banks != 0) || hold_xbar || (hold_mergers != 0);
    for (int i = 0; i < LANES; i++) begin
      busy = busy || (lane_busy[i] != 0);
    end
    return busy;
  endfunction

  logic [LANES-1:0] last_valid  = '0;
  logic [255:0]     last_beat;
  bit               pattern_was_open = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      // Barrier flush, ahead of this cycle's beat, which may be the next band's first
      if (flush_request != 0) begin
        check(barrier_open, "flush_request outside a barrier");
        check(!cuts_busy(), "flush_request while a lane or the crossbar is busy");
        check(expected_deals.size() == 0 || (expected_deals.size() == 1 && expected_deals[0].late),
              "flush_request before every beat of the band was dealt");
        check(flush_request == flush_expected, $sformatf("flush_request %b, expected %b", flush_request, flush_expected));
        check(flush_seen == 0, "second flush_request in one barrier");
        flush_seen = flush_request;
        for (int b = 0; b < 4; b++) begin
          if (flush_request[b]) begin
            flush_wait[b] = flush_latency[b];
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (flush_request[b]) begin
          banks_flushing[b] <= 1'b1;
        end else if (flush_done[b]) begin
          banks_flushing[b] <= 1'b0;
        end
      end
      // Figure stream
      check(!(fig_tready && !running_register), "fig_tready high while not running");
      model_lookup();
      check(!(fig_tready && cycle == band_end_cycle + 2), "fig_tready high two cycles after a band end");
      accepted_now = fig_tvalid && fig_tready;
      if (accepted_now) begin
        accept_late = cycle == band_end_cycle + 1 && !band_end_late;
        if (accept_late) begin
          late_accepts++;
          held_past_eop = band_end_eop;
        end
        check(!barrier_open || accept_late || (flush_seen != 0 && !barrier_eop && barrier_queue.size() == 0),
              "beat accepted inside a band barrier before its flush");
        check(!barrier_eop || cycle > close_done_cycle, "beat accepted in the cycle of close_done");
        if (barrier_open) begin
          early_accepts++;
        end
        accept_cycles.push_back(cycle);
        model_accept(fig_tdata, fig_tlast);
      end

      // Deals
      check($onehot0(lane_valid), "more than one lane valid");
      for (int i = 0; i < LANES; i++) begin
        if (last_valid[i]) begin
          check(lane_valid[i] && lane_beat == last_beat, $sformatf("lane %0d valid dropped or beat changed before taken", i));
        end
        if (lane_valid[i] && lane_ready[i]) begin
          if (barrier_open && !barrier_eop && deals_seen >= barrier_deals) begin
            check(seam_hold, "beat of the next band dealt before the seam hold");
          end
          deals_seen++;
          lane_of_deal.push_back(i);
          if (expected_deals.size() == 0) begin
            check(1'b0, $sformatf("unexpected deal to lane %0d", i));
          end else begin
            check(expected_deals[0].lane == 2'(i), $sformatf("deal to lane %0d, expected lane %0d", i, expected_deals[0].lane));
            check(expected_deals[0].beat == lane_beat, "dealt beat differs");
            check(expected_deals[0].last == lane_last, "lane_last differs");
            check(expected_deals[0].first == lane_first, "lane_first differs");
            if (figure_dose.exists(expected_deals[0].figure)) begin
              {expected_deals[0].context_value.dose0, expected_deals[0].context_value.dose1} =
                figure_dose[expected_deals[0].figure];
            end else begin
              check(1'b0, "beat dealt before its figure's lookup");
            end
            check(expected_deals[0].context_value == lane_context,
                  $sformatf("context differs: got %h expected %h", lane_context, expected_deals[0].context_value));
            void'(expected_deals.pop_front());
          end
        end
      end
      last_valid = lane_valid & ~lane_ready;
      last_beat  = lane_beat;

      // The close follows the drain, and each merger waits for its own
      // banks' flushes
      if (close_request != 0) begin
        check(barrier_open, "close_request outside a barrier");
        check(flush_seen == flush_expected, "close_request before the flush");
        check(!cuts_busy() && hold_banks == 0, "close_request while a lane, the crossbar or a bank is busy");
        check(expected_closes.size() > 0, "unexpected close_request");
        check(barrier_eop || seam_hold, "close_request before the seam hold");
        if (expected_closes.size() > 0) begin
          check(close_request == expected_closes[0].mask,
                $sformatf("close_request %b, expected %b", close_request, expected_closes[0].mask));
          for (int p = 0; p < 2; p++) begin
            if (close_request[p]) begin
              check(close_stripe[p] == expected_closes[0].stripe[p],
                    $sformatf("pass %0d stripe %0d, expected %0d", p, $signed(close_stripe[p]), $signed(expected_closes[0].stripe[p])));
            end
          end
          void'(expected_closes.pop_front());
        end
        close_log.push_back({close_request, close_stripe});
        closes_seen++;
        close_seen = close_request;
        for (int p = 0; p < 2; p++) begin
          if (close_request[p]) begin
            close_wait[p] = close_latency[p];
          end
        end
      end
      // The seam hold covers the next band from the drain to the close,
      // and falls within two cycles of close_done
      if (cycle > close_done_cycle + 1) begin
        check(!seam_hold || (barrier_open && flush_seen != 0 && !barrier_eop),
              $sformatf("seam_hold %b, barrier open %b, flushed %b", seam_hold, barrier_open, flush_seen != 0));
      end
      close_answered = close_answered | close_done;
      if (barrier_open && close_seen != 0 && close_answered == close_seen) begin
        barrier_open     = 1'b0;
        close_done_cycle = cycle;
        if (barrier_eop) begin
          pattern_open  = held_past_eop;
          held_past_eop = 1'b0;
        end
        open_barrier();
      end

      // Idle
      if (pattern_was_open) begin
        check(!idle, "idle while a pattern is open");
      end
      pattern_was_open = pattern_open;
    end
    lane_model_step();
  end

  // ----------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------
  task automatic settle(int limit = 2000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || fig_tvalid || expected_deals.size() > 0 || barrier_open) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (lane_hold + 8) @(posedge clk);
    check(waited < limit, "test step did not finish");
    check(expected_deals.size() == 0, $sformatf("%0d beats never dealt", expected_deals.size()));
    check(expected_closes.size() == 0, $sformatf("%0d closes never requested", expected_closes.size()));
  endtask

  task automatic set_offsets(int y0, int y1);
    @(negedge clk);
    running = 1'b0;
    repeat (4) @(negedge clk);
    check(idle, "not idle before a geometry change");
    geometry.offset0_x = 16'(y0 + 100);
    geometry.offset1_x = 16'(y0 + 100 + 2048);
    geometry.offset0_y = 16'(y0);
    geometry.offset1_y = 16'(y1);
    running = 1'b1;
  endtask

  task automatic end_pattern();
    push_marker(1'b1);
    settle();
    check(idle, "not idle after the end of pattern");
  endtask

  initial begin
    geometry           = '0;
    geometry.max_shot  = 12'd2048;
    geometry.sliver    = 8'd100;
    geometry.offset1_x = 16'd2048;
    geometry.offset1_y = 16'd2048;
    for (int k = 0; k < 64; k++) begin
      table0[k] = DOSE_W'(1000 + k);
      table1[k] = DOSE_W'(2000 + k);
    end
    for (int i = 0; i < LANES; i++) begin
      lane_busy[i] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      flush_latency[b] = 2;
      flush_wait[b]    = 0;
    end
    for (int p = 0; p < 2; p++) begin
      close_latency[p] = 2;
      close_wait[p]    = 0;
    end

    // Reset while running, with a beat offered throughout
    fig_tvalid = 1'b1;
    fig_tlast  = 1'b1;
    running    = 1'b1;
    repeat (6) begin
      @(posedge clk);
      check(!fig_tready, "fig_tready high in reset");
    end
    @(negedge clk);
    running = 1'b0;
    rst_n   = 1'b1;
    repeat (4) begin
      @(posedge clk);
      check(!fig_tready, "fig_tready high while not running");
    end
    @(negedge clk);
    fig_tvalid = 1'b0;
    running    = 1'b1;
    repeat (3) @(posedge clk);
    check(idle, "not idle after reset");

    // Dealing order at full rate, first band [0, 2048]
    $display("step dealing order and full rate");
    for (int f = 0; f < 12; f++) begin
      push_figure(1, f);
    end
    push_figure(3, 20);
    push_figure(2, 21);
    settle();
    for (int k = 1; k < 12; k++) begin
      check(accept_cycles[k] == accept_cycles[k - 1] + 1, $sformatf("beat %0d not taken in the next cycle", k));
    end
    for (int k = 0; k < 12; k++) begin
      check(lane_of_deal[k] == k % LANES, $sformatf("figure %0d went to lane %0d", k, lane_of_deal[k]));
    end
    check(deals_seen == 17, $sformatf("%0d deals, expected 17", deals_seen));

    // A figure waits for its own lane
    $display("step own lane");
    ready_mask = 4'b0111;
    push_figure(1, 30);
    push_figure(1, 31);
    push_figure(1, 32);
    push_figure(1, 33);
    repeat (30) @(posedge clk);
    check(deals_seen == 18, "a figure went past a lane that was not ready");
    ready_mask = 4'b1111;
    settle();
    check(lane_of_deal[17] == 2 && lane_of_deal[18] == 3 && lane_of_deal[19] == 0 && lane_of_deal[20] == 1,
          "dealing order after a stall");

    // Dose lookup in the cycle after the accept, kept through later beats and stalls
    $display("step dose timing");
    push_figure(3, 40, -1, 0, 1'b0, 1'b1, 7000);
    push_figure(1, 40, -1, 0, 1'b0, 1'b1, 8000);
    ready_percent = 30;
    push_figure(4, 41, -1, 0, 1'b0, 1'b1, 9000);
    push_figure(2, 41, -1, 0, 1'b0, 1'b1, 9500);
    settle();
    ready_percent = 100;

    // Marker at the first line, at y = 2048 of pass 1
    $display("step markers");
    push_figure(1, 1);
    push_marker(1'b0);
    push_figure(1, 2);
    push_figure(2, 3);
    settle();
    check(closes_seen == 1 && close_log[0].mask == 2'b10 && close_log[0].stripe[1] == 9'h1FF,
          "first band did not close pass 1 stripe -1");

    // End of pattern with the turn away from lane 0
    $display("step end of pattern");
    push_marker(1'b1);
    push_figure(1, 4);
    settle();
    check(lane_of_deal[lane_of_deal.size() - 1] == 0, "turn not back at lane 0 after the end of pattern");
    end_pattern();

    // A beat in the cycle after a band end, of each kind
    $display("step beat after a band end");
    begin
      int late_before;
      int ends_before;
      late_before = late_accepts;
      ends_before = late_band_ends;
      push_marker(1'b0);
      push_figure(1, 50);
      settle();
      push_marker(1'b0);
      push_marker(1'b0);
      settle();
      push_figure(1, 51, 0, 1);
      push_figure(1, 52, 0, 2);
      push_figure(2, 53);
      settle();
      push_marker(1'b1);
      push_figure(1, 54);
      settle();
      check(!idle, "idle with a beat taken after the end of pattern");
      end_pattern();
      push_marker(1'b1);
      push_marker(1'b1);
      settle();
      check(idle, "not idle after two ends of pattern");
      check(late_accepts - late_before == 5, $sformatf("%0d beats taken after a band end, expected 5", late_accepts - late_before));
      check(late_band_ends - ends_before == 3, $sformatf("%0d band ends taken after a band end, expected 3", late_band_ends - ends_before));
    end

    // Marker bits inside figures
    $display("step marker inside a figure");
    push_figure(2, 5, 0, 2);
    push_figure(1, 6);
    push_figure(3, 7, 1, 0);
    push_figure(1, 8, 0, 1);
    push_figure(2, 9, 0, 0, 1'b1);
    push_figure(1, 10);
    settle();
    end_pattern();

    // Barrier waits for every unit, flushes and closes in order
    $display("step barrier sequence");
    lane_hold        = 12;
    flush_latency[2] = 3;
    flush_latency[3] = 9;
    close_latency[1] = 5;
    begin
      int closes_before;
      closes_before = closes_seen;
      push_figure(2, 11);
      push_figure(1, 12);
      push_marker(1'b0);
      push_figure(1, 13);
      repeat (3) @(posedge clk);
      hold_banks[3]   = 1'b1;
      hold_mergers[0] = 1'b1;
      hold_xbar       = 1'b1;
      repeat (30) @(posedge clk);
      check(closes_seen == closes_before && barrier_open, "barrier did not wait for busy units");
    end
    hold_banks[3] = 1'b0;
    repeat (5) @(posedge clk);
    hold_xbar = 1'b0;
    repeat (5) @(posedge clk);
    hold_mergers[0] = 1'b0;
    settle();
    check(early_accepts > 0, "no beat of the next band taken while the barrier closed");
    end_pattern();

    // Each seam bank alone holds the barrier
    $display("step barrier waits for one busy bank");
    for (int b = 0; b < 4; b++) begin
      int closes_before;
      closes_before = closes_seen;
      push_figure(1, 20 + b);
      push_marker(1'b0);
      repeat (3) @(posedge clk);
      hold_banks[b] = 1'b1;
      repeat (30) @(posedge clk);
      check(closes_seen == closes_before && barrier_open, $sformatf("barrier did not wait for bank %0d", b));
      hold_banks[b] = 1'b0;
      settle();
    end
    end_pattern();

    // The same with idle flags that lag by a cycle
    $display("step lagging idle flags");
    idle_lag  = 1'b1;
    lane_hold = 3;
    for (int k = 0; k < 6; k++) begin
      push_figure(1, 14);
      push_marker(1'b0);
      push_figure(1, 14, 0, 1);
    end
    settle();
    end_pattern();
    idle_lag  = 1'b0;

    // Band lines at default offsets up to the top of the field
    $display("step band walk, default offsets");
    for (int band = 0; band < 511; band++) begin
      if (band % 37 == 0) begin
        push_figure(1, band % 64);
      end
      push_marker(1'b0);
    end
    push_figure(2, 15);
    settle(20000);
    check(model_lower == 16713728, $sformatf("last band starts at %0d", model_lower));
    end_pattern();

    // Other legal offsets
    $display("step band walk, offsets 2048 and 4096");
    set_offsets(2048, 4096);
    for (int band = 0; band < 513; band++) begin
      if (band % 41 == 0) begin
        push_figure(1, 3);
      end
      push_marker(1'b0);
    end
    push_figure(1, 4);
    settle(20000);
    check(model_lower == 64'd1 << 24, $sformatf("band after the top starts at %0d", model_lower));
    end_pattern();

    $display("step offsets 4660 and 6708, and 63488 and 61440");
    set_offsets(4660, 6708);
    for (int band = 0; band < 6; band++) begin
      push_figure(1, band);
      push_marker(1'b0);
    end
    end_pattern();
    set_offsets(63488, 61440);
    for (int band = 0; band < 6; band++) begin
      push_figure(2, band);
      push_marker(1'b0);
    end
    end_pattern();
    set_offsets(0, 2048);

    // Table claims between back-to-back one-beat figures
    $display("step table claims");
    claim_percent = 30;
    for (int f = 0; f < 200; f++) begin
      push_figure(1, $urandom_range(63));
    end
    settle(20000);
    end_pattern();
    check(claims_seen > 40, $sformatf("only %0d table claims", claims_seen));

    // Mixed traffic
    $display("step random traffic");
    claim_percent    = 5;
    reserved_percent = 10;
    edge_percent     = 30;
    gap_percent      = 20;
    ready_percent = 60;
    for (int n = 0; n < 3000; n++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 8) begin
        push_marker(pick < 2);
      end else if (pick < 11) begin
        push_figure($urandom_range(1, 3), $urandom_range(63), 0, $urandom_range(3));
      end else begin
        push_figure($urandom_range(1, 4), $urandom_range(63), -1, 0, 1'b0, $urandom_range(1), $urandom_range(60000));
      end
      if (n % 100 == 0) begin
        for (int b = 0; b < 4; b++) begin
          flush_latency[b] = $urandom_range(1, 6);
        end
        for (int p = 0; p < 2; p++) begin
          close_latency[p] = $urandom_range(1, 6);
        end
        lane_hold = $urandom_range(1, 6);
        idle_lag  = $urandom_range(1);
      end
    end
    settle(100000);
    end_pattern();

    // Running low stops the input at once
    $display("step running");
    gap_percent = 0;
    for (int f = 0; f < 8; f++) begin
      push_figure(1, f);
    end
    repeat (3) @(negedge clk);
    running = 1'b0;
    // running itself falls at the next edge
    @(posedge clk);
    repeat (10) begin
      @(posedge clk);
      check(!fig_tready, "fig_tready high after running fell");
    end
    @(negedge clk);
    running = 1'b1;
    settle();
    end_pattern();

    check(late_accepts > 100, $sformatf("only %0d beats taken in the cycle after a band end", late_accepts));
    $display("deals %0d, closes %0d, %0d beats taken during a flush or close, %0d after a band end",
             deals_seen, closes_seen, early_accepts, late_accepts);
    if (errors == 0) begin
      $display("PASS dist_bench");
    end else begin
      $display("FAIL dist_bench: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL dist_bench: timeout");
    $finish;
  end

endmodule
