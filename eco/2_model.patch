--- a/model/pnce_model.py
+++ b/model/pnce_model.py
@@ -222,8 +222,8 @@
     den = total_den & 0xFFFFFF
     phase = phase16(total_phase)
 
-    # Take up the chain phase, restarting the origin if it moved
-    result.origin_restart = int(bool(state.tp_valid) and phase != state.theta_prev)
+    # Take up the chain phase, restarting the origin if it moved or if the previous total was missed
+    result.origin_restart = int(not state.tp_valid or phase != state.theta_prev)
     if result.origin_restart:
         state.ref_valid = 0
 
@@ -612,12 +612,14 @@
     pass
 
 
-def cascade_exchange(members, events=None):
+def cascade_exchange(members, events=None, in_reset=()):
     """Run one tag through a chain.
 
     members is a list of (position, local, state), west first. events gives, per member, the west mode and
     the total mode seen at its own edge (1 normal, 0 nothing arrives, 2 wrong tag then the right one,
-    3 wrong tag only). Returns one Exchange per member.
+    3 wrong tag only). in_reset lists the members that are in reset when the total passes them. Such a member
+    forwards the total and takes nothing, and an east end in reset sends no total. Returns one Exchange per
+    member.
     """
     count = len(members)
     if events is None:
@@ -652,7 +654,7 @@
             result.east_sum = None
             phase = state.theta_prev if state.tp_valid else 0
             east_end = index
-            total = (combined[0], combined[1], phase, combined[2])
+            total = None if index in in_reset else (combined[0], combined[1], phase, combined[2])
             break
         result.east_sum = combined
         previous = combined
@@ -666,6 +668,10 @@
     for index in range(east_end - 1, -1, -1):
         result = results[index]
         _, total_mode = events[index]
+        if index in in_reset:
+            result.total = None
+            result.total_out = carried
+            continue
         if total_mode in (WEST_WRONG_THEN_OK, WEST_WRONG):
             result.tag_drop += 1
         if carried is not None and total_mode in (WEST_OK, WEST_WRONG_THEN_OK):
@@ -692,14 +698,16 @@
     return SUM_DELAY_DMRS if kind == 'dmrs' and good else SUM_DELAY
 
 
-def cascade_timed(members, ready):
+def cascade_timed(members, ready, in_reset=()):
     """Run one tag through a chain whose local sums are ready in the given cycles.
 
     members is as for cascade_exchange. ready gives, per member, the cycle in which its local sum is ready, or
-    None for a member in reset, which sends no sum. Such a member is taken to be out of reset again when the
-    total passes, so it forwards the total and counts it as dropped, and a west sum sent to it is taken to
-    arrive before its reset, which clears it. A pulse is timed by the cycle in which it is on the pins.
-    Returns one Exchange per member with the fields of cascade_exchange and the cycles of its pulses.
+    None for a member in reset, which sends no sum. A west sum sent to such a member is taken to arrive before
+    its reset, which clears it. The member is out of reset again when the total passes, so it forwards the
+    total and counts it as dropped, unless in_reset lists it. A member in in_reset is still in reset when the
+    total passes, forwards it and counts nothing, and an east end in reset sends no total. A pulse is timed by
+    the cycle in which it is on the pins. Returns one Exchange per member with the fields of cascade_exchange
+    and the cycles of its pulses.
     """
     count = len(members)
     results = [Exchange() for _ in range(count)]
@@ -738,7 +746,8 @@
         combined = (signed(combined[0], 40), combined[1] & 0xFFFFFF, combined[2])
         result.sent = sent
         if position in (POSITION_EAST, POSITION_SINGLE):
-            total = (combined[0], combined[1], state.theta_prev if state.tp_valid else 0, combined[2])
+            phase = state.theta_prev if state.tp_valid else 0
+            total = None if index in in_reset else (combined[0], combined[1], phase, combined[2])
             closing = index
         else:
             result.east_sum = combined
@@ -751,9 +760,11 @@
         result.total = None
         result.total_out = total
         if total is None:
