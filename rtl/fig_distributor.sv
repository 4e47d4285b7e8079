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
  output logic [5:0]           dose_class,
  input  logic [DOSE_W-1:0]    dose0,
  input  logic [DOSE_W-1:0]    dose1,

  output logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_ready,
  output logic [255:0]         lane_beat,
  output logic                 lane_last,
  output logic                 lane_first,
  output figure_context_t      lane_context,

  input  logic [LANES-1:0]     lanes_idle,
  input  logic                 xbar_idle,
  input  logic [3:0]           banks_idle,
  input  logic [1:0]           mergers_idle,
  output logic [3:0]           flush_request,
  input  logic [3:0]           flush_done,
  output logic [1:0]           close_request,
  output logic [1:0][8:0]      close_stripe,
  input  logic [1:0]           close_done,

  output logic                 idle
);

  localparam int TURN_W = $clog2(LANES);

  typedef struct packed {
    logic [255:0]      beat;
    logic              last;
    logic              first;
    logic              marker;
    logic              band_end;
    logic              end_of_pattern;
    logic [DOSE_W-1:0] dose0;
    logic [DOSE_W-1:0] dose1;
  } entry_t;

  typedef enum logic [1:0] {
    BAND_RUN,
    BAND_DRAIN,
    BAND_FLUSH,
    BAND_CLOSE
  } band_state_t;

  logic                 at_group_start;
  logic                 figure_marked;
  logic [DOSE_W-1:0]    figure_dose0;
  logic [DOSE_W-1:0]    figure_dose1;
  logic                 input_stop;
  logic                 input_stop_next;
  logic                 input_open;
  logic                 pattern_active;

  logic                 head_valid;
  logic                 skid_valid;
  logic                 skid_valid_next;
  entry_t               head;
  entry_t               skid;
  logic                 head_take;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_clk;
  logic                 skid_clk;

  logic [TURN_W-1:0]    turn;
  logic                 deal;

  band_state_t          band_state;
  logic                 band_start;
  logic                 band_finish;
  logic                 band_eop;
  logic [1:0]           close_mask;
  logic [1:0]           line_hit;
  logic [1:0]           drain_count;
  logic [3:0]           flush_pending;
  logic [1:0]           close_pending;
  logic                 units_idle;

  logic [COORD_W:0]     band_lower;
  logic [COORD_W:0]     band_upper;
  logic [COORD_W:0]     band_sum;
  logic [16:0]          band_reach;
  logic [15:0]          gap0;
  logic [15:0]          gap1;
  logic [16:0]          reach0;
  logic [16:0]          reach1;
  logic [1:0][8:0]      stripe_index;

  // ----------------------------------------------------------------
  // Input decode
  // ----------------------------------------------------------------
  // Only the marker, eop and dose class fields are read here
  /* verilator lint_off UNUSEDSIGNAL */
  vertex_t [3:0]        in_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 in_marker_bit;
  logic                 accept;
  entry_t               in_entry;

  assign in_slot       = fig_tdata;
  assign in_marker_bit = in_slot[0].marker | in_slot[1].marker | in_slot[2].marker | in_slot[3].marker;
  assign dose_class    = in_slot[0].dose_class;

  assign fig_tready = running & input_open;
  assign accept     = fig_tvalid & fig_tready;

  always_comb begin
    in_entry.beat           = fig_tdata;
    in_entry.last           = fig_tlast;
    in_entry.first          = at_group_start;
    in_entry.marker         = at_group_start & fig_tlast & in_slot[0].marker;
    in_entry.band_end       = fig_tlast & (in_marker_bit | figure_marked);
    in_entry.end_of_pattern = in_entry.marker & in_slot[0].eop;
    in_entry.dose0          = at_group_start ? dose0 : figure_dose0;
    in_entry.dose1          = at_group_start ? dose1 : figure_dose1;
  end

  // figure_marked is only ever set inside a figure, after a beat without tlast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_group_start <= 1'b1;
      figure_marked  <= 1'b0;
    end else if (accept) begin
      at_group_start <= fig_tlast;
      figure_marked  <= !fig_tlast & (in_marker_bit | figure_marked);
    end
  end

  // Doses of the open figure
  always_ff @(posedge clk) begin
    if (accept & at_group_start) begin
      figure_dose0 <= dose0;
      figure_dose1 <= dose1;
    end
  end

  always_comb begin
    input_stop_next = input_stop;
    if (accept & in_entry.band_end) begin
      input_stop_next = 1'b1;
    end else if (band_finish) begin
      input_stop_next = 1'b0;
    end
  end

  // The input stays shut for a cycle after every band change and while not
  // running. That covers the two stages of the band line computation,
  // because the shadow geometry only changes while not running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_stop     <= 1'b0;
      input_open     <= 1'b0;
      pattern_active <= 1'b0;
    end else begin
      input_stop <= input_stop_next;
      input_open <= running & !band_finish & !input_stop_next & !skid_valid_next;

      if (accept) begin
        pattern_active <= 1'b1;
      end else if (band_finish & band_eop) begin
        pattern_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Head register and skid entry
  // ----------------------------------------------------------------
  assign head_take = (head_valid & head.marker) | deal;
  assign head_load = (!head_valid | head_take) & (skid_valid | accept);
  assign skid_load = accept & head_valid & !head_take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (head_load) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid <= in_entry;
  end

  // ----------------------------------------------------------------
  // Dealing
  // ----------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = head_valid & !head.marker & (turn == TURN_W'(i));
    end
  end

  assign deal = |(lane_valid & lane_ready);

  assign lane_beat               = head.beat;
  assign lane_last               = head.last;
  assign lane_first              = head.first;
  assign lane_context.dose0      = head.dose0;
  assign lane_context.dose1      = head.dose1;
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
  // Two stages from the lower line to the upper line
  assign gap0   = geometry.offset0_y - band_lower[15:0];
  assign gap1   = geometry.offset1_y - band_lower[15:0];
  assign reach0 = (gap0 == 16'd0) ? 17'h10000 : {1'b0, gap0};
  assign reach1 = (gap1 == 16'd0) ? 17'h10000 : {1'b0, gap1};

  always_ff @(posedge clk) begin
    band_reach      <= (reach0 < reach1) ? reach0 : reach1;
    stripe_index[0] <= 9'((band_lower - {9'd0, geometry.offset0_y}) >> 16);
    stripe_index[1] <= 9'((band_lower - {9'd0, geometry.offset1_y}) >> 16);
  end

  assign band_sum = band_lower + {8'd0, band_reach};

  always_ff @(posedge clk) begin
    if (band_sum[COORD_W] & (|band_sum[COORD_W-1:0])) begin
      band_upper <= {1'b1, {COORD_W{1'b0}}};
    end else begin
      band_upper <= band_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_lower <= '0;
    end else if (band_finish) begin
      band_lower <= band_eop ? '0 : band_upper;
    end
  end

  assign line_hit[0] = band_upper[15:0] == geometry.offset0_y;
  assign line_hit[1] = band_upper[15:0] == geometry.offset1_y;

  assign close_stripe = stripe_index;

  // ----------------------------------------------------------------
  // Band barrier
  // ----------------------------------------------------------------
  assign band_start  = head_take & head.band_end;
  assign band_finish = (band_state == BAND_CLOSE) & (close_pending == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units_idle <= 1'b0;
    end else begin
      units_idle <= (&lanes_idle) & xbar_idle & (&banks_idle) & (&mergers_idle);
    end
  end

  // The idle flags arrive registered and may lag their units by a cycle,
  // so the drain skips the sample of the band's last deal and then needs
  // two clean samples in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_state    <= BAND_RUN;
      band_eop      <= 1'b0;
      close_mask    <= 2'b00;
      drain_count   <= 2'd0;
      flush_pending <= 4'b0000;
      close_pending <= 2'b00;
      flush_request <= 4'b0000;
      close_request <= 2'b00;
    end else begin
      flush_request <= 4'b0000;
      close_request <= 2'b00;

      case (band_state)
        BAND_RUN: begin
          if (band_start) begin
            band_state  <= BAND_DRAIN;
            band_eop    <= head.end_of_pattern;
            close_mask  <= head.end_of_pattern ? 2'b11 : line_hit;
            drain_count <= 2'd0;
          end
        end

        BAND_DRAIN: begin
          if (drain_count == 2'd0 || !units_idle) begin
            drain_count <= 2'd1;
          end else if (drain_count == 2'd1) begin
            drain_count <= 2'd2;
          end else begin
            flush_request <= {{2{close_mask[1]}}, {2{close_mask[0]}}};
            flush_pending <= {{2{close_mask[1]}}, {2{close_mask[0]}}};
            band_state    <= BAND_FLUSH;
          end
        end

        BAND_FLUSH: begin
          flush_pending <= flush_pending & ~flush_done;
          if (flush_pending == 4'b0000) begin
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
    (band_state != BAND_RUN) |-> !head_valid && !skid_valid && !accept);

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(lane_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !pattern_active |-> !head_valid && !skid_valid && band_state == BAND_RUN);

  assert property (@(posedge clk) disable iff (!rst_n)
    (flush_done & ~flush_pending) == 4'b0000);

  assert property (@(posedge clk) disable iff (!rst_n)
    (close_done & ~close_pending) == 2'b00);

endmodule
