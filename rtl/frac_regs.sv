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

  input  logic [5:0]        dose_class,
  output logic [DOSE_W-1:0] dose0,
  output logic [DOSE_W-1:0] dose1,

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
  logic respond_valid;
  logic capture;

  assign capture = armed & request_sync & ~capture_valid & ~respond_valid & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      capture_valid <= 1'b0;
      respond_valid <= 1'b0;
      acknowledge   <= 1'b0;
      core_alive    <= 1'b0;
    end else begin
      core_alive    <= 1'b1;
      capture_valid <= capture;
      respond_valid <= capture_valid;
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

  always_ff @(posedge clk) begin
    if (capture) begin
      address    <= request_address;
      write      <= request_write;
      write_data <= request_write_data;
    end
  end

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_shot <= MAX_SHOT_RESET;
      sliver   <= SLIVER_RESET;
      offset0  <= OFFSET0_RESET;
      offset1  <= OFFSET1_RESET;
    end else if (access_write && select_misc) begin
      case (word)
        WORD_MAX_SHOT: max_shot <= write_data[11:0];
        WORD_SLIVER:   sliver   <= write_data[7:0];
        WORD_OFFSET0:  offset0  <= write_data;
        WORD_OFFSET1:  offset1  <= write_data;
        default:       ;
      endcase
    end
  end

  // Shadow copies, loaded by an enable from idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry.max_shot  <= MAX_SHOT_RESET;
      geometry.sliver    <= SLIVER_RESET;
      geometry.offset0_x <= OFFSET0_RESET[15:0];
      geometry.offset0_y <= OFFSET0_RESET[31:16];
      geometry.offset1_x <= OFFSET1_RESET[15:0];
      geometry.offset1_y <= OFFSET1_RESET[31:16];
    end else if (start) begin
      geometry.max_shot  <= max_shot;
      geometry.sliver    <= sliver;
      geometry.offset0_x <= offset0[15:0];
      geometry.offset0_y <= offset0[31:16];
      geometry.offset1_x <= offset1[15:0];
      geometry.offset1_y <= offset1[31:16];
    end
  end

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
  // Events are registered first, and an event that meets a clear is added
  // to the cleared value, so no event is lost.
  logic [LANES-1:0]          fig_done_reg;
  logic [LANES-1:0]          fig_drop_reg;
  logic [1:0]                split_event_reg;
  logic [1:0]                corner_event_reg;
  logic [3:0]                merge_event_reg;
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:0]               counter_increment [COUNTERS];
  logic [COUNTERS-1:0]       counter_clear;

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

  assign counter_increment[COUNTER_FIG]    = 32'($countones(fig_done_reg));
  assign counter_increment[COUNTER_DROP]   = 32'($countones(fig_drop_reg));
  assign counter_increment[COUNTER_SPLIT]  = 32'($countones(split_event_reg));
  assign counter_increment[COUNTER_MERGE]  = 32'($countones(merge_event_reg));
  assign counter_increment[COUNTER_CORNER] = 32'($countones(corner_event_reg));

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = access_write & select_counter & (word[2:0] == 3'(index));
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= counter_increment[index];
      end else begin
        counter[index] <= counter[index] + counter_increment[index];
      end
    end
  end

  // ----------------------------------------------------------------
  // Dose tables
  // ----------------------------------------------------------------
  // Rows keep their values through a core reset, so their gates are not
  // forced open by it and every row loads only when written.
  logic [DOSE_W-1:0] dose_table [2][64];

  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    for (genvar row = 0; row < 64; row++) begin : g_row
      logic              row_write;
      logic              row_clk;
      logic [DOSE_W-1:0] value;

      assign row_write = dose_write & (address[8] == 1'(pass)) & (address[7:2] == 6'(row));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (row_write),
        .rst_n     (1'b1),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value <= write_data[DOSE_W-1:0];
      end

      assign dose_table[pass][row] = value;
    end
  end

  assign dose0 = dose_table[0][dose_class];
  assign dose1 = dose_table[1][dose_class];

  // ----------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------
  // Two stages: the table and register selects, then the region select
  // with the acknowledge.
  logic [31:0]       misc_value;
  logic [31:0]       misc_read;
  logic [DOSE_W-1:0] table_read;
  logic              read_table;
  logic              read_error;

  always_comb begin
    misc_value = '0;
    case (word)
      WORD_CTRL:     misc_value = {31'd0, ctrl_enable};
      WORD_STATUS:   misc_value = {29'd0, config_error, ~idle, status_running};
      WORD_MAX_SHOT: misc_value = {20'd0, max_shot};
      WORD_SLIVER:   misc_value = {24'd0, sliver};
      WORD_OFFSET0:  misc_value = offset0;
      WORD_OFFSET1:  misc_value = offset1;
      WORD_FIG:      misc_value = counter[COUNTER_FIG];
      WORD_DROP:     misc_value = counter[COUNTER_DROP];
      WORD_SPLIT:    misc_value = counter[COUNTER_SPLIT];
      WORD_MERGE:    misc_value = counter[COUNTER_MERGE];
      WORD_CORNER:   misc_value = counter[COUNTER_CORNER];
      default:       misc_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      misc_read  <= misc_value;
      table_read <= dose_table[address[8]][address[7:2]];
      read_table <= select_dose;
      read_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (respond_valid) begin
      response_read_data <= read_table ? {16'd0, table_read} : misc_read;
      response_error     <= read_error;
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