-            result.total_timeout = int(not result.lost)
+            result.total_timeout = int(not result.lost and index not in in_reset)
             continue
         result.total_cycle = results[closing].sent + 1 + 2 * (closing - index)
+        if index in in_reset:
+            continue
         if result.lost:
             result.tag_drop += 1
         elif result.total_cycle <= ready[index] + TOTAL_WAIT:
@@ -779,7 +790,9 @@
 # Common-phase content of solver values
 # A phase is kept as a weighted sum of the oscillator's common phase at each symbol, {symbol: weight}. Every value
 # that the solver forms is a difference, so the weights add up to zero, and its error against the ramp spans at most
-# step_count() phase steps.
+# step_count() phase steps. The origin that an east end starts after its reset is a term ('origin', symbol) of its
+# own, which stands for the common phase of the symbol before. In every rotation it must cancel, or the error grows
+# with the time that the chain has run on an older origin.
 
 def terms_sum(*parts):
     combined = {}
@@ -793,7 +806,22 @@
     return terms_sum((1, {later: 1.0}), (-1, {earlier: 1.0}))
 
 
+def origin_phase(time):
+    """Terms of the phase 0 that an east end sends with the total of symbol time while its tp_valid is 0."""
+    return {time - 1: 1.0, ('origin', time): -1.0}
+
+
+def origin_terms(terms):
+    return {key: weight for key, weight in terms.items() if isinstance(key, tuple)}
+
+
+def on_symbols(terms):
+    """Put every origin term on the symbol whose phase it stands for."""
+    return terms_sum(*[(weight, {key[1] - 1 if isinstance(key, tuple) else key: 1.0}) for key, weight in terms.items()])
+
+
 def step_count(terms):
+    terms = on_symbols(terms)
     if not terms:
         return 0.0
     count = 0.0
@@ -815,6 +843,10 @@
         self.ref = {}
         self.estimate = None
 
+    def sent_phase(self, time, state):
+        """Terms of the phase that the instance sends with its total of symbol time, as an east end."""
+        return self.theta_prev if state.tp_valid else origin_phase(time)
+
     def measure(self, time, local, state):
         """Form the terms of x_s and of the own num, before the exchange."""
         self.time = time
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -414,20 +414,20 @@
         west_valid = 0
         west = (0, 0, 0)
 
-    # East part is the total less the device's own east sum
+    # East part is the total less the device's own east sum, all zero when the east end sends no total
+    total = exchange[-1].total_out
+    east_num, east_den, east_anchor, phase = 0, 0, 0, 0
     if position in (POSITION_WEST, POSITION_MIDDLE):
-        total = exchange[-1].total
-        east_num = total[0] - mine.east_sum[0]
-        east_den = total[1] - mine.east_sum[1]
-        east_anchor = 0
-        for _, local, _ in members[index + 1:]:
-            east_anchor |= local.anchor
-        phase = total[2]
+        if total is not None:
+            east_num = total[0] - mine.east_sum[0]
+            east_den = total[1] - mine.east_sum[1]
+            for _, local, _ in members[index + 1:]:
+                east_anchor |= local.anchor
+            phase = total[2]
         own = mine.east_sum + (0,)
     else:
         flags &= ~(FLAG_NO_TOTAL | FLAG_WRONG_TOTAL)
