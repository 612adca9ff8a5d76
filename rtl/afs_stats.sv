// Statistics entries of one stripe, updated per cell and folded on merges.
module afs_stats
  import afs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               cell_valid,
  input  logic               cell_new,
  input  logic [LABEL_W-1:0] cell_label,
  input  logic [X_W-1:0]     cell_x,
  input  logic [ROW_W-1:0]   cell_y,
  input  logic [DISP_W-1:0]  cell_disp,
  input  logic [CONF_W-1:0]  cell_conf,

  input  logic               merge_read,
  input  logic               merge_fold,
  input  logic [LABEL_W-1:0] merge_label,

  input  logic               fold_enable,
  input  logic               fold_valid,
  input  logic [LABEL_W-1:0] fold_label,
  input  stats_t             fold_data,
  output logic               fold_ready,
  output logic               fold_busy,

  input  logic               drain_valid,
  input  logic [LABEL_W-1:0] drain_label,
  output logic               drain_data_valid,
  output stats_t             drain_data,

  output logic               pipeline_busy,
  output logic               busy
);

  localparam int PAD_W = 3 * 64 - STATS_W;

  // Neutral element of the fold, so that a new entry and a plain read use
  // the same adders.
  localparam stats_t IDENTITY = '{
    y_min: '1,
    y_max: '0,
    x_min: '1,
    x_max: '0,
    count: '0,
    sum_x: '0,
    sum_y: '0,
    sum_d: '0,
    sum_c: '0
  };

  function automatic stats_t fold(stats_t entry, stats_t addend);
    stats_t sum;
    sum.y_min = (addend.y_min < entry.y_min) ? addend.y_min : entry.y_min;
    sum.y_max = (addend.y_max > entry.y_max) ? addend.y_max : entry.y_max;
    sum.x_min = (addend.x_min < entry.x_min) ? addend.x_min : entry.x_min;
    sum.x_max = (addend.x_max > entry.x_max) ? addend.x_max : entry.x_max;
    sum.count = entry.count + addend.count;
    sum.sum_x = entry.sum_x + addend.sum_x;
    sum.sum_y = entry.sum_y + addend.sum_y;
    sum.sum_d = entry.sum_d + addend.sum_d;
    sum.sum_c = entry.sum_c + addend.sum_c;
    return sum;
  endfunction

  // MACROS
  logic               read_enable;
  logic [LABEL_W-1:0] read_address;
  logic [3*64-1:0]    read_word;
  logic               write_enable;
  logic [LABEL_W-1:0] write_address;
  logic [3*64-1:0]    write_word;

  afs_rf_64x64 u_ram_a (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .write_mask    ('1)
  );

  afs_rf_64x64 u_ram_b (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .write_mask    ('1)
  );

  afs_rf_64x64 u_ram_c (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[191:128]),
    .write_mask    ('1)
  );

  // PIPELINE REGISTERS
  logic               update_valid;                  // read data arrives
  logic [LABEL_W-1:0] update_label;
  logic               update_new;
  logic               update_write;
  logic               update_addend;
  logic               update_addend_result;          // merge fold takes the loser entry
  logic               update_drain;
  logic               update_from_result;
  logic               update_from_macro;

  logic               result_valid;                  // written to the macros
  logic [LABEL_W-1:0] result_label;
  logic               result_write;
  logic               result_drain;
  stats_t             result_data;

  stats_t             previous_data;                 // written one cycle ago

  stats_t             operand;
  logic               fold_pending;
  logic [LABEL_W-1:0] fold_pending_label;

  // REQUEST SELECT
  // Cells and merge folds run while the row is open, drains and seam folds
  // only in blanking, so the order below never delays a cell.
  logic               request_valid;
  logic [LABEL_W-1:0] request_label;
  logic               request_new;
  logic               request_write;
  logic               request_addend;
  logic               request_addend_result;
  logic               request_drain;
  logic               fold_issue;
  logic               fold_accept;
  stats_t             contribution;

  always_comb begin
    request_valid = 1'b1;
    request_label = cell_label;
    request_new = 1'b0;
    request_write = 1'b0;
    request_addend = 1'b0;
    request_addend_result = 1'b0;
    request_drain = 1'b0;
    fold_issue = 1'b0;
    if (cell_valid) begin
      request_new = cell_new;
      request_write = 1'b1;
      request_addend = 1'b1;
    end else if (merge_read) begin
      request_label = merge_label;
    end else if (merge_fold) begin
      request_label = merge_label;
      request_write = 1'b1;
      request_addend = 1'b1;
      request_addend_result = 1'b1;
    end else if (drain_valid) begin
      request_label = drain_label;
      request_drain = 1'b1;
    end else if (fold_pending) begin
      request_label = fold_pending_label;
      request_write = 1'b1;
      request_addend = 1'b1;
      fold_issue = 1'b1;
    end else begin
      request_valid = 1'b0;
    end
  end

  assign read_enable = request_valid && !request_new;
  assign read_address = request_label;

  assign fold_ready = fold_enable && !fold_pending;
  assign fold_accept = fold_valid && fold_ready;

  always_comb begin
    contribution = IDENTITY;
    contribution.y_min = cell_y;
    contribution.y_max = cell_y;
    contribution.x_min = cell_x;
    contribution.x_max = cell_x;
    contribution.count = COUNT_W'(1);
    contribution.sum_x = SUM_X_W'(cell_x);
    contribution.sum_y = SUM_Y_W'(cell_y);
    contribution.sum_d = {{(SUM_D_W - DISP_W){cell_disp[DISP_W-1]}}, cell_disp};
    contribution.sum_c = SUM_C_W'(cell_conf);
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      operand <= contribution;
    end else if (fold_accept) begin
      operand <= fold_data;
    end

    if (fold_accept) begin
      fold_pending_label <= fold_label;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_pending <= 1'b0;
    end else if (fold_accept) begin
      fold_pending <= 1'b1;
    end else if (fold_issue) begin
      fold_pending <= 1'b0;
    end
  end

  // FORWARDING
  logic match_result;
  logic match_previous;

  assign match_result = update_valid && update_write && update_label == request_label;
  assign match_previous = result_valid && result_write && result_label == request_label;

  // Compare the label against the two entries not yet visible in the
  // macros: the one in update now, written next cycle, and the one in the
  // result register, whose write meets this read in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= request_valid;
    end
    update_label <= request_label;
    update_new <= request_new;
    update_write <= request_write;
    update_addend <= request_addend;
    update_addend_result <= request_addend_result;
    update_drain <= request_drain;
    update_from_result <= match_result;
    update_from_macro <= !request_new && !match_result && !match_previous;
  end

  // UPDATE
  // A merge fold follows the read of its loser by one cycle, so the loser
  // entry is in the result register when the fold reaches this stage.
  // The forwarded choices are settled while the macros are read, so the
  // read data passes one 2:1 select before the adders.
  stats_t stored;
  stats_t forwarded;
  stats_t entry;
  stats_t addend;

  assign stored = read_word[STATS_W-1:0];

  always_comb begin
    if (update_new) begin
      forwarded = IDENTITY;
    end else if (update_from_result) begin
      forwarded = result_data;
    end else begin
      forwarded = previous_data;
    end
    entry = update_from_macro ? stored : forwarded;
    if (!update_addend) begin
      addend = IDENTITY;
    end else if (update_addend_result) begin
      addend = result_data;
    end else begin
      addend = operand;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= update_valid;
    end
    result_label <= update_label;
    result_write <= update_write;
    result_drain <= update_drain;
    result_data <= fold(entry, addend);
    previous_data <= result_data;
  end

  // WRITE
  assign write_enable = result_valid && result_write;
  assign write_address = result_label;
  assign write_word = {{PAD_W{1'b0}}, result_data};

  assign drain_data_valid = result_valid && result_drain;
  assign drain_data = result_data;

  assign fold_busy = fold_pending || (update_valid && update_write) || (result_valid && result_write);
  assign pipeline_busy = update_valid || result_valid;
  assign busy = pipeline_busy || fold_pending;

endmodule
