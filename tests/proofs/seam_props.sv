module afs_seam_props #(
  parameter int PARTS = 256,
  parameter int PART_W = 8
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     in_idle,
  input logic                     in_join,
  input logic                     in_seek,
  input logic                     in_load,
  input logic                     in_member,
  input logic                     in_target,
  input logic                     floor_valid,
  input logic [PART_W-1:0]        floor,
  input logic [PART_W-1:0]        seek_floor,
  input logic [PART_W-1:0]        drain_part,
  input logic [PART_W-1:0]        key,
  input logic [PARTS-1:0]         remaining,
  input logic [PARTS-1:0]         solo,
  input logic [PARTS-1:0][PART_W-1:0] group_map,
  input logic                     read_drop,
  input logic                     read_keep,
  input logic                     write_valid,
  input logic                     rename,
  input logic                     fold_block,
  input logic [3:0]               tag_drain,
  input logic [3:0]               drain_valid,
  input logic [3:0]               fold_valid,
  input logic                     free_pulse
);

  logic [PARTS-1:0] grouped;          // still to be drained as members of a group
  logic [PARTS-1:0] below_seek;       // parts under seek_floor
  logic [PARTS-1:0] up_to_floor;      // parts at or under floor

  assign grouped = remaining & ~solo;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      below_seek[part] = PART_W'(part) < seek_floor;
      up_to_floor[part] = PART_W'(part) <= floor;
    end
  end

  // START FROM RESET
  logic first = 1'b1;
  logic reset_before;

  always @(posedge clk) begin
    first <= 1'b0;
    reset_before <= reset;
  end

  always @* begin
    if (first) begin
      assume (reset);
    end
  end

  // RESET
  // From the second cycle of a reset on, nothing is sent to the labelers, and the closing
  // steps, which alone read fold_busy, are idle.
  always @* begin
    if (!first && reset && reset_before) begin
      assert (drain_valid == '0 && fold_valid == '0 && !free_pulse && in_idle);
    end
  end

  // SEAM FOLD
  // A fold waits for its own drains, so it is never offered in the rename cycle.
  always @* begin
    if (!first && rename && fold_block) begin
      assert (|tag_drain);
    end
  end

  // GROUP SEARCH
  // Every grouped part at or under the floor has been drained, so the floor test of the
  // search in SEEK never removes a candidate.
  logic closing_steps;

  assign closing_steps = !in_idle && !in_join;

  always @* begin
    if (!first) begin
      if (in_seek && floor_valid) begin
        assert ((grouped & up_to_floor) == '0);
        assert (floor == seek_floor);
      end
      if (closing_steps) begin
        assert (!read_drop && !read_keep && !write_valid);
      end
      if (rename) begin
        assert (in_seek);
      end
      if (in_load) begin
        assert (floor_valid && floor == seek_floor && drain_part == seek_floor);
        assert ((grouped & below_seek) == '0);
        assert (|tag_drain[0]);
      end
      if (in_member) begin
        assert (floor_valid);
        assert ((grouped & below_seek) == '0);
        assert (!grouped[seek_floor] || group_map[seek_floor] == key);
        assert (|tag_drain[1:0]);
      end
      if (in_target) begin
        assert ((grouped & (below_seek | (PARTS'(1) << seek_floor))) == '0);
        assert (|tag_drain[2:0]);
      end
    end
  end

endmodule

bind afs_seam afs_seam_props u_props (
  .clk         (clk),
  .reset       (datapath_reset),
  .in_idle     (phase == IDLE),
  .in_join     (phase == JOIN),
  .in_seek     (phase == SEEK),
  .in_load     (phase == LOAD),
  .in_member   (phase == MEMBER),
  .in_target   (phase == TARGET),
  .floor_valid (floor_valid),
  .floor       (floor),
  .seek_floor  (seek_floor),
  .drain_part  (drain_part),
  .key         (key),
  .remaining   (remaining),
  .solo        (solo),
  .group_map   (group_map),
  .read_drop   (read_drop),
  .read_keep   (read_keep),
  .write_valid (write_valid),
  .rename      (rename),
  .fold_block  (fold_block),
  .tag_drain   (tag_drain),
  .drain_valid (drain_valid),
  .fold_valid  (fold_valid),
  .free_pulse  (free_pulse)
);
