// ------------------------------------------------------------------
// tb_bridge.sv   AHB bridge against a behavioural register file
// ------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bridge;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------
  logic hclk = 1'b0;
  logic clk  = 1'b0;

  always #2.5 hclk = ~hclk;

  initial begin
    #0.37;
    forever #0.588 clk = ~clk;
  end

  // The bench drives both of the bridge's resets directly, just after a
  // rising edge
  logic ahb_reset_n = 1'b0;

  // ----------------------------------------------------------------
  // Bridge
  // ----------------------------------------------------------------
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        hold_ready = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~hold_ready;

  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge = 1'b0;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        core_alive = 1'b1;

  ahb_bridge u_bridge (
    .hclk               (hclk),
    .hrst_n             (ahb_reset_n),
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

  `include "ahb_master.svh"

  // ----------------------------------------------------------------
  // Register file model on the core clock
  // ----------------------------------------------------------------
  // Word addresses below 0x100 are memory, the rest answer with ERROR.
  logic [31:0] memory [64];
  logic [1:0]  request_seen = 2'b00;
  logic        core_respond = 1'b1;
  logic        hold_acknowledge = 1'b0;
  int          request_rises = 0;
  logic        previous_request = 1'b0;

  always @(posedge clk) begin
    request_seen <= {request_seen[0], request};
    if (core_respond && request_seen[1] && !acknowledge) begin
      response_error <= request_address[11:8] != 4'h0;
      if (request_write && request_address[11:8] == 4'h0) begin
        memory[request_address[7:2]] <= request_write_data;
      end
      response_read_data <= memory[request_address[7:2]];
      acknowledge <= 1'b1;
    end else if (!request_seen[1] && !hold_acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (request && !previous_request) begin
      request_rises++;
    end
    previous_request <= request;
  end

  // Acknowledge must be seen low before a request rises
  logic [2:0] acknowledge_history = 3'b000;

  always @(posedge hclk) begin
    acknowledge_history <= {acknowledge_history[1:0], acknowledge};
    if (request && !previous_request) begin
      check(acknowledge_history[2:1] == 2'b00, "request rose while acknowledge was high");
    end
  end

  // The ports come from flops, so the bridge is ready with OKAY from the
  // first edge that sees its reset low
  logic reset_sampled = 1'b0;

  always @(posedge hclk) begin
    reset_sampled <= !ahb_reset_n;
  end

  always @(negedge hclk) begin
    if (!ahb_reset_n && reset_sampled) begin
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "bridge not ready with OKAY in reset");
    end
  end

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------
  initial begin
    logic [31:0] read_data;
    logic        response;
    logic [31:0] expected [64];
    int          rises;

    bus_idle();
    repeat (4) @(posedge hclk);
    #0.5;
    ahb_reset_n = 1'b1;

    // Writes with their data in the data phase, then reads
    for (int word = 0; word < 64; word++) begin
      expected[word] = $urandom;
      ahb_write(12'(word * 4), expected[word], 1'b0);
    end
    for (int word = 63; word >= 0; word--) begin
      ahb_read_check(12'(word * 4), expected[word]);
    end

    // Back to back, each address phase inside the data phase before
    for (int index = 0; index < 100; index++) begin
      sequence_address[index]    = 12'($urandom_range(0, 63) * 4);
      sequence_write[index]      = 1'($urandom);
      sequence_size[index]       = WORD;
      sequence_write_data[index] = $urandom;
    end
    ahb_sequence(100);
    for (int index = 0; index < 100; index++) begin
      int word;
      word = int'(sequence_address[index][7:2]);
      check(sequence_response[index] === 1'b0, $sformatf("sequence %0d response", index));
      if (sequence_write[index]) begin
        expected[word] = sequence_write_data[index];
      end else begin
        check(sequence_read_data[index] === expected[word],
              $sformatf("sequence %0d read %h expected %h", index, sequence_read_data[index], expected[word]));
      end
    end

    // ERROR from the register file
    ahb_write(12'h400, 32'h1, 1'b1);
    ahb_transfer(12'h800, 1'b0, WORD, 32'h0, read_data, response);
    check(response === 1'b1, "register file ERROR on a read");

    // Size and alignment ERROR without a request
    rises = request_rises;
    ahb_transfer(12'h004, 1'b1, 3'b000, 32'h0, read_data, response);
    check(response === 1'b1, "byte write ERROR");
    ahb_transfer(12'h004, 1'b0, 3'b001, 32'h0, read_data, response);
    check(response === 1'b1, "halfword read ERROR");
    ahb_transfer(12'h004, 1'b0, 3'b011, 32'h0, read_data, response);
    check(response === 1'b1, "doubleword read ERROR");
    ahb_transfer(12'h006, 1'b1, WORD, 32'h0, read_data, response);
    check(response === 1'b1, "misaligned write ERROR");
    ahb_transfer(12'h001, 1'b0, WORD, 32'h0, read_data, response);
    check(response === 1'b1, "misaligned read ERROR");
    check(request_rises == rises, "local ERROR raised a request");
    ahb_read_check(12'h004, expected[1]);

    // Another slave holds the bus, so a selected NONSEQ is not taken
    rises = request_rises;
    @(negedge hclk);
    hold_ready = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 12'h008;
    ahb_hwrite = 1'b0;
    repeat (6) @(negedge hclk);
    check(request_rises == rises, "transfer taken while hready was low");
    bus_idle();
    hold_ready = 1'b0;

    // IDLE and BUSY are answered at once with OKAY
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b01;
    @(negedge hclk);
    ahb_htrans = 2'b00;
    @(negedge hclk);
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "IDLE or BUSY not answered with OKAY");
    check(request_rises == rises, "IDLE or BUSY raised a request");
    bus_idle();

    // Core in reset, ERROR without a request
    core_alive = 1'b0;
    repeat (3) @(posedge hclk);
    rises = request_rises;
    ahb_transfer(12'h008, 1'b0, WORD, 32'h0, read_data, response);
    check(response === 1'b1, "ERROR while the core is in reset");
    ahb_write(12'h008, 32'h5, 1'b1);
    check(request_rises == rises, "request raised while the core is in reset");
    core_alive = 1'b1;
    repeat (3) @(posedge hclk);
    ahb_read_check(12'h008, expected[2]);

    // Core reset while the request is high and the core ignores it
    core_respond = 1'b0;
    fork
      ahb_transfer(12'h00C, 1'b0, WORD, 32'h0, read_data, response);
      begin
        repeat (6) @(posedge hclk);
        check(request === 1'b1, "request high while the core is silent");
        core_alive = 1'b0;
        repeat (4) @(posedge hclk);
        core_alive = 1'b1;
      end
    join
    check(response === 1'b1, "ERROR when the core reset during the request");
    check(request === 1'b0, "request dropped after the core reset");
    core_respond = 1'b1;
    ahb_read_check(12'h00C, expected[3]);

    // Bridge reset while the core holds acknowledge high, then a
    // transfer in the first cycle after the reset
    core_respond = 1'b0;
    fork
      ahb_transfer(12'h010, 1'b0, WORD, 32'h0, read_data, response);
      begin
        repeat (3) @(posedge hclk);
        acknowledge      = 1'b1;
        hold_acknowledge = 1'b1;
        response_read_data = 32'hbad0_bad0;
        response_error   = 1'b0;
        repeat (2) @(posedge hclk);
        #0.5;
        ahb_reset_n = 1'b0;
      end
    join
    check(sequence_aborted === 1'b1, "transfer abandoned by the bus reset");
    repeat (4) @(posedge hclk);
    check(request === 1'b0, "request low in reset");
    rises = request_rises;
    #0.5;
    ahb_reset_n = 1'b1;
    fork
      ahb_transfer(12'h014, 1'b0, WORD, 32'h0, read_data, response);
      begin
        repeat (12) @(posedge hclk);
        check(request_rises == rises, "request raised while acknowledge was still high");
        core_respond     = 1'b1;
        hold_acknowledge = 1'b0;
      end
    join
    check(response === 1'b0 && read_data === expected[5], "first transfer after the bridge reset");

    // Bridge reset in each cycle of a write, and a read right after
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = expected[6];
      new_value = $urandom;
      fork
        ahb_transfer(12'h018, 1'b1, WORD, new_value, read_data, response);
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #0.5;
          ahb_reset_n = 1'b0;
          repeat (4) @(posedge hclk);
          #0.5;
          ahb_reset_n = 1'b1;
        end
      join
      if (!sequence_aborted) begin
        check(response === 1'b0, $sformatf("write before bridge reset at offset %0d", offset));
      end
      repeat (offset % 3) @(posedge hclk);
      ahb_transfer(12'h018, 1'b0, WORD, 32'h0, read_data, response);
      check(response === 1'b0 && (read_data === old_value || read_data === new_value),
            $sformatf("read after bridge reset at offset %0d gave %h", offset, read_data));
      expected[6] = read_data;
    end

    $display("longest wait %0d cycles", longest_wait);
    if (errors == 0) begin
      $display("PASS tb_bridge");
    end else begin
      $display("FAIL tb_bridge with %0d errors", errors);
    end
    $finish;
  end

endmodule
