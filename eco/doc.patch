--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -204,9 +204,9 @@
 =========  ==========  ======  =============================================================================
 address    name        access  fields
 =========  ==========  ======  =============================================================================
-0x00       ID          r       32'h5CCC_0001
-0x01       CTRL        rw      [3:0] max_iter (clamped to 1..8, default 8), [7:4] min_iter (default 1),
-                               [15:8] threshold (default 0), [16] early_en (default 0)
+0x00       ID          r       32'h5CCC_0002
+0x01       CTRL        rw      [3:0] max_iter (clamped to 1..8, default 8), [7:4] min_iter (default 2),
+                               [15:8] threshold (default 24), [16] early_en (default 1)
 0x02       BIST        rw      write [0] start; read [0] busy, [1] done, [2] fail
 0x03       STATUS0     r       [7:0] frame count mod 256, [11:8] iterations used, [12] early stop
 0x04       STATUS1     r       [7:0] frame count, [15:8] min_mag
@@ -233,7 +233,7 @@
 3        r       MISR signature of the outer alpha macro
 =======  ======  ======================================================================================
 
-Partition register 4 holds the version (16'h0001) in bits 31:16 and part_id in bits 1:0. It is reached on the cfg port only,
+Partition register 4 holds the version (16'h0002) in bits 31:16 and part_id in bits 1:0. It is reached on the cfg port only,
 because the ring reaches offsets 0 to 3. The register file answers a ring write of a partition register after 7 cycles with
 status 0, and a ring read when the partition's read data is complete, or with status 2 when it has not arrived within 255
 cycles. Every signature reads 0 until its BIST is done.
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -28,7 +28,9 @@
                                              BIST
 test=reset_core, seed 5            short     core reset alone in mid-traffic at its minimum length, in every ring cycle of a
                                              transfer, access in the first cycle after it, status 1 during it, and at four
-                                             points of a BIST run
+                                             points of a BIST run, then two more core resets, each followed by every field
+                                             of CTRL, ID and each partition's register 4 read back and the frames of case
+                                             reset_ctrl decoded at the values after reset, without a CTRL write
 test=reset_ring, seed 6            short     ring reset alone likewise, packets sent during it neither answered nor passed on
 test=reset_both, seed 7            short     both resets from a random power-up state (Verilator random reset), together and
                                              overlapping either way
