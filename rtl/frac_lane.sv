// ------------------------------------------------------------------
// frac_lane.sv   one fracture lane, loader to clipper
// ------------------------------------------------------------------

module frac_lane
  import frac_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  geometry_t       geometry,

  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic [255:0]    beat,
  input  logic            beat_last,
  input  logic            beat_first,
  input  figure_context_t beat_context,

  output logic [1:0]      shot_valid,
  input  logic [1:0]      shot_ready,
  output piece_t          shot_piece [2],

  output logic            request_valid,
  input  logic            request_ready,
  output bank_request_t   request,

  input  logic            seam_hold,
  output logic            cut_idle,
  output logic            idle,
  output logic            fig_done,
  output logic            fig_drop
);

  // ----------------------------------------------------------------
  // Loader and vertex buffer
  // ----------------------------------------------------------------
  logic                buffer_chip_enable;
  logic                buffer_write_enable;
  logic [6:0]          buffer_address;
  logic [63:0]         buffer_write_data;
  logic [63:0]         buffer_read_data;
  logic                read_valid;
  logic [6:0]          read_address;

  logic                head_valid;
  logic [1:0]          head_region;
  logic [5:0]          head_count;
  logic                head_single;
  logic                head_slanted;
  logic [DOSE_W-1:0]   head_dose0;
  logic [DOSE_W-1:0]   head_dose1;
  logic [COORD_W-1:0]  head_band_lower;
  logic                head_sorted;
  logic [4:0]          head_order [8];
  logic                sort_take;
  logic                head_release;
  logic                head_turn;
  logic                head_take;
  logic                pair_valid;
  pair_figure_t        pair;
  logic                pair_take;
  logic                loader_drop;
  logic                loader_idle;

  lane_loader u_loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat                (beat),
    .beat_last           (beat_last),
    .beat_first          (beat_first),
    .beat_context        (beat_context),
    .buffer_chip_enable  (buffer_chip_enable),
    .buffer_write_enable (buffer_write_enable),
    .buffer_address      (buffer_address),
    .buffer_write_data   (buffer_write_data),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .head_valid          (head_valid),
    .head_region         (head_region),
    .head_count          (head_count),
    .head_single         (head_single),
    .head_slanted        (head_slanted),
    .head_dose0          (head_dose0),
    .head_dose1          (head_dose1),
    .head_band_lower     (head_band_lower),
    .head_sorted         (head_sorted),
    .head_order          (head_order),
    .sort_take           (sort_take),
    .head_release        (head_release),
    .head_turn           (head_turn),
    .head_take           (head_take),
    .pair_valid          (pair_valid),
    .pair                (pair),
    .pair_take           (pair_take),
    .figure_drop         (loader_drop),
    .idle                (loader_idle)
  );

  sram_128x64 u_vbuf (
    .clk          (clk),
    .chip_enable  (buffer_chip_enable),
    .write_enable (buffer_write_enable),
    .address      (buffer_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data)
  );

  // ----------------------------------------------------------------
  // Sweep and edge list, each behind its own clock gate
  // ----------------------------------------------------------------
  logic                sweep_enable;
  logic                sweep_clk;
  logic                list_enable;
  logic                list_clk;

  logic                list_insert;
  logic                list_load_first;
  logic                list_clear;
  logic                list_remove;
  logic [COORD_W-1:0]  list_new_x;
  logic [1:0]          list_new_rank;
  logic [BAND_Y_W-1:0] list_new_y_upper;
  logic [BAND_Y_W-1:0] list_expire_y;
  logic                list_pair_read;
  logic                list_pair_advance;
  logic [3:0]          list_pair_index;
  logic                list_pair_take;
  logic [BAND_Y_W-1:0] list_height;
  logic [4:0]          list_key [MAX_EDGES];
  logic                walk_valid;
  logic [1:0]          walk_present;
  logic [COORD_W-1:0]  walk_x [2];
  logic [COORD_W-1:0]  walk_x_next [2];
  logic [1:0]          walk_rank [2];
  logic [BAND_Y_W-1:0] walk_y_upper [2];
  logic [1:0]          walk_leaving;

  logic                trap_valid;
  logic                trap_ready;
  trapezoid_t          trap;
  logic [DOSE_W-1:0]   trap_dose0;
  logic [DOSE_W-1:0]   trap_dose1;
  logic                sweep_idle;
  logic                clipper_idle;
  logic                clipper_cut_idle;

  clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  lane_sweep u_sweep (
    .clk               (sweep_clk),
    .free_clk          (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clock_enable      (sweep_enable),
    .head_valid        (head_valid),
    .head_region       (head_region),
    .head_count        (head_count),
    .head_single       (head_single),
    .head_slanted      (head_slanted),
    .head_dose0        (head_dose0),
    .head_dose1        (head_dose1),
    .head_band_lower   (head_band_lower),
    .head_sorted       (head_sorted),
    .head_order        (head_order),
    .sort_take         (sort_take),
    .head_release      (head_release),
    .head_turn         (head_turn),
    .head_take         (head_take),
    .pair_figure_valid (pair_valid),
    .pair_figure       (pair),
    .pair_figure_take  (pair_take),
    .loader_drop       (loader_drop),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data         (buffer_read_data),
    .list_insert       (list_insert),
    .list_load_first   (list_load_first),
    .list_clear        (list_clear),
    .list_remove       (list_remove),
    .list_enable       (list_enable),
    .list_new_x        (list_new_x),
    .list_new_rank     (list_new_rank),
    .list_new_y_upper  (list_new_y_upper),
    .list_expire_y     (list_expire_y),
    .list_pair_read    (list_pair_read),
    .list_pair_advance (list_pair_advance),
    .list_pair_index   (list_pair_index),
    .list_pair_take    (list_pair_take),
    .list_height       (list_height),
    .list_key          (list_key),
    .walk_valid        (walk_valid),
    .walk_present      (walk_present),
    .walk_x            (walk_x),
    .walk_x_next       (walk_x_next),
    .walk_rank         (walk_rank),
    .walk_y_upper      (walk_y_upper),
    .walk_leaving      (walk_leaving),
    .trap_valid        (trap_valid),
    .trap_ready        (trap_ready),
    .trap              (trap),
    .trap_dose0        (trap_dose0),
    .trap_dose1        (trap_dose1),
    .fig_done          (fig_done),
    .fig_drop          (fig_drop),
    .idle              (sweep_idle)
  );

  edge_list u_edges (
    .clk          (list_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (list_enable),
    .insert       (list_insert),
    .load_first   (list_load_first),
    .clear        (list_clear),
    .remove       (list_remove),
    .new_x        (list_new_x),
    .new_rank     (list_new_rank),
    .new_y_upper  (list_new_y_upper),
    .expire_y     (list_expire_y),
    .pair_read    (list_pair_read),
    .pair_advance (list_pair_advance),
    .pair_index   (list_pair_index),
    .pair_take    (list_pair_take),
    .height       (list_height),
    .key          (list_key),
    .walk_valid   (walk_valid),
    .walk_present (walk_present),
    .walk_x       (walk_x),
    .walk_x_next  (walk_x_next),
    .walk_rank    (walk_rank),
    .walk_y_upper (walk_y_upper),
    .walk_leaving (walk_leaving)
  );

  // ----------------------------------------------------------------
  // Clipper
  // ----------------------------------------------------------------
  pass_clipper #(
    .LANE_ID (LANE_ID)
  ) u_clipper (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .trap_valid    (trap_valid),
    .trap_ready    (trap_ready),
    .trap          (trap),
    .trap_dose0    (trap_dose0),
    .trap_dose1    (trap_dose1),
    .shot_valid    (shot_valid),
    .shot_ready    (shot_ready),
    .shot_piece    (shot_piece),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request),
    .seam_hold     (seam_hold),
    .cut_idle      (clipper_cut_idle),
    .idle          (clipper_idle)
  );

  assign idle     = loader_idle && sweep_idle && clipper_idle;
  assign cut_idle = loader_idle && sweep_idle && clipper_cut_idle;

endmodule
