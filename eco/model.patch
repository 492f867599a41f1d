--- a/model/dmas_model.py
+++ b/model/dmas_model.py
@@ -188,7 +188,7 @@
 
 
 # FINALIZE
-def finalize(root_sum, magnitude_sum, shift):
+def rounded_quotient(root_sum, magnitude_sum, shift):
     if not -ROOT_SUM_LIMIT <= root_sum <= ROOT_SUM_LIMIT:
         raise ValueError(f"root sum {root_sum} outside +-{ROOT_SUM_LIMIT}")
     if not 0 <= magnitude_sum <= MAGNITUDE_SUM_LIMIT:
@@ -206,7 +206,18 @@
     half = 1 << shift
     if remainder > half or (remainder == half and quotient & 1):
         quotient += 1
-    return saturate16(quotient)
+    return quotient
+
+
+def finalize(root_sum, magnitude_sum, shift):
+    return saturate16(rounded_quotient(root_sum, magnitude_sum, shift))
+
+
+# A pixel counts in SATURATED where saturation changes its rounded quotient, so a
+# quotient of exactly -32,768 does not count.
+def finalize_saturates(root_sum, magnitude_sum, shift):
+    quotient = rounded_quotient(root_sum, magnitude_sum, shift)
+    return saturate16(quotient) != quotient
 
 
 # FILTER
@@ -378,25 +389,46 @@
     tlast: bool
 
 
-def output_pixels(config, sums_by_tile):
+class Frame(NamedTuple):
+    pixels: list
+    saturated: int
+
+
+def output_frame(config, sums_by_tile):
     pixels = []
+    saturated = 0
     fir = Filter(config.coefficients)
     for tile, sums in enumerate(sums_by_tile):
         strip_start = config.strip_start(tile)
         for pixel, (root_sum, magnitude_sum) in enumerate(sums):
-            value = finalize(root_sum, magnitude_sum, config.shift)
+            quotient = rounded_quotient(root_sum, magnitude_sum, config.shift)
+            value = saturate16(quotient)
+            if value != quotient:
+                saturated += 1
             filtered = fir.push(pixel, value, strip_start)
             pixels.append(Pixel(filtered, pixel_tuser(tile, pixel), pixel == TILE_PIXELS - 1))
-    return pixels
+    return Frame(pixels, saturated)
 
 
-def frame_pixels(config, windows, offsets):
+def output_pixels(config, sums_by_tile):
+    return output_frame(config, sums_by_tile).pixels
+
+
+def frame_result(config, windows, offsets):
     sums_by_tile = (tile_sums(config, windows[tile], offsets[tile]) for tile in range(config.frame_tiles))
-    return output_pixels(config, sums_by_tile)
+    return output_frame(config, sums_by_tile)
+
+
+def frame_pixels(config, windows, offsets):
+    return frame_result(config, windows, offsets).pixels
+
+
+def stream_result(config, beats, words):
+    return output_frame(config, stream_tile_sums(config, beats, words))
 
 
 def run_streams(config, beats, words):
-    return output_pixels(config, stream_tile_sums(config, beats, words))
+    return stream_result(config, beats, words).pixels
 
 
 # CASE FILES
@@ -453,6 +485,7 @@
     parser.add_argument("--hex", action="store_true", help="print TUSER and TDATA as four hex digits")
     parser.add_argument("--samples", metavar="FILE", help="write the sample stream, one 128-bit beat in hex a line")
     parser.add_argument("--delays", metavar="FILE", help="write the delay stream, one 64-bit word in hex a line")
+    parser.add_argument("--saturated", action="store_true", help="end with the frame's SATURATED count")
     arguments = parser.parse_args(argv)
 
     with open(arguments.case) as handle:
@@ -473,11 +506,14 @@
         with open(arguments.delays, "w") as handle:
             handle.writelines(f"{word:016x}\n" for word in words)
 
-    for pixel in run_streams(config, beats, words):
+    frame = stream_result(config, beats, words)
+    for pixel in frame.pixels:
         if arguments.hex:
             print(f"{pixel.tuser:04x} {pixel.tdata & 0xFFFF:04x} {int(pixel.tlast)}")
         else:
             print(f"{pixel.tuser} {pixel.tdata} {int(pixel.tlast)}")
+    if arguments.saturated:
+        print(f"saturated {frame.saturated}")
     return 0
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -260,6 +260,120 @@
         model.finalize(0, 0, 32)
 
 
