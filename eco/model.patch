--- a/model/dmas_model.py
+++ b/model/dmas_model.py
@@ -431,6 +431,62 @@
     return stream_result(config, beats, words).pixels
 
 
+# REGISTER FILE
+STATUS = 0x04
+SATURATED = 0x18
+OKAY = 0
+SLVERR = 2
+REGISTER_RANGES = {0x08: (1, MAX_SIGNALS), 0x0C: (0, MAX_SHIFT), 0x10: (1, MAX_TILES), 0x14: (1, MAX_TILES)}
+
+
+def mapped(address):
+    word = (address & 0xFF) >> 2
+    return word <= 6 or 8 <= word <= 15
+
+
+def write_outcome(address, data, strobe=0xF, busy=False, core_in_reset=False):
+    register = address & 0xFC
+    if not mapped(address) or register in (STATUS, SATURATED):
+        return SLVERR
+    if strobe != 0xF or core_in_reset or busy:
+        return SLVERR
+    low, high = REGISTER_RANGES.get(register, (0, 0xFFFF_FFFF))
+    return OKAY if low <= data <= high else SLVERR
+
+
+# STATUS FLAGS
+# WRITE_ERROR (bit 1) and READ_ERROR (bit 2), one s_axil_aclk edge a call. A read of STATUS whose AR
+# handshake falls on the edge returns the flags from before it, and a set on that edge outlives the clear.
+class StatusFlags:
+    def __init__(self):
+        self.write_error = False
+        self.read_error = False
+
+    def edge(self, response=None, read_address=None, busy=False, register_reset=False, core_in_reset=False):
+        """Takes the BRESP of a B response rising on the edge and the address of an AR handshake on it,
+        and returns the STATUS word that the read gets, or None where no STATUS read falls on the edge."""
+        if register_reset:
+            self.write_error = False
+            self.read_error = False
+            return None
+        if core_in_reset and response == OKAY:
+            raise ModelError("a write that takes effect while the core is in reset is refused")
+        value = None
+        set_read = False
+        if read_address is not None:
+            if (read_address & 0xFC) == STATUS:
+                value = int(busy) | int(self.write_error) << 1 | int(self.read_error) << 2
+                self.write_error = False
+                self.read_error = False
+            elif not mapped(read_address):
+                set_read = True
+        if response == SLVERR:
+            self.write_error = True
+        if set_read:
+            self.read_error = True
+        return value
+
+
 # CASE FILES
 def load_frame(description):
     config = Config(
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -374,6 +374,133 @@
             assert not model.finalize_saturates(root, magnitude, shift)
 
 
+# STATUS FLAGS
+MAPPED_ADDRESSES = [address for address in range(0, 256, 4) if model.mapped(address)]
+UNMAPPED_ADDRESSES = [address for address in range(0, 256, 4) if not model.mapped(address)]
+
+
+def test_register_map():
+    assert MAPPED_ADDRESSES == [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18] + list(range(0x20, 0x40, 4))
+    assert all(model.mapped(address + 3) for address in MAPPED_ADDRESSES)
+    assert not model.mapped(0x1E)
+
+
+# Every refusal of the write outcome table, and OKAY writes beside them
+REFUSALS = [
+    dict(address=0x1C, data=1), dict(address=0xFC, data=1), dict(address=0x04, data=0), dict(address=0x18, data=1),
+    dict(address=0x08, data=100, strobe=0x7), dict(address=0x00, data=1, strobe=0xE),
+    dict(address=0x0C, data=3, core_in_reset=True), dict(address=0x00, data=1, busy=True),
+    dict(address=0x20, data=5, busy=True), dict(address=0x08, data=0), dict(address=0x08, data=4097),
+    dict(address=0x0C, data=32), dict(address=0x10, data=0), dict(address=0x10, data=513), dict(address=0x14, data=0),
+    dict(address=0x14, data=0x8000_0001),
+]
+ACCEPTED = [
+    dict(address=0x00, data=0), dict(address=0x00, data=0xFFFF_FFFF), dict(address=0x08, data=4096),
+    dict(address=0x0C, data=31), dict(address=0x10, data=512), dict(address=0x3C, data=0xFFFF_FFFF),
+]
+
+
+@pytest.mark.parametrize("write", REFUSALS)
+def test_every_refusal_sets_write_error(write):
+    assert model.write_outcome(**write) == model.SLVERR
+    flags = model.StatusFlags()
+    assert flags.edge(response=model.SLVERR, core_in_reset=write.get("core_in_reset", False)) is None
+    assert flags.edge(read_address=model.STATUS, busy=write.get("busy", False)) == 0b010 | write.get("busy", False)
+    assert flags.edge(read_address=model.STATUS) == 0
+
+
+def test_accepted_writes_and_mapped_reads_set_nothing():
+    flags = model.StatusFlags()
+    for write in ACCEPTED:
+        assert model.write_outcome(**write) == model.OKAY
+        flags.edge(response=model.OKAY)
+    for address in MAPPED_ADDRESSES:
+        if address != model.STATUS:
+            assert flags.edge(read_address=address) is None
+    assert flags.edge(read_address=model.STATUS) == 0
+
+
+def test_unmapped_read_sets_read_error():
+    for address in UNMAPPED_ADDRESSES + [0x1F, 0xFF]:
+        flags = model.StatusFlags()
+        flags.edge(read_address=address)
+        assert flags.edge(read_address=model.STATUS) == 0b100
+        assert flags.edge(read_address=model.STATUS) == 0
+
+
+def test_other_reads_clear_nothing():
+    flags = model.StatusFlags()
+    flags.edge(response=model.SLVERR)
+    flags.edge(read_address=0x40)
+    for address in MAPPED_ADDRESSES + UNMAPPED_ADDRESSES:
+        if address != model.STATUS:
+            flags.edge(read_address=address)
+    flags.edge(response=model.OKAY)
+    assert flags.edge(read_address=model.STATUS + 3) == 0b110
+    assert flags.edge(read_address=model.STATUS + 1, busy=True) == 0b001
+
+
+def test_set_wins_on_a_shared_edge():
+    flags = model.StatusFlags()
+    assert flags.edge(response=model.SLVERR, read_address=model.STATUS) == 0
+    assert flags.edge(read_address=model.STATUS) == 0b010
+
+    # The set a cycle before the read's edge is returned, and a cycle after it is kept
+    flags.edge(response=model.SLVERR)
+    assert flags.edge(read_address=model.STATUS) == 0b010
+    assert flags.edge(response=model.SLVERR) is None
+    assert flags.edge(read_address=model.STATUS) == 0b010
+    assert flags.edge(read_address=model.STATUS) == 0
+
+
+def test_refused_read_followed_at_once_by_status():
+    flags = model.StatusFlags()
+    flags.edge(read_address=0x1C)
+    assert flags.edge(response=model.SLVERR, read_address=model.STATUS) == 0b100
+    assert flags.edge(read_address=model.STATUS) == 0b010
+
+
+def test_resets():
+    flags = model.StatusFlags()
+    flags.edge(response=model.SLVERR, read_address=0x80)
+    for _ in range(4):
+        assert flags.edge(core_in_reset=True) is None
+    assert flags.edge(response=model.SLVERR, core_in_reset=True) is None
+    assert flags.edge(read_address=model.STATUS) == 0b110
+
+    flags.edge(response=model.SLVERR, read_address=0x80)
+    assert flags.edge(response=model.SLVERR, read_address=model.STATUS, register_reset=True) is None
+    assert flags.edge(read_address=model.STATUS) == 0
+
+    # Both resets together clear them too
+    flags.edge(response=model.SLVERR, read_address=0x80)
+    flags.edge(register_reset=True, core_in_reset=True)
+    assert flags.edge(read_address=model.STATUS) == 0
+    with pytest.raises(model.ModelError):
+        flags.edge(response=model.OKAY, core_in_reset=True)
+
+
+def test_no_refusal_lost():
+    # A refusal on or after the edge of one STATUS read shows at the next, which returns bits 2:0 only
+    generator = random.Random(17)
+    flags = model.StatusFlags()
+    pending_write = False
+    pending_read = False
+    for _ in range(20000):
+        response = generator.choice((None, None, model.OKAY, model.SLVERR))
+        address = generator.choice((None, None, model.STATUS, model.STATUS + 2, 0x08, 0x18, 0x1C, 0x44))
+        busy = generator.random() < 0.5
+        value = flags.edge(response=response, read_address=address, busy=busy)
+        if address is not None and (address & 0xFC) == model.STATUS:
+            assert value == int(busy) | int(pending_write) << 1 | int(pending_read) << 2
+            pending_write = False
+            pending_read = False
+        else:
+            assert value is None
+            pending_read = pending_read or (address is not None and not model.mapped(address))
+        pending_write = pending_write or response == model.SLVERR
+
+
 # FILTER AGAINST A DIRECT CONVOLUTION
 def test_filter_random():
     generator = random.Random(11)
