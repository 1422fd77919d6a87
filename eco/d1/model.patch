--- a/model/uop_cache_model.py
+++ b/model/uop_cache_model.py
@@ -928,6 +928,66 @@
     return items
 
 
+# REFUSED WAY DISABLE
+STATUS_REFUSED = 1 << 20
+
+
+class CoreControl:
+    """CONTROL bits 5:0 and STATUS.way_disable_refused under performed writes.
+
+    A CONTROL write that would set all four way_disable bits keeps them,
+    writes bits 1:0 and sets the refused bit, and a COMMAND write of bit 2
+    clears it.  Both act only under the strobe of byte 0."""
+
+    def __init__(self):
+        self.control = 0x3
+        self.refused = 0
+
+    def write(self, addr, data, strobe):
+        if not strobe & 1:
+            return
+        if addr == 0x010:
+            ways = data >> 2 & 0xF
+            if ways == 0xF:
+                self.refused = 1
+                ways = self.control >> 2
+            self.control = ways << 2 | data & 0x3
+        elif addr == 0x014 and data >> 2 & 1:
+            self.refused = 0
+
+
+def refused_script(rng):
+    """Writes that set and clear STATUS bit 20, each followed by reads of it and of CONTROL.
+
+    No write starts a walk, and the last one leaves CONTROL at 0x3 with
+    way_disable at 0, as after reset."""
+    items = []
+    core = CoreControl()
+
+    def write(addr, data, strobe):
+        data |= rng.getrandbits(26) << 6
+        items.append((APB_WRITE, 0, addr, strobe, data, 0, 0))
+        core.write(addr, data, strobe)
+        items.append((APB_READ, 0, 0x018, 0, 0, core.refused << 20, STATUS_REFUSED))
+        items.append((APB_READ, 0, 0x010, 0, 0, core.control, 0x3F))
+
+    without_byte0 = [strobe for strobe in range(16) if not strobe & 1]
+    items.append((APB_READ, 0, 0x018, 0, 0, 0, STATUS_REFUSED))
+    write(0x010, 0xFF, 0x1)
+    write(0x014, 0x4, rng.choice(without_byte0))
+    write(0x014, 0x4, 0x1)
+    write(0x010, 0x3C, 0x1)
+    write(0x014, 0x2, 0x1)
+    write(0x014, 0x4, 0xF)
+    for way in rng.sample(range(4), 4):
+        write(0x010, (0xF & ~(1 << way)) << 2 | rng.getrandbits(2), 0x1)
+        write(0x010, 0x3C | rng.getrandbits(2), rng.choice(without_byte0))
+    write(0x010, 0x3C | rng.getrandbits(2), 0x1)
+    write(0x014, 0x4, 0x1)
+    write(0x010, 0x3, 0x1)
+    return items
+
+
 def apb_word(item):
     op, error, addr, strobe, data, expect, mask = item
     return (op << 124) | (error << 120) | (addr << 108) | (strobe << 104) | (data << 72) | (expect << 40) | (mask << 8)
@@ -984,6 +1044,9 @@
         write_memh(outdir / f"{name}_lines.memh", header, words + [0xFFFFFF], 6)
     if name == "registers":
         write_memh(outdir / "registers_apb.memh", header, [apb_word(i) for i in apb_script(rng)] + [0xF << 124], 32)
+        # own generator, so that C's vectors stay as they are
+        refused = refused_script(random.Random(f"refused-{seed}"))
+        write_memh(outdir / "registers_refused_apb.memh", header, [apb_word(i) for i in refused] + [0xF << 124], 32)
     return dict(name=name, uops=len(path), runs=len(runs), entries=len(entries), words=len(program.words),
                 lines=len(lines), reasons=reasons)
 
