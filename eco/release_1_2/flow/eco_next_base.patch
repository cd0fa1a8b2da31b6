# For the next base revision, and not applied: the ECO stage with SRAM inputs given a gate area and
# antenna rounds on ratios 10% under the kit's (run trial-1.2a). It adds diodes in the base layers,
# so release 1.2's metal-only change cannot take it. Apply with patch -p1 from the repository's root.
diff --git a/flow/eco.tcl b/flow/eco.tcl
index 83d9c28..4a43a5a 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -253,12 +253,49 @@ write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
 # router to resolve rather than search without end
 global_route -end_incremental -congestion_iterations 30 -allow_congestion
 detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
+# The SRAM abstracts give no gate area, so the antenna check cannot see the gates behind their
+# inputs. Each input gets 0.20 um2, the poly over active of an A_DIN input in the kit's GDS
+foreach library [[ord::get_db] getLibs] {
+  foreach master [$library getMasters] {
+    if {![string match RM_IHPSG13_* [$master getName]]} {
+      continue
+    }
+    foreach mterm [$master getMTerms] {
+      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
+        if {![$mterm hasDefaultAntennaModel]} {
+          $mterm createDefaultAntennaModel
+        }
+        [$mterm getDefaultAntennaModel] addGateAreaEntry 0.20
+      }
+    }
+  }
+}
+
+# The antenna check leaves out Metal1 and the macros' own wires, and its -ratio_margin reaches no
+# net that the check passes, so gates at 0.5% and 2.9% over the kit's ratio in its deck read
+# 199.95 and 195.49 here (run antenna-layers-1.1). The rounds below run on ratios 10% under the
+# kit's, which are restored before the last check and the database
+set antenna_rules {}
+foreach layer [[[ord::get_db] getTech] getLayers] {
+  if {[$layer hasDefaultAntennaRule]} {
+    set rule [$layer getDefaultAntennaRule]
+    lappend antenna_rules [list $rule [$rule getCAR] [$rule getPAR]]
+    $rule setCAR [expr {0.9 * [$rule getCAR]}]
+    $rule setPAR [expr {0.9 * [$rule getPAR]}]
+  }
+}
+
 # Rerouted long nets can break the antenna rules again. One round of diodes left 2 of 4 nets
 # (run seventh-pass), so up to three rounds, each with a further route
-for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] > 0} {incr round} {
-  if {![repair_antennas -ratio_margin 10]} break
+for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_margin.log] > 0} {incr round} {
+  if {![repair_antennas]} break
   detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
 }
+foreach entry $antenna_rules {
+  lassign $entry rule car par
+  $rule setCAR $car
+  $rule setPAR $par
+}
 check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
 
 filler_placement $::env(FILL_CELLS)
