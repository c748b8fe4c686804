# ----------------------------------------------------------------------------
# clock_bad.tcl : top clock tree with planted skew and slew faults
# ----------------------------------------------------------------------------

# Writes build/clock_bad/6_cts.odb from the top's clock-tree database with
# three buffers in front of u_partition2's clock pin, then a drive-1 buffer
# 100 um away driving that pin, and three buffers in front of the clock pin
# of one register that talks to a partition. scripts/clock_report.tcl must
# report the late pin, its slow edge and the late register.

source build/tech/platform.tcl
source flow/common.tcl
set level mistassini_dbf
read_platform_lefs
read_lef build/element_partition/views/element_partition.lef
read_db build/mistassini_dbf/6_cts.odb
set block [ord::get_db_block]

proc delay_pin {iterm stages {cell sg13g2_buf_4} {dx 0} {dy 0}} {
  global block
  set master [[ord::get_db] findMaster $cell]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$iterm getNet]
    set name planted_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
}

# late partition pin, with a slow edge
delay_pin [[$block findInst u_partition2] findITerm clk] 3
delay_pin [[$block findInst u_partition2] findITerm clk] 1 sg13g2_buf_1 -100000 -40000

# late register at a partition pin
set register [lindex [partition_registers] 0]
delay_pin [[$block findInst $register] findITerm CLK] 3
puts "planted register $register"

file mkdir build/clock_bad
write_db build/clock_bad/6_cts.odb
