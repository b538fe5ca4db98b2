diff --git a/constraints/che_shift.sdc b/constraints/che_shift.sdc
index c966cca..190a8a6 100644
--- a/constraints/che_shift.sdc
+++ b/constraints/che_shift.sdc
@@ -1,13 +1,8 @@
 # che in scan shift: both clocks at 100 MHz.
 set che_mode shift
 
-# Test mode opens every clock gate and takes the resets from their ports. Scan enable is held on.
-# It feeds the flops of both clocks, and with its 5 ns shift budget against either clock its paths
-# into the other clock's flops can't meet the one-core-period bound that every crossing has.
-# It is static through each shift burst and changes only between bursts, under the tester's
-# control, so shift holds it at 1; capture paths are those of the func mode, and the scan-enable
-# tree is held to Liberty's slew and load limits.
-set_case_analysis 1 [get_ports scan_en]
+# Test mode opens every clock gate and takes the resets from their ports. Scan enable is timed
+# against both clocks, so the shift and capture paths both stand here.
 set_case_analysis 1 [get_ports test_mode]
 
 source [file join [file dirname [info script]] che_timing.tcl]
diff --git a/constraints/che_timing.tcl b/constraints/che_timing.tcl
index 2c42ec4..d851bbc 100644
--- a/constraints/che_timing.tcl
+++ b/constraints/che_timing.tcl
@@ -44,7 +44,7 @@ for {set chain 0} {$chain < 15} {incr chain} {
 if {$che_mode eq "shift"} {
     # Every port at half the shift period, against the clock of its interface or chain
     set core_inputs [concat [get_ports pilot_* -filter "direction == input"] \
-        [get_ports {est_ready tmr_* rst_n scan_en test_mode}] [get_ports $core_scan_in]]
+        [get_ports {est_ready tmr_* rst_n test_mode}] [get_ports $core_scan_in]]
     set core_outputs [concat [get_ports pilot_ready] [get_ports est_* -filter "direction == output"] \
         [get_ports $core_scan_out]]
     set apb_inputs [concat [get_ports apb_* -filter "direction == input"] [get_ports {presetn scan_in[15]}]]
@@ -57,6 +57,16 @@ if {$che_mode eq "shift"} {
     set_input_delay {*}$apb_ref -min 0 $apb_inputs
     set_output_delay {*}$apb_ref -max 5000 $apb_outputs
     set_output_delay {*}$apb_ref -min 0 $apb_outputs
+
+    # Scan enable switches between shift bursts and reaches the flops and clock gates of both
+    # clocks. Each of them takes it against its own clock, within the same budget, so the launch
+    # against the other clock is not a crossing and is cut.
+    set_input_delay {*}$core_ref -max 5000 [get_ports scan_en]
+    set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
+    set_input_delay {*}$apb_ref -max 5000 -add_delay [get_ports scan_en]
+    set_input_delay {*}$apb_ref -min 0 -add_delay [get_ports scan_en]
+    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
+    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
 } else {
     # Pilot stream
     set_input_delay {*}$core_ref -max 410 [get_ports pilot_* -filter "direction == input"]
diff --git a/design.json b/design.json
index 1d4bbcf..5103e78 100644
--- a/design.json
+++ b/design.json
@@ -83,6 +83,7 @@
       "+test=tracker",
       "+test=tracker +test_mode",
       "+test=starts",
+      "+test=held_start",
       "+test=power_up",
       "+test=power_up +presetn_first"
     ],
diff --git a/rtl/che.sv b/rtl/che.sv
index ddd59d3..81f1837 100644
--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -100,6 +100,7 @@ module che #(
   logic core_busy;
   logic init_busy;
   logic request_active;
+  logic start_hold;
 
   assign gate_test = scan_en || test_mode;
 
@@ -144,9 +145,9 @@ module che #(
   logic         core_hold_start;
   logic         hold_start;
 
-  // A start waits while the core side holds a command or an initialization, so that one seen
-  // before the start runs first.
-  assign hold_start = core_hold_start || request_active;
+  // A start waits while a command or an initialization is posted, on its way or running, so
+  // that one posted before the start runs first.
+  assign hold_start = core_hold_start || start_hold;
 
   // PRB records
   logic          prb_valid;
@@ -288,6 +289,7 @@ module che #(
     .cmd_rdata         (cmd_rdata),
     .init_busy         (init_busy),
     .request_active    (request_active),
+    .start_hold        (start_hold),
     .ev_start_dropped  (ev_start_dropped),
     .ev_start_rejected (ev_start_rejected),
     .ev_pilot_error    (ev_pilot_error),
diff --git a/rtl/che_regfile.sv b/rtl/che_regfile.sv
index 5ff2400..65445f4 100644
--- a/rtl/che_regfile.sv
+++ b/rtl/che_regfile.sv
@@ -35,6 +35,7 @@ module che_regfile #(
   input  logic [255:0] cmd_rdata,
   input  logic         init_busy,
   output logic         request_active,
+  output logic         start_hold,
 
   input  logic         ev_start_dropped,
   input  logic         ev_start_rejected,
@@ -62,6 +63,8 @@ module che_regfile #(
   logic         cmd_ack;
   logic [255:0] cmd_rdata_hold;
   logic [3:0]   event_toggle;
+  logic [3:0]   event_seen;
+  logic         queue_busy;
   logic         status_busy;
   logic         status_init_busy;
   logic         snap_req;
@@ -94,7 +97,9 @@ module che_regfile #(
     .cmd_wdata        (cmd_wdata_apb),
     .cmd_ack          (cmd_ack),
     .cmd_rdata        (cmd_rdata_hold),
+    .queue_busy       (queue_busy),
     .event_toggle     (event_toggle),
+    .event_seen       (event_seen),
     .status_busy      (status_busy),
     .status_init_busy (status_init_busy),
     .snap_req         (snap_req),
@@ -131,11 +136,14 @@ module che_regfile #(
     .cmd_rdata        (cmd_rdata),
     .init_busy        (init_busy),
     .request_active   (request_active),
+    .queue_busy       (queue_busy),
+    .start_hold       (start_hold),
     .events           ({ev_tag_error, ev_pilot_error, ev_start_rejected, ev_start_dropped}),
     .fe_busy          (fe_busy),
     .start_pending    (start_pending),
     .core_busy        (core_busy),
     .event_toggle     (event_toggle),
+    .event_seen       (event_seen),
     .status_busy      (status_busy),
     .status_init_busy (status_init_busy),
     .trk_latency_last (trk_latency_last),
diff --git a/rtl/che_regfile_apb.sv b/rtl/che_regfile_apb.sv
index 0cd142e..05d0a5e 100644
--- a/rtl/che_regfile_apb.sv
+++ b/rtl/che_regfile_apb.sv
@@ -38,9 +38,11 @@ module che_regfile_apb #(
   output logic [255:0] cmd_wdata,
   input  logic         cmd_ack,
   input  logic [255:0] cmd_rdata,
+  output logic         queue_busy,
 
   // events and levels (clk)
   input  logic [3:0]   event_toggle,
+  output logic [3:0]   event_seen,
   input  logic         status_busy,
   input  logic         status_init_busy,
 
@@ -314,6 +316,16 @@ module che_regfile_apb #(
     end
   end
 
+  // Tells the core that an operation is posted or on its way, so that a waiting start stays held
+  // in the gap between two operations, while the core side runs neither.
+  always_ff @(posedge pclk) begin
+    if (rst || core_reset) begin
+      queue_busy <= 1'b0;
+    end else begin
+      queue_busy <= cmd_pending_q || init_pending_q || inflight_q;
+    end
+  end
+
   always_ff @(posedge pclk) begin
     if (rst) begin
       cmd_older_q <= 1'b0;
@@ -375,6 +387,7 @@ module che_regfile_apb #(
   end
 
   assign event_new = event_s ^ event_seen_q;
+  assign event_seen = event_seen_q;
 
   // Counter snapshots. The mirror keeps its value through an APB reset, which the core side answers
   // by sending a snapshot again, and reads 0 after a core reset.
diff --git a/rtl/che_regfile_clk.sv b/rtl/che_regfile_clk.sv
index 87f6723..35bb6f2 100644
--- a/rtl/che_regfile_clk.sv
+++ b/rtl/che_regfile_clk.sv
@@ -41,6 +41,8 @@ module che_regfile_clk (
   input  logic [255:0] cmd_rdata,
   input  logic         init_busy,
   output logic         request_active,
+  input  logic         queue_busy,
+  output logic         start_hold,
 
   // events and levels
   input  logic [3:0]   events,
@@ -48,6 +50,7 @@ module che_regfile_clk (
   input  logic         start_pending,
   input  logic         core_busy,
   output logic [3:0]   event_toggle,
+  input  logic [3:0]   event_seen,
   output logic         status_busy,
   output logic         status_init_busy,
 
@@ -65,12 +68,14 @@ module che_regfile_clk (
   logic cfg_req_s;
   logic cmd_req_s;
   logic snap_ack_s;
+  logic queue_busy_s;
 
   che_sync2 u_sync_apb_ready (.clk(clk), .d(apb_ready), .q(apb_ready_s));
   che_sync2 u_sync_enable (.clk(clk), .d(enable_apb), .q(cfg_enable));
   che_sync2 u_sync_cfg_req (.clk(clk), .d(cfg_req), .q(cfg_req_s));
   che_sync2 u_sync_cmd_req (.clk(clk), .d(cmd_req), .q(cmd_req_s));
   che_sync2 u_sync_snap_ack (.clk(clk), .d(snap_ack), .q(snap_ack_s));
+  che_sync2 u_sync_queue_busy (.clk(clk), .d(queue_busy), .q(queue_busy_s));
 
   logic apb_reset;
 
@@ -183,9 +188,19 @@ module che_regfile_clk (
   end
 
   assign request_active = running_q;
+  assign start_hold = running_q || queue_busy_s;
 
-  // events, taken on their rising edge
+  // Each cycle with an event line high is one event, since the core raises a line in consecutive
+  // cycles for events in consecutive cycles. A toggle stays put until the APB side has seen it, and
+  // an event that comes meanwhile waits and is sent next; events of one kind then merge into one.
   logic [3:0] events_q;
+  logic [3:0] event_seen_s;
+  logic [3:0] event_waiting_q;
+  logic [3:0] event_send;
+
+  for (genvar i = 0; i < 4; i++) begin : g_event
+    che_sync2 u_sync_event_seen (.clk(clk), .d(event_seen[i]), .q(event_seen_s[i]));
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -195,11 +210,15 @@ module che_regfile_clk (
     end
   end
 
+  assign event_send = (events_q | event_waiting_q) & ~(event_toggle ^ event_seen_s);
+
   always_ff @(posedge clk) begin
     if (apb_reset) begin
       event_toggle <= '0;
+      event_waiting_q <= '0;
     end else if (!rst) begin
-      event_toggle <= event_toggle ^ (events & ~events_q);
+      event_toggle <= event_toggle ^ event_send;
+      event_waiting_q <= (event_waiting_q | events_q) & ~event_send;
     end
   end
 
diff --git a/tb/che_tb.sv b/tb/che_tb.sv
index 015e253..222b2a4 100644
--- a/tb/che_tb.sv
+++ b/tb/che_tb.sv
@@ -35,6 +35,10 @@ module che_tb;
   localparam int MEM_TRACKER = 2;
   localparam int MEM_TAPS = 3;
 
+  // state words after CTRL.init
+  localparam logic [255:0] INIT_BASIS = {128'b0, 32'h0000_7FFF, 64'b0, 32'h0000_7FFF};
+  localparam logic [255:0] INIT_TRACKER = {192'b0, 64'h0000_0100_0001_0000};
+
   // segment flags of info.hex
   localparam int FLAG_INIT = 0;
   localparam int FLAG_TAPS = 1;
@@ -48,6 +52,7 @@ module che_tb;
   localparam int FLAG_READ_LS = 9;
   localparam int FLAG_EITHER = 16;
   localparam int FLAG_WRITE_STATE = 17;
+  localparam int FLAG_HELD = 18;
 
   // start operations of starts.hex
   localparam int OP_START = 0;
@@ -253,6 +258,7 @@ module che_tb;
   logic [63:0] tracker_mem [2 * SUBBANDS];
   logic [138:0] ls_mem [32];
   logic [266:0] state_write_mem [16];
+  logic [266:0] held_mem [1];
 
   string segment_name = "";
   int pilot_count = 0;
@@ -364,6 +370,7 @@ module che_tb;
       string folder;
       folder = $sformatf("tests/cases/%s/%02d", case_name, number);
       segment_name = $sformatf("%s/%02d", case_name, number);
+      info_mem = '{default: '0};
       $readmemh({folder, "/info.hex"}, info_mem);
       pilot_count = info_mem[0];
       expect_count = info_mem[1];
@@ -390,6 +397,8 @@ module che_tb;
           fatal($sformatf("segment %s writes more state words than the bench holds", segment_name));
         $readmemh({folder, "/state.hex"}, state_write_mem, 0, int'(info_mem[21]) - 1);
       end
+      if (segment_flags[FLAG_HELD])
+        $readmemh({folder, "/held.hex"}, held_mem);
       if (segment_flags[FLAG_READ_STATE]) begin
         $readmemh({folder, "/basis.hex"}, basis_mem);
         $readmemh({folder, "/cov.hex"}, cov_mem);
@@ -823,7 +832,8 @@ module che_tb;
       late_jobs--;
     endtask
 
-    static task stream_begin();
+    // own_starts: the caller issues the segment's starts at cycles of its own
+    static task stream_begin(bit own_starts = 1'b0);
       pilot_pos = 0;
       est_pos = 0;
       starts_issued = 0;
@@ -839,9 +849,10 @@ module che_tb;
       // posted just before the first start, whose gap then counts from the MEM_CMD transfer
       if (segment_flags[FLAG_EARLY_TAP])
         post_tap_write();
-      fork
-        drive_starts(stream_number);
-      join_none
+      if (!own_starts)
+        fork
+          drive_starts(stream_number);
+        join_none
       if (segment_flags[FLAG_CONFIG_MID]) begin
         late_jobs++;
         fork
@@ -1818,6 +1829,317 @@ module che_tb;
       finish_run();
     endtask
 
+    // A streams while a basis write and an initialization are posted, with B waiting behind all three.
+    // B may begin only once both have run, so its estimates and its state updates come after both.
+    static task play_held(string case_name, int number);
+      logic [255:0] word;
+      logic [31:0] data;
+      logic [31:0] status;
+      bit write_first;
+      bit late;
+      int subband;
+      int a_pilots;
+      load_segment(case_name, number);
+      setup_segment();
+      write_first = info_mem[22][0];
+      late = info_mem[22][1];
+      subband = held_mem[0][263:256];
+      a_pilots = int'(start_mem[0][40:32]) * (start_mem[0][5] ? 12 : 6);
+      reg_write(MEM_ADDR, {21'b0, 3'(MEM_BASIS), 8'(subband)});
+      for (int i = 0; i < 8; i++)
+        reg_write(MEM_WDATA + 12'(4 * i), held_mem[0][32 * i +: 32]);
+
+      // A, then B two cycles later unless it comes after the posts
+      stream_begin(1'b1);
+      pulse_start(start_mem[0]);
+      starts_issued++;
+      if (!late) begin
+        pulse_start(start_mem[1]);
+        starts_issued++;
+      end
+
+      // both operations while A's pilots stream
+      clk_cycles(50 + random_below(40));
+      for (int i = 0; i < 2; i++) begin
+        if ((i == 0) == write_first)
+          reg_write(MEM_CMD, 2);
+        else
+          reg_write(CTRL, {30'b0, 1'b1, enabled});
+      end
+      if (late) begin
+        clk_cycles(10);
+        pulse_start(start_mem[1]);
+        starts_issued++;
+      end
+      if (pilot_pos >= a_pilots)
+        fatal($sformatf("%s: A's pilots had all gone before B and both operations were in place", segment_name));
+
+      stream_wait();
+      wait_command($sformatf("%s: basis write posted while A streamed", segment_name), status);
+      reg_read(CTRL, data);
+      if (data[1])
+        error($sformatf("%s: CTRL 0x%08h after B's last estimate, the initialization should have run",
+                        segment_name, data));
+      stream_end();
+
+      // B's updates must outlast both operations
+      mem_read(MEM_BASIS, subband, 8, word);
+      if (word === held_mem[0][255:0])
+        error($sformatf("%s: basis word %0d reads the word written while A streamed, so B's update is lost",
+                        segment_name, subband));
+      if (word === INIT_BASIS)
+        error($sformatf("%s: basis word %0d reads its initialization value, so B's update is lost", segment_name,
+                        subband));
+      mem_read(MEM_TRACKER, 2 * subband, 8, word);
+      if (word === INIT_TRACKER)
+        error($sformatf("%s: tracker word %0d reads its initialization value, so B's update is lost",
+                        segment_name, 2 * subband));
+      mem_read(MEM_COV, 6 * subband, 8, word);
+      if (word === 256'b0)
+        error($sformatf("%s: covariance word %0d reads its initialization value 0, so B's update is lost",
+                        segment_name, 6 * subband));
+    endtask
+
+    static task test_held_start();
+      int count;
+      bring_up();
+      segments_of("held_start", count);
+      for (int s = 0; s < count; s++) begin
+        load_segment("held_start", s);
+        if (segment_flags[FLAG_HELD])
+          play_held("held_start", s);
+        else
+          play_segment("held_start", s);
+      end
+      finish_run();
+    endtask
+
+    // two starts spacing cycles apart, the first sampled delay + 2 clk edges after a pclk edge
+    static task start_pair(input logic [127:0] entry, input int spacing, input int delay);
+      @(posedge pclk);
+      clk_cycles(delay);
+      pulse_start(entry);
+      clk_cycles(spacing - 1);
+      set_timer(entry, 1'b1);
+      @(posedge clk);
+      timer_idle();
+    endtask
+
+    // at least one event of the pair must reach its sticky bit
+    static task expect_event(input int bit_index, input string what, input int spacing, input int delay);
+      logic [31:0] status;
+      clk_cycles(200);
+      reg_read(STATUS, status);
+      if (!status[bit_index])
+        error($sformatf("%s %0d clk cycles apart, %0d cycles after a pclk edge: STATUS 0x%08h, bit %0d not set",
+                        what, spacing, delay, status, bit_index));
+      if ((status & STICKY & ~(32'h1 << bit_index)) != 0)
+        error($sformatf("%s %0d clk cycles apart, %0d cycles after a pclk edge: STATUS 0x%08h has other sticky bits",
+                        what, spacing, delay, status));
+      reg_write(STATUS, STICKY);
+    endtask
+
+    static task event_pairs();
+      logic [127:0] entry;
+      logic [31:0] status;
+      int count;
+
+      // rejected starts from idle
+      entry = '0;
+      entry[5] = 1'b1;
+      entry[3:0] = 4'b0011;
+      entry[56:48] = 9'd8;
+      for (int spacing = 1; spacing <= 6; spacing++)
+        for (int delay = 0; delay < 5; delay++) begin
+          start_pair(entry, spacing, delay);
+          expect_event(START_REJECTED, "two rejected starts", spacing, delay);
+          if (pilot_ready)
+            error("pilot_ready high after rejected starts from idle");
+        end
+      expect_reg(STATUS, 32'h1, 32'h0, "STATUS busy after rejected starts from idle");
+      expect_idle_ready = 1'b1;
+
+      // A holds the front end without pilots and B waits, so every later start is dropped
+      load_segment("event_pairs", 0);
+      setup_segment();
+      pulse_start(start_mem[0]);
+      set_timer(start_mem[1], 1'b1);
+      @(posedge clk);
+      timer_idle();
+      for (int spacing = 1; spacing <= 6; spacing++)
+        for (int delay = 0; delay < 5; delay++) begin
+          start_pair(start_mem[1], spacing, delay);
+          expect_event(START_DROPPED, "two dropped starts", spacing, delay);
+        end
+      stream_begin(1'b1);
+      starts_issued = start_count;
+      stream_end();
+
+      // two earlier tags, spacing pilots apart
+      segments_of("event_pairs", count);
+      for (int s = 1; s < count; s++) begin
+        load_segment("event_pairs", s);
+        setup_segment();
+        stream_begin(1'b1);
+        @(posedge pclk);
+        clk_cycles(info_mem[24]);
+        pulse_start(start_mem[0]);
+        starts_issued = start_count;
+        stream_wait();
+        reg_read(STATUS, status);
+        if (!status[TAG_ERROR])
+          error($sformatf("%s: two earlier tags %0d clk cycles apart, %0d cycles after a pclk edge: STATUS 0x%08h",
+                          segment_name, info_mem[23], info_mem[24], status));
+        stream_end();
+      end
+    endtask
+
+    // the start pin high in length consecutive clk cycles
+    static task start_run(input logic [127:0] entry, input int length);
+      set_timer(entry, 1'b1);
+      clk_cycles(length);
+      timer_idle();
+    endtask
+
+    static task clear_after(input int bit_index, input int wait_cycles, output longint done_cycle);
+      clk_cycles(wait_cycles);
+      reg_write(STATUS, 32'h1 << bit_index);
+      done_cycle = cycle;
+    endtask
+
+    // after: events of the run that came after the clear had completed
+    static task expect_run_event(input int bit_index, input string what, input int after);
+      logic [31:0] status;
+      $display("event run: %s, %0d after the clear completed", what, after);
+      if (after < 30)
+        error($sformatf("%s: only %0d events after the STATUS clear, too few to test it", what, after));
+      clk_cycles(200);
+      reg_read(STATUS, status);
+      if (!status[bit_index])
+        error($sformatf("%s: STATUS 0x%08h, bit %0d not set by the %0d events after its clear", what, status,
+                        bit_index, after));
+      if ((status & STICKY & ~(32'h1 << bit_index)) != 0)
+        error($sformatf("%s: STATUS 0x%08h has other sticky bits", what, status));
+      reg_write(STATUS, STICKY);
+      expect_reg(STATUS, STICKY, 32'h0, $sformatf("%s: sticky bits after write-1-to-clear", what));
+    endtask
+
+    // a start with tmr_n_prb = 0 in every cycle, start_rejected cleared after about a quarter of them
+    static task rejected_run(input int length, input int delay);
+      logic [127:0] entry;
+      longint first;
+      longint cleared;
+      string what;
+      entry = '0;
+      entry[5] = 1'b1;
+      entry[3:0] = 4'b0011;
+      entry[56:48] = 9'd8;
+      @(posedge pclk);
+      clk_cycles(delay);
+      first = cycle;
+      fork
+        start_run(entry, length);
+        clear_after(START_REJECTED, length / 4 + random_below(length / 8), cleared);
+      join
+      if (pilot_ready)
+        error("pilot_ready high after a run of rejected starts from idle");
+      what = $sformatf("%0d rejected starts from %0d clk cycles after a pclk edge", length, delay);
+      expect_run_event(START_REJECTED, what, int'(first + length - cleared));
+    endtask
+
+    // further starts while B waits, start_dropped cleared about halfway; with a negative delay the
+    // run starts with B itself in the cycle after A
+    static task dropped_run(input int length, input int delay);
+      longint first;
+      longint cleared;
+      string what;
+      if (delay >= 0) begin
+        @(posedge pclk);
+        clk_cycles(delay);
+      end
+      first = cycle;
+      fork
+        start_run(start_mem[1], length);
+        clear_after(START_DROPPED, length / 2 - random_below(length / 8), cleared);
+      join
+      if (delay >= 0)
+        what = $sformatf("%0d dropped starts from %0d clk cycles after a pclk edge", length, delay);
+      else
+        what = $sformatf("B, then %0d dropped starts", length - 1);
+      expect_run_event(START_DROPPED, what, int'(first + length - cleared));
+    endtask
+
+    // The bench offers length discarded pilots ahead of the segment's own, back to back from delay
+    // clk cycles after a pclk edge, and clears the bit when about half have been taken.
+    static task discarded_run(input int number, input bit earlier, input int delay);
+      logic [8:0] own_tag;
+      logic [8:0] tag;
+      int bit_index;
+      int length;
+      int clear_at;
+      int cleared;
+      longint first;
+      string kind;
+      string what;
+      load_segment("event_runs", number);
+      setup_segment();
+      length = 120 + random_below(201);
+      bit_index = earlier ? TAG_ERROR : PILOT_ERROR;
+      own_tag = {start_mem[0][15:11], start_mem[0][10:7]};
+      for (int i = pilot_count - 1; i >= 0; i--)
+        pilot_mem[i + length] = pilot_mem[i];
+      for (int i = 0; i < length; i++) begin
+        tag = earlier ? own_tag + 9'd256 + 9'(random_below(256)) : 9'(random32());
+        pilot_mem[i] = {tag[3:0], tag[8:4], earlier, random32(), random32(), random32()};
+      end
+      pilot_count += length;
+
+      // the symbol waits for its first pilot before the run begins
+      pulse_start(start_mem[0]);
+      clk_cycles(40);
+      @(posedge pclk);
+      clk_cycles(delay);
+      stream_begin(1'b1);
+      starts_issued = start_count;
+      first = cycle;
+
+      clear_at = length / 2 - 8 + random_below(16);
+      while (pilot_pos < clear_at)
+        @(posedge clk);
+      reg_write(STATUS, 32'h1 << bit_index);
+      cleared = pilot_pos;
+      while (pilot_pos < length)
+        @(posedge clk);
+      kind = earlier ? "an earlier tag" : "pilot_first 0";
+      what = $sformatf("%s: %0d pilots with %s from %0d clk cycles after a pclk edge, taken in %0d cycles",
+                       segment_name, length, kind, delay, cycle - first);
+      expect_run_event(bit_index, what, length - cleared);
+      stream_end();
+    endtask
+
+    static task event_runs();
+      // rejected starts from idle
+      for (int run = 0; run < 5; run++)
+        rejected_run(run == 0 ? 200 : 120 + random_below(201), run);
+      expect_reg(STATUS, 32'h1, 32'h0, "STATUS busy after runs of rejected starts from idle");
+      expect_idle_ready = 1'b1;
+
+      // A holds the front end without pilots and B waits, so every further start is dropped
+      load_segment("event_runs", 0);
+      setup_segment();
+      pulse_start(start_mem[0]);
+      dropped_run(121 + random_below(201), -1);
+      for (int run = 0; run < 5; run++)
+        dropped_run(120 + random_below(201), run);
+      stream_begin(1'b1);
+      starts_issued = start_count;
+      stream_end();
+
+      // pilot errors, then tag errors, while a symbol waits for its first pilot
+      for (int s = 1; s <= 10; s++)
+        discarded_run(s, s > 5, (s - 1) % 5);
+    endtask
+
   endclass
 
 
@@ -1930,8 +2252,14 @@ module che_tb;
         watchdog_ns = 4.0e5;
         Bench::bring_up();
         Bench::play_case("starts");
+        Bench::event_pairs();
+        Bench::event_runs();
         Bench::finish_run();
       end
+      "held_start": begin
+        watchdog_ns = 4.0e5;
+        Bench::test_held_start();
+      end
       "power_up": begin
         watchdog_ns = 4.0e5;
         Bench::test_power_up();
