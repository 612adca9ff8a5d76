diff --git a/constraints/afs_func.sdc b/constraints/afs_func.sdc
index f44b5c8..42745a3 100644
--- a/constraints/afs_func.sdc
+++ b/constraints/afs_func.sdc
@@ -83,3 +83,9 @@ set_false_path -hold -from [get_pins {u_sensor/temp_code[*] u_sensor/droop_code[
 # throttle and has no clock. Its delay from the sensor pin to the port is
 # bounded instead of a port budget, so that repair keeps the path short.
 set_max_delay 150 -from [get_pins u_sensor/droop_alarm] -to [get_ports droop_alarm_o]
+
+# The alarm also reaches the first stage of the droop synchronizer in u_regs,
+# to which it is asynchronous. That path is bounded to one core period from
+# the pin and its hold is not checked.
+set_max_delay 1111 -ignore_clock_latency -from [get_pins u_sensor/droop_alarm] -to [all_registers -data_pins]
+set_false_path -hold -from [get_pins u_sensor/droop_alarm] -to [all_registers -data_pins]
diff --git a/constraints/afs_shift.sdc b/constraints/afs_shift.sdc
index 2e30291..44046e7 100644
--- a/constraints/afs_shift.sdc
+++ b/constraints/afs_shift.sdc
@@ -69,3 +69,9 @@ set_false_path -hold -from [get_pins {u_sensor/temp_code[*] u_sensor/droop_code[
 # throttle and has no clock. Its delay from the sensor pin to the port is
 # bounded instead of a port budget, so that repair keeps the path short.
 set_max_delay 150 -from [get_pins u_sensor/droop_alarm] -to [get_ports droop_alarm_o]
+
+# The alarm also reaches the first stage of the droop synchronizer in u_regs,
+# to which it is asynchronous. That path is bounded to one core period from
+# the pin and its hold is not checked.
+set_max_delay 1111 -ignore_clock_latency -from [get_pins u_sensor/droop_alarm] -to [all_registers -data_pins]
+set_false_path -hold -from [get_pins u_sensor/droop_alarm] -to [all_registers -data_pins]
diff --git a/model/afs_model.py b/model/afs_model.py
index 62b8f33..fff48f8 100644
--- a/model/afs_model.py
+++ b/model/afs_model.py
@@ -38,6 +38,8 @@ ID_VALUE = 0x41465301
 STATUS_FLAG_ERROR = 1
 STATUS_LABEL_OVERFLOW = 2
 STATUS_LIST_OVERFLOW = 4
+STATUS_DROOP_SEEN = 8
+LIST_INFO_FRAME_DROOP = 1 << 17
 
 MASK32 = 0xFFFFFFFF
 
@@ -729,6 +731,7 @@ class FrameResult:
 class AfsModel:
     def __init__(self, num_slots=NUM_SLOTS):
         self.tracker = Tracker(num_slots)
+        self.alarm_level = 0               # the sensor's alarm pin, kept through resets
         self.reset()
 
     def reset(self):
@@ -747,12 +750,30 @@ class AfsModel:
         self.list_count = 0
         self.list_bank = 0
         self.list_frame = 0
+        self.frame_droop = 0
         self.tracker.reset()
 
+        # An alarm still high when the reset ends is recorded in both records.
+        self.droop_window = 0
+        if self.alarm_level:
+            self.droop()
+
     def soft_reset(self):
-        # slots and the frame number restart, the registers stay
+        # slots and the frame number restart, the registers and the droop records stay
         self.tracker.reset()
 
+    # DROOP RECORDS
+    # droop() is an alarm seen in one cycle. The window gathers the alarms for
+    # the list that becomes readable at the next handshake.
+    def droop(self):
+        self.status |= STATUS_DROOP_SEEN
+        self.droop_window = 1
+
+    def alarm(self, level):
+        self.alarm_level = level
+        if level:
+            self.droop()
+
     WIDTHS = {
         ADDR_CONTROL: 1,
         ADDR_MAP_HEIGHT: 11,
@@ -767,7 +788,9 @@ class AfsModel:
         if addr in self.WIDTHS:
             self.registers[addr] = data & ((1 << self.WIDTHS[addr]) - 1)
         elif addr == ADDR_STATUS:
-            self.status &= ~data & 7
+            self.status &= ~data & 0xF
+            if self.alarm_level:
+                self.droop()
         elif addr == ADDR_OVERFLOW_COUNT:
             self.overflow_count = 0
 
@@ -783,7 +806,8 @@ class AfsModel:
         if addr == ADDR_FRAME_COUNT:
             return self.frame_count
         if addr == ADDR_LIST_INFO:
-            return self.list_count | (self.list_bank << 16) | (self.list_frame << 24)
+            return (self.list_count | (self.list_bank << 16) | (self.frame_droop * LIST_INFO_FRAME_DROOP)
+                    | (self.list_frame << 24))
         return 0
 
     def config(self):
@@ -814,3 +838,5 @@ class AfsModel:
         self.list_count = result.listed
         self.list_bank ^= 1
         self.list_frame = result.frame_number
+        self.frame_droop = self.droop_window
+        self.droop_window = self.alarm_level
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9a79b9e..2d10ed2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 import argparse
+import contextlib
 import os
 import random
 import sys
@@ -46,14 +47,40 @@ class Script:
         self.lines.extend(spec.lines())
         return index
 
-    def write(self, addr, data):
-        self.emit('write', f'{addr:04x}', f'{data & m.MASK32:08x}')
-        self.model.write(addr, data)
-
-    def read(self, addr, mask=m.MASK32, value=None):
-        if value is None:
-            value = self.model.read(addr)
-        self.emit('read', f'{addr:04x}', f'{value & mask:08x}', f'{mask:08x}')
+    # A droop is (offset, length): the alarm is seen in the cycles offset to
+    # offset + length - 1 counted from the anchor of the command it is given to.
+    # ('ack', length) starts it in the acknowledge cycle of a register access.
+    # The model takes the alarm's cycles before the anchor ahead of the command
+    # and the rest after it.
+    def arm(self, droop):
+        if droop is None:
+            return False, False
+        if droop[0] == 'ack':
+            self.emit('droop_ack', droop[1])
+            return False, True
+        offset, length = droop
+        self.emit('droop_at', offset, length)
+        return offset < 0, offset + length > 0
+
+    @contextlib.contextmanager
+    def timed(self, droop):
+        before, after = self.arm(droop)
+        if before:
+            self.model.droop()
+        yield
+        if after:
+            self.model.droop()
+
+    def write(self, addr, data, droop=None):
+        with self.timed(droop):
+            self.emit('write', f'{addr:04x}', f'{data & m.MASK32:08x}')
+            self.model.write(addr, data)
+
+    def read(self, addr, mask=m.MASK32, value=None, droop=None):
+        with self.timed(droop):
+            if value is None:
+                value = self.model.read(addr)
+            self.emit('read', f'{addr:04x}', f'{value & mask:08x}', f'{mask:08x}')
 
     def send(self, map_index, rows, gap=0, flags=(), measure=MEASURE_BOTH):
         self.emit('send', map_index, rows, gap, measure, len(flags))
@@ -95,9 +122,20 @@ class Script:
         self.accepted += 1
         return result
 
-    def accept(self):
-        self.emit('accept')
-        return self.taken()
+    def accept(self, droop=None):
+        with self.timed(droop):
+            self.emit('accept')
+            result = self.taken()
+        return result
+
+    def swap_info(self, offset, droop=None):
+        # LIST_INFO read that starts offset cycles from the handshake
+        with self.timed(droop):
+            old = self.model.read(m.ADDR_LIST_INFO)
+            result = self.taken()
+            value = old if offset < 0 else self.model.read(m.ADDR_LIST_INFO)
+            self.emit('swap_info', offset, f'{value:08x}', f'{m.MASK32:08x}')
+        return result
 
     def swap_read(self, offset, record, word):
         self.emit('swap_read', offset, record, word)
@@ -138,16 +176,38 @@ class Script:
     def wait_cycles(self, cycles):
         self.emit('wait_cycles', cycles)
 
-    def soft_reset(self, cycles):
-        self.emit('soft_reset', cycles)
+    def first_access(self, addr):
+        # read in the first cycle after a reset, ID unless told
+        if addr is None:
+            return ()
+        return f'{addr:04x}', f'{self.model.read(addr):08x}', f'{m.MASK32:08x}'
+
+    def soft_reset(self, cycles, first=None):
         self.model.soft_reset()
+        self.emit('soft_reset', cycles, *self.first_access(first))
 
-    def reset(self, cycles):
-        self.emit('reset', cycles)
-        self.model.reset()
+    def reset(self, cycles, first=None, droop=None):
+        # The anchor is the last cycle of the reset, the second after rst_n rises.
+        with self.timed(droop):
+            self.model.reset()
+        self.emit('reset', cycles, *self.first_access(first))
         self.pending = []
         self.last_accepted = None
 
+    # SENSOR PINS
+    def sensor(self, phase, temp, droop, alarm):
+        self.emit('sensor', phase, temp, droop, alarm)
+        self.model.alarm(alarm)
+
+    def alarm(self, level):
+        self.emit('alarm', level)
+        self.model.alarm(level)
+
+    def pulse(self, length):
+        # alarm seen in this cycle and the next length - 1
+        self.emit('pulse', length)
+        self.model.droop()
+
     def watchdog(self, cycles):
         self.emit('watchdog', cycles)
 
@@ -1098,6 +1158,15 @@ def gen_registers():
 
 # SENSOR
 
+def row_bars(count):
+    # one-row map with count bars of 80 cells, one per stripe
+    spec = MapSpec()
+    for k in range(count):
+        x0 = x_of(k, 100 + 40 * k)
+        spec.paint(x0, 0, x0 + 79, 0, 12 * k - 20, 36)
+    return spec
+
+
 def gen_sensor():
     s = Script()
     s.watchdog(300_000)
@@ -1105,22 +1174,145 @@ def gen_sensor():
     configure(s, map_height=6)
     index = s.add_map(stripe_interiors())
     rng = random.Random(5)
-    s.emit('sensor', -1, 0x155, 0xA5, 0)
+    s.sensor(-1, 0x155, 0xA5, 0)
     s.wait_cycles(120)
     s.emit('sensor_check')
+
+    # The alarm changes in the first 700 cycles of this 3200-cycle frame and is
+    # left high across its handshake, so both lists around it see the alarm.
     s.frame(index)
     for k in range(6):
         temp = rng.randrange(1024)
         droop = rng.randrange(256)
-        s.emit('sensor', -1, temp, droop, k & 1)
+        s.sensor(-1, temp, droop, k & 1)
         s.wait_cycles(60 + 17 * k)
         s.emit('sensor_check')
     s.auto()
     s.list_check()
+    s.read(m.ADDR_STATUS)
+    s.read(m.ADDR_LIST_INFO)
     for value in (0x3FF, 0x000):
-        s.emit('sensor', -1, value, value & 0xFF, 1)
+        s.sensor(-1, value, value & 0xFF, 1)
         s.wait_cycles(90)
         s.emit('sensor_check')
+
+    # DROOP RECORDS
+    # One-row frames with handshakes from the script, so every alarm has a
+    # known cycle against the register requests and the handshakes.
+    s.comment('droop records')
+    s.alarm(0)
+    s.af_mode(0)
+    configure(s, map_height=1)
+    bars = [s.add_map(row_bars(count)) for count in (1, 2, 3)]
+    s.wait_cycles(4)
+    s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN)
+    s.read(m.ADDR_STATUS)
+
+    s.comment('reads and clears of DROOP_SEEN against single-edge alarms')
+    s.frame(bars[0])
+    s.read(m.ADDR_STATUS, droop=(0, 1))
+    s.read(m.ADDR_STATUS)
+    s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN)
+    s.read(m.ADDR_STATUS)
+    s.read(m.ADDR_STATUS, droop=(-1, 1))
+    s.write(m.ADDR_STATUS, 7)
+    s.read(m.ADDR_STATUS)
+    for droop in ((-2, 1), (-1, 1), (0, 1), (1, 1), (-3, 3), (-3, 4), ('ack', 1)):
+        s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN, droop=droop)
+        s.read(m.ADDR_STATUS)
+        if s.model.status & m.STATUS_DROOP_SEEN:
+            s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN)
+            s.read(m.ADDR_STATUS)
+    s.wait_af_valid()
+    s.swap_info(-1)
+    s.read(m.ADDR_LIST_INFO)
+
+    s.comment('alarms in the handshake cycle and the cycle before')
+    s.frame(bars[1])
+    s.wait_af_valid()
+    s.accept(droop=(0, 1))
+    s.read(m.ADDR_LIST_INFO)
+    s.frame(bars[2])
+    s.wait_af_valid()
+    s.swap_info(-1)
+    s.read(m.ADDR_LIST_INFO)
+    s.frame(bars[0])
+    s.wait_af_valid()
+    s.accept(droop=(-1, 1))
+    s.read(m.ADDR_LIST_INFO)
+    s.frame(bars[1])
+    s.wait_af_valid()
+    s.swap_info(0)
+    s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN)
+    s.read(m.ADDR_STATUS)
+
+    s.comment('shortest alarm that is always recorded, then one merged by the clear')
+    s.frame(bars[2])
+    s.wait_row(0)
+    s.pulse(2)
+    s.read(m.ADDR_STATUS)
+    s.read(m.ADDR_LIST_INFO)
+    s.wait_af_valid()
+    s.accept()
+    s.read(m.ADDR_LIST_INFO)
+    s.frame(bars[0])
+    s.wait_row(0)
+    s.pulse(2)
+    s.wait_cycles(3)
+    s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN)
+    s.read(m.ADDR_STATUS)
+    s.wait_af_valid()
+    s.accept()
+    s.read(m.ADDR_LIST_INFO)
+    s.read(m.ADDR_STATUS)
+
+    s.comment('soft reset cuts a frame that saw the alarm')
+    s.send(bars[1], 1, measure=0)
+    s.wait_row(0)
+    s.wait_cycles(100)
+    s.pulse(2)
+    s.wait_cycles(20)
+    s.read(m.ADDR_STATUS)
+    s.soft_reset(10, first=m.ADDR_STATUS)
+    s.read(m.ADDR_LIST_INFO)
+    s.wait_idle()
+    s.frame(bars[2])
+    s.wait_af_valid()
+    s.accept()
+    s.read(m.ADDR_LIST_INFO)
+
+    s.comment('rst_n in mid-frame, the alarm quiet around it')
+    s.send(bars[0], 1, measure=0)
+    s.wait_row(0)
+    s.wait_cycles(100)
+    s.pulse(2)
+    s.wait_cycles(50)
+    s.reset(5, first=m.ADDR_STATUS)
+    s.read(m.ADDR_LIST_INFO)
+    s.wait_idle()
+    configure(s, map_height=1)
+    s.frame(bars[1])
+    s.wait_af_valid()
+    s.accept()
+    s.read(m.ADDR_LIST_INFO)
+
+    s.comment('alarm across rst_n, ending in the cycle before its last and in its last')
+    s.reset(6, first=m.ADDR_LIST_INFO, droop=(-12, 12))
+    s.read(m.ADDR_STATUS)
+    configure(s, map_height=1)
+    s.frame(bars[2])
+    s.wait_af_valid()
+    s.accept()
+    s.read(m.ADDR_LIST_INFO)
+    s.reset(6, first=m.ADDR_STATUS, droop=(-12, 13))
+    s.read(m.ADDR_LIST_INFO)
+    configure(s, map_height=1)
+    s.frame(bars[0])
+    s.wait_af_valid()
+    s.accept()
+    s.read(m.ADDR_LIST_INFO)
+    s.write(m.ADDR_STATUS, m.STATUS_DROOP_SEEN)
+    s.status_reads()
     return s
 
 
diff --git a/rtl/afs_regs.sv b/rtl/afs_regs.sv
index 85c3a1a..1626045 100644
--- a/rtl/afs_regs.sv
+++ b/rtl/afs_regs.sv
@@ -27,6 +27,7 @@ module afs_regs
   input  logic [9:0]  temp_value,
   input  logic [7:0]  droop_value,
   input  logic        sensor_valid,
+  input  logic        droop_alarm,     // asynchronous, from the sensor
 
   // REGION LIST READ
   output logic        list_req,
@@ -62,8 +63,11 @@ module afs_regs
   logic        write_enable;
   logic [31:0] read_value;
 
-  logic [2:0]  status;
-  logic [2:0]  status_set;
+  logic [3:0]  status;
+  logic [3:0]  status_set;
+  logic        droop_sync;
+  logic        droop_open;         // alarm seen since the last AF handshake
+  logic        frame_droop;
   logic [15:0] overflow_count;
   logic [15:0] overflow_base;
   logic [2:0]  overflow_cells;
@@ -162,15 +166,27 @@ module afs_regs
     end
   end
 
+  // DROOP ALARM SYNCHRONIZER
+  // The stages take no reset, so that nothing but the alarm reaches the first one. They are
+  // flushed before the records leave the reset.
+  afs_sync #(
+    .STAGES (2)
+  ) u_droop_sync (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (droop_alarm),
+    .q   (droop_sync)
+  );
+
   // STATUS
   // An event in the cycle of a write-one-to-clear keeps its bit set, so no event is lost.