-        east_num, east_den, east_anchor, phase = 0, 0, 0, 0
-        own = mine.total[0], mine.total[1], mine.total[3], mine.total[2]
+        own = (total[0], total[1], total[3], total[2]) if total is not None else (0, 0, 0, 0)
     return '%d %s %d %s %s %x %s %s' % (
         west_valid, '%d %s %s' % (west[2], hex_signed(west[0], 10), hex_signed(west[1], 6)),
         east_anchor, '%s %s' % (hex_signed(east_num, 10), hex_signed(east_den, 6)), hex_signed(phase, 4),
@@ -626,27 +626,47 @@
 # Chain of four
 
 from pnce_model import (  # noqa: E402
-    PhaseTrack, cascade_timed, included_members, step_count, sum_delay, terms_sum, unpack_fields,
+    PhaseTrack, cascade_timed, included_members, origin_terms, solver_local, step_count, sum_delay, terms_sum,
+    unpack_fields,
 )
 
 # Rotation error of the chain stimulus outside any recovery, in 1/65536 of a turn. It covers the subarrays'
 # own phase jitter, the PTRS noise and the rounding of the weights.
 ROTATION_EPSILON = 256
 
+# Reset points of the chain cases, numbered as expect.txt gives them: rst_n at beat RESET_BEAT of the symbol,
+# after the last beat and before the sum leaves, or after the sum leaves and while the total passes
+RESET_INSIDE = 0
+RESET_SUM = 1
+RESET_TOTAL = 2
+RESET_BEAT = 1584
+
+
+class ChainReset:
+    """A reset of one chain instance. A reset with a release is held from the point in symbol into symbol
+    release, where rst_n rises at beat RESET_BEAT, and the instance drops every symbol in between."""
+
+    def __init__(self, instance, symbol, point, release=None):
+        self.instance = instance
+        self.symbol = symbol
+        self.point = point
+        self.release = release
+
 
 def case_chain4(writer, seed, lanes):
-    run_chain(writer, case_rng(seed, writer.name), lanes, reset_instance=3, reset_symbol=2, late=False)
+    run_chain(writer, case_rng(seed, writer.name), lanes, [ChainReset(3, 2, RESET_INSIDE)])
 
 
 def case_chain4_late(writer, seed, lanes):
     # Use the stimulus of chain4, so that only the reset differs. The lost sum changes the total of symbol 2 and
     # every phase after it, so none of the expected files of chain4 apply.
-    run_chain(writer, case_rng(seed, 'chain4'), lanes, reset_instance=0, reset_symbol=2, late=True)
+    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(0, 2, RESET_SUM)])
 
 
 def case_chain4_late_east(writer, seed, lanes):
     # Reset the east end instead, so that no total of symbol 2 comes back and every other instance times out.
-    run_chain(writer, case_rng(seed, 'chain4'), lanes, reset_instance=3, reset_symbol=2, late=True)
+    # Every instance drops its ref at the next total, the first of the east end's new origin.
+    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(3, 2, RESET_SUM)])
 
 
 # The skew cases reset instance 1 after its last beat of symbol 2, so instance 2 times out on the west sum and
@@ -658,23 +678,76 @@
 
 def case_chain4_skew_take(writer, seed, lanes):
     # The east end is three cycles behind instance 2 and takes the late sum in the last cycle of its wait.
-    run_chain(writer, case_rng(seed, 'chain4'), lanes, reset_instance=1, reset_symbol=2, late=True,
-              ready=(0, 60, 148, 151), dmrs_masks=SKEW_DMRS_MASKS)
+    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM)], ready=(0, 60, 148, 151),
+              dmrs_masks=SKEW_DMRS_MASKS)
 
 
 def case_chain4_skew_bound(writer, seed, lanes):
     # The east end is two cycles behind instance 2 and times out as well. Its total reaches the west end in the
     # last cycle of that instance's wait, 151 cycles of skew being the bound.
-    run_chain(writer, case_rng(seed, 'chain4'), lanes, reset_instance=1, reset_symbol=2, late=True,
-              ready=(0, 60, 149, 151), dmrs_masks=SKEW_DMRS_MASKS)
+    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM)], ready=(0, 60, 149, 151),
+              dmrs_masks=SKEW_DMRS_MASKS)
 
 
 def case_chain4_skew_beyond(writer, seed, lanes):
     # One cycle more skew than the bound, so the west end times out on the total.
-    run_chain(writer, case_rng(seed, 'chain4'), lanes, reset_instance=1, reset_symbol=2, late=True,
+    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM)], ready=(0, 61, 150, 152),
+              dmrs_masks=SKEW_DMRS_MASKS)
+
+
+def case_chain4_skew_beyond_east(writer, seed, lanes):
+    # As chain4_skew_beyond, with the east end also reset inside symbol 3. The west end alone missed the total of
+    # 2, and instance 2 measures 3 with the old origin, so the first total of the new origin has D > 0 and only the
+    # missed total tells the west end to drop its ref.
+    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM), ChainReset(3, 3, RESET_INSIDE)],
               ready=(0, 61, 150, 152), dmrs_masks=SKEW_DMRS_MASKS)
 
 
