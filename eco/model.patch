Release 2.1 model: BUS_ERROR set by every refusal, the generators' hold bit, and the cases and self-test that they change

diff -ruN a/model/context.py b/model/context.py
--- a/model/context.py
+++ b/model/context.py
@@ -130,10 +130,11 @@
 
 
 # Tile register words
-def agu_word(base=0, stride=0, length=0):
+def agu_word(base=0, stride=0, length=0, hold=0):
     word = _put(0, base, 0, 8, "base")
     word = _put(word, stride, 8, 8, "stride")
-    return _put(word, length, 16, 9, "length")
+    word = _put(word, length, 16, 9, "length")
+    return _put(word, hold, 25, 1, "hold")
 
 
 def pe_cfg_word(shift=0, shuffle=0):
diff -ruN a/model/device.py b/model/device.py
--- a/model/device.py
+++ b/model/device.py
@@ -34,6 +34,8 @@
 IRQ_DONE = 1
 IRQ_DFE_OVERFLOW = 2
 IRQ_L1_CMD_ERROR = 4
+IRQ_BUS_ERROR = 8
+IRQ_FLAGS = 0xF
 
 L1_LOAD = 1
 L1_READ = 2
@@ -48,7 +50,7 @@
 TILE_AGU1 = 1
 TILE_PE0_CFG = 2
 TILE_PE1_CFG = 3
-TILE_REGISTER_MASKS = (0x1FFFFFF, 0x1FFFFFF, 0x71F, 0x71F)
+TILE_REGISTER_MASKS = (0x3FFFFFF, 0x3FFFFFF, 0x71F, 0x71F)
 
 # Sequencer registers: address, attribute, field mask
 SEQUENCER_FIELDS = {
@@ -107,16 +109,18 @@
     # Address generators
     def agu_fields(self, k):
         value = self.registers[TILE_AGU0 + k]
-        return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0x1FF
+        return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0x1FF, (value >> 25) & 1
 
     def address(self, k):
-        base, _, _ = self.agu_fields(k)
+        base, _, _, _ = self.agu_fields(k)
         return (base + self.offsets[k]) % BANK_WORDS
 
     def advance(self, k):
-        _, stride, length = self.agu_fields(k)
+        _, stride, length, hold = self.agu_fields(k)
         t = self.offsets[k] + stride
         if t >= length:
+            if hold:
+                return
             t -= length
         self.offsets[k] = t & 0x1FF
 
@@ -271,15 +275,20 @@
             unit, entry, high = slot
             pattern = self.patterns[unit][entry]
             return (pattern >> 32 if high else pattern & WORD_MASK), OKAY
-        return 0, SLVERR
+        return 0, self._refuse()
+
+    # Every refused access sets BUS_ERROR
+    def _refuse(self):
+        self.irq_status |= IRQ_BUS_ERROR
+        return SLVERR
 
     def axi_write(self, address, data):
         data &= WORD_MASK
         if address == REG_IRQ_STATUS:
-            self.irq_status &= ~data & 7
+            self.irq_status &= ~data & IRQ_FLAGS
             return OKAY
         if address == REG_IRQ_ENABLE:
-            self.irq_enable = data & 7
+            self.irq_enable = data & IRQ_FLAGS
             return OKAY
         if address == REG_DFE_DROP_COUNT:
             self.drop_count = 0
@@ -291,9 +300,9 @@
             or address in REG_SEQ_IN_MASK
         slot = decode_pattern_register(address)
         if not sequencer and slot is None:
-            return SLVERR
+            return self._refuse()
         if self.busy:
-            return SLVERR
+            return self._refuse()
         if address == REG_SEQ_CTRL:
             if data & 1:
                 self._start()
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,7 +19,8 @@
                       LANE_W16, LANE_W32, OP_ABS, OP_ADD, OP_CMUL, OP_CMULC,
                       OP_MAX, OP_MUL, OP_PASS, OP_SHRA, OP_SUBS, OP_XOR,
                       WORD_MASK, benes_pattern)
-from device import (ID_VALUE, IRQ_DONE, IRQ_L1_CMD_ERROR, OKAY, REG_BANK_OWNER,
+from device import (ID_VALUE, IRQ_BUS_ERROR, IRQ_DONE, IRQ_L1_CMD_ERROR, OKAY,
+                    REG_BANK_OWNER,
                     REG_DFE_DROP_COUNT, REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS,
                     REG_RESET_STATUS, REG_SEQ_BANKS, REG_SEQ_CTRL,
                     REG_SEQ_IN_MASK, REG_SEQ_LENGTH, REG_SEQ_REPEAT,
@@ -867,6 +868,11 @@
         script.axi_write(address, 0xFFFFFFFF, expect=SLVERR)
     script.axi_read(REG_ID, expect=(ID_VALUE, OKAY))
 
+    script.comment("the refusals set BUS_ERROR, which a write of one clears")
+    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_BUS_ERROR, OKAY))
+    script.axi_write(REG_IRQ_STATUS, IRQ_BUS_ERROR)
+    script.axi_read(REG_IRQ_STATUS, expect=(0, OKAY))
+
     script.comment("START with length 0 runs no step and sets DONE")
     script.axi_write(REG_SEQ_LENGTH, 0)
     script.axi_write(REG_SEQ_BANKS, 0x00FF)
