diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7d38116..ca5bdb8 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -274,6 +274,7 @@ class Case:
         self.config = []       # (image, bank) per macroblock
         self.images = []       # (fwd, inv), 64 words each
         self.snapshots = []    # 20 words per set
+        self.biases = [0]      # TSIZE_BIAS values with vectors, 0 first
 
     def add(self, mb, image=0, bank=0):
         mb.tag = len(self.macroblocks) & 0xff
@@ -449,6 +450,11 @@ def thresholds_case():
                 mb.lambda_field = tuned[1]
                 break
         case.add(mb)
+
+    # Each small bias turns size targets over, and several land on J8 + b = J4,
+    # where 4x4 stays chosen. The extremes turn every allowed size target one
+    # way, and -32768 takes J8 + b below zero where J8 is small.
+    case.biases += [2, -6, -32768, 32767]
     return case
 
 
@@ -490,7 +496,8 @@ def write_case(case, root):
     count = len(case.macroblocks)
     sets = len(case.snapshots)
     budget = CYCLES_START + CYCLES_PER_MB * count + CYCLES_PER_ACCESS * register_accesses(case)
-    write_lines(folder / 'meta.hex', [count, sets, len(case.images), budget], 8)
+    write_lines(folder / 'meta.hex', [count, sets, len(case.images), budget, len(case.biases)], 8)
+    write_lines(folder / 'bias.hex', [bias & 0xffff for bias in case.biases], 4)
 
     fwd_words = []
     inv_words = []
@@ -507,31 +514,46 @@ def write_case(case, root):
     write_lines(folder / 'mb_in.hex', beats, 40)
     write_lines(folder / 'mb_cfg.hex', [image << 1 | bank for image, bank in case.config], 2)
 
-    levels = []
-    recon = []
-    debug = []
+    fronts = []
     stats = {'coefficients': 0, 'nonzero4': 0, 'nonzero8': 0, 'records': 0, 'choose8': 0, 'beats': 0}
     for mb, (image, bank) in zip(case.macroblocks, case.config):
         fwd, inv = case.images[image]
         front = tsd.front_end(mb, fwd, inv, bank)
+        fronts.append(front)
         stats['coefficients'] += 256
         stats['nonzero4'] += sum(level != 0 for block in front.levels4 for level in block)
         stats['nonzero8'] += sum(level != 0 for block in front.levels8 for level in block)
-        for set4 in range(sets):
-            for set8 in range(sets):
-                snap4 = case.snapshots[set4][:tables.SNAP4_WORDS]
-                snap8 = case.snapshots[set8][tables.SNAP4_WORDS:]
-                decision = tsd.estimate_and_decide(front, mb, snap4, snap8)
-                stream = tsd.level_beats(front, mb, decision, set4 + 1, set8 + 1)
-                levels += [len(stream)] + stream + [0] * (65 - len(stream))
-                recon += tsd.recon_beats(front, mb, decision)
-                debug += tsd.debug_record(front, decision)
-                stats['records'] += 1
-                stats['choose8'] += decision.choose8
-                stats['beats'] += len(stream)
+
+    records = []
+    for bias in case.biases:
+        levels = []
+        recon = []
+        debug = []
+        for mb, front in zip(case.macroblocks, fronts):
+            for set4 in range(sets):
+                for set8 in range(sets):
+                    snap4 = case.snapshots[set4][:tables.SNAP4_WORDS]
+                    snap8 = case.snapshots[set8][tables.SNAP4_WORDS:]
+                    decision = tsd.estimate_and_decide(front, mb, snap4, snap8, bias=bias)
+                    stream = tsd.level_beats(front, mb, decision, set4 + 1, set8 + 1)
+                    levels += [len(stream)] + stream + [0] * (65 - len(stream))
+                    recon += tsd.recon_beats(front, mb, decision)
+                    debug += tsd.debug_record(front, decision)
+                    stats['records'] += 1
+                    stats['choose8'] += decision.choose8
+                    stats['beats'] += len(stream)
+        records.append((levels, recon, debug))
+
+    # The records of b = 0 keep the files of a case without biases, and those of
+    # the other biases follow in files of their own. Debug records are kept for
+    # b = 0 only, since nothing reads them.
+    levels, recon, debug = records[0]
     write_lines(folder / 'expect_lev.hex', levels, 16)
     write_lines(folder / 'expect_rec.hex', recon, 16)
     write_lines(folder / 'expect_dbg.hex', debug, 8)
