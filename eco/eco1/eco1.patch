Change eco1 on release 1.1: STATUS[6] LBT_LAST and metal revision 1 in ID. RTL, reference model,
testbench (new run lbt_last) and the lbt vectors that the model writes; applied with patch -p1
to a copy of the sources by make eco1-src.

diff --git a/design.json b/design.json
index 22539d8..93da1ec 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=dsb25", "+test=cw", "+test=hop", "+test=protocol", "+test=lbt", "+test=listen", "+test=tables", "+test=resets"]
+    "plusargs": ["+test=workload", "+test=dsb25", "+test=cw", "+test=hop", "+test=protocol", "+test=lbt", "+test=listen", "+test=tables", "+test=resets", "+test=lbt_last"]
   },
   "spec": "doc/spec.rst",
   "model": "model/txdfe.py",
diff --git a/model/regs.py b/model/regs.py
index 2312901..45adfe9 100644
--- a/model/regs.py
+++ b/model/regs.py
@@ -7,7 +7,7 @@ synchronizer. write_word() and read_word() reach the register file directly,
 as if a handshake had completed, for models that skip the APB crossing.
 """
 
-ID_VALUE = 0x7DFE0100
+ID_VALUE = 0x7DFE0101
 
 REG_ID = 0
 REG_CTRL = 1
@@ -121,6 +121,7 @@ class Regs:
         self.wait_cap = 0
         self.events = 0
         self.cap_done_last = 0
+        self.lbt_last = 0
         self.arm_pending = 0
         self.cfg = dict(CONFIG_RESET)
 
@@ -163,7 +164,7 @@ class Regs:
         if word == REG_STATUS:
             return ((status["state"] & 7) | ((status["hop_pending"] & 1) << 3)
                     | ((status["cap_busy"] & 1) << 4) | ((status["cap_done"] & 1) << 5)
-                    | ((status["channel"] & 63) << 8))
+                    | (self.lbt_last << 6) | ((status["channel"] & 63) << 8))
         if word == REG_EVENTS:
             return self.events
         if word == REG_PIE0:
@@ -310,6 +311,14 @@ class Regs:
             self.events = (self.events & ~clear & 31) | raised
             self.cap_done_last = i["cap_done"] & 1
 
+        # result of the last listen
+        if srst:
+            self.lbt_last = 0
+        elif i["lbt_busy"] & 1:
+            self.lbt_last = 1
+        elif i["lbt_clear"] & 1:
+            self.lbt_last = 0
+
         # arm follows the CAPTURE write
         if srst:
             self.cap_arm = 0
diff --git a/rtl/regs.sv b/rtl/regs.sv
index fe4cbac..7a80e22 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -76,7 +76,7 @@ module regs #(
   input  logic        cap_rvalid
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h7DFE_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7DFE_0101;
 
   // register word numbers, byte offset / 4
   localparam logic [4:0] REG_ID      = 5'd0;
@@ -409,6 +409,19 @@ module regs #(
     end
   end
 
+  // result of the last listen
+  logic lbt_last;
+
+  always_ff @(posedge clk) begin
+    if (srst) begin
+      lbt_last <= 1'b0;
+    end else if (lbt_busy) begin
+      lbt_last <= 1'b1;
+    end else if (lbt_clear) begin
+      lbt_last <= 1'b0;
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -422,7 +435,7 @@ module regs #(
       case (word)
         REG_ID:      read_value = ID_VALUE;
         REG_CTRL:    read_value = {29'd0, cfg_hop_en, cfg_lbt_en, cfg_pr_ask};
-        REG_STATUS:  read_value = {18'd0, channel, 2'd0, cap_done, cap_busy, hop_pending, state};
+        REG_STATUS:  read_value = {18'd0, channel, 1'b0, lbt_last, cap_done, cap_busy, hop_pending, state};
         REG_EVENTS:  read_value = {27'd0, events};
         REG_PIE0:    read_value = {cfg_delim, cfg_pw, cfg_data1, cfg_tari};
         REG_PIE1:    read_value = {6'd0, cfg_trcal, 7'd0, cfg_rtcal};
diff --git a/tb/txdfe_tb.sv b/tb/txdfe_tb.sv
index 0a7eca0..fe60798 100644
--- a/tb/txdfe_tb.sv
+++ b/tb/txdfe_tb.sv
@@ -43,7 +43,7 @@ module txdfe_tb;
   localparam logic [13:0] A_CAPTURE_BUF = 14'h1000;
   localparam logic [13:0] A_LUT = 14'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h7DFE0100;
+  localparam logic [31:0] ID_VALUE = 32'h7DFE0101;
 
   localparam int ST_OFF = 0;
   localparam int ST_LISTEN = 1;
@@ -57,6 +57,7 @@ module txdfe_tb;
   localparam int EV_LBT_CLEAR = 2;
   localparam int EV_HOP_DONE = 3;
   localparam int EV_CAP_DONE = 4;
+  localparam int STATUS_LBT_LAST = 6;
 
   // stimulus and expected-output opcodes of tests/gen_cases.py
   localparam logic [7:0] OP_END = 8'h00;
@@ -1104,15 +1105,19 @@ module txdfe_tb;
   endtask
 
   // reference vectors
+  // A patched copy of the project keeps its own vectors, which +cases names.
   task automatic load_case(string name);
     string path;
-    path = {"tests/cases/", name, "_stim.hex"};
+    string folder;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    path = {folder, "/", name, "_stim.hex"};
     for (int n = 0; n < STIM_DEPTH; n++)
       stim_mem[n] = 72'd0;
     for (int n = 0; n < EXP_DEPTH; n++)
       exp_mem[n] = 72'd0;
     $readmemh(path, stim_mem);
-    path = {"tests/cases/", name, "_exp.hex"};
+    path = {folder, "/", name, "_exp.hex"};
     $readmemh(path, exp_mem);
   endtask
 
@@ -2466,6 +2471,398 @@ module txdfe_tb;
     apb_check(A_ID, ID_VALUE, "ID after test mode");
   endtask
 
+  // LBT_LAST: the result of the last completed listen, in STATUS[6]. With
+  // a window of one sample and the ADC at zero, THRESH 0 makes every listen
+  // busy and THRESH 0xFFFFFFFF every listen clear.
+  localparam int LBT_LISTEN = (16 + 1) * 128;
+  localparam logic [31:0] LBT_CH_BASE = 32'h0203_0405;
+  localparam logic [31:0] LBT_CH_STEP = 32'h0001_0203;
+  localparam logic [5:0] LBT_CHANNEL = 6'd45;
+  // Sweeps of a write to EVENTS: the write starts at an apb_clk fall,
+  // counted from the carrier request, and each attempt moves the request
+  // within an apb_clk period. The busy result comes 2213 dsp_clk cycles
+  // after the request and the clear result of the next listen 2212 cycles
+  // later; the writes of a sweep span four apb_clk periods around each.
+  localparam int SWEEP_BINS = 8;
+  localparam int SWEEP_FALLS = 4;
+  localparam int SWEEP_BUSY_FALL = 829;
+  localparam int SWEEP_CLEAR_FALL = 1660;
+
+  realtime     apb_fall_time;
+  int unsigned apb_falls;
+
+  always @(negedge apb_clk) begin
+    apb_fall_time = $realtime;
+    apb_falls++;
+  end
+
+  // the next access starts at apb_clk fall number fall
+  task automatic wait_apb_fall(int unsigned fall, string what);
+    if (apb_falls >= fall)
+      fail($sformatf("%s: apb_clk fall %0d already passed", what, fall));
+    wait (apb_falls >= fall - 1);
+  endtask
+
+  task automatic lbt_setup(logic [31:0] threshold);
+    apb_write(A_CTRL, 32'h2);
+    apb_write(A_EDGE, 32'h0000_0004);
+    apb_write(A_CH_BASE, LBT_CH_BASE);
+    apb_write(A_CH_STEP, LBT_CH_STEP);
+    apb_write(A_HOP, 32'h0);
+    apb_write(A_DWELL, 32'hFFFF_FFFF);
+    apb_write(A_LISTEN, 32'd1);
+    apb_write(A_THRESH, threshold);
+    apb_write(A_CAPTURE, 32'h0);
+    apb_write(A_HOP_LIST, {26'd0, LBT_CHANNEL});
+  endtask
+
+  task automatic check_lbt_last(bit expected, string what);
+    logic [31:0] status;
+    apb_read(A_STATUS, status);
+    if (status[STATUS_LBT_LAST] !== expected)
+      fail($sformatf("%s: STATUS %h, LBT_LAST (STATUS[6]) %b, expected %b",
+                     what, status, status[STATUS_LBT_LAST], expected));
+  endtask
+
+  task automatic wait_lbt_event(int bit_index, string what);
+    logic [31:0] events;
+    for (int polls = 0; polls < 4 * LBT_LISTEN / 32; polls++) begin
+      apb_read(A_EVENTS, events);
+      if (events[bit_index])
+        return;
+      wait_dsp(32);
+    end
+    fail($sformatf("%s: EVENTS.%s not set", what, bit_index == EV_LBT_BUSY ? "LBT_BUSY" : "LBT_CLEAR"));
+  endtask
+
+  task automatic carrier_off(string what);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b0;
+    wait_state(ST_OFF, 8000, what);
+  endtask
+
+  // two listens between host reads
+  task automatic lbt_two_listens();
+    logic [31:0] events;
+
+    // busy, then clear
+    apb_write(A_THRESH, 32'h0);
+    apb_write(A_EVENTS, 32'h1F);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_dsp(3 * LBT_LISTEN / 2);
+    apb_write(A_THRESH, 32'hFFFF_FFFF);
+    wait_dsp(2 * LBT_LISTEN);
+    apb_read(A_EVENTS, events);
+    if (events[EV_LBT_CLEAR:EV_LBT_BUSY] !== 2'b11)
+      fail($sformatf("EVENTS %h after a busy and a clear listen", events));
+    check_lbt_last(1'b0, "a busy listen, then a clear one, no read between");
+    carrier_off("carrier off after two listens");
+
+    // clear, then busy
+    apb_write(A_EVENTS, 32'h1F);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_dsp(3 * LBT_LISTEN / 2);
+    apb_write(A_THRESH, 32'h0);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b0;
+    // back in OFF after the wake, the ramp and 2576 flush cycles; a request
+    // that came earlier would keep the carrier in CW
+    wait_dsp(4000);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_dsp(3 * LBT_LISTEN / 2);
+    apb_read(A_EVENTS, events);
+    if (events[EV_LBT_CLEAR:EV_LBT_BUSY] !== 2'b11)
+      fail($sformatf("EVENTS %h after a clear and a busy listen", events));
+    check_lbt_last(1'b1, "a clear listen, then a busy one, no read between");
+    carrier_off("carrier off after two listens");
+  endtask
+
+  // collision sweeps
+  realtime sweep_busy_delta [SWEEP_BINS * SWEEP_FALLS];
+  bit      sweep_busy_kept [SWEEP_BINS * SWEEP_FALLS];
+  realtime sweep_clear_delta [SWEEP_BINS * SWEEP_FALLS];
+  bit      sweep_clear_kept [SWEEP_BINS * SWEEP_FALLS];
+
+  task automatic lbt_collision(int attempt);
+    realtime     bin_from;
+    realtime     lead;
+    int unsigned carrier_falls;
+    int          step;
+    logic [31:0] events;
+    logic [31:0] status;
+    int          tries;
+    apb_write(A_THRESH, 32'h0);
+
+    // carrier request at a dsp_clk fall whose lead on the next apb_clk fall
+    // lies in this attempt's bin, so that the writes step by a fraction of
+    // a dsp_clk cycle over the attempts. A bin is 0.1 ns wider than an
+    // eighth of the period, since the leads of eight successive dsp_clk falls
+    // lie up to 2.554 ns apart.
+    bin_from = apb_period_ns * 1ns * (attempt % SWEEP_BINS) / SWEEP_BINS;
+    tries = 0;
+    forever begin
+      @(negedge dsp_clk);
+      lead = apb_fall_time + apb_period_ns * 1ns - $realtime;
+      if (lead >= bin_from && lead < bin_from + apb_period_ns * 1ns / SWEEP_BINS + 0.1ns)
+        break;
+      tries++;
+      if (tries > 4 * SWEEP_BINS) begin
+        fail($sformatf("collision %0d: no dsp_clk fall in its bin", attempt));
+        break;
+      end
+    end
+    ctl_carrier_on = 1'b1;
+    carrier_falls = apb_falls;
+    step = attempt / SWEEP_BINS;
+
+    // write against the busy result
+    wait_apb_fall(carrier_falls + SWEEP_BUSY_FALL + step, "write against the busy result");
+    sweep_busy_delta[attempt] = lead + apb_period_ns * 1ns * (SWEEP_BUSY_FALL + step - 1);
+    apb_write(A_EVENTS, 32'h6);
+    apb_read(A_EVENTS, events);
+    apb_read(A_STATUS, status);
+    sweep_busy_kept[attempt] = events[EV_LBT_BUSY];
+    if (events[EV_LBT_CLEAR])
+      fail($sformatf("collision %0d: EVENTS %h, LBT_CLEAR still set after its write", attempt, events));
+    if (status[STATUS_LBT_LAST] !== 1'b1)
+      fail($sformatf("collision %0d: STATUS %h after a busy listen met a write to EVENTS, LBT_LAST %b, expected 1",
+                     attempt, status, status[STATUS_LBT_LAST]));
+    apb_write(A_THRESH, 32'hFFFF_FFFF);
+
+    // write against the clear result
+    wait_apb_fall(carrier_falls + SWEEP_CLEAR_FALL + step, "write against the clear result");
+    sweep_clear_delta[attempt] = lead + apb_period_ns * 1ns * (SWEEP_CLEAR_FALL + step - 1);
+    apb_write(A_EVENTS, 32'h6);
+    apb_read(A_EVENTS, events);
+    apb_read(A_STATUS, status);
+    sweep_clear_kept[attempt] = events[EV_LBT_CLEAR];
+    if (events[EV_LBT_BUSY])
+      fail($sformatf("collision %0d: EVENTS %h, LBT_BUSY still set after its write", attempt, events));
+    if (status[STATUS_LBT_LAST] !== 1'b0)
+      fail($sformatf("collision %0d: STATUS %h after a clear listen met a write to EVENTS, LBT_LAST %b, expected 0",
+                     attempt, status, status[STATUS_LBT_LAST]));
+    carrier_off("carrier off after a collision");
+  endtask
+
+  // The event bit stays set for every write up to the one in the event's
+  // cycle and is cleared by every later write. Writes less than a dsp_clk
+  // cycle apart on either side of that edge show that one met the event.
+  task automatic check_sweep(ref realtime delta [SWEEP_BINS * SWEEP_FALLS], ref bit kept [SWEEP_BINS * SWEEP_FALLS],
+                             input string what);
+    realtime last_kept;
+    realtime first_cleared;
+    bit      any_kept;
+    bit      any_cleared;
+    any_kept = 1'b0;
+    any_cleared = 1'b0;
+    for (int a = 0; a < SWEEP_BINS * SWEEP_FALLS; a++) begin
+      if (kept[a] && (!any_kept || delta[a] > last_kept)) begin
+        last_kept = delta[a];
+        any_kept = 1'b1;
+      end
+      if (!kept[a] && (!any_cleared || delta[a] < first_cleared)) begin
+        first_cleared = delta[a];
+        any_cleared = 1'b1;
+      end
+    end
+    if (!any_kept || !any_cleared)
+      fail($sformatf("%s: every write %s the event bit; the sweep missed the listen end",
+                     what, any_kept ? "kept" : "cleared"));
+    else if (last_kept > first_cleared)
+      fail($sformatf("%s: a write %0.3f ns after the carrier request cleared the event bit, a later one at %0.3f ns kept it",
+                     what, first_cleared / 1ns, last_kept / 1ns));
+    else if (first_cleared - last_kept >= dsp_period_ns * 1ns)
+      fail($sformatf("%s: writes at %0.3f and %0.3f ns are a dsp_clk cycle apart or more; none is known to meet the event",
+                     what, last_kept / 1ns, first_cleared / 1ns));
+    else
+      note($sformatf("%s: writes up to %0.3f ns after the carrier request keep the event bit, from %0.3f ns clear it",
+                     what, last_kept / 1ns, first_cleared / 1ns));
+  endtask
+
+  // every register, FIR_COEF and HOP_LIST word after distinctive writes;
+  // the table words at the low word addresses of ID and STATUS carry bits 0
+  // and 6 in both values over the two passes
+  task automatic check_register_map(bit lbt_last, logic [5:0] channel, logic [31:0] fcw, string what);
+    logic [31:0] value [16];
+    logic [31:0] events;
+    logic [31:0] expected;
+    logic [31:0] table_value;
+    apb_read(A_EVENTS, events);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int r = 1; r < 16; r++) begin
+        value[r] = 32'h6B94_C21E ^ (r * 32'h0F1E_2D3C);
+        if (pass == 1)
+          value[r] = ~value[r];
+      end
+      value[15] = value[15] & ~32'h100;
+      apb_write(A_CTRL, value[1]);
+      apb_write(A_EVENTS, value[3]);
+      apb_write(A_PIE0, value[4]);
+      apb_write(A_PIE1, value[5]);
+      apb_write(A_EDGE, value[6]);
+      apb_write(A_CH_BASE, value[8]);
+      apb_write(A_CH_STEP, value[9]);
+      apb_write(A_HOP, value[10]);
+      apb_write(A_DWELL, value[11]);
+      apb_write(A_LISTEN, value[12]);
+      apb_write(A_THRESH, value[13]);
+      apb_write(A_CAPTURE, value[15]);
+      for (int n = 0; n < 32; n++) begin
+        table_value = 32'hA5C3_5A3C ^ (n * 32'h0001_0407);
+        apb_write(A_FIR + 14'(4 * n), pass == 0 ? table_value : ~table_value);
+      end
+      for (int n = 0; n < 64; n++) begin
+        table_value = 32'h3C5A_C3A5 ^ (n * 32'h0101_0125);
+        apb_write(A_HOP_LIST + 14'(4 * n), pass == 0 ? table_value : ~table_value);
+      end
+
+      // registers
+      events = events & ~value[3];
+      apb_check(A_ID, ID_VALUE, {what, ": ID"});
+      apb_check(A_CTRL, value[1] & 32'h7, {what, ": CTRL"});
+      apb_check(A_STATUS, {18'd0, channel, 1'b0, lbt_last, 6'd0}, {what, ": STATUS"});
+      apb_check(A_EVENTS, events & 32'h1F, {what, ": EVENTS"});
+      apb_check(A_PIE0, value[4], {what, ": PIE0"});
+      apb_check(A_PIE1, value[5] & 32'h03FF_01FF, {what, ": PIE1"});
+      expected = {16'd0, value[6][15:8], 8'd0};
+      if (value[6][6:0] == 7'd0)
+        expected[6:0] = 7'd1;
+      else if (value[6][6:0] > 7'd64)
+        expected[6:0] = 7'd64;
+      else
+        expected[6:0] = value[6][6:0];
+      apb_check(A_EDGE, expected, {what, ": EDGE"});
+      apb_check(A_CH_BASE, value[8], {what, ": CH_BASE"});
+      apb_check(A_CH_STEP, value[9], {what, ": CH_STEP"});
+      apb_check(A_HOP, value[10] & 32'h3F, {what, ": HOP"});
+      apb_check(A_DWELL, value[11], {what, ": DWELL"});
+      apb_check(A_LISTEN, value[12] & 32'hFFFF, {what, ": LISTEN"});
+      apb_check(A_THRESH, value[13], {what, ": THRESH"});
+      apb_check(A_ENERGY, 32'h0, {what, ": ENERGY"});
+      apb_check(A_CAPTURE, value[15] & 32'h1F, {what, ": CAPTURE"});
+      apb_check(A_FCW, fcw, {what, ": FCW"});
+
+      // tables
+      for (int n = 0; n < 32; n++) begin
+        table_value = 32'hA5C3_5A3C ^ (n * 32'h0001_0407);
+        if (pass == 1)
+          table_value = ~table_value;
+        apb_check(A_FIR + 14'(4 * n), table_value & 32'hFFFF, {what, ": FIR_COEF"});
+      end
+      for (int n = 0; n < 64; n++) begin
+        table_value = 32'h3C5A_C3A5 ^ (n * 32'h0101_0125);
+        if (pass == 1)
+          table_value = ~table_value;
+        apb_check(A_HOP_LIST + 14'(4 * n), table_value & 32'h3F, {what, ": HOP_LIST"});
+      end
+    end
+  endtask
+
+  task automatic run_lbt_last();
+    logic [31:0] events;
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit          error;
+    int          waits;
+    bit          done;
+    logic [31:0] fcw;
+    fcw = LBT_CH_BASE + LBT_CHANNEL * LBT_CH_STEP;
+    load_basic_tables(16'h5040);
+    lbt_setup(32'h0);
+    check_lbt_last(1'b0, "after power-on");
+
+    // busy, then clear
+    apb_write(A_EVENTS, 32'h1F);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_lbt_event(EV_LBT_BUSY, "busy listen");
+    check_lbt_last(1'b1, "after a busy listen");
+    apb_write(A_EVENTS, 32'd1 << EV_LBT_BUSY);
+    apb_write(A_THRESH, 32'hFFFF_FFFF);
+    wait_lbt_event(EV_LBT_CLEAR, "clear listen after a busy one");
+    check_lbt_last(1'b0, "after a busy listen, then a clear one");
+    apb_check(A_EVENTS, 32'd1 << EV_LBT_CLEAR, "EVENTS after a busy listen, its clear, then a clear listen");
+    carrier_off("carrier off after a clear listen");
+    check_lbt_last(1'b0, "a clear listen, then the carrier through CW to OFF");
+
+    // clear, then busy; the next listen is cut off by the carrier request
+    apb_write(A_THRESH, 32'h0);
+    apb_write(A_EVENTS, 32'h1F);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_lbt_event(EV_LBT_BUSY, "busy listen after a clear one");
+    check_lbt_last(1'b1, "after a clear listen, then a busy one");
+    carrier_off("carrier off in a listen");
+    check_lbt_last(1'b1, "a busy listen, then one cut off by the carrier request");
+
+    lbt_two_listens();
+
+    // event and clear in one cycle
+    apb_write(A_THRESH, 32'h0);
+    for (int a = 0; a < SWEEP_BINS * SWEEP_FALLS; a++)
+      lbt_collision(a);
+    check_sweep(sweep_busy_delta, sweep_busy_kept, "EVENTS.LBT_BUSY against its clear");
+    check_sweep(sweep_clear_delta, sweep_clear_kept, "EVENTS.LBT_CLEAR against its clear");
+
+    // register map with LBT_LAST clear, then set
+    check_register_map(1'b0, LBT_CHANNEL, fcw, "register map, LBT_LAST clear");
+    lbt_setup(32'h0);
+    apb_write(A_EVENTS, 32'h1F);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_lbt_event(EV_LBT_BUSY, "busy listen before the register map");
+    carrier_off("carrier off in a listen");
+    check_register_map(1'b1, LBT_CHANNEL, fcw, "register map, LBT_LAST set");
+
+    // dsp reset alone in mid-listen, at its minimum length
+    lbt_setup(32'h0);
+    apb_write(A_EVENTS, 32'h1F);
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    wait_lbt_event(EV_LBT_BUSY, "busy listen before the dsp reset");
+    check_lbt_last(1'b1, "before the dsp reset");
+    wait_dsp(LBT_LISTEN / 2);
+    dsp_reset_pulse();
+    ctl_carrier_on = 1'b0;
+
+    // STATUS from the first cycle after the reset until the slave takes it
+    for (int k = 0; k < 40; k++) begin
+      apb_xfer(1'b0, A_STATUS, 32'd0, rdata, error, waits);
+      if (rdata[STATUS_LBT_LAST] !== 1'b0)
+        fail($sformatf("read %0d of STATUS after a dsp reset in mid-listen: %h, LBT_LAST set", k, rdata));
+      if (!error)
+        break;
+    end
+    if (error)
+      fail("STATUS reads still refused 40 transfers after a dsp reset in mid-listen");
+    else if (rdata !== 32'h0)
+      fail($sformatf("first STATUS read taken after a dsp reset in mid-listen: %h, expected 0", rdata));
+    check_lbt_last(1'b0, "after a dsp reset in mid-listen");
+
+    // cleared until the next listen completes
+    lbt_setup(32'h0);
+    check_lbt_last(1'b0, "after a dsp reset, configured again");
+    @(negedge dsp_clk);
+    ctl_carrier_on = 1'b1;
+    done = 1'b0;
+    for (int polls = 0; polls < 4 * LBT_LISTEN / 32 && !done; polls++) begin
+      apb_read(A_STATUS, status);
+      apb_read(A_EVENTS, events);
+      if (status[STATUS_LBT_LAST] && !events[EV_LBT_BUSY])
+        fail($sformatf("after a dsp reset: STATUS %h, LBT_LAST set before the next listen completed", status));
+      done = events[EV_LBT_BUSY];
+      if (!done)
+        wait_dsp(32);
+    end
+    if (!done)
+      fail("after a dsp reset: no listen completed");
+    check_lbt_last(1'b1, "after the first listen after a dsp reset");
+    carrier_off("carrier off after the dsp reset");
+  endtask
+
   // ---------------------------------------------------------------------
   initial begin
     errors = 0;
@@ -2473,6 +2870,7 @@ module txdfe_tb;
     cyc = 0;
     adc_count = 0;
     apb_abort = 1'b0;
+    apb_falls = 0;
     loose_n = 0;
     pd_taps = 2;
     hook_phase = 1'b0;
@@ -2500,6 +2898,7 @@ module txdfe_tb;
       "listen":   run_listen();
       "tables":   run_tables();
       "resets":   run_resets();
+      "lbt_last": run_lbt_last();
       default:    fail({"unknown run ", test_name});
     endcase
     wait_dsp(16);
diff --git a/tests/cases/lbt_exp.hex b/tests/cases/lbt_exp.hex
index b174a92..39e2e7a 100644
--- a/tests/cases/lbt_exp.hex
+++ b/tests/cases/lbt_exp.hex
@@ -2605,7 +2605,7 @@
 1400000023e6a1d1c5
 1700000023e6a1d1c5
 180000000000000000
-190000000800000500
+190000000800000540
 190000000c00000002
 19000000382d423025
 190000004003e75d72
@@ -3196,7 +3196,7 @@
 1400000023e6a1d1c5
 1700000023e6a1d1c5
 180000000000000000
-190000000800000500
+190000000800000540
 190000000c00000002
 19000000382d42795c
 190000004003e75d72
diff --git a/tests/unit/host/host_tb.sv b/tests/unit/host/host_tb.sv
index ef4c7ca..d803c79 100644
--- a/tests/unit/host/host_tb.sv
+++ b/tests/unit/host/host_tb.sv
@@ -158,7 +158,7 @@ module host_tb;
     repeat (10) @(posedge apb_clk);
 
     // reset values
-    check_read(14'h000, 32'h7DFE0100, 0);
+    check_read(14'h000, 32'h7DFE0101, 0);
     check_read(14'h004, 0, 0);
     check_read(14'h008, 32'h0000_210D, 0);
     check_read(14'h00C, 0, 0);
@@ -198,7 +198,7 @@ module host_tb;
     check_read(14'h2800, 0, 1);
     check_read(14'h3FFC, 0, 1);
     check_write(14'h1000, 32'h1, 1);
-    check_read(14'h000, 32'h7DFE0100, 0);
+    check_read(14'h000, 32'h7DFE0101, 0);
 
     // coefficients and hop list
     check_write(14'h0FC, 32'hFFFF_8001, 0);
@@ -295,7 +295,7 @@ module host_tb;
         $display("BENCH FAIL: dsp reset at %0d left CH_STEP %h err %b", offset, r, e);
         errors++;
       end
-      check_read(14'h000, 32'h7DFE0100, 0);
+      check_read(14'h000, 32'h7DFE0101, 0);
     end
 
     // APB reset in mid-write (8 apb edges): no other word changes, next read is its own
@@ -335,7 +335,7 @@ module host_tb;
         end
         check_read(14'h408, 32'h3333, 0);
       end
-      check_read(14'h000, 32'h7DFE0100, 0);
+      check_read(14'h000, 32'h7DFE0101, 0);
     end
 
     // back-to-back transfers
@@ -343,7 +343,7 @@ module host_tb;
     for (int k = 0; k < 40; k++) begin
       check_write(14'h020, 32'h100 + k, 0);
       check_read(14'h020, 32'h100 + k, 0);
-      check_read(14'h000, 32'h7DFE0100, 0);
+      check_read(14'h000, 32'h7DFE0101, 0);
       check_write(14'h400 + 4 * k, 32'h200 + k, 0);
       check_read(14'h400 + 4 * k, 32'h200 + k, 0);
       check_read(14'h0FC, 32'h8001, 0);
