// ------------------------------------------------------------------
// tb_edge_list.sv   random bench of the edge list against a queue
// ------------------------------------------------------------------

module tb_edge_list;
  import frac_pkg::*;

  localparam int N = MAX_EDGES;

  logic                clk;
  logic                rst_n;
  logic                gated_clk;
  logic                clock_enable;
  logic                spare_clock;

  logic                insert;
  logic                load_first;
  logic                clear;
  logic                remove;
  logic [COORD_W-1:0]  new_x;
  logic [1:0]          new_rank;
  logic [BAND_Y_W-1:0] new_y_upper;
  logic [BAND_Y_W-1:0] expire_y;
  logic                pair_read;
  logic                pair_advance;
  logic [3:0]          pair_index;
  logic                pair_take;
  logic [BAND_Y_W-1:0] height;

  logic [4:0]          key [N];
  logic                walk_valid;
  logic [1:0]          walk_present;
  logic [COORD_W-1:0]  walk_x [2];
  logic [COORD_W-1:0]  walk_x_next [2];
  logic [1:0]          walk_rank [2];
  logic [BAND_Y_W-1:0] walk_y_upper [2];
  logic [1:0]          walk_leaving;

  // The sweep's enable covers every operation and may open the gate
  // without one, which the spare clocks stand for
  assign clock_enable = insert | load_first | clear | remove | pair_read | pair_take | spare_clock;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  edge_list dut (
    .clk          (gated_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clock_enable (clock_enable),
    .insert       (insert),
    .load_first   (load_first),
    .clear        (clear),
    .remove       (remove),
    .new_x        (new_x),
    .new_rank     (new_rank),
    .new_y_upper  (new_y_upper),
    .expire_y     (expire_y),
    .pair_read    (pair_read),
    .pair_advance (pair_advance),
    .pair_index   (pair_index),
    .pair_take    (pair_take),
    .height       (height),
    .key          (key),
    .walk_valid   (walk_valid),
    .walk_present (walk_present),
    .walk_x       (walk_x),
    .walk_x_next  (walk_x_next),
    .walk_rank    (walk_rank),
    .walk_y_upper (walk_y_upper),
    .walk_leaving (walk_leaving)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Reference list
  // ----------------------------------------------------------------
  typedef struct {
    logic [COORD_W-1:0]  x;
    logic [1:0]          rank;
    logic [BAND_Y_W-1:0] y_upper;
    bit                  leaving;
  } entry_t;

  entry_t    model [$];
  int        errors;
  int        checks;
  int        operations [6];
  int        cycle;
  int        longest;

  // Walk register of the reference
  bit        held;
  bit        held_advance;
  int        held_index;
  bit        held_present [2];
  entry_t    held_entry [2];

  function automatic bit at_or_below(entry_t e, logic [COORD_W-1:0] x, logic [1:0] rank);
    return {e.x, e.rank} <= {x, rank};
  endfunction

  function automatic bit list_in_rank_order();
    foreach (model[i]) begin
      if (i > 0 && {model[i-1].x, model[i-1].rank} > {model[i].x, model[i].rank}) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [COORD_W-1:0] advanced(entry_t e, logic [BAND_Y_W-1:0] h);
    if (e.rank == 2'd0) return e.x - 24'(h);
    if (e.rank == 2'd2) return e.x + 24'(h);
    return e.x;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Outputs of the present list and walk register
  task automatic check_outputs();
    checks++;
    if (walk_valid !== held) fail("walk_valid");
    if (held) begin
      for (int side = 0; side < 2; side++) begin
        if (walk_present[side] !== held_present[side]) begin
          fail($sformatf("walk present %0d", side));
        end else if (held_present[side]) begin
          if (walk_x[side] !== held_entry[side].x || walk_rank[side] !== held_entry[side].rank
              || walk_y_upper[side] !== held_entry[side].y_upper) begin
            fail($sformatf("walk entry %0d holds %0d/%0d/%0d, expected %0d/%0d/%0d", side, walk_x[side],
                           walk_rank[side], walk_y_upper[side], held_entry[side].x, held_entry[side].rank,
                           held_entry[side].y_upper));
          end
          if (walk_leaving[side] !== (held_entry[side].y_upper == expire_y)) begin
            fail($sformatf("walk leaving %0d", side));
          end
          if (walk_x_next[side] !== advanced(held_entry[side], height)) begin
            fail($sformatf("walk x at the upper line %0d, expected %0d", walk_x_next[side],
                           advanced(held_entry[side], height)));
          end
        end
      end
    end
    foreach (model[i]) begin
      if (key[i] !== model[i].x[4:0]) fail($sformatf("key %0d", i));
    end
  endtask

  // Whole list after each edge
  task automatic check_state();
    for (int i = 0; i < N; i++) begin
      if (i < model.size()) begin
        if (!dut.entry_valid[i]) fail($sformatf("entry %0d not valid", i));
        else if (dut.entry_leaving[i] !== model[i].leaving) fail($sformatf("entry %0d leaving", i));
        else if ({dut.entry_x_high[i], key[i]} !== model[i].x || dut.entry_rank[i] !== model[i].rank
                 || dut.entry_y_upper[i] !== model[i].y_upper) begin
          fail($sformatf("entry %0d holds %0d/%0d/%0d, expected %0d/%0d/%0d", i, {dut.entry_x_high[i], key[i]},
                         dut.entry_rank[i], dut.entry_y_upper[i], model[i].x, model[i].rank, model[i].y_upper));
        end
      end else if (dut.entry_valid[i] !== 1'b0) begin
        fail($sformatf("entry %0d valid beyond %0d", i, model.size()));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  initial begin
    int  seed;
    int  cycles;
    int  break_at;
    int  choice;
    entry_t e;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("break_input=%d", break_at)) break_at = -1;
    void'($urandom(seed));

    errors       = 0;
    checks       = 0;
    cycle        = 0;
    longest      = 0;
    held         = 0;
    insert       = 0;
    load_first   = 0;
    clear        = 0;
    remove       = 0;
    pair_read    = 0;
    pair_advance = 0;
    pair_take    = 0;
    spare_clock  = 0;
    new_x        = '0;
    new_rank     = '0;
    new_y_upper  = '0;
    expire_y     = '0;
    height       = '0;
    pair_index   = '0;
    rst_n        = 0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      bit                 write_back;
      int                 wrote_index;
      bit                 wrote_present [2];
      logic [COORD_W-1:0] wrote_x [2];
      bit                 wrote_leaving [2];
      insert       = 0;
      load_first   = 0;
      clear        = 0;
      remove       = 0;
      pair_read    = 0;
      pair_take    = 0;
      pair_advance = $urandom_range(1);
      spare_clock  = $urandom_range(3) == 0;
      choice       = $urandom_range(99);

      // Stretches of inserts fill the list to all its entries
      if (cycle % 1000 < 120 && choice >= 45) begin
        choice = (choice < 90) ? 0 : 85;
      end

      if (held && $urandom_range(1)) begin
        expire_y = held_entry[$urandom_range(1)].y_upper;
      end else if (model.size() > 0 && $urandom_range(3) != 0) begin
        expire_y = model[$urandom_range(model.size() - 1)].y_upper;
      end else begin
        expire_y = 16'($urandom_range(100, 140));
      end
      height      = 16'($urandom_range(0, 40));
      pair_index  = 4'($urandom_range(model.size() > 0 ? (model.size() - 1) / 2 : 0));
      new_x       = 24'($urandom_range(1000, 1060));
      new_rank    = 2'($urandom_range(2));
      new_y_upper = 16'($urandom_range(100, 140));

      // Walk register moves on about half the time
      if (held && $urandom_range(1)) begin
        pair_take = 1;
      end
      write_back = pair_take && held_advance;

      // The list holds still from a read that advances to its take
      if (!(held && held_advance)) begin
        if (choice < 45 && model.size() == 0 && $urandom_range(1)) begin
          load_first = 1;
          operations[0]++;
        end else if (choice < 45 && model.size() < N && list_in_rank_order()) begin
          insert = 1;
          operations[0]++;
        end else if (choice < 50) begin
          clear      = 1;
          load_first = $urandom_range(1);
          operations[1]++;
        end else if (choice < 70) begin
          foreach (model[i]) begin
            if (model[i].leaving) begin
              remove = 1;
            end
          end
          operations[2] += remove;
        end
      end
      if ((!held || pair_take) && model.size() > 0 && choice >= 70 && choice < 90) begin
        pair_read = 1;
        operations[3]++;
      end
      if (pair_take) operations[4]++;

      // A list that drifts far gets cleared, so that ties stay common
      foreach (model[i]) begin
        if (!(held && held_advance) && (model[i].x < 24'd500 || model[i].x > 24'd1600)) begin
          clear      = 1;
          insert     = 0;
          load_first = 0;
          remove     = 0;
        end
      end

      #1;
      check_outputs();

      // Reference update, every part from the list before the edge
      wrote_index = held_index;
      for (int side = 0; side < 2; side++) begin
        wrote_present[side] = held_present[side];
        wrote_x[side]       = advanced(held_entry[side], height);
        wrote_leaving[side] = held_entry[side].y_upper == expire_y;
      end
      if (pair_read) begin
        held         = 1;
        held_advance = pair_advance;
        held_index   = pair_index;
        for (int side = 0; side < 2; side++) begin
          held_present[side] = 2 * pair_index + side < model.size();
          if (held_present[side]) held_entry[side] = model[2 * pair_index + side];
        end
      end else if (pair_take) begin
        held = 0;
      end

      if (write_back) begin
        for (int side = 0; side < 2; side++) begin
          if (wrote_present[side]) begin
            model[2 * wrote_index + side].x       = wrote_x[side];
            model[2 * wrote_index + side].leaving = wrote_leaving[side];
          end
        end
      end

      e.x       = new_x;
      e.rank    = new_rank;
      e.y_upper = new_y_upper;
      e.leaving = 0;
      if (clear || load_first) begin
        model.delete();
        if (load_first) begin
          model.push_back(e);
        end
      end else if (insert) begin
        int at;
        at = model.size();
        foreach (model[i]) begin
          if (!at_or_below(model[i], e.x, e.rank)) begin
            at = i;
            break;
          end
        end
        model.insert(at, e);
        if (break_at >= 0 && cycle >= break_at) begin
          break_at = -1;
          $display("NOTE cycle %0d: broken input, the list gets x %0d and the reference %0d", cycle, new_x + 1, new_x);
          new_x = new_x + 1;
        end
      end else if (remove) begin
        foreach (model[i]) begin
          if (model[i].leaving) begin
            model.delete(i);
            break;
          end
        end
      end

      @(posedge clk);
      #1;
      check_state();
      if (model.size() > longest) begin
        longest = model.size();
      end
    end

    $display("edge_list: %0d cycles, inserts %0d, clears %0d, removes %0d, pair reads %0d, takes %0d, longest list %0d",
             cycles, operations[0], operations[1], operations[2], operations[3], operations[4], longest);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("PASS tb_edge_list");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("FAIL tb_edge_list");
    end
    $finish;
  end

endmodule