+    if len(records) > 1:
+        write_lines(folder / 'expect_lev_bias.hex', [word for levels, _, _ in records[1:] for word in levels], 16)
+        write_lines(folder / 'expect_rec_bias.hex', [word for _, recon, _ in records[1:] for word in recon], 16)
     stats['budget'] = budget
     return stats
 
@@ -550,7 +572,7 @@ def main(argv=None):
         seconds = time.monotonic() - start
         total = stats['coefficients']
         print(f'{name}: {len(case.macroblocks)} macroblocks, {len(case.snapshots)} sets, '
-              f'{len(case.images)} images, non-zero 4x4 {stats["nonzero4"] / total:.3f}, '
+              f'{len(case.images)} images, {len(case.biases)} biases, non-zero 4x4 {stats["nonzero4"] / total:.3f}, '
               f'8x8 {stats["nonzero8"] / total:.3f}, 8x8 chosen {stats["choose8"]}/{stats["records"]}, '
               f'level beats {stats["beats"]}, budget {stats["budget"]}, {seconds:.1f} s')
     return 0
diff --git a/model/test_model.py b/model/test_model.py
index d087d7d..9708553 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -268,6 +268,58 @@ def test_decision_by_hand():
     assert (decision.total8, decision.choose8, decision.cbp) == (360, 0, 1)
 
 
+# SIZE BIAS
+
+def test_register_bias_sign_extension():
+    assert tsd.register_bias(0x0000_7fff) == 32767
+    assert tsd.register_bias(0x0000_8000) == -32768
+    assert tsd.register_bias(0x0000_ffff) == -1
+    assert tsd.register_bias(0x1234_fffa) == -6
+    assert tsd.register_bias(0xffff_0005) == 5
+    assert tsd.register_bias(0xffff_0000) == 0
+
+
+def test_bias_moves_only_the_size():
+    front = tsd.FrontEnd([], dist0=[100] * 4, dist4=[50, 90, 10, 100], dist8=[40, 50, 100, 100])
+    mb = tsd.Macroblock([], [], 0, 16, 1)
+    rates = ([160, 160, 0, 0], [1, 1, 0, 1], [320, 160, 0, 0], [1, 1, 0, 0])
+
+    # J4 = 360 and J8 = 320, so b = 40 is the tie, which keeps 4x4.
+    shown = {}
+    for bias in (-32768, -1, 0, 39, 40, 32767):
+        decision = tsd.decide(front, mb, *rates, bias)
+        assert (decision.cbp4, decision.total4, decision.cbp8, decision.total8) == (1, 360, 3, 320)
+        shown[bias] = (decision.choose8, decision.cbp, decision.flag8)
+    assert shown[-32768] == shown[-1] == shown[0] == shown[39] == (1, 3, 1)
+    assert shown[40] == shown[32767] == (0, 1, 0)
+
+    # A negative bias never overrides allow_8x8.
+    mb.allow_8x8 = 0
+    assert tsd.decide(front, mb, *rates, -32768).choose8 == 0
+
+    for bias in (-32769, 32768):
+        with pytest.raises(tsd.WidthError):
+            tsd.decide(front, mb, *rates, bias)
+
+
+def test_bias_extremes_do_not_wrap():
+    # A total never exceeds the sum of D0, so the largest meet the extreme
+    # biases here, and then totals near zero.
+    mb = tsd.Macroblock([], [], 0, 0xffff, 1)
+    rates = [(1 << 18) - 1] * 4
+    front = tsd.FrontEnd([], dist0=[(1 << 22) - 1] * 4, dist4=[(1 << 22) - 1] * 4, dist8=[(1 << 22) - 1] * 4)
+    decision = tsd.decide(front, mb, rates, [0] * 4, rates, [0] * 4, 32767)
+    assert decision.total4 == decision.total8 == 4 * ((1 << 22) - 1)
+    assert decision.choose8 == 0
+    assert tsd.decide(front, mb, rates, [0] * 4, rates, [0] * 4, -32768).choose8 == 1
+
+    front = tsd.FrontEnd([], dist0=[0, 0, 0, 5], dist4=[0] * 4, dist8=[0] * 4)
+    decision = tsd.decide(front, mb, [0] * 4, [0] * 4, [0] * 4, [0] * 4, -32768)
+    assert (decision.total4, decision.total8, decision.choose8) == (5, 5, 1)
+    assert tsd.decide(front, mb, [0] * 4, [0] * 4, [0] * 4, [0] * 4, -1).choose8 == 1
+    assert tsd.decide(front, mb, [0] * 4, [0] * 4, [0] * 4, [0] * 4, 0).choose8 == 0
+
+
 # STREAMS AND VECTORS
 
 def test_stream_lengths():
