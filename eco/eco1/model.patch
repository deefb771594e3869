--- a/model/README.rst
+++ b/model/README.rst
@@ -27,7 +27,9 @@
        or with one of the aligner faults that the alldata case must expose.
    * - ``registers.py``
      - Register addresses, reset values, the configuration a list of writes
-       gives, and a register port view with the counter holding register.
+       gives, and a register port view with the counter holding register and,
+       for release 2.1, EVENTS. ``next_events()`` gives EVENTS after one core
+       edge.
    * - ``stream.py``
      - Stream generator: 100GbE block streams with frames, idles, ordered sets
        and injected faults, the packed stream at a chosen bit offset or from
@@ -35,6 +37,8 @@
        frame ahead and rx_valid gaps.
    * - ``make_cases.py``
      - Builds every case, runs the model on it and writes ``tests/cases``.
+   * - ``make_events.py``
+     - Writes the EVENTS value that each channel of each case ends with.
    * - ``selftest.py``
      - Checks the model against facts worked out by hand.
 
@@ -54,24 +58,54 @@
 block, lock from offset 0 on an idle line (the lock completes on block 63), the
 late slip from offset 2 (lock on block 65), the all-data blocks of 0xAA bytes
 (all 257 even offsets read eight data rows, and an aligner 100 bits off slips
-once after HUNT_DATA_LIMIT blocks) and the register holding register.
+once after HUNT_DATA_LIMIT blocks), the register holding register, and
+EVENTS: a sequence of edges, the counters behind each bit, and the register
+view of release 2.1 (a set wins over a clear in one edge, a write of 0 leaves
+a bit, a core reset clears EVENTS, a register reset and CTRL.CLEAR leave it,
+bits 31:8 read 0, ID reads 0x444D_5002).
 
 Each check can be given a wrong input to show that it fails, with
 ``--bad gmp``, ``--bad crc``, ``--bad cb_type``, ``--bad lock``,
-``--bad alldata`` or ``--bad registers``. ``make_cases.py`` checks each channel
-as it goes: a clean channel emits one unbroken run of the blocks sent, every
-lock is on a true block boundary, the error counters equal the faults
-injected, every channel but the odd-bit ones ends locked, the odd-bit ones
-time out at least twice, no result depends on the lock window phase and the
-planned pipeline meets the latency limit. For the alldata case it also runs
-two faulty aligners, one that counts all-data blocks toward lock and one that
-ignores HUNT_DATA_LIMIT, and fails unless the first locks at a false offset
-and the second changes the expected files. ``make_cases.py --bad`` flips one
-payload byte in every channel, moves the odd-bit case to even offsets, fills
-the alldata frames with random bytes, changes LOCK_BAD for the window-phase
-comparison and lowers the latency limit to 10. ``make_cases.py --defect
-data_counts`` or ``--defect no_data_limit`` models the whole case with that
-faulty aligner. Both options write no files and must end with ``FAIL``.
+``--bad alldata``, ``--bad registers`` or ``--bad events``. ``make_cases.py``
+checks each channel as it goes: a clean channel emits one unbroken run of the
+blocks sent, every lock is on a true block boundary, the error counters equal
+the faults injected, every channel but the odd-bit ones ends locked, the
+odd-bit ones time out at least twice, no result depends on the lock window
+phase and the planned pipeline meets the latency limit. For the alldata case it
+also runs two faulty aligners, one that counts all-data blocks toward lock and
+one that ignores HUNT_DATA_LIMIT, and fails unless the first locks at a false
+offset and the second changes the expected files. ``make_cases.py --bad`` flips
+one payload byte in every channel, moves the odd-bit case to even offsets,
+fills the alldata frames with random bytes, changes LOCK_BAD for the
+window-phase comparison and lowers the latency limit to 10.
+``make_cases.py --defect data_counts`` or ``--defect no_data_limit`` models the
+whole case with that faulty aligner. Both options write no files and must end
+with ``FAIL``.
+
+Sticky events
+-------------
+
+Release 2.1 of the four-channel derivative adds EVENTS at channel offset
+0x007 and moves ID to 0x444D_5002. ``RegisterModel(4, events=True)`` gives
+that register map, and without ``events`` the model keeps the map of release
+2.0 and the three-channel block. The model cannot place ``tx_event`` pulses in
+time, so a testbench feeds ``next_events()`` with the ``tx_event`` bits it sees
+in each core cycle, the bits written 1 to EVENTS in that cycle and the slice's
+core reset. ``RegisterModel.edge()`` does the same inside the register view.
+
+At the end of a case every bit whose counters are nonzero is set, provided
+that EVENTS and the counters started at 0 and neither was written during the
+case. Write the values to a folder of your choice with::
+
+    python3 model/make_events.py --out build/events
+
+The script also checks that the counters behind each value equal those of
+``tests/cases`` (give another folder with ``--case-files``). It writes
+``events.txt`` and ends with ``PASS`` only when they do. The file begins with a
+``//`` comment line, followed by one line for each case: the case name and the
+EVENTS value of channels 0 to 3, as eight hexadecimal digits each, separated by
+single spaces. The store case's value holds without register changes. A store
+restart that the testbench causes sets STORE as well.
 
 Rules the model applies
 -----------------------
