# Channel blanking and metal revision: RTL change
diff -ruN a/rtl/bpc_channel.v b/rtl/bpc_channel.v
--- a/rtl/bpc_channel.v
+++ b/rtl/bpc_channel.v
@@ -244,6 +244,8 @@
     endgenerate
 
     // dose output
+    wire blank;
+
     bpc_dose_out #(
         .LANES (LANES)
     ) u_dose_out (
@@ -253,6 +255,7 @@
         .advance      (advance[DOSE]),
         .reset        (region_reset[DOSE]),
         .core_reset_n (core_reset_n),
+        .blank        (blank),
         .level        (level),
         .dose_valid   (dose_valid),
         .dose_data    (dose_data)
@@ -284,7 +287,8 @@
         .cal_high          (cal_high),
         .cal_word          (cal_word),
         .cal_wdata         (cal_wdata),
-        .cal_rdata         (cal_rdata)
+        .cal_rdata         (cal_rdata),
+        .blank             (blank)
     );
 
 endmodule
diff -ruN a/rtl/bpc_dose_out.v b/rtl/bpc_dose_out.v
--- a/rtl/bpc_dose_out.v
+++ b/rtl/bpc_dose_out.v
@@ -9,6 +9,7 @@
     input  wire               advance,
     input  wire               reset,
     input  wire               core_reset_n,
+    input  wire               blank,
     input  wire [4*LANES-1:0] level,
     output wire               dose_valid,
     output wire [4*LANES-1:0] dose_data
@@ -67,13 +68,19 @@
         end
     end
 
+    // Blank ahead of the load multiplexer, never between the register and its pin, so the
+    // output timing is kept.
+    wire [4*LANES-1:0] shown;
+
+    assign shown = blank ? {4*LANES{1'b0}} : aligned;
+
     // load the output port registers
     reg [4*LANES-1:0] dose_data_q;
     reg               dose_valid_q;
 
     always @(posedge clk) begin
         if (advance) begin
-            dose_data_q <= aligned;
+            dose_data_q <= shown;
         end
     end
 
diff -ruN a/rtl/bpc_regs.v b/rtl/bpc_regs.v
--- a/rtl/bpc_regs.v
+++ b/rtl/bpc_regs.v
@@ -2,7 +2,8 @@
 
 module bpc_regs #(
     parameter LANES = 10,
-    parameter F = 21
+    parameter F = 21,
+    parameter REV = 1
 ) (
     input  wire        rclk,
     input  wire        register_reset_n,
@@ -25,13 +26,16 @@
     output wire        cal_high,
     output wire [7:0]  cal_word,
     output wire [31:0] cal_wdata,
-    input  wire [31:0] cal_rdata
+    input  wire [31:0] cal_rdata,
+    output wire        blank
 );
 
     localparam integer LANES_VALUE = LANES;
     localparam integer F_VALUE = F;
     localparam [7:0] INFO_LANES = LANES_VALUE[7:0];
     localparam [7:0] INFO_F = F_VALUE[7:0];
+    localparam integer REV_VALUE = REV;
+    localparam [7:0] INFO_REV = REV_VALUE[7:0];
 
     // synchronize the core acknowledge
     wire core_ack;
@@ -143,12 +147,14 @@
     wire is_control;
     wire is_status;
     wire is_info;
+    wire is_blank;
     wire is_cal;
     wire refused;
 
     assign is_control = (addr_q == 12'h000);
     assign is_status = (addr_q == 12'h001);
     assign is_info = (addr_q == 12'h002);
+    assign is_blank = (addr_q == 12'h003);
     assign is_cal = (addr_q[11:9] == 3'b010);
     assign refused = is_cal & swap_pending;
 
@@ -163,6 +169,7 @@
 
     reg cal_error_q;
     reg refused_q;
+    reg blank_q;
 
     always @(posedge clk) begin
         if (core_reset) begin
@@ -180,13 +187,24 @@
         end
     end
 
+    // A register reset leaves the blanking as it is.
+    always @(posedge clk) begin
+        if (core_reset) begin
+            blank_q <= 1'b0;
+        end else if (step_q[0] & is_blank & write_q) begin
+            blank_q <= wdata_q[0];
+        end
+    end
+
+    assign blank = blank_q;
+
     // return read data in the last step
     reg  [31:0] rdata_q;
     wire [31:0] status;
     wire [31:0] info;
 
     assign status = {28'd0, cal_error_q, active, frame_pending, swap_pending};
-    assign info = {16'd0, INFO_F, INFO_LANES};
+    assign info = {8'd0, INFO_REV, INFO_F, INFO_LANES};
 
     always @(posedge clk) begin
         if (step_q[3]) begin
@@ -196,6 +214,8 @@
                 rdata_q <= status;
             end else if (is_info) begin
                 rdata_q <= info;
+            end else if (is_blank) begin
+                rdata_q <= {31'd0, blank_q};
             end else if (is_cal & ~refused_q) begin
                 rdata_q <= cal_rdata;
             end else begin
