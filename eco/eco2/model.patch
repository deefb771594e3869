--- a/model/README.rst
+++ b/model/README.rst
@@ -28,7 +28,7 @@
    * - ``registers.py``
      - Register addresses, reset values, the configuration a list of writes
        gives, and a register port view with the counter holding register and,
-       for release 2.1, EVENTS. ``next_events()`` gives EVENTS after one core
+       for release 2.3, EVENTS. ``next_events()`` gives EVENTS after one core
        edge.
    * - ``stream.py``
      - Stream generator: 100GbE block streams with frames, idles, ordered sets
@@ -60,9 +60,11 @@
 (all 257 even offsets read eight data rows, and an aligner 100 bits off slips
 once after HUNT_DATA_LIMIT blocks), the register holding register, and
 EVENTS: a sequence of edges, the counters behind each bit, and the register
-view of release 2.1 (a set wins over a clear in one edge, a write of 0 leaves
-a bit, a core reset clears EVENTS, a register reset and CTRL.CLEAR leave it,
-bits 31:8 read 0, ID reads 0x444D_5002).
+view of release 2.3 (a set wins over a clear in one edge, a write of 0 leaves
+a bit, CTRL.CLEAR clears every bit of its slice also while the slice is
+disabled, an event in the edge of CTRL.CLEAR stays set, a CTRL write with
+CLEAR at 0 leaves EVENTS, a core reset clears EVENTS, a register reset leaves
+it, bits 31:8 read 0, ID reads 0x444D_5003).
 
 Each check can be given a wrong input to show that it fails, with
 ``--bad gmp``, ``--bad crc``, ``--bad cb_type``, ``--bad lock``,
@@ -86,16 +88,20 @@
 -------------
 
 Release 2.1 of the four-channel derivative adds EVENTS at channel offset
-0x007 and moves ID to 0x444D_5002. ``RegisterModel(4, events=True)`` gives
-that register map, and without ``events`` the model keeps the map of release
-2.0 and the three-channel block. The model cannot place ``tx_event`` pulses in
-time, so a testbench feeds ``next_events()`` with the ``tx_event`` bits it sees
-in each core cycle, the bits written 1 to EVENTS in that cycle and the slice's
-core reset. ``RegisterModel.edge()`` does the same inside the register view.
+0x007. Release 2.3 clears it with CTRL.CLEAR, in the edge that clears the
+counters, and moves ID to 0x444D_5003. ``RegisterModel(4, events=True)`` gives
+the register map of release 2.3, and without ``events`` the model keeps the map
+of release 2.0 and the three-channel block. The model cannot place
+``tx_event`` pulses in time, so a testbench feeds ``next_events()`` with the
+``tx_event`` bits it sees in each core cycle, the bits written 1 to EVENTS in
+that cycle, whether CTRL.CLEAR acts in it and the slice's core reset. A
+``tx_event`` bit in the edge of a clear stays set. ``RegisterModel.edge()``
+does the same inside the register view.
 
 At the end of a case every bit whose counters are nonzero is set, provided
 that EVENTS and the counters started at 0 and neither was written during the
-case. Write the values to a folder of your choice with::
+case. A CTRL.CLEAR during a case is a write of both, after which EVENTS holds
+the events raised since. Write the values to a folder of your choice with::
 
     python3 model/make_events.py --out build/events
 
--- a/model/registers.py
+++ b/model/registers.py
@@ -1,7 +1,7 @@
 # Register map
 
 ID_VALUE = 0x444D5001
-ID_VALUE_EVENTS = 0x444D5002
+ID_VALUE_EVENTS = 0x444D5003
 
 # global registers
 ID = 0x0000
@@ -89,14 +89,17 @@
     return (bad & 0xFF) << 16 | (window & 0xFF) << 8 | (good & 0xFF)
 
 
-def next_events(value, tx_event, clear, core_reset=False):
+def next_events(value, tx_event, clear, core_reset=False, counter_clear=False):
     """EVENTS of one slice after a core edge.
 
     The reset of the slice wins, then a tx_event bit, so a pulse is kept even
-    when the same edge writes 1 to its bit.
+    when the same edge writes 1 to its bit or CTRL.CLEAR (counter_clear) clears
+    every bit.
     """
     if core_reset:
         return 0
