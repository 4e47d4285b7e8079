// ------------------------------------------------------------------
// tb_register_port.sv   register port through both reset domains
// ------------------------------------------------------------------
`timescale 1ns/1ps

module tb_register_port;

  import frac_pkg::*;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  real  clk_half_period = 0.588;

  initial begin
    #0.21;
    forever #(clk_half_period) clk = ~clk;
  end

  always #2.5 hclk = ~hclk;

  logic rst_n       = 1'b0;
  logic ahb_reset_n = 1'b0;
  logic core_rst_n;
  logic ahb_rst_n;

  reset_sync u_rst_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_rst_ahb (
    .clk         (hclk),
    .reset_in_n  (ahb_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (ahb_rst_n)
  );

  // ----------------------------------------------------------------
  // Bridge and register file
  // ----------------------------------------------------------------
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        core_alive;

  ahb_bridge u_ahb (
    .hclk               (hclk),
    .hrst_n             (ahb_rst_n),
    .hresetn            (ahb_reset_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_alive         (core_alive)
  );

  geometry_t         geometry;
  logic              running;
  logic              running_next;
  logic              idle = 1'b1;
  logic [5:0]        dose_class = 6'd0;
  logic [DOSE_W-1:0] dose0;
  logic [DOSE_W-1:0] dose1;
  logic              table_claim;
  logic [5:0]        table_row;
  logic [LANES-1:0]  fig_done = '0;
  logic [LANES-1:0]  fig_drop = '0;
  logic [1:0]        split_event = '0;
  logic [1:0]        corner_event = '0;
  logic [3:0]        merge_event = '0;

  // Distributor side of the lookup: the selects take the class, or in
  // the cycle after a table claim the claimed row
  logic [1:0][7:0] dose_pick;
  logic            claim_seen = 1'b0;
  logic [5:0]      picked_class;

  always @(posedge clk) begin
    claim_seen   <= table_claim;
    picked_class <= claim_seen ? table_row : dose_class;
    dose_pick    <= claim_seen ? {8'b0000_0001 << table_row[5:3], 8'b0000_0001 << table_row[2:0]}
                               : {8'b0000_0001 << dose_class[5:3], 8'b0000_0001 << dose_class[2:0]};
  end

  frac_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_alive         (core_alive),
    .geometry           (geometry),
    .running            (running),
    .running_next       (running_next),
    .idle               (idle),
    .dose_pick          (dose_pick),
    .dose0              (dose0),
    .dose1              (dose1),
    .table_claim        (table_claim),
    .table_row          (table_row),
    .fig_done           (fig_done),
    .fig_drop           (fig_drop),
    .split_event        (split_event),
    .corner_event       (corner_event),
    .merge_event        (merge_event)
  );

  // The distributor's ready flop takes running_next, which must be
  // running one core cycle early
  logic running_predicted;
  logic running_armed = 1'b0;
  int   running_rises = 0;

  always @(posedge clk) begin
    if (running_armed) begin
      check(running === running_predicted, "running differs from running_next of the cycle before");
    end
    if (running_armed && running_next && !running) begin
      running_rises++;
    end
    running_predicted <= running_next;
    running_armed     <= core_rst_n;
  end

  `include "ahb_master.svh"

  // ----------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------
  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] MAX_SHOT = 12'h008;
  localparam logic [11:0] SLIVER   = 12'h00C;
  localparam logic [11:0] OFFSET0  = 12'h010;
  localparam logic [11:0] OFFSET1  = 12'h014;
  localparam logic [11:0] COUNTER  = 12'h020;
  localparam logic [11:0] DOSE0    = 12'h400;
  localparam logic [11:0] DOSE1    = 12'h500;

  logic        model_enable;
  logic        model_running;
  logic        model_config_error;
  logic [11:0] model_max_shot;
  logic [7:0]  model_sliver;
  logic [31:0] model_offset0;
  logic [31:0] model_offset1;
  geometry_t   model_shadow;
  logic [15:0] model_table [2][64];
  bit          model_table_known [2][64];

  task automatic model_reset_core();
    model_enable       = 1'b0;
    model_running      = 1'b0;
    model_config_error = 1'b0;
    model_max_shot     = 12'h800;
    model_sliver       = 8'h64;
    model_offset0      = 32'h0;
    model_offset1      = 32'h0800_0800;
  endtask

  function automatic bit legal(input logic [11:0] max_shot, input logic [7:0] sliver,
                               input logic [31:0] offset0, input logic [31:0] offset1);
    int difference_x;
    int difference_y;
    difference_x = (int'(offset0[15:0]) - int'(offset1[15:0])) & 4095;
    difference_y = (int'(offset0[31:16]) - int'(offset1[31:16])) & 4095;
    return max_shot >= 1 && max_shot <= 2048 && int'(sliver) <= int'(max_shot) / 2
           && difference_x == 2048 && difference_y == 2048;
  endfunction

  // Applies one transfer to the model, with the idle input high, and
  // gives the expected response and read data
  task automatic model_transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                                input logic [31:0] data, output logic expect_error,
                                output logic [31:0] expect_data, output bit data_known);
    bit geometry_register;
    bit mapped;
    geometry_register = address == MAX_SHOT || address == SLIVER || address == OFFSET0 || address == OFFSET1;
    mapped = (address <= OFFSET1 || (address >= COUNTER && address <= COUNTER + 12'h10)
              || (address >= DOSE0 && address <= DOSE1 + 12'hFC)) && address[1:0] == 2'b00;
    expect_error = size != WORD || !mapped || (write && address == STATUS)
                   || (write && geometry_register && model_enable);
    expect_data = 32'h0;
    data_known  = 1'b1;
    if (expect_error) begin
      data_known = 1'b0;
      return;
    end
    if (write) begin
      data_known = 1'b0;
      case (address)
        CTRL: begin
          if (data[0] && !model_running) begin
            model_shadow.max_shot  = model_max_shot;
            model_shadow.sliver    = model_sliver;
            model_shadow.offset0_x = model_offset0[15:0];
            model_shadow.offset0_y = model_offset0[31:16];
            model_shadow.offset1_x = model_offset1[15:0];
            model_shadow.offset1_y = model_offset1[31:16];
            if (legal(model_max_shot, model_sliver, model_offset0, model_offset1)) begin
              model_enable       = 1'b1;
              model_running      = 1'b1;
              model_config_error = 1'b0;
            end else begin
              model_config_error = 1'b1;
            end
          end else if (data[0]) begin
            model_enable = 1'b1;
          end else begin
            model_enable  = 1'b0;
            model_running = 1'b0;
          end
        end
        MAX_SHOT: model_max_shot = data[11:0];
        SLIVER:   model_sliver   = data[7:0];
        OFFSET0:  model_offset0  = data;
        OFFSET1:  model_offset1  = data;
        default: begin
          if (address >= DOSE0) begin
            model_table[address[8]][address[7:2]]       = data[15:0];
            model_table_known[address[8]][address[7:2]] = 1'b1;
          end
        end
      endcase
    end else begin
      case (address)
        CTRL:     expect_data = {31'h0, model_enable};
        STATUS:   expect_data = {29'h0, model_config_error, 1'b0, model_running};
        MAX_SHOT: expect_data = {20'h0, model_max_shot};
        SLIVER:   expect_data = {24'h0, model_sliver};
        OFFSET0:  expect_data = model_offset0;
        OFFSET1:  expect_data = model_offset1;
        default: begin
          if (address >= DOSE0) begin
            expect_data = {16'h0, model_table[address[8]][address[7:2]]};
            data_known  = model_table_known[address[8]][address[7:2]];
          end
        end
      endcase
    end
  endtask

  logic        expect_error [SEQUENCE_MAX];
  logic [31:0] expect_data  [SEQUENCE_MAX];
  bit          expect_known [SEQUENCE_MAX];

  task automatic run_checked(input int count, input string name);
    for (int index = 0; index < count; index++) begin
      logic        error;
      logic [31:0] data;
      bit          known;
      model_transfer(sequence_address[index], sequence_write[index], sequence_size[index],
                     sequence_write_data[index], error, data, known);
      expect_error[index] = error;
      expect_data[index]  = data;
      expect_known[index] = known;
    end
    ahb_sequence(count);
    check(!sequence_aborted, {name, " sequence aborted"});
    for (int index = 0; index < count; index++) begin
      check(sequence_response[index] === expect_error[index],
            $sformatf("%s %0d: %s %h response %b, expected %b", name, index,
                      sequence_write[index] ? "write" : "read", sequence_address[index],
                      sequence_response[index], expect_error[index]));
      if (!sequence_write[index] && expect_known[index] && !expect_error[index]) begin
        check(sequence_read_data[index] === expect_data[index],
              $sformatf("%s %0d: read %h gave %h, expected %h", name, index,
                        sequence_address[index], sequence_read_data[index], expect_data[index]));
      end
    end
  endtask

  task automatic add(input int index, input logic [11:0] address, input logic write, input logic [31:0] data);
    sequence_address[index]    = address;
    sequence_write[index]      = write;
    sequence_size[index]       = WORD;
    sequence_write_data[index] = data;
  endtask

  task automatic read_all_registers(input string name);
    add(0, CTRL, 1'b0, 0);
    add(1, STATUS, 1'b0, 0);
    add(2, MAX_SHOT, 1'b0, 0);
    add(3, SLIVER, 1'b0, 0);
    add(4, OFFSET0, 1'b0, 0);
    add(5, OFFSET1, 1'b0, 0);
    for (int index = 0; index < 5; index++) begin
      add(6 + index, COUNTER + 12'(index * 4), 1'b0, 0);
    end
    run_checked(11, name);
  endtask

  // ----------------------------------------------------------------
  // Reset helpers
  // ----------------------------------------------------------------
  // Waits until a read gets OKAY, and gives the hclk cycles it took
  task automatic wait_core_ready(output int cycles);
    logic [31:0] read_data;
    logic        response;
    cycles = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_transfer(MAX_SHOT, 1'b0, WORD, 0, read_data, response);
      if (response === 1'b0) begin
        return;
      end
      cycles++;
    end
    check(1'b0, "register port never recovered from the core reset");
  endtask

  // Split events in every other cycle, and running held meanwhile
  bit split_on     = 1'b0;
  bit keep_running = 1'b0;
  int split_count  = 0;

  always @(posedge clk) begin
    #0.1;
    if (split_on && split_event == 2'b00) begin
      split_event = 2'b11;
      split_count += 2;
    end else begin
      split_event = 2'b00;
    end
    if (keep_running) begin
      check(running === 1'b1, "running through the bridge reset");
    end
  end

  // Acknowledge rises of the register file, to tell whether an access
  // was carried out before a reset
  int acknowledge_rises = 0;

  always @(posedge acknowledge) acknowledge_rises++;

  // Control outputs are known once both resets have been applied
  bit outputs_checked = 1'b0;

  always @(negedge hclk) begin
    if (outputs_checked) begin
      check((^{ahb_hreadyout, ahb_hresp, request, acknowledge, core_alive, running}) !== 1'bx,
            $sformatf("control output unknown %b",
                      {ahb_hreadyout, ahb_hresp, request, acknowledge, core_alive, running}));
    end
  end

  // ----------------------------------------------------------------
  // Register port reset
  // ----------------------------------------------------------------
  // A reset of the minimum length that rises just after an hclk edge.
  // A transfer started when it returns has its address phase sampled on
  // the first edge after the rise.
  task automatic bridge_reset_pulse();
    @(posedge hclk);
    #0.5;
    ahb_reset_n = 1'b0;
    #20.0;
    ahb_reset_n = 1'b1;
  endtask

  // The first transfer after the rise may wait three cycles more than
  // the usual bound of 10 cycles for its data phase
  int first_longest_wait = 0;
  bit wait_bound_on      = 1'b1;

  task automatic check_first_wait();
    if (!wait_bound_on) begin
      return;
    end
    check(sequence_waits[0] + 1 <= 13,
          $sformatf("transfer after hresetn rose took %0d cycles", sequence_waits[0] + 1));
    if (sequence_waits[0] > first_longest_wait) begin
      first_longest_wait = sequence_waits[0];
    end
  endtask

  // Ready with OKAY from the second hclk edge after hresetn falls until
  // it rises. An edge in the same instant as the fall is not counted.
  realtime reset_fall_time = 0;
  int      reset_edges     = 0;

  always @(negedge ahb_reset_n) begin
    reset_fall_time = $realtime;
  end

  always @(posedge hclk) begin
    if (ahb_reset_n) begin
      reset_edges = 0;
    end else if ($realtime > reset_fall_time) begin
      reset_edges++;
    end
  end

  always @(negedge hclk) begin
    if (outputs_checked && !ahb_reset_n && reset_edges >= 2) begin
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
            $sformatf("hreadyout %b, hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    end
  end

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------
  initial begin
    logic [31:0] read_data;
    logic        response;
    int          cycles;
    int          count;
    int          okay_in_reset;
    realtime     reset_time;
    realtime     latest_okay_reset;
    int          error_cycles_after_core_reset;
    int          core_offsets;

    for (int pass = 0; pass < 2; pass++) begin
      for (int row = 0; row < 64; row++) begin
        model_table_known[pass][row] = 1'b0;
      end
    end
    model_reset_core();
    bus_idle();
    ahb_hwdata = 32'h0;

    // Both resets from the power-up state. The unit checks start once
    // the resets have reached every flop.
`ifdef VERILATOR
    $assertoff;
`endif
    #30;
    rst_n       = 1'b1;
    ahb_reset_n = 1'b1;
    repeat (6) @(posedge hclk);
`ifdef VERILATOR
    $asserton;
`endif
    outputs_checked = 1'b1;
    read_all_registers("reset values");

    // ------------------------------------------------------------
    // Random back-to-back traffic against the model
    // ------------------------------------------------------------
    longest_wait = 0;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 200; index++) begin
        int kind;
        logic [11:0] row;
        kind = $urandom_range(0, 99);
        row  = 12'($urandom_range(0, 63) * 4);
        sequence_size[index] = WORD;
        if (kind < 25) begin
          add(index, (kind < 12 ? DOSE0 : DOSE1) + row, 1'b1, $urandom);
        end else if (kind < 45) begin
          add(index, (kind < 35 ? DOSE0 : DOSE1) + row, 1'b0, 0);
        end else if (kind < 55) begin
          case ($urandom_range(0, 3))
            0: add(index, MAX_SHOT, 1'b1, $urandom_range(0, 7) == 0 ? $urandom : $urandom_range(0, 2100));
            1: add(index, SLIVER, 1'b1, $urandom_range(0, 7) == 0 ? $urandom : $urandom_range(0, 255));
            2: add(index, OFFSET0, 1'b1, $urandom);
            default: add(index, OFFSET1, 1'b1,
                         $urandom_range(0, 3) == 0 ? $urandom : model_offset0 ^ 32'h0800_0800);
          endcase
        end else if (kind < 68) begin
          add(index, 12'($urandom_range(0, 12) * 4), 1'b0, 0);
        end else if (kind < 78) begin
          add(index, CTRL, 1'b1, {16'($urandom), 15'h0, 1'($urandom_range(0, 2) != 0)});
        end else if (kind < 82) begin
          add(index, COUNTER + 12'($urandom_range(0, 4) * 4), 1'b1, $urandom);
        end else if (kind < 85) begin
          add(index, STATUS, 1'b1, $urandom);
        end else if (kind < 90) begin
          add(index, 12'($urandom_range(0, 1023) * 4), 1'($urandom), $urandom);
        end else if (kind < 95) begin
          add(index, 12'($urandom), 1'($urandom), $urandom);
        end else begin
          add(index, 12'($urandom_range(0, 5) * 4), 1'($urandom), $urandom);
          sequence_size[index] = 3'($urandom_range(0, 3) == 0 ? 3 : $urandom_range(0, 1));
        end
      end
      run_checked(200, "random");
      check(geometry == model_shadow, "geometry output against the shadow copies");
      check(running === (model_enable & model_running), "running output");
    end
    $display("longest data phase in random traffic %0d wait cycles", longest_wait);
    check(longest_wait + 2 <= 10, "a transfer took more than 10 hclk cycles");

    // ------------------------------------------------------------
    // Enable legality
    // ------------------------------------------------------------
    add(0, CTRL, 1'b1, 0);
    run_checked(1, "disable");
    repeat (3) @(posedge hclk);

    begin
      logic [11:0] max_shot [10];
      logic [7:0]  sliver   [10];
      logic [31:0] offset0  [10];
      logic [31:0] offset1  [10];
      bit          is_legal [10];
      max_shot = '{12'd0,    12'd2049, 12'd4095, 12'd201,  12'd201,  12'd1,    12'd2048,
                   12'd2048, 12'd2048, 12'd2048};
      sliver   = '{8'd0,     8'd0,     8'd0,     8'd101,   8'd100,   8'd0,     8'd255,
                   8'd100,   8'd100,   8'd100};
      offset0  = '{32'h0,    32'h0,    32'h0,    32'h0,    32'h0,    32'h0,    32'h0,
                   32'h0123_0456, 32'h0000_0000, 32'h0000_0000};
      offset1  = '{32'h0800_0800, 32'h0800_0800, 32'h0800_0800, 32'h0800_0800, 32'h0800_0800,
                   32'h0800_0800, 32'h0800_0800, 32'h1923_1c56, 32'h0800_0400, 32'h0000_0800};
      is_legal = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 0};
      for (int index = 0; index < 10; index++) begin
        check(legal(max_shot[index], sliver[index], offset0[index], offset1[index]) == is_legal[index],
              $sformatf("bench legality case %0d", index));
        add(0, MAX_SHOT, 1'b1, 32'(max_shot[index]));
        add(1, SLIVER, 1'b1, 32'(sliver[index]));
        add(2, OFFSET0, 1'b1, offset0[index]);
        add(3, OFFSET1, 1'b1, offset1[index]);
        add(4, CTRL, 1'b1, 32'h1);
        add(5, CTRL, 1'b0, 0);
        add(6, STATUS, 1'b0, 0);
        run_checked(7, $sformatf("legality %0d", index));
        check(sequence_read_data[5] === {31'h0, 1'(is_legal[index])},
              $sformatf("legality %0d enable reads %h", index, sequence_read_data[5]));
        check(sequence_read_data[6][2] === !is_legal[index], $sformatf("legality %0d config_error", index));
        check(running === 1'(is_legal[index]), $sformatf("legality %0d running", index));
        if (is_legal[index]) begin
          check(geometry.max_shot == max_shot[index] && geometry.sliver == sliver[index]
                && geometry.offset0_x == offset0[index][15:0] && geometry.offset1_y == offset1[index][31:16],
                $sformatf("legality %0d shadow copies", index));

          // Geometry writes while enabled get ERROR and change nothing
          add(0, MAX_SHOT, 1'b1, 32'h5);
          add(1, SLIVER, 1'b1, 32'h1);
          add(2, OFFSET0, 1'b1, 32'hffff_ffff);
          add(3, OFFSET1, 1'b1, 32'h1);
          add(4, MAX_SHOT, 1'b0, 0);
          add(5, OFFSET0, 1'b0, 0);
          run_checked(6, "geometry while enabled");
          add(0, CTRL, 1'b1, 0);
          run_checked(1, "disable");
          repeat (3) @(posedge hclk);
        end
      end
    end

    // ------------------------------------------------------------
    // Running follows enable and idle
    // ------------------------------------------------------------
    add(0, MAX_SHOT, 1'b1, 32'd1000);
    add(1, SLIVER, 1'b1, 32'd30);
    add(2, OFFSET0, 1'b1, 32'h0000_0000);
    add(3, OFFSET1, 1'b1, 32'h0800_0800);
    add(4, CTRL, 1'b1, 32'h1);
    run_checked(5, "start");
    check(running === 1'b1 && geometry.max_shot == 12'd1000, "running after a legal start");
    idle = 1'b0;
    add(0, CTRL, 1'b1, 32'h0);
    run_checked(1, "stop while busy");
    model_running = 1'b1;
    check(running === 1'b0, "running output low once enable is cleared");
    ahb_read_check(STATUS, 32'h3);

    // Geometry may be written while disabled, and a resume keeps the shadow copies
    ahb_write(MAX_SHOT, 32'd500, 1'b0);
    ahb_write(CTRL, 32'h1, 1'b0);
    check(running === 1'b1 && geometry.max_shot == 12'd1000, "resume keeps the shadow copies");
    ahb_read_check(STATUS, 32'h3);
    ahb_write(CTRL, 32'h0, 1'b0);
    idle = 1'b1;
    repeat (2) @(posedge clk);
    ahb_read_check(STATUS, 32'h0);
    ahb_write(CTRL, 32'h1, 1'b0);
    check(running === 1'b1 && geometry.max_shot == 12'd500, "start from idle reloads the shadow copies");
    ahb_write(CTRL, 32'h0, 1'b0);
    model_max_shot     = 12'd500;
    model_sliver       = 8'd30;
    model_offset0      = 32'h0;
    model_offset1      = 32'h0800_0800;
    model_enable       = 1'b0;
    model_running      = 1'b0;
    model_config_error = 1'b0;
    repeat (2) @(posedge clk);

    // ------------------------------------------------------------
    // Counters through the port
    // ------------------------------------------------------------
    count = 0;
    repeat (100) begin
      @(posedge clk);
      #0.1;
      fig_done    = 4'b1011;
      merge_event = 4'b0110;
      @(posedge clk);
      #0.1;
      fig_done    = 4'b0000;
      merge_event = 4'b0000;
      count++;
    end
    repeat (3) @(posedge clk);
    ahb_read_check(COUNTER + 12'h0, 32'(3 * count));
    ahb_read_check(COUNTER + 12'hC, 32'(2 * count));
    ahb_write(COUNTER + 12'h0, 32'h1234, 1'b0);
    ahb_read_check(COUNTER + 12'h0, 32'h0);
    ahb_read_check(COUNTER + 12'hC, 32'(2 * count));
    ahb_write(COUNTER + 12'hC, 32'h0, 1'b0);

    // ------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------
    ahb_write(MAX_SHOT, 32'd777, 1'b0);
    ahb_write(DOSE1 + 12'h10, 32'h0000_abcd, 1'b0);
    ahb_write(CTRL, 32'h1, 1'b0);
    model_table[1][4]       = 16'habcd;
    model_table_known[1][4] = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        #20;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk);
        #0.1;
        check(running === 1'b0 && core_alive === 1'b0, "core in reset two edges after rst_n");
      end
    join
    model_reset_core();

    // An access in the first cycle after the release
    ahb_transfer(MAX_SHOT, 1'b0, WORD, 0, read_data, response);
    check(response === 1'b1 || read_data === 32'h800, "first access after the core reset");
    $display("first access after rst_n release: %s", response ? "ERROR" : "OKAY");
    wait_core_ready(error_cycles_after_core_reset);
    $display("transfers with ERROR after rst_n release: %0d more", error_cycles_after_core_reset);

    // Transfers during a core reset get ERROR
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    ahb_transfer(MAX_SHOT, 1'b0, WORD, 0, read_data, response);
    check(response === 1'b1, "read during the core reset");
    ahb_transfer(DOSE0, 1'b1, WORD, 32'h1, read_data, response);
    check(response === 1'b1, "write during the core reset");
    rst_n = 1'b1;
    wait_core_ready(cycles);
    read_all_registers("after core reset");
    add(0, DOSE1 + 12'h10, 1'b0, 0);
    run_checked(1, "dose table kept through the core reset");

    // ------------------------------------------------------------
    // Bridge reset alone, while the core counts and runs
    // ------------------------------------------------------------
    add(0, CTRL, 1'b1, 32'h1);
    run_checked(1, "start before the bridge reset");
    idle       = 1'b0;
    split_on   = 1'b1;
    keep_running = 1'b1;

    // A read and a write in the first cycle after hresetn rises
    bridge_reset_pulse();
    ahb_read_check(CTRL, 32'h1);
    check_first_wait();
    bridge_reset_pulse();
    ahb_write(DOSE1 + 12'h0F0, 32'h0000_5A3C, 1'b0);
    check_first_wait();
    ahb_read_check(DOSE1 + 12'h0F0, 32'h0000_5A3C);
    model_table[1][60]       = 16'h5A3C;
    model_table_known[1][60] = 1'b1;
    split_on = 1'b0;
    repeat (3) @(posedge clk);
    ahb_read_check(COUNTER + 12'h8, 32'(split_count));
    keep_running = 1'b0;
    ahb_write(COUNTER + 12'h8, 32'h0, 1'b0);

    // The same with the core idle
    bridge_reset_pulse();
    ahb_read_check(MAX_SHOT, 32'h800);
    check_first_wait();
    idle = 1'b1;
    ahb_write(CTRL, 32'h0, 1'b0);
    model_enable  = 1'b0;
    model_running = 1'b0;
    repeat (2) @(posedge clk);

    // ------------------------------------------------------------
    // Both resets together
    // ------------------------------------------------------------
    ahb_write(SLIVER, 32'd9, 1'b0);
    @(negedge hclk);
    rst_n       = 1'b0;
    ahb_reset_n = 1'b0;
    #20;
    rst_n       = 1'b1;
    ahb_reset_n = 1'b1;
    model_reset_core();
    repeat (3) @(posedge hclk);
    ahb_transfer(SLIVER, 1'b0, WORD, 0, read_data, response);
    check(response === 1'b1 || read_data === 32'h64, "first access after both resets");
    wait_core_ready(cycles);
    read_all_registers("after both resets");

    // ------------------------------------------------------------
    // Core reset at every point of a transfer
    // ------------------------------------------------------------
    latest_okay_reset = 0;
    okay_in_reset     = 0;
    core_offsets      = 0;
    for (real offset = 0.05; offset < 70.0; offset += 0.73) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [11:0] row;
      int          rises;
      realtime     end_time;
      row       = DOSE0 + 12'($urandom_range(0, 63) * 4);
      old_value = {16'h0, 16'($urandom)};
      new_value = {16'h0, 16'($urandom)};
      ahb_write(row, old_value, 1'b0);
      rises      = acknowledge_rises;
      fork
        begin
          ahb_transfer(row, 1'b1, WORD, new_value, read_data, response);
          end_time = $realtime;
        end
        begin
          #(offset);
          reset_time = $realtime;
          rst_n = 1'b0;
          #20.5;
          rst_n = 1'b1;
        end
      join
      check(!sequence_aborted, $sformatf("core reset at %0.2f ns hung the transfer", offset));
      if (acknowledge_rises == rises) begin
        check(response === 1'b1, $sformatf("core reset at %0.2f ns before the access gave OKAY", offset));
      end
      if (response === 1'b0 && reset_time < end_time) begin
        okay_in_reset++;
        if (end_time - reset_time > latest_okay_reset) begin
          latest_okay_reset = end_time - reset_time;
        end
      end
      begin
        logic write_response;
        write_response = response;
        wait_core_ready(cycles);
        ahb_transfer(row, 1'b0, WORD, 0, read_data, response);
        check(response === 1'b0 && (read_data === new_value || read_data === old_value),
              $sformatf("core reset at %0.2f ns left %h", offset, read_data));
        if (write_response === 1'b0) begin
          check(read_data === new_value, $sformatf("core reset at %0.2f ns, write OKAY but not done", offset));
        end
      end
      core_offsets++;
    end
    $display("core reset sweep: %0d offsets, %0d OKAY with rst_n asserted before the end, the earliest %0.2f ns before it",
             core_offsets, okay_in_reset, latest_okay_reset);

    // ------------------------------------------------------------
    // Bridge reset at every point of a transfer
    // ------------------------------------------------------------
    for (real offset = 0.05; offset < 50.0; offset += 1.3) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [11:0] row;
      row       = DOSE1 + 12'($urandom_range(0, 63) * 4);
      old_value = {16'h0, 16'($urandom)};
      new_value = {16'h0, 16'($urandom)};
      ahb_write(row, old_value, 1'b0);
      fork
        ahb_transfer(row, 1'b1, WORD, new_value, read_data, response);
        begin
          #(offset);
          ahb_reset_n = 1'b0;
          #20.2;
          ahb_reset_n = 1'b1;
        end
      join
      begin
        logic write_done;
        write_done = !sequence_aborted;
        if (write_done) begin
          check(response === 1'b0, $sformatf("write before the bridge reset at %0.2f ns", offset));
        end
        wait (ahb_reset_n === 1'b1);
        ahb_transfer(row, 1'b0, WORD, 0, read_data, response);
        check_first_wait();
        check(response === 1'b0 && (read_data === new_value || read_data === old_value),
              $sformatf("bridge reset at %0.2f ns, then read %h response %b", offset, read_data, response));
        if (write_done) begin
          check(read_data === new_value, $sformatf("bridge reset at %0.2f ns, written value lost", offset));
        end
      end
    end

    // ------------------------------------------------------------
    // Bridge reset across a read, then an access on each of the first
    // three edges after the rise
    // ------------------------------------------------------------
    // The core may still answer the read that the reset cut off, and
    // that answer must not end the access after the rise. The second
    // pass runs clk at 40% of its rate, where the answer comes late enough
    // to meet a request that did not wait for the synchronizer.
    for (int pass = 0; pass < 2; pass++) begin
      clk_half_period = pass == 0 ? 0.588 : 1.47;
      wait_bound_on   = pass == 0;
      for (int cut_edge = 0; cut_edge < 12; cut_edge++) begin
        for (int start_edge = 1; start_edge <= 3; start_edge++) begin
          for (int kind = 0; kind < 2; kind++) begin
            logic        write;
            logic [11:0] cut_row;
            logic [11:0] next_row;
            logic [31:0] cut_value;
            logic [31:0] next_value;
            cut_row    = DOSE0 + 12'($urandom_range(0, 31) * 4);
            next_row   = DOSE0 + 12'($urandom_range(32, 63) * 4);
            cut_value  = {16'h0, 16'($urandom)};
            next_value = cut_value ^ 32'h0000_FFFF;
            write      = 1'(kind);
            ahb_write(cut_row, cut_value, 1'b0);
            ahb_write(next_row, write ? cut_value : next_value, 1'b0);
            fork
              ahb_transfer(cut_row, 1'b0, WORD, 0, read_data, response);
              begin
                repeat (cut_edge) @(posedge hclk);
                bridge_reset_pulse();
              end
            join
            repeat (start_edge - 1) @(posedge hclk);
            ahb_transfer(next_row, write, WORD, next_value, read_data, response);
            check_first_wait();
            check(response === 1'b0 && (write || read_data === next_value),
                  $sformatf("%s on edge %0d after a reset at edge %0d of a read gave %h response %b",
                            write ? "write" : "read", start_edge, cut_edge, read_data, response));
            ahb_read_check(next_row, next_value);
          end
        end
      end
    end
    clk_half_period = 0.588;
    wait_bound_on   = 1'b1;
    $display("longest data phase on the first edges after hresetn rose %0d wait cycles", first_longest_wait);

    // ------------------------------------------------------------
    // Both resets at every point of a transfer
    // ------------------------------------------------------------
    for (real offset = 0.05; offset < 50.0; offset += 2.1) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [11:0] row;
      row       = DOSE0 + 12'($urandom_range(0, 63) * 4);
      old_value = {16'h0, 16'($urandom)};
      new_value = {16'h0, 16'($urandom)};
      ahb_write(row, old_value, 1'b0);
      fork
        ahb_transfer(row, 1'b1, WORD, new_value, read_data, response);
        begin
          #(offset);
          rst_n       = 1'b0;
          ahb_reset_n = 1'b0;
          #20.2;
          rst_n       = 1'b1;
          ahb_reset_n = 1'b1;
        end
      join
      wait (ahb_reset_n === 1'b1);
      repeat (3) @(posedge hclk);
      wait_core_ready(cycles);
      ahb_transfer(row, 1'b0, WORD, 0, read_data, response);
      check(response === 1'b0 && (read_data === new_value || read_data === old_value),
            $sformatf("both resets at %0.2f ns, then read %h", offset, read_data));
    end
    model_reset_core();
    read_all_registers("after the sweeps");

    check(running_rises > 0, "running never rose, so running_next was not checked");
    if (errors == 0) begin
      $display("PASS tb_register_port");
    end else begin
      $display("FAIL tb_register_port with %0d errors", errors);
    end
    $finish;
  end

endmodule
