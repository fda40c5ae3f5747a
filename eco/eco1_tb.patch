ECO 1 testbench: the frames run reads revision (0x22) and expects 0x0001,
then writes 0xFFFE to it and expects 0x0001 again, with id still 0x4844.
The write flips every bit of the value, so a single bit that takes a write
is seen. No commit is pending at this point of the frames run, so the write
is not refused and would land if 0x22 were writable. The status check after
the first set sees that neither dropped write raised a flag. 0x22 is no longer unused, so the unused-address read
moves to 0x23. Every other run and check is unchanged.

Apply with patch -p1 to a copy of the repository, together with
eco/eco1_revision.patch. The patched testbench fails on the base RTL,
where 0x22 reads 0.

--- a/tb/reef_hdrm_tb.sv
+++ b/tb/reef_hdrm_tb.sv
@@ -30,6 +30,7 @@
 
     localparam logic [7:0] ADDR_STATUS = 8'h20;
     localparam logic [7:0] ADDR_ID = 8'h21;
+    localparam logic [7:0] ADDR_REVISION = 8'h22;
 
     // CLOCKS AND RESETS
 
@@ -1307,13 +1308,17 @@
             fatal("case frames needs two stripes and a second register set");
         end
 
-        // identity, unused addresses, read-only
+        // identity, revision, unused addresses, read-only
         check_reg(ADDR_ID, 16'h4844, 16'hFFFF, "id");
+        check_reg(ADDR_REVISION, 16'h0001, 16'hFFFF, "revision");
         ring_write(ADDR_ID, 16'h1234);
         check_reg(ADDR_ID, 16'h4844, 16'hFFFF, "id after a write");
+        ring_write(ADDR_REVISION, 16'hFFFE);
+        check_reg(ADDR_REVISION, 16'h0001, 16'hFFFF, "revision after a write");
+        check_reg(ADDR_ID, 16'h4844, 16'hFFFF, "id after a write to revision");
         check_reg(8'h0C, 16'h0000, 16'hFFFF, "unused address");
         check_reg(8'h1F, 16'h0000, 16'hFFFF, "unused address");
-        check_reg(8'h22, 16'h0000, 16'hFFFF, "unused address");
+        check_reg(8'h23, 16'h0000, 16'hFFFF, "unused address");
         ring_write(8'h0F, 16'hBEEF);
         check_reg(8'h0F, 16'h0000, 16'hFFFF, "unused address after a write");
 