--- a/model/make_events.py
+++ b/model/make_events.py
@@ -0,0 +1,73 @@
+#!/usr/bin/env python3
+# Expected EVENTS per case
+
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import registers
+from make_cases import CASES, NOT_CHECKED, REPOSITORY
+from reference import run_channel
+
+HEADER = "// generated by model/make_events.py, rerun with: python3 model/make_events.py --out FOLDER"
+
+
+def read_expect(path):
+    with open(path) as handle:
+        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the expected EVENTS value of every channel of each case.")
+    parser.add_argument("cases", nargs="*", help="case names (default: all)")
+    parser.add_argument("--out", required=True, help="folder for events.txt")
+    parser.add_argument("--case-files", default=os.path.join(REPOSITORY, "tests", "cases"),
+                        help="case folders whose expect<c>.hex must agree with the model")
+    arguments = parser.parse_args()
+
+    failed = False
+    lines = []
+    for case in arguments.cases or list(CASES):
+        print("case %s" % case, flush=True)
+        channels, writes, _ = CASES[case]()
+        config = registers.ChannelConfig().apply(writes)
+        values = []
+        for channel in channels:
+            result = run_channel(channel.lines, config)
+            value = result.events()
+            values.append(value)
+            names = " ".join(registers.event_names(value)) or "none"
+            print("  ch%d: EVENTS 0x%08x (%s)" % (channel.name, value, names), flush=True)
+
+            # check that the counters behind the value are those of the case files
+            path = os.path.join(arguments.case_files, case, "expect%d.hex" % channel.name)
+            if not os.path.exists(path):
+                print("  ch%d: %s is missing" % (channel.name, path))
+                failed = True
+                continue
+            wanted = [entry & NOT_CHECKED for entry in result.expect_values()]
+            if read_expect(path) != wanted:
+                print("  ch%d: %s differs from the model" % (channel.name, path))
+                failed = True
+        lines.append(" ".join([case] + ["%08x" % value for value in values]))
+
+    if failed:
+        print("FAIL: no file written")
+        return 1
+
+    # write one line per case
+    os.makedirs(arguments.out, exist_ok=True)
+    path = os.path.join(arguments.out, "events.txt")
+    with open(path, "w") as handle:
+        handle.write(HEADER + "\n")
+        for line in lines:
+            handle.write(line + "\n")
+    print("wrote %s" % path)
+    print("PASS")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/reference.py
+++ b/model/reference.py
@@ -3,7 +3,7 @@
 import zlib
 from array import array
 
