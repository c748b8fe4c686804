# ----------------------------------------------------------------------------
# clock_bad.tcl : top clock tree with two planted skew faults
# ----------------------------------------------------------------------------

# Writes build/clock_bad/6_cts.odb from the top's clock-tree database with
# three buffers in front of u_partition2's clock pin and three in front of
# the clock pin of one register that talks to a partition.
# scripts/clock_report.tcl must report both.

source build/tech/platform.tcl
source flow/common.tcl
set level mistassini_dbf
read_platform_lefs
read_lef build/element_partition/views/element_partition.lef
read_db build/mistassini_dbf/6_cts.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]

proc delay_pin {iterm stages} {
  global block master
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$iterm getNet]
    set name planted_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
}

# late partition pin
delay_pin [[$block findInst u_partition2] findITerm clk] 3

# late register at a partition pin
set register [lindex [partition_registers] 0]
delay_pin [[$block findInst $register] findITerm CLK] 3
puts "planted register $register"

file mkdir build/clock_bad
write_db build/clock_bad/6_cts.odb