-  assign status_set = {list_overflow_pulse, |overflow_pulse, flag_error_pulse};
+  assign status_set = {droop_sync, list_overflow_pulse, |overflow_pulse, flag_error_pulse};
 
   always_ff @(posedge clk) begin
     if (rst) begin
       status <= '0;
     end else if (write_enable && request_address == ADDR_STATUS) begin
-      status <= (status & ~request_data[2:0]) | status_set;
+      status <= (status & ~request_data[3:0]) | status_set;
     end else begin
       status <= status | status_set;
     end
@@ -201,6 +217,22 @@ module afs_regs
     end
   end
 
+  // FRAME DROOP
+  // af_taken lags the handshake at the pins by one cycle and the synchronized alarm lags the
+  // pin by two, so the record that becomes readable with a frame's list ends with the alarm of
+  // the cycle before its handshake.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      droop_open <= 1'b0;
+      frame_droop <= 1'b0;
+    end else if (af_taken) begin
+      droop_open <= 1'b0;
+      frame_droop <= droop_open | droop_sync;
+    end else begin
+      droop_open <= droop_open | droop_sync;
+    end
+  end
+
   // READ MULTIPLEXER
   always_comb begin
     case (request_address)
@@ -215,7 +247,7 @@ module afs_regs
       ADDR_STATUS: read_value = 32'(status);
       ADDR_OVERFLOW_COUNT: read_value = 32'(overflow_count);
       ADDR_FRAME_COUNT: read_value = frame_count;