+    if counter_clear:
+        clear = EVENTS_MASK
     return (value & ~clear | tx_event) & EVENTS_MASK
 
 
@@ -167,8 +170,9 @@
 class RegisterModel:
     """Register port view: configuration, counters, holding and EVENTS registers.
 
-    Give events=True for release 2.1 of the four-channel derivative, which has
-    EVENTS at offset 0x007 and the new ID. Without it offset 0x007 is unmapped.
+    Give events=True for release 2.3 of the four-channel derivative, which has
+    EVENTS at offset 0x007, clears it with CTRL.CLEAR and reads ID 0x444D5003.
+    Without it offset 0x007 is unmapped.
     """
 
     def __init__(self, channels=4, events=False):
@@ -189,10 +193,10 @@
         # every register is in the core domain, so nothing changes here
         pass
 
-    def edge(self, channel, tx_event=0, clear=0, core_reset=False):
+    def edge(self, channel, tx_event=0, clear=0, core_reset=False, counter_clear=False):
         """Apply one core edge to the EVENTS register of a channel."""
         if self.has_events and channel < self.channels:
-            self.events[channel] = next_events(self.events[channel], tx_event, clear, core_reset)
+            self.events[channel] = next_events(self.events[channel], tx_event, clear, core_reset, counter_clear)
 
     def decode(self, address):
         channel = (address >> 12) - 1
@@ -244,6 +248,7 @@
             self.config[channel].values[CTRL] = data & 1
             if data & 2:
                 self.counters[channel] = [0] * len(COUNTERS)
+                self.edge(channel, counter_clear=True)
             return
 
         # write 1 to clear, in an edge that raises no event
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -199,29 +199,33 @@
     expect("CTRL reads ENABLE only", model.read(0x1000), 1)
 
 
-# sticky EVENTS of release 2.1, worked out by hand
+# sticky EVENTS of release 2.3, worked out by hand
 def test_events(bad):
     print("sticky events", flush=True)
 
-    # cycles of (tx_event, bits written 1, core reset) and EVENTS after each edge
+    # cycles of (tx_event, bits written 1, CTRL.CLEAR, core reset) and EVENTS after each edge
     cycles = [
-        (0x01, 0x00, False, 0x01),
-        (0x00, 0x00, False, 0x01),
-        (0x40, 0x01, False, 0x40),
-        (0x00 if bad else 0x40, 0x40, False, 0x40),
-        (0x00, 0x40, False, 0x00),
-        (0x84, 0x00, False, 0x84),
-        (0x00, 0x7B, False, 0x84),
-        (0x00, 0xFFFFFF00, False, 0x84),
-        (0x02, 0x00, True, 0x00),
+        (0x01, 0x00, False, False, 0x01),
+        (0x00, 0x00, False, False, 0x01),
+        (0x40, 0x01, False, False, 0x40),
+        (0x00 if bad else 0x40, 0x40, False, False, 0x40),
+        (0x00, 0x40, False, False, 0x00),
+        (0x84, 0x00, False, False, 0x84),
+        (0x00, 0x7B, False, False, 0x84),
+        (0x00, 0xFFFFFF00, False, False, 0x84),
+        (0x00, 0x00, True, False, 0x00),
+        (0x21, 0x00, False, False, 0x21),
+        (0x00 if bad else 0x01, 0x00, True, False, 0x01),
+        (0x10, 0x01, True, False, 0x10),
+        (0x02, 0x00, True, True, 0x00),
     ]
     value = 0
     trace = []
-    for tx_event, clear, core_reset, _ in cycles:
-        value = registers.next_events(value, tx_event, clear, core_reset)
+    for tx_event, clear, counter_clear, core_reset, _ in cycles:
+        value = registers.next_events(value, tx_event, clear, core_reset, counter_clear)
         trace.append(value)
