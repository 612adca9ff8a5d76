package afs_tb_pkg;

  // SENSOR MODEL CONTROLS
  int          sensor_phase_ps = 3000;     // strobe phase within the 20 ns sample period
  logic [9:0]  sensor_temp = 10'd0;
  logic [7:0]  sensor_droop = 8'd0;
  logic        sensor_alarm = 1'b0;

  // MAP GEOMETRY
  localparam int STRIPES = 4;
  localparam int COLUMNS = 480;
  localparam int WIDTH = STRIPES * COLUMNS;
  localparam int LIST_RECORDS = 512;

  // REGISTERS
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_LIST_INFO = 14'h000B;
  localparam logic [13:0] ADDR_SENSOR = 14'h000C;
  localparam logic [13:0] ADDR_REGION_LIST = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  // LAYER KINDS
  localparam int LAYER_PAINT = 0;
  localparam int LAYER_FADE = 1;
  localparam int LAYER_NOISE = 2;
  localparam int LAYER_JITTER = 3;
  localparam int LAYER_CELL = 4;
  localparam int LAYER_WORDS = 13;

  // Same mixing as the reference model, in 32-bit unsigned arithmetic.
  function automatic logic [31:0] cell_hash(int x, int y, int seed);
    logic [31:0] h;
    h = 32'(x) * 32'h9E37_79B1 + 32'(y) * 32'h85EB_CA77 + 32'(seed) * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int clamp_disparity(int d);
    if (d < -512)
      return -512;
    if (d > 511)
      return 511;
    return d;
  endfunction

  function automatic int layer_kind(string name);
    case (name)
      "paint": return LAYER_PAINT;
      "fade": return LAYER_FADE;
      "noise": return LAYER_NOISE;
      "jitter": return LAYER_JITTER;
      "cell": return LAYER_CELL;
      default: return -1;
    endcase
  endfunction

endpackage
