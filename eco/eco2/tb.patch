--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -7,7 +7,7 @@
   localparam logic [15:0] ID_ADDR       = 16'h0000;
   localparam logic [15:0] CHANNELS_ADDR = 16'h0001;
   localparam logic [15:0] SCRATCH_ADDR  = 16'h0002;
-  localparam logic [31:0] ID_VALUE      = 32'h444D_5002;
+  localparam logic [31:0] ID_VALUE      = 32'h444D_5003;
 
   // Channel register offsets
   localparam logic [11:0] CTRL      = 12'h000;
--- a/tb/dinant_dmp_tb.sv
+++ b/tb/dinant_dmp_tb.sv
@@ -65,6 +65,21 @@
   longint      window_high_ps = 0;
   int          start_delay = 0;
 
+  // Pulse lines per channel and bit, of a survey (0) and of a replay (1) of one case
+  localparam int RECORDED = 128;
+  int          recording = -1;
+  int          pulse_lines [2][4][8][RECORDED];
+  int          pulse_total [2][4][8];
+
+  // Register node of each channel, from aimed reads, and the phase window that it holds in
+  int          node_of [4] = '{-1, -1, -1, -1};
+  longint      node_low_ps [4] = '{0, 0, 0, 0};
+  longint      node_high_ps [4] = '{0, 0, 0, 0};
+
+  // Bits that CTRL.CLEAR found set at the end of the sequences of the run
+  int          clear_checks = 0;
+  logic [7:0]  cleared_bits [4] = '{8'h0, 8'h0, 8'h0, 8'h0};
+
   dinant_dmp dut (
     .clk_core       (clk_core),
     .clk_reg        (clk_reg),
@@ -184,6 +199,16 @@
     for (int c = 0; c < 4; c++)
       if (tx_event[8 * c + EVENT_GMP] === 1'b1)
         gmp_edge[c] = core_edge;
+
+    // Note the traffic line of every pulse while a survey or replay runs
+    if (recording >= 0 && traffic_start >= 0)
+      for (int c = 0; c < 4; c++)
+        for (int k = 0; k < EVENT_BITS; k++)
+          if (tx_event[8 * c + k] === 1'b1) begin
+            if (pulse_total[recording][c][k] < RECORDED)
+              pulse_lines[recording][c][k][pulse_total[recording][c][k]] = core_edge - traffic_start;
+            pulse_total[recording][c][k]++;
+          end
   end
 
   // Note the clk_reg edge that samples each new request, the last core edge before it and the time between them
@@ -1475,14 +1500,17 @@
   task automatic report_events();
     int met;
     int clears;
+    int counter_clears;
     met = 0;
     clears = 0;
+    counter_clears = 0;
     for (int c = 0; c < channels_built; c++) begin
       met += scoreboard.writes_met[c];
       clears += scoreboard.clear_writes[c];
+      counter_clears += scoreboard.ctrl_clears[c];
     end
-    note($sformatf("EVENTS scoreboard: %0d reads checked at the port, %0d writes of 1, %0d with an event of a cleared bit inside the access",
-                   scoreboard.reads_checked, clears, met));
+    note($sformatf("EVENTS scoreboard: %0d reads checked at the port, %0d writes of 1, %0d of CTRL.CLEAR, %0d with an event of a cleared bit inside the access",
+                   scoreboard.reads_checked, clears, counter_clears, met));
   endtask
 
   // Clear semantics, CTRL.CLEAR and software polling on the errors case. Channel 2 raises FCS and channel 3 GMP
@@ -1525,23 +1553,28 @@
     registers.read_expect(counter_address(2, FRAMES_FCS_ERR, 0), count[31:0], "channel 2 FRAMES_FCS_ERR after a write of 0xffffff00 to EVENTS");
     note($sformatf("channel 2: writes of 0 and 0xffffff00 left FCS and FRAMES_FCS_ERR at line %0d", traffic_line()));
 
-    // CTRL.CLEAR on channel 2 clears the counters and leaves EVENTS
+    // A write of CTRL with CLEAR at 0 leaves EVENTS and the counters
+    registers.write(channel_address(2, CTRL), 32'hffff_fffd);
+    expect_events(2, 8'h1 << EVENT_FCS, "after a CTRL write with CLEAR at 0");
+    registers.read_expect(counter_address(2, FRAMES_FCS_ERR, 0), count[31:0], "channel 2 FRAMES_FCS_ERR after a CTRL write with CLEAR at 0");
+
+    // CTRL.CLEAR on channel 2 clears the counters and EVENTS with them
     registers.write(channel_address(2, CTRL), 32'h3);
     clear_counts_of(2);
     exact[2] = 0;
     blocks_exact[2] = 0;
     errors_exact[2] = 0;
-    expect_events(2, 8'h1 << EVENT_FCS, "after CTRL.CLEAR");
+    expect_events(2, 8'h0, "after CTRL.CLEAR");
     registers.read_expect(counter_address(2, FRAMES_FCS_ERR, 0), 32'h0, "channel 2 FRAMES_FCS_ERR after CTRL.CLEAR");
 
     // A write to EVENTS leaves the counters
     registers.write(counter_address(2, STORE_UNDERFLOW, 0), 32'h1234);
-    read_events(2, value);
-    registers.write(channel_address(2, EVENTS), value | 32'hffff_ff00);
-    expect_events(2, 8'h0, "after a write back of the bits read");
+    registers.write(channel_address(2, EVENTS), 32'hffff_ffff);
+    expect_events(2, 8'h0, "after a write of ones");
     registers.read_expect(counter_address(2, STORE_UNDERFLOW, 0), 32'h1234, "channel 2 STORE_UNDERFLOW after a write to EVENTS");
     registers.write(counter_address(2, STORE_UNDERFLOW, 0), 32'h0);
-    note($sformatf("channel 2: CTRL.CLEAR left EVENTS, and a write to EVENTS left the counters, at line %0d", traffic_line()));
+    note($sformatf("channel 2: a CTRL write with CLEAR at 0 left EVENTS, CTRL.CLEAR cleared it, and a write to EVENTS left the counters, at line %0d",
+                   traffic_line()));
 
     // Poll as software does on channels 1 and 3, and by reads alone on channels 0 and 2
     write_back = '{0, 1, 0, 1};
@@ -1597,21 +1630,13 @@
     fail($sformatf("channel %0d: lone frame starts gave no steady GMP event", channel));
   endtask
 
-  // Raise an EVENTS access just before a clk_reg edge that falls inside the phase window, and send the frame start
-  // whose GMP event is sampled the given number of core edges after the last core edge before that clk_reg edge.
-  // The offset returned is where the pulse came, or -1 when the access or the pulse missed its plan.
-  task automatic aimed_access(int channel, bit write, logic [31:0] data, int offset, output logic [31:0] value,
-                              output int actual);
+  // Pick the first clk_reg edge inside the phase window whose pulse edge, the offset after the last core edge before
+  // it, lies at least the lead and four edges ahead
+  task automatic plan_request(int offset, int lead, output longint request_at, output int pulse);
     longint now_ps;
     longint reg_step_ps;
-    longint request_at;
     longint phase_ps;
     int     edge_before;
-    int     pulse;
-    int     pulses_before;
-    bit     ok;
-
-    // Pick the request edge
     now_ps = time_ps();
     reg_step_ps = longint'(reg_period_ns * 1000.0);
     request_at = reg_edge_ps + reg_step_ps;
@@ -1621,13 +1646,35 @@
       phase_ps = (request_at - core_edge_ps) % core_step_ps;
       pulse = edge_before + offset;
     end while (request_at - reg_step_ps - now_ps < 500 || phase_ps < window_low_ps || phase_ps >= window_high_ps ||
-               pulse - start_delay < core_edge + 4);
+               pulse - lead < core_edge + 4);
+  endtask
+
+  // Raise the access just before the planned clk_reg edge
+  task automatic raise_at(longint request_at, logic [15:0] address, bit write, logic [31:0] data);
+    longint reg_step_ps;
+    reg_step_ps = longint'(reg_period_ns * 1000.0);
+    #((request_at - reg_step_ps - 300 - time_ps()) / 1000.0);
+    registers.start(address, write, data);
+  endtask
+
+  // Raise an access to EVENTS, or to another register of the channel, just before a clk_reg edge that falls inside
+  // the phase window, and send the frame start whose GMP event is sampled the given number of core edges after the
+  // last core edge before that clk_reg edge. The offset returned is where the pulse came, or -1 when the access or
+  // the pulse missed its plan.
+  task automatic aimed_access(int channel, bit write, logic [31:0] data, int offset, output logic [31:0] value,
+                              output int actual, input logic [11:0] register_offset = EVENTS);
+    longint request_at;
+    int     pulse;
+    int     pulses_before;
+    bit     ok;
+
+    // Pick the request edge
+    plan_request(offset, start_delay, request_at, pulse);
     start_edge[channel] = pulse - start_delay;
     pulses_before = pulses_of(channel, EVENT_GMP);
 
     // Raise the request one edge ahead
-    #((request_at - reg_step_ps - 300 - now_ps) / 1000.0);
-    registers.start(channel_address(channel, EVENTS), write, data);
+    raise_at(request_at, channel_address(channel, register_offset), write, data);
     registers.finish(value, ok);
     while (core_edge < pulse + 2)
       @(negedge clk_core);
@@ -1987,6 +2034,368 @@
     wait_traffic_end();
   endtask
 
+  // CTRL.CLEAR against EVENTS
+
+  // Find the register node of a channel from aimed reads, by halving the span between offset 0, which a read must
+  // show, and the last offset, which it must leave out. The node is kept with its phase window.
+  task automatic find_node(int channel);
+    logic [31:0] value;
+    int          actual;
+    int          ack_offset;
+    int          last;
+    int          low;
+    int          high;
+    int          middle;
+    int          held;
+    bit          steady;
+
+    node_of[channel] = -1;
+    measure_start_delay(channel);
+    for (int window = 0; window < 3; window++) begin
+      window_low_ps = core_step_ps * (2 + 3 * window) / 10;
+      window_high_ps = window_low_ps + core_step_ps / 25;
+
+      // Time one aimed read. The driver sees reg_ack one clk_reg edge after it rises.
+      registers.write(channel_address(channel, EVENTS), 32'h1 << EVENT_GMP);
+      aimed_access(channel, 0, 32'h0, 0, value, actual);
+      ack_offset = int'((longint'((registers.ack_time - reg_period_ns) * 1000.0) - request_ps + request_phase_ps) / core_step_ps);
+      last = ack_offset + 2 < 127 ? ack_offset + 2 : 127;
+
+      // Halve the span
+      read_probe(channel, 0, held);
+      if (held != 1)
+        fail($sformatf("channel %0d: a read left out a GMP pulse sampled before the edge that sampled its request", channel));
+      read_probe(channel, last, held);
+      if (held != 0)
+        fail($sformatf("channel %0d: a read showed a GMP pulse of a cycle after the edge at which reg_ack rose", channel));
+      low = 0;
+      high = last;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        read_probe(channel, middle, held);
+        if (held == 1)
+          low = middle;
+        else
+          high = middle;
+      end
+
+      // Repeat around the node
+      steady = 1;
+      for (int i = 0; i < 2; i++) begin
+        read_probe(channel, high - 1, held);
+        steady &= held == 1;
+        read_probe(channel, high, held);
+        steady &= held == 0;
+      end
+      note($sformatf("channel %0d: phase window %0d to %0d ps, reads show a GMP pulse up to offset %0d and leave it out from %0d, reg_ack rises after offset %0d%s",
+                     channel, window_low_ps, window_high_ps, high - 1, high, ack_offset, steady ? string'("") : string'(", not steady")));
+      if (steady) begin
+        node_of[channel] = high;
+        node_low_ps[channel] = window_low_ps;
+        node_high_ps[channel] = window_high_ps;
+        return;
+      end
+    end
+    fail($sformatf("channel %0d: no phase window gave steady reads", channel));
+  endtask
+
+  // Clear GMP, write CTRL.CLEAR with the pulse at an offset, then read back. Kept is 1 when GMP stayed set.
+  task automatic clear_probe(int channel, int offset, output int kept);
+    logic [31:0] value;
+    int          actual;
+    kept = -1;
+    for (int attempt = 0; attempt < 3 && kept < 0; attempt++) begin
+      registers.write(channel_address(channel, EVENTS), 32'h1 << EVENT_GMP);
+      aimed_access(channel, 1, 32'h3, offset, value, actual, CTRL);
+      read_events(channel, value);
+      if (actual == offset)
+        kept = value[EVENT_GMP];
+    end
+    clear_counts_of(channel);
+    if (kept < 0)
+      fail($sformatf("channel %0d: no aimed CTRL.CLEAR reached offset %0d", channel, offset));
+    else if (value !== (32'(kept) << EVENT_GMP))
+      fail($sformatf("channel %0d: EVENTS 0x%08h after an aimed CTRL.CLEAR, only GMP can be set", channel, value));
+  endtask
+
+  // Aim CTRL.CLEAR at lone GMP pulses around the node. A pulse sampled before the node edge is cleared, and one
+  // sampled at the node edge or later stays set.
+  task automatic aim_clear_at_node(int channel, output int coincidences);
+    int wanted [5];
+    int offsets [5];
+    int repeats [5];
+    int outcome;
+
+    coincidences = 0;
+    find_node(channel);
+    if (node_of[channel] < 1) begin
+      single_starts[channel] = 0;
+      return;
+    end
+    window_low_ps = node_low_ps[channel];
+    window_high_ps = node_high_ps[channel];
+    offsets = '{0, node_of[channel] - 1, node_of[channel], node_of[channel] + 1, node_of[channel] + 16};
+    wanted = '{0, 0, 1, 1, 1};
+    repeats = '{1, 2, 4, 1, 1};
+    foreach (offsets[i])
+      for (int r = 0; r < repeats[i]; r++) begin
+        clear_probe(channel, offsets[i], outcome);
+        if (outcome >= 0 && outcome != wanted[i])
+          fail($sformatf("channel %0d: CTRL.CLEAR with a GMP pulse at offset %0d (node %0d) %s it", channel, offsets[i],
+                         node_of[channel], outcome ? string'("left") : string'("cleared")));
+        if (outcome == 1 && offsets[i] == node_of[channel])
+          coincidences++;
+      end
+    note($sformatf("channel %0d: register node at offset %0d, %0d of 4 CTRL.CLEAR writes in the cycle of a GMP pulse kept it, and those one cycle earlier cleared it",
+                   channel, node_of[channel], coincidences));
+    single_starts[channel] = 0;
+  endtask
+
+  // Stop the traffic and reset the core, so that the next pass starts from the state of the first
+  task automatic stop_traffic();
+    compare_enabled = 0;
+    traffic_start = -1;
+    core_reset_pulse(10);
+  endtask
+
+  // Bits of a channel pulsed between two lines of a survey or replay
+  function automatic logic [7:0] pulsed_between(int record, int channel, int first, int last);
+    logic [7:0] bits;
+    int         count;
+    bits = 8'h0;
+    for (int k = 0; k < EVENT_BITS; k++) begin
+      count = pulse_total[record][channel][k] < RECORDED ? pulse_total[record][channel][k] : RECORDED;
+      for (int i = 0; i < count; i++)
+        if (pulse_lines[record][channel][k][i] >= first && pulse_lines[record][channel][k][i] <= last)
+          bits[k] = 1'b1;
+    end
+    return bits;
+  endfunction
+
+  // Survey the errors case, turned by three channels, from a core reset up to a line. Slice 1 then carries FLAG,
+  // HEADER, TYPE, FCS and LOCK, and slice 2 TYPE and SEQ.
+  task automatic survey_case(int last_line);
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < EVENT_BITS; k++)
+        pulse_total[0][c][k] = 0;
+    stream_shift = 3;
+    load_case("errors");
+    apply_config();
+    recording = 0;
+    start_traffic();
+    wait_line(last_line);
+    recording = -1;
+    for (int c = 1; c <= 2; c++)
+      note($sformatf("channel %0d: survey to line %0d, FLAG %0d HEADER %0d TYPE %0d SEQ %0d FCS %0d GMP %0d LOCK %0d STORE %0d pulses",
+                     c, last_line, pulse_total[0][c][EVENT_FLAG], pulse_total[0][c][EVENT_HEADER], pulse_total[0][c][EVENT_TYPE],
+                     pulse_total[0][c][EVENT_SEQ], pulse_total[0][c][EVENT_FCS], pulse_total[0][c][EVENT_GMP],
+                     pulse_total[0][c][EVENT_LOCK], pulse_total[0][c][EVENT_STORE]));
+    stop_traffic();
+  endtask
+
+  // Pick the first surveyed pulse of a bit in the mask after which the channel stays quiet for the span, and before
+  // which another bit was raised. Returns its line, or -1.
+  function automatic int pick_pulse(int channel, logic [7:0] mask, int span, int last_line);
+    int best;
+    int line;
+    int count;
+    best = -1;
+    for (int k = 0; k < EVENT_BITS; k++) begin
+      if (!mask[k])
+        continue;
+      count = pulse_total[0][channel][k] < RECORDED ? pulse_total[0][channel][k] : RECORDED;
+      for (int i = 0; i < count; i++) begin
+        line = pulse_lines[0][channel][k][i];
+        if ((best >= 0 && line >= best) || line + span > last_line)
+          break;
+        if (pulsed_between(0, channel, line + 1, line + span) == 8'h0 &&
+            (pulsed_between(0, channel, 0, line - 1) & ~pulsed_between(0, channel, line, line)) != 8'h0) begin
+          best = line;
+          break;
+        end
+      end
+    end
+    return best;
+  endfunction
+
+  // Replay the surveyed case, started so that its pulse at the line is sampled the offset after the last core edge
+  // before the edge that samples a CTRL.CLEAR, then read EVENTS. Late gives the bits pulsed after that line up to the
+  // read's acknowledge. Made is 0 when the request missed its edge.
+  task automatic replay_clear(int channel, int line, int offset, output logic [7:0] after, output logic [7:0] late,
+                              output bit made);
+    logic [31:0] value;
+    longint      request_at;
+    int          pulse;
+    int          read_line;
+    bit          ok;
+
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < EVENT_BITS; k++)
+        pulse_total[1][c][k] = 0;
+    stream_shift = 3;
+    load_case("errors");
+    apply_config();
+
+    // Start the traffic so that the pulse lands on the planned edge
+    window_low_ps = node_low_ps[channel];
+    window_high_ps = node_high_ps[channel];
+    plan_request(offset, line, request_at, pulse);
+    recording = 1;
+    traffic_start = pulse - line;
+    compare_enabled = 1;
+    raise_at(request_at, channel_address(channel, CTRL), 1, 32'h3);
+    registers.finish(value, ok);
+    made = ok && request_ps == request_at;
+    read_events(channel, value);
+    read_line = core_edge - traffic_start;
+    recording = -1;
+    after = value[7:0];
+    late = pulsed_between(1, channel, line + 1, read_line);
+
+    // Hold the replay to the survey up to the read
+    for (int k = 0; k < EVENT_BITS; k++)
+      for (int i = 0; i < RECORDED && i < pulse_total[1][channel][k]; i++)
+        if (pulse_lines[1][channel][k][i] <= read_line &&
+            (i >= pulse_total[0][channel][k] || pulse_lines[0][channel][k][i] != pulse_lines[1][channel][k][i]))
+          fail($sformatf("channel %0d: %s pulse %0d of the replay at line %0d, the survey had it at line %0d", channel,
+                         event_name(k), i, pulse_lines[1][channel][k][i], i < pulse_total[0][channel][k] ? pulse_lines[0][channel][k][i] : -1));
+    if (!made)
+      note($sformatf("channel %0d: replayed CTRL.CLEAR missed its plan (request at %0d ps for %0d ps)", channel, request_ps, request_at));
+    stop_traffic();
+  endtask
+
+  // Aim CTRL.CLEAR at a surveyed pulse of a bit in the mask, then at the edge after it. The bits pulsed at the node
+  // edge stay set and every other bit is cleared, and a pulse one edge before the node is cleared with the rest.
+  task automatic aim_clear_at_pulse(int channel, logic [7:0] mask, int last_line, output logic [7:0] kept);
+    logic [7:0] at_line;
+    logic [7:0] earlier;
+    logic [7:0] after;
+    logic [7:0] late;
+    logic [7:0] wanted;
+    int         line;
+    bit         made;
+
+    kept = 8'h0;
+    line = pick_pulse(channel, mask, 200, last_line);
+    if (line < 0) begin
+      fail($sformatf("channel %0d: the survey gave no pulse of 0x%02h with 200 quiet lines after it", channel, mask));
+      return;
+    end
+    at_line = pulsed_between(0, channel, line, line);
+    earlier = pulsed_between(0, channel, 0, line - 1);
+    note($sformatf("channel %0d: aiming at line %0d, which pulses 0x%02h after 0x%02h", channel, line, at_line, earlier));
+
+    for (int delta = 0; delta >= -1; delta--) begin
+      made = 0;
+      for (int attempt = 0; attempt < 2 && !made; attempt++)
+        replay_clear(channel, line, node_of[channel] + delta, after, late, made);
+      if (!made) begin
+        fail($sformatf("channel %0d: no replayed CTRL.CLEAR reached its edge", channel));
+        continue;
+      end
+      if ((late & at_line) != 8'h0)
+        fail($sformatf("channel %0d: bits 0x%02h pulsed again before the read, so the replay shows nothing", channel, late & at_line));
+      wanted = delta == 0 ? at_line : 8'h0;
+      if (((after ^ wanted) & ~late) != 8'h0)
+        fail($sformatf("channel %0d: EVENTS 0x%02h after CTRL.CLEAR with the pulses of line %0d at offset %0d (node %0d), expected 0x%02h",
+                       channel, after, line, node_of[channel] + delta, node_of[channel], wanted));
+      if (delta == 0)
+        kept = after & at_line;
+      note($sformatf("channel %0d: CTRL.CLEAR at offset %0d from the pulses of line %0d left EVENTS 0x%02h, 0x%02h pulsed later",
+                     channel, node_of[channel] + delta, line, after, late));
+    end
+  endtask
+
+  // Aimed CTRL.CLEAR on slices 1 and 2: lone GMP pulses, then pulses of the errors case replayed from a core reset
+  task automatic run_events_clear();
+    logic [7:0] kept [3];
+    int         made;
+    int         coincidences;
+
+    for (int c = 0; c < 4; c++)
+      events_whole[c] = 0;
+    if (channels_built < 3) begin
+      fail($sformatf("aimed CTRL.CLEAR needs slices 1 and 2, %0d channels built", channels_built));
+      return;
+    end
+    traffic_start = -1;
+
+    // Lone GMP pulses
+    coincidences = 0;
+    for (int c = 1; c <= 2; c++) begin
+      aim_clear_at_node(c, made);
+      coincidences += made;
+    end
+    if (coincidences == 0)
+      fail("no CTRL.CLEAR was made in the cycle of a GMP pulse");
+
+    // Case pulses of other bits, FCS, LOCK, FLAG or HEADER on slice 1 and TYPE or SEQ on slice 2
+    core_reset_pulse(10);
+    survey_case(4100);
+    aim_clear_at_pulse(1, (8'h1 << EVENT_FLAG) | (8'h1 << EVENT_HEADER) | (8'h1 << EVENT_FCS) | (8'h1 << EVENT_LOCK), 4100,
+                       kept[1]);
+    aim_clear_at_pulse(2, (8'h1 << EVENT_TYPE) | (8'h1 << EVENT_SEQ), 4100, kept[2]);
+    note($sformatf("CTRL.CLEAR kept GMP in the cycle of its pulse %0d times, and bits 0x%02h on slice 1 and 0x%02h on slice 2",
+                   coincidences, kept[1], kept[2]));
+  endtask
+
+  // Write CTRL with CLEAR at 0, which must leave EVENTS, then with CLEAR at 1, which must clear it, on every channel
+  // at the end of a sequence. Half the channels are disabled for both writes, and the halves swap every second
+  // sequence. A pulse between the reads leaves the check to the scoreboard.
+  task automatic check_clear_end();
+    logic [31:0] previous;
+    logic [31:0] value;
+    int          pulses [8];
+    bit          disable_first;
+    bit          moved;
+
+    for (int c = 0; c < channels_built; c++) begin
+      disable_first = ((c + clear_checks / 2) % 2) == 1;
+      for (int k = 0; k < EVENT_BITS; k++)
+        pulses[k] = pulses_of(c, k);
+      read_events(c, previous);
+      registers.write(channel_address(c, CTRL), disable_first ? 32'hffff_fffc : 32'hffff_fffd);
+      read_events(c, value);
+      moved = 0;
+      for (int k = 0; k < EVENT_BITS; k++)
+        moved |= pulses_of(c, k) != pulses[k];
+      if (!moved && value !== previous)
+        fail($sformatf("channel %0d: EVENTS 0x%02h after a CTRL write with CLEAR at 0%s, 0x%02h before", c, value,
+                       disable_first ? string'(" and ENABLE at 0") : string'(""), previous));
+      registers.write(channel_address(c, CTRL), disable_first ? 32'h2 : 32'h3);
+      read_events(c, value);
+      for (int k = 0; k < EVENT_BITS; k++)
+        moved |= pulses_of(c, k) != pulses[k];
+      if (!moved && value !== 32'h0)
+        fail($sformatf("channel %0d: EVENTS 0x%08h after CTRL.CLEAR%s, 0x%02h before", c, value,
+                       disable_first ? string'(" while disabled") : string'(""), previous));
+      if (disable_first)
+        registers.write(channel_address(c, CTRL), 32'h1);
+      clear_counts_of(c);
+      if (!moved)
+        cleared_bits[c] |= previous[7:0];
+      note($sformatf("channel %0d: CTRL.CLEAR%s cleared EVENTS 0x%02h%s", c, disable_first ? string'(" while disabled") : string'(""),
+                     previous[7:0], moved ? string'(", with pulses between the reads") : string'("")));
+    end
+    clear_checks++;
+  endtask
+
+  // Bits that the run must have cleared by CTRL.CLEAR on every channel: the errors case on each slice, and the
+  // store restarts
+  task automatic check_clear_coverage();
+    logic [7:0] wanted;
+    case (test)
+      "errors": wanted = 8'h7f;
+      "store":  wanted = 8'h80;
+      default:  wanted = 8'h00;
+    endcase
+    for (int c = 0; c < channels_built; c++) begin
+      if ((cleared_bits[c] & wanted) != wanted)
+        fail($sformatf("channel %0d: CTRL.CLEAR met bits 0x%02h over the run, expected at least 0x%02h", c, cleared_bits[c], wanted));
+      note($sformatf("channel %0d: CTRL.CLEAR met bits 0x%02h over the run", c, cleared_bits[c]));
+    end
+  endtask
+
   task automatic events_final();
     for (int c = 0; c < channels_built; c++) begin
       read_final_counters(c);
@@ -2013,7 +2422,7 @@
     void'($urandom(seed));
     note($sformatf("test %s, core period %0.3f ns", test, period_ns));
 
-    // Choose the sequences of the run. Counters, disable and reg_reset also run one EVENTS sequence each. Errors
+    // Choose the sequences of the run. Counters and reg_reset also run one EVENTS sequence each, and disable two. Errors
     // runs its case once on each channel's own stream, then turned by one, two and three channels, so that every
     // slice meets every fault of the case.
     case (test)
@@ -2038,6 +2447,7 @@
       "disable": begin
         sequences.push_back("disable");
         sequences.push_back("events_race");
+        sequences.push_back("events_clear");
       end
       "reg_reset": begin
         sequences.push_back("reg_reset");
@@ -2049,7 +2459,7 @@
         sequences.push_back("errors_shift2");
         sequences.push_back("errors_shift3");
       end
-      "workload", "gmp", "row", "store", "core_reset", "events", "events_race", "events_reset":
+      "workload", "gmp", "row", "store", "core_reset", "events", "events_race", "events_reset", "events_clear":
         sequences.push_back(test);
       default:
         fail($sformatf("unknown test %s", test));
@@ -2085,11 +2495,12 @@
         "events":       run_events();
         "events_race":  run_events_race();
         "events_reset": run_events_reset();
+        "events_clear": run_events_clear();
         default:        run_plain(sequences[i]);
       endcase
       case (sequences[i])
-        "events_race", "events_reset": events_final();
-        default:                       check_case_end();
+        "events_race", "events_reset", "events_clear": events_final();
+        default:                                       check_case_end();
       endcase
       case (sequences[i])
         "store":      store_final();
@@ -2098,8 +2509,10 @@
         "workload":   report_rate();
         default:      ;
       endcase
+      check_clear_end();
       report_events();
     end
+    check_clear_coverage();
     finish_run();
   end
 
@@ -2148,6 +2561,7 @@
   // Tallies
   int         reads_checked = 0;
   int         clear_writes [4] = '{0, 0, 0, 0};
+  int         ctrl_clears [4] = '{0, 0, 0, 0};
   int         writes_met [4] = '{0, 0, 0, 0};
 
   // Access in progress at the register port
@@ -2172,6 +2586,13 @@
     return -1;
   endfunction
 
+  function automatic int clear_channel(logic [15:0] address, logic [31:0] data);
+    for (int c = 0; c < 4; c++)
+      if (address == channel_address(c, CTRL) && data[1])
+        return c;
+    return -1;
+  endfunction
+
   function automatic bit counter_or_clear(logic [15:0] address, logic [31:0] data, output int channel);
     channel = int'(address[15:12]) - 1;
     if (channel < 0 || channel > 3)
@@ -2291,6 +2712,13 @@
         if (reg_wdata[7:0] != 8'h0)
           clear_writes[channel]++;
       end
+
+      // CTRL.CLEAR clears every bit, like a write of ones to EVENTS
+      channel = clear_channel(reg_addr, reg_wdata);
+      if (reg_we && channel >= 0) begin
+        clear_open[channel] = 8'hff;
+        ctrl_clears[channel]++;
+      end
       if (reg_we && counter_or_clear(reg_addr, reg_wdata, channel))
         counters_touched[channel] = 1;
     end
