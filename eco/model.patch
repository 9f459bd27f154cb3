Release 1.1 reference model: AXI_ATTR (register 4) in Config, and the read attributes of every expected read.
diff -ruN a/model/fbcd_model.py b/model/fbcd_model.py
--- a/model/fbcd_model.py
+++ b/model/fbcd_model.py
@@ -19,6 +19,13 @@
 REG_PAYLOAD_BASE = 1
 REG_TILE_PITCH = 2
 REG_QUANT_MODE = 3
+REG_AXI_ATTR = 4
+
+# AXI_ATTR: ARCACHE [3:0], ARPROT [6:4], ARQOS [10:7]
+AXI_ATTR_MASK = 0x7FF
+AXI_ATTR_RESET = 0x02F
+PAGE_BYTES = 4096
+MAX_BEATS = 16
 
 KIND_TEXTURE = 0
 KIND_CONFIG = 1
@@ -187,6 +194,7 @@
     pixels: list          # 256 packed pixels, pixels[16 * y + x]
     reason: str = None
     quadrant: int = None
+    reads: tuple = ()     # Read records of the fetch, from fetch_tile only
 
 
 def quadrant_origin(q):
@@ -235,16 +243,45 @@
 
 # configuration and addresses
 
+@dataclass(frozen=True)
+class Read:
+    """One AXI read burst with the attributes that it carries."""
+    address: int
+    beats: int
+    cache: int
+    prot: int
+    qos: int
+
+    @property
+    def attributes(self):
+        return self.cache | (self.prot << 4) | (self.qos << 7)
+
+
 @dataclass
 class Config:
     header_base: int = 0
     payload_base: int = 0
     tile_pitch: int = 0
     quant_mode: int = 0
+    axi_attr: int = AXI_ATTR_RESET
+
+    @property
+    def arcache(self):
+        return self.axi_attr & 0xF
+
+    @property
+    def arprot(self):
+        return (self.axi_attr >> 4) & 0x7
+
+    @property
+    def arqos(self):
+        return (self.axi_attr >> 7) & 0xF
 
     def apply(self, register, value):
         value &= ADDRESS_MASK
-        if register == REG_HEADER_BASE:
+        if register == REG_AXI_ATTR:
+            self.axi_attr = value & AXI_ATTR_MASK
+        elif register == REG_HEADER_BASE:
             self.header_base = value & ~(LINE_BYTES - 1)
         elif register == REG_PAYLOAD_BASE:
             self.payload_base = value & ~(LINE_BYTES - 1)
@@ -263,6 +300,20 @@
         pitch = self.tile_pitch
         return (self.payload_base + tile * pitch * 64 + q * pitch * 16) & ADDRESS_MASK
 
