// Stitcher types

package dbf_pkg;

  // Sizes
  localparam int SAMPLE_BITS = 10;
  localparam int STRIP_BITS = 240;
  localparam int WB_CREDITS = 16;

  // Ingress beat kinds
  localparam logic [1:0] BEAT_CONFIG = 2'd0;
  localparam logic [1:0] BEAT_RECORD = 2'd1;
  localparam logic [1:0] BEAT_STRIP = 2'd2;

  // Write-back beat kinds
  localparam logic [1:0] WB_REGION = 2'd0;
  localparam logic [1:0] WB_HLUMA = 2'd1;
  localparam logic [1:0] WB_HCHROMA = 2'd2;

  // Event kinds
  localparam logic [1:0] EVENT_VSPAN = 2'd0;
  localparam logic [1:0] EVENT_HSPAN = 2'd1;
  localparam logic [1:0] EVENT_PICTURE = 2'd2;
  localparam logic [1:0] EVENT_ERROR = 2'd3;

  // Error codes
  localparam logic [3:0] ERROR_FORMAT = 4'd1;
  localparam logic [3:0] ERROR_MISMATCH = 4'd2;
  localparam logic [3:0] ERROR_REFUSED = 4'd3;
  localparam logic [3:0] ERROR_ABANDONED = 4'd4;
  localparam logic [3:0] ERROR_STRAY = 4'd5;

  // Segment side samples: luma 4l+k, chroma 16+4c+2m+k, ten bits each
  typedef logic [STRIP_BITS-1:0] strip_t;

  // Parameter record, as on the ingress beat
  typedef struct packed {
    logic [4:0] zero;
    logic xcross_ok;
    logic [1:0] xbs;
    logic signed [15:0] mv_l1_y;
    logic signed [15:0] mv_l1_x;
    logic signed [15:0] mv_l0_y;
    logic signed [15:0] mv_l0_x;
    logic [3:0] ref_l1;
    logic [3:0] ref_l0;
    logic pred_l1;
    logic pred_l0;
    logic cross_ok;
    logic deblock_disabled;
    logic signed [3:0] tc_offset_div2;
    logic signed [3:0] beta_offset_div2;
    logic signed [6:0] qp_y;
    logic bypass;
    logic coded;
    logic intra;
    logic [9:0] pos_y;
    logic [9:0] pos_x;
    logic side;
    logic dir;
    logic [3:0] pic;
  } record_t;

  // Region descriptor, in units of 8 luma samples
  typedef struct packed {
    logic [9:0] y1;
    logic [9:0] x1;
    logic [9:0] y0;
    logic [9:0] x0;
    logic [1:0] owner;
    logic valid;
  } region_t;

  // Configuration packet, both beats
  typedef struct packed {
    logic [36:0] zero1;
    region_t region3;
    region_t region2;
    logic [3:0] pic1;
    logic beat1;
    logic [4:0] zero0;
    region_t region1;
    region_t region0;
    logic across_tiles;
    logic tiles;
    logic signed [4:0] cr_qp_offset;
    logic signed [4:0] cb_qp_offset;
    logic [9:0] height;
    logic [9:0] width;
    logic [3:0] pic;
    logic beat0;
  } config_t;

  // Span done, reported when its last write-back beat is accepted
  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [3:0] pic;
    logic [9:0] x;
    logic [9:0] y;
  } done_tag_t;

  // Record fields that a crossing pass inside a vertical span needs
  typedef struct packed {
    logic xcross_ok;
    logic [1:0] xbs;
    logic deblock_disabled;
    logic signed [3:0] tc_offset_div2;
    logic signed [3:0] beta_offset_div2;
    logic signed [6:0] qp_y;
    logic bypass;
  } xrec_t;

  // Destination of a vertical pass's result
  typedef enum logic [2:0] {
    VDEST_UPPER = 3'd0,
    VDEST_LOWER = 3'd1,
    VDEST_TOP_EDGE = 3'd2,
    VDEST_BOTTOM_EDGE = 3'd3,
    VDEST_TILE_STORE = 3'd4,
    VDEST_TILE_DONE = 3'd5
  } vdest_e;

  // Pass kinds
  typedef enum logic [1:0] {
    PASS_V = 2'd0,
    PASS_H = 2'd1,
    PASS_XING = 2'd2
  } pass_kind_e;

  // Travels with a pass from issue to write-back
  typedef struct packed {
    logic [3:0] pic;
    logic [9:0] x;
    logic [9:0] y;
    logic signed [4:0] cb_qp_offset;
    logic signed [4:0] cr_qp_offset;
    vdest_e vdest;
    logic [1:0] slot;
    logic half_buffer;
    logic tile_buffer;
    logic xing_block;
    logic xing_right;
    logic xing_tile;
    xrec_t xrec_p;
    xrec_t xrec_q;
    done_tag_t done0;
    done_tag_t done1;
  } tag_t;

  // Filter pass at the engine's first stage
  typedef struct packed {
    logic valid;
    pass_kind_e kind;
    logic xing_interior;
    logic tile_block;
    logic chroma_en;
    record_t p_rec;
    record_t q_rec;
    strip_t p_strip;
    strip_t q_strip;
    tag_t tag;
  } engine_in_t;

  // Filter pass result
  typedef struct packed {
    logic valid;
    pass_kind_e kind;
    strip_t p_strip;
    strip_t q_strip;
    tag_t tag;
  } engine_out_t;

  // Write-back beat
  typedef struct packed {
    logic [255:0] data;
    logic [1:0] kind;
    logic [9:0] x;
    logic [9:0] y;
    logic [1:0] beat;
    logic [2:0] mask;
    logic [3:0] pic;
  } wb_beat_t;

  // Write-back queue entry: a beat without its zero bits, and the done tags it carries
  typedef struct packed {
    logic [STRIP_BITS-1:0] data;
    logic [1:0] kind;
    logic [9:0] x;
    logic [9:0] y;
    logic [1:0] beat;
    logic [2:0] mask;
    logic [3:0] pic;
    done_tag_t done0;
    done_tag_t done1;
  } wb_entry_t;

  // Boundary span of a picture, positions in units of 4 luma samples (boundary tracker). The end takes 11 bits,
  // because a horizontal span can end at column 4,096.
  typedef struct packed {
    logic valid;
    logic dir;
    logic [9:0] pos;
    logic [9:0] start;
    logic [10:0] stop;
    logic [1:0] p_port;
    logic [1:0] q_port;
    logic head_edge;
    logic tail_edge;
    logic head_cross;
    logic head_point;
    logic tail_cross;
    logic tail_point;
  } span_t;

  // Crossing point of a picture, where a vertical span ends on a horizontal boundary (boundary tracker)
  typedef struct packed {
    logic valid;
    logic [9:0] x;
    logic [9:0] y;
    logic upper_valid;
    logic [2:0] upper;
    logic lower_valid;
    logic [2:0] lower;
    logic [2:0] left;
    logic [2:0] right;
  } point_t;

  // Picture table states (boundary tracker)
  typedef enum logic [1:0] {
    PICTURE_FREE = 2'd0,
    PICTURE_BUILD = 2'd1,
    PICTURE_WAIT = 2'd2,
    PICTURE_ACTIVE = 2'd3
  } picture_state_e;

  // Accepted configuration of one picture (boundary tracker)
  localparam int MAX_SPANS = 5;
  localparam int MAX_POINTS = 2;

  typedef struct packed {
    picture_state_e state;
    logic [3:0] pic;
    logic [3:0] owners;
    logic signed [4:0] cb_qp_offset;
    logic signed [4:0] cr_qp_offset;
    logic tile_block;
    span_t [MAX_SPANS-1:0] spans;
    point_t [MAX_POINTS-1:0] points;
  } picture_t;

endpackage
