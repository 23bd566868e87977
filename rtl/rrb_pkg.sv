package rrb_pkg;

  // tree
  localparam int TENANTS = 1024;
  localparam int GROUPS = 128;
  localparam int CLASSES = 16;
  localparam int NODES = TENANTS + GROUPS + CLASSES;
  localparam int BANKS = 8;
  localparam int ENTRIES = 128;

  // field widths
  localparam int TOKEN_W = 26;
  localparam int RATE_W = 20;
  localparam int STAMP_W = 17;
  localparam int COUNT_W = 17;
  localparam int EST_RATE_W = 15;
  localparam int LENGTH_W = 15;
  localparam int DEPTH_W = 21;

  // rebalance period in core cycles
  localparam int PERIOD = 8192;

  // eligibility causes
  localparam logic [1:0] CAUSE_DEBIT = 2'd0;
  localparam logic [1:0] CAUSE_REFILL = 2'd1;
  localparam logic [1:0] CAUSE_RATE = 2'd2;
  localparam logic [1:0] CAUSE_CONFIG = 2'd3;

  // eligibility levels
  localparam logic [1:0] LEVEL_TENANT = 2'd0;
  localparam logic [1:0] LEVEL_GROUP = 2'd1;
  localparam logic [1:0] LEVEL_CLASS = 2'd2;

  // bucket word, 128 bits: bits 63:0 in the low macro, 127:64 in the high macro
  typedef struct packed {
    logic max_ok;
    logic min_ok;
    logic [COUNT_W-1:0] byte_count;
    logic [STAMP_W-1:0] stamp;
    logic [RATE_W-1:0] max_rate;
    logic [RATE_W-1:0] min_rate;
    logic signed [TOKEN_W-1:0] max_tokens;
    logic signed [TOKEN_W-1:0] min_tokens;
  } bucket_t;

  // estimator and limits word, 64 bits, one single-port macro entry
  typedef struct packed {
    logic [1:0] missed;
    logic [EST_RATE_W-1:0] ewma;
    logic [EST_RATE_W-1:0] cfg_max;
    logic [EST_RATE_W-1:0] cfg_min;
    logic [COUNT_W-1:0] last_count;
  } estimator_t;

  // maintenance operation into a bucket pipeline
  typedef struct packed {
    logic [6:0] entry;
    logic set_rates;
    logic [RATE_W-1:0] min_rate;
    logic [RATE_W-1:0] max_rate;
    logic read_only;
    logic [1:0] cause;
    logic [1:0] owner;
  } maint_op_t;

  // maintenance owners, echoed in the report
  localparam logic [1:0] OWNER_LANE = 2'd0;
  localparam logic [1:0] OWNER_CFG = 2'd1;
  localparam logic [1:0] OWNER_INIT = 2'd2;

endpackage
