diff --git a/design.json b/design.json
index a07f43a..e5f8ec7 100644
--- a/design.json
+++ b/design.json
@@ -37,7 +37,8 @@
       "+test=backpressure",
       "+test=reset",
       "+test=ready_reset",
-      "+test=directed"
+      "+test=directed",
+      "+test=flood_window"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/crystal_model.py b/model/crystal_model.py
index afd9f02..0630baa 100644
--- a/model/crystal_model.py
+++ b/model/crystal_model.py
@@ -23,7 +23,7 @@ KIND_FIRST = 1
 KIND_SECOND = 2
 KIND_RESPONSE = 3
 
-REGISTER_MASKS = (0x00FF0FFF, 0xFFFFFFFF)
+REGISTER_MASKS = (0x80FF0FFF, 0xFFFFFFFF)
 REGISTER_RESET = (0x00800FFF, 0xFFFF0000)
 
 MASK64 = (1 << 64) - 1
@@ -164,6 +164,10 @@ def flood_increment(word, x):
     return (word & ~(0xFFFF << position) & MASK64) | ((count + 1) << position)
 
 
+def flood_counts(registers, record):
+    return not field(registers[0], 31, 31) or record["window"] == 1
+
+
 # event processing
 
 def scan(tables, block, energies, peak, doi_threshold):
@@ -270,9 +274,10 @@ class CrystalProcessor:
             return pack_zero_record(block, timestamp)
 
         record = process_event(energies, block, self.registers[block], self.tables)
-        x, y = anger_bins(energies)
-        address = flood_address(x, y)
-        self.flood[block][address] = flood_increment(self.flood[block][address], x)
+        if flood_counts(self.registers[block], record):
+            x, y = anger_bins(energies)
+            address = flood_address(x, y)
+            self.flood[block][address] = flood_increment(self.flood[block][address], x)
         return pack_record(block, timestamp, record)
 
     def configure(self, packet):
diff --git a/model/make_cases.py b/model/make_cases.py
index 60c8ad3..7d67b13 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -773,7 +773,254 @@ def directed(light):
     return run
 
 