+# SATURATED COUNT
+# Sample pairs at SHIFT 3 (divisor 16), one pixel each: samples, R, M, v, rounded quotient, counted.
+# The first rounds to exactly -32,768, which saturation leaves unchanged, so it is not counted.
+CLAMP_PAIRS = [
+    ((33, -31836), -2763, 31869, -524295, -32768, False),      # -32768.4375
+    ((32767, 32767), 5792, 65534, 16770560, 1048160, True),
+    ((-32678, -33), -2983, 32711, 524273, 32767, False),       # 32767.0625
+    ((32767, -32768), 0, 65535, -16776960, -1048560, True),
+    ((-32641, 32), -2800, 32673, -524288, -32768, False),      # exactly -32768
+    ((-30565, -35), -2891, 30600, 524281, 32768, True),        # 32767.5625, floor 32767
+    ((-30258, 35), -2689, 30293, -524287, -32768, False),      # -32767.9375
+    ((-32139, 33), -2777, 32172, -524303, -32769, True),       # -32768.9375
+    ((0, 0), 0, 0, 0, 0, False),
+    ((-32515, -33), -2976, 32548, 524288, 32768, True),        # exactly 32768
+]
+
+# Sample triples at SHIFT 8 (divisor 512), where v can be an exact tie at either bound.
+CLAMP_TRIPLES = [
+    ((32767, -32768, -32763), -2896, 98298, -16777472, -32768, False),   # -32768.5, floor -32769 is odd
+    ((101, 26573, 32400), 5648, 59074, 16776960, 32768, True),           # 32767.5, floor 32767 is odd
+    ((32767, -32768, 0), 0, 65535, -16776960, -32768, False),            # -32767.5, floor -32768 is even
+    ((32767, -32768, -32765), -2896, 98300, -16777984, -32770, True),    # -32769.5, floor -32770 is even
+    ((0, 0, 0), 0, 0, 0, 0, False),
+    ((101, 26571, 32400), 5648, 59072, 16777472, 32768, True),           # 32768.5, floor 32768 is even
+    ((101, 26574, 32400), 5648, 59075, 16776704, 32767, False),          # exactly 32767
+    ((-32768, 32767, -32768), -2896, 98303, -16778752, -32771, True),
+]
+
+
+@pytest.mark.parametrize("table, shift", [(CLAMP_PAIRS, 3), (CLAMP_TRIPLES, 8)], ids=["pairs", "triples"])
+def test_saturated_cases(table, shift):
+    for samples, root_sum, magnitude_sum, value, quotient, counted in table:
+        roots = [model.signed_root(sample) for sample in samples]
+        assert sum(root for root, _ in roots) == root_sum
+        assert sum(magnitude for _, magnitude in roots) == magnitude_sum
+        assert root_sum * root_sum - 256 * magnitude_sum == value
+        assert model.rounded_quotient(root_sum, magnitude_sum, shift) == quotient
+        assert model.finalize(root_sum, magnitude_sum, shift) == max(-32768, min(32767, quotient))
+        assert model.finalize_saturates(root_sum, magnitude_sum, shift) == counted
+
+
+def test_saturated_bounds():
+    # (R, M, SHIFT, rounded quotient, counted), at SHIFT 8 around both bounds
+    for root_sum, magnitude_sum, shift, quotient, counted in [
+        (4096, 2, 8, 32767, False),
+        (4096, 1, 8, 32768, True),
+        (4096, 0, 8, 32768, True),
+        (0, 65536, 8, -32768, False),
+        (0, 65537, 8, -32768, False),
+        (0, 65538, 8, -32769, True),
+        (0, 65539, 8, -32770, True),
+    ]:
+        assert model.rounded_quotient(root_sum, magnitude_sum, shift) == quotient
+        assert model.finalize_saturates(root_sum, magnitude_sum, shift) == counted
+
+
+# The testbench's frames of these cases: pixel p of tile t reads case (step p + t) mod K in every
+# signal while p is below the limit, and the quiet case after it.
+def case_frame(table, quiet, shift, tiles, step, limit, coefficients=model.DEFAULT_COEFFICIENTS):
+    signals = len(table[0][0])
+    config = model.Config(signal_count=signals, shift=shift, frame_tiles=tiles, coefficients=coefficients)
+    windows = [[[table[index][0][signal] if index < len(table) else 0 for index in range(128)]
+                for signal in range(signals)] for _ in range(tiles)]
+    offsets = [[[(step * pixel + tile) % len(table) if pixel < limit else quiet] * signals for pixel in range(128)]
+               for tile in range(tiles)]
+    return config, windows, offsets
+
+
+@pytest.mark.parametrize("table, quiet, shift, tiles, step, limit, count", [
+    (CLAMP_PAIRS, 8, 3, 3, 1, 101, 151),       # odd cases count: 50 + 51 + 50
+    (CLAMP_TRIPLES, 4, 8, 2, 3, 77, 77),       # odd cases count: 38 + 39
+    (CLAMP_PAIRS, 8, 3, 1, 1, 3, 1),
+    (CLAMP_PAIRS, 8, 3, 1, 1, 65, 32),
+    (CLAMP_PAIRS, 8, 3, 1, 1, 128, 64),
+    (CLAMP_PAIRS, 8, 3, 2, 1, 127, 127),       # 63 + 64
+], ids=["pairs", "triples", "one", "thirty-two", "sixty-four", "two-tiles"])
+def test_saturated_frames(table, quiet, shift, tiles, step, limit, count):
+    config, windows, offsets = case_frame(table, quiet, shift, tiles, step, limit)
+    frame = model.frame_result(config, windows, offsets)
+    assert frame.saturated == count
+    beats = model.sample_stream(config, windows)
+    words = model.delay_stream(config, offsets)
+    assert model.stream_result(config, beats, words) == frame
+
+
+def test_saturated_excludes_filter():
+    # Even cases only, none counted, through taps that saturate the filter
+    config, windows, offsets = case_frame(CLAMP_PAIRS, 8, 3, 1, 2, 128, coefficients=(0x7FFF,) * 8)
+    frame = model.frame_result(config, windows, offsets)
+    assert frame.saturated == 0
+    assert {pixel.tdata for pixel in frame.pixels} >= {-32768, 32767}
+
+
+def test_saturated_frame_at_the_tile_limit():
+    # Samples of 2,048 or more in magnitude have roots of 724 or more, so |v| exceeds 1,000,000 whatever the
+    # signs, twice 16 * 32,768.
+    generator = random.Random(5)
+    config = model.Config(signal_count=2, shift=3, strip_tiles=64, frame_tiles=model.MAX_TILES)
+    windows = [[[generator.choice((-1, 1)) * generator.randint(2048, 32767) for _ in range(128)] for _ in range(2)]
+               for _ in range(config.frame_tiles)]
+    offsets = [[[generator.randrange(256) for _ in range(2)] for _ in range(128)] for _ in range(config.frame_tiles)]
+    frame = model.frame_result(config, windows, offsets)
+    assert frame.saturated == 65536
+    assert {pixel.tdata for pixel in frame.pixels} >= {-32768, 32767}
+
+
+def test_saturated_count_of_one_signal_is_zero():
+    # With one signal v = r^2 - 256 m lies between -2 r and 0, so nothing saturates.
+    for sample in (-32768, -32767, -1, 0, 1, 32767):
+        root, magnitude = model.signed_root(sample)
+        for shift in (0, 31):
+            assert not model.finalize_saturates(root, magnitude, shift)
+
+
 # FILTER AGAINST A DIRECT CONVOLUTION
 def test_filter_random():
     generator = random.Random(11)
@@ -313,7 +427,7 @@
     words = model.delay_stream(config, offsets)
     assert len(beats) == 16 * signal_count * frame_tiles
     assert len(words) == 1024 * config.passes * frame_tiles
-    assert model.run_streams(config, beats, words) == model.frame_pixels(config, windows, offsets)
+    assert model.stream_result(config, beats, words) == model.frame_result(config, windows, offsets)
 
 
 def test_packed_streams_match():
@@ -387,6 +501,12 @@
                                  capture_output=True, text=True, timeout=120, check=True)
     assert hexadecimal.stdout.splitlines()[255] == "00ff fa00 1"
 
+    counted = subprocess.run([sys.executable, str(MODEL), str(CASES / "model_frame_49.json"), "--saturated"],
+                             capture_output=True, text=True, timeout=120, check=True)
+    config, windows, offsets = model.load_frame(case)
+    assert counted.stdout.splitlines()[:-1] == lines
+    assert counted.stdout.splitlines()[-1] == f"saturated {model.frame_result(config, windows, offsets).saturated}"
+
 
 def test_command_line_refuses_other_kinds():
     result = subprocess.run([sys.executable, str(MODEL), str(CASES / "model_root.json")],
