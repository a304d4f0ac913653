--- a/designs/fcg_partition.json
+++ b/designs/fcg_partition.json
@@ -8,6 +8,7 @@
     "rtl/fcg_filter.sv",
     "rtl/fcg_interp.sv",
     "rtl/fcg_xbuf.sv",
+    "rtl/fcg_round_saturate.sv",
     "rtl/fcg_lane.sv",
     "rtl/fcg_part_ctrl.sv",
     "rtl/fcg_part_cfg.sv",
@@ -47,7 +48,8 @@
       "+test=traffic",
       "+test=collide",
       "+test=rounding",
-      "+test=reload"
+      "+test=reload",
+      "+test=lane_rounding"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/fcg_top.json
+++ b/designs/fcg_top.json
@@ -8,6 +8,7 @@
     "rtl/fcg_filter.sv",
     "rtl/fcg_interp.sv",
     "rtl/fcg_xbuf.sv",
+    "rtl/fcg_round_saturate.sv",
     "rtl/fcg_lane.sv",
     "rtl/fcg_part_ctrl.sv",
     "rtl/fcg_part_cfg.sv",
--- a/model/fcg_model.py
+++ b/model/fcg_model.py
@@ -160,7 +160,9 @@
         guard = (acc >> 30) & 0xFF
         if guard not in (0, 0xFF):
             overflow = True
-    return signed(acc_i >> 15, 16), signed(acc_q >> 15, 16), overflow
+    out_i = clamp(round_half_even(acc_i, 15), -32768, 32767)
+    out_q = clamp(round_half_even(acc_q, 15), -32768, 32767)
+    return out_i, out_q, overflow
 
 
 # Partition
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -290,12 +290,15 @@
         items += factor_writes(tap, full_scale_factor(rng))
     expected, flags, partition = run_partition(inst_id, items, updates)
     assert flags == 0b01101, "overflow pattern 0x%x" % flags
+    high = sum(1 for _, i, q in expected for value in (i, q) if value == 32767)
+    low = sum(1 for _, i, q in expected for value in (i, q) if value == -32768)
+    assert high and low, "no saturated output"
     write_case("part_overflow", items, expected, updates, inst_id, flags, [
         "A wideband filter with a gain near 2 drives x close to full scale, and some",
         "states saturate. Full-scale factors overflow the accumulator in taps 0 to 2",
         "during updates 0 to 5, and after a wait in taps 3 to 5 during updates 6 to 11.",
-        "Outputs are the wrapped slice acc[30:15]. %d rows overflow."
-        % partition.overflow_rows,
+        "%d rows overflow. Outputs saturate, %d at 32767 and %d at -32768."
+        % (partition.overflow_rows, high, low),
     ])
 
 
@@ -491,6 +494,169 @@
     ], alternate)
 
 
