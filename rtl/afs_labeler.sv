// Stripe labeler: single-pass labeling of one 480-column stripe.
module afs_labeler
  import afs_pkg::*;
#(
  parameter int STRIPE = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic [15:0]         beat_cell,
  input  logic [COLUMN_W-1:0] beat_column,
  input  logic [ROW_W-1:0]    beat_row,
  input  logic                beat_row_first,
  input  logic                beat_row_last,
  input  logic                beat_frame_first,
  input  logic                beat_frame_last,
  input  config_t             frame_config,

  output logic                blank_ready,
  output logic                blank_last_row,
  output logic                seam_first_valid,
  output logic [LABEL_W-1:0]  seam_first_label,
  output logic [DISP_W-1:0]   seam_first_disp,
  output logic                seam_last_valid,
  output logic [LABEL_W-1:0]  seam_last_label,
  output logic [DISP_W-1:0]   seam_last_disp,
  output logic [LABELS-1:0]   live_mask,
  output logic [LABELS-1:0]   closing_mask,

  output logic                union_valid,
  output logic [LABEL_W-1:0]  union_loser,
  output logic [LABEL_W-1:0]  union_root,
  input  logic                union_ready,

  output logic                alloc_valid,
  output logic [LABEL_W-1:0]  alloc_label,
  output logic                overflow_pulse,

  input  logic                drain_valid,
  input  logic [LABEL_W-1:0]  drain_label,
  output logic                drain_data_valid,
  output stats_t              drain_data,

  input  logic                fold_valid,
  input  logic [LABEL_W-1:0]  fold_label,
  input  stats_t              fold_data,
  output logic                fold_ready,
  output logic                fold_busy,

  input  logic                free_valid,
  input  logic [LABELS-1:0]   free_mask
);

  localparam logic [X_W-1:0] X_OFFSET = X_W'(STRIPE * COLUMNS);

  function automatic logic disparity_close(
    logic [DISP_W-1:0] first,
    logic [DISP_W-1:0] second,
    logic [DISP_W-1:0] tolerance
  );
    logic [DISP_W+1:0] difference;
    logic [DISP_W+1:0] magnitude;
    difference = {{2{first[DISP_W-1]}}, first} - {{2{second[DISP_W-1]}}, second};
    magnitude = difference[DISP_W+1] ? -difference : difference;
    return magnitude < {2'b00, tolerance};
  endfunction

  // Prefix OR in log steps, so the free-list pick stays six gates deep.
  function automatic logic [LABELS-1:0] lowest_set(logic [LABELS-1:0] bits);
    logic [LABELS-1:0] at_or_below;
    at_or_below = bits;
    for (int shift = 1; shift < LABELS; shift = shift * 2) begin
      at_or_below = at_or_below | (at_or_below << shift);
    end
    return bits & ~(at_or_below << 1);
  endfunction

  function automatic logic [LABEL_W-1:0] encode(logic [LABELS-1:0] one_hot);
    logic [LABEL_W-1:0] index;
    index = '0;
    for (int i = 0; i < LABELS; i++) begin
      index = index | (one_hot[i] ? LABEL_W'(i) : '0);
    end
    return index;
  endfunction

  function automatic logic [LABELS-1:0] decode(logic [LABEL_W-1:0] index);
    return LABELS'(1) << index;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic pipeline_active;
  logic blanking_active;
  logic rowbuf_busy;
  logic stats_busy;

  assign gate_enable = rst || beat_valid || pipeline_active || blanking_active || rowbuf_busy || stats_busy || drain_valid || fold_valid || free_valid;

  afs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT STAGE
  logic                s1_valid;
  logic [CONF_W-1:0]   s1_conf;
  logic [DISP_W-1:0]   s1_disp;
  logic [COLUMN_W-1:0] s1_column;
  logic [ROW_W-1:0]    s1_row;                       // rows never overlap in the pipeline
  logic                s1_row_first;
  logic                s1_row_last;
  logic                s1_frame_last;
  logic                s1_top_row;                   // no row above
  logic                top_row;
  logic                beat_top_row;

  assign beat_top_row = beat_frame_first || (top_row && !beat_row_first);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      top_row <= 1'b1;
    end else begin
      s1_valid <= beat_valid;
      if (beat_valid) begin
        top_row <= beat_top_row;
      end
    end

    if (beat_valid) begin
      s1_row <= beat_row;
      s1_frame_last <= beat_frame_last;
    end

    s1_conf <= beat_cell[DISP_W +: CONF_W];
    s1_disp <= beat_cell[DISP_W-1:0];
    s1_column <= beat_column;
    s1_row_first <= beat_row_first;
    s1_row_last <= beat_row_last;
    s1_top_row <= beat_top_row;
  end

  // ROW BUFFER
  logic                upper_labeled;
  logic [LABEL_W-1:0]  upper_label;
  logic [DISP_W-1:0]   upper_disp;

  logic                s4_valid;
  logic                s4_labeled;
  logic [LABEL_W-1:0]  s4_label;
  logic                s4_new;
  logic                s4_overflow;
  logic [COLUMN_W-1:0] s4_column;
  logic [DISP_W-1:0]   s4_disp;
  logic [CONF_W-1:0]   s4_conf;
  logic                s4_row_last;

  afs_rowbuf u_rowbuf (
    .clk           (gated_clk),
    .rst           (rst),
    .lookup_valid  (s1_valid),
    .lookup_column (s1_column),
    .upper_labeled (upper_labeled),
    .upper_label   (upper_label),
    .upper_disp    (upper_disp),
    .store_valid   (s4_valid),
    .store_column  (s4_column),
    .store_labeled (s4_labeled),
    .store_label   (s4_label),
    .store_disp    (s4_disp),
    .busy          (rowbuf_busy)
  );

  // EQUIVALENCE TABLE AND LABEL STATE
  logic [LABEL_W-1:0]  label_table [LABELS];         // root of every allocated label
  logic [LABELS-1:0]   allocated;
  logic [LABELS-1:0]   touched;                      // taken by a cell of this row
  logic [LABELS-1:0]   losers;                       // merged away in this row
  logic [LABELS-1:0]   held_losers;                  // merged in the row before
  logic [COLUMN_W:0]   release_column;               // first column where held_losers are free
  logic [COLUMN_W-1:0] merge_column;

  // One read port serves the upper label in the row and the phase A
  // lookups in blanking.
  logic                phase_lookup;
  logic [LABEL_W-1:0]  phase_lookup_label;
  logic [LABEL_W-1:0]  lookup_label;
  logic [LABEL_W-1:0]  lookup_root;

  assign lookup_label = phase_lookup ? phase_lookup_label : upper_label;
  assign lookup_root = label_table[lookup_label];

  // CLASSIFY
  logic                s2_valid;
  logic [CONF_W-1:0]   s2_conf;
  logic [DISP_W-1:0]   s2_disp;
  logic [COLUMN_W-1:0] s2_column;
  logic                s2_row_first;
  logic                s2_row_last;
  logic                s2_top_row;
  logic [DISP_W-1:0]   left_disp;
  logic                s2_confident;

  assign s2_confident = s2_conf >= frame_config.conf_min;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end

    s2_conf <= s1_conf;
    s2_disp <= s1_disp;
    s2_column <= s1_column;
    s2_row_first <= s1_row_first;
    s2_row_last <= s1_row_last;
    s2_top_row <= s1_top_row;

    if (s2_valid) begin
      left_disp <= s2_disp;
    end
  end

  // DECIDE STAGE REGISTERS
  logic                s3_valid;
  logic                s3_confident;
  logic                s3_join_up;
  logic                s3_near_left;                 // joins left if the left cell is labeled
  logic [LABEL_W-1:0]  s3_upper;
  logic                s3_release;
  logic [COLUMN_W-1:0] s3_column;
  logic [DISP_W-1:0]   s3_disp;
  logic [CONF_W-1:0]   s3_conf;
  logic                s3_row_first;
  logic                s3_row_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end

    s3_confident <= s2_confident;
    s3_join_up <= s2_confident && upper_labeled && !s2_top_row && disparity_close(s2_disp, upper_disp, frame_config.join_tol);
    s3_near_left <= s2_confident && !s2_row_first && disparity_close(s2_disp, left_disp, frame_config.join_tol);
    s3_upper <= lookup_root;
    s3_release <= {1'b0, s2_column} >= release_column;
    s3_column <= s2_column;
    s3_disp <= s2_disp;
    s3_conf <= s2_conf;
    s3_row_first <= s2_row_first;
    s3_row_last <= s2_row_last;
  end

  // DECIDE
  // The upper root was read from the table one cycle before the cell's
  // decision. A merge decided in that cycle is not in it yet, and that
  // merge's winner is the left label now held here.
  logic [LABEL_W-1:0]  left_label;
  logic                left_labeled;
  logic                last_merge;
  logic [LABEL_W-1:0]  last_loser;

  logic                join_left;
  logic                upper_merged;
  logic                upper_same;
  logic [LABEL_W-1:0]  upper_root;
  logic [LABELS-1:0]   free_labels;
  logic [LABELS-1:0]   new_one_hot;
  logic [LABEL_W-1:0]  new_label;
  logic                take_new;
  logic                merge;
  logic                allocate;
  logic                overflow;
  logic                labeled;
  logic [LABEL_W-1:0]  decision;

  assign join_left = s3_near_left && left_labeled;
  assign upper_merged = last_merge && s3_upper == last_loser;
  assign upper_same = s3_upper == left_label;
  assign upper_root = upper_merged ? left_label : s3_upper;

  assign free_labels = ~allocated | (s3_release ? held_losers : '0);
  assign new_one_hot = lowest_set(free_labels);
  assign new_label = encode(new_one_hot);

  assign take_new = s3_confident && !join_left && !s3_join_up;
  assign merge = s3_valid && join_left && s3_join_up && !upper_same && !upper_merged;
  assign allocate = s3_valid && take_new && |free_labels;
  assign overflow = s3_valid && take_new && ~|free_labels;
  assign labeled = join_left || s3_join_up || (take_new && |free_labels);

  always_comb begin
    if (join_left) begin
      decision = left_label;
    end else if (s3_join_up) begin
      decision = upper_root;
    end else begin
      decision = new_label;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      last_merge <= 1'b0;
    end else begin
      last_merge <= merge;
    end
    last_loser <= s3_upper;

    if (s3_valid) begin
      left_label <= decision;
      left_labeled <= labeled;
    end

    if (merge) begin
      merge_column <= s3_column;
    end
  end

  // TABLE UPDATE
  // A merge rewrites every entry that points to the losing root, so the
  // table stays flat and one lookup gives the root. The entry of a new label
  // is set one cycle late, to keep the free-list pick off the table inputs.
  // No lookup can ask for it that early, and it overrides a merge that
  // meets its stale entry.
  logic               new_entry_valid;
  logic [LABEL_W-1:0] new_entry;
  logic [LABELS-1:0]  new_entry_one_hot;

  assign new_entry_one_hot = new_entry_valid ? decode(new_entry) : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      new_entry_valid <= 1'b0;
    end else begin
      new_entry_valid <= allocate;
    end
    new_entry <= new_label;

    for (int i = 0; i < LABELS; i++) begin
      if (new_entry_one_hot[i]) begin
        label_table[i] <= LABEL_W'(i);
      end else if (merge && label_table[i] == s3_upper) begin
        label_table[i] <= left_label;
      end
    end
  end

  // FREE LIST AND FLAGS
  // Losers of the row before stay allocated until the upper lookups have
  // passed their last merge column, because copies of them are still in
  // the row buffer before that column.
  logic [LABELS-1:0] released;
  logic [LABELS-1:0] taken;

  always_comb begin
    if (join_left) begin
      taken = decode(left_label);
    end else if (s3_join_up) begin
      taken = decode(upper_root);
    end else begin
      taken = new_one_hot;
    end
  end

  assign released = (s3_valid && s3_release) ? held_losers : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      allocated <= '0;
      losers <= '0;
      held_losers <= '0;
    end else if (free_valid) begin
      if (blank_last_row) begin
        allocated <= '0;
        held_losers <= '0;
      end else begin
        allocated <= allocated & ~free_mask & ~held_losers;
        held_losers <= losers;
      end
      losers <= '0;
    end else begin
      allocated <= (allocated & ~released) | (allocate ? new_one_hot : '0);
      held_losers <= held_losers & ~released;
      losers <= losers | (merge ? decode(s3_upper) : '0);
    end

    if (free_valid) begin
      touched <= '0;
      release_column <= {1'b0, merge_column} + (COLUMN_W + 1)'(2);
    end else if (s3_valid && labeled) begin
      touched <= touched | taken;
    end
  end

  assign live_mask = allocated & ~losers & ~held_losers;
  assign closing_mask = live_mask & (blank_last_row ? '1 : ~touched);

  // STATISTICS AND ROW BUFFER STAGE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end

    s4_labeled <= labeled;
    s4_label <= decision;
    s4_new <= allocate;
    s4_overflow <= overflow;
    s4_column <= s3_column;
    s4_disp <= s3_disp;
    s4_conf <= s3_conf;
    s4_row_last <= s3_row_last;
  end

  assign alloc_valid = s4_valid && s4_new;
  assign alloc_label = s4_label;
  assign overflow_pulse = s4_valid && s4_overflow;

  // BLANKING PHASE A
  // Each loser of the row is picked, its root looked up in the next cycle
  // while its entry is read, and the fold into the root follows one cycle
  // later. The union event is offered from the lookup on.
  typedef enum logic [2:0] {
    PHASE_ROW,
    PHASE_SCAN,
    PHASE_READ,
    PHASE_FOLD,
    PHASE_UNION,
    PHASE_SETTLE,
    PHASE_BLANK
  } phase_t;

  phase_t             phase;
  logic               first_labeled;               // column 0 cell of the row
  logic [LABEL_W-1:0] first_label;
  logic [DISP_W-1:0]  first_disp;
  logic [LABELS-1:0]  unfolded;                    // losers still to fold
  logic [LABELS-1:0]  pick_one_hot;
  logic               pick_found;
  logic               union_done;
  logic               pick;
  logic               stats_pipeline_busy;

  assign pick_one_hot = lowest_set(unfolded);
  assign pick_found = |unfolded;
  assign union_done = !union_valid || union_ready;
  assign pick = phase == PHASE_SCAN || (phase == PHASE_FOLD && union_done) || (phase == PHASE_UNION && union_ready);

  assign phase_lookup = phase != PHASE_ROW;
  assign phase_lookup_label = (phase == PHASE_SETTLE) ? first_label : union_loser;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= PHASE_ROW;
      blank_ready <= 1'b0;
      blank_last_row <= 1'b0;
      union_valid <= 1'b0;
    end else begin
      if (s4_valid && s4_row_last) begin
        blank_last_row <= s1_frame_last;
      end

      if (union_valid && union_ready) begin
        union_valid <= 1'b0;
      end

      case (phase)
        PHASE_ROW: begin
          if (s4_valid && s4_row_last) begin
            phase <= PHASE_SCAN;
          end
        end
        PHASE_READ: begin
          union_valid <= 1'b1;
          phase <= PHASE_FOLD;
        end
        PHASE_FOLD: begin
          if (!union_done) begin
            phase <= PHASE_UNION;
          end
        end
        PHASE_SETTLE: begin
          if (!stats_pipeline_busy) begin
            blank_ready <= 1'b1;
            phase <= PHASE_BLANK;
          end
        end
        PHASE_BLANK: begin
          if (free_valid) begin
            blank_ready <= 1'b0;
            phase <= PHASE_ROW;
          end
        end
        default: begin
        end
      endcase

      if (pick && pick_found) begin
        phase <= PHASE_READ;
      end else if (pick) begin
        phase <= PHASE_SETTLE;
      end
    end

    if (phase == PHASE_ROW) begin
      unfolded <= losers;
    end else if (pick) begin
      unfolded <= unfolded & ~pick_one_hot;
    end

    if (pick) begin
      union_loser <= encode(pick_one_hot);
    end

    if (phase == PHASE_READ) begin
      union_root <= lookup_root;
    end
  end

  assign pipeline_active = s1_valid || s2_valid || s3_valid || s4_valid;
  assign blanking_active = phase != PHASE_ROW && phase != PHASE_BLANK;

  // SEAM CELLS
  always_ff @(posedge gated_clk) begin
    if (s3_valid && s3_row_first) begin
      first_labeled <= labeled;
      first_label <= decision;
      first_disp <= s3_disp;
    end else if (phase == PHASE_SETTLE) begin
      first_label <= lookup_root;
    end

    if (s3_valid && s3_row_last) begin
      seam_last_valid <= labeled;
      seam_last_label <= decision;
      seam_last_disp <= s3_disp;
    end
  end

  assign seam_first_valid = first_labeled;
  assign seam_first_label = first_label;
  assign seam_first_disp = first_disp;

  // STATISTICS
  logic merge_read;
  logic merge_fold;
  logic [LABEL_W-1:0] merge_label;

  assign merge_read = phase == PHASE_READ;
  assign merge_fold = phase == PHASE_FOLD;
  assign merge_label = merge_read ? union_loser : union_root;

  afs_stats u_stats (
    .clk              (gated_clk),
    .rst              (rst),
    .cell_valid       (s4_valid && s4_labeled),
    .cell_new         (s4_new),
    .cell_label       (s4_label),
    .cell_x           (X_OFFSET + X_W'(s4_column)),
    .cell_y           (s1_row),
    .cell_disp        (s4_disp),
    .cell_conf        (s4_conf),
    .merge_read       (merge_read),
    .merge_fold       (merge_fold),
    .merge_label      (merge_label),
    .fold_enable      (blank_ready),
    .fold_valid       (fold_valid),
    .fold_label       (fold_label),
    .fold_data        (fold_data),
    .fold_ready       (fold_ready),
    .fold_busy        (fold_busy),
    .drain_valid      (drain_valid),
    .drain_label      (drain_label),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .pipeline_busy    (stats_pipeline_busy),
    .busy             (stats_busy)
  );

endmodule
