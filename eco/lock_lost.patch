Lock-lost status bit STATUS[5] and its enable IRQ_ENABLE[5]: regfile, top-level testbench and interface.
Made by diff -ru of edited copies against the frozen sources; applied with patch -p1 by scripts/eco_source.py.

diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -260,9 +260,11 @@
                                           reset; writing 1 starts a 16-cycle reset,
                                           reads as 0
 0x02     STATUS          R/W1C   0        [0] ADC overflow, [1] pipeline overrun,
-                                          [2] ADC frame error, [3] lock change;
-                                          [4] lock (live, read only)
-0x03     IRQ_ENABLE      RW      0        [3:0] enables for STATUS[3:0]
+                                          [2] ADC frame error, [3] lock change,
+                                          [5] lock lost; [4] lock (live, read
+                                          only)
+0x03     IRQ_ENABLE      RW      0        [3:0] and [5] enables for STATUS[3:0]
+                                          and STATUS[5]; [4] reads as 0
 0x04     THRESHOLD       RW      0x0100   pick threshold on ``magn``, read by each
                                           search at its start
 0x05     SOFT_SHIFT      RW      20       [5:0] soft-decision shift, read by each
@@ -278,10 +280,13 @@
 0x0A     SYMBOLS         RO      0        symbols sent as packets, modulo 2^16
 =======  ==============  ======  =======  ============================================
 
-STATUS[3:0] are sticky: each is set by its event and cleared by writing 1 to
-it. STATUS[3] is set by every change of ``lock``, rising or falling. ``irq``
-is high while any STATUS bit [3:0] and its enable are both set; it follows
-them one core cycle later.
+STATUS[3:0] and STATUS[5] are sticky: each is set by its event and cleared by
+writing 1 to it. STATUS[3] is set by every change of ``lock``, rising or
+falling, and STATUS[5] by every fall of ``lock``, so a loss of lock stays
+visible even when ``lock`` has risen again before STATUS is read. A core
+datapath reset clears ``lock``, and sets both bits if ``lock`` was high.
+``irq`` is high while any of STATUS[3:0] and STATUS[5] and its enable are both
+set; it follows them one core cycle later.
 
 Where requests meet
 -------------------
diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -57,6 +57,9 @@
   logic [3:0]  status_event;
   logic [3:0]  irq_enable;
   logic        lock_q;
+  logic        lock_lost;
+  logic        lock_lost_event;
+  logic        lock_lost_enable;
   logic [15:0] search_max;
   logic [15:0] frames_dropped;
   logic [3:0]  core_reset_count;
@@ -76,12 +79,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_enable <= 4'd0;
+      lock_lost_enable <= 1'b0;
       threshold <= 16'h0100;
       soft_shift <= 6'd20;
       dop_shift <= 5'd8;
     end else begin
       if (write_irq_enable) begin
         irq_enable <= reg_wdata[3:0];
+        lock_lost_enable <= reg_wdata[5];
       end
       if (write_threshold) begin
         threshold <= reg_wdata;
@@ -129,14 +134,17 @@
   assign status_event[1] = pipeline_overrun;
   assign status_event[2] = frame_error;
   assign status_event[3] = lock ^ lock_q;
+  assign lock_lost_event = lock_q & ~lock;
 
   // Sticky status, write 1 to clear; an event in the same cycle wins
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= 4'd0;
+      lock_lost <= 1'b0;
       lock_q <= 1'b0;
     end else begin
       status <= (status & ~({4{write_status}} & reg_wdata[3:0])) | status_event;
+      lock_lost <= (lock_lost & ~(write_status & reg_wdata[5])) | lock_lost_event;
       lock_q <= lock;
     end
   end
@@ -174,7 +182,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(status & irq_enable);
+      irq <= |(status & irq_enable) | (lock_lost & lock_lost_enable);
     end
   end
 
@@ -182,8 +190,8 @@
   always_comb begin
     case (reg_addr)
       ADDR_ID: reg_rdata = CHIP_ID;
