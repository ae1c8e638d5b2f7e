package dap_pkg;

  // link word fields
  localparam int PAD_LSB = 0;
  localparam int PAD_W = 9;
  localparam int ENERGY_LSB = 9;
  localparam int ENERGY_W = 14;
  localparam int PILEUP_BIT = 23;
  localparam int TIME_LSB = 24;
  localparam int TIME_W = 20;
  localparam int PIXEL_LSB = 44;
  localparam int PIXEL_W = 20;

  // revision: 0 base, 1 quad
  localparam int REVISION = 0;

  // sizes
  localparam int NUM_LINKS = 4;
  localparam int NUM_PADS = 384;
  localparam int ROWS = 512;
  localparam int FIFO_DEPTH = 8;
  localparam int DRAIN_WAIT = 16;
  localparam int DRAIN_PLACES = 3;

  // merge slot kinds
  typedef enum logic [2:0] {
    SLOT_IDLE = 3'd0,
    SLOT_EVENT = 3'd1,
    SLOT_DRAIN = 3'd2,
    SLOT_CLEAR_IMAGE = 3'd3,
    SLOT_CLEAR_LAST = 3'd4,
    SLOT_HOST_READ = 3'd5,
    SLOT_HOST_WRITE = 3'd6
  } slot_kind_t;

  // host table select
  typedef enum logic [1:0] {
    TABLE_CAL = 2'd0,
    TABLE_LAST = 2'd1,
    TABLE_MATRIX = 2'd2,
    TABLE_IMAGE = 2'd3
  } table_t;

endpackage
