--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -42,6 +42,7 @@
   localparam logic [9:0] LOG_DATA_LO_ADDRESS = 10'h007;
   localparam logic [9:0] LOG_DATA_HI_ADDRESS = 10'h008;
   localparam logic [9:0] COUNTER_ADDRESS = 10'h010;
+  localparam logic [9:0] WINDOW_PEAK_ADDRESS = 10'h017;
   localparam logic [9:0] BIST_CTRL_ADDRESS = 10'h020;
   localparam logic [9:0] BIST_STATUS_ADDRESS = 10'h021;
   localparam logic [9:0] BIST_CYCLES_ADDRESS = 10'h022;
@@ -58,6 +59,9 @@
   logic        writing;
   logic        log_data_read;
   logic        log_read_allowed;
+  logic [6:0]  window_peak;
+  logic        window_peak_clear;
+  logic        window_peak_rise;
 
   assign matcher_enable = enable & ~bist_active;
   assign log_read_index = log_index;
@@ -82,6 +86,7 @@
         LOG_DATA_HI_ADDRESS: read_value = log_data_high;
         BIST_STATUS_ADDRESS: read_value = {8'b0, bist_fail_address, 3'b0, bist_fail_macro, 5'b0, bist_fail, bist_done, bist_busy};
         BIST_CYCLES_ADDRESS: read_value = {16'b0, bist_cycles};
+        WINDOW_PEAK_ADDRESS: read_value = {25'b0, window_peak};
         default: read_value = '0;
       endcase
       for (int index = 0; index < COUNTERS; index++) begin
@@ -156,6 +161,17 @@
       log_data_high <= log_read_data[63:32];
   end
 
+  // window occupancy peak, restarted from the occupancy of the clearing cycle
+  assign window_peak_clear = writing & (access_addr == WINDOW_PEAK_ADDRESS);
+  assign window_peak_rise = window_count > window_peak;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      window_peak <= '0;
+    else if (window_peak_clear || window_peak_rise)
+      window_peak <= window_count;
+  end
+
   // tick prescaler, a smaller PRESCALE takes effect at once
   always_ff @(posedge clk) begin
     if (!reset_n) begin