+    def reads(self, address, count):
+        """Bursts that read count bytes from a 16-byte aligned address, split at every 4 KB boundary and
+        after 16 beats. The design may split a range elsewhere too, and every part carries the same
+        attributes."""
+        bursts = []
+        beats_left = (count + BEAT_BYTES - 1) // BEAT_BYTES
+        while beats_left > 0:
+            to_page = (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES
+            beats = min(beats_left, to_page, MAX_BEATS)
+            bursts.append(Read(address, beats, self.arcache, self.arprot, self.arqos))
+            address = (address + BEAT_BYTES * beats) & ADDRESS_MASK
+            beats_left -= beats
+        return bursts
+
 
 class Memory:
     """Byte memory from address 0, with an optional set of beat addresses that answer with an error."""
@@ -292,20 +343,27 @@
 
 
 def fetch_tile(memory, config, tile):
-    """Fetch and decode a tile the way the texel port sees it, response errors included."""
+    """Fetch and decode a tile the way the texel port sees it, response errors included. The reads
+    of the result are the header line and every quadrant's payload, surplus included, under the
+    attributes of config. A tile with a bad length lists only its header line."""
     line = config.header_line_address(tile)
+    reads = tuple(config.reads(line, LINE_BYTES))
     if memory.beat_error(line, LINE_BYTES):
-        return Tile(True, [0] * 256, ERROR_HEADER_RESPONSE)
+        return Tile(True, [0] * 256, ERROR_HEADER_RESPONSE, reads=reads)
     header = memory.read_word(config.header_address(tile))
     fields = Header.parse(header)
 
     for q in range(4):
         if not 1 <= fields.lengths[q] <= MAX_UNITS:
-            return Tile(True, [0] * 256, ERROR_LENGTH, q)
+            return Tile(True, [0] * 256, ERROR_LENGTH, q, reads=reads)
 
-    payloads = [memory.read(config.quadrant_address(tile, q), UNIT_BYTES * fields.lengths[q])
-                for q in range(4)]
+    payloads = []
+    for q in range(4):
+        address = config.quadrant_address(tile, q)
+        payloads.append(memory.read(address, UNIT_BYTES * fields.lengths[q]))
+        reads += tuple(config.reads(address, UNIT_BYTES * fields.lengths[q]))
     decoded = decode_tile(header, payloads, config.quant_mode)
+    decoded.reads = reads
     if decoded.error:
         return decoded
 
@@ -314,7 +372,7 @@
         widths = width_codes(payloads[q])
         units = needed_units(widths)
         if memory.beat_error(config.quadrant_address(tile, q), UNIT_BYTES * units):
-            return Tile(True, [0] * 256, ERROR_PAYLOAD_RESPONSE, q)
+            return Tile(True, [0] * 256, ERROR_PAYLOAD_RESPONSE, q, reads=reads)
     return decoded
 
 
@@ -342,8 +400,9 @@
     return (int(bool(error)) << 128) | (data & ((1 << 128) - 1))
 
 
-def run_requests(memory, requests):
-    """Expected texel words for a request stream, registers starting from reset."""
+def run_requests(memory, requests, reads=None):
+    """Expected texel words for a request stream, registers starting from reset. A list given as
+    reads receives the reads of each tile's first fetch under each configuration."""
     config = Config()
     results = []
     cache = {}
@@ -356,6 +415,8 @@
         tile_index = fields["tile"]
         if tile_index not in cache:
             cache[tile_index] = fetch_tile(memory, config, tile_index)
+            if reads is not None:
+                reads.extend(cache[tile_index].reads)
         tile = cache[tile_index]
         results.append(texel_word(tile.error, quad_data(tile, fields["qx"], fields["qy"])))
     return results
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -197,6 +197,98 @@
     assert config == before
 
 
+# read attributes
+
+def test_axi_attr_reset_value():
+    config = model.Config()
+    assert config.axi_attr == 0x02F
+    assert (config.arcache, config.arprot, config.arqos) == (0xF, 0b010, 0)
+
+
+def test_axi_attr_fields_and_ignored_bits():
+    config = model.Config()
+    config.apply(model.REG_AXI_ATTR, 0xFF_FFFF_F800 | (0b1011 << 7) | (0b101 << 4) | 0b0110)
+    assert config.axi_attr == 0x5D6
+    assert (config.arcache, config.arprot, config.arqos) == (0b0110, 0b101, 0b1011)
+    config.apply(model.REG_AXI_ATTR, 0xFF_FFFF_F800)
+    assert config.axi_attr == 0
+    config.apply(model.REG_AXI_ATTR, 0x7FF)
+    assert (config.arcache, config.arprot, config.arqos) == (0xF, 0x7, 0xF)
+
+
+def test_axi_attr_is_its_own_register():
+    config = model.Config(header_base=0x1000, payload_base=0x2000, tile_pitch=17, quant_mode=2)
+    before = model.Config(**vars(config))
+    config.apply(model.REG_AXI_ATTR, 0x155)
+    assert config.axi_attr == 0x155
+    assert config == model.Config(**{**vars(before), "axi_attr": 0x155})
+    for register in (0, 1, 2, 3, 5, 9, 15):
+        config.apply(register, 0xFF_FFFF_FFFF)
+    assert config.axi_attr == 0x155
+
+
+def test_reads_split_at_4kb_and_16_beats():
+    config = model.Config()
+    config.apply(model.REG_AXI_ATTR, 0x2A0)
+    reads = config.reads(0x0FC0, 17 * 16)
+    assert [(r.address, r.beats) for r in reads] == [(0x0FC0, 4), (0x1000, 13)]
+    reads = config.reads(0x2000, 17 * 16)
+    assert [(r.address, r.beats) for r in reads] == [(0x2000, 16), (0x2100, 1)]
+    reads = config.reads(0xFF_FFFF_FFE0, 64)
+    assert [(r.address, r.beats) for r in reads] == [(0xFF_FFFF_FFE0, 2), (0, 2)]
+    assert all(r.attributes == 0x2A0 for r in reads)
+
+
+@pytest.mark.parametrize("value", [0x02F, 0x000, 0x7FF, 0x555, 0x2AA])
+def test_fetch_reads_carry_attributes(placed_tile, value):
+    config, image, units = placed_tile
+    config.apply(model.REG_AXI_ATTR, value)
+    tile = model.fetch_tile(model.Memory(image), config, 13)
+    assert tile.reads[0] == model.Read(config.header_line_address(13), 4, value & 0xF, (value >> 4) & 7, value >> 7)
+    assert sum(r.beats for r in tile.reads[1:]) == sum(units)
+    assert {r.attributes for r in tile.reads} == {value}
+
+
+def test_fetch_reads_across_4kb_carry_attributes():
+    config = model.Config(header_base=0x0000, payload_base=0x2000, tile_pitch=17, quant_mode=1)
+    config.apply(model.REG_AXI_ATTR, 0x4C3)
+    units, steps, payloads = good_tile()
+    units[0] = 17
+    image = memory_with_tile(config, 15, model.pack_header(units, steps), payloads)
+    tile = model.fetch_tile(model.Memory(image), config, 15)
+    assert config.quadrant_address(15, 0) == 0x5FC0
+    assert (0x5FC0, 4) in [(r.address, r.beats) for r in tile.reads]
+    assert (0x6000, 13) in [(r.address, r.beats) for r in tile.reads]
+    assert {r.attributes for r in tile.reads} == {0x4C3}
+
+
+def test_error_tile_reads_carry_attributes(placed_tile):
+    config, image, _ = placed_tile
+    config.apply(model.REG_AXI_ATTR, 0x000)
+    line = config.header_line_address(13)
+    tile = model.fetch_tile(model.Memory(image, {line}), config, 13)
+    assert tile.error and tile.reads == (model.Read(line, 4, 0, 0, 0),)
+
+
+def test_stream_reads_follow_the_barrier(placed_tile):
+    config, image, _ = placed_tile
+    scene = [model.config_packet(model.REG_PAYLOAD_BASE, config.payload_base),
+             model.config_packet(model.REG_TILE_PITCH, config.tile_pitch),
+             model.config_packet(model.REG_QUANT_MODE, config.quant_mode)]
+    requests = scene + [model.texture_request(13, 0, 0),
+                        model.config_packet(model.REG_AXI_ATTR, 0x111),
+                        model.config_packet(model.REG_AXI_ATTR, 0xFF_FFFF_F000 | 0x6C0),
+                        model.texture_request(13, 1, 1),
+                        model.config_packet(model.REG_QUANT_MODE, config.quant_mode),
+                        model.texture_request(13, 2, 2), model.texture_request(13, 3, 3)]
+    reads = []
+    results = model.run_requests(model.Memory(image), requests, reads)
+    assert len(results) == 4
+    fetch = len(model.fetch_tile(model.Memory(image), config, 13).reads)
+    assert len(reads) == 3 * fetch
+    assert [r.attributes for r in reads] == [0x02F] * fetch + [0x6C0] * 2 * fetch
+
+
 # encoder round trips
 
 def shifts_of(encoded, q, c):