@@ -333,6 +385,34 @@ def test_thresholds_within_a_few_sixteenths():
     assert all(seen.get((size, sign), 0) >= count // 6 for size in (4, 8) for sign in (1, -1)), seen
 
 
+def test_biases_flip_threshold_decisions():
+    case = tsd.load_case('thresholds')
+    count = len(case['macroblocks'])
+    assert case['biases'][0] == 0 and -32768 in case['biases'] and 32767 in case['biases']
+    turned = {bias: set() for bias in case['biases']}
+    below_zero = 0
+    for m, mb in enumerate(case['macroblocks']):
+        config = case['config'][m]
+        snapshot = gen_cases.snapshot_set(m, count, case['sets'])
+        front = tsd.front_end(mb, case['fwd'][config >> 1], case['inv'][config >> 1], config & 1)
+        unbiased = tsd.estimate_and_decide(front, mb, case['snap4'][snapshot], case['snap8'][snapshot])
+        for bias in case['biases']:
+            decision = tsd.estimate_and_decide(front, mb, case['snap4'][snapshot], case['snap8'][snapshot], bias=bias)
+            if (decision.flag8, decision.cbp) != (unbiased.flag8, unbiased.cbp):
+                turned[bias].add((unbiased.choose8, decision.choose8))
+            if bias < 0 and mb.allow_8x8 and decision.total8 + bias < 0:
+                assert decision.choose8 == 1
+                below_zero += 1
+
+    # A positive bias only turns 8x8 into 4x4, and a negative one the reverse.
+    assert turned[0] == set()
+    for bias in case['biases'][1:]:
+        assert turned[bias] == ({(1, 0)} if bias > 0 else {(0, 1)}), bias
+    assert any(0 < bias < 16 for bias in turned if turned[bias])
+    assert any(-16 < bias < 0 for bias in turned if turned[bias])
+    assert below_zero > 0
+
+
 def test_threshold_snapshots_cover_states():
     case = tsd.load_case('thresholds')
     used4 = tables.CTX4_COUNT
diff --git a/model/tsd.py b/model/tsd.py
index fe6e5a4..3438091 100644
--- a/model/tsd.py
+++ b/model/tsd.py
@@ -190,7 +190,14 @@ class Decision:
     flag8: int
 
 
-def decide(front, mb, rate4, nz4, rate8, nz8):
+def register_bias(word):
+    """The bias b held in bits 15:0 of a TSIZE_BIAS word, sign-extended."""
+    field = word & 0xffff
+    return field - 0x10000 if field & 0x8000 else field
+
+
+def decide(front, mb, rate4, nz4, rate8, nz8, bias=0):
+    require_signed([bias], 16, 'bias')
     totals = []
     patterns = []
     costs = []
@@ -209,18 +216,18 @@ def decide(front, mb, rate4, nz4, rate8, nz8):
         totals.append(total)
         patterns.append(pattern)
         costs.append(quadrant_costs)
-    choose8 = int(mb.allow_8x8 == 1 and totals[1] < totals[0])
+    choose8 = int(mb.allow_8x8 == 1 and totals[1] + bias < totals[0])
     cbp = patterns[choose8]
     return Decision(rate4, rate8, nz4, nz8, costs[0], costs[1], patterns[0], patterns[1],
                     totals[0], totals[1], choose8, cbp, int(choose8 == 1 and cbp != 0))
 
 
-def estimate_and_decide(front, mb, snap4_words, snap8_words, trace4=None, trace8=None):
+def estimate_and_decide(front, mb, snap4_words, snap8_words, trace4=None, trace8=None, bias=0):
     rate4, nz4 = rate.rate4(front.levels4, snap4_words, trace4)
     rate8, nz8 = rate.rate8(front.levels8, snap8_words, trace8)
     require_unsigned(rate4, 18, 'rate4')
     require_unsigned(rate8, 18, 'rate8')
-    return decide(front, mb, rate4, nz4, rate8, nz8)
+    return decide(front, mb, rate4, nz4, rate8, nz8, bias)
 
 
 # OUTPUT STREAMS
@@ -286,6 +293,7 @@ def load_case(name):
     folder = CASES / name
     meta = read_hex(folder / 'meta.hex')
     count, sets, images = meta[0], meta[1], meta[2]
+    biases = [register_bias(word) for word in read_hex(folder / 'bias.hex')]
     lines = read_hex(folder / 'mb_in.hex')
     macroblocks = []
     for m in range(count):
@@ -298,6 +306,7 @@ def load_case(name):
     return {
         'folder': folder,
         'sets': sets,
+        'biases': biases,
         'macroblocks': macroblocks,
         'config': read_hex(folder / 'mb_cfg.hex'),
         'fwd': [fwd[64 * t:64 * t + 64] for t in range(images)],
@@ -329,17 +338,17 @@ def print_trace(title, trace, out):
                       f'value {value:5d} cost {bin_cost}', file=out)
 
 
-def show(case, m, set4, set8, out=sys.stdout):
+def show(case, m, set4, set8, bias=0, out=sys.stdout):
     mb = case['macroblocks'][m]
     config = case['config'][m]
     image, bank = config >> 1, config & 1
     front = front_end(mb, case['fwd'][image], case['inv'][image], bank)
     trace4 = []
     trace8 = []
-    decision = estimate_and_decide(front, mb, case['snap4'][set4], case['snap8'][set8], trace4, trace8)
+    decision = estimate_and_decide(front, mb, case['snap4'][set4], case['snap8'][set8], trace4, trace8, bias)
 
     print(f'macroblock {m}: tag {mb.tag} qp {mb.qp} (field {mb.qp_field}) lambda {mb.lambda_field} '
-          f'allow_8x8 {mb.allow_8x8} image {image} bank {bank} set4 {set4} set8 {set8}', file=out)
+          f'allow_8x8 {mb.allow_8x8} image {image} bank {bank} set4 {set4} set8 {set8} bias {bias}', file=out)
     print_grid('orig', mb.orig, 16, out)
     print_grid('pred', mb.pred, 16, out)
     print_grid('residual', front.residual, 16, out)
