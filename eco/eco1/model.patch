diff --git a/model/cases.py b/model/cases.py
index 37ca714..aeb51ce 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -18,6 +18,9 @@ WRITE_SPACING = 8
 EDGE_TOLERANCE_LSB = 20
 AVERAGE_BLOCKS = 64
 
+# CTRL with SLOW_EN set beside the reset enables, for cases that need the slow loop
+SLOW_LOOP_CTRL = 0x7
+
 
 def slope_lsb(units):
     return units * EDGE_F / (1 << 14)
@@ -195,7 +198,7 @@ def workload():
     scenario = Scenario(11, phase_noise=60, frequency=150, slope=8, curvature=3000, offset_rms=400, noise=600,
                         pol_phase=(0, 2000))
     case = Case("workload", "sustained full rate with phase noise, frequency offset and dispersion", scenario, 11)
-    setting_writes(case, cd_settle=40, cd_interval=16, offset_settle=32)
+    setting_writes(case, ctrl=SLOW_LOOP_CTRL, cd_settle=40, cd_interval=16, offset_settle=32)
     case.builder.blocks_run(600)
     case.run()
     model = case.model
@@ -224,7 +227,7 @@ def dispersion():
     case = Case("dispersion", "static residual dispersion, update held by the receiver", scenario, 21)
     # Start the offset history at once and slow the C loop, so that o(s) sees a long curvature transient
     settle = 300
-    setting_writes(case, cd_settle=settle, cd_interval=16, offset_settle=0, gains=0x06362,
+    setting_writes(case, ctrl=SLOW_LOOP_CTRL, cd_settle=settle, cd_interval=16, offset_settle=0, gains=0x06362,
                    cd_step_limit=DISPERSION_STEP_LIMIT)
     builder = case.builder
     builder.blocks_run(settle + 504)
@@ -480,7 +483,8 @@ def freeze():
     case = Case("freeze", "fast loop frozen and released with the slow loop enabled", scenario, 61)
     settle = 8
     offset_settle = 4
-    setting_writes(case, offset_settle=offset_settle, cd_settle=settle, cd_interval=16, cd_step_limit=FREEZE_STEP_LIMIT)
+    setting_writes(case, ctrl=SLOW_LOOP_CTRL, offset_settle=offset_settle, cd_settle=settle, cd_interval=16,
+                   cd_step_limit=FREEZE_STEP_LIMIT)
     builder = case.builder
     builder.blocks_run(FREEZE_START)
     builder.write(even(builder.cycle + 6), cm.CTRL, 0xF)
diff --git a/model/cpe_model.py b/model/cpe_model.py
index 75dc731..f4a1758 100644
--- a/model/cpe_model.py
+++ b/model/cpe_model.py
@@ -40,7 +40,7 @@ C_Y = 0x098
 NU_Y = 0x09C
 
 SETTING_RESET = {
-    CTRL: 0x7,
+    CTRL: 0x5,
     GAINS: 0x03362,
     NU_LIMIT: 0x7FFFFF,
     B_LIMIT: 0x7FFFFF,
diff --git a/model/test_model.py b/model/test_model.py
index aa29e21..5376e71 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -183,6 +183,56 @@ def test_two_lanes():
     assert all(len(line[part]) == 2 for line in corrections for part in range(4))
 
 
+# Keep the slow loop off from reset until SLOW_EN is written
+SLOW_EN_SETTLE = 8
+SLOW_EN_BLOCK = 528
+SLOW_EN_WRITE_EDGE = 16 * SLOW_EN_BLOCK + 24
+
+
+def slow_loop_run(writes, blocks):
+    builder = CaseBuilder(Scenario(3, noise=200, curvature=1000))
+    builder.blocks_run(blocks)
+    builder.idle(40)
+    model = cm.Model(writes=writes)
+    model.run(builder.lines)
+    return model
+
+
+def update_edge(reload_block, settle):
+    last_block = reload_block + settle + cm.WINDOW_ENTRIES - 1
+    return 16 * last_block + 15 + latency.UPDATE_EDGE
+
+
+def test_slow_loop_waits_for_slow_en():
+    settle = [(0, cm.CD_SETTLE, SLOW_EN_SETTLE)]
+    assert cm.SETTING_RESET[cm.CTRL] == 0x5
+
+    # Show that the run is long enough for an update with SLOW_EN set from reset
+    enabled = slow_loop_run(settle + [(0, cm.CTRL, 0x7)], SLOW_EN_SETTLE + cm.WINDOW_ENTRIES + 2)
+    assert [update["edge"] for update in enabled.updates] == [update_edge(0, SLOW_EN_SETTLE)]
+
+    # The write reaches the shadow of the first block whose E18 is at or after it
+    blocks = SLOW_EN_BLOCK + SLOW_EN_SETTLE + cm.WINDOW_ENTRIES + 2
+    model = slow_loop_run(settle + [(SLOW_EN_WRITE_EDGE, cm.CTRL, 0x7)], blocks)
+    reload = [index for index, record in enumerate(model.blocks) if record["settings"].slow_en][0]
+    assert reload == SLOW_EN_BLOCK
+    assert all(record["fill"] == 0 for record in model.blocks[:reload + SLOW_EN_SETTLE])
+    edges = [update["edge"] for update in model.updates]
+    print(f"SLOW_EN written at edge {SLOW_EN_WRITE_EDGE}: first update after edge {edges}")
+    assert edges == [update_edge(SLOW_EN_BLOCK, SLOW_EN_SETTLE)] == [16799]
+
+
+# Load the settle again when the shadow's SLOW_EN first rises after the core reset
+def test_slow_en_written_before_first_block():
+    writes = [(2, cm.CD_SETTLE, SLOW_EN_SETTLE), (4, cm.CTRL, 0x7)]
+    model = slow_loop_run(writes, SLOW_EN_SETTLE + cm.WINDOW_ENTRIES + 2)
+    assert model.blocks[0]["settings"].slow_en and model.blocks[0]["settings"].cd_settle == SLOW_EN_SETTLE
+    assert all(record["fill"] == 0 for record in model.blocks[:SLOW_EN_SETTLE])
+    edges = [update["edge"] for update in model.updates]
+    print(f"CD_SETTLE and SLOW_EN written before block 0: first update after edge {edges}")
+    assert edges == [update_edge(0, SLOW_EN_SETTLE)] == [8351]
+
+
 # Generate a case twice from its seeds
 def test_cases_are_deterministic():
     import cases
