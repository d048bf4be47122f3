# ----------------------------------------------------------------------------
# slow_cfg_clock.tcl   Planted fault: slow cells in the cfg_clk chain
# ----------------------------------------------------------------------------
# Deliberate test bug for the sign-off's fault check. The delay buffers at
# the cfg_clk root are swapped for their RVT twins, which keeps the routed
# wires and puts the cfg_clk tree behind core_clk.

read_db build/layout/6_final.odb

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match cfg_clk_delay* [$inst getName]] && [string match *_L $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]R]
    incr count
  }
}
if {$count == 0} {
  puts "slow_cfg_clock: no LVT delay buffer on cfg_clk"
  exit 1
}

write_db build/layout/6_final.odb
puts "slow_cfg_clock: $count delay buffers swapped for RVT"
