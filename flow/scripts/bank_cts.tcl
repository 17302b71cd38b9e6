# ==============================================================================
# bank_cts.tcl    Bank clock tree, timing repair and legalization
# ==============================================================================

set start [clock seconds]
source flow/scripts/bank_corners.tcl

read_db $bank_dir/3_place.odb
set ::bank_scan_free 1
read_sdc constraints/pge_bank.func.sdc
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $bank_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree plan
# ------------------------------------------------------------------------------

# The tree is routed on M4 to M6, so its wires are estimated with M5's RC
# (19 ohm/um) instead of the platform's 51 ohm/um average, which would size
# the tree for wires three times too resistive.
set_wire_rc -clock -layer M5

# The clock port drives 5,263 flops, 20 clock gates of 121 to 131 flops each
# and the five SRAMs. The builder balances the gated branches against the
# free ones, so the gates themselves are clocked early. Buffers are LVT,
# BUFx12 at the root and BUFx8 or BUFx12 below.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The tree builder would put the SRAMs on a tree of their own, about 150 ps
# ahead of the flops, which costs their inputs that much setup. Their clock
# pins are taken off the clock before the tree is built, and each is hung
# on the register tree afterwards through a buffer of its own.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by the clock port"
  }
  $pin disconnect
  lappend srams $inst
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Wide leaves
# ------------------------------------------------------------------------------

# The 16 weight rows behind their clock gates lie spread over the MAC array,
# and the builder gave them leaf nets of 6 to 10 flops up to 50 um across,
# which reached 122 ps of clock slew at TT (limit 60). Clustering options do
# not reach these subtrees. Each gated leaf wider than 30 um, its driver
# included, is split instead. Its flops are grouped in 15 um squares, and
# each group gets a buffer of its own on the leaf net, so all of the leaf's
# flops stay one stage deeper alike. The builder's dummy loads stay where
# they are, and the free tree, which holds the port registers, as built.
proc bank_behind_gate {inst} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set inst $driver
  }
}

set wide_leaves 0
set leaf_buffers 0
set square [expr {round(15.0 * $dbu)}]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [string match clkload* [$load getName]]} continue
    if {![string match SDFH* [[$load getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] < 2} continue
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 30 * $dbu || ![bank_behind_gate $inst]} continue
  incr wide_leaves

  set groups [dict create]
  foreach iterm $sinks x [lrange $xs 1 end] y [lrange $ys 1 end] {
    dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set name "bank_leaf_[incr leaf_buffers]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [expr {[mean_clock_arrival clk slow] }]

# Each SRAM gets a copy of a buffer of the ungated tree, driven from the same
# net, so that its clock arrives about when that buffer's output does. The
# SRAMs' paths have over 200 ps of setup slack on both sides, while each of
# their 626 inputs needs 50 ps of hold, so the copy is chosen to clock the
# SRAM about 30 ps ahead of the registers' mean at SS. The branch to the copy
# adds about 0.33 ps a um (first run: 30 ps over 46 to 92 um). Branches of
# 120 um and more read up to 90 ps later at global route than estimated
# here, so each um beyond 60 counts a ps against the choice.
set sram_lead 30.0
set branch_delay 0.33
set branch_reach 60.0
set candidates {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A"} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output
    set vertex [lindex [[lindex [get_pins [$inst getName]/Y] 0] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    lappend candidates [list $inst [sta::time_sta_ui $arrival]]
  }
}
if {![llength $candidates]} { error "no buffer in the ungated clock tree" }

set sram_clock_report {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate inst arrival
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival + $branch_delay * $distance - ($register_mean - $sram_lead)) \
                    + max(0.0, $distance - $branch_reach)}]
    if {$best eq "" || $cost < $best_cost} {
      lassign [list $inst $cost $arrival $distance] best best_cost best_arrival best_distance
    }
  }
  set name "bank_clock_[string map {/ _} [$sram getName]]"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside the 2 um keep-out, on the side that faces the logic
  set side [expr {$pin_x > [[$sram getBBox] xMin] + [[$sram getBBox] getDX] / 2 ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(3.0 * $dbu)}] [expr {$pin_y - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend sram_clock_report [format "%-28s copy of %-24s %6.1f ps %6.1f um away" \
    [$sram getName] [$best getName] $best_arrival $best_distance]
}
global_connect

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

# The chains stitched at placement cross leaf nets and clock gates, so they
# are restitched along the built tree (Specification, section 8).
set heads {}
set tails {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend heads [scan_order_head $block "scan_in\[$chain\]"]
  lappend tails [scan_order_tail $block "scan_out\[$chain\]"]
}
scan_order_restitch $block $heads $tails $bank_dir/reports/scan_order.txt
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/pge_bank.func.sdc

report_clock_skew -setup > $bank_dir/reports/cts_skew.txt
report_clock_skew -hold >> $bank_dir/reports/cts_skew.txt
report_checks -path_delay max -format summary -group_path_count 20 \
  > $bank_dir/reports/cts_before_repair.txt
report_checks -path_delay min -format summary -group_path_count 20 -corner fast \
  >> $bank_dir/reports/cts_before_repair.txt
set before_setup [worst_slack -max -corner slow]
set before_hold  [worst_slack -min -corner fast]

# The tree before repair, for the scan hop figures
write_db $bank_dir/4_0_tree.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# SLVT is allowed here only. Setup first at the slow corner, then hold at
# both, by path class (Specification, section 11). Every endpoint but the
# scan hops on one leaf keeps a margin for the flat timing of the top, which
# reads a block's hold 4 to 6 ps worse than the block alone.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $bank_dont_use

repair_timing -setup -setup_margin 10 -repair_tns 100

bank_repair_hold 15 -max_buffer_percent 30

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -format summary -group_path_count 40 \
  > $bank_dir/reports/cts_paths.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 3 \
  >> $bank_dir/reports/cts_paths.txt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 \
  -group_path_count 3 >> $bank_dir/reports/cts_paths.txt
report_clock_skew -setup >> $bank_dir/reports/cts_skew.txt
report_clock_skew -hold >> $bank_dir/reports/cts_skew.txt

set extra [list \
  [format "wide leaves split      %8d, %d buffers" $wide_leaves $leaf_buffers] \
  [format "register mean arrival  %9.1f ps, slow, before the SRAM clocks" $register_mean] \
  [format "setup before repair    %9.1f ps" $before_setup] \
  [format "hold before repair     %9.1f ps" $before_hold]]
set extra [concat $extra $sram_clock_report]
bank_report cts [expr {[clock seconds] - $start}] $extra

write_db $bank_dir/4_cts.odb