@@ -893,7 +899,7 @@
     script.axi_write(pattern_register(2, 0), 0x12345678, expect=SLVERR)
     script.axi_write(REG_SEQ_CTRL, 1, expect=SLVERR)
     script.axi_write(REG_IRQ_ENABLE, 0x5, expect=OKAY)
-    script.axi_read(REG_IRQ_STATUS, expect=(0, OKAY))
+    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_BUS_ERROR, OKAY))
     script.comment("send the two beats, then check that nothing changed")
     script.dfe_send([random_beat(rng) for _ in range(2)])
     script.wait_idle()
@@ -901,7 +907,7 @@
     script.axi_read(REG_SEQ_IN_MASK[1], expect=(0, OKAY))
     script.axi_read(pattern_register(2, 0))
     script.axi_read(REG_IRQ_ENABLE, expect=(5, OKAY))
-    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE, OKAY))
+    script.axi_read(REG_IRQ_STATUS, expect=(IRQ_DONE | IRQ_BUS_ERROR, OKAY))
     script.axi_read(REG_BANK_OWNER, expect=(0, OKAY))
     script.end()
     return script
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -12,8 +12,9 @@
                      SRC_BANK0_LO, SRC_LINK_HI, SRC_RF_OTHER, SRC_RF_OWN,
                      Context, Element, Program, agu_word, element)
 from datapath import *  # noqa: F401,F403
-from device import (IRQ_DONE, IRQ_L1_CMD_ERROR, L1_LOAD, L1_READ, OKAY,
-                    REG_BANK_OWNER, REG_ID, REG_IRQ_STATUS, REG_SEQ_BANKS,
+from device import (IRQ_BUS_ERROR, IRQ_DONE, IRQ_L1_CMD_ERROR, L1_LOAD,
+                    L1_READ, OKAY, REG_BANK_OWNER, REG_ID, REG_IRQ_ENABLE,
+                    REG_IRQ_STATUS, REG_SEQ_BANKS,
                     REG_SEQ_CTRL, REG_SEQ_IN_MASK, REG_SEQ_LENGTH,
                     REG_SEQ_START, REG_SEQ_STATUS, SLVERR, TARGET_BANK1,
                     TARGET_CONTEXT, TARGET_REGISTERS, Cgra, Row, l1_header,
@@ -166,6 +167,24 @@
     expect("base plus offset wraps", row.address(0), 1)
 
 
+@test
+def address_generator_hold():
+    row = Row(0)
+    row.write_register(1, agu_word(base=100, stride=3, length=7, hold=1))
+    expect("read-back", row.read_register(1), 0x2070364)
+    addresses = []
+    for _ in range(5):
+        addresses.append(row.address(1))
+        row.advance(1)
+    expect("stays on its last address", addresses, [100, 103, 106, 106, 106])
+    row.write_register(1, agu_word(base=100, stride=3, length=7))
+    addresses = []
+    for _ in range(4):
+        addresses.append(row.address(1))
+        row.advance(1)
+    expect("wraps without hold", addresses, [100, 103, 106, 102])
+
+
 # Context word layout
 @test
 def context_encoding():
@@ -260,6 +279,11 @@
     expect("ID", device.axi_read(REG_ID), (0x43475241, OKAY))
     expect("unmapped read", device.axi_read(0x11C), (0, SLVERR))
     expect("unmapped write", device.axi_write(0x5C0, 1), SLVERR)
+    expect("BUS_ERROR", device.axi_read(REG_IRQ_STATUS), (IRQ_BUS_ERROR, OKAY))
+    device.axi_write(REG_IRQ_ENABLE, 0xFFFFFFFF)
+    expect("IRQ_ENABLE mask", device.axi_read(REG_IRQ_ENABLE), (0xF, OKAY))
+    device.axi_write(REG_IRQ_STATUS, IRQ_BUS_ERROR)
+    expect("BUS_ERROR cleared", device.axi_read(REG_IRQ_STATUS), (0, OKAY))
     device.axi_write(REG_SEQ_START, 0xFFFFFFFF)
     expect("SEQ_START mask", device.axi_read(REG_SEQ_START), (0x7F, OKAY))
     device.axi_write(pattern_register(6, 7, True), 0xFFFFFFFF)
