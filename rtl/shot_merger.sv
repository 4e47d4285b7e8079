// ------------------------------------------------------------------
// shot_merger.sv   shot stream of one pass
// ------------------------------------------------------------------

module shot_merger
  import frac_pkg::*;
#(
  parameter int PASS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // Only the offsets are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  geometry_t        geometry,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_ready,
  input  piece_t           lane_piece [LANES],
  input  logic [3:0]       bank_valid,
  output logic [3:0]       bank_ready,
  input  piece_t           bank_piece [4],

  input  logic             close_request,
  input  logic [8:0]       close_stripe,
  output logic             close_done,
  input  logic [1:0]       flush_request,
  input  logic [1:0]       flush_done,

  output logic             shot_tvalid,
  input  logic             shot_tready,
  output logic [127:0]     shot_tdata,
  output logic             shot_tlast,

  output logic             split_event,
  output logic             corner_event,
  output logic             idle
);

  localparam int SOURCES = LANES + 4;

  logic [SOURCES-1:0] source_valid;
  piece_t             source_piece [SOURCES];
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant;
  logic               granted;
  piece_t             granted_piece;

  logic               close_pending;
  logic [8:0]         pending_stripe;
  logic [8:0]         end_stripe;
  logic               send_end;
  logic [1:0]         flush_wait;

  logic               pick_valid;
  logic               pick_end;
  piece_t             pick;
  logic               pick_open;
  logic               pick_moves;

  shot_record_t       formatted;

  logic               out_valid;
  logic               skid_valid;
  shot_record_t       out_record;
  shot_record_t       out_inverted;
  shot_record_t       skid_record;
  logic               out_take;
  logic               out_load;
  logic               skid_load;
  logic               out_clk;
  logic               out_last;
  logic               skid_clk;

  logic [15:0]        offset_x;
  logic [15:0]        offset_y;
  logic               on_line;
  logic               interior_left;
  logic [COORD_W:0]   relative_x;
  logic [COORD_W:0]   relative_y;
  logic [16:0]        low_x;
  logic [16:0]        low_y;

  // ----------------------------------------------------------------
  // Round-robin arbitration
  // ----------------------------------------------------------------
  // The lanes hold nothing of the closing band when the close comes, so
  // their shots wait from then until the stripe-end record has been
  // picked, and the next stripe's shots follow it at once.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      source_valid[i] = lane_valid[i] & !close_pending;
      source_piece[i] = lane_piece[i];
    end
    for (int i = 0; i < 4; i++) begin
      source_valid[LANES+i] = bank_valid[i];
      source_piece[LANES+i] = bank_piece[i];
    end
  end

  assign masked     = source_valid & priority_mask;
  assign candidates = (|masked) ? masked : source_valid;
  assign grant      = pick_open ? (candidates & (~candidates + 1'b1)) : '0;
  assign granted    = |grant;

  always_comb begin
    granted_piece = '0;
    for (int i = 0; i < SOURCES; i++) begin
      granted_piece = granted_piece | (grant[i] ? source_piece[i] : '0);
    end
  end

  assign lane_ready = grant[LANES-1:0];
  assign bank_ready = grant[SOURCES-1:LANES];

  // The mask holds the sources above the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (granted) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // ----------------------------------------------------------------
  // Stripe close
  // ----------------------------------------------------------------
  // Each bank of this pass reports the end of its flush here, so the
  // stripe-end record follows the last flushed shot without a trip through
  // the distributor. The close comes once the band has drained, and the
  // record then waits for both flushes.
  assign send_end = close_pending & (flush_wait == 2'b00) & pick_open & !(|source_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      close_done    <= 1'b0;
      flush_wait    <= 2'b00;
    end else begin
      if (close_request) begin
        close_pending <= 1'b1;
      end else if (send_end) begin
        close_pending <= 1'b0;
      end
      close_done <= send_end;
      flush_wait <= (flush_wait & ~flush_done) | flush_request;
    end
  end

  // The end record takes its stripe into the pick stage, since the next
  // close may come while the record still waits there.
  always_ff @(posedge clk) begin
    if (close_request) begin
      pending_stripe <= close_stripe;
    end
  end

  // ----------------------------------------------------------------
  // Pick register
  // ----------------------------------------------------------------
  assign pick_moves = pick_valid & !skid_valid;
  assign pick_open  = !pick_valid | !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid   <= 1'b0;
      split_event  <= 1'b0;
      corner_event <= 1'b0;
    end else begin
      if (pick_open) begin
        pick_valid <= granted | send_end;
      end
      split_event  <= granted_piece.split;
      corner_event <= granted_piece.corner;
    end
  end

  logic pick_load;
  logic pick_clk;

  assign pick_load = pick_open & (granted | send_end);

  clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick        <= granted_piece;
    pick_end    <= send_end;
    end_stripe  <= pending_stripe;
  end

  // ----------------------------------------------------------------
  // Record format
  // ----------------------------------------------------------------
  // A piece with no lower width and a -45 degree left side lies to the
  // left of its corner. When that corner is on a vertical line, the shot
  // belongs to the subfield on the left and corner_x reads 4,096.
  assign offset_x = (PASS == 0) ? geometry.offset0_x : geometry.offset1_x;
  assign offset_y = (PASS == 0) ? geometry.offset0_y : geometry.offset1_y;

  assign on_line       = pick.x_left[11:0] == offset_x[11:0];
  assign interior_left = on_line & (pick.width_bottom == '0) & (pick.slant_left == SLANT_LEFT);
  // The offsets have 16 bits, so each subtraction is one of 16 bits and a
  // decrement of the bits above by its borrow.
  assign low_y      = {1'b0, pick.y_bottom[15:0]} - {1'b0, offset_y};
  assign relative_y = {{1'b0, pick.y_bottom[COORD_W-1:16]} - 9'(low_y[16]), low_y[15:0]};

  // x minus the offset minus interior_left, with the correction on the carry-in
  assign low_x      = {1'b0, pick.x_left[15:0]} + {1'b0, ~offset_x} + {16'd0, !interior_left};
  assign relative_x = {{1'b0, pick.x_left[COORD_W-1:16]} - 9'(!low_x[16]), low_x[15:0]};

  always_comb begin
    formatted = '0;
    if (pick_end) begin
      formatted.stripe_end = 1'b1;
      formatted.stripe     = end_stripe;
    end else begin
      formatted.corner      = pick.corner;
      formatted.split       = pick.split;
      formatted.merged      = pick.merged;
      formatted.stripe      = relative_y[24:16];
      formatted.subfield_x  = relative_x[24:12];
      formatted.subfield_y  = relative_y[15:12];
      formatted.corner_x    = interior_left ? 13'h1000 : {1'b0, relative_x[11:0]};
      formatted.corner_y    = {1'b0, relative_y[11:0]};
      formatted.width       = pick.width_bottom;
      formatted.height      = pick.height;
      formatted.slant_left  = pick.slant_left;
      formatted.slant_right = pick.slant_right;
      formatted.dose        = pick.dose;
    end
  end

  // ----------------------------------------------------------------
  // Output skid buffer
  // ----------------------------------------------------------------
  // The pick register moves its record here whenever the skid entry is
  // empty, which keeps shot_tready out of the arbitration. The output is
  // stored inverted, so that the flops' inverted outputs drive the port.
  //
  // Both gates open on flops alone, whenever a record could move, so that
  // shot_tready reaches no gate enable. An output record not taken is
  // kept through a hold mux, and a skid entry loaded while the output is
  // taken stays unused, since its valid flop stays clear.
  logic out_open;

  assign out_take  = out_valid & shot_tready;
  assign out_open  = !out_valid | shot_tready;
  assign out_load  = out_open & (skid_valid | pick_moves);
  assign skid_load = pick_moves & out_valid & !out_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_load) begin
        skid_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (skid_valid | pick_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (pick_moves & out_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_open) begin
      out_inverted <= ~(skid_valid ? skid_record : formatted);
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= formatted;
  end

  // tlast has a flop of its own with a reset, so that it is known from
  // reset on, where the gated record register is not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_record.stripe_end : formatted.stripe_end;
    end
  end

  assign out_record  = ~out_inverted;
  assign shot_tvalid = out_valid;
  assign shot_tdata  = out_record;
  assign shot_tlast  = out_last;

  assign idle = !close_pending & !pick_valid & !out_valid & !skid_valid;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    close_request |-> !close_pending);

  // The lower bank's flush at the other pass's close may still run when
  // the next one is asked for, and that one then finds the list empty
  assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_done[1] && !flush_wait[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(grant));

  assert property (@(posedge clk) disable iff (!rst_n)
    shot_tvalid && !shot_tready |=> shot_tvalid && $stable(shot_tdata) && $stable(shot_tlast));

endmodule