+# The longer reset cases share one stimulus of eight symbols. Instances 1 to 3 take a second DMRS symbol at 6, so
+# that an instance whose estimates a reset cleared has weights again at the end.
+LONG_SYMBOLS = 8
+LONG_DMRS_MASKS = (0x0012, 0x0042, 0x0044, 0x0051)
+
+
+def run_long(writer, seed, lanes, resets):
+    run_chain(writer, case_rng(seed, 'chain4_long'), lanes, resets, dmrs_masks=LONG_DMRS_MASKS,
+              symbol_count=LONG_SYMBOLS)
+
+
+def case_chain4_held_east(writer, seed, lanes):
+    # Hold the east end in reset from its last beat of symbol 2 into symbol 4, so that every other instance times
+    # out on the totals of 2 and 3. The east end drops symbol 3, as a radio would go on sending it, and its first
+    # total, that of 4, starts the new origin.
+    run_long(writer, seed, lanes, [ChainReset(3, 2, RESET_SUM, release=4)])
+
+
+def case_chain4_middle_sum(writer, seed, lanes):
+    # Instance 2 loses the west sum of symbol 3 and its own, so the east end times out on the west sum.
+    run_long(writer, seed, lanes, [ChainReset(2, 3, RESET_SUM)])
+
+
+def case_chain4_middle_total(writer, seed, lanes):
+    # Instance 2 is in reset while the total of symbol 3 passes it. It forwards the total, so instances 0 and 1
+    # take it and keep their ref.
+    run_long(writer, seed, lanes, [ChainReset(2, 3, RESET_TOTAL)])
+
+
+def case_chain4_east_then_middle(writer, seed, lanes):
+    # The east end is reset after its last beat of symbol 2, and instance 1 while the total of 3, the first of the
+    # new origin, passes it.
+    run_long(writer, seed, lanes, [ChainReset(3, 2, RESET_SUM), ChainReset(1, 3, RESET_TOTAL)])
+
+
+def case_chain4_middle_then_east(writer, seed, lanes):
+    # Instance 2 is reset while the total of symbol 2 passes it, and the east end after its last beat of 3.
+    run_long(writer, seed, lanes, [ChainReset(2, 2, RESET_TOTAL), ChainReset(3, 3, RESET_SUM)])
+
+
+def case_chain4_all(writer, seed, lanes):
+    # Reset every instance together inside symbol 2, as at power-up.
+    run_long(writer, seed, lanes, [ChainReset(index, 2, RESET_INSIDE) for index in range(4)])
+
+
 def input_skews(ready, kinds):
     """Delay each carrier's input so that its local sum is ready in the given cycle."""
     skews = [cycle - sum_delay(kind) for cycle, kind in zip(ready, kinds)]
@@ -708,15 +781,14 @@
     return (value + 32768.0) % 65536.0 - 32768.0
 
 
-def run_chain(writer, rng, lanes, reset_instance, reset_symbol, late, ready=None,
-              dmrs_masks=(0x0012, 0x0002, 0x0004, 0x0011)):
+def run_chain(writer, rng, lanes, resets, ready=None, dmrs_masks=(0x0012, 0x0002, 0x0004, 0x0011), symbol_count=6):
     radio = Radio(rng, start=rng.uniform(0, 1), step=0.005)
     count = 4
+    east = count - 1
     positions = [POSITION_WEST, POSITION_MIDDLE, POSITION_MIDDLE, POSITION_EAST]
-    ptrs_mask = 0x003F
-    symbols = list(range(6))
+    ptrs_mask = (1 << symbol_count) - 1
+    symbols = list(range(symbol_count))
     slot = 17
