// Shared widths, configuration and record layouts of the area selector.
package afs_pkg;

  // MAP GEOMETRY
  localparam int STRIPES = 4;
  localparam int COLUMNS = 480;              // cells per stripe row
  localparam int MAX_ROWS = 1080;
  localparam int COLUMN_W = 9;
  localparam int ROW_W = 11;
  localparam int X_W = 11;                   // global column, 0 to 1919

  // CELLS AND LABELS
  localparam int DISP_W = 10;                // signed disparity
  localparam int CONF_W = 6;
  localparam int LABELS = 64;
  localparam int LABEL_W = 6;

  // STATISTICS ENTRY
  localparam int COUNT_W = 21;
  localparam int SUM_X_W = 32;
  localparam int SUM_Y_W = 32;
  localparam int SUM_D_W = 31;               // signed
  localparam int SUM_C_W = 27;
  localparam int STATS_W = 4 * X_W + COUNT_W + SUM_X_W + SUM_Y_W + SUM_D_W + SUM_C_W;

  typedef struct packed {
    logic [ROW_W-1:0]          y_min;
    logic [ROW_W-1:0]          y_max;
    logic [X_W-1:0]            x_min;
    logic [X_W-1:0]            x_max;
    logic [COUNT_W-1:0]        count;
    logic [SUM_X_W-1:0]        sum_x;
    logic [SUM_Y_W-1:0]        sum_y;
    logic signed [SUM_D_W-1:0] sum_d;
    logic [SUM_C_W-1:0]        sum_c;
  } stats_t;

  // REGION AFTER DIVISION
  typedef struct packed {
    logic [ROW_W-1:0]          y_min;
    logic [ROW_W-1:0]          y_max;
    logic [X_W-1:0]            x_min;
    logic [X_W-1:0]            x_max;
    logic [COUNT_W-1:0]        count;
    logic signed [DISP_W-1:0]  mean_d;
    logic [CONF_W-1:0]         mean_c;
    logic [X_W-1:0]            centroid_x;
    logic [ROW_W-1:0]          centroid_y;
  } region_t;

  // FRAME CONFIGURATION, LATCHED AT FRAME START
  typedef struct packed {
    logic [ROW_W-1:0]   map_height;
    logic [CONF_W-1:0]  conf_min;
    logic [DISP_W-1:0]  join_tol;
    logic [DISP_W-1:0]  depth_tol;
    logic [COUNT_W-1:0] min_size;
    logic [3:0]         max_age;
  } config_t;

endpackage
