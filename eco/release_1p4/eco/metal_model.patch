diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -0,0 +1,108 @@
+# ---------------------------------------------------------------------------
+# registers.py   APB register file as software sees it
+# ---------------------------------------------------------------------------
+
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import formats as f
+
+# ---------------------------------------------------------------------------
+# Register map
+# ---------------------------------------------------------------------------
+
+# Word addresses, paddr[11:2]
+ID           = 0x000
+CTRL         = 0x001
+STARVE_LIMIT = 0x002
+LOCK_STATUS  = 0x003
+FLAGS        = 0x004
+MBIST_CTRL   = 0x005
+MBIST_STATUS = 0x006
+POLARITY     = 0x007
+CHANNEL_BASE = 0x040
+
+NUM_CHANNELS = 8
+ID_VALUE     = 0x43590002
+BUS_ERROR    = 1 << 16
+READ_ONLY    = (ID, LOCK_STATUS, MBIST_STATUS)
+
+# Reset value and writable bits of the registers the file holds
+HELD = {
+    CTRL:         (0x00, 0xFF),
+    STARVE_LIMIT: (64, 0xFFFF),
+    MBIST_CTRL:   (0, 0x2),
+    POLARITY:     (0, 0xFF),
+}
+
+# Channel registers by word offset: RATE, TIMING_GAIN, PHASE_GAIN, LOCK_LEVEL
+CHANNEL_HELD = (
+    (0x20000, 0x3FFFF),
+    (f.timing_gain_default(), 0x0F0F),
+    (f.PHASE_SHIFT_DEFAULT, 0xF),
+    (f.lock_level_default(), 0xFFFFFFFF),
+)
+
+
+def channel_address(channel, offset):
+    return CHANNEL_BASE | (channel << 3) | offset
+
+
+def is_channel(address):
+    return address >> 6 == CHANNEL_BASE >> 6 and not address & 0x4
+
+
+def mapped(address):
+    return address <= POLARITY or is_channel(address)
+
+
+# ---------------------------------------------------------------------------
+# Register file
+# ---------------------------------------------------------------------------
+
+# Fields that the core drives (LOCK_STATUS, the flags in FLAGS[15:0],
+# MBIST_STATUS and START of MBIST_CTRL) are not held here. A read takes
+# them from the caller, as the last status word shows them.
+class Registers:
+    def __init__(self):
+        self.reset()
+
+    # presetn
+    def reset(self):
+        self.values = {address: value for address, (value, _) in HELD.items()}
+        for channel in range(NUM_CHANNELS):
+            for offset, (value, _) in enumerate(CHANNEL_HELD):
+                self.values[channel_address(channel, offset)] = value
+        self.bus_error = False
+
+    def writable_bits(self, address):
+        if is_channel(address):
+            return CHANNEL_HELD[address & 0x3][1]
+        return HELD.get(address, (0, 0))[1]
+
+    def read_value(self, address, core):
+        if address == ID:
+            return ID_VALUE
+        value = self.values.get(address, 0) | core.get(address, 0)
+        if address == FLAGS:
+            value = (value & 0xFFFF) | (BUS_ERROR if self.bus_error else 0)
+        return value
+
+    # One transfer, returning prdata and pslverr. A write to a read-only
+    # register is refused like an unmapped access and changes nothing.
+    def access(self, address, write=False, data=0, core=None):
+        error = not mapped(address) or (write and address in READ_ONLY)
+        prdata = 0
+        if error:
+            self.bus_error = True
+        elif write:
+            if address == FLAGS and data & BUS_ERROR:
+                self.bus_error = False
+            mask = self.writable_bits(address)
+            if mask:
+                self.values[address] = data & mask
+        else:
+            prdata = self.read_value(address, core or {})
+        return prdata, error
