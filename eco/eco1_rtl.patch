--- a/rtl/register_block.v
+++ b/rtl/register_block.v
@@ -47,6 +47,10 @@
     localparam [9:0] INDEX_SEQUENCE = 10'd4;
     localparam [9:0] INDEX_ESTIMATE_01 = 10'd5;
     localparam [9:0] INDEX_ESTIMATE_23 = 10'd6;
+    localparam [9:0] INDEX_CONFIGURATION = 10'd7;
+
+    // build configuration: revision 1.2, window depth 256, five antennas, LAGS
+    localparam [31:0] CONFIGURATION = {4'd1, 4'd2, 4'd0, 12'd256, 4'd5, LAG_COUNT[3:0]};
 
     // sender resets
     // each sender is cleared only while both domains are in reset, so that either domain can be
@@ -75,7 +79,7 @@
     wire address_taken = ahb_hsel & ahb_hready & ahb_htrans[1];
     wire profile_mapped = (address_index[9:4] == 6'd1) & ({3'd0, address_index[1:0]} < LAG_COUNT);
     wire readout_mapped = (address_index[9:2] == 8'd2);
-    wire low_mapped = (address_index[9:3] == 7'd0) & (address_index[2:0] != 3'd7);
+    wire low_mapped = (address_index[9:3] == 7'd0);
     wire address_mapped = low_mapped | readout_mapped | profile_mapped;
     wire address_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~address_mapped;
 
@@ -302,6 +306,7 @@
             INDEX_SEQUENCE: read_word = {16'd0, result_sequence};
             INDEX_ESTIMATE_01: read_word = shadow_estimate[31:0];
             INDEX_ESTIMATE_23: read_word = shadow_estimate[63:32];
+            INDEX_CONFIGURATION: read_word = CONFIGURATION;
             default: begin
                 if (data_index[9:2] == 8'd2)
                     read_word = {{15{readout_word[16]}}, readout_word};