-RUNS = [workload, idle, quarter, latency, double, config, flood, backpressure, reset, ready_reset, directed]
+# flood energy gate
+
+FLOOD_WINDOW = 1 << 31
+GATE_LOW = 3400
+GATE_HIGH = 4400
+
+
+def gate_thresholds(block, flood_window):
+    return (FLOOD_WINDOW if flood_window else 0) | (0xFF << 16) | (250 + 50 * block)
+
+
+def gate_registers(run, block, flood_window, low=GATE_LOW, high=GATE_HIGH):
+    run.write_register(block, 0, gate_thresholds(block, flood_window))
+    run.write_register(block, 1, (high << 16) | low)
+
+
+def class_zero(run, block, energies, scatter=0):
+    record = process_event(energies, block, run.model.registers[block], run.model.tables)
+    return record["scatter"] == scatter and set(record["classes"]) == {0}
+
+
+def gate_single(run, block, energy):
+    while True:
+        energies = run.light.single(run.rng, block, energy=energy, class_bit=0)
+        if class_zero(run, block, energies):
+            return energies
+
+
+def gate_double(run, block, energy, first=None, second=None):
+    while True:
+        energies = run.light.double(run.rng, block, first=first, second=second, energy=energy)
+        if class_zero(run, block, energies, scatter=1):
+            return energies
+
+
+def scaled(energies, factor):
+    return [min(4095, round(e * factor)) for e in energies]
+
+
+# an event in the window and events outside it on the same counter, or on
+# other counters of the same word
+def gate_hits(run, block, outside, same_counter=True):
+    while True:
+        inside = gate_single(run, block, 3900)
+        if same_counter:
+            others = [scaled(inside, energy / sum(inside)) for energy in outside]
+        else:
+            others = [gate_single(run, block, energy) for energy in outside]
+        bins = [anger_bins(energies) for energies in others]
+        if same_counter and any(other != anger_bins(inside) for other in bins):
+            continue
+        if not same_counter and any(other[0] == anger_bins(inside)[0] for other in bins):
+            continue
+        if all(flood_address(*other) == flood_address(*anger_bins(inside)) for other in bins) and \
+                all(class_zero(run, block, energies) for energies in others):
+            return [inside] + others
+
+
+def counter_word(energies):
+    x, y = anger_bins(energies)
+    return flood_address(x, y), (x % 4) // 2
+
+
+def read_counter(run, block, energies):
+    word, half = counter_word(energies)
+    run.read_flood(block, word, half)
+
+
+def read_both_halves(run, block, energies):
+    run.read_word(flood_key(block, counter_word(energies)[0]))
+
+
+def gate_traffic(run, blocks, count, change_rate):
+    for _ in range(count):
+        block = run.rng.choice(blocks)
+        draw = run.rng.random()
+        if draw < 0.03:
+            run.zero(block)
+        elif draw < 0.25:
+            run.event(block, gate_double(run, block, run.rng.gauss(3900, 400)))
+        else:
+            run.event(block, gate_single(run, block, run.rng.uniform(2600, 4800)))
+        if run.rng.random() < change_rate:
+            block = run.rng.choice(blocks)
+            choice = run.rng.randrange(3)
+            if choice == 0:
+                run.write_register(block, 0, gate_thresholds(block, run.rng.randrange(2)))
+            elif choice == 1:
+                low = run.rng.randint(2800, 4000)
+                high = run.rng.randint(3400, 4600)
+                run.write_register(block, 1, (high << 16) | low)
+            else:
+                run.read_register(block, 0)
+
+
+def flood_window(light):
+    run = Run("flood_window", 112, light)
+    blocks = [0, 1, 2, 3]
+
+    # set-up, taken as complete before the first cut
+    for block in blocks:
+        gate_registers(run, block, 0)
+        run.load_tables(block, classes=(0,))
+        run.clear_flood(block)
+    run.settle()
+    run.written = []
+
+    # read-back of the bit with the other fields
+    for block in blocks:
+        run.read_register(block, 0)
+    for data in (0x8000_0000, 0xFFFF_FFFF, 0x7FFF_FFFF, 0x80FF_012C):
+        run.write_register(1, 0, data)
+        run.read_register(1, 0)
+        run.read_register(0, 0)
+    run.config(OP_REGISTER_WRITE, block=2, word=0, data=0x0000_0000_80FF_0190)
+    run.read_register(2, 0)
+    run.config(OP_REGISTER_WRITE, block=3, word=0, data=0x8000_0000_00FF_01C2)
+    run.read_register(3, 0)
+    for block in blocks:
+        run.read_register(block, 0)
+
+    # window edges in every block, with the bit set and clear
+    for block in blocks:
+        energies = gate_single(run, block, 3900)
+        total = sum(energies)
+        for bit in (1, 0):
+            gate_registers(run, block, bit)
+            for low, high in ((total + 1, 0xFFFF), (total, 0xFFFF), (0, total), (0, total - 1), (total, total),
+                              (total + 1, total - 1), (total + 1, total), (total, total - 1), (GATE_HIGH, GATE_LOW)):
+                run.write_register(block, 1, (high << 16) | low)
+                run.event(block, energies)
+                read_counter(run, block, energies)
+            run.read_register(block, 0)
+
+    # two-crystal events, decided by the whole event's energy
+    for block, (first, second) in ((1, (9, 54)), (2, (0, 63))):
+        energies = gate_double(run, block, 3900, first=first, second=second)
+        record = process_event(energies, block, run.model.registers[block], run.model.tables)
+        total = record["energy"]
+        parts = sorted((record["reported_energy"], record["other_energy"]))
+        gate_registers(run, block, 1)
+        for low, high in ((total, total), (total + 1, 0xFFFF), (0, total - 1), (0, total), (parts[1], parts[1]),
+                          (parts[0], parts[0]), (parts[0], parts[1]), (parts[1], total - 1), (parts[0], total)):
+            run.write_register(block, 1, (high << 16) | low)
+            run.event(block, energies)
+            read_counter(run, block, energies)
+        gate_registers(run, block, 0, low=total + 1)
+        run.event(block, energies)
+        read_counter(run, block, energies)
+
+    # back-to-back hits on one word, gated out and counted in every order;
+    # the register read before each group drains the datapath, so that the
+    # group's increments come three cycles apart
+    block = 2
+    gate_registers(run, block, 1)
+    inside, below, above = gate_hits(run, block, (2300, 4700))
+    neighbour_inside, neighbour_below = gate_hits(run, block, (2300,), same_counter=False)
+    groups = [
+        (inside, below), (below, inside), (inside, below, inside), (below, inside, below),
+        (inside, inside, below, inside), (below, below, inside, inside), (inside, below, below, inside),
+        (inside, above, inside), (above, inside, above), (inside, inside, above, above, inside),
+        (neighbour_inside, neighbour_below, neighbour_inside), (neighbour_below, neighbour_inside),
+        (neighbour_inside, neighbour_below),
+    ]
+    for group in groups:
+        run.read_register(block, 0)
+        for energies in group:
+            run.event(block, energies)
+        read_both_halves(run, block, group[0])
+
+    # the same with the bit clear, every hit counted
+    gate_registers(run, block, 0)
+    for group in groups[:4]:
+        run.read_register(block, 1)
+        for energies in group:
+            run.event(block, energies)
+        read_both_halves(run, block, group[0])
+
+    # blocks in turn with different bits and windows, so that each decision
+    # must take the loading event's own block
+    settings = {0: (1, GATE_LOW, GATE_HIGH), 1: (0, GATE_LOW, GATE_HIGH), 2: (1, 0, 3000), 3: (1, GATE_LOW, GATE_HIGH)}
+    for block, (bit, low, high) in settings.items():
+        gate_registers(run, block, bit, low=low, high=high)
+    pairs = {block: gate_hits(run, block, (2300,)) for block in blocks}
+    order = [(0, 1), (1, 0), (0, 0), (1, 1), (2, 1), (3, 0), (2, 0), (3, 1), (0, 1), (2, 0), (1, 1), (3, 1)]
+    for _ in range(2):
+        run.read_register(0, 1)
+        for block, choice in order:
+            run.event(block, pairs[block][choice])
+        for block in blocks:
+            read_both_halves(run, block, pairs[block][0])
+
+    # register writes between events, each event taking the registers before it
+    block = 3
+    inside, below = pairs[block]
+    for reads in (True, False):
+        gate_registers(run, block, 0)
+        steps = [(0, gate_thresholds(block, 0)), (0, gate_thresholds(block, 1)), (0, gate_thresholds(block, 0)),
+                 (0, gate_thresholds(block, 1)), (1, (GATE_HIGH << 16) | 2000), (1, (GATE_HIGH << 16) | GATE_LOW),
+                 (0, gate_thresholds(block, 0)), (1, (2000 << 16) | GATE_LOW), (0, gate_thresholds(block, 1))]
+        for index, data in steps:
+            run.write_register(block, index, data)
+            run.event(block, below)
+            run.event(block, inside)
+            if reads:
+                read_both_halves(run, block, inside)
+        read_both_halves(run, block, inside)
+
+    # zero-sum events with the window open down to zero
+    for block in blocks:
+        gate_registers(run, block, 1, low=0, high=0xFFFF)
+        run.zero(block)
+    run.read_register(0, 0)
+
+    # random traffic and register changes
+    for block in blocks:
+        gate_registers(run, block, block % 2)
+    gate_traffic(run, blocks, 90, 0.2)
+    run.final_reads(blocks)
+
+    # reset in mid-traffic with the bit set, then the bit at its reset value
+    # under a narrow window
+    for cut in range(2):
+        for block in blocks:
+            gate_registers(run, block, 1, low=3700, high=4100)
+        gate_traffic(run, blocks, 24, 0)
+
+        run.reset()
+        for block in blocks:
+            run.read_register(block, 0)
+            run.read_register(block, 1)
+            run.clear_flood(block)
+            run.write_register(block, 1, (4100 << 16) | 3700)
+        for _ in range(20):
+            block = run.rng.choice(blocks)
+            run.event(block, gate_single(run, block, run.rng.choice((2600, 3900, 4700))))
+        run.final_reads(blocks, extra=1)
+        for block in blocks:
+            run.read_register(block, 0)
+        for block in blocks:
+            gate_registers(run, block, int(block == 1 + cut), low=3700, high=4100)
+        gate_traffic(run, blocks, 20, 0.1)
+        run.final_reads(blocks, extra=1)
+    return run
+
+
+RUNS = [workload, idle, quarter, latency, double, config, flood, backpressure, reset, ready_reset, directed,
+        flood_window]
 
 
 def main():
