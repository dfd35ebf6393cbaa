diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1490daa..2f781cf 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -312,10 +312,16 @@ class Source:
         self.idle(8, **options)
 
 
-def cfg_packet(enable=1, invalidate=0, way_disable=0, rng=None):
+def cfg_packet(enable=1, invalidate=0, way_disable=0, rng=None, bank_disable=0):
     rng = rng or random
     byte = enable | (invalidate << 1) | (way_disable << 4) | (rng.getrandbits(1) << 2) | (rng.getrandbits(1) << 3)
-    return ("cfg", byte, rng.getrandbits(48), rng.getrandbits(32))
+    return packet_of(byte, bank_disable, rng)
+
+
+def packet_of(byte, bank_disable, rng):
+    """A packet with ops[7:0] = byte. Bits 15:8 of the data word are ops[15:8], and the rest of the word gives
+    the ignored ops[255:16]."""
+    return ("cfg", byte, rng.getrandbits(48), (rng.getrandbits(32) & ~0xFF00) | (bank_disable << 8))
 
 
 def va_of(bank, set_, high=0, offset=0, page_high=0):
@@ -687,7 +693,10 @@ class RandomMix:
                 invalidate = 1 if rng.random() < 0.2 else 0
                 way_disable = 0 if rng.random() < 0.6 else rng.getrandbits(4)
                 enable = 0 if rng.random() < 0.1 else 1
-                source.fills.append(cfg_packet(enable, invalidate, way_disable, rng))
+                bank_disable = 0
+                if self.flavour == "config" and rng.random() < 0.5:
+                    bank_disable = rng.getrandbits(8) & rng.getrandbits(8)
+                source.fills.append(cfg_packet(enable, invalidate, way_disable, rng, bank_disable))
             else:
                 line = rng.choice(self.lines)
                 if line.ppn not in self.risky_pages():
@@ -876,7 +885,7 @@ def run_mbist():
     port0 = [pages[bank][i] for bank in (0, 1, 2, 3) for i in range(4)]
     port1 = [pages[bank][i] for bank in (4, 5, 6, 7) for i in range(4)]
 
-    # first run, started with hits flowing on both ports, fills arriving, and way 3 disabled
+    # first run, started with hits flowing on both ports, fills arriving, way 3 disabled and bank 5 disabled
     first, source = Driver("mbist"), None
     source = Source(first)
     begin(source)
