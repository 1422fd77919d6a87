--- a/model/uop_cache_model.py
+++ b/model/uop_cache_model.py
@@ -694,6 +694,60 @@
     return program, 64
 
 
+# WAY DISABLE
+WAY_LOOP_PASSES = 6
+WAY_LOOP_SETS = ((0, 16, 32, 48), (0, 2, 16, 18, 32, 34, 48, 50),
+                 (0, 1, 2, 3, 16, 17, 18, 19, 32, 33, 34, 35, 48, 49, 50, 51))
+
+
+def make_way_loops(rng, passes):
+    """Three loops of sixteen lines of eight micro-ops, run for some passes each in turn.
+
+    The loop in region 0 holds four lines in each of four sets, the one in
+    region 1 two lines in each of eight sets and the one in region 2 one
+    line in each of sixteen, so they fit four, two and one enabled ways.
+    Each line stands alone in its 64-word block and ends with a jump to the
+    next line of its loop, in an order drawn here, and the last line of a
+    loop goes back to its first or on to the next loop.  The loops share
+    sets, so each one starts on sets whose pseudo-LRU bits the one before
+    has moved.
+
+    While the tables hold no successor for a line, fetch restarts at the
+    sequential address after it, and decode fills that wrong path.  Every
+    loop set lies in the first quarter of a group of sixteen sets, and the
+    eight words after each line jump to themselves, so the wrong-path lines
+    hold one micro-op each and step one set at a time through sets that no
+    loop uses.  The last block of a region holds a line of set 0, so that
+    its wrong path stays in the region."""
+    program = Program(rng)
+    loops = []
+    for region, sets in enumerate(WAY_LOOP_SETS):
+        copies = 16 // len(sets)
+        lines = [region * REGION_WORDS + 64 * (15 - copy * len(sets) - number) + first
+                 for copy in range(copies) for number, first in enumerate(sets)]
+        rng.shuffle(lines)
+        loops.append(lines)
+    add_exit(program)
+    for number, order in enumerate(loops):
+        following_loop = loops[number + 1][0] if number + 1 < len(loops) else EXIT_INDEX
+        for position, first in enumerate(order):
+            for word in range(first, first + 7):
+                program.plain(word)
+            end = first + 7
+            for word in range(end + 1, end + 9):
+                program.jump(word, word)
+            if position + 1 < len(order):
+                program.jump(end, order[position + 1])
+                continue
+            done = [0]
+
+            def chooser(_done, _budget, start=order[0], after=following_loop, done=done):
+                done[0] += 1
+                return start if done[0] < passes else after
+            program.indirect(end, order[0], chooser)
+    return program, loops[0][0]
+
+
 def make_jumps(rng, segments, iterations, program=None, base=40):
     """Short runs of plain micro-ops, each ending in a jump or a taken branch.
 
@@ -896,6 +950,10 @@
     "override_wait": lambda rng: make_override_wait(rng, 160),
     "trap_redirect": lambda rng: make_trap_loop(rng),
     "walk_redirect": lambda rng: make_walk_lookup(rng),
+    "ways": lambda rng: (loop_test(rng, 16, False, 40, 64, 2), 64),
+    "ways_loop": lambda rng: make_way_loops(rng, WAY_LOOP_PASSES),
+    "ways_walk": lambda rng: (loop_test(rng, 16, False, 480, 64, 2), 64),
+    "ways_registers": lambda rng: (loop_test(rng, 16, False, 400, 64, 2), 64),
 }
 
 
