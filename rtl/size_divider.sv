// ------------------------------------------------------------------
// size_divider.sv   equal parts of a run or core within M
// ------------------------------------------------------------------

module size_divider
  import frac_pkg::*;
#(
  parameter int REQUESTERS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SIZE_W-1:0] limit,
  output logic [SIZE_W-1:0] limit_held,

  input  logic [REQUESTERS-1:0] request,
  input  logic [12:0]           total [REQUESTERS],
  output logic [REQUESTERS-1:0] ready,
  input  logic                  accept,

  output logic [12:0]       count,
  output logic [11:0]       part,
  output logic [11:0]       long_count
);

  typedef enum logic [1:0] {
    DIVIDER_IDLE,
    DIVIDER_COUNT,
    DIVIDER_SPLIT
  } divider_state_t;

  divider_state_t state;
  logic           result_valid;
  logic           result_unread;

  logic [12:0]    result_total;
  logic           limit_changed;
  logic [12:0]    divisor;
  logic [12:0]    quotient;
  logic [11:0]    remainder;
  logic [3:0]     step;

  // ----------------------------------------------------------------
  // Requests and cached result
  // ----------------------------------------------------------------
  logic [REQUESTERS-1:0] hit;
  logic [REQUESTERS-1:0] missing;
  logic                  start;
  logic [12:0]           start_total;
  logic                  start_direct;

  // Held limit
  // The limit is a shadow copy, loaded only while the block is idle and two
  // cycles before a beat can be taken, so no figure sees this copy lag by a
  // cycle. A change drops the kept result in place of a compare on each hit.
  always_ff @(posedge clk) begin
    limit_held <= limit;
  end

  assign limit_changed = limit_held != limit;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      hit[i] = result_valid && result_total == total[i];
    end
  end

  // Requesters of either pass take turns, so a new result is kept until a
  // requester takes it, which gives its owner's turn a look at it before
  // another request can replace it. While the requesters hold, nothing is
  // given or started.
  assign ready   = (state == DIVIDER_IDLE && accept) ? hit & request : '0;
  assign missing = request & ~hit;
  assign start   = (state == DIVIDER_IDLE) && accept && !result_unread && missing != '0;

  // The highest requester that misses goes first
  always_comb begin
    start_total = total[0];
    for (int i = 1; i < REQUESTERS; i++) begin
      if (missing[i]) begin
        start_total = total[i];
      end
    end
  end

  // A total within the limit is one part, and zero is no part, so neither waits for the loop.
  assign start_direct = start_total <= {1'b0, limit_held};

  assign count      = divisor;
  assign part       = quotient[11:0];
  assign long_count = remainder;

  // ----------------------------------------------------------------
  // Restoring division, one quotient bit per cycle
  // ----------------------------------------------------------------
  logic [12:0] shifted;
  // Bit 12 of a trial that fits is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] difference;
  logic        fits;
  logic        last_step;

  // The borrow of the trial subtraction is the compare
  assign shifted    = {remainder, quotient[12]};
  assign trial      = {1'b0, shifted} - {1'b0, divisor};
  assign fits       = !trial[13];
  assign difference = trial[11:0];
  assign last_step  = step == 4'd12;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= DIVIDER_IDLE;
      result_valid <= 1'b0;
      result_unread <= 1'b0;
    end else begin
      if (ready != '0) begin
        result_unread <= 1'b0;
      end
      case (state)
        DIVIDER_IDLE: begin
          if (start) begin
            result_valid <= start_direct;
            result_unread <= start_direct;
            if (!start_direct) begin
              state <= DIVIDER_COUNT;
            end
          end
        end
        DIVIDER_COUNT: begin
          if (last_step) begin
            state <= DIVIDER_SPLIT;
          end
        end
        default: begin
          if (last_step) begin
            state        <= DIVIDER_IDLE;
            result_valid <= 1'b1;
            result_unread <= 1'b1;
          end
        end
      endcase
      if (limit_changed) begin
        result_valid  <= 1'b0;
        result_unread <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Datapath, clocked only while dividing
  // ----------------------------------------------------------------
  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (start || state != DIVIDER_IDLE),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (state == DIVIDER_IDLE) begin
      if (start) begin
        result_total <= start_total;
        step         <= 4'd0;
        if (start_direct) begin
          divisor   <= {12'd0, start_total != 13'd0};
          quotient  <= start_total;
          remainder <= 12'd0;
        end else begin
          // The count is (T - 1) / M plus one, which is T / M rounded up
          divisor   <= {1'b0, limit_held};
          quotient  <= start_total - 13'd1;
          remainder <= 12'd0;
        end
      end
    end else begin
      step     <= last_step ? 4'd0 : step + 4'd1;
      quotient <= {quotient[11:0], fits};
      if (fits) begin
        remainder <= difference;
      end else begin
        remainder <= shifted[11:0];
      end

      // The count becomes the divisor of the second pass over the same total.
      if (state == DIVIDER_COUNT && last_step) begin
        divisor   <= {quotient[11:0], fits} + 13'd1;
        quotient  <= result_total;
        remainder <= 12'd0;
      end
    end
  end

endmodule
