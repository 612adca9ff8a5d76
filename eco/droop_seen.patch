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
