--- a/tb/dunker_rm_tb.sv
+++ b/tb/dunker_rm_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [11:0] ADDR_STALE_DROP_COUNT = 12'h050;
   localparam logic [11:0] ADDR_RESULT_DROP_COUNT = 12'h054;
   localparam logic [11:0] ADDR_IGNORED_COUNT = 12'h058;
+  localparam logic [11:0] ADDR_WINDOW_PEAK = 12'h05C;
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h080;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h084;
   localparam logic [11:0] ADDR_BIST_CYCLES = 12'h088;
@@ -1123,6 +1124,7 @@
     register_names[ADDR_STALE_DROP_COUNT[11:2]] = "STALE_DROP_COUNT";
     register_names[ADDR_RESULT_DROP_COUNT[11:2]] = "RESULT_DROP_COUNT";
     register_names[ADDR_IGNORED_COUNT[11:2]] = "IGNORED_COUNT";
+    register_names[ADDR_WINDOW_PEAK[11:2]] = "WINDOW_PEAK";
     register_names[ADDR_BIST_CTRL[11:2]] = "BIST_CTRL";
     register_names[ADDR_BIST_STATUS[11:2]] = "BIST_STATUS";
     register_names[ADDR_BIST_CYCLES[11:2]] = "BIST_CYCLES";
@@ -1429,6 +1431,7 @@
   task automatic test_workload();
     int          length;
     logic [31:0] status;
+    logic [31:0] peak;
     phase = "workload";
     if (!$value$plusargs("cycles=%d", length))
       length = 20000;
@@ -1446,6 +1449,10 @@
     if (status[15:8] == 0 || int'(status[22:16]) < WINDOW_DEPTH || int'(status[22:16]) > SLOTS)
       fail($sformatf("STATUS shows %0d records queued and %0d in the window at the sustained rate",
                      status[15:8], status[22:16]));
+
+    // with a round trip of 150 cycles every slot fills before the first response
+    reg_read(ADDR_WINDOW_PEAK, peak);
+    check_value("WINDOW_PEAK halfway", peak, SLOTS);
     while (edge_count < stretch_start + stretch_length + 2)
       @(posedge clk_core);
     gen_limit = record_count;
@@ -1654,12 +1661,13 @@
     expect_register(ADDR_STALE_DROP_COUNT, 0);
     expect_register(ADDR_RESULT_DROP_COUNT, 0);
     expect_register(ADDR_IGNORED_COUNT, 0);
