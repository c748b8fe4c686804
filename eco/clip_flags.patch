diff --git a/design.json b/design.json
index e6a4a13..a2e7147 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=reset_ring",
       "+test=reset_main",
       "+test=tap",
-      "+test=discard"
+      "+test=discard",
+      "+test=clip"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/designs/element_partition.json b/designs/element_partition.json
index 31d0a58..3bc015a 100644
--- a/designs/element_partition.json
+++ b/designs/element_partition.json
@@ -57,7 +57,8 @@
       "+test=reset_ring",
       "+test=reset_main",
       "+test=tap",
-      "+test=discard"
+      "+test=discard",
+      "+test=clip"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/mdbf_model.py b/model/mdbf_model.py
index 72282d5..8875d26 100644
--- a/model/mdbf_model.py
+++ b/model/mdbf_model.py
@@ -38,6 +38,7 @@ WEIGHT_BASE       = 0x008
 MU_ACTIVE_BASE    = 0x010
 WEIGHT_ACTIVE_BASE = 0x018
 CONTROL_ADDRESS   = 0x020
+CLIP_ADDRESS      = 0x021
 TAP0_BASE         = 0x100
 TAP1_BASE         = 0x200
 
@@ -182,11 +183,16 @@ def amplitude_index(x):
 # Predistorter
 # -----------------------------------------------------------------------------
 
-def tap_sum(x, g0, x_prev, g1):
+def rounded_tap_sum(x, g0, x_prev, g1):
     s0 = complex_product(x, g0)
     s1 = complex_product(x_prev, g1)
     assert fits(s0[0], 31) and fits(s0[1], 31) and fits(s1[0], 31) and fits(s1[1], 31)
-    return (sat(rnd(s0[0] + s1[0], 14), 14), sat(rnd(s0[1] + s1[1], 14), 14))
+    return (rnd(s0[0] + s1[0], 14), rnd(s0[1] + s1[1], 14))
+
+
+def tap_sum(x, g0, x_prev, g1):
+    total = rounded_tap_sum(x, g0, x_prev, g1)
+    return (sat(total[0], 14), sat(total[1], 14))
 
 
 @dataclass
@@ -196,6 +202,12 @@ class ElementSample:
     z: tuple
     g0_word: int
     g1_word: int
+    unsaturated: tuple = None
+
+    @property
+    def clipped(self):
+        """True when the output saturation changed I or Q."""
+        return self.unsaturated is not None and self.unsaturated != self.z
 
     @property
     def tap_word(self):
@@ -223,6 +235,7 @@ class Partition:
     tap1: list = field(default_factory=lambda: [None] * TABLE_ENTRIES)
     x_prev: list = field(default_factory=lambda: [(0, 0)] * LOCAL_ELEMENTS)
     a_prev: list = field(default_factory=lambda: [0] * LOCAL_ELEMENTS)
+    clip: int = 0
 
     def write(self, local, data):
         data &= 0xFFFFFFFF
@@ -232,6 +245,8 @@ class Partition:
             self.weight_shadow[local - WEIGHT_BASE] = data & 0x0FFF0FFF
         elif local == CONTROL_ADDRESS:
             self.pd_enable = bool(data & 1)
+        elif local == CLIP_ADDRESS:
+            self.clip &= ~data & 0xF
         elif TAP0_BASE <= local < TAP0_BASE + TABLE_ENTRIES:
             self.tap0[local - TAP0_BASE] = data
         elif TAP1_BASE <= local < TAP1_BASE + TABLE_ENTRIES:
@@ -248,6 +263,8 @@ class Partition:
             return self.weight_active[local - WEIGHT_ACTIVE_BASE]
         if local == CONTROL_ADDRESS:
             return int(self.pd_enable)
+        if local == CLIP_ADDRESS:
+            return self.clip
         if TAP0_BASE <= local < TAP0_BASE + TABLE_ENTRIES:
             return self.tap0[local - TAP0_BASE]
         if TAP1_BASE <= local < TAP1_BASE + TABLE_ENTRIES:
@@ -267,12 +284,16 @@ class Partition:
         self.a_prev[element] = a
 
         if not self.pd_enable:
-            return ElementSample(x, a, x, BYPASS_G0_WORD, BYPASS_G1_WORD)
+            return ElementSample(x, a, x, BYPASS_G0_WORD, BYPASS_G1_WORD, x)
 
         g0_word = self.read_gain(0, element * INDEXES + a)
         g1_word = self.read_gain(1, element * INDEXES + a_prev)
-        z = tap_sum(x, gain_from_word(g0_word), x_prev, gain_from_word(g1_word))
-        return ElementSample(x, a, z, g0_word, g1_word)
+        total = rounded_tap_sum(x, gain_from_word(g0_word), x_prev, gain_from_word(g1_word))
+        z = (sat(total[0], 14), sat(total[1], 14))
+        sample = ElementSample(x, a, z, g0_word, g1_word, total)
+        if sample.clipped:
+            self.clip |= 1 << element
+        return sample
 
     def apply(self):
         self.mu_active = list(self.mu_shadow)
@@ -301,7 +322,9 @@ class MistassiniDbf:
 
     Ring accesses are modelled whole. Frame timing, the framing after a ring
     reset, the ready-flag sample and the handshake are left to the testbench,
-    and so are the drop rule and BEAM_OVERRUN.
+    and so are the drop rule and BEAM_OVERRUN. CLIP is set when a sample is
+    processed, so a clear and a set at one edge are also left to the
+    testbench.
 
     APPLY copies the shadow settings to the active ones at once. The block
     copies them at the end of the sample in progress, which gives the same
diff --git a/model/test_model.py b/model/test_model.py
index 856a9b7..97cb671 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -257,6 +257,132 @@ def test_tap_word_layout():
     assert sample.tap_word == (0x3FFF << 78) | (2 << 64) | (0x40000000 << 32) | 0x1234ABCD
 
 