-    reset_beat = 1584
 
     instances = [Instance(lanes) for _ in range(count)]
     tracks = [PhaseTrack() for _ in range(count)]
@@ -732,6 +804,18 @@
     rotations = []
     held_drop = [0] * count
     reference = [None] * count
+    first_reset = {}
+    for reset in resets:
+        first_reset[reset.instance] = min(first_reset.get(reset.instance, reset.symbol), reset.symbol)
+
+    def reset_at(index, time, point):
+        return any(r.instance == index and r.symbol == time and r.point == point for r in resets)
+
+    def held(index, time):
+        return any(r.instance == index and r.release is not None and r.symbol < time < r.release for r in resets)
+
+    def released(index, time):
+        return any(r.instance == index and r.release == time for r in resets)
 
     # Configure every instance
     for index, instance in enumerate(instances):
@@ -743,90 +827,104 @@
     # Delay the inputs for the local sums of the reset symbol
     skews = None
     if ready is not None:
-        skews = input_skews(ready, [instance.cfg.kind(symbols[reset_symbol]) for instance in instances])
+        kinds = [instance.cfg.kind(symbols[resets[0].symbol]) for instance in instances]
+        skews = input_skews(ready, kinds)
 
     for time, symbol_number in enumerate(symbols):
-        lost = late and time == reset_symbol
-        east_lost = lost and reset_instance == count - 1
 
-        # Accept one symbol on every instance
-        symbols_in = []
-        locals_in = []
+        # Accept one symbol on every instance that is out of reset
+        symbols_in = [None] * count
+        locals_in = [None] * count
         for index, instance in enumerate(instances):
             beats = carriers[index].symbol_beats(instance.apb, slot, symbol_number, radio, time)
             in_lines[index].extend(in_line(beat) for beat in beats)
-            reset = reset_beat if (not late and index == reset_instance and time == reset_symbol) else None
-            if reset is not None:
+            if held(index, time):
+                continue
+            inside = reset_at(index, time, RESET_INSIDE) or released(index, time)
+            if inside:
                 tracks[index].reset()
                 reference[index] = None
-            symbol = instance.accept_symbol(beats, reset)
-            symbols_in.append(symbol)
-            locals_in.append(instance.local(symbol))
+                held_drop[index] = 0
+            symbol = instance.accept_symbol(beats, RESET_BEAT if inside else None)
+            symbols_in[index] = symbol
+            locals_in[index] = instance.local(symbol)
             tracks[index].measure(time, locals_in[index], instance.state)
-        if len({symbol.tag for symbol in symbols_in}) != 1:
+        if len({symbol.tag for symbol in symbols_in if symbol is not None}) != 1:
             raise ValueError('chain symbols must carry one tag')
 
+        # Find the members that lose their sum, and those in reset while the total passes
+        # A member held in reset takes no symbol and stands in the chain with an empty sum.
+        absent = [symbol is None for symbol in symbols_in]
+        sum_lost = [absent[i] or reset_at(i, time, RESET_SUM) for i in range(count)]
+        in_reset = [i for i in range(count)
+                    if absent[i] or reset_at(i, time, RESET_TOTAL) or (i == east and sum_lost[i])]
+        for index in range(count):
+            if absent[index]:
+                locals_in[index] = solver_local([0] * SUBARRAYS, [0] * SUBARRAYS, [0] * SUBARRAYS,
+                                                instances[index].state, {'lambda': 0, 'weight_shift': 0}, 'plain',
+                                                0, 0)
+
         # Run the exchange along the chain
-        members = [(symbols_in[i].cfg.position, locals_in[i], instances[i].state) for i in range(count)]
+        members = [(positions[i], locals_in[i], instances[i].state) for i in range(count)]
         if skews is not None:
             cycles = [skews[i] + sum_delay(locals_in[i].kind, locals_in[i].good) for i in range(count)]
-            if lost:
-                cycles[reset_instance] = None
-            exchange = cascade_timed(members, cycles)
+            for index in range(count):
+                if sum_lost[index]:
+                    cycles[index] = None
+            exchange = cascade_timed(members, cycles, in_reset)
             for index, cycle in enumerate(cycles):
                 if cycle is not None:
                     timing_lines[index].append('ready_%d %d' % (time, cycle))
         else:
-            events = [(WEST_OK, WEST_OK)] * count
 
-            # Lose the sum of the reset instance. Its east neighbour times out and sends its own sum alone, and the
+            # Lose the sum of a reset instance. Its east neighbour times out and sends its own sum alone, and the
             # instances further east are late enough to take that sum within their own wait.
-            if lost and not east_lost:
-                events[reset_instance + 1] = (WEST_NONE, WEST_OK)
-
-            # Lose the total of a reset east end, so that every instance west of it times out
-            if east_lost:
-                events[reset_instance - 1] = (WEST_OK, WEST_NONE)
-            exchange = cascade_exchange(members, events)
-            for result in exchange:
-                result.lost = False
+            events = [(WEST_OK, WEST_OK)] * count
+            for index in range(east):
+                if sum_lost[index]:
+                    events[index + 1] = (WEST_NONE, WEST_OK)
+            exchange = cascade_exchange(members, events, in_reset)
+            for index, result in enumerate(exchange):
+                result.lost = sum_lost[index]
                 result.late_west = 0
-            exchange[-1].lost = east_lost
 
-            # A west end's total comes back after the release, when no symbol waits for it, so it is dropped and
-            # counted. An east end holds the west sum when the reset falls and sends no total.
-            if lost and not east_lost:
-                exchange[reset_instance].tag_drop += 1
-        total = exchange[-1].total
-        if not east_lost:
-            total_lines.append('%x %s %s' % (symbols_in[0].tag, sum_fields(total[0], total[1], total[3]),
+            # An instance reset before its sum is out of reset again when the total passes, so it drops and
+            # counts it. An east end holds the west sum when the reset falls and sends no total.
+            for index in range(east):
+                if sum_lost[index] and index not in in_reset and exchange[east].total_out is not None:
+                    exchange[index].tag_drop += 1
+        total = exchange[east].total_out
+        if total is not None:
+            total_lines.append('%x %s %s' % (symbols_in[east].tag, sum_fields(total[0], total[1], total[3]),
                                              hex_signed(total[2], 4)))
         for index in range(count):
             result = exchange[index]
             west = WEST_NONE if result.west_timeout else WEST_OK
-            total_mode = WEST_NONE if result.total_timeout or (east_lost and index < reset_instance) else WEST_OK
+            total_mode = WEST_NONE if result.total_timeout or (total is None and index != east) else WEST_OK
             plan = SymbolPlan(slot, symbol_number, west=west, total=total_mode)
             casc_lines[index].append(casc_line(positions[index], plan, exchange, members, index, None))
 
         # Collect the common-phase terms of the total before any instance moves on
-        east_state = instances[-1].state
-        total_phase = tracks[-1].theta_prev if east_state.tp_valid else {}
+        total_phase = tracks[east].sent_phase(time, instances[east].state)
         total_num = terms_sum(*[(1, tracks[i].num) for i in included_members(exchange)])
-        total_den = total[1] if total is not None and not east_lost else 0
+        total_den = total[1] if total is not None else 0
 
         # Close every instance
         for index, instance in enumerate(instances):
             result = exchange[index]
+            symbol = symbols_in[index]
+            if symbol is None:
+                continue
 
-            # Clear the reset instance before its sum leaves
-            if lost and index == reset_instance:
+            # Clear a reset instance before its sum leaves, or while the total passes
+            if reset_at(index, time, RESET_SUM) or reset_at(index, time, RESET_TOTAL):
                 instance.reset_compute()
                 tracks[index].reset()
                 reference[index] = None
                 held_drop[index] = 0
                 instance.counters.tag_drop += result.tag_drop
                 expect_lines[index].append('sym %d tag %x slot %d kind %s status reset' % (
-                    time, symbols_in[index].tag, slot, symbols_in[index].kind))
+                    time, symbol.tag, slot, symbol.kind))
                 continue
 
             # Count a late west sum when the next local sum is ready