diff --git a/model/test_model.py b/model/test_model.py
index 820b755..272f727 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,7 +1,7 @@
 import pytest
 
 from crystal_model import (
-    CrystalProcessor, anger_bins, config_packet, event_packet, fine_doi, flood_increment,
+    CrystalProcessor, anger_bins, config_packet, event_packet, fine_doi, flood_address, flood_increment,
     likelihood_search, mantissas, peak_channel, process_event, second_peak, shift_of, split,
 )
 
@@ -218,7 +218,7 @@ def test_register_reset_values_and_masks():
     assert processor.push(config_packet(1, tag=0xA5, block=3, ram=2, half=1, word=1)) == [0xC1A5_E801_FFFF_0000]
     assert processor.push(config_packet(1, block=0, word=0))[0] & 0xFFFFFFFF == 0x0080_0FFF
     assert processor.push(config_packet(0, tag=1, block=1, word=0, data=0xFFFF_FFFF_FFFF_FFFF)) == [0xC001_4000_0000_0000]
-    assert processor.push(config_packet(1, block=1, word=0))[0] & 0xFFFFFFFF == 0x00FF_0FFF
+    assert processor.push(config_packet(1, block=1, word=0))[0] & 0xFFFFFFFF == 0x80FF_0FFF
 
 
 def test_reset_restores_registers_and_keeps_memories():
