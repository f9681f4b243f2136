--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -159,10 +159,24 @@
 0x00C    UPDATES         RO       0x00000000   [15:0] completed updates, wrapping
 0x010    CMD             WO                    [0] initialize P of the current context, reads as 0
 0x100    WEIGHT_k.re     RO       0x00000000   at 0x100 + 8k, k < K, weight k real part,
-                                               sign-extended from 24 bits
-0x104    WEIGHT_k.im     RO       0x00000000   at 0x104 + 8k, imaginary part
+                                               sign-extended from 24 bits, and captures
+                                               the imaginary part
+0x104    WEIGHT_k.im     RO       0x00000000   at 0x104 + 8k, imaginary part, captured or
+                                               live as described below
 ======== =============== ======== ============ =====================================================
 
+A WEIGHT_k.re read takes the real part of weight k in use, and in the same cycle the
+chain captures the imaginary part of that weight. Each chain holds one captured
+imaginary part and a record of its last WEIGHT read. A WEIGHT_k.im read returns the
+captured part when the chain's last WEIGHT read was WEIGHT_k.re of the same k.
+Otherwise it returns the live part, which is that of the weight in use at the time
+of the read. Every WEIGHT read, real or imaginary and of any k, replaces the record.
+Reads of the chain's other registers, accesses to other chains and to top-level
+registers, and every write leave the capture and the record unchanged. A weight is
+therefore read whole by WEIGHT_k.re followed by WEIGHT_k.im, with no other WEIGHT
+read of the same chain between them. In the opposite order the two parts can come
+from different updates.
+
 ``forget_m`` takes the values 2 to 12, and a write that puts it outside that range is
 answered with SLVERR and not written. ``delta`` is a signed 24-bit value and every
 value is accepted. A delta of 0 or below gives a P that is not positive definite, so
@@ -518,9 +532,41 @@
      - The update keeps the values with which its P times x started. New values
        apply from the next sample for ``cancel_en`` and otherwise from the first
        update whose P times x starts after the write.
-   * - WEIGHT read during an update or a switch
-     - The old or the new value, each read on its own. A real and an imaginary part
-       read across an update can come from different updates.
+   * - WEIGHT_k.re read in the cycle in which an update or a switch writes weight k
+     - Both parts are taken in one cycle, so the real part and the captured
+       imaginary part are those of the old weight, or both those of the new one.
+   * - Update between WEIGHT_k.re and WEIGHT_k.im
+     - The WEIGHT_k.im read returns the captured part, which belongs to the same
+       weight as the real part that was read.
+   * - CMD between WEIGHT_k.re and WEIGHT_k.im
+     - The initialization keeps the weights and the capture, and the WEIGHT_k.im
+       read returns the captured part.
+   * - Switch between WEIGHT_k.re and WEIGHT_k.im
+     - The WEIGHT_k.im read returns the captured part of the old context's weight,
+       not that of the weight restored for the new context.
+   * - WEIGHT_j read (j other than k, real or imaginary) between WEIGHT_k.re and
+       WEIGHT_k.im of the same chain
+     - The WEIGHT_j read replaces the record, so the WEIGHT_k.im read returns the
+       live part.
+   * - Two WEIGHT_k.im reads after one WEIGHT_k.re read
+     - The first returns the captured part. The second returns the live part,
+       because the first replaced the record.
+   * - Read of CHAIN_CTRL, P_INIT, CHAIN_STATUS, UPDATES or CMD of the same chain,
+       any access to another chain or to a top-level register, or any write, between
+       WEIGHT_k.re and WEIGHT_k.im
+     - The capture and the record are unchanged, and the WEIGHT_k.im read returns
+       the captured part. A write to a WEIGHT address is answered with SLVERR and
+       changes neither.
+   * - ``rst_n`` between WEIGHT_k.re and WEIGHT_k.im
+     - The reset clears the record, so the first WEIGHT_k.im read after it returns
+       the live part. An access answered with SLVERR because the core is in reset
+       or a chain has not raised ``p_ready`` does not reach the chain and changes
+       nothing.
+   * - ``cfg_rst_n`` alone between WEIGHT_k.re and WEIGHT_k.im
+     - The chains are not reset, so the capture and the record are kept and the
+       WEIGHT_k.im read returns the captured part. A WEIGHT_k.re read that had
+       already been passed on to the core domain captures, although its answer is
+       dropped.
    * - RW1C clear in the cycle in which the same status bit is set
      - The bit stays set.
    * - Strobe while a switch is in progress