+    expect_register(ADDR_WINDOW_PEAK, 0);
     expect_register(ADDR_BIST_CTRL, 0);
     expect_register(ADDR_BIST_STATUS, 0);
     expect_register(ADDR_BIST_CYCLES, 0);
     expect_register(12'h024, 0);
     expect_register(12'h03C, 0);
-    expect_register(12'h05C, 0);
+    expect_register(12'h060, 0);
     expect_register(12'h07C, 0);
     expect_register(12'h08C, 0);
     expect_register(12'h100, 0);
@@ -1707,7 +1715,7 @@
     reg_write_word(ADDR_BIST_CTRL, 32'h0);
     reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write_word(12'h024, 32'hFFFF_FFFF);
-    reg_write_word(12'h05C, 32'hFFFF_FFFF);
+    reg_write_word(12'h060, 32'hFFFF_FFFF);
     reg_write_word(12'h08C, 32'hFFFF_FFFF);
     reg_write_word(12'hFFC, 32'hFFFF_FFFF);
     expect_register(ADDR_LOG_POINTER, 0);
@@ -1716,7 +1724,7 @@
     expect_register(ADDR_BIST_CTRL, 0);
     expect_register(ADDR_STATUS, 0);
     expect_register(12'h024, 0);
-    expect_register(12'h05C, 0);
+    expect_register(12'h060, 0);
     expect_register(12'h08C, 0);
     expect_register(12'hFFC, 0);
     expect_register(ADDR_CTRL, 0);
@@ -1932,6 +1940,79 @@
     clear_counters();
   endtask
 
+  // records that get no response stay in the window, so the number issued sets its occupancy
+  task automatic fill_window(input int records);
+    gen_limit = record_count + records;
+    gen_enable = 1'b1;
+    wait_issued(gen_limit, records + 100);
+    wait_cycles(20);
+  endtask
+
+  task automatic answer_records(input int first, input int count);
+    manual_t response;
+    for (int index = first; index < first + count; index++) begin
+      response.data = record_data[index];
+      response.kind = 2'(KIND_MATCH);
+      response.signature = record_sig[index];
+      response.flags = 9'h0;
+      response.record = index;
+      manual_queue.push_back(response);
+    end
+    drain(300);
+  endtask
+
+  // peaks of 21, 42 and 64 (in check_enable_clear) set every bit, and 0 clears them all
+  task automatic check_window_peak();
+    logic [31:0] value;
+    int          base;
+    phase = "registers: window peak";
+    reg_read(ADDR_WINDOW_PEAK, value);
+    if (value == 0 || value > SLOTS)
+      fail($sformatf("WINDOW_PEAK reads %0d after the traffic of the counter tests", value));
+    configure(0, 0, 1'b0);
+    reg_write_word(ADDR_WINDOW_PEAK, 32'hFFFF_FFFF);
+    expect_register(ADDR_WINDOW_PEAK, 0);
+
+    // follows a rise and holds over a fall
+    base = record_count;
+    fill_window(21);
+    expect_occupancy(0, 21);
+    expect_register(ADDR_WINDOW_PEAK, 21);
+    answer_records(base, 16);
+    expect_occupancy(0, 5);
+    expect_register(ADDR_WINDOW_PEAK, 21);
+    expect_register(ADDR_WINDOW_PEAK, 21);
+
+    // writes elsewhere leave it
+    reg_write_word(ADDR_IGNORED_COUNT, 32'h0);
+    reg_write_word(12'h060, 32'hFFFF_FFFF);
+    reg_write_word(ADDR_TIMEOUT, 32'h0);
+    expect_register(ADDR_WINDOW_PEAK, 21);
+
+    // a write restarts it from the occupancy
+    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
+    expect_register(ADDR_WINDOW_PEAK, 5);
+
+    // a write while the window fills loses none of the rise
+    gen_limit = record_count + 37;
+    gen_enable = 1'b1;
+    wait_cycles(10);
+    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
+    wait_issued(gen_limit, 200);
+    wait_cycles(20);
+    expect_occupancy(0, 42);
+    expect_register(ADDR_WINDOW_PEAK, 42);
+
+    answer_records(base + 16, 42);
+    expect_occupancy(0, 0);
+    expect_register(ADDR_WINDOW_PEAK, 42);
+    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
+    expect_register(ADDR_WINDOW_PEAK, 0);
+    check_counters();
+    clear_traffic();
+    clear_counters();
+  endtask
+
   task automatic check_enable_clear();
     logic [31:0] status;
     manual_t     response;
@@ -1948,6 +2029,7 @@
     check_value("STATUS queue count", status[15:8], 100 - SLOTS);
     check_value("STATUS window count", status[22:16], SLOTS);
     check_value("STATUS unlisted bits", {status[31:23], status[7:4]}, 0);
+    expect_register(ADDR_WINDOW_PEAK, SLOTS);
 
     // the discarded records, answered after the matcher restarts, are unmatched
     for (int index = 0; index < 4; index++) begin
@@ -1962,6 +2044,7 @@
     set_control(1'b0, 1'b0);
     read_status(status);
     check_value("STATUS after disable", status, 0);
+    expect_register(ADDR_WINDOW_PEAK, SLOTS);
     wait_cycles(300);
     clear_traffic();
     set_control(1'b1, 1'b0);
@@ -1969,6 +2052,9 @@
     drain(200);
     check_counters();
     clear_counters();
+    expect_register(ADDR_WINDOW_PEAK, SLOTS);
+    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
+    expect_register(ADDR_WINDOW_PEAK, 0);
   endtask
 
   // responses taken before the disable is performed are reported and later ones are counted as ignored.
@@ -2150,6 +2236,7 @@
     reg_write_word(ADDR_PRESCALE, 0);
     check_counters_and_clears();
     check_timeout_zero();
+    check_window_peak();
     check_enable_clear();
     disable_amid_traffic();
     check_log();
@@ -2175,6 +2262,8 @@
     read_status(status);
     check_value("STATUS.LOG_WRAPPED before BIST", status[3], 1);
     check_value("STATUS window count before BIST", status[22:16], 20);
+    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
+    expect_register(ADDR_WINDOW_PEAK, 20);
 
     // refused while the matcher is enabled
     phase = "mbist: start refused";
@@ -2190,6 +2279,7 @@
     gen_enable = 1'b0;
     set_control(1'b0, 1'b0);
     expect_occupancy(0, 0);
+    expect_register(ADDR_WINDOW_PEAK, 20);
     clear_traffic();
     reg_write_word(ADDR_BIST_CTRL, 32'h1);
     gen_limit = 4;
@@ -2197,6 +2287,7 @@
     read_status(status);
     check_value("STATUS.BIST_ACTIVE during BIST", status[1], 1);
     check_value("STATUS.ENABLED during BIST", status[0], 0);
+    expect_register(ADDR_WINDOW_PEAK, 20);
     reg_read(ADDR_BIST_STATUS, status);
     check_value("BIST_STATUS.BUSY during BIST", status[0], 1);
     check_value("BIST_STATUS.DONE during BIST", status[1], 0);
@@ -2218,6 +2309,7 @@
     clear_traffic();
     read_status(status);
     check_value("STATUS after BIST", status, 0);
+    expect_register(ADDR_WINDOW_PEAK, 20);
     expect_register(ADDR_LOG_POINTER, 0);
     expect_register(ADDR_IGNORED_COUNT, 10);
     check_value("bench tally of ignored responses", ignored_expected, 10);
@@ -2231,6 +2323,8 @@
     check_value("STATUS.ENABLED during BIST with ENABLE set", status[0], 0);
     check_value("STATUS.BIST_ACTIVE", status[1], 1);
     check(exp_ready === 1'b0, "exp_ready is high during BIST");
+    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
+    expect_register(ADDR_WINDOW_PEAK, 0);
     polls = 0;
     do begin
       reg_read(ADDR_BIST_STATUS, status);
@@ -2254,6 +2348,9 @@
     drain(600);
     check_counters();
     expect_register(ADDR_LOG_POINTER, 200);
+
+    // with a round trip of 70 cycles every slot fills before the first response
+    expect_register(ADDR_WINDOW_PEAK, SLOTS);
   endtask
 
   function automatic bit text_has(input string text, input string part);
@@ -2311,11 +2408,15 @@
     bit          asked;
     realtime     asked_ack;
     logic [31:0] asked_value;
+    logic [31:0] peak;
     phase = {"resets: ", domain_name(core, register_port), " in traffic"};
     configure(42, 3, 1'b1);
     latency_exact = 1'b1;
     traffic(RECORDS - 1, 40, 8);
     wait_cycles(300);
+    reg_read(ADDR_WINDOW_PEAK, peak);
+    if (peak == 0 || peak > SLOTS)
+      fail($sformatf("WINDOW_PEAK reads %0d amid traffic", peak));
     junk_in_reset = 1'b1;
     asked = 1'b0;
     @(posedge clk_core);
@@ -2361,6 +2462,7 @@
       expect_register(ADDR_TIMEOUT, 0);
       expect_register(ADDR_PRESCALE, 0);
       expect_register(ADDR_LOG_POINTER, 0);
+      expect_register(ADDR_WINDOW_PEAK, 0);
       check_counters();
       configure(42, 3, 1'b1);
       latency_exact = 1'b1;
@@ -2372,6 +2474,11 @@
     else begin
       expect_register(ADDR_CTRL, 3);
       expect_register(ADDR_PRESCALE, 3);
+
+      // the peak is core state and is kept, and the traffic that goes on can only raise it
+      reg_read(ADDR_WINDOW_PEAK, value);
+      if (value < peak || value > SLOTS)
+        fail($sformatf("WINDOW_PEAK reads %0d after a register-port reset, %0d before it", value, peak));
       wait_cycles(200);
       gen_limit = record_count;
       drain(1000);
--- a/tests/unit/control_tb.sv
+++ b/tests/unit/control_tb.sv
@@ -12,6 +12,8 @@
   localparam logic [11:0] LOG_DATA_LO = 12'h01c;
   localparam logic [11:0] LOG_DATA_HI = 12'h020;
   localparam logic [11:0] MATCH_COUNT = 12'h040;
+  localparam logic [11:0] IGNORED_COUNT = 12'h058;
+  localparam logic [11:0] WINDOW_PEAK = 12'h05c;
   localparam logic [11:0] BIST_CTRL = 12'h080;
   localparam logic [11:0] BIST_STATUS = 12'h084;
   localparam logic [11:0] BIST_CYCLES = 12'h088;
@@ -585,7 +587,7 @@
     logic [31:0] high;
     logic [8:0] tick_seen;
     int period;
-    logic [11:0] unmapped [7] = '{12'h024, 12'h03c, 12'h05c, 12'h07c, 12'h08c, 12'h800, 12'hffc};
+    logic [11:0] unmapped [7] = '{12'h024, 12'h03c, 12'h060, 12'h07c, 12'h08c, 12'h800, 12'hffc};
     int prescales [3] = '{0, 3, 10};
     int entries [6] = '{0, 3, 43, 44, 200, 255};
 
@@ -880,6 +882,102 @@
     end
   endtask
 
+  // window peak
+  // the occupancy is set for the core cycle of the access itself, seen as access_valid at the registers,
+  // and for the cycles after it
+  task automatic peak_access(input bit write, input int during, input int after, output logic [31:0] value);
+    fork
+      access(write, WINDOW_PEAK, 32'hffff_ffff);
+      begin
+        do
+          core_tick();
+        while (u_dut.access_valid !== 1'b1);
+        window_count = 7'(during);
+        core_tick();
+        window_count = 7'(after);
+      end
+    join
+    value = last_read;
+  endtask
+
+  task automatic settle_count(input int count);
+    window_count = 7'(count);
+    core_cycles(2);
+  endtask
+
+  task automatic test_window_peak();
+    logic [31:0] value;
+    int polls;
+
+    window_count = '0;
+    reset_both();
+    expect_register(WINDOW_PEAK, 32'd0);
+
+    // rises are followed and falls held, over every bit
+    settle_count(21);
+    expect_register(WINDOW_PEAK, 32'd21);
+    settle_count(5);
+    expect_register(WINDOW_PEAK, 32'd21);
+    expect_register(WINDOW_PEAK, 32'd21);
+    settle_count(42);
+    expect_register(WINDOW_PEAK, 32'd42);
+    settle_count(43);
+    expect_register(WINDOW_PEAK, 32'd43);
+    settle_count(64);
+    expect_register(WINDOW_PEAK, 32'd64);
+    settle_count(127);
+    expect_register(WINDOW_PEAK, 32'd127);
+    settle_count(0);
+    write_register(WINDOW_PEAK, 32'd0);
+    expect_register(WINDOW_PEAK, 32'd0);
+
+    // a read in the cycle of a rise returns the peak from before it, and the next read the rise
+    settle_count(30);
+    peak_access(1'b0, 50, 10, value);
+    check(value === 32'd30, $sformatf("read in the cycle of a rise to 50 from 30 returned %08h", value));
+    expect_register(WINDOW_PEAK, 32'd50);
+
+    // a write restarts the peak from the occupancy of its own cycle, a rise in that cycle included
+    peak_access(1'b1, 60, 10, value);
+    expect_register(WINDOW_PEAK, 32'd60);
+    peak_access(1'b1, 33, 10, value);
+    expect_register(WINDOW_PEAK, 32'd33);
+    peak_access(1'b1, 3, 8, value);
+    expect_register(WINDOW_PEAK, 32'd8);
+    settle_count(33);
+    settle_count(10);
+
+    // reads and writes of other registers leave it
+    peak_access(1'b0, 2, 2, value);
+    check(value === 32'd33, $sformatf("WINDOW_PEAK read %08h, expected 33", value));
+    write_register(IGNORED_COUNT, 32'hffff_ffff);
+    write_register(12'h060, 32'hffff_ffff);
+    write_register(TIMEOUT, 32'd0);
+    expect_register(WINDOW_PEAK, 32'd33);
+
+    // BIST empties the window and keeps the peak, which stays readable
+    settle_count(0);
+    write_register(CTRL, 32'd0);
+    write_register(BIST_CTRL, 32'd1);
+    expect_register(STATUS, {16'd0, 8'd0, 8'b0000_0010});
+    expect_register(WINDOW_PEAK, 32'd33);
+    polls = 0;
+    do begin
+      read_register(BIST_STATUS, value);
+      polls++;
+    end while (value[1] !== 1'b1 && polls < 1000);
+    check(value[1:0] === 2'b10, $sformatf("BIST_STATUS %08h after the run", value));
+    expect_register(WINDOW_PEAK, 32'd33);
+
+    // the peak is core state, kept through a register-port reset and cleared by a core reset
+    pulse_reg_reset(RESET_LENGTH);
+    wait (u_dut.reg_reset_n === 1'b1);
+    expect_register(WINDOW_PEAK, 32'd33);
+    pulse_core_reset(RESET_LENGTH);
+    wait (u_dut.core_reset_n === 1'b1);
+    expect_register(WINDOW_PEAK, 32'd0);
+  endtask
+
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test))
@@ -890,6 +988,8 @@
       test_registers();
     if (test == "all" || test == "mbist")
       test_mbist();
+    if (test == "all" || test == "window_peak")
+      test_window_peak();
     if (passed == 0)
       check(1'b0, $sformatf("no test named %s", test));
     $display("%s: %0d passed, %0d failed", test, passed, failed);
--- a/tests/unit/control.rst
+++ b/tests/unit/control.rst
@@ -13,7 +13,7 @@
 Tests
 -----
 
-A test is chosen with ``+test=NAME``. Without it all three run in turn.
+A test is chosen with ``+test=NAME``. Without it all four run in turn.
 
 ================= ==============================================================
 Test              Checks
@@ -32,6 +32,11 @@
 ``mbist``         Functional accesses through the wrappers before and after two
                   BIST runs, the run's status, cycle count, matcher and log
                   state, and the select rules
+``window_peak``   ``WINDOW_PEAK`` against the window count set for each core
+                  cycle: rises followed and falls held over every bit, a read
+                  in the cycle of a rise, writes in the cycle of a rise and
+                  amid a fall, accesses to other registers, a read during
+                  BIST, and each reset alone
 ================= ==============================================================
 
 Monitors run throughout every test. After each domain has seen its reset,
--- /dev/null
+++ b/tests/cases/eco_mutants_bad.txt
@@ -0,0 +1,4 @@
+# NAME [equivalent] | text found once in rtl/csr.sv of the patched copy | replacement
+unchanged | window_peak <= '0; | window_peak <= 7'd0;
+missing | window_peak <= 7'h7f; | window_peak <= '0;
+caught_as_equivalent equivalent | assign window_peak_rise = window_count > window_peak; | assign window_peak_rise = 1'b0;
