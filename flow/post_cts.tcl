# each clock root is moved beside its port, because the tree builder leaves it at the first branch
# point and a port driven by BUFx2 keeps a 50 ps edge only while its own wire is short
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
foreach port {pix_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 30 "$port drives [llength $loads] pins, not a single root buffer"
  }
  set root [lindex $loads 0]
  set master [$root getMaster]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}] \
    [expr {$core_top - [$master getHeight]}]
  utl::info FLW 31 "[$root getName] ([$master getName]) moved beside $port"
}
detailed_placement

# port budgets count from the mean register clock arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
source $::env(NATAL_SDC)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
