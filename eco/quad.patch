--- a/rtl/calib.sv
+++ b/rtl/calib.sv
@@ -16,6 +16,7 @@
   input  logic                 slot_last_read,
   input  logic [8:0]           slot_row,
   input  logic [13:0]          slot_energy,
+  input  logic [27:0]          slot_energy_squared,
   input  logic                 slot_pileup,
   input  logic [19:0]          slot_time,
   input  logic [19:0]          slot_pixel,
@@ -106,12 +107,14 @@
   logic        s3_load;
   logic        s4_load;
   logic        s5_load;
+  logic        s6_load;
   logic        checked_load;
   logic        cal_read_q;
   logic        reference_clock;
   logic        s3_clock;
   logic        s4_clock;
   logic        s5_clock;
+  logic        s6_clock;
   logic        checked_clock;
   logic        cal_clock;
   logic        data_clock;
@@ -122,6 +125,7 @@
   logic        s3_pad_ok;
   logic        s3_pileup;
   logic [13:0] s3_energy;
+  logic [27:0] s3_square;
   logic [19:0] s3_pixel;
   logic [7:0]  s3_stamp;
   logic [30:0] s3_time;
@@ -134,6 +138,7 @@
   logic        s4_pad_ok;
   logic        s4_pileup;
   logic [13:0] s4_energy;
+  logic [27:0] s4_square;
   logic [19:0] s4_pixel;
   logic [7:0]  s4_stamp;
   logic [30:0] s4_time;
@@ -153,11 +158,23 @@
   logic        s5_resolve_hit;
   logic [29:0] s5_product;
   logic [15:0] s5_offset;
+  logic signed [15:0] quad_coef;
+  logic signed [28:0] quad_square;
+  logic signed [43:0] quad_product;
+  logic [29:0] s5_quad;
   logic [19:0] s5_pixel;
   logic [7:0]  s5_stamp;
   logic [31:0] value;
+
+  slot_kind_t  s6_kind;
+  logic        s6_pad_ok;
+  logic        s6_pileup;
+  logic        s6_resolve_hit;
+  logic [31:0] s6_value;
+  logic [19:0] s6_pixel;
+  logic [7:0]  s6_stamp;
   logic [19:0] window_offset;
-  logic        s5_event;
+  logic        s6_event;
   logic        pass_pad;
   logic        pass_flag;
   logic        pass_resolve;
@@ -321,6 +338,7 @@
       mask_write_q <= 1'b1;
       s4_load <= 1'b1;
       s5_load <= 1'b1;
+      s6_load <= 1'b1;
       checked_load <= 1'b1;
       cal_read_q <= 1'b1;
     end else begin
@@ -330,7 +348,8 @@
       mask_write_q <= mask_write;
       s4_load <= s3_load;
       s5_load <= s4_load;
-      checked_load <= s5_load;
+      s6_load <= s5_load;
+      checked_load <= s6_load;
       cal_read_q <= cal_enable & ~cal_write;
     end
   end
@@ -359,6 +378,13 @@
     .gclk    (s5_clock)
   );
 