@@ -266,3 +266,117 @@ def test_window_uses_event_energy():
     assert process_event(SPLIT, 0, registers(250, 45, total, total), tables)["window"] == 1
     assert process_event(SPLIT, 0, registers(250, 45, total + 1, 0xFFFF), tables)["window"] == 0
     assert process_event(SPLIT, 0, registers(250, 45, 0, total - 1), tables)["window"] == 0
+
+
+# flood energy gate
+
+def counter(processor, block, energies):
+    x, y = anger_bins(energies)
+    return (processor.flood[block][flood_address(x, y)] >> (16 * (x % 4))) & 0xFFFF
+
+
+def gated_processor(block, flood_window, low, high):
+    processor = loaded_processor()
+    processor.push(config_packet(0, block=block, word=0, data=(flood_window << 31) | (45 << 16) | 250))
+    processor.push(config_packet(0, block=block, word=1, data=(high << 16) | low))
+    return processor
+
+
+def register_zero(processor, block):
+    return processor.push(config_packet(1, block=block, word=0))[0] & 0xFFFFFFFF
+
+
+def test_flood_window_write_and_read_back():
+    processor = CrystalProcessor()
+    assert register_zero(processor, 2) == 0x0080_0FFF
+    processor.push(config_packet(0, block=2, word=0, data=0x8070_012C))
+    assert register_zero(processor, 2) == 0x8070_012C
+    assert register_zero(processor, 1) == 0x0080_0FFF
+    processor.push(config_packet(0, block=2, word=0, data=0x7FFF_FFFF))
+    assert register_zero(processor, 2) == 0x00FF_0FFF
+    processor.push(config_packet(0, block=2, word=0, data=0xFFFF_FFFF_8000_0000))
+    assert register_zero(processor, 2) == 0x8000_0000
+
+
+def test_reset_clears_flood_window():
+    total = sum(SHOULDER)
+    processor = gated_processor(1, 1, total + 1, 0xFFFF)
+    processor.push(event_packet(1, 0, SHOULDER))
+    assert counter(processor, 1, SHOULDER) == 0
+    processor.reset()
+    assert register_zero(processor, 1) == 0x0080_0FFF
+    processor.push(config_packet(0, block=1, word=1, data=(0xFFFF << 16) | (total + 1)))
+    processor.push(event_packet(1, 0, SHOULDER))
+    assert counter(processor, 1, SHOULDER) == 1
+
+
+@pytest.mark.parametrize("low, high, counted", [
+    (2551, 0xFFFF, 0),
+    (2550, 0xFFFF, 1),
+    (0, 2550, 1),
+    (0, 2549, 0),
+    (2550, 2550, 1),
+    (2551, 2549, 0),
+    (2551, 2550, 0),
+    (2550, 2549, 0),
+    (4400, 2000, 0),
+])
+def test_flood_window_edges(low, high, counted):
+    assert sum(SHOULDER) == 2550
+    for flood_window, expected in ((1, counted), (0, 1)):
+        processor = gated_processor(3, flood_window, low, high)
+        beats = processor.push(event_packet(3, 0, SHOULDER))
+        assert (beats[0] >> 49) & 1 == (low <= 2550 <= high)
+        assert counter(processor, 3, SHOULDER) == expected
+
+
+def test_record_does_not_depend_on_flood_window():
+    beats = [gated_processor(0, bit, 3000, 4000).push(event_packet(0, 9, SPLIT)) for bit in (0, 1)]
+    assert beats[0] == beats[1]
+
+
+@pytest.mark.parametrize("low, high, counted", [
+    (4500, 4500, 1),
+    (4501, 0xFFFF, 0),
+    (0, 4499, 0),
+    (2400, 2400, 0),
+    (2100, 2400, 0),
+    (2100, 4499, 0),
+])
+def test_two_crystal_event_gated_by_event_energy(low, high, counted):
+    processor = gated_processor(0, 1, low, high)
+    beats = processor.push(event_packet(0, 0, SPLIT))
+    assert (beats[0] >> 50) & 1 == 1
+    assert (beats[1] >> 16) & 0xFFFF == 2400
+    assert counter(processor, 0, SPLIT) == counted
+
+
+def test_zero_sum_never_counts():
+    for flood_window in (0, 1):
+        processor = gated_processor(2, flood_window, 0, 0xFFFF)
+        processor.push(event_packet(2, 0, [0] * 16))
+        assert processor.flood[2] == [0] * 256
+
+
+def test_flood_window_is_per_block():
+    total = sum(SHOULDER)
+    processor = gated_processor(0, 1, total + 1, 0xFFFF)
+    processor.push(config_packet(0, block=1, word=1, data=(0xFFFF << 16) | (total + 1)))
+    for block in (0, 1):
+        processor.push(event_packet(block, 0, SHOULDER))
+    assert counter(processor, 0, SHOULDER) == 0
+    assert counter(processor, 1, SHOULDER) == 1
+
+
+def test_register_writes_between_events():
+    total = sum(SHOULDER)
+    processor = gated_processor(2, 0, total + 1, 0xFFFF)
+    expected = 0
+    for data, counts in ((0x8070_00FA, 0), (0x0070_00FA, 1), (0x8070_00FA, 0), (0xFFFF_FFFF, 0)):
+        processor.push(config_packet(0, block=2, word=0, data=data))
+        processor.push(event_packet(2, 0, SHOULDER))
+        expected += counts
+        assert counter(processor, 2, SHOULDER) == expected
+    processor.push(config_packet(0, block=2, word=1, data=(total << 16) | total))
+    processor.push(event_packet(2, 0, SHOULDER))
+    assert counter(processor, 2, SHOULDER) == expected + 1
diff --git a/rtl/anger_unit.sv b/rtl/anger_unit.sv
index c8c268a..ab07170 100644
--- a/rtl/anger_unit.sv
+++ b/rtl/anger_unit.sv
@@ -11,6 +11,11 @@ module anger_unit
   input  logic [191:0] anger_energy,
   input  logic [15:0] anger_sum,
 
