package mme_pkg;

  // filter lanes per partition, even, 4 to 12
  localparam int LANES = 8;

  localparam int PARTS = 8;
  localparam int BANKS = 8;

  // job packet
  localparam int JOB_W = 128;
  localparam int JOB_SRC_BEATS = 16;
  localparam int JOB_SPATIAL = 9;
  localparam int JOB_COL = 4;
  localparam int JOB_BEATS = 1 + JOB_SRC_BEATS + JOB_SPATIAL + JOB_COL;

  // fill beat: 16x2 pixels of one list
  localparam int FILL_W = 256;

  // result packet
  localparam int RES_W = 64;
  localparam int RES_BEATS = 11;

  localparam int CUS = 5;
  localparam int MAX_CAND = 5;
  localparam int COST_W = 24;
  localparam logic [COST_W-1:0] COST_MAX = '1;
  localparam int MV_W = 16;
  localparam int REF_W = 2;

  // scan chains
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 34;

  // motion of one candidate or neighbor
  typedef struct packed {
    logic              pred_l1;
    logic              pred_l0;
    logic [REF_W-1:0]  ref_l1;
    logic [REF_W-1:0]  ref_l0;
    logic [MV_W-1:0]   mv_l1_y;
    logic [MV_W-1:0]   mv_l1_x;
    logic [MV_W-1:0]   mv_l0_y;
    logic [MV_W-1:0]   mv_l0_x;
  } motion_t;

endpackage
