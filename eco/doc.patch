--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -220,7 +220,7 @@
 
 - ``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside, so the top needs no synchronizer. A reset must be held for at least 4 cycles of its clock. While its logic is in reset a port accepts nothing, and the ready outputs rise one cycle after the synchronizer releases.
 - Release both resets, then follow the software sequence below. The order of the two releases does not matter.
-- A core reset alone drops the macroblocks in flight and keeps the register domain, the configuration and every memory. A register reset alone keeps the core running, clears the enable bit and SCALE_BANK, and lets a macroblock that has started finish its input. The interface note, section Resets, gives every case.
+- A core reset alone drops the macroblocks in flight and keeps the register domain, the configuration and every memory. A register reset alone keeps the core running, clears the enable bit, SCALE_BANK and TSIZE_BIAS, and lets a macroblock that has started finish its input. The interface note, section Resets, gives every case.
 
 Software sequence
 -----------------
@@ -231,7 +231,7 @@
 4. Write SCALE_BANK, then set the enable bit in CONTROL.
 5. To change tables in traffic, load the bank that is not active and then write SCALE_BANK. A commit to a bank in use waits with ``rb_ack`` low until no macroblock holds it. A commit to the active bank also stops new macroblocks until it is written, so the source stalls while the macroblocks in flight pass their front end (about 550 cycles from request to acknowledge in the bench run ``banks``).
 
-After a register reset alone, enable is clear and SCALE_BANK is 0, and the macroblock being received is still taken to its end. Reload what the sequence above loads, then set enable.
+After a register reset alone, enable is clear and SCALE_BANK and TSIZE_BIAS are 0, and the macroblock being received is still taken to its end. Reload what the sequence above loads, then set enable.
 
 Test
 ----
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -374,6 +374,10 @@
      - ID
      - read
      - bits 31:8 0x545344, bits 3:0 the number of quantizer lanes
+   * - 0x010
+     - TSIZE_BIAS
+     - read/write
+     - bits 15:0 two's-complement bias ``b`` added to the 8x8 cost in the transform-size choice (specification, section Decision). Bits 31:16 read 0 and ignore writes.
    * - 0x100 + 4i
      - FWD_STAGE[i], i = 0 to 7
      - read/write
@@ -397,6 +401,13 @@
 
 Scale tables. Each scale memory holds two banks of 30 words. Word ``r`` (``r`` = qp % 6) holds the 16 scales of the 4x4 transform, and word ``6 + 4r + k`` holds the scales of the 8x8 transform for scan positions ``16k`` to ``16k+15``. Scale ``i`` of a word sits in bits ``16i+15:16i`` and belongs to scan position ``i`` (4x4) or ``16k + i`` (8x8), in the frame zigzag scan. The forward memory holds the quantization multipliers and the inverse memory the dequantization scales (LevelScale4x4 and LevelScale8x8 in the standard's terms). Software loads a bank that no macroblock uses by eight staging writes and one commit a word, then writes SCALE_BANK. A commit takes one cycle in which the quantizer lanes do not read. Scale memories and snapshots are not reset, so software loads both sets of scales and both snapshot sets before it sets enable.
 
+Transform-size bias. A macroblock uses the value that TSIZE_BIAS holds in the cycle in which its decision is formed. A write acknowledged before the first beat of a macroblock is accepted therefore applies to that macroblock. A positive ``b`` leans the choice towards 4x4 and a negative one towards 8x8. Up to three macroblocks can still be in flight after the last beat of a picture has been accepted, so a new value that must apply from an exact macroblock on is written as follows:
+
+1. Clear the enable bit in CONTROL.
+2. Read STATUS until bit 1 (no macroblock in flight) is set.
+3. Write TSIZE_BIAS.
+4. Set the enable bit.
+
 Meeting requests
 ----------------
 
@@ -426,9 +437,12 @@
    * - SCALE_BANK
      - a write while macroblocks are in flight
      - those keep their bank. The next first beat takes the new one.
+   * - TSIZE_BIAS
+     - a write while macroblocks are in flight
+     - each macroblock whose decision is formed after the write takes the new value, and each one decided before it the old value. Which macroblocks in flight those are depends on the pipeline position and is free.
    * - register access
      - core reset during an access
-     - CONTROL, SCALE_BANK, staging, STATUS and ID accesses complete. SCALE_COMMIT and SNAPn writes wait until the core reset has ended and then complete. The read data of a read that completes is never cut short by a core reset.
+     - CONTROL, SCALE_BANK, TSIZE_BIAS, staging, STATUS and ID accesses complete. SCALE_COMMIT and SNAPn writes wait until the core reset has ended and then complete. The read data of a read that completes is never cut short by a core reset.
    * - context return
      - core reset during a return
      - words still in the input buffer when the reset reaches the unit, two or three edges after ``rst_n`` falls, are lost. Words already written stay written, so a return that lost a word is discarded at its last word. Without a load in progress, whether a word is still in the buffer at that edge depends on timing.
@@ -453,7 +467,7 @@
    * - input framing
      - waits for a beat with ``mb_first``
      - kept
-   * - CONTROL, SCALE_BANK, staging registers
+   * - CONTROL, SCALE_BANK, TSIZE_BIAS, staging registers
      - kept
      - cleared (staging data is kept)
    * - snapshot committed banks, generations and words written toward the next commit
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -197,7 +197,7 @@
     cbp_s[q] = nz_s[q] and Jc < D0[q]          (nz: the quadrant has a non-zero level)
     J_s     = sum over q of (cbp_s[q] ? Jc : D0[q])
 
-The 8x8 transform is chosen if ``allow_8x8`` is set and ``J8 < J4``. The coded-block pattern is that of the chosen size. transform_size_8x8_flag is 1 only if the 8x8 transform is chosen and its pattern is not zero.
+The 8x8 transform is chosen if ``allow_8x8`` is set and ``J8 + b < J4``, where ``b`` is the two's-complement bias in TSIZE_BIAS bits 15:0. The sum and the comparison are formed at 31 bits with ``b`` sign-extended, so they never wrap. With ``b`` = 0 the choice is the unbiased one. The bias moves only the size choice: each ``cbp_s[q]`` and each ``J_s`` are formed as above without it. The coded-block pattern is that of the chosen size. transform_size_8x8_flag is 1 only if the 8x8 transform is chosen and its pattern is not zero.
 
 Pipeline
 --------
@@ -417,7 +417,7 @@
    * - configuration
      - ``reg_rst_n``
      - ``clk``
-     - the core half of the handshake, CONTROL, SCALE_BANK, staging control, snapshot banks, generations and write masks
+     - the core half of the handshake, CONTROL, SCALE_BANK, TSIZE_BIAS, staging control, snapshot banks, generations and write masks
 
 In test mode each synchronized reset is replaced by its pin, so that resets are controlled from the pins.
 