+  clock_gate u_s6_gate (
+    .clk     (clk_core),
+    .enable  (s6_load),
+    .scan_en (scan_en),
+    .gclk    (s6_clock)
+  );
+
   clock_gate u_checked_gate (
     .clk     (clk_core),
     .enable  (checked_load),
@@ -386,6 +412,7 @@
     s3_pad_ok <= pad_ok;
     s3_pileup <= slot_pileup;
     s3_energy <= slot_energy;
+    s3_square <= slot_energy_squared;
     s3_pixel <= slot_pixel;
     s3_stamp <= slot_stamp;
     s3_time <= time_ext;
@@ -425,17 +452,22 @@
     s4_pad_ok <= s3_pad_ok;
     s4_pileup <= s3_pileup;
     s4_energy <= s3_energy;
+    s4_square <= s3_square;
     s4_pixel <= s3_pixel;
     s4_stamp <= s3_stamp;
     s4_time <= s3_time;
     s4_row <= s3_row;
   end
 
-  // product and pileup compare
+  // products and pileup compare
   assign last_time = {last_q[31:21], last_q[19:0]};
   assign last_age = reference - last_time;
   assign since_last = s4_time - last_time;
 
+  assign quad_coef = cal_q[47:32];
+  assign quad_square = {1'b0, s4_square};
+  assign quad_product = quad_coef * quad_square;
+
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       s5_kind <= SLOT_IDLE;
@@ -477,21 +509,44 @@
     s5_pileup <= s4_pileup;
     s5_product <= s4_energy * cal_q[15:0];
     s5_offset <= cal_q[31:16];
+    s5_quad <= quad_product[43:14];
     s5_pixel <= s4_pixel;
     s5_stamp <= s4_stamp;
   end
 
+  // value with the quadratic term, which is floor(coef * energy^2 / 2^14)
+  assign value = {2'd0, s5_product} + {{8{s5_offset[15]}}, s5_offset, 8'd0} + {{2{s5_quad[29]}}, s5_quad};
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      s6_kind <= SLOT_IDLE;
+    end else begin
+      s6_kind <= s5_kind;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    s6_resolve_hit <= s5_resolve_hit;
+  end
+
+  always_ff @(posedge s6_clock) begin
+    s6_pad_ok <= s5_pad_ok;
+    s6_pileup <= s5_pileup;
+    s6_value <= value;
+    s6_pixel <= s5_pixel;
+    s6_stamp <= s5_stamp;
+  end
+
   // channel and checks in their order
-  assign value = {2'd0, s5_product} + {{8{s5_offset[15]}}, s5_offset, 8'd0};
-  assign channel_ok = value < 32'h0200_0000;
-  assign window_offset = s5_pixel - retire_pointer;
-
-  assign s5_event = s5_kind == SLOT_EVENT;
-  assign pass_pad = s5_event & s5_pad_ok;
-  assign pass_flag = pass_pad & ~s5_pileup;
-  assign pass_resolve = pass_flag & ~s5_resolve_hit;
+  assign channel_ok = s6_value < 32'h0200_0000;
+  assign window_offset = s6_pixel - retire_pointer;
+
+  assign s6_event = s6_kind == SLOT_EVENT;
+  assign pass_pad = s6_event & s6_pad_ok;
+  assign pass_flag = pass_pad & ~s6_pileup;
+  assign pass_resolve = pass_flag & ~s6_resolve_hit;
   assign pass_pixel = pass_resolve & (window_offset < 20'd512);
-  assign range_drain = s5_kind == SLOT_DRAIN;
+  assign range_drain = s6_kind == SLOT_DRAIN;
 
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
@@ -505,13 +560,13 @@
       cnt_drop_pixel <= 1'b0;
       cnt_drop_channel <= 1'b0;
     end else begin
-      checked_kind <= s5_kind;
+      checked_kind <= s6_kind;
       checked_accept <= pass_pixel & channel_ok;
-      checked_matrix_host <= ((s5_kind == SLOT_HOST_READ) | (s5_kind == SLOT_HOST_WRITE)) & (host_table == TABLE_MATRIX);
-      checked_matrix_write <= (s5_kind == SLOT_HOST_WRITE) & (host_table == TABLE_MATRIX);
-      cnt_drop_pad <= s5_event & ~s5_pad_ok;
-      cnt_drop_flag <= pass_pad & s5_pileup;
-      cnt_drop_resolve <= pass_flag & s5_resolve_hit;
+      checked_matrix_host <= ((s6_kind == SLOT_HOST_READ) | (s6_kind == SLOT_HOST_WRITE)) & (host_table == TABLE_MATRIX);
+      checked_matrix_write <= (s6_kind == SLOT_HOST_WRITE) & (host_table == TABLE_MATRIX);
+      cnt_drop_pad <= s6_event & ~s6_pad_ok;
+      cnt_drop_flag <= pass_pad & s6_pileup;
+      cnt_drop_resolve <= pass_flag & s6_resolve_hit;
       cnt_drop_pixel <= pass_resolve & (window_offset >= 20'd512);
       cnt_drop_channel <= pass_pixel & ~channel_ok;
     end
@@ -519,15 +574,15 @@
 
   // a host matrix access takes its row through the channel register
   always_ff @(posedge clk_core) begin
-    checked_channel <= (s5_kind == SLOT_EVENT) ? value[24:16] : s5_pixel[8:0];
+    checked_channel <= (s6_kind == SLOT_EVENT) ? s6_value[24:16] : s6_pixel[8:0];
   end
 
   always_ff @(posedge checked_clock) begin
-    checked_pixel <= s5_pixel;
-    checked_stamp <= s5_stamp;
+    checked_pixel <= s6_pixel;
+    checked_stamp <= s6_stamp;
   end
 
   assign cnt_accepted = checked_accept;
-  assign events_in_flight = (s3_kind == SLOT_EVENT) | (s4_kind == SLOT_EVENT) | (s5_kind == SLOT_EVENT) | checked_accept;
+  assign events_in_flight = (s3_kind == SLOT_EVENT) | (s4_kind == SLOT_EVENT) | (s5_kind == SLOT_EVENT) | (s6_kind == SLOT_EVENT) | checked_accept;
 
 endmodule
--- a/rtl/dap_pkg.sv
+++ b/rtl/dap_pkg.sv
@@ -12,7 +12,7 @@
   localparam int PIXEL_W = 20;
 
   // revision: 0 base, 1 quad
-  localparam int REVISION = 0;
+  localparam int REVISION = 1;
 
   // sizes
   localparam int NUM_LINKS = 4;
--- a/rtl/dap_projector.sv
+++ b/rtl/dap_projector.sv
@@ -160,6 +160,7 @@
   logic                      slot_last_read;
   logic [8:0]                slot_row;
   logic [13:0]               slot_energy;
+  logic [27:0]               slot_energy_squared;
   logic                      slot_pileup;
   logic [19:0]               slot_time;
   logic [19:0]               slot_pixel;
@@ -299,6 +300,7 @@
     .slot_last_read      (slot_last_read),
     .slot_row            (slot_row),
     .slot_energy         (slot_energy),
+    .slot_energy_squared (slot_energy_squared),
     .slot_pileup         (slot_pileup),
     .slot_time           (slot_time),
     .slot_pixel          (slot_pixel),
@@ -326,6 +328,7 @@
     .slot_last_read       (slot_last_read),
     .slot_row             (slot_row),
     .slot_energy          (slot_energy),
+    .slot_energy_squared  (slot_energy_squared),
     .slot_pileup          (slot_pileup),
     .slot_time            (slot_time),
     .slot_pixel           (slot_pixel),
--- a/rtl/event_merge.sv
+++ b/rtl/event_merge.sv
@@ -41,6 +41,7 @@
   output logic                 slot_last_read,
   output logic [8:0]           slot_row,
   output logic [13:0]          slot_energy,
+  output logic [27:0]          slot_energy_squared,
   output logic                 slot_pileup,
   output logic [19:0]          slot_time,
   output logic [19:0]          slot_pixel,
@@ -75,6 +76,7 @@
   logic [9:0]  clear_last_left;
   logic [8:0]  scrub_row;
   logic [63:0] head_data;
+  logic [13:0] head_energy;
   logic [7:0]  head_stamp;
   slot_kind_t  kind;
   logic        slot_clock;
@@ -109,6 +111,9 @@
     end
   end
 
+  // the energy is squared while the event waits, ahead of the calibration
+  assign head_energy = head_data[ENERGY_LSB +: ENERGY_W];
+
   // host and clear slots come only while stopped, apart from the image clear that ends a flush
   assign host_ok = host_req & ~running & (host_hold == '0);
 
@@ -164,7 +169,8 @@
   );
 
   always_ff @(posedge slot_clock) begin
-    slot_energy <= head_data[ENERGY_LSB +: ENERGY_W];
+    slot_energy <= head_energy;
+    slot_energy_squared <= head_energy * head_energy;
     slot_pileup <= head_data[PILEUP_BIT];
     slot_time <= head_data[TIME_LSB +: TIME_W];
     slot_stamp <= head_stamp;