@@ -370,7 +379,7 @@ def show(case, m, set4, set8, out=sys.stdout):
     print(f'R4 {decision.rate4} nz4 {decision.nz4}', file=out)
     print(f'R8 {decision.rate8} nz8 {decision.nz8}', file=out)
     print(f'Jc4 {decision.cost4} cbp4 {decision.cbp4:04b} J4 {decision.total4}', file=out)
-    print(f'Jc8 {decision.cost8} cbp8 {decision.cbp8:04b} J8 {decision.total8}', file=out)
+    print(f'Jc8 {decision.cost8} cbp8 {decision.cbp8:04b} J8 {decision.total8} J8 + b {decision.total8 + bias}', file=out)
     print(f'choose8 {decision.choose8} cbp {decision.cbp:04b} '
           f'transform_size_8x8_flag {decision.flag8}', file=out)
 
@@ -383,11 +392,16 @@ def show(case, m, set4, set8, out=sys.stdout):
         print(f'   {beat:016x}', file=out)
 
     # agreement with the stored vectors
+    if bias not in case['biases']:
+        print(f'the case stores no vectors for bias {bias}', file=out)
+        return
     sets = case['sets']
-    record = (m * sets + set4) * sets + set8
-    expected = read_hex(case['folder'] / 'expect_lev.hex')[66 * record:66 * record + 66]
+    index = case['biases'].index(bias)
+    name = 'expect_lev.hex' if index == 0 else 'expect_lev_bias.hex'
+    record = ((max(index - 1, 0) * len(case['macroblocks']) + m) * sets + set4) * sets + set8
+    expected = read_hex(case['folder'] / name)[66 * record:66 * record + 66]
     stored = expected[1:1 + expected[0]]
-    print(f'expect_lev.hex record {record}: {"matches" if stored == beats else "DIFFERS"}', file=out)
+    print(f'{name} record {record}: {"matches" if stored == beats else "DIFFERS"}', file=out)
 
 
 def main(argv=None):
@@ -396,13 +410,15 @@ def main(argv=None):
     parser.add_argument('--mb', type=int, required=True)
     parser.add_argument('--set4', type=int, default=0)
     parser.add_argument('--set8', type=int, default=0)
+    parser.add_argument('--bias', type=lambda text: int(text, 0), default=0,
+                        help='TSIZE_BIAS as written, or b itself (0xfffa and -6 are the same)')
     args = parser.parse_args(argv)
     case = load_case(args.case)
     if not 0 <= args.mb < len(case['macroblocks']):
         parser.error(f'macroblock {args.mb} is not in case {args.case}')
     if not (0 <= args.set4 < case['sets'] and 0 <= args.set8 < case['sets']):
         parser.error(f'case {args.case} has {case["sets"]} snapshot sets')
-    show(case, args.mb, args.set4, args.set8)
+    show(case, args.mb, args.set4, args.set8, register_bias(args.bias))
 
 
 if __name__ == '__main__':