@@ -835,16 +933,22 @@
             instance.counters.west_timeout += result.west_timeout
             instance.counters.total_timeout += result.total_timeout
             instance.counters.tag_drop += result.tag_drop
-            beats_out = instance.finish(symbols_in[index], locals_in[index], result.total, result.total is None)
-            after = index == reset_instance and time >= reset_symbol
+            beats_out = instance.finish(symbol, locals_in[index], result.total, result.total is None)
+            after = time >= first_reset.get(index, len(symbols))
             (out_reset_lines if after else out_lines)[index].extend(out_line(beat) for beat in beats_out)
-            expect_lines[index].append(symbol_summary(time, symbols_in[index], instance))
-            errors = tracks[index].finish(symbols_in[index].result, instance.state, total_num, total_phase, total_den)
+            expect_lines[index].append(symbol_summary(time, symbol, instance))
+            if result.total is not None:
+                expect_lines[index].append('restart_%d %d' % (symbol.tag, symbol.result.origin_restart))
+            errors = tracks[index].finish(symbol.result, instance.state, total_num, total_phase, total_den)
             if errors is not None:
+                origins = [origin_terms(terms) for terms in errors if origin_terms(terms)]
+                if origins:
+                    raise ValueError('instance %d symbol %d: rotation error holds the phase of an origin (%s), so '
+                                     'it grows with the time that the chain ran on it' % (index, time, origins[0]))
                 weights = beat_weights(beats_out, lanes)
                 if tracks[index].estimate == time:
                     reference[index] = weights
-                rotations.append((index, time, symbols_in[index].tag, tracks[index].estimate,
+                rotations.append((index, time, symbol.tag, tracks[index].estimate,
                                   max(step_count(terms) for terms in errors),
                                   measured_rotation(weights, reference[index])))
 
@@ -867,7 +971,7 @@
         writer.write('in%d.hex' % index, in_lines[index])
         writer.write('casc%d.hex' % index, casc_lines[index])
         writer.write('out%d.hex' % index, out_lines[index])
-        if index == reset_instance:
+        if index in first_reset:
             writer.write('out%d_reset.hex' % index, out_reset_lines[index])
     writer.write('totals.hex', total_lines)
     writer.write('rotation.hex', rotation_lines)
@@ -876,20 +980,27 @@
         'lanes %d' % lanes,
         'instances %d' % count,
         'symbols %d' % len(symbols),
-        'reset_instance %d' % reset_instance,
-        'reset_symbol %d' % reset_symbol,
+        'resets %d' % len(resets),
+    ]
+    for number, reset in enumerate(resets):
+        summary += [
+            'reset%d.instance %d' % (number, reset.instance),
+            'reset%d.symbol %d' % (number, reset.symbol),
+            'reset%d.point %d' % (number, reset.point),
+        ]
+        if reset.release is not None:
+            summary.append('reset%d.release %d' % (number, reset.release))
+    summary += [
         'phase_step %d' % int(math.ceil(step)),
         'rotation_epsilon %d' % ROTATION_EPSILON,
     ]
-    if late:
-        summary.append('reset_after_last 1')
     for index, instance in enumerate(instances):
         summary.append('%d.position %d' % (index, positions[index]))
         if skews is not None:
             summary.append('%d.skew %d' % (index, skews[index]))
         summary.append('%d.beats_in %d' % (index, len(in_lines[index])))
         summary.append('%d.beats_out %d' % (index, len(out_lines[index])))
-        if index == reset_instance:
+        if index in first_reset:
             summary.append('%d.beats_out_reset %d' % (index, len(out_reset_lines[index])))
         summary += ['%d.%s' % (index, line) for line in counter_lines(instance)]
         summary += ['%d.%s' % (index, line) for line in timing_lines[index]]
@@ -915,6 +1026,13 @@
     ('chain4_skew_take', case_chain4_skew_take),
     ('chain4_skew_bound', case_chain4_skew_bound),
     ('chain4_skew_beyond', case_chain4_skew_beyond),
+    ('chain4_skew_beyond_east', case_chain4_skew_beyond_east),
+    ('chain4_held_east', case_chain4_held_east),
+    ('chain4_middle_sum', case_chain4_middle_sum),
+    ('chain4_middle_total', case_chain4_middle_total),
+    ('chain4_east_then_middle', case_chain4_east_then_middle),
+    ('chain4_middle_then_east', case_chain4_middle_then_east),
+    ('chain4_all', case_chain4_all),
 ]
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,8 @@
 from pnce_model import (  # noqa: E402
     POSITION_EAST, POSITION_MIDDLE, POSITION_SINGLE, POSITION_WEST, REG_CTRL, REG_DMRS_MASK, REG_ERRORS,
     REG_ID, REG_LAMBDA, SUBCARRIERS, WEST_NONE, WEST_OK, WEST_WRONG_THEN_OK, Instance, SolverState, atan2_cordic, c_init,
-    cascade_exchange, estimate_group, floor_div_mean, gold_bits, reference_symbols, rotate, sincos_cordic,
+    cascade_exchange, cascade_timed, estimate_group, floor_div_mean, gold_bits, reference_symbols, rotate,
+    sincos_cordic,
     pack_fields, smooth, solver_finish, solver_local, unpack_fields,
 )
 
