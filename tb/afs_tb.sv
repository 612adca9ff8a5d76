`timescale 1ns/1ps

module afs_tb;
  import afs_tb_pkg::*;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pd_valid_i = 1'b0;
  logic        pd_ready_o;
  logic [63:0] pd_cell_i = '0;
  logic        pd_row_start_i = 1'b0;
  logic        pd_row_end_i = 1'b0;
  logic        pd_frame_start_i = 1'b0;
  logic        pd_frame_end_i = 1'b0;
  logic        af_valid_o;
  logic        af_ready_i = 1'b0;
  logic [95:0] af_result_o;
  logic        reg_req_i = 1'b0;
  logic        reg_write_i = 1'b0;
  logic [13:0] reg_addr_i = '0;
  logic [31:0] reg_wdata_i = '0;
  logic        reg_ack_o;
  logic [31:0] reg_rdata_o;
  logic        droop_alarm_o;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // A build by hand may set the DUT's slot count with AFS_TB_NUM_SLOTS. The bench's own
  // builds give no parameter, because the netlists of gate-level simulation have none.
`ifdef AFS_TB_NUM_SLOTS
  afs_top #(.NUM_SLOTS(`AFS_TB_NUM_SLOTS)) dut (
`else
  afs_top dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .pd_valid_i       (pd_valid_i),
    .pd_ready_o       (pd_ready_o),
    .pd_cell_i        (pd_cell_i),
    .pd_row_start_i   (pd_row_start_i),
    .pd_row_end_i     (pd_row_end_i),
    .pd_frame_start_i (pd_frame_start_i),
    .pd_frame_end_i   (pd_frame_end_i),
    .af_valid_o       (af_valid_o),
    .af_ready_i       (af_ready_i),
    .af_result_o      (af_result_o),
    .reg_req_i        (reg_req_i),
    .reg_write_i      (reg_write_i),
    .reg_addr_i       (reg_addr_i),
    .reg_wdata_i      (reg_wdata_i),
    .reg_ack_o        (reg_ack_o),
    .reg_rdata_o      (reg_rdata_o),
    .droop_alarm_o    (droop_alarm_o),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCK AND CYCLE COUNT
  real     period_ns = 1.111;
  longint  cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // SCRIPT LINES
  string lines[$];
  int    line_index = 0;

  // MAPS
  int map_first[$];
  int map_count[$];
  int layer_data[$];
  int row_disp[WIDTH];
  int row_conf[WIDTH];

  // JOBS FOR THE CELL DRIVER
  int job_map[$];
  int job_rows[$];
  int job_gap[$];
  int job_measure[$];
  int job_flag_first[$];
  int job_flag_count[$];
  int flag_row[$];
  int flag_column[$];
  int flag_which[$];
  int flag_value[$];
  int job_next = 0;
  int blank_cycles = 64;
  int row_limit[int];                       // blanking bound by job * 2048 + row

  // EXPECTED RESULTS
  logic [95:0] expect_af[$];
  int          expect_first[$];
  int          expect_count[$];
  string       expect_records[$];
  int          expect_next = 0;
  int          last_expect = -1;
  int          af_accepted = 0;

  // MEASUREMENTS
  longint frame_cycles_max = -1;
  longint row_cycles_max = -1;
  localparam longint LATENCY_BOUND = 400;
  longint latency_max = -1;
  longint latency_start = 0;
  bit     latency_armed = 1'b0;
  longint last_progress = 0;
  longint watchdog_cycles = 3_000_000;

  // SHARED STATE
  int     driver_job = -1;
  int     driver_row = -1;
  bit     driver_active = 1'b0;
  bit     driver_first_beat = 1'b0;
  int     af_mode = 1;
  int     af_percent = 50;
  bit     soft_active = 1'b0;
  bit     reg_outstanding = 1'b0;
  bit     alarm_check = 1'b0;
  int     reset_low_edges = 0;
  int     reset_events = 0;
  longint af_taken_cycle = -1;
  longint first_offer_cycle = 0;
  bit     first_offer_checked = 1'b0;
  int     last_beat_job = -1;
  bit     outputs_judged = 1'b0;               // set once the first reset has acted

  // ROW BLANKING WATCH
  // The driver opens the watch in the cycle of a row's last beat, for rows with a bound.
  bit     blank_watch = 1'b0;
  int     blank_job = 0;
  int     blank_row = 0;
  longint blank_end = 0;
  int     blank_bound = 0;
  int     blank_resets = 0;
  bit     blank_log = 1'b0;                    // +blank_log lists every judged row
  int     blank_rows = 0;
  int     blank_misses = 0;
  longint blank_worst = -1;                    // longest blanking and its row
  int     blank_worst_job = 0;
  int     blank_worst_row = 0;
  int     blank_worst_bound = 0;
  longint blank_margin = 0;                    // least margin to the bound and its row
  int     blank_margin_job = 0;
  int     blank_margin_row = 0;
  longint blank_margin_cycles = 0;
  int     blank_margin_bound = 0;

  // ALARM PULSES FOR THE NEXT TIMED COMMAND
  bit     droop_armed = 1'b0;
  bit     droop_on_ack = 1'b0;
  int     droop_offset = 0;
  int     droop_length = 0;

  // MAP RENDERING
  function automatic void render_row(int index, int y);
    for (int x = 0; x < WIDTH; x++) begin
      row_disp[x] = 0;
      row_conf[x] = 0;
    end
    for (int layer = map_first[index]; layer < map_first[index] + map_count[index]; layer++) begin
      int base;
      int kind;
      int v[12];
      int x_low;
      int x_high;
      base = layer * LAYER_WORDS;
      kind = layer_data[base];
      for (int i = 0; i < 12; i++)
        v[i] = layer_data[base + 1 + i];

      if (kind == LAYER_CELL) begin
        if (v[1] == y && v[0] >= 0 && v[0] < WIDTH) begin
          row_disp[v[0]] = clamp_disparity(v[2]);
          row_conf[v[0]] = v[3];
        end
        continue;
      end

      if (y < v[1] || y > v[3] || y < 0)
        continue;
      x_low = v[0] < 0 ? 0 : v[0];
      x_high = v[2] > WIDTH - 1 ? WIDTH - 1 : v[2];

      case (kind)
        LAYER_PAINT, LAYER_FADE: begin
          if ((y - v[1]) % v[6] < v[7]) begin
            for (int x = x_low; x <= x_high; x++) begin
              if ((x - v[0]) % v[4] < v[5]) begin
                if (kind == LAYER_PAINT) begin
                  row_disp[x] = clamp_disparity(v[8] + ((v[9] * (x - v[0]) + v[10] * (y - v[1])) >>> 4));
                  row_conf[x] = v[11];
                end else begin
                  row_conf[x] = v[8];
                end
              end
            end
          end
        end
        LAYER_NOISE: begin
          for (int x = x_low; x <= x_high; x++) begin
            logic [31:0] h;
            h = cell_hash(x, y, v[4]);
            if ((h & 32'd1023) < 32'(v[5])) begin
              row_disp[x] = clamp_disparity(v[6] + int'((h >> 10) % 32'(v[7])));
              row_conf[x] = v[8] + int'((h >> 20) % 32'(v[9]));
            end
          end
        end
        LAYER_JITTER: begin
          for (int x = x_low; x <= x_high; x++) begin
            logic [31:0] h;
            h = cell_hash(x, y, v[4]);
            row_disp[x] = clamp_disparity(row_disp[x] + int'((h >> 8) % 32'(2 * v[5] + 1)) - v[5]);
          end
        end
        default: ;
      endcase
    end
  endfunction

  function automatic logic [63:0] beat_cells(int column);
    logic [63:0] cells;
    for (int s = 0; s < STRIPES; s++) begin
      int x;
      x = s * COLUMNS + column;
      cells[16 * s +: 16] = {6'(row_conf[x]), 10'(row_disp[x])};
    end
    return cells;
  endfunction

  // CELL DRIVER
  // Every input is driven at the falling edge. The outputs come from registers,
  // so the ready seen there is the one the next rising edge uses.
  initial begin : driver
    forever begin
      @(negedge clk);
      while (job_next >= job_map.size())
        @(negedge clk);
      driver_job = job_next;
      driver_active = 1'b1;
      driver_row = -1;
      begin
        int     j;
        int     rows;
        int     resets_at_start;
        longint first_cycle;
        longint row_start;
        bit     fire;
        j = job_next;
        rows = job_rows[j];
        resets_at_start = reset_events;
        for (int row = 0; row < rows; row++) begin
          render_row(job_map[j], row);
          for (int column = 0; column < COLUMNS; column++) begin
            bit flags[4];
            if (job_gap[j] > 0 && $urandom_range(99) < job_gap[j]) begin
              pd_valid_i = 1'b0;
              repeat ($urandom_range(4, 1)) @(negedge clk);
            end
            flags[0] = column == 0;
            flags[1] = column == COLUMNS - 1;
            flags[2] = row == 0 && column == 0;
            flags[3] = row == rows - 1 && column == COLUMNS - 1;
            for (int f = job_flag_first[j]; f < job_flag_first[j] + job_flag_count[j]; f++)
              if (flag_row[f] == row && flag_column[f] == column)
                flags[flag_which[f]] = flag_value[f] != 0;
            pd_valid_i = 1'b1;
            pd_cell_i = beat_cells(column);
            pd_row_start_i = flags[0];
            pd_row_end_i = flags[1];
            pd_frame_start_i = flags[2];
            pd_frame_end_i = flags[3];
            driver_first_beat = row == 0 && column == 0;
            if (driver_first_beat) begin
              first_offer_cycle = cycle;
              first_offer_checked = 1'b0;
            end
            forever begin
              fire = pd_ready_o;
              if (!fire && column > 0 && reset_events == resets_at_start)
                fail($sformatf("pd_ready_o low inside row %0d at column %0d", row, column));
              if (fire) begin
                last_progress = cycle;
                if (column == 0) begin
                  if (row == 0)
                    first_cycle = cycle;
                  else if (job_measure[j][0] && cycle - row_start > row_cycles_max)
                    row_cycles_max = cycle - row_start;
                  row_start = cycle;
                  driver_row = row;
                end
                if (column == COLUMNS - 1 && row_limit.exists(j * 2048 + row)
                    && reset_events == resets_at_start) begin
                  blank_watch = 1'b1;
                  blank_job = j;
                  blank_row = row;
                  blank_end = cycle;
                  blank_bound = row_limit[j * 2048 + row];
                  blank_resets = reset_events;
                end
                if (row == rows - 1 && column == COLUMNS - 1) begin
                  last_beat_job = j;
                  if (job_measure[j][0] && cycle - first_cycle + 1 > frame_cycles_max)
                    frame_cycles_max = cycle - first_cycle + 1;
                  if (job_measure[j][1]) begin
                    latency_armed = 1'b1;
                    latency_start = cycle;
                  end
                end
              end
              @(negedge clk);
              if (fire)
                break;
            end
          end
          driver_first_beat = 1'b0;
          pd_valid_i = 1'b0;
          pd_row_start_i = 1'b0;
          pd_row_end_i = 1'b0;
          pd_frame_start_i = 1'b0;
          pd_frame_end_i = 1'b0;
          repeat (blank_cycles) @(negedge clk);
        end
      end
      job_next++;
      driver_active = 1'b0;
    end
  end

  // RESULT CONSUMER
  function automatic void check_result(logic [95:0] result);
    if (expect_next >= expect_af.size()) begin
      fail($sformatf("AF result %024h with none expected", result));
      return;
    end
    if (result !== expect_af[expect_next])
      fail($sformatf("AF result %024h, expected %024h (result %0d)", result, expect_af[expect_next], af_accepted));
    last_expect = expect_next;
    expect_next++;
    af_accepted++;
    last_progress = cycle;
  endfunction

  initial begin : consumer
    forever begin
      @(negedge clk);
      if (af_mode == 1)
        af_ready_i = 1'b1;
      else if (af_mode == 2)
        af_ready_i = $urandom_range(99) < af_percent;
    end
  end

  // PORT MONITORS
  // These sample at the rising edge, as the design does. The cycle number of
  // an edge is that of the cycle it ends.
  logic        af_valid_seen = 1'b0;
  logic        af_ready_seen = 1'b0;
  logic [95:0] af_result_seen = '0;
  logic        rst_n_seen = 1'b0;
  logic        reg_ack_seen = 1'b0;

  // Latency is judged ahead of the consumer, which may take the result in its first cycle.
  always @(posedge clk) begin
    if (latency_armed && af_valid_o) begin
      $display("AF result %0d offered %0d cycles after its frame's last beat", expect_next, cycle - latency_start);
      if (cycle - latency_start > LATENCY_BOUND)
        fail($sformatf("AF result %0d offered %0d cycles after its frame's last beat, bound %0d",
                       expect_next, cycle - latency_start, LATENCY_BOUND));
      if (cycle - latency_start > latency_max)
        latency_max = cycle - latency_start;
      latency_armed = 1'b0;
    end

    if (af_valid_o && af_ready_i && rst_n) begin
      check_result(af_result_o);
      af_taken_cycle = cycle;
    end

    if (!rst_n)
      reset_low_edges <= reset_low_edges + 1;
    else
      reset_low_edges <= 0;

    // The port registers take the synchronized reset at the third edge after
    // rst_n falls, so the ports are closed from the fourth.
    if (!rst_n && reset_low_edges >= 3) begin
      if (pd_ready_o)
        fail("pd_ready_o high during rst_n");
      if (af_valid_o)
        fail("af_valid_o high during rst_n");
      if (reg_ack_o)
        fail("reg_ack_o high during rst_n");
      if (af_result_o != '0)
        fail("af_result_o not 0 during rst_n");
    end
    if (soft_active && pd_ready_o)
      fail("pd_ready_o high during soft reset");

    if (rst_n && rst_n_seen && af_valid_seen && !af_ready_seen) begin
      if (!af_valid_o)
        fail("af_valid_o dropped before the result was accepted");
      else if (af_result_o !== af_result_seen)
        fail("af_result_o changed while waiting to be accepted");
    end
    if (pd_valid_i && pd_ready_o && driver_first_beat && af_valid_o)
      fail("first beat of a frame accepted while an AF result is pending");

    if (driver_first_beat && pd_valid_i && !pd_ready_o && !first_offer_checked && af_taken_cycle >= first_offer_cycle
        && cycle > af_taken_cycle + 4 && rst_n && !soft_active) begin
      fail("pd_ready_o still low 5 cycles after the AF handshake");
      first_offer_checked = 1'b1;
    end

    if (outputs_judged) begin
      if (reg_ack_o && !reg_outstanding && rst_n)
        fail("reg_ack_o without a request");
      if (reg_ack_o && reg_ack_seen)
        fail("reg_ack_o high for more than one cycle");
      if (!reg_ack_o && reg_rdata_o != 32'd0)
        fail($sformatf("reg_rdata_o %08h outside an acknowledge", reg_rdata_o));
    end
    if (alarm_check && droop_alarm_o !== sensor_alarm)
      fail("droop_alarm_o does not follow the sensor alarm");

    af_valid_seen <= af_valid_o;
    af_ready_seen <= af_ready_i;
    af_result_seen <= af_result_o;
    rst_n_seen <= rst_n;
    reg_ack_seen <= reg_ack_o;
  end

  // ROW BLANKING
  // pd_ready_o may stay high in the cycle after a row's last beat, so it is judged from
  // the second cycle on. It must be high again by the row end plus the bound. A row that
  // is late is still followed until it is high, so that its message gives the figure. A
  // reset exempts a row that is not yet late.
  function automatic void blank_done(longint cycles);
    blank_rows++;
    if (cycles > blank_bound) begin
      blank_misses++;
      fail($sformatf("row %0d of job %0d: pd_ready_o high again %0d cycles after its last beat, bound %0d",
                     blank_row, blank_job, cycles, blank_bound));
    end else if (blank_log) begin
      $display("row %0d of job %0d: pd_ready_o high again %0d cycles after its last beat, bound %0d",
               blank_row, blank_job, cycles, blank_bound);
    end
    if (blank_worst < 0 || blank_bound - cycles < blank_margin) begin
      blank_margin = blank_bound - cycles;
      blank_margin_job = blank_job;
      blank_margin_row = blank_row;
      blank_margin_cycles = cycles;
      blank_margin_bound = blank_bound;
    end
    if (cycles > blank_worst) begin
      blank_worst = cycles;
      blank_worst_job = blank_job;
      blank_worst_row = blank_row;
      blank_worst_bound = blank_bound;
    end
  endfunction

  always @(posedge clk) begin
    if (blank_watch && reset_events != blank_resets) begin
      if (cycle - blank_end >= blank_bound) begin
        blank_rows++;
        blank_misses++;
        fail($sformatf("row %0d of job %0d: pd_ready_o still low %0d cycles after its last beat %s, bound %0d",
                       blank_row, blank_job, cycle - blank_end, "when a reset came", blank_bound));
      end
      blank_watch = 1'b0;
    end
    if (blank_watch && cycle >= blank_end + 2 && pd_ready_o) begin
      blank_done(cycle - blank_end);
      blank_watch = 1'b0;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > 300_000) begin
      $display("ERROR cycle %0d: no transfer on any port for 300000 cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // REGISTER PORT
  // Called at a falling edge, so the request starts in the cycle under way. The
  // task returns at the falling edge after the acknowledge cycle, where the next
  // request may start at once.
  task automatic reg_access(input bit write, input logic [13:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input int limit = 8);
    int waited;
    waited = 0;
    rdata = '0;
    reg_req_i = 1'b1;
    reg_write_i = write;
    reg_addr_i = addr;
    reg_wdata_i = data;
    reg_outstanding = 1'b1;
    forever begin
      @(negedge clk);
      waited++;
      if (reg_ack_o) begin
        rdata = reg_rdata_o;
        break;
      end
      if (waited >= limit) begin
        fail($sformatf("no acknowledge for %s of %04h", write ? "write" : "read", addr));
        break;
      end
    end
    @(negedge clk);
    reg_req_i = 1'b0;
    reg_outstanding = 1'b0;
    last_progress = cycle;
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data, input int limit = 8);
    reg_access(1'b0, addr, 32'd0, data, limit);
  endtask

  // SENSOR ALARM
  // The alarm rises at a falling edge, so it is seen in the cycle under way and
  // in the next length - 1.
  task automatic alarm_pulse(int delay, int length);
    repeat (delay) @(negedge clk);
    alarm_check = 1'b1;
    sensor_alarm = 1'b1;
    repeat (length) @(negedge clk);
    sensor_alarm = 1'b0;
  endtask

  // The anchor is the number of falling edges from now to the anchor cycle.
  // An alarm armed before the anchor delays the command by the returned lead.
  function automatic int droop_lead(int anchor);
    if (!droop_armed || droop_on_ack || anchor + droop_offset >= 0)
      return 0;
    return -(anchor + droop_offset);
  endfunction

  task automatic droop_fire(int anchor);
    int waited;
    if (!droop_armed)
      return;
    if (!droop_on_ack) begin
      alarm_pulse(anchor + droop_offset, droop_length);
      return;
    end
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!reg_ack_o && waited < 16);
    if (reg_ack_o)
      alarm_pulse(0, droop_length);
    else
      fail("no acknowledge to time the alarm on");
  endtask

  task automatic timed_access(input bit write, input logic [13:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    int          lead;
    logic [31:0] value;
    lead = droop_lead(0);
    fork
      droop_fire(lead);
      begin
        repeat (lead) @(negedge clk);
        reg_access(write, addr, data, value);
      end
    join
    droop_armed = 1'b0;
    rdata = value;
  endtask

  // REGION LIST CHECK
  logic [31:0] list_words[LIST_RECORDS * 4];
  logic [31:0] list_words_before[LIST_RECORDS * 4];
  bit          bank_known = 1'b0;
  bit          bank_seen = 1'b0;
  int          bank_accepted = 0;
  bit          swap_pending = 1'b0;
  int          swap_offset = 0;
  int          swap_word = 0;
  logic [31:0] swap_value = '0;

  task automatic list_check();
    logic [31:0] info;
    logic [31:0] word;
    int          expected;
    int          seen[string];
    bit          bank;

    if (last_expect < 0) begin
      fail("list check with no accepted result");
      return;
    end
    reg_read(ADDR_LIST_INFO, info);
    expected = expect_count[last_expect] > LIST_RECORDS ? LIST_RECORDS : expect_count[last_expect];
    if (int'(info[9:0]) != expected)
      fail($sformatf("LIST_INFO count %0d, expected %0d", info[9:0], expected));
    if (info[31:24] !== expect_af[last_expect][95:88])
      fail($sformatf("LIST_INFO frame %0d, expected %0d", info[31:24], expect_af[last_expect][95:88]));
    bank = info[16];
    if (bank_known && bank != (bank_seen ^ ((af_accepted - bank_accepted) % 2 == 1)))
      fail("LIST_INFO bank did not follow the swaps");
    bank_known = 1'b1;
    bank_seen = bank;
    bank_accepted = af_accepted;

    for (int i = expect_first[last_expect]; i < expect_first[last_expect] + expect_count[last_expect]; i++)
      seen[expect_records[i]] = 0;
    list_words_before = list_words;
    for (int i = 0; i < LIST_RECORDS * 4; i++)
      list_words[i] = '0;
    for (int r = 0; r < expected; r++) begin
      logic [127:0] record;
      string        key;
      for (int w = 0; w < 4; w++) begin
        reg_read(ADDR_REGION_LIST + 14'(4 * r + w), word);
        record[32 * w +: 32] = word;
        list_words[4 * r + w] = word;
      end
      key = $sformatf("%032h", record);
      if (!seen.exists(key))
        fail($sformatf("region record %0d %s is not an expected region", r, key));
      else if (seen[key] != 0)
        fail($sformatf("region record %0d %s is listed twice", r, key));
      else
        seen[key] = 1;
    end
    if (expected < LIST_RECORDS) begin
      reg_read(ADDR_REGION_LIST + 14'(4 * expected), word);
      if (word != 32'd0)
        fail($sformatf("record %0d past the count reads %08h", expected, word));
    end

    if (swap_pending) begin
      logic [31:0] want;
      want = swap_offset < 0 ? list_words_before[swap_word] : list_words[swap_word];
      if (swap_value !== want)
        fail($sformatf("list read %0d cycles from the swap returned %08h, expected %08h from the %s bank",
                       swap_offset, swap_value, want, swap_offset < 0 ? "old" : "new"));
      swap_pending = 1'b0;
    end
  endtask

  // AF HANDSHAKES FROM THE SCRIPT
  task automatic wait_af_valid();
    while (!af_valid_o)
      @(negedge clk);
  endtask

  // With a read, a LIST_INFO request starts read_offset cycles from the handshake cycle.
  task automatic handshake(bit with_read, int read_offset, logic [31:0] want, logic [31:0] mask);
    int          accepted_before;
    int          anchor;
    logic [31:0] value;
    accepted_before = af_accepted;
    if (droop_armed && droop_on_ack) begin
      fail("an alarm on the acknowledge needs a register access");
      droop_armed = 1'b0;
    end
    wait_af_valid();
    anchor = with_read && read_offset < 0 ? -read_offset : 0;
    anchor += droop_lead(anchor);
    fork
      droop_fire(anchor);
      begin
        repeat (anchor) @(negedge clk);
        af_ready_i = 1'b1;
        @(negedge clk);
        af_ready_i = 1'b0;
      end
      if (with_read) begin
        repeat (anchor + read_offset) @(negedge clk);
        reg_read(ADDR_LIST_INFO, value);
        if ((value & mask) !== want)
          fail($sformatf("LIST_INFO read %0d cycles from the handshake reads %08h, expected %08h under mask %08h",
                         read_offset, value, want, mask));
      end
    join
    droop_armed = 1'b0;
    if (af_accepted != accepted_before + 1)
      fail("accept did not complete a handshake");
  endtask

  task automatic accept_result();
    handshake(1'b0, 0, '0, '0);
  endtask

  // The request starts in cycle T + offset, where T is the cycle of the AF
  // handshake that swaps the banks.
  task automatic swap_read(int offset, int record, int word);
    logic [31:0] value;
    wait_af_valid();
    fork
      begin
        repeat (2) @(negedge clk);
        af_ready_i = 1'b1;
        @(negedge clk);
        af_ready_i = 1'b0;
      end
      begin
        repeat (2 + offset) @(negedge clk);
        reg_read(ADDR_REGION_LIST + 14'(4 * record + word), value);
      end
    join
    swap_pending = 1'b1;
    swap_offset = offset;
    swap_word = 4 * record + word;
    swap_value = value;
  endtask

  // RESETS
  // The first access after a reset reads first_addr and is compared with want
  // under mask.
  task automatic first_access(logic [31:0] value, logic [13:0] first_addr, logic [31:0] want,
                              logic [31:0] mask, string which);
    if ((value & mask) !== want)
      fail($sformatf("register %04h reads %08h in the first access after %s, expected %08h under mask %08h",
                     first_addr, value, which, want, mask));
  endtask

  // An armed alarm is timed from the last cycle of the reset, the second after
  // the one in which rst_n rises.
  task automatic pulse_reset(int cycles, logic [13:0] first_addr = ADDR_ID, logic [31:0] want = ID_VALUE,
                             logic [31:0] mask = '1);
    int lead;
    if (droop_armed && droop_on_ack) begin
      fail("an alarm on the acknowledge needs a register access");
      droop_armed = 1'b0;
    end
    lead = droop_lead(cycles + 1);
    fork
      droop_fire(lead + cycles + 1);
      begin
        repeat (lead) @(negedge clk);
        reset_body(cycles, first_addr, want, mask);
      end
    join
    droop_armed = 1'b0;
  endtask

  task automatic reset_body(int cycles, logic [13:0] first_addr, logic [31:0] want, logic [31:0] mask);
    logic [31:0] value;
    #(period_ns * (0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b0;
    reset_events++;
    repeat (cycles) @(negedge clk);
    #(period_ns * (0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b1;
    expect_next = expect_af.size();
    latency_armed = 1'b0;
    bank_known = 1'b0;
    for (int i = 0; i < LIST_RECORDS * 4; i++)
      list_words[i] = '0;

    // The request is up before the synchronizer lets go, so it starts in the
    // first cycle after the reset.
    reg_read(first_addr, value, 12);
    first_access(value, first_addr, want, mask, "rst_n");
  endtask

  task automatic pulse_soft_reset(int cycles, logic [13:0] first_addr = ADDR_ID, logic [31:0] want = ID_VALUE,
                                  logic [31:0] mask = '1);
    logic [31:0] value;
    reset_events++;
    reg_write(ADDR_CONTROL, 32'd1);
    soft_active = 1'b1;
    repeat (cycles) @(negedge clk);
    soft_active = 1'b0;
    reg_write(ADDR_CONTROL, 32'd0);
    reg_read(first_addr, value);
    first_access(value, first_addr, want, mask, "the soft reset");
  endtask

  // SCRIPT
  function automatic string next_line();
    string line;
    line = lines[line_index];
    line_index++;
    return line;
  endfunction

  // The bounds belong to the last job sent.
  function automatic void read_bounds(int count);
    string line;
    int    row;
    int    bound;
    for (int k = 0; k < count; k++) begin
      line = next_line();
      void'($sscanf(line, "bound %d %d", row, bound));
      row_limit[(job_map.size() - 1) * 2048 + row] = bound;
    end
  endfunction

  task automatic run_script();
    string       line;
    string       command;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [95:0] result;

    while (line_index < lines.size()) begin
      line = next_line();
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", command));
      if (droop_armed && !(command inside {"read", "write", "accept", "swap_info", "reset"})) begin
        fail($sformatf("alarm armed before %s, which has no anchor", command));
        droop_armed = 1'b0;
      end

      case (command)
        "map": begin
          void'($sscanf(line, "map %d %d", a, b));
          map_first.push_back(layer_data.size() / LAYER_WORDS);
          map_count.push_back(b);
          for (int k = 0; k < b; k++) begin
            string kind;
            int    v[12];
            line = next_line();
            for (int i = 0; i < 12; i++)
              v[i] = 0;
            void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d", kind,
                          v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11]));
            if (layer_kind(kind) < 0)
              fail($sformatf("unknown layer %s", kind));
            layer_data.push_back(layer_kind(kind));
            for (int i = 0; i < 12; i++)
              layer_data.push_back(v[i]);
          end
        end

        "write": begin
          void'($sscanf(line, "write %h %h", address, data));
          timed_access(1'b1, address[13:0], data, value);
        end

        "read": begin
          void'($sscanf(line, "read %h %h %h", address, data, mask));
          timed_access(1'b0, address[13:0], 32'd0, value);
          if ((value & mask) !== data)
            fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value, data, mask));
        end

        "send": begin
          void'($sscanf(line, "send %d %d %d %d %d", a, b, c, d, e));
          job_flag_first.push_back(flag_row.size());
          job_flag_count.push_back(e);
          for (int k = 0; k < e; k++) begin
            string name;
            int    row;
            int    column;
            int    flag;
            line = next_line();
            void'($sscanf(line, "flag %d %d %s %d", row, column, name, flag));
            flag_row.push_back(row);
            flag_column.push_back(column);
            flag_which.push_back(name == "row_start" ? 0 : name == "row_end" ? 1 : name == "frame_start" ? 2 : 3);
            flag_value.push_back(flag);
          end
          job_map.push_back(a);
          job_rows.push_back(b);
          job_gap.push_back(c);
          job_measure.push_back(d);
        end

        "expect": begin
          void'($sscanf(line, "expect %h %d %d", result, a, b));
          expect_af.push_back(result);
          expect_first.push_back(expect_records.size());
          expect_count.push_back(a);
          for (int k = 0; k < a; k++) begin
            string record;
            line = next_line();
            void'($sscanf(line, "rec %s", record));
            expect_records.push_back(record);
          end
          read_bounds(b);
        end

        // rows of a frame that a reset will cut
        "bounds": begin
          void'($sscanf(line, "bounds %d", b));
          read_bounds(b);
        end

        "af_mode": begin
          void'($sscanf(line, "af_mode %d %d", a, b));
          af_mode = a;
          af_percent = b;
          if (a == 0)
            af_ready_i = 1'b0;
        end

        "wait_af_valid":
          wait_af_valid();

        "accept":
          accept_result();

        "wait_accepted": begin
          void'($sscanf(line, "wait_accepted %d", a));
          while (af_accepted < a)
            @(negedge clk);
        end

        "list_check":
          list_check();

        "swap_read": begin
          void'($sscanf(line, "swap_read %d %d %d", a, b, c));
          swap_read(a, b, c);
        end

        "wait_row": begin
          void'($sscanf(line, "wait_row %d", a));
          while (driver_job != job_map.size() - 1 || driver_row < a)
            @(negedge clk);
        end

        "wait_last_beat":
          while (last_beat_job != job_map.size() - 1)
            @(negedge clk);

        "wait_idle":
          while (job_next < job_map.size() || driver_active)
            @(negedge clk);

        "wait_cycles": begin
          void'($sscanf(line, "wait_cycles %d", a));
          repeat (a) @(negedge clk);
        end

        "soft_reset": begin
          if ($sscanf(line, "soft_reset %d %h %h %h", a, address, data, mask) == 4)
            pulse_soft_reset(a, address[13:0], data, mask);
          else
            pulse_soft_reset(a);
        end

        "reset": begin
          if ($sscanf(line, "reset %d %h %h %h", a, address, data, mask) == 4)
            pulse_reset(a, address[13:0], data, mask);
          else
            pulse_reset(a);
        end

        "swap_info": begin
          void'($sscanf(line, "swap_info %d %h %h", a, data, mask));
          handshake(1'b1, a, data, mask);
        end

        "droop_at": begin
          void'($sscanf(line, "droop_at %d %d", a, b));
          droop_armed = 1'b1;
          droop_on_ack = 1'b0;
          droop_offset = a;
          droop_length = b;
        end

        "droop_ack": begin
          void'($sscanf(line, "droop_ack %d", b));
          droop_armed = 1'b1;
          droop_on_ack = 1'b1;
          droop_length = b;
        end

        "alarm": begin
          void'($sscanf(line, "alarm %d", a));
          alarm_check = 1'b1;
          sensor_alarm = a[0];
        end

        "pulse": begin
          void'($sscanf(line, "pulse %d", a));
          alarm_pulse(0, a);
        end

        "watchdog": begin
          void'($sscanf(line, "watchdog %d", a));
          watchdog_cycles = a;
        end

        "sensor": begin
          void'($sscanf(line, "sensor %d %d %d %d", a, b, c, d));
          sensor_phase_ps = a < 0 ? int'($urandom_range(19999)) : a;
          sensor_temp = 10'(b);
          sensor_droop = 8'(c);
          sensor_alarm = d[0];
          alarm_check = 1'b1;
        end

        "sensor_check": begin
          reg_read(ADDR_SENSOR, value);
          if (value !== {1'b1, 7'd0, sensor_droop, 6'd0, sensor_temp})
            fail($sformatf("SENSOR reads %08h with temperature %03h and droop %02h at phase %0d ps",
                           value, sensor_temp, sensor_droop, sensor_phase_ps));
        end

        "end":
          break;

        default:
          fail($sformatf("unknown command: %s", line));
      endcase
    end
  endtask

  // MAIN
  initial begin : main
    string test;
    string cases;
    int    seed;
    int    file;
    string line;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    blank_log = $test$plusargs("blank_log");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // The ECO's bench runs from the project's root on the patched copy's cases.
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    file = $fopen({cases, test, ".txt"}, "r");
    if (file == 0) begin
      $display("ERROR: no case file for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      lines.push_back(line);
    end
    $fclose(file);

    repeat (8) @(negedge clk);
    outputs_judged = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_script();

    if (expect_next != expect_af.size())
      fail($sformatf("%0d expected AF results never arrived", expect_af.size() - expect_next));
    if (frame_cycles_max >= 0)
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
    if (row_cycles_max >= 0)
      $display("FIGURE row_cycles %0d", row_cycles_max);
    if (latency_max >= 0)
      $display("FIGURE af_latency_cycles %0d", latency_max);
    if (blank_watch)
      fail($sformatf("row %0d of job %0d: pd_ready_o still low %0d cycles after its last beat %s, bound %0d",
                     blank_row, blank_job, cycle - blank_end, "when the run ended", blank_bound));
    if (blank_worst >= 0)
      $display("row blanking: %0d rows judged, %0d missed; longest %0d cycles (row %0d of job %0d, bound %0d); %s",
               blank_rows, blank_misses, blank_worst, blank_worst_row, blank_worst_job, blank_worst_bound,
               $sformatf("least margin %0d cycles (row %0d of job %0d, %0d against %0d)", blank_margin,
                         blank_margin_row, blank_margin_job, blank_margin_cycles, blank_margin_bound));
    $display("%0d AF results, %0d cycles, %0d errors", af_accepted, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
