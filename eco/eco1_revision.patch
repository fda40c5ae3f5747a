ECO 1: a read-only register revision at ring address 0x22 that reads 0x0001.
Writes to 0x22 are dropped, as writes to id are, and nothing else changes.

eco/eco1_revision.tcl makes the change on the routed base with the gates of
one spare group beside the ring node. The address register gives each bit
inverted (QN), and address == 0x22 is the AND of a7', a6', a4', a3', a2',
a0', a5 and a1:

  AND4   a7' a6' a4' a3'                 bits 7, 6, 4 and 3 low
  NOR2   a5' a1'                         bits 5 and 1 high
  AND2   a2' a0'                         bits 2 and 0 low
  NAND2  (AND4) (NOR2)                   not the upper part of 0x22
  NAND2  (AND2) revision[0]              not the lower part, or bit 0 clear;
                                         revision[0] is a TIEHI output
  NOR2   (NAND2) (NAND2)                 a read of 0x22 with bit 0 set
  AO21   (NOR2) (byte-2 read select) + D bit 0 of the byte-2 read data,
                                         ORed into ring_out_data[0]'s D pin

The byte-2 read select is the input of the read data mux (an AO332) that
already passes read_value[0] into ring_out_data[0]. The other fifteen
revision bits are 0, which the read path gives at an unused address, so they
need no gate. A later metal-only change sets a bit by wiring the same decode,
with a TIEHI, into that bit's read data.

--- a/rtl/hdrm_ring_node.v
+++ b/rtl/hdrm_ring_node.v
@@ -20,6 +20,8 @@
     localparam STATUS    = 8'h20;
     localparam ID        = 8'h21;
     localparam ID_VALUE  = 16'h4844;
+    localparam REVISION  = 8'h22;
+    localparam REVISION_VALUE = 16'h0001;   // metal revision, from tie cells
 
     // Fields at addresses 0x10 to 0x1E, last first: width and place in the settings.
     localparam [74:0]  FIELD_WIDTHS  = {5'd3, 5'd4, 5'd16, 5'd4, 5'd16, 5'd4, 5'd4, 5'd16,
@@ -228,6 +230,8 @@
             read_value = {9'd0, errors, 1'b0, packet_error, write_refused, commit_pending};
         end else if (address == ID) begin
             read_value = ID_VALUE;
+        end else if (address == REVISION) begin
+            read_value = REVISION_VALUE;
         end else begin
             read_value = 16'd0;
         end
