// Jubail-TFE package

package tfe_pkg;

  // Receive channels per slice (10 to 14)
  localparam int CHANNELS = 10;

  // Bus words per sample set
  localparam int BEATS = (CHANNELS + 3) / 4;

  // Drive lines and pairs
  localparam int LINES = 32;
  localparam int PAIRS = LINES / 2;

  // Number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int TRIG_WIDTH = 10;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + TRIG_WIDTH;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + 8;
  localparam int MAG_WIDTH = 16;
  localparam int COEF_WIDTH = 12;
  localparam int BASE_WIDTH = 20;
  localparam int DELTA_WIDTH = 16;

  // Slot kinds
  localparam logic [1:0] SLOT_TOUCH = 2'd0;
  localparam logic [1:0] SLOT_BEACON = 2'd1;
  localparam logic [1:0] SLOT_LISTEN = 2'd2;

  // Slice configuration addresses (cfg_addr)
  localparam logic [2:0] CFG_TOUCH_FREQ = 3'd0;
  localparam logic [2:0] CFG_PEN_FREQ = 3'd1;
  localparam logic [2:0] CFG_MAG_SHIFT = 3'd2;
  localparam logic [2:0] CFG_FILTER = 3'd3;
  localparam logic [2:0] CFG_TOUCH_THRESHOLD = 3'd4;
  localparam logic [2:0] CFG_LMS_THRESHOLD = 3'd5;

  // Readback banks (rb_bank)
  localparam logic [1:0] RB_NODE_EVEN = 2'd0;
  localparam logic [1:0] RB_NODE_ODD = 2'd1;
  localparam logic [1:0] RB_RAW = 2'd2;

  // Scan chains
  localparam int SLICE_CORE_CHAINS = 8;
  localparam int SLICE_CHAINS = SLICE_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS = 6;
  localparam int TOP_CHAINS = 4 * SLICE_CHAINS + TOP_CORE_CHAINS + 1;

endpackage