+  // the block registers that gate the flood map
+  input  logic [3:0][15:0] window_low,
+  input  logic [3:0][15:0] window_high,
+  input  logic [3:0] flood_window,
+
   output logic increment_valid,
   output logic [1:0] increment_block,
   output logic [4:0] increment_x,
@@ -85,6 +90,9 @@ module anger_unit
   logic [3:0] quotient_x;
   logic [3:0] quotient_y;
 
+  logic flood_count;
+  logic flood_count_next;
+
   logic [1:0] digit_x;
   logic [1:0] digit_y;
   logic [18:0] next_remainder_x;
@@ -124,11 +132,19 @@ module anger_unit
 
   assign divider_load = numerator_valid || step == 2'd1 || step == 2'd2;
 
+  // flood energy gate: with its block's flood window bit set, an event counts
+  // in the flood map only if its energy lies in the block's window. The
+  // decision is taken from registers when the divider loads and travels with
+  // the block, so that it qualifies the increment at its source register.
+  assign flood_count_next = !flood_window[row_block] ||
+                            (row_total >= window_low[row_block] && row_total <= window_high[row_block]);
+
   clock_gate divider_gate (.clk(clk), .enable(divider_load), .scan_en(scan_en), .gated_clk(divider_clk));
 
   always_ff @(posedge divider_clk) begin
     if (numerator_valid) begin
       block <= row_block;