@@ -149,6 +150,33 @@
     check('cascade total timeout', (exchange[0].total, exchange[0].total_timeout), (None, 1))
 
 
+def test_missed_total():
+    cfg = {'lambda': 256, 'weight_shift': 0}
+
+    # An instance that missed the previous total restarts on the next one, even with the same phase
+    state = SolverState(theta_prev=500, tp_valid=0, ref=200, ref_valid=1)
+    local = solver_local([0] * 8, [0] * 8, [0] * 8, state, cfg, 'plain')
+    result = solver_finish(0, 0, 500, 0, local, state)
+    check('restart after a missed total', (result.origin_restart, state.ref_valid, result.phi), (1, 0, [0] * 8))
+    state = SolverState(theta_prev=500, tp_valid=1, ref=200, ref_valid=1)
+    result = solver_finish(0, 0, 500, 0, local, state)
+    check('no restart after a taken total', (result.origin_restart, state.ref_valid, result.phi), (0, 1, [300] * 8))
+
+    # A middle instance in reset forwards the total, and an east end in reset sends none
+    states = [SolverState(theta_prev=9, tp_valid=1, ref=0, ref_valid=1) for _ in range(3)]
+    locals_in = [solver_local([1 << 21] * 8, [0] * 8, [256] * 8, state, cfg, 'ptrs') for state in states]
+    members = [(POSITION_WEST, locals_in[0], states[0]), (POSITION_MIDDLE, locals_in[1], states[1]),
+               (POSITION_EAST, locals_in[2], states[2])]
+    exchange = cascade_exchange(members, in_reset=(1,))
+    check('forwarded through reset', (exchange[0].total, exchange[1].total, exchange[0].total_timeout),
+          (exchange[2].total, None, 0))
+    exchange = cascade_exchange(members, in_reset=(2,))
+    check('east end in reset', (exchange[0].total, exchange[0].total_timeout, exchange[1].total_timeout),
+          (None, 1, 1))
+    exchange = cascade_timed(members, [0, 10, 20], in_reset=(1,))
+    check('timed forward through reset', (exchange[0].total is not None, exchange[1].tag_drop), (True, 0))
+
+
 def test_instance():
     dut = Instance(8)
     check('register ID', dut.apb_read(REG_ID), 0x504E4345)
@@ -197,7 +225,8 @@
 
 
 def main():
-    for test in (test_gold, test_cordic, test_rotation, test_estimate, test_solver, test_cascade, test_instance):
+    for test in (test_gold, test_cordic, test_rotation, test_estimate, test_solver, test_cascade, test_missed_total,
+                 test_instance):
         print('%s ...' % test.__name__)
         test()
     print('%d passed, %d failed' % (results['passed'], results['failed']))
