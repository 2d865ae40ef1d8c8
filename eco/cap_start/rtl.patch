--- a/rtl/dbf_ctl_pkg.sv
+++ b/rtl/dbf_ctl_pkg.sv
@@ -15,5 +15,6 @@
   localparam logic [2:0] CMD_TABLE_READ  = 3'd4;
   localparam logic [2:0] CMD_ARM         = 3'd5;
   localparam logic [2:0] CMD_CAP_READ    = 3'd6;
+  localparam logic [2:0] CMD_ARM_START   = 3'd7;
 
 endpackage
--- a/rtl/dbf_apb_regs.sv
+++ b/rtl/dbf_apb_regs.sv
@@ -158,6 +158,8 @@
       decoded_command = CMD_TABLE_WRITE;
     end else if (sel_table_read) begin
       decoded_command = CMD_TABLE_READ;
+    end else if (sel_cap_ctrl && pwdata[1]) begin
+      decoded_command = CMD_ARM_START;
     end else if (sel_cap_ctrl) begin
       decoded_command = CMD_ARM;
     end else begin
--- a/rtl/dbf_capctl.sv
+++ b/rtl/dbf_capctl.sv
@@ -85,6 +85,13 @@
         armed <= 1'b1;
         done  <= 1'b0;
       end
+
+      // Start by register write
+      if (request && (command == CMD_ARM_START) && !busy) begin
+        running <= 1'b1;
+        done    <= 1'b0;
+        count   <= '0;
+      end
     end
   end
 
