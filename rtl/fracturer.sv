// ------------------------------------------------------------------
// fracturer.sv   shot fracturer top
// ------------------------------------------------------------------

module fracturer
  import frac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         fig_tvalid,
  output logic         fig_tready,
  input  logic [255:0] fig_tdata,
  input  logic         fig_tlast,

  output logic         shot0_tvalid,
  input  logic         shot0_tready,
  output logic [127:0] shot0_tdata,
  output logic         shot0_tlast,
  output logic         shot1_tvalid,
  input  logic         shot1_tready,
  output logic [127:0] shot1_tdata,
  output logic         shot1_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------
  logic [LANES-1:0]        lane_rst_n;
  logic [3:0]              bank_rst_n;
  logic [1:0]              merger_rst_n;
  logic                    xbar_rst_n;
  logic                    dist_rst_n;
  logic                    regs_rst_n;
  logic                    ahb_rst_n;

  logic                    request;
  logic [11:0]             request_address;
  logic                    request_write;
  logic [31:0]             request_write_data;
  logic                    acknowledge;
  logic [31:0]             response_read_data;
  logic                    response_error;
  logic                    core_alive;

  geometry_t               geometry;
  logic                    running;
  logic                    running_next;
  logic                    idle;
  logic [1:0][7:0]         dose_pick;
  logic [DOSE_W-1:0]       dose0;
  logic [DOSE_W-1:0]       dose1;
  logic                    table_claim;
  logic [5:0]              table_row;
  logic [LANES-1:0]        fig_done;
  logic [LANES-1:0]        fig_drop;
  logic [1:0]              split_event;
  logic [1:0]              corner_event;
  logic [3:0]              merge_event;

  logic [LANES-1:0]        deal_valid;
  logic [LANES-1:0]        deal_ready;
  logic [255:0]            deal_beat;
  logic                    deal_last;
  logic                    deal_first;
  figure_context_t         deal_context;

  logic [LANES-1:0]        lanes_idle;
  logic [LANES-1:0]        lanes_cut_idle;
  logic                    xbar_idle;
  logic [3:0]              banks_idle;
  logic [3:0]              banks_settled;
  logic [1:0]              mergers_idle;
  logic [3:0]              flush_request;
  logic [3:0]              flush_done;
  logic [1:0]              close_request;
  logic [1:0][8:0]         close_stripe;
  logic [1:0]              close_done;
  logic                    seam_hold;

  logic [LANES-1:0][1:0]   lane_shot_valid;
  logic [LANES-1:0][1:0]   lane_shot_ready;
  piece_t                  lane_shot_piece [LANES][2];
  logic [LANES-1:0]        lane_request_valid;
  logic [LANES-1:0]        lane_request_ready;
  bank_request_t           lane_request [LANES];

  logic [3:0]              bank_request_valid;
  logic [3:0]              bank_request_ready;
  seam_request_t           bank_request [4];
  logic [3:0][1:0]         bank_shot_valid;
  logic [3:0][1:0]         bank_shot_ready;
  piece_t                  bank_shot_piece [4][2];

  logic [1:0][LANES-1:0]   merge_lane_valid;
  logic [1:0][LANES-1:0]   merge_lane_ready;
  piece_t                  merge_lane_piece [2][LANES];
  logic [1:0][3:0]         merge_bank_valid;
  logic [1:0][3:0]         merge_bank_ready;
  piece_t                  merge_bank_piece [2][4];

  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // One retimed copy of the core reset for each unit
  reset_sync #(.COPIES(LANES + 9)) u_rst_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n ({regs_rst_n, dist_rst_n, xbar_rst_n, merger_rst_n, bank_rst_n, lane_rst_n})
  );

  reset_sync u_rst_ahb (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (ahb_rst_n)
  );

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------
  ahb_bridge u_ahb (
    .hclk               (hclk),
    .hrst_n             (ahb_rst_n),
    .hresetn            (hresetn),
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

  frac_regs u_regs (
    .clk                (clk),
    .rst_n              (regs_rst_n),
    .scan_en            (scan_en),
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

  // ----------------------------------------------------------------
  // Distributor
  // ----------------------------------------------------------------
  fig_distributor u_dist (
    .clk            (clk),
    .rst_n          (dist_rst_n),
    .scan_en        (scan_en),
    .fig_tvalid     (fig_tvalid),
    .fig_tready     (fig_tready),
    .fig_tdata      (fig_tdata),
    .fig_tlast      (fig_tlast),
    .geometry       (geometry),
    .running        (running),
    .running_next   (running_next),
    .dose_pick      (dose_pick),
    .dose0          (dose0),
    .dose1          (dose1),
    .table_claim    (table_claim),
    .table_row      (table_row),
    .lane_valid     (deal_valid),
    .lane_ready     (deal_ready),
    .lane_beat      (deal_beat),
    .lane_last      (deal_last),
    .lane_first     (deal_first),
    .lane_context   (deal_context),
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

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------
  frac_lane #(.LANE_ID(0)) u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .beat_valid    (deal_valid[0]),
    .beat_ready    (deal_ready[0]),
    .beat          (deal_beat),
    .beat_last     (deal_last),
    .beat_first    (deal_first),
    .beat_context  (deal_context),
    .shot_valid    (lane_shot_valid[0]),
    .shot_ready    (lane_shot_ready[0]),
    .shot_piece    (lane_shot_piece[0]),
    .request_valid (lane_request_valid[0]),
    .request_ready (lane_request_ready[0]),
    .request       (lane_request[0]),
    .seam_hold     (seam_hold),
    .cut_idle      (lanes_cut_idle[0]),
    .idle          (lanes_idle[0]),
    .fig_done      (fig_done[0]),
    .fig_drop      (fig_drop[0])
  );

  frac_lane #(.LANE_ID(1)) u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .beat_valid    (deal_valid[1]),
    .beat_ready    (deal_ready[1]),
    .beat          (deal_beat),
    .beat_last     (deal_last),
    .beat_first    (deal_first),
    .beat_context  (deal_context),
    .shot_valid    (lane_shot_valid[1]),
    .shot_ready    (lane_shot_ready[1]),
    .shot_piece    (lane_shot_piece[1]),
    .request_valid (lane_request_valid[1]),
    .request_ready (lane_request_ready[1]),
    .request       (lane_request[1]),
    .seam_hold     (seam_hold),
    .cut_idle      (lanes_cut_idle[1]),
    .idle          (lanes_idle[1]),
    .fig_done      (fig_done[1]),
    .fig_drop      (fig_drop[1])
  );

  frac_lane #(.LANE_ID(2)) u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .beat_valid    (deal_valid[2]),
    .beat_ready    (deal_ready[2]),
    .beat          (deal_beat),
    .beat_last     (deal_last),
    .beat_first    (deal_first),
    .beat_context  (deal_context),
    .shot_valid    (lane_shot_valid[2]),
    .shot_ready    (lane_shot_ready[2]),
    .shot_piece    (lane_shot_piece[2]),
    .request_valid (lane_request_valid[2]),
    .request_ready (lane_request_ready[2]),
    .request       (lane_request[2]),
    .seam_hold     (seam_hold),
    .cut_idle      (lanes_cut_idle[2]),
    .idle          (lanes_idle[2]),
    .fig_done      (fig_done[2]),
    .fig_drop      (fig_drop[2])
  );

  frac_lane #(.LANE_ID(3)) u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .beat_valid    (deal_valid[3]),
    .beat_ready    (deal_ready[3]),
    .beat          (deal_beat),
    .beat_last     (deal_last),
    .beat_first    (deal_first),
    .beat_context  (deal_context),
    .shot_valid    (lane_shot_valid[3]),
    .shot_ready    (lane_shot_ready[3]),
    .shot_piece    (lane_shot_piece[3]),
    .request_valid (lane_request_valid[3]),
    .request_ready (lane_request_ready[3]),
    .request       (lane_request[3]),
    .seam_hold     (seam_hold),
    .cut_idle      (lanes_cut_idle[3]),
    .idle          (lanes_idle[3]),
    .fig_done      (fig_done[3]),
    .fig_drop      (fig_drop[3])
  );

  // ----------------------------------------------------------------
  // Seam crossbar and banks
  // ----------------------------------------------------------------
  seam_xbar u_xbar (
    .clk                (clk),
    .rst_n              (xbar_rst_n),
    .lane_request_valid (lane_request_valid),
    .lane_request_ready (lane_request_ready),
    .lane_request       (lane_request),
    .bank_request_valid (bank_request_valid),
    .bank_request_ready (bank_request_ready),
    .bank_request       (bank_request),
    .idle               (xbar_idle)
  );

  seam_bank #(.BANK(0)) u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .request_valid (bank_request_valid[0]),
    .request_ready (bank_request_ready[0]),
    .request       (bank_request[0]),
    .shot_valid    (bank_shot_valid[0]),
    .shot_ready    (bank_shot_ready[0]),
    .shot_piece    (bank_shot_piece[0]),
    .flush_request (flush_request[0]),
    .flush_done    (flush_done[0]),
    .merge_event   (merge_event[0]),
    .settled       (banks_settled[0]),
    .idle          (banks_idle[0])
  );

  seam_bank #(.BANK(1)) u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .request_valid (bank_request_valid[1]),
    .request_ready (bank_request_ready[1]),
    .request       (bank_request[1]),
    .shot_valid    (bank_shot_valid[1]),
    .shot_ready    (bank_shot_ready[1]),
    .shot_piece    (bank_shot_piece[1]),
    .flush_request (flush_request[1]),
    .flush_done    (flush_done[1]),
    .merge_event   (merge_event[1]),
    .settled       (banks_settled[1]),
    .idle          (banks_idle[1])
  );

  seam_bank #(.BANK(2)) u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .request_valid (bank_request_valid[2]),
    .request_ready (bank_request_ready[2]),
    .request       (bank_request[2]),
    .shot_valid    (bank_shot_valid[2]),
    .shot_ready    (bank_shot_ready[2]),
    .shot_piece    (bank_shot_piece[2]),
    .flush_request (flush_request[2]),
    .flush_done    (flush_done[2]),
    .merge_event   (merge_event[2]),
    .settled       (banks_settled[2]),
    .idle          (banks_idle[2])
  );

  seam_bank #(.BANK(3)) u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .request_valid (bank_request_valid[3]),
    .request_ready (bank_request_ready[3]),
    .request       (bank_request[3]),
    .shot_valid    (bank_shot_valid[3]),
    .shot_ready    (bank_shot_ready[3]),
    .shot_piece    (bank_shot_piece[3]),
    .flush_request (flush_request[3]),
    .flush_done    (flush_done[3]),
    .merge_event   (merge_event[3]),
    .settled       (banks_settled[3]),
    .idle          (banks_idle[3])
  );

  // ----------------------------------------------------------------
  // Shots to the mergers
  // ----------------------------------------------------------------
  for (genvar p = 0; p < 2; p++) begin : g_pass
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign merge_lane_valid[p][i] = lane_shot_valid[i][p];
      assign merge_lane_piece[p][i] = lane_shot_piece[i][p];
      assign lane_shot_ready[i][p]  = merge_lane_ready[p][i];
    end
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign merge_bank_valid[p][b] = bank_shot_valid[b][p];
      assign merge_bank_piece[p][b] = bank_shot_piece[b][p];
      assign bank_shot_ready[b][p]  = merge_bank_ready[p][b];
    end
  end

  // ----------------------------------------------------------------
  // Mergers
  // ----------------------------------------------------------------
  shot_merger #(.PASS(0)) u_merge0 (
    .clk           (clk),
    .rst_n         (merger_rst_n[0]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .lane_valid    (merge_lane_valid[0]),
    .lane_ready    (merge_lane_ready[0]),
    .lane_piece    (merge_lane_piece[0]),
    .bank_valid    (merge_bank_valid[0]),
    .bank_ready    (merge_bank_ready[0]),
    .bank_piece    (merge_bank_piece[0]),
    .close_request (close_request[0]),
    .close_stripe  (close_stripe[0]),
    .close_done    (close_done[0]),
    .flush_request (flush_request[1:0]),
    .flush_done    (flush_done[1:0]),
    .shot_tvalid   (shot0_tvalid),
    .shot_tready   (shot0_tready),
    .shot_tdata    (shot0_tdata),
    .shot_tlast    (shot0_tlast),
    .split_event   (split_event[0]),
    .corner_event  (corner_event[0]),
    .idle          (mergers_idle[0])
  );

  shot_merger #(.PASS(1)) u_merge1 (
    .clk           (clk),
    .rst_n         (merger_rst_n[1]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .lane_valid    (merge_lane_valid[1]),
    .lane_ready    (merge_lane_ready[1]),
    .lane_piece    (merge_lane_piece[1]),
    .bank_valid    (merge_bank_valid[1]),
    .bank_ready    (merge_bank_ready[1]),
    .bank_piece    (merge_bank_piece[1]),
    .close_request (close_request[1]),
    .close_stripe  (close_stripe[1]),
    .close_done    (close_done[1]),
    .flush_request (flush_request[3:2]),
    .flush_done    (flush_done[3:2]),
    .shot_tvalid   (shot1_tvalid),
    .shot_tready   (shot1_tready),
    .shot_tdata    (shot1_tdata),
    .shot_tlast    (shot1_tlast),
    .split_event   (split_event[1]),
    .corner_event  (corner_event[1]),
    .idle          (mergers_idle[1])
  );

endmodule
