diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=reset +seed=4",
       "+test=short_payload",
       "+test=long_payload +seed=5",
-      "+test=stalls +seed=6 +case=workload"
+      "+test=fill +seed=6"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -41,17 +41,18 @@
 A packet is a run of words that ends with ``s_axis_tlast``. Bits 31 to 28 of its first word give
 its type.
 
-=====  =============  ======================================================================
-type   packet         layout
-=====  =============  ======================================================================
-1      segment        first word: bits 27 to 12 the block tag, bits 11 to 0 reserved.
-                      Then the payload words of one coded block, up to ``s_axis_tlast``
-2      configuration  one word: bits 27 to 25 levels ``L``, bits 24 to 21 bitplanes ``P``,
-                      bits 20 to 16 lane enables (bit 16 is lane 0), bits 15 to 12 the
-                      truncation field, bits 11 to 0 reserved
-3      scene end      one word, bits 27 to 0 reserved
-other  unknown        any length
-=====  =============  ======================================================================
+=======  =============  ======================================================================
+type     packet         layout
+=======  =============  ======================================================================
+0        fill           any length, every bit ignored
+1        segment        first word: bits 27 to 12 the block tag, bits 11 to 0 reserved.
+                        Then the payload words of one coded block, up to ``s_axis_tlast``
+2        configuration  one word: bits 27 to 25 levels ``L``, bits 24 to 21 bitplanes ``P``,
+                        bits 20 to 16 lane enables (bit 16 is lane 0), bits 15 to 12 the
+                        truncation field, bits 11 to 0 reserved
+3        scene end      one word, bits 27 to 0 reserved
+4 to 15  unknown        any length
+=======  =============  ======================================================================
 
 Reserved bits are ignored. Senders write 0 into them and into the truncation field. The
 truncation field counts the low bitplanes to drop, so 0 means no truncation, and the base
@@ -77,6 +78,10 @@
   A scene end is a barrier as well. Once every block of every earlier segment has left, ``irq``
   rises and stays high until the next accepted configuration or reset.
 
+Fill
+  The packet is dropped through its last word. It sets no flag, raises no ``irq``, is no barrier
+  and changes nothing else, so a sender may place it anywhere between packets.
+
 Unknown packet
   The packet is dropped through its last word and flag 0 is set. It is no barrier.
 
@@ -95,7 +100,7 @@
 ====  =======================================================
 flag  set by
 ====  =======================================================
-0     a packet of unknown type
+0     a packet of unknown type (4 to 15)
 1     a rejected configuration
 2     a segment with no payload
 3     a configuration or scene-end packet longer than one word
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,8 +4,8 @@
 import sys
 from pathlib import Path
 
-from ztd_model import (SIZE, config_packet, decode_block, encode_block, geometry, run_stream,
-                       scene_end_packet, segment_packet, truncate_block, unknown_packet)
+from ztd_model import (SIZE, config_packet, decode_block, encode_block, fill_packet, geometry,
+                       run_stream, scene_end_packet, segment_packet, truncate_block, unknown_packet)
 
 SEGMENT_WORDS = 64
 WORKLOAD_LEVELS = 4
@@ -397,6 +397,90 @@
                 case.segment(spread_block(case.rng, 15, case.rng.randrange(1, 12)))
 
 