-from registers import COUNTERS, ChannelConfig
+from registers import COUNTERS, ChannelConfig, events_from_counters
 
 FRAME_WORDS = 950
 FRAME_BYTES = 15200
@@ -468,6 +468,9 @@
     def expect_values(self):
         return self.counters.values_in_order() + [int(self.locked), len(self.emitted)]
 
+    def events(self):
+        return events_from_counters(self.counters)
+
 
 def run_channel(lines, config=None, window_from_lock_block=False, defect=None):
     """Model one channel over rx lines of (valid, frame_start, cm, data)."""
--- a/model/registers.py
+++ b/model/registers.py
@@ -1,6 +1,7 @@
 # Register map
 
 ID_VALUE = 0x444D5001
+ID_VALUE_EVENTS = 0x444D5002
 
 # global registers
 ID = 0x0000
@@ -15,6 +16,7 @@
 CM_CFG = 0x004
 OCC_LIMIT = 0x005
 STATUS = 0x006
+EVENTS = 0x007
 COUNTER_BASE = 0x020
 
 CHANNEL_RESET = {
@@ -55,7 +57,20 @@
 
 COUNTER_WIDTH = 48
 
-EVENTS = ["FLAG", "HEADER", "TYPE", "SEQ", "FCS", "GMP", "LOCK", "STORE"]
+EVENT_BITS = ["FLAG", "HEADER", "TYPE", "SEQ", "FCS", "GMP", "LOCK", "STORE"]
+EVENTS_MASK = 0xFF
+
+# counters behind each tx_event bit
+EVENT_SOURCES = {
+    "FLAG": ["FLAG_ERR"],
+    "HEADER": ["HEADER_ERR"],
+    "TYPE": ["TYPE_ERR"],
+    "SEQ": ["SEQ_ERR"],
+    "FCS": ["FRAMES_FCS_ERR"],
+    "GMP": ["CM_STEP", "CM_RANGE", "FRAME_START_ERR"],
+    "LOCK": ["LOCK_LOST", "HUNT_TIMEOUT"],
+    "STORE": ["STORE_OVERFLOW", "STORE_UNDERFLOW"],
+}
 
 
 def channel_base(channel):
@@ -74,6 +89,30 @@
     return (bad & 0xFF) << 16 | (window & 0xFF) << 8 | (good & 0xFF)
 
 
+def next_events(value, tx_event, clear, core_reset=False):
+    """EVENTS of one slice after a core edge.
+
+    The reset of the slice wins, then a tx_event bit, so a pulse is kept even
+    when the same edge writes 1 to its bit.
+    """
+    if core_reset:
+        return 0
+    return (value & ~clear | tx_event) & EVENTS_MASK
+
+
+def events_from_counters(counters):
+    """EVENTS after traffic that started with EVENTS and the counters at 0."""
+    value = 0
+    for bit, name in enumerate(EVENT_BITS):
+        if any(counters[source] for source in EVENT_SOURCES[name]):
+            value |= 1 << bit
+    return value
+
+
+def event_names(value):
+    return [name for bit, name in enumerate(EVENT_BITS) if value >> bit & 1]
+
+
 class ChannelConfig:
     """Configuration of one slice as set by register writes."""
 
@@ -126,16 +165,34 @@
 
 
 class RegisterModel:
-    """Register port view: configuration, counters and the holding registers."""
+    """Register port view: configuration, counters, holding and EVENTS registers.
+
+    Give events=True for release 2.1 of the four-channel derivative, which has
+    EVENTS at offset 0x007 and the new ID. Without it offset 0x007 is unmapped.
+    """
 
-    def __init__(self, channels=4):
+    def __init__(self, channels=4, events=False):
         self.channels = channels
+        self.has_events = events
+        self.reset_core()
+
+    def reset_core(self):
         self.scratch = 0
-        self.config = [ChannelConfig() for _ in range(channels)]
-        self.counters = [[0] * len(COUNTERS) for _ in range(channels)]
-        self.holding = [0] * channels
-        self.locked = [0] * channels
-        self.in_frame = [0] * channels
+        self.config = [ChannelConfig() for _ in range(self.channels)]
+        self.counters = [[0] * len(COUNTERS) for _ in range(self.channels)]
+        self.holding = [0] * self.channels
+        self.locked = [0] * self.channels
+        self.in_frame = [0] * self.channels
+        self.events = [0] * self.channels
+
+    def reset_register_side(self):
+        # every register is in the core domain, so nothing changes here
+        pass
+
+    def edge(self, channel, tx_event=0, clear=0, core_reset=False):
+        """Apply one core edge to the EVENTS register of a channel."""
+        if self.has_events and channel < self.channels:
+            self.events[channel] = next_events(self.events[channel], tx_event, clear, core_reset)
 
     def decode(self, address):
         channel = (address >> 12) - 1
@@ -146,7 +203,8 @@
     def read(self, address):
         channel, offset = self.decode(address)
         if channel is None:
-            return {ID: ID_VALUE, CHANNELS: self.channels, SCRATCH: self.scratch}.get(offset, 0)
+            identifier = ID_VALUE_EVENTS if self.has_events else ID_VALUE
+            return {ID: identifier, CHANNELS: self.channels, SCRATCH: self.scratch}.get(offset, 0)
         if channel >= self.channels:
             return 0
         index = (offset - COUNTER_BASE) >> 1
@@ -161,6 +219,8 @@
         if offset == STATUS:
             enabled = self.config[channel].values[CTRL] & 1
             return (self.locked[channel] | self.in_frame[channel] << 1) * enabled | enabled << 2
+        if offset == EVENTS and self.has_events:
+            return self.events[channel]
         return self.config[channel].values.get(offset, 0)
 
     def write(self, address, data):
@@ -185,4 +245,9 @@
             if data & 2:
                 self.counters[channel] = [0] * len(COUNTERS)
             return
+
+        # write 1 to clear, in an edge that raises no event
+        if offset == EVENTS and self.has_events:
+            self.edge(channel, clear=data)
+            return
         self.config[channel].write(offset, data)
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -199,8 +199,99 @@
     expect("CTRL reads ENABLE only", model.read(0x1000), 1)
 
 
+# sticky EVENTS of release 2.1, worked out by hand
+def test_events(bad):
+    print("sticky events", flush=True)
+
+    # cycles of (tx_event, bits written 1, core reset) and EVENTS after each edge
+    cycles = [
+        (0x01, 0x00, False, 0x01),
+        (0x00, 0x00, False, 0x01),
+        (0x40, 0x01, False, 0x40),
+        (0x00 if bad else 0x40, 0x40, False, 0x40),
+        (0x00, 0x40, False, 0x00),
+        (0x84, 0x00, False, 0x84),
+        (0x00, 0x7B, False, 0x84),
+        (0x00, 0xFFFFFF00, False, 0x84),
+        (0x02, 0x00, True, 0x00),
+    ]
+    value = 0
+    trace = []
+    for tx_event, clear, core_reset, _ in cycles:
+        value = registers.next_events(value, tx_event, clear, core_reset)
+        trace.append(value)
+    expect("EVENTS after each of nine edges", [hex(entry) for entry in trace],
+           [hex(entry[3]) for entry in cycles])
+
+    # counters behind each bit, as tx_event is built in the slice registers
+    bit_of = {"FLAG_ERR": 0, "HEADER_ERR": 1, "TYPE_ERR": 2, "SEQ_ERR": 3, "FRAMES_FCS_ERR": 4,
+              "CM_STEP": 5, "CM_RANGE": 5, "FRAME_START_ERR": 5, "LOCK_LOST": 6, "HUNT_TIMEOUT": 6,
+              "STORE_OVERFLOW": 7, "STORE_UNDERFLOW": 7, "BLOCKS": None, "FRAMES_OK": None}
+    wrong = []
+    for name in registers.COUNTERS:
+        counters = Counters()
+        counters[name] = 3
+        wanted = 0 if bit_of[name] is None else 1 << bit_of[name]
+        if registers.events_from_counters(counters) != wanted:
+            wrong.append(name)
+    expect("counters that set the wrong bit", wrong, [])
+    counters = Counters()
+    counters.update(FLAG_ERR=7, HEADER_ERR=3, TYPE_ERR=72, FRAMES_FCS_ERR=1, LOCK_LOST=1, BLOCKS=6600)
+    expect("EVENTS of the flag and header channel", hex(registers.events_from_counters(counters)), hex(0x57))
+
+    # register port view of release 2.1
+    model = registers.RegisterModel(4, events=True)
+    expect("ID of release 2.1", hex(model.read(0x0000)), hex(0x444D5002))
+    expect("EVENTS reset", [model.read(0x1000 * channel + 0x1007) for channel in range(4)], [0] * 4)
+    model.edge(1, tx_event=0x21)
+    expect("channel 1 EVENTS after GMP and FLAG", hex(model.read(0x2007)), hex(0x21))
+    expect("channel 0 EVENTS untouched", model.read(0x1007), 0)
+    model.write(0x2007, 0x00)
+    expect("write of 0 leaves EVENTS", hex(model.read(0x2007)), hex(0x21))
+    model.write(0x2007, 0xFFFFFF01)
+    expect("write of 1 clears FLAG only", hex(model.read(0x2007)), hex(0x20))
+    model.edge(1, tx_event=0x00 if bad else 0x20, clear=0x20)
+    expect("set wins over a clear in one edge", hex(model.read(0x2007)), hex(0x20))
+
+    # CLEAR and EVENTS leave each other alone
+    model.counters[1][5] = 9
+    model.write(0x2000, 0x3)
+    expect("CLEAR empties the counters", sum(model.counters[1]), 0)
+    expect("CLEAR leaves EVENTS", hex(model.read(0x2007)), hex(0x20))
+    model.counters[1][5] = 9
+    model.write(0x2007, 0x20)
+    expect("EVENTS write clears GMP", model.read(0x2007), 0)
+    expect("EVENTS write leaves FLAG_ERR", model.counters[1][5], 9)
+
+    # bits 31:8, a disabled slice and the register reset
+    model.edge(1, tx_event=0xFF)
+    model.write(0x2007, 0xFFFFFF00)
+    expect("bits 31:8 read 0", hex(model.read(0x2007)), hex(0xFF))
+    model.write(0x2000, 0x0)
+    model.edge(1)
+    expect("disabled slice holds EVENTS", hex(model.read(0x2007)), hex(0xFF))
+    model.reset_register_side()
+    expect("register reset leaves EVENTS", hex(model.read(0x2007)), hex(0xFF))
+
+    # core reset of one slice, then of the block
+    model.edge(3, tx_event=0x80)
+    model.edge(3, tx_event=0x01, core_reset=True)
+    expect("slice reset wins over an event", model.read(0x4007), 0)
+    model.reset_core()
+    expect("core reset clears EVENTS", model.read(0x2007), 0)
+    expect("core reset sets ENABLE", model.read(0x2000), 1)
+    expect("ID after core reset", hex(model.read(0x0000)), hex(0x444D5002))
+
+    # release 2.0 has no EVENTS
+    model = registers.RegisterModel(4)
+    model.edge(0, tx_event=0x01)
+    model.write(0x1007, 0xFF)
+    expect("release 2.0 ID", hex(model.read(0x0000)), hex(0x444D5001))
+    expect("release 2.0 offset 0x007 reads 0", model.read(0x1007), 0)
+
+
 TESTS = {"gmp": test_gmp, "crc": test_crc, "cb_type": test_cb_type, "lock": test_lock,
-         "alldata": test_alldata, "registers": test_registers}
+         "alldata": test_alldata, "registers": test_registers, "events": test_events}
 
 
 def main():
