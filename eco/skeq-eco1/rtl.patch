diff -ru a/rtl/skeq.sv b/rtl/skeq.sv
--- a/rtl/skeq.sv
+++ b/rtl/skeq.sv
@@ -85,6 +85,7 @@
   logic  [255:0] acc;
   logic          busy;
   logic   [15:0] updates;
+  logic    [7:1] clamped;
 
   // ==========================================================================
   // Clock root and resets of the top's rate logic
@@ -226,7 +227,8 @@
     .busy            (busy),
     .updates         (updates),
     .delay           (delay),
-    .acc             (acc)
+    .acc             (acc),
+    .clamped         (clamped)
   );
 
   skeq_estimator u_estimator (
@@ -245,7 +247,8 @@
     .delay       (delay),
     .acc         (acc),
     .busy        (busy),
-    .updates     (updates)
+    .updates     (updates),
+    .clamped     (clamped)
   );
 
   // ==========================================================================
diff -ru a/rtl/skeq_apb.sv b/rtl/skeq_apb.sv
--- a/rtl/skeq_apb.sv
+++ b/rtl/skeq_apb.sv
@@ -48,13 +48,14 @@
   logic        refused;
   logic [31:0] local_data;
 
-  // Address decode: words 0 to 5 and 8 to 23
+  // Address decode: words 0 to 6 and 8 to 23
   assign word             = paddr;
   assign low_page         = (word[9:5] == 5'd0);
   assign control_page     = low_page & (word[4:3] == 2'b00);
   assign rate_selected    = control_page & (word[2:0] == 3'd4);
   assign status_selected  = control_page & (word[2:0] == 3'd5);
-  assign forward_selected = (control_page & ~word[2]) | (low_page & (word[4:3] == 2'b01)) | (low_page & (word[4:3] == 2'b10));
+  assign forward_selected = (control_page & ~word[2]) | (control_page & (word[2:0] == 3'd6)) |
+                            (low_page & (word[4:3] == 2'b01)) | (low_page & (word[4:3] == 2'b10));
   assign read_only        = (control_page & (word[2:0] == 3'd3)) | status_selected | (low_page & (word[4:3] == 2'b10));
 
   always_comb begin
diff -ru a/rtl/skeq_estimator.sv b/rtl/skeq_estimator.sv
--- a/rtl/skeq_estimator.sv
+++ b/rtl/skeq_estimator.sv
@@ -18,7 +18,8 @@
   output logic  [79:0] delay,
   output logic [255:0] acc,
   output logic         busy,
-  output logic  [15:0] updates
+  output logic  [15:0] updates,
+  output logic   [7:1] clamped
 );
 
   localparam logic [11:0] LAST_WINDOW = 12'd4091;
@@ -48,6 +49,8 @@
   logic signed  [9:0] delay_register [0:7];
   logic signed [10:0] lowered [0:7];
   logic signed [10:0] raised [0:7];
+  logic         [7:0] below;
+  logic         [7:0] above;
 
   // Sample reduction, sat8((y + 2) >>> 2)
   function automatic logic [7:0] round_sample(input logic signed [9:0] value);
@@ -155,15 +158,24 @@
     for (int p = 0; p < 8; p++) begin
       lowered[p] = 11'(delay_register[p]) - 11'(step);
       raised[p]  = 11'(delay_register[p]) + 11'(step);
-      if (lowered[p] < -11'sd512) begin
+      below[p]   = lowered[p] < -11'sd512;
+      above[p]   = raised[p] > 11'sd511;
+      if (below[p]) begin
         lowered[p] = -11'sd512;
       end
-      if (raised[p] > 11'sd511) begin
+      if (above[p]) begin
         raised[p] = 11'sd511;
       end
     end
   end
 
+  // Updates that the delay range clamps
+  always_comb begin
+    for (int p = 1; p < 8; p++) begin
+      clamped[p] = complete & adapt & (greater[p] ? below[p] : less[p] & above[p]);
+    end
+  end
+
   // Update and registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/skeq_regfile.sv b/rtl/skeq_regfile.sv
--- a/rtl/skeq_regfile.sv
+++ b/rtl/skeq_regfile.sv
@@ -23,7 +23,8 @@
   input  logic         busy,
   input  logic  [15:0] updates,
   input  logic  [79:0] delay,
-  input  logic [255:0] acc
+  input  logic [255:0] acc,
+  input  logic   [7:1] clamped
 );
 
   localparam logic [1:0] ControlAddress = 2'd0;
@@ -38,8 +39,11 @@
   logic        control_write;
   logic        step_write;
   logic        lane_write;
+  logic        limit_write;
   logic        delay_selected;
   logic        acc_selected;
+  logic        limit_selected;
+  logic  [7:1] limit;
   logic [31:0] read_value;
 
   // Request from the APB interface. The request must be seen low before it
@@ -77,6 +81,7 @@
   // and refuses writes to read-only ones itself.
   assign delay_selected = request_address[3];
   assign acc_selected   = request_address[4];
+  assign limit_selected = ~acc_selected & ~delay_selected & (request_address[2:0] == 3'd6);
 
   // Read data and DELAY write refusal, held for the APB interface
   always_comb begin
@@ -88,7 +93,7 @@
       case (request_address[1:0])
         ControlAddress : read_value = {29'd0, adapt, 1'b0, run};
         StepAddress    : read_value = {28'd0, step};
-        LaneAddress    : read_value = {24'd0, lane_enable};
+        LaneAddress    : read_value = limit_selected ? {24'd0, limit, 1'b0} : {24'd0, lane_enable};
         StatusAddress  : read_value = {updates, 15'd0, busy};
       endcase
     end
@@ -105,7 +110,8 @@
   assign write_accept  = accept & request_write;
   assign control_write = write_accept & ~acc_selected & ~delay_selected & (request_address[1:0] == ControlAddress);
   assign step_write    = write_accept & ~acc_selected & ~delay_selected & (request_address[1:0] == StepAddress);
-  assign lane_write    = write_accept & ~acc_selected & ~delay_selected & (request_address[1:0] == LaneAddress);
+  assign lane_write    = write_accept & ~acc_selected & ~delay_selected & ~limit_selected & (request_address[1:0] == LaneAddress);
+  assign limit_write   = write_accept & limit_selected;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -129,6 +135,16 @@
 
   assign shot = control_write & request_data[1];
 
+  // Limit flags. A clamped update sets its bit in the same cycle as a write
+  // of 1 that would clear it.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      limit <= '0;
+    end else begin
+      limit <= clamped | (limit & ~({7{limit_write}} & request_data[7:1]));
+    end
+  end
+
   // The estimator holds the delays
   assign delay_write = write_accept & delay_selected & ~adapt;
   assign delay_index = request_address[2:0];
