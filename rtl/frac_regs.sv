// ------------------------------------------------------------------
// frac_regs.sv   registers, shadow copies, dose tables and counters
// ------------------------------------------------------------------

module frac_regs
  import frac_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic [11:0]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_write_data,
  output logic              acknowledge,
  output logic [31:0]       response_read_data,
  output logic              response_error,
  output logic              core_alive,

  output geometry_t         geometry,
  output logic              running,
  output logic              running_next,
  input  logic              idle,

  input  logic [1:0][7:0]   dose_pick,
  output logic [DOSE_W-1:0] dose0,
  output logic [DOSE_W-1:0] dose1,
  output logic              table_claim,
  output logic [5:0]        table_row,

  input  logic [LANES-1:0]  fig_done,
  input  logic [LANES-1:0]  fig_drop,
  input  logic [1:0]        split_event,
  input  logic [1:0]        corner_event,
  input  logic [3:0]        merge_event
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam logic [3:0] WORD_CTRL     = 4'h0;
  localparam logic [3:0] WORD_STATUS   = 4'h1;
  localparam logic [3:0] WORD_MAX_SHOT = 4'h2;
  localparam logic [3:0] WORD_SLIVER   = 4'h3;
  localparam logic [3:0] WORD_OFFSET0  = 4'h4;
  localparam logic [3:0] WORD_OFFSET1  = 4'h5;
  localparam logic [3:0] WORD_FIG      = 4'h8;
  localparam logic [3:0] WORD_DROP     = 4'h9;
  localparam logic [3:0] WORD_SPLIT    = 4'hA;
  localparam logic [3:0] WORD_MERGE    = 4'hB;
  localparam logic [3:0] WORD_CORNER   = 4'hC;

  localparam int COUNTERS       = 5;
  localparam int COUNTER_FIG    = 0;
  localparam int COUNTER_DROP   = 1;
  localparam int COUNTER_SPLIT  = 2;
  localparam int COUNTER_MERGE  = 3;
  localparam int COUNTER_CORNER = 4;

  localparam logic [11:0] MAX_SHOT_RESET = 12'h800;
  localparam logic [7:0]  SLIVER_RESET   = 8'h64;
  localparam logic [31:0] OFFSET0_RESET  = 32'h0000_0000;
  localparam logic [31:0] OFFSET1_RESET  = 32'h0800_0800;

  // ----------------------------------------------------------------
  // Request synchronizer
  // ----------------------------------------------------------------
  // Not reset, so that a request still high at the end of a core reset is
  // seen as high and not mistaken for the low that arms the handshake.
  logic request_sync;

  sync_2ff u_sync_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  logic armed;
  logic capture_valid;
  logic table_wait;
  logic table_turn;
  logic respond_valid;
  logic capture;
  logic table_access;

  assign capture = armed & request_sync & ~capture_valid & ~table_wait & ~table_turn & ~respond_valid & ~acknowledge;

  // A dose row read claims the lookup multiplexers. The distributor then
  // holds fig_tready low for a cycle, so that no lookup falls two cycles
  // later, and selects the row for the read in that cycle.
  assign table_claim = capture_valid & table_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      capture_valid <= 1'b0;
      table_wait    <= 1'b0;
      table_turn    <= 1'b0;
      respond_valid <= 1'b0;
      acknowledge   <= 1'b0;
      core_alive    <= 1'b0;
    end else begin
      core_alive    <= 1'b1;
      capture_valid <= capture;
      table_wait    <= table_claim;
      table_turn    <= table_wait;
      respond_valid <= (capture_valid & ~table_access) | table_turn;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (respond_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request payload, stable while the synchronized request is high
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address    <= request_address;
    write      <= request_write;
    write_data <= request_write_data;
  end

  assign table_row = address[7:2];

  // ----------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------
  logic [3:0] word;
  logic       select_low;
  logic       select_misc;
  logic       select_dose;
  logic       select_geometry;
  logic       select_counter;
  logic       mapped;
  logic       access_error;
  logic       access_write;
  logic       dose_write;

  assign word        = address[5:2];
  assign select_low  = (address[11:6] == 6'd0) & (address[1:0] == 2'b00);
  assign select_dose = (address[11:9] == 3'b010) & (address[1:0] == 2'b00);

  always_comb begin
    select_misc = 1'b0;
    case (word)
      WORD_CTRL, WORD_STATUS, WORD_MAX_SHOT, WORD_SLIVER: select_misc = select_low;
      WORD_OFFSET0, WORD_OFFSET1:                         select_misc = select_low;
      WORD_FIG, WORD_DROP, WORD_SPLIT:                    select_misc = select_low;
      WORD_MERGE, WORD_CORNER:                            select_misc = select_low;
      default:                                            select_misc = 1'b0;
    endcase
  end

  assign select_counter  = select_misc & word[3];
  assign select_geometry = select_misc & (word >= WORD_MAX_SHOT) & (word <= WORD_OFFSET1);
  assign mapped          = select_misc | select_dose;

  // ERROR for unmapped words, STATUS writes and geometry writes while enabled
  logic ctrl_enable;

  assign access_error = ~mapped
                      | (write & select_misc & (word == WORD_STATUS))
                      | (write & select_geometry & ctrl_enable);
  assign access_write = capture_valid & write & ~access_error;
  assign dose_write   = capture_valid & write & select_dose;
  assign table_access = select_dose & ~write;

  // ----------------------------------------------------------------
  // Control and geometry registers
  // ----------------------------------------------------------------
  logic        status_running;
  logic        config_error;
  logic        check_pending;
  logic [11:0] max_shot;
  logic [7:0]  sliver;
  logic [31:0] offset0;
  logic [31:0] offset1;
  logic        enable_write;
  logic        start;
  logic        shadow_legal;
  logic        ctrl_enable_next;
  logic        status_running_next;

  assign enable_write = access_write & select_misc & (word == WORD_CTRL);
  assign start        = enable_write & write_data[0] & idle & ~status_running;

  // One gate for each register, opened by its write or by the reset
  logic [3:0] register_load;
  logic [3:0] register_clk;

  assign register_load[0] = access_write & select_misc & (word == WORD_MAX_SHOT);
  assign register_load[1] = access_write & select_misc & (word == WORD_SLIVER);
  assign register_load[2] = access_write & select_misc & (word == WORD_OFFSET0);
  assign register_load[3] = access_write & select_misc & (word == WORD_OFFSET1);

  for (genvar index = 0; index < 4; index++) begin : g_register_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (register_load[index]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (register_clk[index])
    );
  end

  // The registers are stored inverted, which suits the flops' inverted
  // outputs
  logic [11:0] max_shot_inverted;
  logic [7:0]  sliver_inverted;
  logic [31:0] offset0_inverted;
  logic [31:0] offset1_inverted;

  always_ff @(posedge register_clk[0]) begin
    max_shot_inverted <= rst_n ? ~write_data[11:0] : ~MAX_SHOT_RESET;
  end

  always_ff @(posedge register_clk[1]) begin
    sliver_inverted <= rst_n ? ~write_data[7:0] : ~SLIVER_RESET;
  end

  always_ff @(posedge register_clk[2]) begin
    offset0_inverted <= rst_n ? ~write_data : ~OFFSET0_RESET;
  end

  always_ff @(posedge register_clk[3]) begin
    offset1_inverted <= rst_n ? ~write_data : ~OFFSET1_RESET;
  end

  assign max_shot = ~max_shot_inverted;
  assign sliver   = ~sliver_inverted;
  assign offset0  = ~offset0_inverted;
  assign offset1  = ~offset1_inverted;

  // Shadow copies, loaded by an enable from idle. They are stored
  // inverted, so that the flops' inverted outputs drive the units.
  // Fields in the order of geometry_t
  localparam geometry_t GEOMETRY_RESET = {MAX_SHOT_RESET, SLIVER_RESET,
                                          OFFSET0_RESET[15:0], OFFSET0_RESET[31:16],
                                          OFFSET1_RESET[15:0], OFFSET1_RESET[31:16]};

  geometry_t geometry_inverted;
  geometry_t geometry_next;
  logic      shadow_clk;

  assign geometry_next = {max_shot, sliver, offset0[15:0], offset0[31:16], offset1[15:0], offset1[31:16]};

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    geometry_inverted <= rst_n ? ~geometry_next : ~GEOMETRY_RESET;
  end

  assign geometry = ~geometry_inverted;

  // Offsets must differ by 2048 modulo 4096, so bit 11 differs and bits
  // 10:0 match. The check is taken from the registers as they are copied,
  // which keeps it out of the cycle that decides running.
  always_ff @(posedge clk) begin
    if (start) begin
      shadow_legal <= (max_shot != 12'd0)
                    & (max_shot <= 12'd2048)
                    & ({3'd0, sliver} <= max_shot[11:1])
                    & (offset0[11] != offset1[11])
                    & (offset0[10:0] == offset1[10:0])
                    & (offset0[27] != offset1[27])
                    & (offset0[26:16] == offset1[26:16]);
    end
  end

  // The check result lands in the cycle after the load, and running rises
  // with it, so the data path sees the new geometry before it may take a
  // beat. The next state of running goes to the distributor's ready flop.
  always_comb begin
    ctrl_enable_next    = ctrl_enable;
    status_running_next = status_running;
    if (enable_write && !write_data[0]) begin
      ctrl_enable_next = 1'b0;
    end else if (enable_write && !start) begin
      ctrl_enable_next = 1'b1;
    end
    if (check_pending) begin
      if (shadow_legal) begin
        ctrl_enable_next    = 1'b1;
        status_running_next = 1'b1;
      end
    end else if (!ctrl_enable && idle) begin
      status_running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable    <= 1'b0;
      status_running <= 1'b0;
      config_error   <= 1'b0;
      check_pending  <= 1'b0;
    end else begin
      check_pending  <= start;
      ctrl_enable    <= ctrl_enable_next;
      status_running <= status_running_next;
      if (check_pending) begin
        config_error <= !shadow_legal;
      end
    end
  end

  assign running      = ctrl_enable & status_running;
  assign running_next = ctrl_enable_next & status_running_next;

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------
  // Events are registered first and gathered in a small pending count for
  // each counter. One adder serves the counters in turn, adding a pending
  // count into its counter. A counter access takes the adder in the
  // cycles of its capture and its response, so the response reads the
  // exact count of the capture cycle, and a clear holds the events of its
  // cycle, so no event is lost. A counter waits at most seven cycles for
  // its turn, which keeps its pending count within five bits.
  logic [LANES-1:0]          fig_done_reg;
  logic [LANES-1:0]          fig_drop_reg;
  logic [1:0]                split_event_reg;
  logic [1:0]                corner_event_reg;
  logic [3:0]                merge_event_reg;
  logic [2:0]                increment [COUNTERS];
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][4:0]  pending;
  logic [COUNTERS-1:0]       turn;
  logic [COUNTERS-1:0]       counter_select;
  logic [COUNTERS-1:0]       counter_clk;
  logic                      counter_access;
  logic                      counter_clear;
  logic [31:0]               selected_count;
  logic [4:0]                selected_pending;
  logic [31:0]               counter_sum;
  logic [31:0]               counter_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fig_done_reg     <= '0;
      fig_drop_reg     <= '0;
      split_event_reg  <= '0;
      corner_event_reg <= '0;
      merge_event_reg  <= '0;
    end else begin
      fig_done_reg     <= fig_done;
      fig_drop_reg     <= fig_drop;
      split_event_reg  <= split_event;
      corner_event_reg <= corner_event;
      merge_event_reg  <= merge_event;
    end
  end

  assign increment[COUNTER_FIG]    = 3'($countones(fig_done_reg));
  assign increment[COUNTER_DROP]   = 3'($countones(fig_drop_reg));
  assign increment[COUNTER_SPLIT]  = 3'($countones(split_event_reg));
  assign increment[COUNTER_MERGE]  = 3'($countones(merge_event_reg));
  assign increment[COUNTER_CORNER] = 3'($countones(corner_event_reg));

  // Adder select, the accessed counter or the one whose turn it is
  assign counter_access = (capture_valid | respond_valid) & select_counter;
  assign counter_clear  = capture_valid & select_counter & write;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_select[index] = counter_access ? (word[2:0] == 3'(index)) : turn[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= COUNTERS'(1);
    end else if (!counter_access) begin
      turn <= {turn[COUNTERS-2:0], turn[COUNTERS-1]};
    end
  end

  always_comb begin
    selected_count   = '0;
    selected_pending = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      selected_count   |= {32{counter_select[index]}} & counter[index];
      selected_pending |= {5{counter_select[index]}} & pending[index];
    end
  end

  assign counter_sum  = selected_count + 32'(selected_pending);
  assign counter_next = (rst_n && !counter_clear) ? counter_sum : '0;

  // The selected counter takes the sum and restarts its pending count
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] count_inverted;
    logic [4:0]  events;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_select[index]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[index])
    );

    always_ff @(posedge counter_clk[index]) begin
      count_inverted <= ~counter_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        events <= '0;
      end else if (counter_select[index]) begin
        events <= 5'(increment[index]);
      end else begin
        events <= events + 5'(increment[index]);
      end
    end

    assign counter[index] = ~count_inverted;
    assign pending[index] = events;

    assert property (@(posedge clk) disable iff (!rst_n)
      counter_select[index] || 6'(pending[index]) + 6'(increment[index]) < 6'd32);
  end

  // ----------------------------------------------------------------
  // Dose tables
  // ----------------------------------------------------------------
  // Rows keep their values through a core reset, so their gates are not
  // forced open by it and every row loads only when written.
  //
  // The kit's flops have an inverted output only, so the rows store the
  // inverse of the written value and the lookup takes it without an
  // inverter on each of the 2,048 bits.
  logic [DOSE_W-1:0] dose_table [2][64];

  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    for (genvar row = 0; row < 64; row++) begin : g_row
      logic              row_write;
      logic              row_clk;
      logic [DOSE_W-1:0] value_inverted;

      assign row_write = dose_write & (address[8] == 1'(pass)) & (address[7:2] == 6'(row));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (row_write),
        .rst_n     (1'b1),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value_inverted <= ~write_data[DOSE_W-1:0];
      end

      assign dose_table[pass][row] = ~value_inverted;
    end
  end

  // ----------------------------------------------------------------
  // Lookup
  // ----------------------------------------------------------------
  // Both tables are read through the distributor's one-hot selects, the
  // figure's class or, in the cycle that a register read has claimed, the
  // read's row. Each multiplexer is an AND-OR of eight groups of eight.
  logic [DOSE_W-1:0] lookup [2];

  for (genvar pass = 0; pass < 2; pass++) begin : g_lookup
    logic [DOSE_W-1:0] eighth [8];

    always_comb begin
      for (int group = 0; group < 8; group++) begin
        eighth[group] = '0;
        for (int way = 0; way < 8; way++) begin
          eighth[group] |= {DOSE_W{dose_pick[0][way]}} & dose_table[pass][8*group+way];
        end
      end
      lookup[pass] = '0;
      for (int group = 0; group < 8; group++) begin
        lookup[pass] |= {DOSE_W{dose_pick[1][group]}} & eighth[group];
      end
    end
  end

  assign dose0 = lookup[0];
  assign dose1 = lookup[1];

  // ----------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------
  // Register values are taken with the acknowledge, and a dose row in the
  // cycle that the read has claimed, a cycle before.
  logic [31:0] misc_value;

  always_comb begin
    misc_value = '0;
    case (word)
      WORD_CTRL:     misc_value = {31'd0, ctrl_enable};
      WORD_STATUS:   misc_value = {29'd0, config_error, ~idle, status_running};
      WORD_MAX_SHOT: misc_value = {20'd0, max_shot};
      WORD_SLIVER:   misc_value = {24'd0, sliver};
      WORD_OFFSET0:  misc_value = offset0;
      WORD_OFFSET1:  misc_value = offset1;
      WORD_FIG:      misc_value = selected_count;
      WORD_DROP:     misc_value = selected_count;
      WORD_SPLIT:    misc_value = selected_count;
      WORD_MERGE:    misc_value = selected_count;
      WORD_CORNER:   misc_value = selected_count;
      default:       misc_value = '0;
    endcase
  end

  logic response_load;
  logic response_clk;

  assign response_load = (respond_valid & ~table_access) | table_turn;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  logic [31:0] response_inverted;

  always_ff @(posedge response_clk) begin
    response_inverted <= ~(table_turn ? {16'd0, address[8] ? lookup[1] : lookup[0]} : misc_value);
  end

  assign response_read_data = ~response_inverted;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      response_error <= access_error;
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    !acknowledge || (!capture_valid && !respond_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !check_pending || !capture_valid);

endmodule