@@ -884,8 +893,8 @@ def run_mbist():
     crowd = [Line(va_of(bank, 24 + k % 8, k // 8, 0, 0x8300 + 0x20 * bank + k), 0x43000 + 0x100 * bank + k, 3, rng=rng)
              for k in range(FILTER_ENTRIES - 1) for bank in range(8)]
     fill_lines(source, crowd)
-    kept = Config(enable=1, way_disable=0b1000)
-    source.fills.append(cfg_packet(kept.enable, 0, kept.way_disable, rng=rng))
+    kept = Config(enable=1, way_disable=0b1000, bank_disable=0b0010_0000)
+    source.fills.append(cfg_packet(kept.enable, 0, kept.way_disable, rng=rng, bank_disable=kept.bank_disable))
     source.redirect([l.va for l in port0] * 4, [l.va for l in port1] * 4)
     source.tick(ctrl=TAP_GO)
     source.idle(60)
@@ -923,8 +932,14 @@ def run_mbist():
     fill_lines(source, row)
     assert after.model.banks[6].valid[30] == [True, True, True, False]
     look(source, row, [])
+
+    # and bank 5 stays disabled until a packet enables it
+    fill_lines(source, pages[5][:2])
+    look(source, pages[5][:2], port1[:2])
     source.fills.append(cfg_packet(rng=rng))
     source.idle(4)
+    fill_lines(source, pages[5][:2])
+    look(source, pages[5][:2], port1[:2])
     tap_wait(source)
 
     # a core reset alone, with the run bit still 1, starts no run
@@ -1436,7 +1451,7 @@ def run_config():
         settle_ports(source)
         source.redirect([l.va for l in steady] * 3, [l.va for l in beside] * 3)
         source.idle(5)
-        source.fills.append(("cfg", byte, rng.getrandbits(48), rng.getrandbits(32)))
+        source.fills.append(packet_of(byte, 0, rng))
         source.idle(40)
 
     # invalidate-all while a sweep is running
@@ -1473,11 +1488,288 @@ def run_config():
         look(source, [replaced[(2, set_)][0] for set_ in range(32)], [replaced[(6, set_)][0] for set_ in range(32)])
     look(source, [line for set_ in range(32) for line in columns[(2, set_)]],
          [line for set_ in range(32) for line in columns[(6, set_)]])
+    disable_banks(driver, source, rng)
     source.idle(8)
-    driver.write("way disable, cache disable, packets in mid-traffic and replacement order")
+    driver.write("way disable, cache disable, bank disable, packets in mid-traffic and replacement order")
     return driver
 
 
+def disable_banks(driver, source, rng):
+    """Bank disable in mid-traffic, against fills, stores, sweeps, invalidate-all and core resets, and its
+    effect on the replacement order."""
+    model = driver.model
+
+    def flush_in(cycle):
+        out = driver.rows[cycle][1]
+        return (out.flush_valid, out.flush_snoop, out.flush_id) if out.flush_valid else (0, 0, 0)
+
+    def held(line):
+        bank = model.banks[bank_of(line.va)]
+        return any(bank.valid[set_of(line.va)][way] and bank.tag[set_of(line.va)][way][:2] == (tag_of(line.va), line.va & 63)
+                   for way in range(4))
+
+    source.fills.append(cfg_packet(invalidate=1, rng=rng))
+    quiet(source)
+    looked = {bank: [Line(va_of(bank, k, 0, 0, 0xB800 + bank), 0x68000 + bank, 3, rng=rng) for k in range(8)]
+              for bank in range(8)}
+    filled = {bank: [Line(va_of(bank, 20 + k, 0, 0, 0xB880 + bank), 0x68080 + bank, 3, rng=rng) for k in range(8)]
+              for bank in range(8)}
+    fill_lines(source, [line for bank in range(8) for line in looked[bank]])
+
+    # each bank disabled and enabled alone while port 0 looks it up and port 1 looks up the other seven:
+    # lookups accepted after the packet's cycle see the new setting, earlier ones may see either
+    for bank in range(8):
+        others = [looked[other][bank] for other in range(8) if other != bank]
+        for bank_disable in (1 << bank, 0):
+            settle_ports(source)
+            source.redirect([line.va for line in looked[bank]] * 3, [line.va for line in others] * 4)
+            source.idle(5)
+            source.fills.append(cfg_packet(rng=rng, bank_disable=bank_disable))
+            source.idle(28)
+            applied = model.config_log[-1]
+            taken = {cycle for cycle, port, address in source.accepted if port == 0}
+            assert {applied - 2, applied - 1, applied, applied + 1} <= taken, (bank, applied)
+
+    # fills of the bank ahead of the packet and behind it, granted in the cycles around the packet's, with
+    # lookups of the bank holding them back and without
+    def around(bank_disable, ahead, behind, stream0, stream1):
+        settle_ports(source)
+        source.redirect(stream0, stream1)
+        source.idle(4)
+        first = len(model.log["fills"])
+        source.fills.extend([("line", ahead), cfg_packet(rng=rng, bank_disable=bank_disable), ("line", behind)])
+        source.idle(24)
+        fills = model.log["fills"][first:]
+        assert [fill.cfg for fill in fills] == [0, 1, 0], fills
+        return fills[0], fills[2], model.config_log[-1]
+
+    for bank in range(8):
+        lines = filled[bank]
+        others = [looked[other][bank] for other in range(8) if other != bank]
+        contended = ([line.va for line in looked[bank]] * 3, [line.va for line in others] * 4)
+        free = ([line.va for line in others] * 4, [line.va for line in others[::-1]] * 4)
+        for number, (bank_disable, streams, late) in enumerate(((1 << bank, contended, 3), (0, contended, 3),
+                                                               (1 << bank, free, 1), (0, free, 1))):
+            ahead, behind, applied = around(bank_disable, lines[2 * number], lines[2 * number + 1], *streams)
+            assert ahead.grant == applied - 1 and behind.grant == applied + late, (bank, number, ahead, behind, applied)
+            assert (ahead.written >= 0, behind.written >= 0) == (bool(bank_disable), not bank_disable), (bank, number)
+        written = [held(line) for line in lines]
+        assert written == [True, False, False, True, True, False, False, True], (bank, written)
+        look(source, looked[bank] + lines, others)
+
+    # a dropped fill left no mask bit, so a store to its line hits nothing, while one to a written line of the
+    # same page does
+    for bank in (0, 6):
+        for k, ident in ((1, 0x40), (5, 0x41), (6, 0x42), (7, 0x43)):
+            source.tick(stores=(store_of(filled[bank][k], ident + 4 * bank), None))
+            hit = driver.cycle - 1
+            source.idle(6)
+            assert flush_in(hit + 5) == ((1, 0, ident + 4 * bank) if k == 7 else (0, 0, 0)), (bank, k)
+        quiet(source)
+
+    # bank 5 with every filter entry in use is disabled: a fill of a new page is dropped with no eviction,
+    # stores and the snoop still hit its pages, and their sweeps go on while it is disabled and enabled again
+    source.fills.append(cfg_packet(invalidate=1, rng=rng))
+    quiet(source)
+    crowd = [[Line(va_of(5, (2 * page + k) % 32, 1, 0, 0xB900 + page), 0x69000 + page, 3, rng=rng) for k in range(2)]
+             for page in range(FILTER_ENTRIES)]
+    every = [line for page in crowd for line in page]
+    fresh = [Line(va_of(5, 3 * k, 0, 8, 0xB9F0 + k), 0x690F0 + k, 3, rng=rng) for k in range(4)]
+    fill_lines(source, every)
+    look(source, every[:16], every[16:])
+    source.fills.append(cfg_packet(rng=rng, bank_disable=0x20))
+    source.idle(4)
+    evictions = len(model.evictions)
+    fill_lines(source, fresh[:1])
+    fill = model.log["fills"][-1]
+    assert fill.written < 0 and len(model.evictions) == evictions and flush_in(fill.grant + 4) == (0, 0, 0)
+
+    # The entry of a page hit in cycle s is freed at edge s + 34, so a store in s + 30 still hits it and one
+    # in s + 37 does not, whether the bank was enabled or disabled during the walk. The cycles between are
+    # left out because the free may come a cycle later.
+    source.tick(stores=(store_of(crowd[3][0], 0x93), None))
+    hit = driver.cycle - 1
+    source.tick(snoop=crowd[4][1].store_addr())
+    source.idle(10)
+    source.fills.append(cfg_packet(rng=rng))
+    source.idle(4)
+    look(source, every[4:10], every[20:24], settle=2)
+    assert driver.cycle <= hit + 30
+    source.idle(hit + 30 - driver.cycle)
+    source.tick(stores=(store_of(crowd[3][1], 0x94), None))
+    source.idle(6)
+    source.tick(stores=(store_of(crowd[3][1], 0x95), None))
+    source.idle(8)
+    assert [flush_in(hit + delay) for delay in (5, 6, 35, 42)] == [(1, 0, 0x93), (1, 1, 0), (1, 0, 0x94), (0, 0, 0)]
+    quiet(source)
+    look(source, every[:16], every[16:])
+
+    # the two freed entries take two new pages, and the third evicts the oldest entry
+    fill_lines(source, fresh[1:3])
+    fill_lines(source, fresh[3:])
+    assert len(model.evictions) == evictions + 1
+    quiet(source)
+    look(source, every[:16] + fresh, every[16:] + fresh)
+
+    # a sweep under way when the bank is disabled ends in the same cycle
+    source.tick(stores=(None, store_of(crowd[6][0], 0x96)))
+    hit = driver.cycle - 1
+    source.idle(8)
+    source.fills.append(cfg_packet(rng=rng, bank_disable=0x20))
+    source.idle(hit + 30 - driver.cycle)
+    source.tick(stores=(store_of(crowd[6][1], 0x97), None))
+    source.idle(6)
+    source.tick(stores=(store_of(crowd[6][1], 0x98), None))
+    source.idle(8)
+    assert [flush_in(hit + delay) for delay in (5, 35, 42)] == [(1, 0, 0x96), (1, 0, 0x97), (0, 0, 0)]
+
+    # the sweeps of pages 0 and 6 have freed two entries, and a fill of a new page while the bank is disabled
+    # takes neither, so once it is enabled two new pages fit and the third evicts
+    spare = [Line(va_of(5, 3 * k + 1, 0, 8, 0xB9F8 + k), 0x690F8 + k, 3, rng=rng) for k in range(2)]
+    fill_lines(source, spare[:1])
+    source.fills.append(cfg_packet(rng=rng))
+    source.idle(4)
+    fill_lines(source, [fresh[0], fresh[3]])
+    assert len(model.evictions) == evictions + 1
+    fill_lines(source, spare[1:])
+    assert len(model.evictions) == evictions + 2
+    quiet(source)
+    look(source, every[:16] + fresh + spare, every[16:] + fresh + spare)
+
+    # a store or the snoop to the line of a fill that the disabled bank drops hits nothing, before, in and
+    # after the fill's grant cycle
+    source.fills.append(cfg_packet(rng=rng, bank_disable=0x02))
+    source.idle(4)
+    for delay in range(4):
+        for probe in range(3):
+            line = Line(va_of(1, 3 * delay + probe, 0, 8, 0xBA00 + delay), 0x6A000 + 3 * delay + probe, 2, rng=rng)
+            source.fills.append(("line", line))
+            accepted = driver.cycle
+            for cycle in range(delay + 1):
+                stores, snoop = [None, None], None
+                if cycle == delay and probe < 2:
+                    stores[probe] = store_of(line, 0x50 + delay)
+                elif cycle == delay:
+                    snoop = line.store_addr()
+                source.tick(stores=tuple(stores), snoop=snoop)
+            source.idle(8)
+            fill = [fill for fill in model.log["fills"] if fill.accepted == accepted]
+            assert len(fill) == 1 and fill[0].grant == accepted + 1 and fill[0].written < 0, (delay, probe, fill)
+            assert flush_in(accepted + delay + 5) == (0, 0, 0), (delay, probe)
+    source.fills.append(cfg_packet(rng=rng))
+    source.idle(4)
+
+    # invalidate-all and a bank disable in one packet: every bank is cleared, the disabled one too, and of
+    # the fills behind the packet the one to the disabled bank is dropped
+    fill_lines(source, [looked[bank][0] for bank in range(8)])
+    early = [Line(va_of(bank, 28, 0, 0, 0xBB00 + bank), 0x6B000 + bank, 3, rng=rng) for bank in (2, 4)]
+    late = [Line(va_of(bank, 29, 0, 0, 0xBB00 + bank), 0x6B000 + bank, 3, rng=rng) for bank in (2, 4)]
+    first = len(model.log["fills"])
+    source.fills.extend([("line", early[0]), ("line", early[1]), cfg_packet(invalidate=1, rng=rng, bank_disable=0x04),
+                         ("line", late[0]), ("line", late[1])])
+    source.idle(12)
+    applied = model.config_log[-1]
+    fills = model.log["fills"][first:]
+    assert [fill.grant - applied for fill in fills if not fill.cfg] == [-2, -1, 1, 2], fills
+    assert [fill.written >= 0 for fill in fills if not fill.cfg] == [True, True, False, True]
+    assert flush_in(applied + 2) == (1, 1, 0)
+    look(source, [looked[bank][0] for bank in range(4)] + early, [looked[bank][0] for bank in range(4, 8)] + late)
+    source.fills.append(cfg_packet(rng=rng))
+    source.idle(4)
+    look(source, [looked[bank][0] for bank in range(4)] + early, [looked[bank][0] for bank in range(4, 8)] + late)
+    for line in [looked[bank][0] for bank in range(8)] + early:
+        source.tick(stores=(store_of(line, 0x60), None))
+    source.idle(8)
+    assert not any(flush_in(cycle)[0] for cycle in range(driver.cycle - 16, driver.cycle))
+
+    # every bank disabled by its own bit with the cache enabled, then the cache disabled with no bank bit:
+    # in both, lookups miss, fills are granted against lookups and dropped, and stores still hit
+    for number, packet in enumerate((cfg_packet(rng=rng, bank_disable=0xFF), cfg_packet(enable=0, rng=rng))):
+        source.fills.append(cfg_packet(invalidate=1, rng=rng))
+        quiet(source)
+        kept = [looked[bank][1 + number] for bank in range(8)]
+        dropped = [Line(va_of(bank, 10 + number, 0, 0, 0xBD00 + bank), 0x6D000 + bank, 3, rng=rng) for bank in range(8)]
+        fill_lines(source, kept)
+        source.fills.append(packet)
+        source.idle(4)
+        settle_ports(source)
+        source.redirect([line.va for line in kept] * 3, [line.va for line in kept[::-1]] * 3)
+        source.fills.extend(("line", line) for line in dropped)
+        source.idle(30)
+        assert not source.fills and not model.fill_buffer and not any(held(line) for line in dropped)
+        source.tick(stores=(store_of(kept[3], 0x70 + number), None), snoop=dropped[4].store_addr())
+        hit = driver.cycle - 1
+        source.idle(6)
+        assert flush_in(hit + 5) == (1, 0, 0x70 + number)
+        source.fills.append(cfg_packet(rng=rng))
+        source.idle(4)
+        look(source, kept + dropped, kept[::-1])
+
+    # the cache disabled with banks 2 and 5 disabled too, then enabled with and without them
+    fill_lines(source, [looked[bank][3] for bank in range(8)])
+    for enable, bank_disable in ((0, 0x24), (1, 0x24), (1, 0)):
+        source.fills.append(cfg_packet(enable=enable, rng=rng, bank_disable=bank_disable))
+        source.idle(4)
+        look(source, [looked[bank][3] for bank in range(8)], [looked[bank][3] for bank in range(7, -1, -1)])
+
+    # core resets with a disable packet waiting behind a fill, in the cycle in which the packet is applied,
+    # and with the bank disabled: every bank is enabled after each, and a lookup and a fill taken in the
+    # second cycle after reset are answered and written
+    for case, bank in enumerate((3, 4, 5)):
+        target = filled[bank][case]
+        source.fills.append(cfg_packet(invalidate=1, rng=rng))
+        quiet(source)
+        fill_lines(source, looked[bank][:4])
+        if case == 0:
+            source.redirect([line.va for line in looked[bank]] * 2, [])
+            source.idle(2)
+            source.fills.extend([("line", filled[bank][7]), cfg_packet(rng=rng, bank_disable=1 << bank)])
+            source.idle(2)
+            assert [fill.cfg for fill in model.fill_buffer] == [0, 1], model.fill_buffer
+        elif case == 1:
+            source.fills.append(cfg_packet(rng=rng, bank_disable=1 << bank))
+            source.idle(1)
+            assert [fill.cfg for fill in model.fill_buffer] == [1], model.fill_buffer
+        else:
+            source.fills.append(cfg_packet(rng=rng, bank_disable=1 << bank))
+            source.idle(4)
+            assert not model.config.bank_enabled(bank)
+        reset(source, cycles=2)
+        source.redirect([looked[bank][4].va], [looked[bank][5].va])
+        source.fills.append(("line", target))
+        out = source.tick()
+        assert out.flush_valid and out.flush_snoop and out.ready == (0, 0) and not out.fill_ready
+        source.redirect([looked[bank][4].va, looked[bank][0].va], [looked[bank][5].va])
+        out = source.tick()
+        assert out.ready == (1, 1) and out.fill_ready and not source.fills
+        source.idle(12)
+        assert held(target)
+        fill_lines(source, looked[bank][:2])
+        look(source, [target] + looked[bank][:4], looked[bank][1::-1])
+
+    # lookups that match in a disabled bank, and fills that it drops, leave its replacement order as it was:
+    # once enabled again, each set replaces the same way as the same set of a bank that saw neither
+    leaves = ([0, 1, 2, 3], [1, 0, 3, 2], [2, 3, 0, 1], [3, 2, 1, 0])   # lookup orders that leave way 0, 1, 2 or 3
+    source.fills.append(cfg_packet(invalidate=1, rng=rng))
+    quiet(source)
+    rows = {(bank, set_): [Line(va_of(bank, set_, 0, 0, 0xBE00 + 0x10 * bank + k), 0x6E000 + 0x10 * bank + k, 3, rng=rng)
+                           for k in range(6)]
+            for bank in (1, 7) for set_ in range(8)}
+    fill_lines(source, [rows[(bank, set_)][k] for k in range(4) for set_ in range(8) for bank in (1, 7)])
+    look(source, [rows[(1, set_)][k] for set_ in range(8) for k in leaves[set_ % 4]],
+         [rows[(7, set_)][k] for set_ in range(8) for k in leaves[set_ % 4]])
+    source.fills.append(cfg_packet(rng=rng, bank_disable=0x80))
+    source.idle(4)
+    look(source, [rows[(7, set_)][set_ % 4] for set_ in range(8)], [rows[(7, set_)][k] for set_ in range(8) for k in range(4)])
+    fill_lines(source, [rows[(7, set_)][5] for set_ in range(8)])
+    source.fills.append(cfg_packet(rng=rng))
+    source.idle(4)
+    fill_lines(source, [rows[(bank, set_)][4] for set_ in range(8) for bank in (1, 7)])
+    for (bank, set_), lines in rows.items():
+        assert model.banks[bank].tag[set_][set_ % 4][0] == tag_of(lines[4].va), (bank, set_)
+    look(source, [line for set_ in range(8) for line in rows[(1, set_)]], [line for set_ in range(8) for line in rows[(7, set_)]])
+
+
 def run_arbitration():
     """Bank conflicts between the ports, fills against lookups, and full buffers."""
     driver, source, rng = start("arbitration", 71)
diff --git a/model/uoc_model.py b/model/uoc_model.py
index e202f70..47c03d4 100644
--- a/model/uoc_model.py
+++ b/model/uoc_model.py
@@ -55,6 +55,11 @@ def operations(data, count):
     return slots
 
 
+def packet_ops(data, cfgbyte):
+    """ops[63:0] of a configuration packet: the first slot of its data word, with cfgbyte in bits 7:0."""
+    return (operations(data, 0)[0] & ~0xFF) | cfgbyte
+
+
 @dataclasses.dataclass
 class Inputs:
     rst_n: int = 1
@@ -120,10 +125,14 @@ class Activity:
 class Config:
     enable: int = 1
     way_disable: int = 0
+    bank_disable: int = 0
 
     def enabled_ways(self):
         return [way for way in range(WAYS) if not (self.way_disable >> way) & 1]
 
+    def bank_enabled(self, bank):
+        return self.enable and not (self.bank_disable >> bank) & 1
+
 
 @dataclasses.dataclass
 class Lookup:
@@ -212,8 +221,9 @@ class Uoc:
     where the outcome depends on a choice the specification leaves to the design, the options below pick one
     choice each; the generator runs several copies side by side and keeps only stimulus on which they agree.
 
-    purge_fills: fills that the top can already tell are dropped (a store to their line, cache or ways
-    disabled) leave the fill buffer without a grant; otherwise they wait for a grant like any other.
+    purge_fills: fills that the top can already tell are dropped (a store to their line, or every way
+    disabled) leave the fill buffer without a grant; otherwise they wait for a grant like any other. A fill
+    to a disabled bank always takes its grant.
     free_delay: cycles between the end of a page's 32-set walk and its entry becoming free.
     same_edge_pending_drops: a fill whose page becomes pending at the edge of its tag write is dropped.
 
@@ -243,7 +253,7 @@ class Uoc:
             self.fill_ready = 1
             self.priority_known = False
             if config is not None:
-                self.config = Config(config.enable, config.way_disable)
+                self.config = dataclasses.replace(config)
         else:
             self.synced = 0
 
@@ -420,7 +430,7 @@ class Uoc:
                 self.fill_lost = 0
 
         # transfers at the edge
-        config_seen = Config(self.config.enable, self.config.way_disable)
+        config_seen = dataclasses.replace(self.config)
         accepted = []
         for port in range(2):
             if inp.fetch_valid[port] and out.ready[port]:
@@ -468,23 +478,23 @@ class Uoc:
         if applied is not None:
             for port in range(2):
                 for lookup in self.ports[port]:
-                    lookup.configs.append(Config(self.config.enable, self.config.way_disable))
+                    lookup.configs.append(dataclasses.replace(self.config))
             for lookup in self.inflight:
                 if lookup.grant + 2 > n:
-                    lookup.configs.append(Config(self.config.enable, self.config.way_disable))
+                    lookup.configs.append(dataclasses.replace(self.config))
 
         self.inflight = [lookup for lookup in self.inflight if lookup.grant + 5 > n]
         for key in [key for key in self.responses if key[0] <= n]:
             del self.responses[key]
 
     def _top_drops(self, fill):
-        return fill.doomed or not self.config.enable or not self.config.enabled_ways()
+        return fill.doomed or not self.config.enabled_ways()
 
     def _apply(self, packet, n):
-        byte = packet.cfgbyte
-        self.config = Config(byte & 1, (byte >> 4) & 15)
+        ops = packet_ops(packet.data, packet.cfgbyte)
+        self.config = Config(ops & 1, (ops >> 4) & 15, (ops >> 8) & 0xFF)
         self.config_log.append(n)
-        if (byte >> 1) & 1:
+        if (ops >> 1) & 1:
             snapshot = [[dataclasses.replace(entry) for entry in bank.entries] for bank in self.banks]
             self.invalidates.append((n, snapshot))
             if any(n - 3 <= cycle <= n for cycle in self.hit_cycles):
@@ -566,7 +576,7 @@ class Uoc:
 
     def _result(self, bank, lookup, config, n):
         set_ = set_of(lookup.addr)
-        if not config.enable:
+        if not config.bank_enabled(bank_of(lookup.addr)):
             return None
         for way in config.enabled_ways():
             if not bank.valid[set_][way]:
@@ -620,7 +630,7 @@ class Uoc:
         set_ = set_of(fill.addr)
         if fill.doomed:
             return
-        if not self.config.enable or not self.config.enabled_ways():
+        if not self.config.bank_enabled(number) or not self.config.enabled_ways():
             return
 
         # filter entry
diff --git a/tb/uoc_top_tb.sv b/tb/uoc_top_tb.sv
index 2b9dda7..8c8f7a2 100644
--- a/tb/uoc_top_tb.sv
+++ b/tb/uoc_top_tb.sv
@@ -80,6 +80,9 @@ module uoc_top_tb;
   localparam int ABORT_AFTER = 400;      // cycles into an MBIST run before the core reset that aborts it
   localparam int VIRUS_WINDOW = 64;      // cycles in which every bank must see each kind of work
 
+  // The bench runs from the project root, and release 1.2's cases are generated in the ECO copy.
+  localparam string CASES = "build/eco/source/tests/cases/";
+
   // PORTS
   logic clk;
   logic rst_n;
@@ -1064,11 +1067,11 @@ module uoc_top_tb;
       expected[i] = '0;
     end
     stim[MAX_ROWS - 1].ctrl[END] = 1'b1;
-    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", case_name, ".expect.hex"}, expected);
+    $readmemh({CASES, case_name, ".stim.hex"}, stim);
+    $readmemh({CASES, case_name, ".expect.hex"}, expected);
     if (stim[0].rst_n !== 1'b0) begin
-      $display("BENCH FAIL no stimulus for %s: tests/cases/%s.stim.hex is missing or does not start in reset",
-               test, case_name);
+      $display("BENCH FAIL no stimulus for %s: %s%s.stim.hex is missing or does not start in reset",
+               test, CASES, case_name);
       $finish;
     end
 
