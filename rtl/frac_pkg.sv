// ------------------------------------------------------------------
// frac_pkg.sv   shared types and sizes of the fracturer
// ------------------------------------------------------------------

package frac_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int COORD_W      = 24;
  localparam int BAND_Y_W     = 16;
  localparam int SIZE_W       = 12;
  localparam int DOSE_W       = 16;
  localparam int SHOT_DOSE_W  = 17;
  localparam int MAX_EDGES    = 32;
  localparam int SEAM_ENTRIES = 256;

  // Slant codes, as in the shot record
  localparam logic [1:0] SLANT_VERTICAL = 2'b00;
  localparam logic [1:0] SLANT_RIGHT    = 2'b01;
  localparam logic [1:0] SLANT_LEFT     = 2'b11;

  // ----------------------------------------------------------------
  // Figure stream vertex slot
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [6:0]         reserved;
    logic               eop;
    logic               marker;
    logic               valid;
    logic [5:0]         dose_class;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
  } vertex_t;

  // ----------------------------------------------------------------
  // Geometry shadow copies
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [SIZE_W-1:0] max_shot;
    logic [7:0]        sliver;
    logic [15:0]       offset0_x;
    logic [15:0]       offset0_y;
    logic [15:0]       offset1_x;
    logic [15:0]       offset1_y;
  } geometry_t;

  // ----------------------------------------------------------------
  // Figure context, valid with the first beat dealt to a lane
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [DOSE_W-1:0]  dose0;
    logic [DOSE_W-1:0]  dose1;
    logic [COORD_W:0]   band_lower;
    logic [COORD_W:0]   band_upper;
  } figure_context_t;

  // ----------------------------------------------------------------
  // Edge record in the vertex buffer, y relative to the band
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [5:0]          spare;
    logic [1:0]          slant;
    logic [BAND_Y_W-1:0] y_upper;
    logic [BAND_Y_W-1:0] y_lower;
    logic [COORD_W-1:0]  x;
  } edge_record_t;

  // ----------------------------------------------------------------
  // One-beat figure of two edges, edges in list order
  // ----------------------------------------------------------------
  // Ranks 0, 1, 2 stand for slope -1, 0, +1
  typedef struct packed {
    logic [BAND_Y_W-1:0] y_lower;
    logic [BAND_Y_W-1:0] height;
    logic [COORD_W-1:0]  x_left;
    logic [COORD_W-1:0]  x_right;
    logic [1:0]          rank_left;
    logic [1:0]          rank_right;
    logic [DOSE_W-1:0]   dose0;
    logic [DOSE_W-1:0]   dose1;
  } pair_figure_t;

  // ----------------------------------------------------------------
  // Trapezoid from the sweep, absolute coordinates
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [COORD_W-1:0]  y_bottom;
    logic [BAND_Y_W-1:0] height;
    logic [COORD_W-1:0]  x_left;
    logic [COORD_W-1:0]  width_bottom;
    logic [1:0]          slant_left;
    logic [1:0]          slant_right;
  } trapezoid_t;

  // ----------------------------------------------------------------
  // Piece, absolute coordinates, one pass
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [COORD_W-1:0]     x_left;
    logic [COORD_W-1:0]     y_bottom;
    logic [SIZE_W-1:0]      width_bottom;
    logic [SIZE_W-1:0]      height;
    logic [1:0]             slant_left;
    logic [1:0]             slant_right;
    logic [SHOT_DOSE_W-1:0] dose;
    logic                   split;
    logic                   corner;
    logic                   merged;
  } piece_t;

  localparam int PIECE_W = $bits(piece_t);

  // ----------------------------------------------------------------
  // Seam bank request from a lane
  // ----------------------------------------------------------------
  typedef struct packed {
    logic        merge;
    logic [1:0]  bank;
    logic [7:0]  entry;
    piece_t      piece;
    logic        fallback_pass;
    piece_t      fallback;
  } bank_request_t;

  // ----------------------------------------------------------------
  // Seam bank request after the crossbar
  // ----------------------------------------------------------------
  // A merge request's fallback is the sliver itself with its own flags
  // (specification, section 6.5), so only those flags are kept.
  typedef struct packed {
    logic        merge;
    logic [7:0]  entry;
    piece_t      piece;
    logic        fallback_pass;
    logic        fallback_split;
    logic        fallback_corner;
  } seam_request_t;

  // ----------------------------------------------------------------
  // Shot record fields
  // ----------------------------------------------------------------
  typedef struct packed {
    logic        stripe_end;
    logic        corner;
    logic        split;
    logic        merged;
    logic [7:0]  reserved_high;
    logic [8:0]  stripe;
    logic [12:0] subfield_x;
    logic [3:0]  subfield_y;
    logic [12:0] corner_x;
    logic [12:0] corner_y;
    logic [11:0] width;
    logic [11:0] height;
    logic [1:0]  slant_left;
    logic [1:0]  slant_right;
    logic [16:0] dose;
    logic [18:0] reserved_low;
  } shot_record_t;

endpackage