-      ADDR_LIST_INFO: read_value = {list_info[7:0], 7'b0, list_info[8], 6'b0, list_info[18:9]};
+      ADDR_LIST_INFO: read_value = {list_info[7:0], 6'b0, frame_droop, list_info[8], 6'b0, list_info[18:9]};
       ADDR_SENSOR: read_value = {sensor_valid, 7'b0, droop_value, 6'b0, temp_value};
       default: read_value = '0;
     endcase
diff --git a/rtl/afs_top.sv b/rtl/afs_top.sv
index e1e2bfa..6ac6cf9 100644
--- a/rtl/afs_top.sv
+++ b/rtl/afs_top.sv
@@ -468,6 +468,7 @@ module afs_top
     .temp_value          (temp_value),
     .droop_value         (droop_value),
     .sensor_valid        (sensor_valid),
+    .droop_alarm         (droop_alarm),
     .list_req            (list_req),
     .list_addr           (list_addr),
     .list_ack            (list_ack),
diff --git a/tb/afs_tb.sv b/tb/afs_tb.sv
index 8a0cbf4..0bfd95c 100644
--- a/tb/afs_tb.sv
+++ b/tb/afs_tb.sv
@@ -135,6 +135,12 @@ module afs_tb;
   int     last_beat_job = -1;
   bit     outputs_judged = 1'b0;               // set once the first reset has acted
 