+      flood_count <= flood_count_next;
       divisor <= {1'b0, row_total, 2'b00} + {2'b00, row_total, 1'b0};
       divisor3 <= {1'b0, row_total, 4'b0000} + {4'b0000, row_total, 1'b0};
       remainder_x <= 19'(numerator_x);
@@ -162,7 +178,7 @@ module anger_unit
     end else if (step != 2'd0) begin
       step_next = step + 2'd1;
     end
-    increment_valid_next = step == 2'd3;
+    increment_valid_next = step == 2'd3 && flood_count;
   end
 
   assign busy = numerator_valid || step != 2'd0 || increment_valid;
diff --git a/rtl/config_unit.sv b/rtl/config_unit.sv
index c597937..e4f1d0c 100644
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -17,6 +17,7 @@ module config_unit
   output logic [3:0][7:0] doi_threshold,
   output logic [3:0][15:0] window_low,
   output logic [3:0][15:0] window_high,
+  output logic [3:0] flood_window,
 
   output logic table_request,
   output logic table_write,
@@ -221,6 +222,7 @@ module config_unit
   for (genvar b = 0; b < 4; b++) begin : registers
     logic [11:0] scatter;
     logic [7:0] doi;
+    logic flood;
     logic [15:0] low;
     logic [15:0] high;
 
@@ -234,9 +236,11 @@ module config_unit
       if (!core_rst_n) begin
         scatter <= 12'hFFF;
         doi <= 8'h80;
+        flood <= 1'b0;
       end else begin
         scatter <= held_data[11:0];
         doi <= held_data[23:16];
+        flood <= held_data[31];
       end
     end
 
@@ -252,12 +256,14 @@ module config_unit
 
     assign scatter_threshold[b] = scatter;
     assign doi_threshold[b] = doi;
+    assign flood_window[b] = flood;
     assign window_low[b] = low;
     assign window_high[b] = high;
   end
 
   // response
-  assign register_value = word[0] ? {window_high[block], window_low[block]} : {8'd0, doi_threshold[block], 4'd0, scatter_threshold[block]};
+  assign register_value = word[0] ? {window_high[block], window_low[block]} :
+                          {flood_window[block], 7'd0, doi_threshold[block], 4'd0, scatter_threshold[block]};
   assign table_word = table_read_data[64 * ram +: 64];
   assign flood_word = flood_access_read_data[block];
 
diff --git a/rtl/crystal_processor.sv b/rtl/crystal_processor.sv
index 2e8abeb..7513023 100644
--- a/rtl/crystal_processor.sv
+++ b/rtl/crystal_processor.sv
@@ -35,6 +35,7 @@ module crystal_processor
   logic [3:0][7:0] doi_threshold;
   logic [3:0][15:0] window_low;
   logic [3:0][15:0] window_high;
+  logic [3:0] flood_window;
 
   logic anger_valid;
   logic anger_ready;
@@ -178,6 +179,9 @@ module crystal_processor
     .anger_block(anger_block),
     .anger_energy(anger_energy),
     .anger_sum(anger_sum),
+    .window_low(window_low),
+    .window_high(window_high),
+    .flood_window(flood_window),
     .increment_valid(increment_valid),
     .increment_block(increment_block),
     .increment_x(increment_x),
@@ -296,6 +300,7 @@ module crystal_processor
     .doi_threshold(doi_threshold),
     .window_low(window_low),
     .window_high(window_high),
+    .flood_window(flood_window),
     .table_request(config_table_request),
     .table_write(config_table_write),
     .table_select(config_table_select),
diff --git a/tb/crystal_processor_tb.sv b/tb/crystal_processor_tb.sv
index 3c0fb04..f28bcc4 100644
--- a/tb/crystal_processor_tb.sv
+++ b/tb/crystal_processor_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// the case folder, from the root of the copy that holds the bench
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases/"
+`endif
+
 module crystal_processor_tb;
 
   localparam int MAX_PACKETS = 16384;
@@ -74,6 +79,7 @@ module crystal_processor_tb;
   string test_name;
   real period_ns;
   bit is_workload, is_idle, is_quarter, is_latency, is_double, is_backpressure, is_reset, is_ready_reset;
+  bit is_flood_window;
   bit scrambles_idle_data;
 
   int edge_count;
@@ -124,6 +130,10 @@ module crystal_processor_tb;
   int reopen_count;
   bit busy_reset_seen;
 
+  // flood_window run
+  int tail_start;
+  int busy_resets;
+
   // idle run
   int idle_packet;
   int idle_state;
@@ -216,7 +226,7 @@ module crystal_processor_tb;
     int packet_lines, beat_lines, alternate_lines, length_lines;
     int beat;
 
-    base = {"tests/cases/", test_name};
+    base = {`CASES_DIR, test_name};
     length_lines = count_lines({base, ".len.hex"});
     packet_lines = count_lines({base, ".in.hex"});
     beat_lines = count_lines({base, ".out.hex"});