-      ADDR_STATUS: reg_rdata = {11'd0, lock, status};
-      ADDR_IRQ_ENABLE: reg_rdata = {12'd0, irq_enable};
+      ADDR_STATUS: reg_rdata = {10'd0, lock_lost, lock, status};
+      ADDR_IRQ_ENABLE: reg_rdata = {10'd0, lock_lost_enable, 1'b0, irq_enable};
       ADDR_THRESHOLD: reg_rdata = threshold;
       ADDR_SOFT_SHIFT: reg_rdata = {10'd0, soft_shift};
       ADDR_DOPPLER_SHIFT: reg_rdata = {11'd0, dop_shift};
diff -ru a/tb/duckweed_tb.sv b/tb/duckweed_tb.sv
--- a/tb/duckweed_tb.sv
+++ b/tb/duckweed_tb.sv
@@ -28,6 +28,8 @@
   localparam logic [15:0] STATUS_OVERFLOW = 16'h0001;
   localparam logic [15:0] STATUS_OVERRUN = 16'h0002;
   localparam logic [15:0] STATUS_FRAME_ERROR = 16'h0004;
+  localparam logic [15:0] STATUS_LOCK_CHANGE = 16'h0008;
+  localparam logic [15:0] STATUS_LOCK_LOST = 16'h0020;
 
   localparam logic [15:0] CONTROL_CORE_RESET = 16'h0001;
   localparam logic [15:0] CONTROL_ADC_RESET = 16'h0002;
@@ -682,6 +684,7 @@
 
   bit irq_must_be_low = 1'b0;
   int lock_changes = 0;
+  int lock_falls = 0;
 
   always @(posedge clk_core) begin
     if (monitor_on && rst_n && irq_must_be_low && irq) begin
@@ -692,10 +695,14 @@
   always @(lock) begin
     if (monitor_on && rst_n) begin
       lock_changes++;
+      if (lock === 1'b0) begin
+        lock_falls++;
+      end
     end
   end
 
-  // STATUS[4] follows the lock pin, and STATUS[3] is set once lock has changed
+  // STATUS[4] follows the lock pin, STATUS[3] is set once lock has changed,
+  // and STATUS[5] once it has fallen
   task automatic check_status_lock(input logic [15:0] status);
     if (status[4] !== lock) begin
       fail($sformatf("STATUS lock bit %0b differs from the lock pin %0b", status[4], lock));
@@ -703,6 +710,9 @@
     if (status[3] !== (lock_changes != 0)) begin
       fail($sformatf("STATUS lock change bit %0b after %0d lock changes", status[3], lock_changes));
     end
+    if (status[5] !== (lock_falls != 0)) begin
+      fail($sformatf("STATUS lock lost bit %0b after %0d falls of lock", status[5], lock_falls));
+    end
   endtask
 
   // resets
@@ -848,6 +858,7 @@
     rst_n = 1'b1;
     reset_release_time = $realtime;
     lock_changes = 0;
+    lock_falls = 0;
   endtask
 
   // runs
@@ -944,6 +955,7 @@
     rst_n = 1'b1;
     reset_release_time = $realtime;
     lock_changes = 0;
+    lock_falls = 0;
 
     // a write whose CS_n falls before the reset recovery time is ignored
     #(1.0);
@@ -968,7 +980,7 @@
 
     // read and write, back to back, half of them with CS_n on the last falling edge
     rw_address = '{REG_IRQ_ENABLE, REG_THRESHOLD, REG_SOFT_SHIFT, REG_DOPPLER_SHIFT};
-    rw_mask = '{16'h000F, 16'hFFFF, 16'h003F, 16'h001F};
+    rw_mask = '{16'h002F, 16'hFFFF, 16'h003F, 16'h001F};
     patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
     incomplete_write = '{0, 1, 7, 8, 9, 15, 16, 23};
     incomplete_read = '{8, 12, 16, 31};
@@ -1225,6 +1237,7 @@
     release_time = $realtime;
     reset_release_time = release_time;
     lock_changes = 0;
+    lock_falls = 0;
 
     // First cycle of each domain after rst_n. out_clk first rises on the
     // third clk_core edge. The ADC interface loses a strobe launched on the
@@ -1442,6 +1455,33 @@
     if (packets_extra > LOST_BLOCKS) begin
       fail($sformatf("%0d packets from silent blocks, at most %0d expected", packets_extra, LOST_BLOCKS));
     end
+
+    // lock lost: kept when the other bits are cleared, on irq through its own
+    // enable alone, cleared by writing 1 to it
+    irq_must_be_low = 1'b0;
+    spi_write(REG_STATUS, STATUS_LOCK_CHANGE);
+    expect_register(REG_STATUS, STATUS_LOCK_LOST, STATUS_LOCK_LOST | STATUS_LOCK_CHANGE,
+                    "STATUS after clearing the lock change bit");
+    spi_write(REG_STATUS, 16'h0000);
+    spi_write(REG_STATUS, ~STATUS_LOCK_LOST);
+    expect_register(REG_STATUS, STATUS_LOCK_LOST, 16'hFFFF, "STATUS after writing 0 and then 1 to every other bit");
+    spi_write(REG_IRQ_ENABLE, ~STATUS_LOCK_LOST);
+    wait_cycles(SPI_WRITE_CYCLES + 2);
+    if (irq !== 1'b0) begin
+      fail("irq high with lock lost set and only the other interrupts enabled");
+    end
+    spi_write(REG_IRQ_ENABLE, STATUS_LOCK_LOST);
+    wait_cycles(SPI_WRITE_CYCLES + 2);
+    if (irq !== 1'b1) begin
+      fail("irq low with lock lost set and enabled");
+    end
+    expect_register(REG_IRQ_ENABLE, STATUS_LOCK_LOST, 16'hFFFF, "IRQ_ENABLE with the lock lost enable");
+    spi_write(REG_STATUS, STATUS_LOCK_LOST);
+    expect_register(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after clearing lock lost");
+    if (irq !== 1'b0) begin
+      fail("irq high after lock lost was cleared");
+    end
+    spi_write(REG_IRQ_ENABLE, 16'h0000);
   endtask
 
   // Output bus timing, with a case to carry packets