+  // ALARM PULSES FOR THE NEXT TIMED COMMAND
+  bit     droop_armed = 1'b0;
+  bit     droop_on_ack = 1'b0;
+  int     droop_offset = 0;
+  int     droop_length = 0;
+
   // MAP RENDERING
   function automatic void render_row(int index, int y);
     for (int x = 0; x < WIDTH; x++) begin
@@ -471,6 +477,60 @@ module afs_tb;
     reg_access(1'b0, addr, 32'd0, data, limit);
   endtask
 
+  // SENSOR ALARM
+  // The alarm rises at a falling edge, so it is seen in the cycle under way and
+  // in the next length - 1.
+  task automatic alarm_pulse(int delay, int length);
+    repeat (delay) @(negedge clk);
+    alarm_check = 1'b1;
+    sensor_alarm = 1'b1;
+    repeat (length) @(negedge clk);
+    sensor_alarm = 1'b0;
+  endtask
+
+  // The anchor is the number of falling edges from now to the anchor cycle.
+  // An alarm armed before the anchor delays the command by the returned lead.
+  function automatic int droop_lead(int anchor);
+    if (!droop_armed || droop_on_ack || anchor + droop_offset >= 0)
+      return 0;
+    return -(anchor + droop_offset);
+  endfunction
+
+  task automatic droop_fire(int anchor);
+    int waited;
+    if (!droop_armed)
+      return;
+    if (!droop_on_ack) begin
+      alarm_pulse(anchor + droop_offset, droop_length);
+      return;
+    end
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+    end while (!reg_ack_o && waited < 16);
+    if (reg_ack_o)
+      alarm_pulse(0, droop_length);
+    else
+      fail("no acknowledge to time the alarm on");
+  endtask
+
+  task automatic timed_access(input bit write, input logic [13:0] addr, input logic [31:0] data,
+                              output logic [31:0] rdata);
+    int          lead;
+    logic [31:0] value;
+    lead = droop_lead(0);
+    fork
+      droop_fire(lead);
+      begin
+        repeat (lead) @(negedge clk);
+        reg_access(write, addr, data, value);
+      end
+    join
+    droop_armed = 1'b0;
+    rdata = value;
+  endtask
+
   // REGION LIST CHECK
   logic [31:0] list_words[LIST_RECORDS * 4];
   logic [31:0] list_words_before[LIST_RECORDS * 4];