@@ -445,6 +455,29 @@ module crystal_processor_tb;
       end
   endtask
 
+  // cut at a random event of the segment's closing run of events, once every
+  // beat before that run has left
+  task automatic plan_tail_cut();
+    int first, last, length;
+    if (segment == segment_total - 1) return;
+    first = segment_packet_start[segment];
+    last = segment_packet_start[segment + 1];
+    tail_start = last;
+    while (tail_start > first && packet_type(tail_start - 1) == 4'd1) tail_start--;
+    length = last - tail_start;
+    if (length < 8) begin
+      fail($sformatf("segment %0d ends with %0d events, too few to cut in", segment, length));
+      return;
+    end
+    cut_trigger_packet = tail_start + length / 4 + int'(next_random() % (length / 2));
+  endtask
+
+  task automatic consider_tail_cut();
+    if (segment < 0 || segment >= segment_total - 1 || reset_pending || reset_active) return;
+    if (next_packet >= cut_trigger_packet && next_beat >= packet_beat_start[tail_start])
+      request_reset(1 + int'(next_random() % 2), segment == 0 ? 3 : 4 + int'(next_random() % 9));
+  endtask
+
   // in_valid stays low until in_ready has been high for two cycles, then a
   // reset of the minimum length
   task automatic consider_ready_cut();
@@ -483,6 +516,12 @@ module crystal_processor_tb;
                  packet_beat_start[fall_packet] - fall_beat);
         if (packet_beat_start[fall_packet] > fall_beat) busy_reset_seen = 1;
       end
