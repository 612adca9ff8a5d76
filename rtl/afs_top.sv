// Top level of the autofocus area selector.
module afs_top
  import afs_pkg::*;
#(
  parameter int NUM_SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // PD MAP, WEST
  input  logic        pd_valid_i,
  output logic        pd_ready_o,
  input  logic [63:0] pd_cell_i,
  input  logic        pd_row_start_i,
  input  logic        pd_row_end_i,
  input  logic        pd_frame_start_i,
  input  logic        pd_frame_end_i,

  // AF RESULT, EAST
  output logic        af_valid_o,
  input  logic        af_ready_i,
  output logic [95:0] af_result_o,

  // REGISTER PORT, NORTH
  input  logic        reg_req_i,
  input  logic        reg_write_i,
  input  logic [13:0] reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic [31:0] reg_rdata_o,

  // SENSOR AND SCAN, SOUTH
  output logic        droop_alarm_o,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic rst;
  logic soft_reset;
  logic input_reset;
  logic rst_delayed;
  logic input_reset_delayed;
  logic input_unit_reset;
  logic datapath_reset;

  // INPUT TO LANES
  logic                beat_valid;
  logic [63:0]         beat_cells;
  logic [COLUMN_W-1:0] beat_column;
  logic [ROW_W-1:0]    beat_row;
  logic                beat_row_first;
  logic                beat_row_last;
  logic                beat_frame_first;
  logic                beat_frame_last;
  config_t             frame_config;
  config_t             register_config;
  logic                flag_error_pulse;

  // LANES TO SEAM
  logic [STRIPES-1:0]                 blank_ready;
  logic [STRIPES-1:0]                 blank_last_row;
  logic [STRIPES-1:0]                 seam_first_valid;
  logic [STRIPES-1:0][LABEL_W-1:0]    seam_first_label;
  logic [STRIPES-1:0][DISP_W-1:0]     seam_first_disp;
  logic [STRIPES-1:0]                 seam_last_valid;
  logic [STRIPES-1:0][LABEL_W-1:0]    seam_last_label;
  logic [STRIPES-1:0][DISP_W-1:0]     seam_last_disp;
  logic [STRIPES-1:0][LABELS-1:0]     live_mask;
  logic [STRIPES-1:0][LABELS-1:0]     closing_mask;
  logic [STRIPES-1:0]                 union_valid;
  logic [STRIPES-1:0][LABEL_W-1:0]    union_loser;
  logic [STRIPES-1:0][LABEL_W-1:0]    union_root;
  logic [STRIPES-1:0]                 union_ready;
  logic [STRIPES-1:0]                 alloc_valid;
  logic [STRIPES-1:0][LABEL_W-1:0]    alloc_label;
  logic [STRIPES-1:0]                 overflow_pulse;
  logic [STRIPES-1:0]                 overflow_counted;
  logic [STRIPES-1:0]                 drain_valid;
  logic [STRIPES-1:0][LABEL_W-1:0]    drain_label;
  logic [STRIPES-1:0]                 drain_data_valid;
  stats_t [STRIPES-1:0]               drain_data;
  logic [STRIPES-1:0]                 fold_valid;
  logic [STRIPES-1:0][LABEL_W-1:0]    fold_label;
  stats_t [STRIPES-1:0]               fold_data;
  logic [STRIPES-1:0]                 fold_ready;
  logic [STRIPES-1:0]                 fold_busy;
  logic [STRIPES-1:0]                 free_valid;
  logic [STRIPES-1:0][LABELS-1:0]     free_mask;
  logic                               row_done;

  // REGIONS
  logic    region_valid;
  stats_t  region_stats;
  logic    frame_regions_done;
  logic    result_valid;
  region_t result;
  logic    frame_end;
  logic    af_taken;
  logic [7:0] frame_number;

  // REGION LIST AND REGISTERS
  logic        frame_ready;
  logic [18:0] list_info;
  logic        list_overflow_pulse;
  logic        list_req;
  logic [10:0] list_addr;
  logic        list_ack;
  logic [31:0] list_rdata;

  // SENSOR
  logic       sample_clk;
  logic [9:0] temp_code;
  logic [7:0] droop_code;
  logic       droop_alarm;
  logic [9:0] temp_value;
  logic [7:0] droop_value;
  logic       sensor_valid;

  // RESET SYNCHRONIZER
  afs_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign rst = ~rst_sync_n;
  assign input_reset = rst | soft_reset;

  // DELAYED RESETS
  // The port registers close the ports at the first edge of a reset. Each unit behind a port
  // takes the reset once the transfer of the port's last open cycle has reached it, which is
  // a cycle later for the registers and the region list, two for the input and three for the
  // datapath. Only the synchronizer's last stage may fan out.
  always_ff @(posedge clk) begin
    rst_delayed <= rst;
    input_reset_delayed <= input_reset;
    input_unit_reset <= input_reset_delayed;
    datapath_reset <= input_unit_reset;
  end

  // INPUT
  afs_input u_input (
    .clk              (clk),
    .port_reset       (input_reset),
    .rst              (input_unit_reset),
    .pd_valid_i       (pd_valid_i),
    .pd_ready_o       (pd_ready_o),
    .pd_cell_i        (pd_cell_i),
    .pd_row_start_i   (pd_row_start_i),
    .pd_row_end_i     (pd_row_end_i),
    .pd_frame_start_i (pd_frame_start_i),
    .pd_frame_end_i   (pd_frame_end_i),
    .register_config  (register_config),
    .frame_ready      (frame_ready),
    .row_done         (row_done),
    .af_taken         (af_taken),
    .flag_error_pulse (flag_error_pulse),
    .beat_valid       (beat_valid),
    .beat_cells       (beat_cells),
    .beat_column      (beat_column),
    .beat_row         (beat_row),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_frame_first (beat_frame_first),
    .beat_frame_last  (beat_frame_last),
    .frame_config     (frame_config)
  );

  // STRIPE LABELERS
  afs_labeler #(
    .STRIPE (0)
  ) u_lane0 (
    .clk              (clk),
    .rst              (datapath_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_cell        (beat_cells[15:0]),
    .beat_column      (beat_column),
    .beat_row         (beat_row),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_frame_first (beat_frame_first),
    .beat_frame_last  (beat_frame_last),
    .frame_config     (frame_config),
    .blank_ready      (blank_ready[0]),
    .blank_last_row   (blank_last_row[0]),
    .seam_first_valid (seam_first_valid[0]),
    .seam_first_label (seam_first_label[0]),
    .seam_first_disp  (seam_first_disp[0]),
    .seam_last_valid  (seam_last_valid[0]),
    .seam_last_label  (seam_last_label[0]),
    .seam_last_disp   (seam_last_disp[0]),
    .live_mask        (live_mask[0]),
    .closing_mask     (closing_mask[0]),
    .union_valid      (union_valid[0]),
    .union_loser      (union_loser[0]),
    .union_root       (union_root[0]),
    .union_ready      (union_ready[0]),
    .alloc_valid      (alloc_valid[0]),
    .alloc_label      (alloc_label[0]),
    .overflow_pulse   (overflow_pulse[0]),
    .drain_valid      (drain_valid[0]),
    .drain_label      (drain_label[0]),
    .drain_data_valid (drain_data_valid[0]),
    .drain_data       (drain_data[0]),
    .fold_valid       (fold_valid[0]),
    .fold_label       (fold_label[0]),
    .fold_data        (fold_data[0]),
    .fold_ready       (fold_ready[0]),
    .fold_busy        (fold_busy[0]),
    .free_valid       (free_valid[0]),
    .free_mask        (free_mask[0])
  );

  afs_labeler #(
    .STRIPE (1)
  ) u_lane1 (
    .clk              (clk),
    .rst              (datapath_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_cell        (beat_cells[31:16]),
    .beat_column      (beat_column),
    .beat_row         (beat_row),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_frame_first (beat_frame_first),
    .beat_frame_last  (beat_frame_last),
    .frame_config     (frame_config),
    .blank_ready      (blank_ready[1]),
    .blank_last_row   (blank_last_row[1]),
    .seam_first_valid (seam_first_valid[1]),
    .seam_first_label (seam_first_label[1]),
    .seam_first_disp  (seam_first_disp[1]),
    .seam_last_valid  (seam_last_valid[1]),
    .seam_last_label  (seam_last_label[1]),
    .seam_last_disp   (seam_last_disp[1]),
    .live_mask        (live_mask[1]),
    .closing_mask     (closing_mask[1]),
    .union_valid      (union_valid[1]),
    .union_loser      (union_loser[1]),
    .union_root       (union_root[1]),
    .union_ready      (union_ready[1]),
    .alloc_valid      (alloc_valid[1]),
    .alloc_label      (alloc_label[1]),
    .overflow_pulse   (overflow_pulse[1]),
    .drain_valid      (drain_valid[1]),
    .drain_label      (drain_label[1]),
    .drain_data_valid (drain_data_valid[1]),
    .drain_data       (drain_data[1]),
    .fold_valid       (fold_valid[1]),
    .fold_label       (fold_label[1]),
    .fold_data        (fold_data[1]),
    .fold_ready       (fold_ready[1]),
    .fold_busy        (fold_busy[1]),
    .free_valid       (free_valid[1]),
    .free_mask        (free_mask[1])
  );

  afs_labeler #(
    .STRIPE (2)
  ) u_lane2 (
    .clk              (clk),
    .rst              (datapath_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_cell        (beat_cells[47:32]),
    .beat_column      (beat_column),
    .beat_row         (beat_row),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_frame_first (beat_frame_first),
    .beat_frame_last  (beat_frame_last),
    .frame_config     (frame_config),
    .blank_ready      (blank_ready[2]),
    .blank_last_row   (blank_last_row[2]),
    .seam_first_valid (seam_first_valid[2]),
    .seam_first_label (seam_first_label[2]),
    .seam_first_disp  (seam_first_disp[2]),
    .seam_last_valid  (seam_last_valid[2]),
    .seam_last_label  (seam_last_label[2]),
    .seam_last_disp   (seam_last_disp[2]),
    .live_mask        (live_mask[2]),
    .closing_mask     (closing_mask[2]),
    .union_valid      (union_valid[2]),
    .union_loser      (union_loser[2]),
    .union_root       (union_root[2]),
    .union_ready      (union_ready[2]),
    .alloc_valid      (alloc_valid[2]),
    .alloc_label      (alloc_label[2]),
    .overflow_pulse   (overflow_pulse[2]),
    .drain_valid      (drain_valid[2]),
    .drain_label      (drain_label[2]),
    .drain_data_valid (drain_data_valid[2]),
    .drain_data       (drain_data[2]),
    .fold_valid       (fold_valid[2]),
    .fold_label       (fold_label[2]),
    .fold_data        (fold_data[2]),
    .fold_ready       (fold_ready[2]),
    .fold_busy        (fold_busy[2]),
    .free_valid       (free_valid[2]),
    .free_mask        (free_mask[2])
  );

  afs_labeler #(
    .STRIPE (3)
  ) u_lane3 (
    .clk              (clk),
    .rst              (datapath_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_cell        (beat_cells[63:48]),
    .beat_column      (beat_column),
    .beat_row         (beat_row),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_frame_first (beat_frame_first),
    .beat_frame_last  (beat_frame_last),
    .frame_config     (frame_config),
    .blank_ready      (blank_ready[3]),
    .blank_last_row   (blank_last_row[3]),
    .seam_first_valid (seam_first_valid[3]),
    .seam_first_label (seam_first_label[3]),
    .seam_first_disp  (seam_first_disp[3]),
    .seam_last_valid  (seam_last_valid[3]),
    .seam_last_label  (seam_last_label[3]),
    .seam_last_disp   (seam_last_disp[3]),
    .live_mask        (live_mask[3]),
    .closing_mask     (closing_mask[3]),
    .union_valid      (union_valid[3]),
    .union_loser      (union_loser[3]),
    .union_root       (union_root[3]),
    .union_ready      (union_ready[3]),
    .alloc_valid      (alloc_valid[3]),
    .alloc_label      (alloc_label[3]),
    .overflow_pulse   (overflow_pulse[3]),
    .drain_valid      (drain_valid[3]),
    .drain_label      (drain_label[3]),
    .drain_data_valid (drain_data_valid[3]),
    .drain_data       (drain_data[3]),
    .fold_valid       (fold_valid[3]),
    .fold_label       (fold_label[3]),
    .fold_data        (fold_data[3]),
    .fold_ready       (fold_ready[3]),
    .fold_busy        (fold_busy[3]),
    .free_valid       (free_valid[3]),
    .free_mask        (free_mask[3])
  );

  // SEAM
  afs_seam u_seam (
    .clk                (clk),
    .datapath_reset     (datapath_reset),
    .join_tol           (frame_config.join_tol),
    .blank_ready        (blank_ready),
    .blank_last_row     (blank_last_row),
    .seam_first_valid   (seam_first_valid[STRIPES-1:1]),
    .seam_first_label   (seam_first_label[STRIPES-1:1]),
    .seam_first_disp    (seam_first_disp[STRIPES-1:1]),
    .seam_last_valid    (seam_last_valid[STRIPES-2:0]),
    .seam_last_label    (seam_last_label[STRIPES-2:0]),
    .seam_last_disp     (seam_last_disp[STRIPES-2:0]),
    .live_mask          (live_mask),
    .closing_mask       (closing_mask),
    .union_valid        (union_valid),
    .union_loser        (union_loser),
    .union_root         (union_root),
    .union_ready        (union_ready),
    .alloc_valid        (alloc_valid),
    .alloc_label        (alloc_label),
    .drain_valid        (drain_valid),
    .drain_label        (drain_label),
    .drain_data_valid   (drain_data_valid),
    .drain_data         (drain_data),
    .fold_valid         (fold_valid),
    .fold_label         (fold_label),
    .fold_data          (fold_data),
    .fold_ready         (fold_ready),
    .fold_busy          (fold_busy),
    .free_valid         (free_valid),
    .free_mask          (free_mask),
    .row_done           (row_done),
    .region_valid       (region_valid),
    .region_stats       (region_stats),
    .frame_regions_done (frame_regions_done)
  );

  // DIVIDER
  afs_divide u_divide (
    .clk                (clk),
    .datapath_reset     (datapath_reset),
    .region_valid       (region_valid),
    .region_stats       (region_stats),
    .frame_regions_done (frame_regions_done),
    .result_valid       (result_valid),
    .result             (result),
    .frame_end          (frame_end)
  );

  // TRACKER
  afs_tracker #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_tracker (
    .clk            (clk),
    .rst            (rst),
    .soft_reset     (soft_reset),
    .datapath_reset (datapath_reset),
    .scan_en        (scan_en),
    .frame_config   (frame_config),
    .result_valid   (result_valid),
    .result         (result),
    .frame_end      (frame_end),
    .af_valid_o     (af_valid_o),
    .af_ready_i     (af_ready_i),
    .af_result_o    (af_result_o),
    .af_taken       (af_taken),
    .frame_number   (frame_number)
  );

  // REGION LIST
  afs_region_list u_region_list (
    .clk                 (clk),
    .rst                 (rst_delayed),
    .soft_reset          (soft_reset),
    .result_valid        (result_valid),
    .result              (result),
    .frame_end           (frame_end),
    .af_taken            (af_taken),
    .af_pending          (af_valid_o),
    .frame_number        (frame_number),
    .frame_ready         (frame_ready),
    .list_info           (list_info),
    .list_overflow_pulse (list_overflow_pulse),
    .list_req            (list_req),
    .list_addr           (list_addr),
    .list_ack            (list_ack),
    .list_rdata          (list_rdata)
  );

  // REGISTERS
  // The labelers take the reset a cycle after the input, so their overflow pulses are masked
  // while datapath_reset is active. The count then matches a reset taken at once.
  assign overflow_counted = overflow_pulse & ~{STRIPES{datapath_reset}};

  afs_regs u_regs (
    .clk                 (clk),
    .port_reset          (rst),
    .rst                 (rst_delayed),
    .reg_req_i           (reg_req_i),
    .reg_write_i         (reg_write_i),
    .reg_addr_i          (reg_addr_i),
    .reg_wdata_i         (reg_wdata_i),
    .reg_ack_o           (reg_ack_o),
    .reg_rdata_o         (reg_rdata_o),
    .soft_reset          (soft_reset),
    .register_config     (register_config),
    .flag_error_pulse    (flag_error_pulse),
    .overflow_pulse      (overflow_counted),
    .list_overflow_pulse (list_overflow_pulse),
    .af_taken            (af_taken),
    .list_info           (list_info),
    .temp_value          (temp_value),
    .droop_value         (droop_value),
    .sensor_valid        (sensor_valid),
    .droop_alarm         (droop_alarm),
    .list_req            (list_req),
    .list_addr           (list_addr),
    .list_ack            (list_ack),
    .list_rdata          (list_rdata)
  );

  // SENSOR
  td_sensor u_sensor (
    .sample_clk  (sample_clk),
    .temp_code   (temp_code),
    .droop_code  (droop_code),
    .droop_alarm (droop_alarm)
  );

  afs_sensor_sync u_sensor_sync (
    .clk          (clk),
    .rst          (rst_delayed),
    .sample_clk   (sample_clk),
    .temp_code    (temp_code),
    .droop_code   (droop_code),
    .temp_value   (temp_value),
    .droop_value  (droop_value),
    .sensor_valid (sensor_valid)
  );

  // The alarm goes to the port with no flop, so the clock throttle sees it at once.
  assign droop_alarm_o = droop_alarm;

  // SCAN
  // The chains are stitched after synthesis, which drives these ports.
  assign scan_out = '0;

endmodule