@@ -549,17 +609,44 @@ module afs_tb;
       @(negedge clk);
   endtask
 
-  task automatic accept_result();
-    int accepted_before;
+  // With a read, a LIST_INFO request starts read_offset cycles from the handshake cycle.
+  task automatic handshake(bit with_read, int read_offset, logic [31:0] want, logic [31:0] mask);
+    int          accepted_before;
+    int          anchor;
+    logic [31:0] value;
     accepted_before = af_accepted;
+    if (droop_armed && droop_on_ack) begin
+      fail("an alarm on the acknowledge needs a register access");
+      droop_armed = 1'b0;
+    end
     wait_af_valid();
-    af_ready_i = 1'b1;
-    @(negedge clk);
-    af_ready_i = 1'b0;
+    anchor = with_read && read_offset < 0 ? -read_offset : 0;
+    anchor += droop_lead(anchor);
+    fork
+      droop_fire(anchor);
+      begin
+        repeat (anchor) @(negedge clk);
+        af_ready_i = 1'b1;
+        @(negedge clk);
+        af_ready_i = 1'b0;
+      end
+      if (with_read) begin
+        repeat (anchor + read_offset) @(negedge clk);
+        reg_read(ADDR_LIST_INFO, value);
+        if ((value & mask) !== want)
+          fail($sformatf("LIST_INFO read %0d cycles from the handshake reads %08h, expected %08h under mask %08h",
+                         read_offset, value, want, mask));
+      end
+    join
+    droop_armed = 1'b0;
     if (af_accepted != accepted_before + 1)
       fail("accept did not complete a handshake");
   endtask
 