+# -----------------------------------------------------------------------------
+# Output clipping flags
+# -----------------------------------------------------------------------------
+
+DIAGONAL_GAIN = 0x7FFF7FFF      # 2 + 2j, less one LSB per part
+UNITY_GAIN = 0x40000000
+
+
+def clipping_partition(element):
+    partition = model.Partition(pd_enable=True)
+    for index in range(model.INDEXES):
+        partition.tap0[element * model.INDEXES + index] = DIAGONAL_GAIN
+        partition.tap1[element * model.INDEXES + index] = 0
+    return partition
+
+
+@pytest.mark.parametrize("element, x, z, unsaturated", [
+    # (3000 - 3000j) (32767 + 32767j) / 2^14 = 11999.6
+    (0, (3000, -3000), (8191, 0), (12000, 0)),
+    (1, (-3000, 3000), (-8192, 0), (-12000, 0)),
+    (2, (3000, 3000), (0, 8191), (0, 12000)),
+    (3, (-3000, -3000), (0, -8192), (0, -12000)),
+])
+def test_clip_at_each_end(element, x, z, unsaturated):
+    partition = clipping_partition(element)
+    sample = partition.predistort(element, x, model.amplitude_index(x))
+    assert sample.z == z
+    assert sample.unsaturated == unsaturated
+    assert sample.clipped
+    assert partition.clip == 1 << element
+    assert partition.read(model.CLIP_ADDRESS) == 1 << element
+
+
+def test_clip_not_set_inside_range():
+    partition = clipping_partition(2)
+    sample = partition.predistort(2, (2000, -2000), 23)
+    assert sample.z == sample.unsaturated == (8000, 0)
+    assert not sample.clipped
+    assert partition.clip == 0
+
+
+@pytest.mark.parametrize("part", [0, 1])
+@pytest.mark.parametrize("x, x_prev, total", [
+    ((8191, 8191), (0, 0), 8191),
+    ((8191, 8191), (1, 1), 8192),       # one over, by the tap-1 term
+    ((-8192, -8192), (0, 0), -8192),
+    ((-8192, -8192), (-1, -1), -8193),
+])
+def test_clip_threshold(part, x, x_prev, total):
+    # unity gains on both taps; the other part stays at zero
+    partition = model.Partition(pd_enable=True)
+    partition.tap0[0] = UNITY_GAIN
+    partition.tap1[0] = UNITY_GAIN
+    x = (x[0], 0) if part == 0 else (0, x[1])
+    x_prev = (x_prev[0], 0) if part == 0 else (0, x_prev[1])
+    partition.x_prev[0] = x_prev
+    sample = partition.predistort(0, x, 0)
+    assert sample.unsaturated[part] == total and sample.unsaturated[1 - part] == 0
+    assert sample.clipped == (not model.fits(total, 14))
+    assert partition.clip == (1 if sample.clipped else 0)
+
+
+def test_clip_write_one_to_clear():
+    partition = model.Partition()
+    partition.clip = 0xF
+    partition.write(model.CLIP_ADDRESS, 0)
+    assert partition.read(model.CLIP_ADDRESS) == 0xF
+    partition.write(model.CLIP_ADDRESS, 0xFFFFFFF0)
+    assert partition.read(model.CLIP_ADDRESS) == 0xF
+    partition.write(model.CLIP_ADDRESS, 0x5)
+    assert partition.read(model.CLIP_ADDRESS) == 0xA
+    partition.write(model.CLIP_ADDRESS, 0xFFFFFFFF)
+    assert partition.read(model.CLIP_ADDRESS) == 0
+
+
+def test_bypass_sets_no_clip():
+    # with the predistorter on, this sample clips element 1 on I
+    partition = clipping_partition(1)
+    partition.pd_enable = False
+    partition.clip = 0x4
+    sample = partition.predistort(1, (3000, -3000), 35)
+    assert sample.z == (3000, -3000)
+    assert not sample.clipped
+    assert partition.clip == 0x4
+
+
+def test_block_clip_flags():
+    # element 5 (partition 1, local element 1) weighted 1 on both beams at
+    # mu 0, so x = 2 rnd(2047 b / 2048) for a beam sample b on both beams
+    block = model.MistassiniDbf()
+    clip_address = 0x1000 + 0x400 * 1 + 0x021
+    control_address = 0x1000 + 0x400 * 1 + 0x020
+    for pair in (2, 3):
+        block.ring_write(0x1000 + 0x400 * 1 + 0x008 + pair, 0x07FF0000)
+    for index in range(model.INDEXES):
+        for local in range(model.LOCAL_ELEMENTS):
+            gain = DIAGONAL_GAIN if local == 1 else UNITY_GAIN
+            block.ring_write(model.table_address(1, 0, local * 64 + index), gain)
+            block.ring_write(model.table_address(1, 1, local * 64 + index), 0)
+    block.ring_write(0x0002, 0)
+    clipping = ((1500, -1500), (1500, -1500))
+    quiet = ((0, 0), (0, 0))
+
+    # bypass after reset, then the predistorter on
+    assert not any(s.clipped for s in block.step(*clipping))
+    assert block.ring_read(clip_address) == 0
+    block.ring_write(control_address, 1)
+    samples = block.step(*clipping)
+    assert samples[5].x == (2998, -2998) and samples[5].z == (8191, 0)
+    assert [s.clipped for s in samples] == [e == 5 for e in range(16)]
+    assert block.ring_read(clip_address) == 0x2
+    assert [block.ring_read(0x1000 + 0x400 * p + 0x021) for p in (0, 2, 3)] == [0, 0, 0]
+    block.step(*quiet)
+    assert block.ring_read(clip_address) == 0x2
+    block.ring_write(clip_address, 0xD)
+    assert block.ring_read(clip_address) == 0x2
+    block.ring_write(clip_address, 0x2)
+    assert block.ring_read(clip_address) == 0
+
+    # set flags stay through bypass, which sets none
+    block.step(*clipping)
+    block.ring_write(control_address, 0)
+    assert not any(s.clipped for s in block.step(*clipping))
+    assert block.ring_read(clip_address) == 0x2
+
+
 # -----------------------------------------------------------------------------
 # Configuration timing
 # -----------------------------------------------------------------------------