+      if (is_flood_window) begin
+        $display("reset %0d came after %0d of the closing %0d events, %0d beats due", reset_count,
+                 fall_packet - tail_start, segment_packet_start[segment + 1] - tail_start,
+                 packet_beat_start[fall_packet] - fall_beat);
+        if (packet_beat_start[fall_packet] > fall_beat) busy_resets++;
+      end
     end
     segment++;
     if (segment >= segment_total) fail("reset beyond the last segment");
@@ -500,6 +539,7 @@ module crystal_processor_tb;
     end
     if (is_reset) plan_cut();
     if (is_ready_reset) plan_ready_cut();
+    if (is_flood_window) plan_tail_cut();
   endtask
 
   task automatic accept_packet();
@@ -651,6 +691,7 @@ module crystal_processor_tb;
 
     if (is_reset) consider_cut();
     if (is_ready_reset) consider_ready_cut();
+    if (is_flood_window) consider_tail_cut();
 
     if (segment < 0) out_ready = 1'b1;
     else if (hold_output) out_ready = 1'b0;
@@ -746,6 +787,11 @@ module crystal_processor_tb;
       if (!minimum_reset_seen || !long_reset_seen) fail("resets did not cover both the minimum and a longer length");
     end
 
+    if (is_flood_window) begin
+      if (busy_resets != reset_count) fail("a reset came with no records due");
+      if (!minimum_reset_seen || !long_reset_seen) fail("resets did not cover both the minimum and a longer length");
+    end
+
     if (is_ready_reset) begin
       $display("%0d of %0d releases took a packet at R + 4", reopen_count, reset_count + 1);
       if (reopen_count != reset_count + 1) fail("a release without a packet taken at R + 4");
@@ -800,6 +846,8 @@ module crystal_processor_tb;
     reopen_edge = -1;
     reopen_count = 0;
     busy_reset_seen = 0;
+    tail_start = 0;
+    busy_resets = 0;
     idle_packet = -1;
     idle_state = 0;
     idle_end = 0;
@@ -836,15 +884,17 @@ module crystal_processor_tb;
     is_backpressure = test_name == "backpressure";
     is_reset = test_name == "reset";
     is_ready_reset = test_name == "ready_reset";
+    is_flood_window = test_name == "flood_window";
     scrambles_idle_data = is_quarter || is_latency;
     if (!(is_workload || is_idle || is_quarter || is_latency || is_double || is_backpressure || is_reset ||
-          is_ready_reset ||
+          is_ready_reset || is_flood_window ||
           test_name == "config" || test_name == "flood" || test_name == "directed"))
       fail({"unknown run ", test_name});
 
     load_cases();
-    if (!is_reset && !is_ready_reset && segment_total != 1)
+    if (!is_reset && !is_ready_reset && !is_flood_window && segment_total != 1)
       fail($sformatf("run %s has %0d segments", test_name, segment_total));
+    if (is_flood_window && segment_total < 3) fail("the flood_window run needs at least three segments");
     if (is_ready_reset && segment_total < 2) fail("the ready_reset run needs at least two segments");
     if (is_reset && segment_total < 3) fail("the reset run needs at least three segments");
     if (is_idle && !failed) begin