+  task automatic accept_result();
+    handshake(1'b0, 0, '0, '0);
+  endtask
+
   // The request starts in cycle T + offset, where T is the cycle of the AF
   // handshake that swaps the banks.
   task automatic swap_read(int offset, int record, int word);
@@ -584,7 +671,36 @@ module afs_tb;
   endtask
 
   // RESETS
-  task automatic pulse_reset(int cycles);
+  // The first access after a reset reads first_addr and is compared with want
+  // under mask.
+  task automatic first_access(logic [31:0] value, logic [13:0] first_addr, logic [31:0] want,
+                              logic [31:0] mask, string which);
+    if ((value & mask) !== want)
+      fail($sformatf("register %04h reads %08h in the first access after %s, expected %08h under mask %08h",
+                     first_addr, value, which, want, mask));
+  endtask
+
+  // An armed alarm is timed from the last cycle of the reset, the second after
+  // the one in which rst_n rises.
+  task automatic pulse_reset(int cycles, logic [13:0] first_addr = ADDR_ID, logic [31:0] want = ID_VALUE,
+                             logic [31:0] mask = '1);
+    int lead;
+    if (droop_armed && droop_on_ack) begin
+      fail("an alarm on the acknowledge needs a register access");
+      droop_armed = 1'b0;
+    end
+    lead = droop_lead(cycles + 1);
+    fork
+      droop_fire(lead + cycles + 1);
+      begin
+        repeat (lead) @(negedge clk);
+        reset_body(cycles, first_addr, want, mask);
+      end
+    join
+    droop_armed = 1'b0;
+  endtask
+
+  task automatic reset_body(int cycles, logic [13:0] first_addr, logic [31:0] want, logic [31:0] mask);
     logic [31:0] value;
     #(period_ns * (0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0));
     rst_n = 1'b0;
@@ -600,12 +716,12 @@ module afs_tb;
 
     // The request is up before the synchronizer lets go, so it starts in the
     // first cycle after the reset.
-    reg_read(ADDR_ID, value, 12);
-    if (value != ID_VALUE)
-      fail($sformatf("ID reads %08h in the first access after rst_n", value));
+    reg_read(first_addr, value, 12);
+    first_access(value, first_addr, want, mask, "rst_n");
   endtask
 
-  task automatic pulse_soft_reset(int cycles);
+  task automatic pulse_soft_reset(int cycles, logic [13:0] first_addr = ADDR_ID, logic [31:0] want = ID_VALUE,
+                                  logic [31:0] mask = '1);
     logic [31:0] value;
     reset_events++;
     reg_write(ADDR_CONTROL, 32'd1);
@@ -613,9 +729,8 @@ module afs_tb;
     repeat (cycles) @(negedge clk);
     soft_active = 1'b0;
     reg_write(ADDR_CONTROL, 32'd0);
-    reg_read(ADDR_ID, value);
-    if (value != ID_VALUE)
-      fail($sformatf("ID reads %08h in the first access after the soft reset", value));
+    reg_read(first_addr, value);
+    first_access(value, first_addr, want, mask, "the soft reset");
   endtask
 
   // SCRIPT
@@ -645,6 +760,10 @@ module afs_tb;
       if (line.len() == 0 || line.substr(0, 0) == "#")
         continue;
       void'($sscanf(line, "%s", command));
+      if (droop_armed && !(command inside {"read", "write", "accept", "swap_info", "reset"})) begin
+        fail($sformatf("alarm armed before %s, which has no anchor", command));
+        droop_armed = 1'b0;
+      end
 
       case (command)
         "map": begin
@@ -669,12 +788,12 @@ module afs_tb;
 
         "write": begin
           void'($sscanf(line, "write %h %h", address, data));
-          reg_write(address[13:0], data);
+          timed_access(1'b1, address[13:0], data, value);
         end
 
         "read": begin
           void'($sscanf(line, "read %h %h %h", address, data, mask));
-          reg_read(address[13:0], value);
+          timed_access(1'b0, address[13:0], 32'd0, value);
           if ((value & mask) !== data)
             fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value, data, mask));
         end
@@ -767,13 +886,48 @@ module afs_tb;
         end
 
         "soft_reset": begin
-          void'($sscanf(line, "soft_reset %d", a));
-          pulse_soft_reset(a);
+          if ($sscanf(line, "soft_reset %d %h %h %h", a, address, data, mask) == 4)
+            pulse_soft_reset(a, address[13:0], data, mask);
+          else
+            pulse_soft_reset(a);
         end
 
         "reset": begin
-          void'($sscanf(line, "reset %d", a));
-          pulse_reset(a);
+          if ($sscanf(line, "reset %d %h %h %h", a, address, data, mask) == 4)
+            pulse_reset(a, address[13:0], data, mask);
+          else
+            pulse_reset(a);
+        end
+
+        "swap_info": begin
+          void'($sscanf(line, "swap_info %d %h %h", a, data, mask));
+          handshake(1'b1, a, data, mask);
+        end
+
+        "droop_at": begin
+          void'($sscanf(line, "droop_at %d %d", a, b));
+          droop_armed = 1'b1;
+          droop_on_ack = 1'b0;
+          droop_offset = a;
+          droop_length = b;
+        end
+
+        "droop_ack": begin
+          void'($sscanf(line, "droop_ack %d", b));
+          droop_armed = 1'b1;
+          droop_on_ack = 1'b1;
+          droop_length = b;
+        end
+
+        "alarm": begin
+          void'($sscanf(line, "alarm %d", a));
+          alarm_check = 1'b1;
+          sensor_alarm = a[0];
+        end
+
+        "pulse": begin
+          void'($sscanf(line, "pulse %d", a));
+          alarm_pulse(0, a);
         end
 
         "watchdog": begin
@@ -809,6 +963,7 @@ module afs_tb;
   // MAIN
   initial begin : main
     string test;
+    string cases;
     int    seed;
     int    file;
     string line;
@@ -818,7 +973,10 @@ module afs_tb;
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
 
-    file = $fopen({"tests/cases/", test, ".txt"}, "r");
+    // The ECO's bench runs from the project's root on the patched copy's cases.
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    file = $fopen({cases, test, ".txt"}, "r");
     if (file == 0) begin
       $display("ERROR: no case file for test %s", test);
       $display("BENCH FAIL");
diff --git a/tests/cases/sensor.txt b/tests/cases/sensor.txt
index da94a4f..2db0aaf 100644
--- a/tests/cases/sensor.txt
+++ b/tests/cases/sensor.txt
@@ -39,10 +39,192 @@ wait_cycles 145
 sensor_check
 wait_accepted 1
 list_check
+read 0008 00000008 ffffffff
+read 000b 00030002 ffffffff
 sensor -1 1023 255 1
 wait_cycles 90
 sensor_check
 sensor -1 0 0 1
 wait_cycles 90
 sensor_check
+# droop records
+alarm 0
+af_mode 0 50
+write 0002 00000001
+map 1 1
+paint 100 0 179 0 1 1 1 1 -20 0 0 36
+map 2 2
+paint 100 0 179 0 1 1 1 1 -20 0 0 36
+paint 620 0 699 0 1 1 1 1 -8 0 0 36
+map 3 3
+paint 100 0 179 0 1 1 1 1 -20 0 0 36
+paint 620 0 699 0 1 1 1 1 -8 0 0 36
+paint 1140 0 1219 0 1 1 1 1 4 0 0 36
+wait_cycles 4
+write 0008 00000008
+read 0008 00000000 ffffffff
+# reads and clears of DROOP_SEEN against single-edge alarms
+send 1 1 0 3 0
+expect 01ca400022fec00000059864 1 0
+rec 00000000011727d80005000000059864
+droop_at 0 1
+read 0008 00000000 ffffffff
+read 0008 00000008 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_at -1 1
+read 0008 00000008 ffffffff
+write 0008 00000007
+read 0008 00000008 ffffffff
+droop_at -2 1
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_at -1 1
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_at 0 1
+write 0008 00000008
+read 0008 00000008 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_at 1 1
+write 0008 00000008
+read 0008 00000008 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_at -3 3
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_at -3 4
+write 0008 00000008
+read 0008 00000008 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+droop_ack 1
+write 0008 00000008
+read 0008 00000008 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+wait_af_valid
+swap_info -1 00030002 ffffffff
+read 000b 01020001 ffffffff
+# alarms in the handshake cycle and the cycle before
+send 2 1 0 3 0
+expect 024a400022fec00000059864 2 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+wait_af_valid
+droop_at 0 1
+accept
+read 000b 02010002 ffffffff
+send 3 1 0 3 0
+expect 034a400022fec00000059864 3 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+rec 00000000093720080005000000261c74
+wait_af_valid
+swap_info -1 02010002 ffffffff
+read 000b 03020003 ffffffff
+send 1 1 0 3 0
+expect 044a400022fec00000059864 1 0
+rec 00000000011727d80005000000059864
+wait_af_valid
+droop_at -1 1
+accept
+read 000b 04030001 ffffffff
+send 2 1 0 3 0
+expect 054a400022fec00000059864 2 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+wait_af_valid
+swap_info 0 05000002 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+# shortest alarm that is always recorded, then one merged by the clear
+send 3 1 0 3 0
+expect 064a400022fec00000059864 3 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+rec 00000000093720080005000000261c74
+wait_row 0
+pulse 2
+read 0008 00000008 ffffffff
+read 000b 05000002 ffffffff
+wait_af_valid
+accept
+read 000b 06030003 ffffffff
+send 1 1 0 3 0
+expect 074a400022fec00000059864 1 0
+rec 00000000011727d80005000000059864
+wait_row 0
+pulse 2
+wait_cycles 3
+write 0008 00000008
+read 0008 00000000 ffffffff
+wait_af_valid
+accept
+read 000b 07020001 ffffffff
+read 0008 00000000 ffffffff
+# soft reset cuts a frame that saw the alarm
+send 2 1 0 0 0
+wait_row 0
+wait_cycles 100
+pulse 2
+wait_cycles 20
+read 0008 00000008 ffffffff
+soft_reset 10 0008 00000008 ffffffff
+read 000b 07020001 ffffffff
+wait_idle
+send 3 1 0 3 0
+expect 00c2400022fec00000059864 3 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+rec 00000000093720080005000000261c74
+wait_af_valid
+accept
+read 000b 00030003 ffffffff
+# rst_n in mid-frame, the alarm quiet around it
+send 1 1 0 0 0
+wait_row 0
+wait_cycles 100
+pulse 2
+wait_cycles 50
+reset 5 0008 00000000 ffffffff
+read 000b 00000000 ffffffff
+wait_idle
+write 0002 00000001
+send 2 1 0 3 0
+expect 00c2400022fec00000059864 2 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+wait_af_valid
+accept
+read 000b 00010002 ffffffff
+# alarm across rst_n, ending in the cycle before its last and in its last
+droop_at -12 12
+reset 6 000b 00000000 ffffffff
+read 0008 00000000 ffffffff
+write 0002 00000001
+send 3 1 0 3 0
+expect 00c2400022fec00000059864 3 0
+rec 00000000011727d80005000000059864
+rec 00000000052727f0000500000015da6c
+rec 00000000093720080005000000261c74
+wait_af_valid
+accept
+read 000b 00010003 ffffffff
+droop_at -12 13
+reset 6 0008 00000008 ffffffff
+read 000b 00000000 ffffffff
+write 0002 00000001
+send 1 1 0 3 0
+expect 00c2400022fec00000059864 1 0
+rec 00000000011727d80005000000059864
+wait_af_valid
+accept
+read 000b 00030001 ffffffff
+write 0008 00000008
+read 0008 00000000 ffffffff
+read 0009 00000000 ffffffff
+read 000a 00000001 ffffffff
 end