+# FILL CASES
+
+def fill_case_helpers(case):
+    def block():
+        scale = 1 << min(case.planes - 2, 6)
+        case.segment(wavelet_block(case.rng, case.levels, case.planes, scale, 0.3, 0.9))
+
+    def fill(body_words, head_bits=0):
+        case.packet(fill_packet([case.rng.getrandbits(32) for _ in range(body_words)], head_bits))
+
+    return block, fill
+
+
+def case_fill_stream(case):
+    block, fill = fill_case_helpers(case)
+
+    # Fill as the first packets after reset, one word and several
+    fill(0)
+    fill(6, case.rng.getrandbits(28))
+    block()
+
+    # Back to back between segments
+    fill(0)
+    fill(2)
+    fill(0)
+    block()
+
+    # Body words that would be packet heads, the last one with tlast
+    heads = [segment_packet(case.next_tag(), [])[0], config_packet(1, 1, 1)[0], scene_end_packet()[0],
+             unknown_packet(9, [])[0], segment_packet(case.next_tag(), [])[0]]
+    case.packet(fill_packet(heads))
+    block()
+
+    # Ahead of and behind a configuration
+    fill(1)
+    case.configure(3, 6)
+    fill(0)
+    block()
+    block()
+
+    # Ahead of and behind a scene end, then a long one
+    fill(3)
+    case.packet(scene_end_packet())
+    fill(0)
+    fill(40, case.rng.getrandbits(28))
+    block()
+
+    # Around the configuration that clears irq and the last scene end
+    fill(0)
+    case.configure(2, 5)
+    fill(2)
+    block()
+    fill(0)
+    case.packet(scene_end_packet())
+    fill(1)
+
+
+def case_fill_unknown(case):
+    block, fill = fill_case_helpers(case)
+    case.configure(4, 8)
+    block()
+
+    # Type 4 between fills sets flag 0
+    fill(0)
+    case.packet(unknown_packet(4, []))
+    fill(2)
+    block()
+
+    # A configuration clears it, and the fills behind it leave it clear
+    fill(0)
+    case.configure(4, 8)
+    fill(3)
+    fill(0)
+    block()
+
+    # Type 15 sets it again, and it stays through fills and a scene end
+    case.packet(unknown_packet(15, [case.rng.getrandbits(32) for _ in range(3)]))
+    fill(0)
+    block()
+    fill(1)
+    case.packet(scene_end_packet())
+    fill(0)
+
+
 CASES = {
     "workload": case_workload,
     "small": case_small,
@@ -415,6 +499,8 @@
     "eco_config": case_eco_config,
     "eco_clear": case_eco_clear,
     "eco_deep": case_eco_deep,
+    "fill_stream": case_fill_stream,
+    "fill_unknown": case_fill_unknown,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -205,8 +205,13 @@
 
 def test_stream_flags():
     cases = [
-        ([model.unknown_packet(0, [])], 0x11),
+        ([model.fill_packet([])], 0x00),
+        ([model.fill_packet([1, 2, 3], head_bits=0xFFFFFFF)], 0x00),
+        ([model.unknown_packet(4, [])], 0x11),
         ([model.unknown_packet(7, [1, 2, 3])], 0x11),
+        ([model.unknown_packet(15, [1])], 0x11),
+        ([model.scene_end_packet(), model.fill_packet([4])], 0x10),
+        ([model.fill_packet([]), model.scene_end_packet(), model.fill_packet([])], 0x10),
         ([model.config_packet(3, 4, 0)], 0x12),
         ([model.config_packet(0, 4, 31)], 0x12),
         ([model.config_packet(6, 4, 31)], 0x12),
@@ -222,6 +227,27 @@
         assert model.run_stream(packets, 5).status_word() == status
 
 
+def test_fill_changes_nothing():
+    rng = random.Random(11)
+    packets = [model.config_packet(3, 6, 31), small_segment(1, 3, 6), model.segment_packet(2, []),
+               model.config_packet(0, 6, 31), small_segment(3, 3, 6), model.scene_end_packet(),
+               small_segment(4, 3, 6), model.unknown_packet(9, [5]), model.config_packet(2, 4, 3, extra_words=1),
+               small_segment(5, 2, 4), model.scene_end_packet()]
+    plain = model.run_stream(packets, 5)
+    for _ in range(20):
+        filled = []
+        for packet in packets + [None]:
+            for _ in range(rng.randrange(3)):
+                words = [rng.getrandbits(32) for _ in range(rng.choice((0, 1, 5)))]
+                filled.append(model.fill_packet(words, head_bits=rng.getrandbits(28)))
+            if packet is not None:
+                filled.append(packet)
+        result = model.run_stream(filled, 5)
+        assert result.blocks == plain.blocks
+        assert result.decisions == plain.decisions
+        assert result.status_word() == plain.status_word()
+
+
 def test_enables_at_or_above_lanes_are_rejected():
     assert model.run_stream([model.config_packet(3, 4, 0b11000)], 3).status_word() == 0x12
     assert model.run_stream([model.config_packet(3, 4, 0b11000)], 5).status_word() == 0x00
diff -ruN a/model/ztd_model.py b/model/ztd_model.py
--- a/model/ztd_model.py
+++ b/model/ztd_model.py
@@ -16,6 +16,7 @@
 CTX_SET = 9
 CTX_CHILD = 15
 
+PKT_FILL = 0
 PKT_SEGMENT = 1
 PKT_CONFIG = 2
 PKT_SCENE_END = 3
@@ -449,6 +450,10 @@
     return [PKT_SCENE_END << 28] + [0] * extra_words
 
 
+def fill_packet(words, head_bits=0):
+    return [(PKT_FILL << 28) | (head_bits & 0xFFFFFFF)] + list(words)
+
+
 def unknown_packet(kind, words):
     return [(kind & 15) << 28] + list(words)
 
@@ -518,6 +523,9 @@
             if len(packet) > 1:
                 flags |= 1 << FLAG_LONG_PACKET
 
+        elif kind == PKT_FILL:
+            pass
+
         else:
             flags |= 1 << FLAG_UNKNOWN
 
diff -ruN a/rtl/ztd_parser.sv b/rtl/ztd_parser.sv
--- a/rtl/ztd_parser.sv
+++ b/rtl/ztd_parser.sv
@@ -33,6 +33,7 @@
 
   import ztd_pkg::TYPE_MSB;
   import ztd_pkg::TYPE_LSB;
+  import ztd_pkg::PKT_FILL;
   import ztd_pkg::PKT_SEGMENT;
   import ztd_pkg::PKT_CONFIG;
   import ztd_pkg::PKT_SCENE_END;
@@ -80,6 +81,7 @@
   logic             is_config;
   logic             is_scene_end;
   logic             is_barrier;
+  logic             is_fill;
   logic [2:0]       new_levels;
   logic [3:0]       new_planes;
   logic [LANES-1:0] new_enables;
@@ -90,6 +92,7 @@
   assign is_config = head_type == PKT_CONFIG;
   assign is_scene_end = head_type == PKT_SCENE_END;
   assign is_barrier = is_config | is_scene_end;
+  assign is_fill = head_type == PKT_FILL;
 
   assign new_levels = in_data[CFG_LEVELS_MSB:CFG_LEVELS_LSB];
   assign new_planes = in_data[CFG_PLANES_MSB:CFG_PLANES_LSB];
@@ -199,7 +202,7 @@
   logic [3:0] flags_d;
   logic       scene_done_d;
 
-  assign flags_set[FLAG_UNKNOWN] = take_head & ~is_segment & ~is_barrier;
+  assign flags_set[FLAG_UNKNOWN] = take_head & ~is_segment & ~is_barrier & ~is_fill;
   assign flags_set[FLAG_REJECTED] = reject_config;
   assign flags_set[FLAG_EMPTY_SEGMENT] = take_head & is_segment & in_last;
   assign flags_set[FLAG_LONG_PACKET] = take_head & is_barrier & ~in_last;
diff -ruN a/rtl/ztd_pkg.sv b/rtl/ztd_pkg.sv
--- a/rtl/ztd_pkg.sv
+++ b/rtl/ztd_pkg.sv
@@ -7,6 +7,7 @@
   localparam int LANES_MAX = 5;
 
   // PACKET TYPES
+  localparam logic [3:0] PKT_FILL = 4'd0;
   localparam logic [3:0] PKT_SEGMENT = 4'd1;
   localparam logic [3:0] PKT_CONFIG = 4'd2;
   localparam logic [3:0] PKT_SCENE_END = 4'd3;
diff -ruN a/tb/zerotree_decoder_tb.sv b/tb/zerotree_decoder_tb.sv
--- a/tb/zerotree_decoder_tb.sv
+++ b/tb/zerotree_decoder_tb.sv
@@ -112,6 +112,15 @@
   logic        last_irq;
   logic [3:0]  last_flags;
 
+  // STATUS TRACE
+  // {irq, err_flags} after each packet head taken at the input, in stream order
+  logic [4:0]  trace_status [MAX_WORDS];
+  int          trace_count;
+  int          trace_step;                    // earliest entry that matches the outputs
+  bit          trace_head;                    // the next word taken starts a packet
+  logic [3:0]  trace_flags;
+  bit          trace_scene_done;
+
   // RESET TRACKING
   bit          reset_acted;
   int          edges_since_release;
@@ -185,6 +194,7 @@
       last_irq = 1'b0;
       last_flags = 4'd0;
       first_after_reset = 1'b1;
+      reset_status_trace();
     end
 
     // flags, interrupt and barriers
@@ -199,6 +209,7 @@
       if (last_flags != 4'd0 && err_flags != 4'd0 && !irq) fail($sformatf("irq low with err_flags %04b", err_flags));
       last_irq = irq;
       last_flags = err_flags;
+      check_status_trace();
     end
 
     // output stream rules
@@ -267,6 +278,7 @@
         first_after_reset = 1'b0;
       end
       accept_cycle[send_index] = cycle;
+      trace_word(s_axis_tdata, s_axis_tlast);
       send_index = send_index + 1;
       send_pending = 1'b0;
     end
@@ -298,6 +310,57 @@
     return 1'b0;
   endfunction
 
+  // STATUS TRACE
+  // The parser reads a head some cycles after the input takes it, and every packet changes the
+  // status, if at all, when its head is read. The outputs must therefore step through the traced
+  // values in order, and never show a value that no packet taken so far leads to.
+  task automatic reset_status_trace();
+    trace_status[0] = 5'd0;
+    trace_count = 1;
+    trace_step = 0;
+    trace_head = 1'b1;
+    trace_flags = 4'd0;
+    trace_scene_done = 1'b0;
+  endtask
+
+  task automatic trace_word(logic [31:0] word, logic last);
+    if (trace_head) begin
+      case (word[31:28])
+        4'd0: ;                               // fill
+        4'd1: if (last) trace_flags[FLAG_EMPTY_SEGMENT] = 1'b1;
+        4'd2: begin
+          if (word[27:25] >= 1 && word[27:25] <= 5 && word[24:21] >= 1 && (word[20:16] & LANE_MASK) != 0) begin
+            trace_flags = 4'd0;
+            trace_scene_done = 1'b0;
+          end else begin
+            trace_flags[FLAG_REJECTED] = 1'b1;
+          end
+          if (!last) trace_flags[FLAG_LONG_PACKET] = 1'b1;
+        end
+        4'd3: begin
+          trace_scene_done = 1'b1;
+          if (!last) trace_flags[FLAG_LONG_PACKET] = 1'b1;
+        end
+        default: trace_flags[FLAG_UNKNOWN] = 1'b1;
+      endcase
+      if (trace_count >= MAX_WORDS) fail("status trace too long");
+      trace_status[trace_count] = {trace_scene_done || trace_flags != 4'd0, trace_flags};
+      trace_count = trace_count + 1;
+    end
+    trace_head = last;
+  endtask
+
+  task automatic check_status_trace();
+    int step;
+    step = trace_step;
+    while (step < trace_count && trace_status[step] !== {irq, err_flags}) step = step + 1;
+    if (step == trace_count) begin
+      fail($sformatf("irq %b err_flags %04b does not follow from the %0d packets taken so far (last matched irq %b err_flags %04b)",
+                     irq, err_flags, trace_count - 1, trace_status[trace_step][4], trace_status[trace_step][3:0]));
+    end
+    trace_step = step;
+  endtask
+
   // BEAT CHECK
   task automatic check_beat();
     logic [15:0] tag;
@@ -744,6 +807,26 @@
     return (segment_last[0] + 3 < case_words) ? segment_last[0] + 3 : case_words;
   endfunction
 
+  // The fill cases at full rate on both streams, then again after a reset each, with gaps in
+  // s_axis_tvalid and stalls on m_axis_tready.
+  task automatic test_fill();
+    int start;
+    test_cases();
+    random_traffic = 1'b1;
+    ready_mode = 2;
+    $display("fill cases again with random traffic from seed %0d", seed);
+    start = 0;
+    while (start < case_list.len()) begin
+      begin_reset_idle();
+      load_next_case(start);
+      stream_whole_case();
+      send_limit = send_count;
+      set_watchdog(case_budget());
+      end_reset();
+      check_case_end();
+    end
+  endtask
+
   // MAIN
 
   // case named at position start of the list, which then moves past it
@@ -787,6 +870,7 @@
     ready_burst = 0;
     pause_cycles = 0;
     case_name = "";
+    reset_status_trace();
     new_stream();
 
     period_ns = 9.615;
@@ -809,9 +893,14 @@
     else if (test_name == "reset") case_list = "reset";
     else if (test_name == "short_payload") case_list = "short_payload";
     else if (test_name == "long_payload") case_list = "long_payload";
+    else if (test_name == "fill") case_list = "fill_stream,fill_unknown";
     else case_list = "";
     void'($value$plusargs("case=%s", case_list));
     if (case_list == "") fail($sformatf("unknown test %s", test_name));
+    if (test_name == "fill") begin
+      random_traffic = 1'b0;
+      ready_mode = 1;
+    end
     if (random_traffic) begin
       $display("test %s, cases %s, LANES %0d, period %0.3f ns, random traffic from seed %0d",
                test_name, case_list, LANES, period_ns, seed);
@@ -838,6 +927,7 @@
     else if (test_name == "lane_pairs") test_lane_pairs();
     else if (test_name == "reset") test_reset();
     else if (test_name == "short_payload") test_short_segments();
+    else if (test_name == "fill") test_fill();
     else test_cases();
 
     $display("BENCH PASS");