diff --git a/rtl/element_partition.sv b/rtl/element_partition.sv
index 54d60ad..2923e49 100644
--- a/rtl/element_partition.sv
+++ b/rtl/element_partition.sv
@@ -56,6 +56,7 @@ module element_partition (
   logic [11:0]      slot_weight_i;
   logic [11:0]      slot_weight_q;
   logic             pd_enable;
+  logic [3:0]       clip_set;
 
   logic             v_valid;
   logic [2:0]       v_pair;
@@ -129,6 +130,7 @@ module element_partition (
     .slot_weight_i (slot_weight_i),
     .slot_weight_q (slot_weight_q),
     .pd_enable     (pd_enable),
+    .clip_set      (clip_set),
     .table_read    (table_read),
     .tap0_b_enable (tap0_b_enable),
     .tap1_b_enable (tap1_b_enable),
@@ -193,7 +195,8 @@ module element_partition (
     .tap_data    (tap_data),
     .elem_valid  (elem_valid),
     .elem_i      (elem_i),
-    .elem_q      (elem_q)
+    .elem_q      (elem_q),
+    .clip_set    (clip_set)
   );
 
   // gain tables
diff --git a/rtl/mdbf_partition_config.sv b/rtl/mdbf_partition_config.sv
index ee61a92..31e4158 100644
--- a/rtl/mdbf_partition_config.sv
+++ b/rtl/mdbf_partition_config.sv
@@ -23,6 +23,9 @@ module mdbf_partition_config (
   output logic [11:0] slot_weight_q,
   output logic        pd_enable,
 
+  // output saturation per element
+  input  logic [3:0]  clip_set,
+
   // table port B
   input  logic        table_read,
   output logic        tap0_b_enable,
@@ -55,6 +58,9 @@ module mdbf_partition_config (
 
   logic        active_clk;
 
+  logic [3:0]  clip;
+  logic [3:0]  clip_clear;
+
   // address decode
   assign table_space    = (cfg_addr[9:8] == 2'b01) | (cfg_addr[9:8] == 2'b10);
   assign register_start = cfg_valid & !table_space;
@@ -141,6 +147,19 @@ module mdbf_partition_config (
     end
   end
 
+  // CLIP
+  // The flags run on the ungated clock, because a write-one-to-clear can
+  // come in any slot, and a set at the clearing edge wins.
+  assign clip_clear = {4{register_write & (cfg_addr == 10'h021)}} & cfg_wdata[3:0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip <= '0;
+    end else begin
+      clip <= clip_set | (clip & ~clip_clear);
+    end
+  end
+
   // register read-back
   always_comb begin
     read_word = '0;
@@ -149,7 +168,7 @@ module mdbf_partition_config (
       7'h01: read_word = {4'b0, weight_shadow[cfg_addr[2:0]][23:12], 4'b0, weight_shadow[cfg_addr[2:0]][11:0]};
       7'h02: read_word = {20'b0, mu_active[cfg_addr[2:0]]};
       7'h03: read_word = {4'b0, weight_active[cfg_addr[2:0]][23:12], 4'b0, weight_active[cfg_addr[2:0]][11:0]};
-      7'h04: read_word = {31'b0, pd_enable & (cfg_addr[2:0] == 3'd0)};
+      7'h04: read_word = {28'b0, {4{cfg_addr[2:0] == 3'd1}} & clip} | {31'b0, pd_enable & (cfg_addr[2:0] == 3'd0)};
       default: read_word = '0;
     endcase
   end
diff --git a/rtl/mdbf_predistorter.sv b/rtl/mdbf_predistorter.sv
index 5557b30..942b3fd 100644
--- a/rtl/mdbf_predistorter.sv
+++ b/rtl/mdbf_predistorter.sv
@@ -30,7 +30,10 @@ module mdbf_predistorter (
   // element outputs
   output logic               elem_valid,
   output logic [3:0][13:0]   elem_i,
-  output logic [3:0][13:0]   elem_q
+  output logic [3:0][13:0]   elem_q,
+
+  // output saturation per element
+  output logic        [3:0]  clip_set
 );
 
   function automatic logic signed [13:0] saturate_14(input logic signed [17:0] value);
@@ -42,6 +45,10 @@ module mdbf_predistorter (
     return value[13:0];
   endfunction
 
+  function automatic logic out_of_range_14(input logic signed [17:0] value);
+    return (value > 18'sd8191) | (value < -18'sd8192);
+  endfunction
+
   // One row of 3:2 compressors, as {sum, carry}
   function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
     return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
@@ -497,6 +504,11 @@ module mdbf_predistorter (
     end
   end
 
+  // saturation at the output registers' load
+  for (genvar e = 0; e < 4; e++) begin : g_clip
+    assign clip_set[e] = hold_done & (out_of_range_14(hold_z[e][35:18]) | out_of_range_14(hold_z[e][17:0]));
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       elem_valid <= 1'b0;
diff --git a/tb/mdbf_partition_tb.sv b/tb/mdbf_partition_tb.sv
index c02250c..d9413c4 100644
--- a/tb/mdbf_partition_tb.sv
+++ b/tb/mdbf_partition_tb.sv
@@ -11,10 +11,13 @@ module mdbf_partition_tb;
   localparam int  SAMPLE_CYCLES    = 8;
   localparam int  COMPLETION_LIMIT = 8;
   localparam int  OUTPUT_LIMIT     = 40;
+  localparam int  LOAD_EDGES       = 19;
   localparam real WATCHDOG_NS      = 1.0e5;
 
   localparam logic [9:0] L_MU     = 10'h000;
   localparam logic [9:0] L_WEIGHT = 10'h008;
+  localparam logic [9:0] L_CONTROL = 10'h020;
+  localparam logic [9:0] L_CLIP   = 10'h021;
   localparam logic [9:0] L_TAP0   = 10'h100;
   localparam logic [9:0] L_TAP1   = 10'h200;
 
@@ -152,6 +155,7 @@ module mdbf_partition_tb;
   logic [31:0] completion_data = '0;
   int          elem_count      = 0;
   int          tap_count       = 0;
+  int          load_edge       = -1;
 
   always @(posedge clk) begin : bus_monitor
     clk_edge++;
@@ -174,8 +178,10 @@ module mdbf_partition_tb;
         if (cfg_rdata !== '0) mismatch($sformatf("cfg_rdata %08h while cfg_rvalid is low", cfg_rdata));
       end
 
-      if (elem_valid === 1'b1) elem_count++;
-      else if (elem_valid !== 1'b0) mismatch($sformatf("elem_valid %b", elem_valid));
+      if (elem_valid === 1'b1) begin
+        elem_count++;
+        load_edge = clk_edge - 1;
+      end else if (elem_valid !== 1'b0) mismatch($sformatf("elem_valid %b", elem_valid));
       if (tap_valid === 1'b1) begin
         tap_count++;
         if (elem_valid !== 1'b1) mismatch("tap_valid without elem_valid");
@@ -381,12 +387,203 @@ module mdbf_partition_tb;
       fail($sformatf("bench: %0d element outputs and %0d tap words seen", elem_count, tap_count));
   endtask
 
+  // -------------------------------------------------------------- clip_edges
+  // Element e is weighted 1, -1, j and -j on both beams at mu 0, and its tap-0
+  // table holds 2 + 2j from index 44 up, and for elements 0 and 1 from index
+  // 24 up. A level L on c0 = L - Lj of both beams then gives index 47 at 2047,
+  // where all four saturate (I high, I low, Q high, Q low), and index 35 at
+  // 1500, where only elements 0 and 1 do.
+  localparam int FULL_LEVEL = 2047;
+  localparam int HALF_LEVEL = 1500;
+
+  localparam logic [111:0] FULL_OUTPUTS = {14'sd8191, 14'sd0, -14'sd8192, 14'sd0,
+                                           14'sd0, 14'sd8191, 14'sd0, -14'sd8192};
+  localparam logic [111:0] HALF_OUTPUTS = {14'sd8191, 14'sd0, -14'sd8192, 14'sd0,
+                                           14'sd2998, 14'sd2998, -14'sd3000, -14'sd3000};
+
+  int load_delay   = LOAD_EDGES;
+  int last_capture = -SAMPLE_CYCLES;
+
+  // first capture edge a few cycles ahead that keeps samples eight apart
+  function automatic int next_capture();
+    return clk_edge + 3 > last_capture + SAMPLE_CYCLES ? clk_edge + 3 : last_capture + SAMPLE_CYCLES;
+  endfunction
+
+  // Returns at the falling clk edge in front of rising edge number target
+  task automatic before_edge(input int target);
+    do @(negedge clk); while (clk_edge < target - 1);
+    if (clk_edge != target - 1) fail($sformatf("bench: edge %0d already passed at edge %0d", target, clk_edge));
+  endtask
+
+  task automatic broadcast_at(input int target, input int level);
+    logic [49:0] beam_word;
+    beam_word = {13'h0, 13'h0, 12'(-level), 12'(level)};
+    if (target - last_capture < SAMPLE_CYCLES)
+      fail($sformatf("bench: broadcast at edge %0d, %0d cycles after the last", target, target - last_capture));
+    last_capture = target;
+    before_edge(target);
+    bcast_valid = 1'b1;
+    bcast_data  = {beam_word, beam_word};
+    @(negedge clk);
+    bcast_valid = 1'b0;
+    bcast_data  = ~bcast_data;
+  endtask
+
+  // register access taken at rising edge number target
+  task automatic access_at(input int target, input bit write, input logic [9:0] addr, input logic [31:0] data,
+                           output logic [31:0] rdata);
+    before_edge(target - 1);
+    access(write, addr, data, rdata);
+    if (completion_edge != target + 1)
+      fail($sformatf("bench: access meant for edge %0d completed at edge %0d", target, completion_edge));
+  endtask
+
+  task automatic read_clip_at(input int target, input logic [31:0] expected, input string what);
+    logic [31:0] rdata;
+    access_at(target, 1'b0, L_CLIP, 32'h0, rdata);
+    if (rdata !== expected) mismatch($sformatf("CLIP %s: read %08h, expected %08h", what, rdata, expected));
+  endtask
+
+  task automatic clear_clip_at(input int target, input logic [31:0] data);
+    logic [31:0] rdata;
+    access_at(target, 1'b1, L_CLIP, data, rdata);
+  endtask
+
+  // Outputs hold until the next sample loads.
+  task automatic check_outputs(input int capture, input logic [111:0] expected, input int level);
+    while (clk_edge <= capture + load_delay) @(negedge clk);
+    if (elem_bus !== expected)
+      mismatch($sformatf("element outputs of level %0d: %028h, expected %028h", level, elem_bus, expected));
+  endtask
+
+  // broadcast, saturation and flags checked, ahead of the next case
+  task automatic set_flags(input logic [31:0] expected, input string when);
+    int capture;
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    check_outputs(capture, FULL_OUTPUTS, FULL_LEVEL);
+    check_word(L_CLIP, expected, {"CLIP ", when});
+  endtask
+
+  task automatic clip_setup();
+    for (int e = 0; e < 4; e++) begin
+      logic [31:0] weight;
+      case (e)
+        0:       weight = 32'h07ff_0000;
+        1:       weight = 32'h0800_0000;
+        2:       weight = 32'h0000_07ff;
+        default: weight = 32'h0000_0800;
+      endcase
+      write_word(L_WEIGHT + 10'(2 * e), weight);
+      write_word(L_WEIGHT + 10'(2 * e + 1), weight);
+    end
+    @(negedge clk);
+    cfg_apply = 1'b1;
+    @(negedge clk);
+    cfg_apply = 1'b0;
+
+    for (int e = 0; e < 4; e++)
+      for (int index = 0; index < 64; index++) begin
+        bit doubled = index >= 44 || (e < 2 && index >= 24);
+        write_word(L_TAP0 + 10'(64 * e + index), doubled ? 32'h7fff_7fff : 32'h4000_0000);
+        write_word(L_TAP1 + 10'(64 * e + index), 32'h0);
+      end
+    write_word(L_CONTROL, 32'h1);
+  endtask
+
+  task automatic test_clip_edges();
+    int capture;
+    int quiet;
+    int released;
+
+    power_up_reset();
+    check_word(L_CLIP, 32'h0, "CLIP after reset");
+    clip_setup();
+    check_word(L_CLIP, 32'h0, "CLIP after the set-up");
+
+    // load edge of a saturating sample, upper bits
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    for (int cycles = 0; cycles < OUTPUT_LIMIT && elem_count == 0; cycles++) @(negedge clk);
+    if (elem_count == 0) fail("bench: no element outputs from the first broadcast");
+    if (load_edge - capture != LOAD_EDGES)
+      mismatch($sformatf("outputs loaded %0d edges after the broadcast capture, expected %0d", load_edge - capture,
+                         LOAD_EDGES));
+    load_delay = load_edge - capture;
+    check_outputs(capture, FULL_OUTPUTS, FULL_LEVEL);
+    check_word(L_CLIP, 32'hf, "CLIP after a sample that saturates all four elements");
+    write_word(L_CLIP, 32'hffff_fff0);
+    check_word(L_CLIP, 32'hf, "CLIP after a write of fffffff0");
+    write_word(L_CLIP, 32'hffff_ffff);
+    check_word(L_CLIP, 32'h0, "CLIP after a write of ffffffff");
+
+    // read at the setting edge and one edge later
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    read_clip_at(capture + load_delay, 32'h0, "read at the edge that sets all four bits");
+    check_word(L_CLIP, 32'hf, "CLIP read after the one at the setting edge");
+    write_word(L_CLIP, 32'hf);
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    read_clip_at(capture + load_delay + 1, 32'hf, "read one edge after the setting edge");
+    write_word(L_CLIP, 32'hf);
+    check_word(L_CLIP, 32'h0, "CLIP after a write of f");
+
+    // clears at the setting edge and one edge later
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    clear_clip_at(capture + load_delay, 32'hf);
+    check_word(L_CLIP, 32'hf, "CLIP after a write of f at the edge that sets all four bits");
+    capture = next_capture();
+    broadcast_at(capture, HALF_LEVEL);
+    clear_clip_at(capture + load_delay, 32'hf);
+    check_outputs(capture, HALF_OUTPUTS, HALF_LEVEL);
+    check_word(L_CLIP, 32'h3, "CLIP after a write of f at the edge that sets bits 1 and 0 again");
+    set_flags(32'hf, "after a saturating sample");
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    clear_clip_at(capture + load_delay + 1, 32'hf);
+    check_word(L_CLIP, 32'h0, "CLIP after a write of f one edge after the setting edge");
+
+    // a clear in every slot of a quiet sample, then with the slots idle
+    for (int slot = 0; slot < SAMPLE_CYCLES; slot++) begin
+      set_flags(32'hf, $sformatf("before the clear in slot %0d", slot));
+      quiet = next_capture();
+      fork
+        for (int n = 0; n < 3; n++) broadcast_at(quiet + SAMPLE_CYCLES * n, 0);
+        clear_clip_at(quiet + 1 + slot, 32'hf);
+      join
+      check_word(L_CLIP, 32'h0, $sformatf("CLIP after a write of f at the end of slot %0d", slot));
+    end
+    set_flags(32'hf, "before the clear with the slots idle");
+    clear_clip_at(clk_edge + 2 * SAMPLE_CYCLES, 32'hf);
+    check_word(L_CLIP, 32'h0, "CLIP after a write of f with the slots idle");
+
+    // rst_n while set, with a saturating sample on its way
+    set_flags(32'hf, "before rst_n");
+    capture = next_capture();
+    broadcast_at(capture, FULL_LEVEL);
+    before_edge(capture + 10);
+    #(clk_period / 4.0);
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    released = clk_edge;
+    read_clip_at(released + 3, 32'h0, "first access after rst_n");
+    write_word(L_CLIP, 32'hf);
+    check_word(L_CLIP, 32'h0, "CLIP after a clear behind rst_n");
+    repeat (OUTPUT_LIMIT) @(negedge clk);
+    check_word(L_CLIP, 32'h0, "CLIP once the sample caught by rst_n would have loaded");
+  endtask
+
   // =========================================================================
   // Run selection
   // =========================================================================
   initial begin : sequencer
     if (!$value$plusargs("test=%s", test_name)) test_name = "reset_bus";
     if (test_name == "reset_bus") test_reset_bus();
+    else if (test_name == "clip_edges") test_clip_edges();
     else fail($sformatf("unknown test %s", test_name));
     finish_run();
   end
diff --git a/tb/mdbf_tb.sv b/tb/mdbf_tb.sv
index d991741..ee7789c 100644
--- a/tb/mdbf_tb.sv
+++ b/tb/mdbf_tb.sv
@@ -194,6 +194,7 @@ module mdbf_tb;
   logic [35:0]  cap_obs_mem  [256];
   logic [35:0]  cap_g0_mem   [256];
   logic [35:0]  cap_g1_mem   [256];
+  logic [23:0]  clip_mem     [MAX_SAMPLES];
 
   string case_dir;
   int    sample_count = 0;
@@ -275,6 +276,15 @@ module mdbf_tb;
     load_list("ring_b.hex", b_list, b_count);
   endtask
 
+  task automatic load_clip();
+    int count = 0;
+    foreach (clip_mem[i]) clip_mem[i] = '1;
+    $readmemh(case_file("clip.hex"), clip_mem);
+    while (count < MAX_SAMPLES && clip_mem[count][23:20] == 4'h0) count++;
+    if (count != sample_count)
+      fail($sformatf("%s holds %0d lines for %0d beam samples", case_file("clip.hex"), count, sample_count));
+  endtask
+
   function automatic int param(input int index);
     return int'(param_mem[index][31:0]);
   endfunction
@@ -291,6 +301,7 @@ module mdbf_tb;
   function automatic logic [15:0] mu_active_addr(input int p, input int s);     return part_addr(p, 16 + s);     endfunction
   function automatic logic [15:0] weight_active_addr(input int p, input int s); return part_addr(p, 24 + s);     endfunction
   function automatic logic [15:0] control_addr(input int p);                    return part_addr(p, 32);         endfunction
+  function automatic logic [15:0] clip_addr(input int p);                       return part_addr(p, 33);         endfunction
   function automatic logic [15:0] tap0_addr(input int p, input int entry);      return part_addr(p, 256 + entry); endfunction
   function automatic logic [15:0] tap1_addr(input int p, input int entry);      return part_addr(p, 512 + entry); endfunction
 
@@ -1611,9 +1622,9 @@ module mdbf_tb;
     logic [15:0] unmapped [12];
     int          control_neighbours [5];
 
-    unmapped = '{16'h0006, 16'h0007, 16'h00ff, 16'h0500, 16'h0fff, 16'h1021,
+    unmapped = '{16'h0006, 16'h0007, 16'h00ff, 16'h0500, 16'h0fff, 16'h1022,
                  16'h10ff, 16'h1300, 16'h17ff, 16'h2000, 16'h8000, 16'hffff};
-    control_neighbours = '{'h021, 'h028, 'h030, 'h060, 'h0a0};
+    control_neighbours = '{'h022, 'h028, 'h030, 'h060, 'h0a0};
     load_scenario("capture", 1'b1);
     reset_both();
 
@@ -1638,6 +1649,7 @@ module mdbf_tb;
                    $sformatf("WEIGHT_ACTIVE[%0d] of partition %0d after reset", s, p));
       end
       ring_check(control_addr(p), 32'h0, $sformatf("CONTROL of partition %0d after reset", p));
+      ring_check(clip_addr(p), 32'h0, $sformatf("CLIP of partition %0d after reset", p));
     end
 
     // unknown operations change nothing
@@ -1656,10 +1668,10 @@ module mdbf_tb;
     // unmapped addresses
     foreach (unmapped[i]) ring_check(unmapped[i], 32'h0, "unmapped address");
     ring_write(16'h0006, 32'hffff_ffff);
-    ring_write(16'h1021, 32'hffff_ffff);
+    ring_write(16'h1022, 32'hffff_ffff);
     ring_write(16'h1300, 32'hffff_ffff);
     ring_check(16'h0006, 32'h0, "unmapped address after a write");
-    ring_check(16'h1021, 32'h0, "unmapped address after a write");
+    ring_check(16'h1022, 32'h0, "unmapped address after a write");
     ring_check(16'h1300, 32'h0, "unmapped address after a write");
     ring_check(control_addr(0), 32'h0, "CONTROL of partition 0 after unmapped writes");
     ring_check(mu_addr(0, 1), 32'h0, "MU[1] of partition 0 after unmapped writes");
@@ -2298,6 +2310,128 @@ module mdbf_tb;
     check_status_word(32'h0, "after the main resets");
   endtask
 
+  // -------------------------------------------------------------------- clip
+  logic [15:0] clip_expected = '0;
+
+  function automatic logic [15:0] clip_set_by(input int first, input int last);
+    logic [15:0] flags = '0;
+    for (int n = first; n <= last; n++) flags |= clip_mem[n][15:0];
+    return flags;
+  endfunction
+
+  task automatic check_clip(input logic [15:0] expected, input string when);
+    for (int p = 0; p < 4; p++)
+      ring_check(clip_addr(p), 32'(expected[4 * p +: 4]), $sformatf("CLIP of partition %0d %s", p, when));
+  endtask
+
+  task automatic clip_run(input int first, input int last);
+    stream_run(first, last);
+    drain();
+    clip_expected |= clip_set_by(first, last);
+  endtask
+
+  task automatic set_pd_enable(input bit value);
+    for (int p = 0; p < 4; p++) ring_write(control_addr(p), 32'(value));
+  endtask
+
+  // Writes of 0, of 1 to every other bit and to the other partitions leave
+  // the flag set, and a write of 1 to it clears it.
+  task automatic clip_clear_checks(input int element, input string when);
+    int p = element / 4;
+    logic [31:0] bit_mask = 32'(1 << (element % 4));
+
+    ring_write(clip_addr(p), 32'h0);
+    check_clip(clip_expected, {"after a write of 0, ", when});
+    ring_write(clip_addr(p), ~bit_mask);
+    check_clip(clip_expected, $sformatf("after a write of %08h, %s", ~bit_mask, when));
+    for (int q = 0; q < 4; q++)
+      if (q != p) ring_write(clip_addr(q), 32'hffff_ffff);
+    check_clip(clip_expected, {"after writes of ffffffff to the other partitions, ", when});
+    ring_write(clip_addr(p), bit_mask);
+    clip_expected &= ~16'(1 << element);
+    check_clip(clip_expected, $sformatf("after a write of %08h, %s", bit_mask, when));
+  endtask
+
+  task automatic test_clip();
+    int          clipping [$];
+    int          bypass_first = -1;
+    int          enable_first = -1;
+    int          target = -1;
+    int          next = 0;
+    int          target_partition;
+
+    load_scenario("clip", 1'b0);
+    load_clip();
+    for (int n = 0; n < sample_count; n++) begin
+      if (bypass_first < 0 && clip_mem[n][19:16] == 4'h0) bypass_first = n;
+      if (bypass_first >= 0 && enable_first < 0 && clip_mem[n][19:16] == 4'hf) enable_first = n;
+      if (bypass_first < 0 && clip_mem[n][15:0] != '0) clipping.push_back(n);
+      if (enable_first >= 0 && clip_mem[n][15:0] != '0) target = n;
+    end
+    if (clipping.size() != 4 || bypass_first < 0 || enable_first < 0 || target < 0 || target == enable_first)
+      fail($sformatf("bench: clip.hex gives %0d clipping samples, bypass from %0d, enabled again from %0d",
+                     clipping.size(), bypass_first, enable_first));
+    foreach (clipping[i])
+      if (!$onehot(clip_mem[clipping[i]][15:0]))
+        fail($sformatf("bench: clipping sample %0d sets CLIP bits %04h", clipping[i], clip_mem[clipping[i]][15:0]));
+    target_partition = $clog2(clip_mem[target][15:0]) / 4;
+    $display("clip: samples %0d, %0d, %0d and %0d saturate one element each, PD_ENABLE 0 for samples %0d to %0d",
+             clipping[0], clipping[1], clipping[2], clipping[3], bypass_first, enable_first - 1);
+
+    reset_both();
+    check_clip(16'h0, "after reset");
+    configure();
+
+    // one saturation at a time, cleared after each but the last
+    foreach (clipping[i]) begin
+      int element = $clog2(clip_mem[clipping[i]][15:0]);
+      clip_run(next, clipping[i]);
+      next = clipping[i] + 1;
+      check_clip(clip_expected, $sformatf("after sample %0d saturated element %0d", clipping[i], element));
+      if (i < 3) clip_clear_checks(element, $sformatf("set by sample %0d", clipping[i]));
+    end
+    clip_run(next, bypass_first - 1);
+    check_clip(clip_expected, "after the samples with PD_ENABLE set");
+
+    // PD_ENABLE at 0
+    set_pd_enable(1'b0);
+    clip_run(bypass_first, enable_first - 1);
+    check_clip(clip_expected, "after the clipping samples with PD_ENABLE at 0");
+    set_pd_enable(1'b1);
+    clip_run(enable_first, target - 1);
+    check_clip(clip_expected, "after PD_ENABLE is set again");
+
+    // ring_rst_n alone
+    ring_idle(2);
+    ring_rst_n = 1'b0;
+    ring_idle(3);
+    ring_rst_n = 1'b1;
+    ring_idle(4);
+    response_state = ST_EMPTY;
+    ring_expect_status(OP_FETCH, 16'h0000, 32'h0, ST_EMPTY, "FETCH after ring_rst_n");
+    check_clip(clip_expected, "after ring_rst_n");
+
+    // rst_n while the last clipping sample is in the partitions
+    fork
+      stream_run(target, sample_count - 1);
+      begin
+        wait (beam_tag == target);
+        repeat (12) @(negedge clk);
+        rst_n = 1'b0;
+        zero_outputs = 1'b1;
+        repeat (4) @(negedge clk);
+        rst_n = 1'b1;
+        repeat (4) @(negedge ring_clk);
+        ring_check(clip_addr(target_partition), 32'h0,
+                   $sformatf("CLIP of partition %0d, first access after rst_n", target_partition));
+        check_clip(16'h0, "after rst_n");
+      end
+    join
+    drain();
+    check_clip(16'h0, "after the stream that follows rst_n");
+    check_status_word(32'h0, "after the clip stream");
+  endtask
+
   // =========================================================================
   // Run selection
   // =========================================================================
@@ -2315,6 +2449,7 @@ module mdbf_tb;
       "reset_main": test_reset_main();
       "tap":        test_tap();
       "discard":    test_discard();
+      "clip":       test_clip();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 96e90b6..7ebd29d 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -6,7 +6,7 @@ generate.py : scenario vectors for the Mistassini-DBF testbench
 
 Run from the repository root as ``python3 tests/cases/generate.py``. It writes
 one folder per scenario (workload, apply, extremes, limits, capture, gaps,
-steps) under tests/cases/ and nothing outside it. The seeds are fixed, so
+steps, clip) under tests/cases/ and nothing outside it. The seeds are fixed, so
 every run gives the same files. Every file is plain $readmemh data in lower-case hex, one
 word per line, with no header:
 
@@ -22,6 +22,9 @@ word per line, with no header:
     capture_g0.hex     expected reads of 0x0300 to 0x03ff
     capture_g1.hex     expected reads of 0x0400 to 0x04ff
     tables_after.hex   {address, data} table entries after the update(s)
+    clip.hex           {PD_ENABLE[3:0], CLIP[15:0]} per sample (clip only),
+                       PD_ENABLE of partition p in bit 16 + p while the sample
+                       runs and the CLIP bits it sets, element e in bit e
 
 Scenario limits has the files of workload. Local element 0 of every
 partition takes weights of -1 - 1j on both beams, so full-scale samples of
@@ -29,12 +32,21 @@ partition takes weights of -1 - 1j on both beams, so full-scale samples of
 element 1 takes the sum to its negative end of -8190. The predistorters are
 left in bypass, so the beam sum reaches the outputs unchanged.
 
+Scenario clip has the files of workload and clip.hex. Elements 1, 6, 11 and 12
+take weights of 1, -1, j and -j on both beams at mu 0, and each has a gain of
+2 + 2j at one high index of its tap-0 table, where the other elements have
+unity. A beam sample of L - Lj on both beams then saturates exactly one output
+part at one end, I high, I low, Q high and Q low in that order. The stream
+runs with the predistorters on, then off with the same clipping samples, then
+on again. All other samples stay below index 24.
+
 Scenario steps has the files of workload. Its beam samples hold runs of
 full-scale steps (1500/-1500, 2047/-2048 and -2048/2047) on both parts of
 both beams between ordinary samples, so that c1 takes values beyond 12 bits
 at every delay fraction, and its 32 delay fractions spread over 0 to 4095.
 """
 
+import copy
 import math
 import random
 import sys
@@ -712,12 +724,122 @@ def steps():
     return f"steps: {count} samples, indices {spread[0]}..{spread[-1]}, {len(gains)} entries"
 
 
+# -----------------------------------------------------------------------------
+# Scenario clip
+# -----------------------------------------------------------------------------
+
+# (element, part, sign) of the saturation that each clipping sample causes,
+# the beam level that gives it, and the weight that turns it to that part
+CLIP_EVENTS = ((1, 0, 1), (6, 0, -1), (11, 1, 1), (12, 1, -1))
+CLIP_LEVELS = (1200, 1500, 1800, 2047)
+CLIP_WEIGHTS = {(0, 1): (0x7FF, 0), (0, -1): (-0x800, 0), (1, 1): (0, 0x7FF), (1, -1): (0, -0x800)}
+CLIP_SEGMENTS = ((32, (6, 13, 20, 27), True),
+                 (16, (2, 6, 10, 14), False),
+                 (24, (2, 7, 12, 17), True))
+DIAGONAL_GAIN = 0x7FFF7FFF
+UNITY_WORD = 0x40000000
+HIGH_INDEX = 24
+QUIET_LEVEL = 900
+
+
+def clip_flags(samples):
+    return sum(1 << e for e, sample in enumerate(samples) if sample.clipped)
+
+
+def clip_line(pd_enable, flags):
+    return f"{(0xF0000 if pd_enable else 0) | flags:05x}"
+
+
+def check_clip_event(samples, event):
+    element, part, sign = event
+    total = samples[element].unsaturated
+    assert clip_flags(samples) == 1 << element, (event, hex(clip_flags(samples)))
+    assert saturation_sign(total[part], 14) == sign and model.fits(total[1 - part], 14), (event, total)
+
+
+def clip_scenario():
+    rng = random.Random(1008)
+    mus = [rng.randrange(4096) for _ in range(32)]
+    weights = [random_weight(rng) for _ in range(32)]
+    for element, part, sign in CLIP_EVENTS:
+        for beam in range(2):
+            mus[2 * element + beam] = 0
+            weights[2 * element + beam] = CLIP_WEIGHTS[(part, sign)]
+    clipping = [((level, -level), (level, -level)) for level in CLIP_LEVELS]
+
+    beams, enabled, events = [], [], []
+    for count, offsets, pd_enable in CLIP_SEGMENTS:
+        for offset in range(count):
+            if offset in offsets:
+                events.append((len(beams), offsets.index(offset)))
+                beams.append(clipping[offsets.index(offset)])
+            else:
+                beams.append((random_sample(rng, 0, QUIET_LEVEL), random_sample(rng, 0, QUIET_LEVEL)))
+            enabled.append(pd_enable)
+    config = config_writes(mus, weights)
+
+    # tables: 2 + 2j only where each clipping element meets its own level
+    bypass = configured(config + APPLY).run(beams)
+    peaks = {(CLIP_EVENTS[k][0], bypass[n][CLIP_EVENTS[k][0]].a) for n, k in events}
+    assert len(peaks) == len(CLIP_EVENTS) and min(a for _, a in peaks) >= HIGH_INDEX, peaks
+    gains = {}
+    for entry in sorted(read_entries(bypass, range(4))):
+        partition, table, index = entry
+        element = 4 * partition + index // model.INDEXES
+        a = index % model.INDEXES
+        if table == 0:
+            if (element, a) in peaks:
+                gains[entry] = DIAGONAL_GAIN
+            else:
+                gains[entry] = UNITY_WORD if a >= HIGH_INDEX else unity_gain(rng)
+        else:
+            gains[entry] = 0 if a >= HIGH_INDEX else small_gain(rng)
+
+    ring = config + table_writes(gains) + control_writes(range(4)) + APPLY
+    block = configured(ring)
+    results, lines = [], []
+    event_at = dict(events)
+    for n, sample in enumerate(beams):
+        if n > 0 and enabled[n] != enabled[n - 1]:
+            for partition in range(model.PARTITIONS):
+                block.ring_write(partition_address(partition, model.CONTROL_ADDRESS), int(enabled[n]))
+
+            # the bypassed segment would clip with the predistorters on
+            if not enabled[n]:
+                probe = copy.deepcopy(block)
+                for partition in probe.partitions:
+                    partition.pd_enable = True
+                for m in range(n, len(beams)):
+                    if enabled[m]:
+                        break
+                    samples = probe.step(*beams[m])
+                    if m in event_at:
+                        check_clip_event(samples, CLIP_EVENTS[event_at[m]])
+                    else:
+                        assert clip_flags(samples) == 0, m
+
+        samples = block.step(*sample)
+        results.append(samples)
+        if enabled[n] and n in event_at:
+            check_clip_event(samples, CLIP_EVENTS[event_at[n]])
+        else:
+            assert clip_flags(samples) == 0, n
+        lines.append(clip_line(enabled[n], clip_flags(samples)))
+
+    folder = CASES / "clip"
+    write_common(folder, beams, results, ring)
+    write_lines(folder, "clip.hex", lines)
+    indexes = sorted(a for _, a in peaks)
+    return (f"clip: {len(beams)} samples, {len(events)} clipping samples at indexes {indexes}, "
+            f"{len(gains)} entries")
+
+
 # -----------------------------------------------------------------------------
 # Main
 # -----------------------------------------------------------------------------
 
 def main():
-    for scenario in (workload, apply_scenario, extremes, limits, capture_scenario, gaps, steps):
+    for scenario in (workload, apply_scenario, extremes, limits, capture_scenario, gaps, steps, clip_scenario):
         print(scenario())
 
 
