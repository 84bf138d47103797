diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -78,13 +78,14 @@
 ======= ==================== ==== ============================================ ===========
 address name                 type fields                                       reset
 ======= ==================== ==== ============================================ ===========
-0x0000  ``ID``               RO   31:0 0x52415201                              0x52415201
+0x0000  ``ID``               RO   31:0 0x52415202                              0x52415202
 0x0001  ``RESET``            W    0 core (self-clearing), 1 capture (level)    0
 0x0002  ``STATUS``           RO   0 init busy, 1 locked, 2 overrun, 3 active   0
                                   bank, 4 message summing, 15:8 dwell count
 0x0003  ``IRQ_STATUS``       W1C  0 dwell done, 1 unique word, 2 message       0
-                                  complete, 3 overrun, 4 BIST done
-0x0004  ``IRQ_MASK``         RW   4:0, 1 enables the interrupt                 0
+                                  complete, 3 overrun, 4 BIST done, 5 lock
+                                  timeout
+0x0004  ``IRQ_MASK``         RW   5:0, 1 enables the interrupt                 0
 0x0005  ``CONTROL``          W    0 swap message buffers (self-clearing)       0
 0x0006  ``DWELL_BLOCKS``     RW   7:0, 0 is taken as 1                         4
 0x0007  ``FSTEP``            RW   15:0 fine frequency step                     0x0400
@@ -119,6 +120,20 @@
                                   31:16 I sum, 15:0 Q sum
 ======= ==================== ==== ============================================ ===========
 
+``ID`` reads 0x52415202 in release 1.3, which adds the lock timeout interrupt in metal to
+the base layers of release 1.2. Release 1.2 reads 0x52415201, and bit 5 of its
+``IRQ_STATUS`` and ``IRQ_MASK`` reads 0 and ignores writes.
+
+Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it. An event in
+the cycle of the clearing write leaves the bit set. ``irq`` is high while a set bit is
+enabled in ``IRQ_MASK``, and in ``bist`` also once the BIST is done.
+
+The lock timeout bit is set when a lock ends at a dwell start because ``LOCK_DWELLS``
+dwells have passed with no detection and no message being summed. A lock that ends
+because its message completed sets the message complete bit alone. This includes a
+message that completes on the dwell start at which the lock would have expired. A
+core reset during a lock sets neither bit.
+
 The block span runs from the cycle in which the sample reader accepts a block to the
 cycle after the last lane has written back its last slot state word. Slot updates count
 the state write-backs of every lane during one block. Both block counters restart at 0
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -231,6 +231,15 @@
 is not replaced at that same dwell start. While a lock is held, ``LOCK`` gives its
 frequency and timing, and otherwise these fields read 0.
 
+A lock that expires sets the lock timeout interrupt, ``IRQ_STATUS`` bit 5. The scheduler
+decides the expiry at a dwell start at which the lock is held, the expiry condition above
+is met and no message completes. A completed message ends the lock in the cycle after it
+completes, at any point in a dwell, and sets the message complete interrupt alone. A
+message that completes on the expiring dwell start therefore counts as a message, and
+bit 5 stays clear. The bit is taken from the scheduler's expiry decision and not from the
+fall of ``locked``, which both causes share. A core reset during a lock ends it and sets
+neither interrupt.
+
 A set of repeats ends on a host swap command. The active and readout buffers then swap,
 and the next message starts a new set. The swap moves the active repeat count to the
 readout count and clears the active count. A swap requested while a message is being
