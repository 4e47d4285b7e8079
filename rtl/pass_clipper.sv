// ------------------------------------------------------------------
// pass_clipper.sv   trapezoids cut on both pass grids
// ------------------------------------------------------------------

module pass_clipper
  import frac_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  geometry_t         geometry,

  input  logic              trap_valid,
  output logic              trap_ready,
  input  trapezoid_t        trap,
  input  logic [DOSE_W-1:0] trap_dose0,
  input  logic [DOSE_W-1:0] trap_dose1,

  output logic [1:0]        shot_valid,
  input  logic [1:0]        shot_ready,
  output piece_t            shot_piece [2],

  output logic              request_valid,
  input  logic              request_ready,
  output bank_request_t     request,

  input  logic              seam_hold,
  output logic              cut_idle,
  output logic              idle
);

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  // trap_ready comes straight from this register's flop, so that the
  // cutter's takes do not reach back through the sweep into the loader
  // in one cycle.
  logic              input_valid;
  trapezoid_t        input_trap;
  logic [DOSE_W-1:0] input_dose [2];
  logic              input_load;
  logic              input_move;
  logic              input_clk;

  assign trap_ready = !input_valid;
  assign input_load = trap_valid && !input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (input_load) begin
      input_valid <= 1'b1;
    end else if (input_move) begin
      input_valid <= 1'b0;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_trap    <= trap;
    input_dose[0] <= trap_dose0;
    input_dose[1] <= trap_dose1;
  end

  // ----------------------------------------------------------------
  // Held trapezoid, taken by each pass in its own turn
  // ----------------------------------------------------------------
  logic              held_valid;
  logic [1:0]        held_taken;
  trapezoid_t        held_trap;
  logic [DOSE_W-1:0] held_dose [2];
  logic [1:0]        take;
  logic              trap_accept;
  logic              trap_has_area;
  logic [1:0]        taken_after;
  logic              held_done;

  // The passes take the held trapezoid in consecutive cycles, so the next
  // one is accepted in the cycle of the second take to keep the pace.
  assign taken_after   = held_taken | take;
  assign held_done     = held_valid && taken_after == 2'b11;
  assign input_move    = input_valid && (!held_valid || held_done);
  assign trap_accept   = input_move;
  assign trap_has_area = input_trap.height != 16'd0
                       && !(input_trap.width_bottom == 24'd0 && input_trap.slant_left == input_trap.slant_right);

  // A trapezoid without area is taken and dropped here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_taken <= 2'b00;
    end else if (trap_accept) begin
      held_valid <= trap_has_area;
      held_taken <= 2'b00;
    end else if (held_done) begin
      held_valid <= 1'b0;
      held_taken <= 2'b00;
    end else begin
      held_taken <= taken_after;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (trap_accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_trap <= input_trap;
    held_dose <= input_dose;
  end

  // ----------------------------------------------------------------
  // Seam hold
  // ----------------------------------------------------------------
  // The hold comes from the distributor, so each lane takes a copy of its
  // own. It rises while the lanes are empty and falls one cycle later here.
  // Every seam request waits, since a request may fall back to either pass.
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= seam_hold;
  end

  // ----------------------------------------------------------------
  // Cutter of both passes and its divider
  // ----------------------------------------------------------------
  logic [2:0]    outcome_valid [2];
  logic [1:0]    outcome_taken;
  piece_t        outcome_piece [2];
  bank_request_t outcome_request [2];
  logic          cutter_idle;
  logic [1:0]    divider_request;
  logic [12:0]   divider_total [2];
  logic [1:0]    divider_ready;
  logic          divider_accept;
  logic [12:0]   divider_count;
  logic [11:0]   divider_part;
  logic [11:0]   divider_long_count;
  logic [11:0]   limit_held;
  geometry_t     cutter_geometry;

  // The cutter takes the divider's copy of the limit, which is local
  always_comb begin
    cutter_geometry          = geometry;
    cutter_geometry.max_shot = limit_held;
  end

  pass_cutter #(
    .LANE_ID (LANE_ID)
  ) u_cutter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .geometry           (cutter_geometry),
    .trap_valid         ({held_valid && !held_taken[1], held_valid && !held_taken[0]}),
    .trap_take          (take),
    .trap               (held_trap),
    .trap_dose          (held_dose),
    .divider_request    (divider_request),
    .divider_total      (divider_total),
    .divider_ready      (divider_ready),
    .divider_accept     (divider_accept),
    .divider_count      (divider_count),
    .divider_part       (divider_part),
    .divider_long_count (divider_long_count),
    .outcome_valid      (outcome_valid),
    .outcome_taken      (outcome_taken),
    .outcome_piece      (outcome_piece),
    .outcome_request    (outcome_request),
    .idle               (cutter_idle)
  );

  // Equal parts are rare, so rows and cores share one divider
  size_divider #(
    .REQUESTERS (2)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .limit      (geometry.max_shot),
    .limit_held (limit_held),
    .request    (divider_request),
    .total      (divider_total),
    .ready      (divider_ready),
    .accept     (divider_accept),
    .count      (divider_count),
    .part       (divider_part),
    .long_count (divider_long_count)
  );

  // ----------------------------------------------------------------
  // Channels: shot of pass 0, shot of pass 1, seam bank
  // ----------------------------------------------------------------
  // A channel keeps its choice while its consumer stalls, so the payload
  // holds. The consumer of a shot channel is the output pool.
  logic [1:0] want [3];
  logic [2:0] channel_valid;
  logic [2:0] channel_ready;
  logic [2:0] choice;
  logic [2:0] locked;
  logic [2:0] locked_choice;
  logic [2:0] turn;
  logic [1:0] channel_room;

  assign want[0] = {outcome_valid[1][1], outcome_valid[0][0]};
  assign want[1] = {outcome_valid[1][0], outcome_valid[0][1]};
  assign want[2] = {outcome_valid[1][2], outcome_valid[0][2]};

  assign channel_ready = {request_ready, channel_room};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      channel_valid[c] = |want[c];
    end
    channel_valid[2] = |want[2] && !hold;
    for (int c = 0; c < 3; c++) begin
      if (locked[c]) begin
        choice[c] = locked_choice[c];
      end else if (want[c] == 2'b11) begin
        choice[c] = turn[c];
      end else begin
        choice[c] = want[c][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 3'b000;
      turn   <= 3'b000;
    end else begin
      for (int c = 0; c < 3; c++) begin
        locked[c] <= channel_valid[c] && !channel_ready[c];
        if (channel_valid[c] && channel_ready[c]) begin
          turn[c] <= !choice[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    locked_choice <= choice;
  end

  always_comb begin
    outcome_taken = 2'b00;
    for (int c = 0; c < 3; c++) begin
      if (channel_valid[c] && channel_ready[c]) begin
        outcome_taken[choice[c]] = 1'b1;
      end
    end
  end

  assign request_valid = channel_valid[2];
  assign request       = outcome_request[choice[2]];

  // ----------------------------------------------------------------
  // Output pool of both shot channels
  // ----------------------------------------------------------------
  // Six entries that either channel may fill, one write a cycle, so the
  // cutter runs ahead of a busy stream while the other stream takes its
  // shots at once. Each channel reads its oldest entry, and the merger's
  // grant moves only that read. An entry holds no merged flag and no dose
  // carry, which a lane's piece never has, and it is stored inverted for
  // the flops' inverted outputs.
  localparam int POOL = 6;

  typedef struct packed {
    logic [COORD_W-1:0]       x_left;
    logic [COORD_W-1:0]       y_bottom;
    logic [SIZE_W-1:0]        width_bottom;
    logic [SIZE_W-1:0]        height;
    logic [1:0]               slant_left;
    logic [1:0]               slant_right;
    logic [SHOT_DOSE_W-2:0]   dose;
    logic                     split;
    logic                     corner;
  } pool_piece_t;

  logic [POOL-1:0]     entry_valid;
  logic [POOL-1:0]     entry_channel;
  pool_piece_t         entry_inverted [POOL];
  logic [POOL-1:0]     free_first;
  logic                pool_room;
  logic                write_turn;
  logic                write_channel;
  logic                write_source;
  logic                write;
  piece_t              write_piece;
  pool_piece_t         write_entry;
  logic [POOL-1:0]     read_pick [2];
  logic [POOL-1:0][POOL-1:0] first;
  logic [1:0]          channel_empty;

  function automatic logic [POOL-1:0] lowest(logic [POOL-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Write side
  assign free_first    = lowest(~entry_valid);
  assign pool_room     = entry_valid != '1;
  assign write_channel = (channel_valid[0] && channel_valid[1]) ? write_turn : channel_valid[1];
  assign write         = pool_room && (write_channel ? channel_valid[1] : channel_valid[0]);
  assign channel_room    = {pool_room && write_channel, pool_room && !write_channel};
  assign write_source  = write_channel ? choice[1] : choice[0];
  assign write_piece   = outcome_piece[write_source];

  always_comb begin
    write_entry.x_left       = write_piece.x_left;
    write_entry.y_bottom     = write_piece.y_bottom;
    write_entry.width_bottom = write_piece.width_bottom;
    write_entry.height       = write_piece.height;
    write_entry.slant_left   = write_piece.slant_left;
    write_entry.slant_right  = write_piece.slant_right;
    write_entry.dose         = write_piece.dose[SHOT_DOSE_W-2:0];
    write_entry.split        = write_piece.split;
    write_entry.corner       = write_piece.corner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_turn <= 1'b0;
    else if (write)
      write_turn <= !write_channel;
  end

  // Age order. For e below f, first[e][f] is set when entry e was
  // written before entry f. A write makes its entry the youngest.
  always_ff @(posedge clk) begin
    for (int e = 0; e < POOL; e++) begin
      for (int f = e + 1; f < POOL; f++) begin
        if (write && free_first[f])
          first[e][f] <= 1'b1;
        else if (write && free_first[e])
          first[e][f] <= 1'b0;
      end
    end
  end

  // Read side, the oldest entry of the channel
  for (genvar c = 0; c < 2; c++) begin : g_read
    logic [POOL-1:0] mine;

    assign mine = entry_valid & (c == 1 ? entry_channel : ~entry_channel);

    always_comb begin
      for (int e = 0; e < POOL; e++) begin
        read_pick[c][e] = mine[e];
        for (int f = 0; f < POOL; f++) begin
          if (f < e && mine[f] && first[f][e])
            read_pick[c][e] = 1'b0;
          if (f > e && mine[f] && !first[e][f])
            read_pick[c][e] = 1'b0;
        end
      end
    end

    always_comb begin
      pool_piece_t entry;
      entry = '0;
      for (int e = 0; e < POOL; e++) begin
        entry = entry | ({$bits(pool_piece_t){read_pick[c][e]}} & ~entry_inverted[e]);
      end
      shot_piece[c].x_left       = entry.x_left;
      shot_piece[c].y_bottom     = entry.y_bottom;
      shot_piece[c].width_bottom = entry.width_bottom;
      shot_piece[c].height       = entry.height;
      shot_piece[c].slant_left   = entry.slant_left;
      shot_piece[c].slant_right  = entry.slant_right;
      shot_piece[c].dose         = {1'b0, entry.dose};
      shot_piece[c].split        = entry.split;
      shot_piece[c].corner       = entry.corner;
      shot_piece[c].merged       = 1'b0;
    end

    assign shot_valid[c]  = mine != '0;
    assign channel_empty[c] = mine == '0;
  end

  // Entries
  for (genvar e = 0; e < POOL; e++) begin : g_entry
    logic        entry_clk;
    logic        valid;
    logic        channel;
    pool_piece_t inverted;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write && free_first[e]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      inverted <= ~write_entry;
      channel  <= write_channel;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else if (write && free_first[e])
        valid <= 1'b1;
      else if ((shot_ready[0] && read_pick[0][e]) || (shot_ready[1] && read_pick[1][e]))
        valid <= 1'b0;
    end

    assign entry_valid[e]    = valid;
    assign entry_channel[e]  = channel;
    assign entry_inverted[e] = inverted;
  end

  // A lane's piece is never merged and its dose has no carry
  assert property (@(posedge clk) disable iff (!rst_n)
    write |-> !write_piece.merged && !write_piece.dose[SHOT_DOSE_W-1]);

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(read_pick[0]) && $onehot0(read_pick[1]));

  // ----------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------
  // The flag is registered and cleared at once by the input register,
  // which is the only way in, so it never shows idle with work inside and
  // lags only on going idle. This keeps the cutter's state off the long
  // wire to the band barrier. The cut flag leaves out the output queues,
  // so it tells the barrier that the lane makes no further seam request.
  logic idle_held;
  logic cut_idle_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_held     <= 1'b1;
      cut_idle_held <= 1'b1;
    end else begin
      idle_held     <= !input_valid && !held_valid && cutter_idle && (&channel_empty);
      cut_idle_held <= !input_valid && !held_valid && cutter_idle;
    end
  end

  assign idle     = idle_held && !input_valid;
  assign cut_idle = cut_idle_held && !input_valid;

endmodule
