module afs_top_props (
  input logic clk,
  input logic rst_n,
  input logic datapath_reset
);

  logic [2:0] age = '0;                // cycles since the start, up to 7
  logic [1:0] low_cycles = '0;         // consecutive cycles of rst_n low before this one, up to 3
  logic [1:0] reset_cycles = '0;       // consecutive cycles of datapath_reset before this one, up to 3

  always @(posedge clk) begin
    age <= (age == 3'd7) ? age : age + 3'd1;
    low_cycles <= rst_n ? 2'd0 : (low_cycles == 2'd3 ? 2'd3 : low_cycles + 2'd1);
    reset_cycles <= !datapath_reset ? 2'd0 : (reset_cycles == 2'd3 ? 2'd3 : reset_cycles + 2'd1);
  end

  // rst_n is low from the start, and low for at least 3 cycles whenever it falls.
  always @* begin
    if (age < 3'd3) begin
      assume (!rst_n);
    end
    if (rst_n && low_cycles != 2'd0) begin
      assume (low_cycles == 2'd3);
    end
  end

  // Once the start has passed, every datapath reset lasts at least 3 cycles.
  always @* begin
    if (age == 3'd7 && !datapath_reset && reset_cycles != 2'd0) begin
      assert (reset_cycles == 2'd3);
    end
  end

endmodule

bind afs_top afs_top_props u_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .datapath_reset (datapath_reset)
);
