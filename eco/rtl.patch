diff --git a/rtl/config_port.sv b/rtl/config_port.sv
index ac9ad4f..46197ef 100644
--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -14,7 +14,8 @@ module config_port
   output logic [31:0]  cfg_resp_data,
 
   input  logic         clear_busy,
-  input  logic [7:0]   status,
+  input  logic [9:0]   status,
+  output logic         status_read,       // a STATUS read is answered in this cycle
   input  logic [47:0]  time_now,
 
   output logic         reg_write,
@@ -261,7 +262,7 @@ module config_port
   always_comb begin
     case (command_field)
       REG_ID: local_read_value = ID_VALUE;
-      REG_STATUS: local_read_value = {24'd0, status};
+      REG_STATUS: local_read_value = {22'd0, status};
       REG_TIME_LO: local_read_value = time_now[31:0];
       REG_TIME_HI: local_read_value = {16'd0, time_high_capture};
       REG_SB_DIVIDER: local_read_value = {16'd0, sb_divider};
@@ -269,6 +270,8 @@ module config_port
     endcase
   end
 
+  assign status_read = state == STATE_READ && command_field == REG_STATUS;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       time_high_capture <= '0;
diff --git a/rtl/packet_parser.sv b/rtl/packet_parser.sv
index 010e20e..3dbf8d2 100644
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -21,7 +21,8 @@ module packet_parser
   output logic [31:0] op_header,
   output logic [31:0] op_payload,
   output logic [47:0] op_time,
-  output logic        framed
+  output logic        framed,
+  output logic        bad_header
 );
 
   localparam logic [7:0] HEC_POLYNOMIAL = 8'h07;
@@ -230,4 +231,10 @@ module packet_parser
   assign op_time = word_time_q;
   assign framed = state_q[1];
 
+  // BAD HEADER WHILE FRAMED
+  // A non-zero data word between packets whose header check fails, in the cycle in which it sends the
+  // parser to hunting. A break or a drop takes the word out of the framed stream first.
+  assign bad_header = check_valid_q && !check_drop_q && !check_break_q && check_data && count_zero &&
+                      !check_good && !check_zero_q && (state_q == FRAMED);
+
 endmodule
diff --git a/rtl/usb4_decode.sv b/rtl/usb4_decode.sv
index bd919a3..53967ee 100644
--- a/rtl/usb4_decode.sv
+++ b/rtl/usb4_decode.sv
@@ -244,6 +244,7 @@ module usb4_decode
   logic [31:0] dn_op_payload;
   logic [47:0] dn_op_time;
   logic        dn_framed;
+  logic        dn_bad_header;
 
   logic        up_word_valid;
   logic [63:0] up_word_data;
@@ -256,6 +257,7 @@ module usb4_decode
   logic [31:0] up_op_payload;
   logic [47:0] up_op_time;
   logic        up_framed;
+  logic        up_bad_header;
 
   assign clear_busy = dn_clear_busy | up_clear_busy;
 
@@ -279,7 +281,8 @@ module usb4_decode
     .op_header   (dn_op_header),
     .op_payload  (dn_op_payload),
     .op_time     (dn_op_time),
-    .framed      (dn_framed)
+    .framed      (dn_framed),
+    .bad_header  (dn_bad_header)
   );
 
   packet_parser u_up_parser (
@@ -302,7 +305,8 @@ module usb4_decode
     .op_header   (up_op_header),
     .op_payload  (up_op_payload),
     .op_time     (up_op_time),
-    .framed      (up_framed)
+    .framed      (up_framed),
+    .bad_header  (up_bad_header)
   );
 
   // PATH CONTEXTS
@@ -481,6 +485,20 @@ module usb4_decode
     end
   end
 
+  // HEADER-ERROR FLAGS
+  // Set by a bad header while framed, held until a STATUS read. The read returns the flags as they
+  // stood and clears them; a bad header in the cycle of the read sets its flag again, so none is lost.
+  logic [1:0] header_error;
+  logic       status_read;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      header_error <= '0;
+    end else begin
+      header_error <= (header_error & {2{!status_read}}) | {up_bad_header, dn_bad_header};
+    end
+  end
+
   // CONFIGURATION PORT
   config_port u_cfg (
     .clk                  (clk),
@@ -490,7 +508,8 @@ module usb4_decode
     .cfg_last             (cfg_last),
     .cfg_data             (cfg_data),
     .clear_busy           (clear_busy),
-    .status               (status),
+    .status               ({header_error, status}),
+    .status_read          (status_read),
     .time_now             (time_now),
     .reg_rvalid           (reg_rvalid),
     .reg_rdata            (reg_rdata),
diff --git a/rtl/usb4_decode_pkg.sv b/rtl/usb4_decode_pkg.sv
index e7536c0..fe4593b 100644
--- a/rtl/usb4_decode_pkg.sv
+++ b/rtl/usb4_decode_pkg.sv
@@ -26,6 +26,6 @@ package usb4_decode_pkg;
   localparam logic [15:0] REG_TIME_HI = 16'h0003;
   localparam logic [15:0] REG_SB_DIVIDER = 16'h0004;
   localparam logic [15:0] REG_TRIGGER_BASE = 16'h0100;
-  localparam logic [31:0] ID_VALUE = 32'h55B4_0001;
+  localparam logic [31:0] ID_VALUE = 32'h55B4_0002;
 
 endpackage