-    expect("EVENTS after each of nine edges", [hex(entry) for entry in trace],
-           [hex(entry[3]) for entry in cycles])
+    expect("EVENTS after each of thirteen edges", [hex(entry) for entry in trace],
+           [hex(entry[4]) for entry in cycles])
 
     # counters behind each bit, as tx_event is built in the slice registers
     bit_of = {"FLAG_ERR": 0, "HEADER_ERR": 1, "TYPE_ERR": 2, "SEQ_ERR": 3, "FRAMES_FCS_ERR": 4,
@@ -239,9 +243,9 @@
     counters.update(FLAG_ERR=7, HEADER_ERR=3, TYPE_ERR=72, FRAMES_FCS_ERR=1, LOCK_LOST=1, BLOCKS=6600)
     expect("EVENTS of the flag and header channel", hex(registers.events_from_counters(counters)), hex(0x57))
 
-    # register port view of release 2.1
+    # register port view of release 2.3
     model = registers.RegisterModel(4, events=True)
-    expect("ID of release 2.1", hex(model.read(0x0000)), hex(0x444D5002))
+    expect("ID of release 2.3", hex(model.read(0x0000)), hex(0x444D5003))
     expect("EVENTS reset", [model.read(0x1000 * channel + 0x1007) for channel in range(4)], [0] * 4)
     model.edge(1, tx_event=0x21)
     expect("channel 1 EVENTS after GMP and FLAG", hex(model.read(0x2007)), hex(0x21))
@@ -253,15 +257,37 @@
     model.edge(1, tx_event=0x00 if bad else 0x20, clear=0x20)
     expect("set wins over a clear in one edge", hex(model.read(0x2007)), hex(0x20))
 
-    # CLEAR and EVENTS leave each other alone
+    # CTRL.CLEAR clears EVENTS with the counters, and a write to EVENTS leaves the counters
     model.counters[1][5] = 9
+    model.write(0x2000, 0xFFFFFFFD)
+    expect("CTRL write with CLEAR at 0 leaves EVENTS", hex(model.read(0x2007)), hex(0x20))
+    expect("CTRL write with CLEAR at 0 leaves FLAG_ERR", model.counters[1][5], 9)
     model.write(0x2000, 0x3)
     expect("CLEAR empties the counters", sum(model.counters[1]), 0)
-    expect("CLEAR leaves EVENTS", hex(model.read(0x2007)), hex(0x20))
+    expect("CLEAR clears EVENTS", model.read(0x2007), 0)
+    model.edge(1, tx_event=0x24)
     model.counters[1][5] = 9
     model.write(0x2007, 0x20)
-    expect("EVENTS write clears GMP", model.read(0x2007), 0)
+    expect("EVENTS write clears GMP", hex(model.read(0x2007)), hex(0x04))
     expect("EVENTS write leaves FLAG_ERR", model.counters[1][5], 9)
+    model.write(0x2007, 0x04)
+
+    # CLEAR of one slice, while disabled, and with an event in its edge
+    model.edge(0, tx_event=0x80)
+    model.edge(1, tx_event=0x80)
+    model.write(0x1000, 0x3)
+    expect("CLEAR of channel 0 clears its EVENTS", model.read(0x1007), 0)
+    expect("CLEAR of channel 0 leaves channel 1", hex(model.read(0x2007)), hex(0x80))
+    model.write(0x2000, 0x0)
+    expect("disable leaves EVENTS", hex(model.read(0x2007)), hex(0x80))
+    model.write(0x2000, 0x2)
+    expect("CLEAR while disabled clears EVENTS", model.read(0x2007), 0)
+    expect("CLEAR while disabled leaves ENABLE at 0", model.read(0x2000), 0)
+    model.write(0x2000, 0x1)
+    model.edge(1, tx_event=0x82)
+    model.edge(1, tx_event=0x00 if bad else 0x08, counter_clear=True)
+    expect("event in the edge of a CLEAR stays set", hex(model.read(0x2007)), hex(0x08))
+    model.write(0x2007, 0x08)
 
     # bits 31:8, a disabled slice and the register reset
     model.edge(1, tx_event=0xFF)
@@ -280,7 +306,7 @@
     model.reset_core()
     expect("core reset clears EVENTS", model.read(0x2007), 0)
     expect("core reset sets ENABLE", model.read(0x2000), 1)
-    expect("ID after core reset", hex(model.read(0x0000)), hex(0x444D5002))
+    expect("ID after core reset", hex(model.read(0x0000)), hex(0x444D5003))
 
     # release 2.0 has no EVENTS
     model = registers.RegisterModel(4)
