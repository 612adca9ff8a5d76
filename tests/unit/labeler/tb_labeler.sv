// Unit testbench of the stripe labeler against a label model and a flood fill.
module tb_labeler;
  import afs_pkg::*;

  localparam int STRIPE_UNDER_TEST = 1;
  localparam int W = COLUMNS;
  localparam int MAXH = 48;
  localparam int MAXCOMP = MAXH * W;

  logic clk = 0;
  always #5 clk = ~clk;

  logic rst;
  logic beat_valid;
  logic [15:0] beat_cell;
  logic [COLUMN_W-1:0] beat_column;
  logic [ROW_W-1:0] beat_row;
  logic beat_row_first, beat_row_last, beat_frame_first, beat_frame_last;
  config_t frame_config;
  logic blank_ready, blank_last_row;
  logic seam_first_valid, seam_last_valid;
  logic [5:0] seam_first_label, seam_last_label;
  logic [9:0] seam_first_disp, seam_last_disp;
  logic [63:0] live_mask, closing_mask;
  logic union_valid, union_ready;
  logic [5:0] union_loser, union_root;
  logic alloc_valid, overflow_pulse;
  logic [5:0] alloc_label;
  logic drain_valid;
  logic [5:0] drain_label;
  logic drain_data_valid;
  stats_t drain_data;
  logic fold_valid, fold_ready, fold_busy;
  logic [5:0] fold_label;
  stats_t fold_data;
  logic free_valid;
  logic [63:0] free_mask;

  afs_labeler #(.STRIPE(STRIPE_UNDER_TEST)) dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .beat_valid(beat_valid), .beat_cell(beat_cell), .beat_column(beat_column), .beat_row(beat_row),
    .beat_row_first(beat_row_first), .beat_row_last(beat_row_last),
    .beat_frame_first(beat_frame_first), .beat_frame_last(beat_frame_last), .frame_config(frame_config),
    .blank_ready(blank_ready), .blank_last_row(blank_last_row),
    .seam_first_valid(seam_first_valid), .seam_first_label(seam_first_label), .seam_first_disp(seam_first_disp),
    .seam_last_valid(seam_last_valid), .seam_last_label(seam_last_label), .seam_last_disp(seam_last_disp),
    .live_mask(live_mask), .closing_mask(closing_mask),
    .union_valid(union_valid), .union_loser(union_loser), .union_root(union_root), .union_ready(union_ready),
    .alloc_valid(alloc_valid), .alloc_label(alloc_label), .overflow_pulse(overflow_pulse),
    .drain_valid(drain_valid), .drain_label(drain_label), .drain_data_valid(drain_data_valid), .drain_data(drain_data),
    .fold_valid(fold_valid), .fold_label(fold_label), .fold_data(fold_data), .fold_ready(fold_ready), .fold_busy(fold_busy),
    .free_valid(free_valid), .free_mask(free_mask)
  );

  // MAP
  int conf_map [MAXH][W];
  int disp_map [MAXH][W];
  int height;
  int conf_min;
  int tolerance;
  int gap_percent;
  int union_ready_percent;
  int fold_percent;

  // MODEL RESULTS
  bit model_labeled [MAXH][W];
  int model_label [MAXH][W];
  logic [63:0] model_closing [MAXH];
  logic [63:0] model_live [MAXH];
  int model_union_count [MAXH];
  int model_union_loser [MAXH][64];
  int model_union_root [MAXH][64];
  int model_first_root [MAXH];
  int model_alloc [$];
  int model_overflow;

  // FLOOD FILL RESULTS
  int comp_of [MAXH][W];
  int comp_count;
  longint comp_y_min [MAXCOMP];
  longint comp_y_max [MAXCOMP];
  longint comp_x_min [MAXCOMP];
  longint comp_x_max [MAXCOMP];
  longint comp_n [MAXCOMP];
  longint comp_sx [MAXCOMP];
  longint comp_sy [MAXCOMP];
  longint comp_sd [MAXCOMP];
  longint comp_sc [MAXCOMP];
  int comp_close [MAXCOMP];
  bit comp_done [MAXCOMP];

  int errors = 0;
  int checks = 0;
  int total_regions = 0;
  int total_merges = 0;
  int total_overflow = 0;
  int total_folds = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit close_enough(int a, int b);
    int d;
    d = a - b;
    if (d < 0) d = -d;
    return d < tolerance;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // REFERENCE LABELING
  task automatic run_model();
    int table_of [64];
    bit allocated [64];
    bit losers [64];
    bit held [64];
    bit touched [64];
    int release_column;
    int merge_column;
    for (int i = 0; i < 64; i++) begin
      allocated[i] = 0;
      losers[i] = 0;
      held[i] = 0;
      table_of[i] = i;
    end
    release_column = 1000;
    merge_column = 0;
    model_alloc.delete();
    model_overflow = 0;
    for (int r = 0; r < height; r++) begin
      for (int i = 0; i < 64; i++) touched[i] = 0;
      model_union_count[r] = 0;
      for (int c = 0; c < W; c++) begin
        bit confident, jl, ju, lab;
        int left, up, decision;
        if (c >= release_column) begin
          for (int i = 0; i < 64; i++) begin
            if (held[i]) begin
              allocated[i] = 0;
              held[i] = 0;
            end
          end
        end
        confident = conf_map[r][c] >= conf_min;
        jl = confident && c > 0 && model_labeled[r][c-1] && close_enough(disp_map[r][c], disp_map[r][c-1]);
        ju = confident && r > 0 && model_labeled[r-1][c] && close_enough(disp_map[r][c], disp_map[r-1][c]);
        left = (c > 0) ? model_label[r][c-1] : 0;
        up = (r > 0) ? table_of[model_label[r-1][c]] : 0;
        lab = 0;
        decision = 0;
        if (jl && ju && left != up) begin
          for (int i = 0; i < 64; i++) if (table_of[i] == up) table_of[i] = left;
          losers[up] = 1;
          merge_column = c;
          decision = left;
          lab = 1;
          total_merges++;
        end else if (jl) begin
          decision = left;
          lab = 1;
        end else if (ju) begin
          decision = up;
          lab = 1;
        end else if (confident) begin
          for (int i = 0; i < 64; i++) begin
            if (!lab && !allocated[i]) begin
              allocated[i] = 1;
              table_of[i] = i;
              decision = i;
              lab = 1;
            end
          end
          if (lab) model_alloc.push_back(decision);
          else model_overflow++;
        end
        if (lab) touched[decision] = 1;
        model_labeled[r][c] = lab;
        model_label[r][c] = decision;
      end
      model_closing[r] = '0;
      model_live[r] = '0;
      for (int i = 0; i < 64; i++) begin
        bit live;
        live = allocated[i] && !losers[i] && !held[i];
        model_live[r][i] = live;
        model_closing[r][i] = live && (!touched[i] || r == height - 1);
        if (losers[i]) begin
          model_union_loser[r][model_union_count[r]] = i;
          model_union_root[r][model_union_count[r]] = table_of[i];
          model_union_count[r]++;
        end
      end
      model_first_root[r] = table_of[model_label[r][0]];
      for (int i = 0; i < 64; i++) begin
        if (r == height - 1) begin
          allocated[i] = 0;
          held[i] = 0;
        end else begin
          allocated[i] = allocated[i] && !model_closing[r][i] && !held[i];
          held[i] = losers[i];
        end
        losers[i] = 0;
      end
      release_column = merge_column + 2;
    end
  endtask

  // FLOOD FILL OF THE LABELED CELLS
  int queue_r [MAXCOMP];
  int queue_c [MAXCOMP];

  task automatic flood_fill();
    comp_count = 0;
    for (int r = 0; r < height; r++) for (int c = 0; c < W; c++) comp_of[r][c] = -1;
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < W; c++) begin
        if (model_labeled[r][c] && comp_of[r][c] < 0) begin
          int head, tail, id;
          id = comp_count++;
          comp_y_min[id] = r;
          comp_y_max[id] = r;
          comp_x_min[id] = 2047;
          comp_x_max[id] = 0;
          comp_n[id] = 0;
          comp_sx[id] = 0;
          comp_sy[id] = 0;
          comp_sd[id] = 0;
          comp_sc[id] = 0;
          comp_done[id] = 0;
          head = 0;
          tail = 0;
          queue_r[tail] = r;
          queue_c[tail] = c;
          tail++;
          comp_of[r][c] = id;
          while (head < tail) begin
            int y, x, gx;
            y = queue_r[head];
            x = queue_c[head];
            head++;
            gx = x + W * STRIPE_UNDER_TEST;
            if (y < comp_y_min[id]) comp_y_min[id] = y;
            if (y > comp_y_max[id]) comp_y_max[id] = y;
            if (gx < comp_x_min[id]) comp_x_min[id] = gx;
            if (gx > comp_x_max[id]) comp_x_max[id] = gx;
            comp_n[id]++;
            comp_sx[id] += gx;
            comp_sy[id] += y;
            comp_sd[id] += disp_map[y][x];
            comp_sc[id] += conf_map[y][x];
            for (int k = 0; k < 4; k++) begin
              int ny, nx;
              ny = y + ((k == 0) ? -1 : (k == 1) ? 1 : 0);
              nx = x + ((k == 2) ? -1 : (k == 3) ? 1 : 0);
              if (ny >= 0 && ny < height && nx >= 0 && nx < W) begin
                if (model_labeled[ny][nx] && comp_of[ny][nx] < 0 && close_enough(disp_map[y][x], disp_map[ny][nx])) begin
                  comp_of[ny][nx] = id;
                  queue_r[tail] = ny;
                  queue_c[tail] = nx;
                  tail++;
                end
              end
            end
          end
          comp_close[id] = (comp_y_max[id] + 1 < height) ? int'(comp_y_max[id] + 1) : height - 1;
        end
      end
    end
  endtask

  function automatic stats_t comp_stats(int id);
    stats_t s;
    s.y_min = ROW_W'(comp_y_min[id]);
    s.y_max = ROW_W'(comp_y_max[id]);
    s.x_min = X_W'(comp_x_min[id]);
    s.x_max = X_W'(comp_x_max[id]);
    s.count = COUNT_W'(comp_n[id]);
    s.sum_x = SUM_X_W'(comp_sx[id]);
    s.sum_y = SUM_Y_W'(comp_sy[id]);
    s.sum_d = SUM_D_W'(comp_sd[id]);
    s.sum_c = SUM_C_W'(comp_sc[id]);
    return s;
  endfunction

  // CELL STREAM
  int current_row;        // row whose blanking the seam side handles next
  bit row_released;
  longint last_beat_cycle;
  int blank_excess_max = -1000;
  int blank_excess_min = 1000;

  task automatic send_frame();
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < W; c++) begin
        @(negedge clk);
        while ($urandom_range(99) < gap_percent) begin
          beat_valid = 0;
          beat_cell = 16'($urandom);
          beat_column = COLUMN_W'($urandom);
          beat_row = ROW_W'($urandom);
          beat_row_first = 1'($urandom);
          beat_row_last = 1'($urandom);
          beat_frame_first = 1'($urandom);
          beat_frame_last = 1'($urandom);
          @(negedge clk);
        end
        beat_valid = 1;
        beat_cell = {6'(conf_map[r][c]), 10'(disp_map[r][c])};
        beat_column = COLUMN_W'(c);
        beat_row = ROW_W'(r);
        beat_row_first = (c == 0);
        beat_row_last = (c == W - 1);
        beat_frame_first = (r == 0 && c == 0);
        beat_frame_last = (r == height - 1 && c == W - 1);
      end
      last_beat_cycle = cycle;
      @(negedge clk);
      beat_valid = 0;
      beat_row = ROW_W'($urandom);
      beat_frame_last = 1'($urandom);
      row_released = 0;
      while (!row_released) @(negedge clk);
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  // SEAM SIDE
  int union_seen;

  always @(negedge clk) begin
    if (rst) begin
      union_ready = 0;
    end else begin
      union_ready = ($urandom_range(99) < union_ready_percent);
      if (union_valid && union_ready) begin
        if (union_seen >= model_union_count[current_row]) begin
          fail($sformatf("row %0d: extra union event %0d->%0d", current_row, union_loser, union_root));
        end else if (union_loser != 6'(model_union_loser[current_row][union_seen]) ||
                     union_root != 6'(model_union_root[current_row][union_seen])) begin
          fail($sformatf("row %0d: union %0d->%0d, model %0d->%0d", current_row, union_loser, union_root,
                         model_union_loser[current_row][union_seen], model_union_root[current_row][union_seen]));
        end
        union_seen++;
        checks++;
      end
    end
  end

  // ALLOCATION ORDER AND OVERFLOW
  int alloc_seen;
  int overflow_seen;
  always @(negedge clk) begin
    if (!rst && alloc_valid) begin
      if (alloc_seen >= model_alloc.size() || alloc_label != 6'(model_alloc[alloc_seen])) begin
        fail($sformatf("allocation %0d: label %0d, model %0d", alloc_seen, alloc_label,
                       (alloc_seen < model_alloc.size()) ? model_alloc[alloc_seen] : -1));
      end
      alloc_seen++;
      checks++;
    end
    if (!rst && overflow_pulse) overflow_seen++;
  end

  // DRAIN RETURNS
  int drain_requested_cycle [$];
  stats_t drained [$];
  always @(negedge clk) begin
    if (!rst && drain_data_valid) begin
      if (drain_requested_cycle.size() == 0) begin
        fail("drain data without request");
      end else begin
        longint requested;
        requested = drain_requested_cycle.pop_front();
        if (cycle - requested != 2) fail($sformatf("drain latency %0d", cycle - requested));
      end
      drained.push_back(drain_data);
    end
  end

  task automatic handle_blanking();
    logic [63:0] closing;
    int matched_comp [64];
    int n_drains;
    int fold_source;
    int drain_labels [64];
    stats_t redrain_expected [$];
    while (!blank_ready) @(negedge clk);
    if (union_ready_percent == 100) begin
      int excess;
      excess = int'(cycle - last_beat_cycle) - 2 * model_union_count[current_row];
      if (excess > blank_excess_max) blank_excess_max = excess;
      if (excess < blank_excess_min) blank_excess_min = excess;
    end
    if (union_seen != model_union_count[current_row]) begin
      fail($sformatf("row %0d: %0d union events, model %0d", current_row, union_seen, model_union_count[current_row]));
    end
    if (closing_mask != model_closing[current_row]) begin
      fail($sformatf("row %0d: closing %h, model %h", current_row, closing_mask, model_closing[current_row]));
    end
    if (live_mask != model_live[current_row]) begin
      fail($sformatf("row %0d: live %h, model %h", current_row, live_mask, model_live[current_row]));
    end
    if (blank_last_row != (current_row == height - 1)) fail("blank_last_row");
    if (seam_first_valid != model_labeled[current_row][0] ||
        (seam_first_valid && seam_first_label != 6'(model_first_root[current_row])) ||
        seam_first_disp != 10'(disp_map[current_row][0])) begin
      fail($sformatf("row %0d: first cell %0d/%0d, model %0d/%0d", current_row, seam_first_valid, seam_first_label,
                     model_labeled[current_row][0], model_first_root[current_row]));
    end
    if (seam_last_valid != model_labeled[current_row][W-1] ||
        (seam_last_valid && seam_last_label != 6'(model_label[current_row][W-1])) ||
        seam_last_disp != 10'(disp_map[current_row][W-1])) begin
      fail($sformatf("row %0d: last cell %0d/%0d, model %0d/%0d", current_row, seam_last_valid, seam_last_label,
                     model_labeled[current_row][W-1], model_label[current_row][W-1]));
    end
    checks++;
    closing = closing_mask;

    // drains with gaps
    drained.delete();
    n_drains = 0;
    for (int i = 0; i < 64; i++) begin
      if (closing[i]) begin
        while ($urandom_range(99) < gap_percent) begin
          drain_valid = 0;
          @(negedge clk);
        end
        drain_valid = 1;
        drain_label = 6'(i);
        drain_requested_cycle.push_back(cycle);
        drain_labels[n_drains] = i;
        n_drains++;
        @(negedge clk);
      end
    end
    drain_valid = 0;
    repeat (3) @(negedge clk);
    if (drained.size() != n_drains) fail($sformatf("row %0d: %0d drains returned of %0d", current_row, drained.size(), n_drains));

    // match against the components closing here
    for (int k = 0; k < drained.size(); k++) begin
      int found;
      found = -1;
      for (int id = 0; id < comp_count && found < 0; id++) begin
        if (!comp_done[id] && comp_close[id] == current_row && comp_stats(id) == drained[k]) found = id;
      end
      if (found < 0) begin
        fail($sformatf("row %0d: drained region y %0d-%0d x %0d-%0d n %0d matches no component", current_row,
                       drained[k].y_min, drained[k].y_max, drained[k].x_min, drained[k].x_max, drained[k].count));
      end else begin
        comp_done[found] = 1;
        total_regions++;
      end
      matched_comp[k] = found;
      checks++;
    end
    for (int id = 0; id < comp_count; id++) begin
      if (!comp_done[id] && comp_close[id] == current_row) begin
        fail($sformatf("row %0d: component y %0d-%0d x %0d-%0d n %0d not drained", current_row,
                       comp_y_min[id], comp_y_max[id], comp_x_min[id], comp_x_max[id], comp_n[id]));
        comp_done[id] = 1;
      end
    end

    // fold up to three parts into the open region at column 479
    if (seam_last_valid && live_mask[seam_last_label] && !closing[seam_last_label] && $urandom_range(99) < fold_percent) begin
      int target;
      int folds;
      target = comp_of[current_row][W-1];
      folds = 0;
      for (int k = 0; k < n_drains && folds < 3; k++) begin
        if (matched_comp[k] >= 0) begin
          fold_source = matched_comp[k];
          if ($urandom_range(1) == 0) @(negedge clk);
          fold_valid = 1;
          fold_label = seam_last_label;
          fold_data = drained[k];
          while (!fold_ready) @(negedge clk);
          @(negedge clk);
          fold_valid = 0;
          // drain while the fold waits
          if ($urandom_range(1) == 0) begin
            drain_valid = 1;
            drain_label = 6'(drain_labels[k]);
            drain_requested_cycle.push_back(cycle);
            redrain_expected.push_back(drained[k]);
            @(negedge clk);
            drain_valid = 0;
          end
          fold_data = '0;
          if (comp_y_min[fold_source] < comp_y_min[target]) comp_y_min[target] = comp_y_min[fold_source];
          if (comp_y_max[fold_source] > comp_y_max[target]) comp_y_max[target] = comp_y_max[fold_source];
          if (comp_x_min[fold_source] < comp_x_min[target]) comp_x_min[target] = comp_x_min[fold_source];
          if (comp_x_max[fold_source] > comp_x_max[target]) comp_x_max[target] = comp_x_max[fold_source];
          comp_n[target] += comp_n[fold_source];
          comp_sx[target] += comp_sx[fold_source];
          comp_sy[target] += comp_sy[fold_source];
          comp_sd[target] += comp_sd[fold_source];
          comp_sc[target] += comp_sc[fold_source];
          total_folds++;
          folds++;
        end
      end
    end
    @(negedge clk);
    while (fold_busy) @(negedge clk);
    repeat (3) @(negedge clk);
    if (drained.size() != n_drains + redrain_expected.size()) fail("repeated drains missing");
    for (int j = 0; j < redrain_expected.size() && n_drains + j < drained.size(); j++) begin
      if (drained[n_drains + j] != redrain_expected[j]) begin
        fail($sformatf("repeated drain differs: n %0d y %0d-%0d, first n %0d y %0d-%0d", drained[n_drains + j].count,
                       drained[n_drains + j].y_min, drained[n_drains + j].y_max, redrain_expected[j].count,
                       redrain_expected[j].y_min, redrain_expected[j].y_max));
      end
      checks++;
    end

    free_valid = 1;
    free_mask = closing;
    @(negedge clk);
    free_valid = 0;
    free_mask = '0;
    if (blank_ready) fail("blank_ready still high after free_valid");
    union_seen = 0;
    row_released = 1;
    current_row++;
  endtask

  bit seam_start = 0;
  bit seam_finished = 0;
  initial begin
    forever begin
      @(negedge clk);
      if (seam_start && !seam_finished) begin
        for (int r = 0; r < height; r++) handle_blanking();
        seam_finished = 1;
        while (seam_start) @(negedge clk);
      end
    end
  end

  task automatic run_frame(string name);
    int errors_before;
    errors_before = errors;
    run_model();
    flood_fill();
    alloc_seen = 0;
    overflow_seen = 0;
    union_seen = 0;
    current_row = 0;
    frame_config.conf_min = 6'(conf_min);
    frame_config.join_tol = 10'(tolerance);
    seam_start = 1;
    send_frame();
    while (!seam_finished) @(negedge clk);
    seam_start = 0;
    seam_finished = 0;
    repeat (4) @(negedge clk);
    if (alloc_seen != model_alloc.size()) fail($sformatf("%0d allocations, model %0d", alloc_seen, model_alloc.size()));
    if (overflow_seen != model_overflow) fail($sformatf("%0d overflows, model %0d", overflow_seen, model_overflow));
    total_overflow += overflow_seen;
    $display("frame %-12s rows %0d components %0d allocations %0d overflows %0d errors %0d",
             name, height, comp_count, alloc_seen, overflow_seen, errors - errors_before);
  endtask

  // MAP GENERATORS
  task automatic clear_map(int h);
    height = h;
    for (int r = 0; r < MAXH; r++) for (int c = 0; c < W; c++) begin
      conf_map[r][c] = 0;
      disp_map[r][c] = 0;
    end
  endtask

  task automatic random_blobs(int h, int blobs, int noise_percent);
    clear_map(h);
    for (int b = 0; b < blobs; b++) begin
      int cy, cx, ry, rx, d;
      cy = $urandom_range(h - 1);
      cx = $urandom_range(W - 1);
      ry = 1 + $urandom_range(8);
      rx = 1 + $urandom_range(40);
      d = int'($urandom_range(600)) - 300;
      for (int r = cy - ry; r <= cy + ry; r++) for (int c = cx - rx; c <= cx + rx; c++) begin
        if (r >= 0 && r < h && c >= 0 && c < W) begin
          if ((r - cy) * (r - cy) * rx * rx + (c - cx) * (c - cx) * ry * ry <= rx * rx * ry * ry) begin
            conf_map[r][c] = 20 + $urandom_range(43);
            disp_map[r][c] = d + int'($urandom_range(6)) - 3;
          end
        end
      end
    end
    for (int r = 0; r < h; r++) for (int c = 0; c < W; c++) begin
      if ($urandom_range(99) < noise_percent) conf_map[r][c] = $urandom_range(63);
    end
  endtask

  // Row 1 holds B at columns 10 to 12 and C at 13, and row 2 reaches both from A on its left.
  task automatic finding_one_map();
    clear_map(4);
    for (int base = 0; base + 40 <= W; base += 40) begin
      for (int c = base + 10; c <= base + 12; c++) begin
        conf_map[1][c] = 40;
        disp_map[1][c] = 0;
      end
      conf_map[1][base + 13] = 40;
      disp_map[1][base + 13] = 10;
      for (int c = base; c <= base + 13; c++) begin
        conf_map[2][c] = 40;
        disp_map[2][c] = 5;
      end
          // odd instances: column 11 joins only up, to the label merged one cycle before
      if ((base / 40) % 2 == 1) begin
        disp_map[2][base + 11] = -4;
        disp_map[2][base + 12] = 0;
      end
    end
  endtask

  task automatic exhaustion_map();
    clear_map(12);
    // singletons, 64 labeled and the rest overflow
    for (int c = 0; c < W; c += 2) begin
      conf_map[0][c] = 50;
      disp_map[0][c] = (c % 4) * 100;
    end
    // bars merged in row 3, last merge at column 468
    for (int k = 0; k < 40; k++) begin
      conf_map[2][12 * k] = 50;
      conf_map[2][12 * k + 1] = 50;
    end
    for (int c = 0; c < W; c++) conf_map[3][c] = 50;
    // singletons far from row 3, losers free again at column 470
    for (int c = 0; c < W; c += 2) begin
      conf_map[4][c] = 50;
      disp_map[4][c] = 200;
    end
    // last merge at column 479, so the losers stay held through row 8
    for (int k = 0; k < 30; k++) begin
      conf_map[6][16 * k + 15] = 50;
    end
    for (int c = 0; c < W; c++) conf_map[7][c] = 50;
    for (int c = 0; c < W; c += 2) begin
      conf_map[8][c] = 50;
      disp_map[8][c] = 300;
    end
    for (int c = 1; c < W; c += 2) begin
      conf_map[9][c] = 50;
      disp_map[9][c] = -300;
    end
    for (int c = 0; c < W; c += 3) begin
      conf_map[10][c] = 50;
      disp_map[10][c] = 100;
      conf_map[11][c] = 50;
      disp_map[11][c] = 100;
    end
  endtask

  task automatic combs_map(int h, int pitch);
    // teeth joined by a bar every fifth row
    clear_map(h);
    for (int r = 0; r < h; r++) for (int c = 0; c < W; c++) begin
      if ((c % pitch) == 0 || (r % 5) == 4) begin
        conf_map[r][c] = 30;
        disp_map[r][c] = ((c / 60) % 2) * 50 + (r % 3);
      end
    end
  endtask

  initial begin
    rst = 1;
    beat_valid = 0;
    beat_cell = 0;
    beat_column = 0;
    beat_row = 0;
    beat_row_first = 0;
    beat_row_last = 0;
    beat_frame_first = 0;
    beat_frame_last = 0;
    frame_config = '0;
    drain_valid = 0;
    drain_label = 0;
    fold_valid = 0;
    fold_label = 0;
    fold_data = '0;
    free_valid = 0;
    free_mask = 0;
    conf_min = 16;
    tolerance = 8;
    gap_percent = 0;
    union_ready_percent = 100;
    fold_percent = 0;
    repeat (5) @(negedge clk);
    rst = 0;
    repeat (2) @(negedge clk);

    finding_one_map();
    run_frame("finding-1");
    gap_percent = 30;
    union_ready_percent = 40;
    run_frame("finding-1g");

    gap_percent = 0;
    union_ready_percent = 100;
    random_blobs(40, 60, 3);
    run_frame("blobs");
    gap_percent = 25;
    union_ready_percent = 50;
    fold_percent = 50;
    random_blobs(40, 90, 5);
    run_frame("blobs-gaps");

    gap_percent = 10;
    exhaustion_map();
    run_frame("exhaustion");
    gap_percent = 0;
    run_frame("exhaust-nogap");

    gap_percent = 15;
    combs_map(30, 3);
    run_frame("combs");
    gap_percent = 5;
    fold_percent = 90;
    combs_map(30, 9);
    run_frame("combs-wide");

    clear_map(1);
    for (int c = 0; c < W; c++) begin
      conf_map[0][c] = (c % 7 == 0) ? 0 : 40;
      disp_map[0][c] = c / 50;
    end
    run_frame("one-row");

    gap_percent = 20;
    tolerance = 3;
    random_blobs(48, 200, 10);
    run_frame("dense");

    $display("last beat to blank_ready: 2 x merges + %0d to %0d cycles", blank_excess_min, blank_excess_max);
    $display("labeler test: %0d checks, %0d regions, %0d merges, %0d overflows, %0d folds", checks, total_regions,
             total_merges, total_overflow, total_folds);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $finish;
    end else begin
      $display("0 passed, %0d failed", errors);
      $fatal(1, "labeler unit test failed");
    end
  end

  initial begin
    #50000000;
    $display("ERROR: timeout");
    $display("0 passed, 1 failed");
    $fatal(1, "labeler unit test timed out");
  end

endmodule