+# Lane output rounding
+#
+# Section 1 keeps b1a and b2a at full scale with a1a = a2a = -2, so every state
+# grows from its first noise samples until it saturates, within 31 updates for
+# inst_id 1. ya then holds at 2^23 - 1 or -2^23, as the stream's noise decided.
+# Section 2 only scales ya, and b1b = 128 X makes x settle at X or -X. With
+# every x at plus or minus X a row's sums are X times sums of factor parts, so
+# the entries can be solved for chosen accumulator values.
+
+class Rounded:
+    """Any accumulator value that rounds to value."""
+
+    def __init__(self, value):
+        self.value = value
+
+
+def settling_coefficients(scale):
+    full = (1 << 23) - 1
+    return [0, full, full, -(1 << 23), -(1 << 23), 128 * scale, 0, 0, 0]
+
+
+def accumulator(value):
+    """Accumulator value of an output value in steps of 0.5."""
+    return int(value * 2 * (1 << 14))
+
+
+def target_word(target):
+    if isinstance(target, Rounded):
+        return m.clamp(target.value, -32768, 32767)
+    return m.clamp(m.round_half_even(target, 15), -32768, 32767)
+
+
+def sum_choices(scale, target):
+    """Sums S of factor parts with scale * S on the target."""
+    if isinstance(target, Rounded):
+        centre = (target.value << 15) // scale
+        return [s for s in range(centre - 2, centre + 3)
+                if m.round_half_even(scale * s, 15) == target.value]
+    assert target % scale == 0, "%d is not a multiple of %d" % (target, scale)
+    return [target // scale]
+
+
+# An entry adds at most 65534 to |u| + |v|, so a and b stay within 16 bits.
+PART_LIMIT = 65534
+
+
+def row_entries(signs, sum_real, sum_imag):
+    """Entries of one row whose parts add up to the two sums.
+
+    With x_j = X (c + id) for signs c and d, entry a + ib adds u = ac - bd and
+    v = ad + bc times X, and u + v is always even.
+    """
+    entries = []
+    for j, (sign_c, sign_d) in enumerate(signs):
+        if j == len(signs) - 1:
+            u, v = sum_real, sum_imag
+        else:
+            u = m.clamp(sum_real, -PART_LIMIT, PART_LIMIT)
+            room = PART_LIMIT - abs(u)
+            v = m.clamp(sum_imag, -room, room)
+            if (u + v) % 2:
+                if v:
+                    v -= 1 if v > 0 else -1
+                else:
+                    u -= 1 if u > 0 else -1
+        a = (u * sign_c + v * sign_d) // 2
+        b = (v * sign_c - u * sign_d) // 2
+        assert -32768 <= a <= 32767 and -32768 <= b <= 32767, "row sums too large"
+        entries.append(m.factor_word(a, b))
+        sum_real -= u
+        sum_imag -= v
+    return entries
+
+
+def solved_factor(scale, pairs, signs):
+    """Factor whose rows end on the pairs, the largest sums in the longest rows."""
+    solved = []
+    for real, imag in pairs:
+        options = [(r, i) for r in sum_choices(scale, real) for i in sum_choices(scale, imag)
+                   if (r + i) % 2 == 0]
+        assert options, "no sums of equal parity"
+        solved.append(min(options, key=lambda sums: abs(sums[0]) + abs(sums[1])))
+    order = sorted(range(len(pairs)), key=lambda k: abs(solved[k][0]) + abs(solved[k][1]))
+    entries = [0] * m.ENTRIES
+    rows = [(0, 0)] * m.LINKS
+    first_row = m.LINKS - len(pairs)
+    for row, k in enumerate(order, first_row):
+        start = m.entry_index(row, 0)
+        entries[start:start + row + 1] = row_entries(signs[:row + 1], *solved[k])
+        rows[row] = pairs[k]
+    return entries, rows
+
+
+def lane_taps():
+    # X = 1: ties, one LSB either side, and each bit below the tie bit
+    fine = [(0x4000, 0xC000), (0x3FFF, 0x4001), (0xBFFF, 0xC001),
+            (-0x4000, -0xC000), (-0x3FFF, -0x4001), (-0xBFFF, -0xC001),
+            (0x6000, 0x8000), (0x7FFF, -0x7FFF),
+            (accumulator(5.5), accumulator(6.5)), (accumulator(14.5), accumulator(-15.5))]
+    fine += [(0x4000 | 1 << bit, 0x4000 | 2 << bit) for bit in range(1, 13, 2)]
+
+    # X = 16384: ties and integers at and past the limits
+    coarse = [(32767.5, -32768.5), (-32767.5, 32766.5), (32767, -32768), (32768, -32769),
+              (12345.5, -12345.5), (16383.5, -16384.5), (0.5, 1.5), (-0.5, -1.5),
+              (255.5, -256.5), (4095.5, -4096.5), (-20000.5, 20001.5), (1, -1)]
+    coarse = [(accumulator(real), accumulator(imag)) for real, imag in coarse]
+    coarse += [(accumulator(1 << k), accumulator(-(1 << k) - 1)) for k in (16, 17)]
+    coarse += [(accumulator(1 << 18), 0), (accumulator(-(1 << 18) - 1), 0)]
+
+    # X = 16385: rounded values just inside and outside the range
+    edges = [(1 << k, -(1 << k) - 1) for k in (15, 16, 17)]
+    edges += [(1 << 18, 0), (-(1 << 18) - 1, 0), (1 << 19, 0), (32767, -32768), (32766, -32767),
+              (1, -1), (12345, -12346), (21845, -21846), (-2, 3)]
+
+    # X = 16385 in lane 1's half: the lowest value and random words
+    rng = random.Random(0x5EED0008)
+    spread = [(-(1 << 19) - 1, 0), (-(1 << 15), (1 << 15) + 1), (-(1 << 18), 0), ((1 << 18) + 1, 0)]
+    spread += [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(12)]
+
+    def negated(pairs):
+        return [(-real, -imag) for real, imag in pairs]
+
+    def rounded(pairs):
+        return [(Rounded(real), Rounded(imag)) for real, imag in pairs]
+
+    return [(1, fine), (1 << 14, coarse), (16385, rounded(edges)),
+            (1, negated(fine)), (1 << 14, negated(coarse)), (16385, rounded(spread))]
+
+def case_lane_rounding():
+    inst_id = 1
+    updates = 35
+    settled = 31
+    taps = lane_taps()
+    items = []
+    for tap, (scale, _) in enumerate(taps):
+        items += coef_writes(tap, settling_coefficients(scale))
+    _, _, probe = run_partition(inst_id, items, settled)
+    x = probe.x_values(settled)
+    words = {}
+    for tap, (scale, pairs) in enumerate(taps):
+        values = x[32 * tap:32 * tap + 32]
+        assert all(abs(value) == scale for value in values), "tap %d has not settled" % tap
+        signs = [(values[2 * j] // scale, values[2 * j + 1] // scale) for j in range(m.LINKS)]
+        entries, rows = solved_factor(scale, pairs, signs)
+        items += factor_writes(tap, entries, skip_zero=True)
+        for row, (real, imag) in enumerate(rows):
+            words[16 * (6 * inst_id + tap) + row] = (target_word(real), target_word(imag))
+    expected, flags, _ = run_partition(inst_id, items, updates)
+    for update in range(settled, updates):
+        for index, value_i, value_q in words_of(expected, update, 96):
+            assert (value_i, value_q) == words[index], "update %d index %d" % (update, index)
+    values = [value for pair in words.values() for value in pair]
+    write_case("part_lane_rounding", items, expected, updates, inst_id, flags, [
+        "x settles at X or -X in every stream by update %d, with X = 1, 16384 and 16385" % settled,
+        "on taps 0 and 3, 1 and 4, 2 and 5. Section 1 saturates and section 2 only",
+        "scales it. The factors are solved for chosen accumulator values: ties with an",
+        "even and an odd kept part, values one LSB either side of a tie, negative values,",
+        "and rounded values of 2^k and -2^k - 1 (k = 15 to 19) outside the range. From",
+        "update %d on, %d words saturate at 32767 and %d at -32768."
+        % (settled, values.count(32767), values.count(-32768)),
+    ])
+
+
 # Top cases
 
 def top_gains():
@@ -591,6 +757,7 @@
     case_registers()
     case_rounding()
     case_reload()
+    case_lane_rounding()
     case_top_workload()
     case_top_factors()
     case_top_rounding()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -148,23 +148,48 @@
         self.assertEqual(self.row0(m.factor_word(0x4000, 0x2000), (0x2000, 0x4000)),
                          (0, 10240, False))
 
-    def test_truncation(self):
-        self.assertEqual(self.row0(m.factor_word(1, 0), (-1, 0)), (-1, 0, False))
+    def test_small_values_round(self):
+        self.assertEqual(self.row0(m.factor_word(1, 0), (-1, 0)), (0, 0, False))
         self.assertEqual(self.row0(m.factor_word(1, 0), (1, 1)), (0, 0, False))
 
-    def test_wrap_and_overflow(self):
-        self.assertEqual(self.row0(m.factor_word(-32768, 0), (-32768, 0)), (-32768, 0, True))
+    # For an entry a + ib and x = c + id the sums are ac - bd and ad + bc.
+    def test_output_ties(self):
+        cases = [
+            ((0x4000, 0, 1, 3), (0, 2)),      # 0.5 and 1.5
+            ((-0x4000, 0, 1, 3), (0, -2)),    # -0.5 and -1.5
+            ((0x4001, 0, 1, -1), (1, -1)),    # one LSB above 0.5, one below -0.5
+            ((0x3FFF, 0, 1, -1), (0, 0)),     # one LSB below 0.5, one above -0.5
+            ((0x6000, 1, 2, 1), (1, 1)),      # one LSB below 1.5
+            ((0x6000, 1, 2, -1), (2, -1)),    # one LSB above 1.5
+        ]
+        for (a, b, c, d), words in cases:
+            self.assertEqual(self.row0(m.factor_word(a, b), (c, d)), words + (False,),
+                             (a, b, c, d))
+
+    def test_output_saturation(self):
+        self.assertEqual(self.row0(m.factor_word(-32768, 0), (-32768, 0)), (32767, 0, True))
+        self.assertEqual(self.row0(m.factor_word(-32768, -32768), (32767, -32768)),
+                         (-32768, 1, True))
         self.assertEqual(self.row0(m.factor_word(-32768, 0), (32767, 0)), (-32767, 0, False))
         self.assertEqual(self.row0(m.factor_word(0, -32768), (0, -32768)), (-32768, 0, False))
 
+    # 32767.5 rounds up to 32768 and saturates with acc[37:30] still a sign
+    # extension, and -32768.5 rounds up into range although the flag is set.
+    def test_ties_at_the_limits(self):
+        self.assertEqual(self.row0(m.factor_word(-32768, 1), (-32768, 16384)),
+                         (32767, -16385, False))
+        self.assertEqual(self.row0(m.factor_word(-32768, 3), (32767, 16384)),
+                         (-32768, -16381, True))
+
     def test_full_row_overflow(self):
         entries = [m.factor_word(32767, 32767)] * 136
         x = [(16384, 16384)] * 16
         out_i, out_q, overflow = m.correlate_row(entries, x, 15)
         acc_q = 16 * 2 * 32767 * 16384
+        self.assertGreater(acc_q, 32767 << 15)
         self.assertTrue(overflow)
         self.assertEqual(out_i, 0)
-        self.assertEqual(out_q, m.signed(acc_q >> 15, 16))
+        self.assertEqual(out_q, 32767)
 
     def test_indices(self):
         top = m.Top()
--- a/rtl/fcg_lane.sv
+++ b/rtl/fcg_lane.sv
@@ -1,9 +1,10 @@
 // Correlator lane. For each of its taps the lane reads the factor row by row,
 // one 64-bit word of two entries every other cycle, and multiplies each entry
 // by its x value, so one complex product enters the 38-bit accumulator every
-// cycle. At the end of a row acc[30:15] of both parts goes to the output
-// register. A word that closes a row is read only after a slot in the output
-// FIFO has been taken for its result, so nothing behind the read ever stalls.
+// cycle. At the end of a row both parts are rounded half to even at bit 15,
+// saturated to 16 bits and registered. A word that closes a row is read only
+// after a slot in the output FIFO has been taken for its result, so nothing
+// behind the read ever stalls.
 module fcg_lane (
     input  logic        clk,
     input  logic        rst_n,
@@ -332,14 +333,15 @@
         end
     end
 
-    // OUT: slice, overflow check and output register
+    // OUT: rounding, overflow check and output register
     logic [15:0] slice_real;
     logic [15:0] slice_imag;
     logic        wide_real;
     logic        wide_imag;
 
-    assign slice_real = acc_real[30:15];
-    assign slice_imag = acc_imag[30:15];
+    fcg_round_saturate u_round_real (.acc(acc_real), .word(slice_real));
+    fcg_round_saturate u_round_imag (.acc(acc_imag), .word(slice_imag));
+
     assign wide_real = !((&acc_real[37:30]) || !(|acc_real[37:30]));
     assign wide_imag = !((&acc_imag[37:30]) || !(|acc_imag[37:30]));
 
--- /dev/null
+++ b/rtl/fcg_round_saturate.sv
@@ -0,0 +1,17 @@
+// Lane output: the accumulator over 2^15, rounded half to even and saturated
+module fcg_round_saturate (
+    input  logic [37:0] acc,
+    output logic [15:0] word
+);
+
+    logic        round_up;
+    logic [23:0] rounded;
+    logic        in_range;
+
+    // A tie (acc[14:0] = 0x4000) rounds up only when the kept part is odd.
+    assign round_up = acc[14] && ((|acc[13:0]) || acc[15]);
+    assign rounded = {acc[37], acc[37:15]} + {23'd0, round_up};
+    assign in_range = (&rounded[23:15]) || !(|rounded[23:15]);
+    assign word = in_range ? rounded[15:0] : {rounded[23], {15{!rounded[23]}}};
+
+endmodule
--- a/tb/fcg_partition_tb.sv
+++ b/tb/fcg_partition_tb.sv
@@ -666,6 +666,14 @@
     end_case(overflow_bits(case_flags >> 1, case_flags >> 2));
   endtask
 
+  // Once the filters have settled, every row ends on a chosen accumulator
+  // value, so the outputs show each case of the lane's rounding and saturation.
+  task automatic test_lane_rounding();
+    begin_case("part_lane_rounding");
+    run_case(0, 1'b1, case_updates);
+    end_case(overflow_bits(case_flags >> 1, case_flags >> 2));
+  endtask
+
   // A coefficient write while the filter steps its tap takes effect for all
   // of the tap's steps or for none of them.
   task automatic test_reload();
@@ -959,6 +967,7 @@
       "collide": test_collide();
       "rounding": test_rounding();
       "reload": test_reload();
+      "lane_rounding": test_lane_rounding();
       default: abort({"unknown test ", test_name});
     endcase
     finish_run();
