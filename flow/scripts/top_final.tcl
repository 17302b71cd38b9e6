# ==============================================================================
# top_final.tcl    Fill, final views and extracted timing
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl

read_db $build/13_patch.odb

# Nets left without wires
# A net whose guides are cleared before incremental global routing starts
# gets no new guides, and the detailed router then leaves it open without a
# marker. The late ECO's register moves did so to two clock leaves of
# top-route-7, so the stage stops on any such net.
set opens {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend opens [$net getName]
  }
}
if {[llength $opens]} {
  error "[llength $opens] nets have no wires: [lrange $opens 0 9]"
}

# RVT twins for the hold swaps below; no other stage uses them
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner $top_corners {
  set process [dict get $processes $corner]
  foreach group {AO INVBUF OA SIMPLE} {
    # The kit has a later SIMPLE library beside the 2021 one that the other
    # Vts and sign-off use
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${process}_nldm_2*.lib.gz]] 0]
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
}

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, since decap placed after routing can break spacing to
# the wires. Every row is filled and the taps stay.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# A net that shares its name with an instance is misread from the SPEF name
# map. insert_buffer numbers both alike, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, and a final stage
# that wrote its DEF after the extraction for its swaps left 6,301 min-area
# markers in one strip of top-route-5's sign-off routing check. The DEF is
# therefore written first, and the relink stage applies the swaps below to
# it.
write_def $build/6_final.def

# Partition pins as routed, for the check when the views are read back
set pins {}
foreach mterm [[[ord::get_db] findMaster pge_bank] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set stream [open $build/6_final.pins w]
puts $stream $pins
close $stream

# ------------------------------------------------------------------------------
# Last setup misses
# ------------------------------------------------------------------------------

# Hold repair works at both corners at once and can leave more buffers on a
# port path than hold at FF needs, and the ECO's setup repair does not take
# them out. The paths that still miss setup at SS get SLVT twins of their
# LVT cells, one a round, while hold keeps 10 ps (slvt_swap.tcl). Paths
# under 5 ps count as misses: the sign-off run of top-route-6 read -0.3 ps
# on scan_in[32] into u_decoder/load_data[54], where this stage read +0.3.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_swap.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/6_final_swap.spef
}

# The constraints come after the parasitics, so that the port reference
# register is chosen on extracted clock arrivals, as in sign-off. Read
# before them, rebuild-3 chose a register 19.6 ps earlier at SS than
# sign-off did, and this stage read +6.3 ps on the query port where
# sign-off read -13.3 ps.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
puts [format "Before swaps: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Late port registers
# ------------------------------------------------------------------------------

# A port register more than 45 ps after the mean clock arrival at SS gets an
# SLVT twin of the leaf buffer that drives its clock pin, which has the same
# footprint and pins, so no wire moves. The specification's bound is 50 ps.
# u_collector/lane_row_credit[3] of top-route-7 sits 62 um from its leaf
# buffer at the east end of the spine, with no nearer leaf under the same
# source for the late ECO to move it to, and read +50.0 ps at SS there. The
# swap is kept only if that register comes earlier and no port register on
# the leaf ends more than 45 ps off the mean at any corner.
# The means are read again after each swap, with the timing brought up to
# date first.
proc update_means {} {
  global top_corners means
  worst_slack -max
  set means {}
  foreach corner $top_corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
}

proc clock_offsets {clock_pin} {
  global top_corners means
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  set offsets {}
  foreach corner $top_corners {
    dict set offsets $corner \
      [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] - [dict get $means $corner]}]
  }
  return $offsets
}

proc leaf_port_registers {net port_regs} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $port_regs [[$iterm getInst] getName]]} {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set port_regs [port_registers]
update_means
set leaf_swaps 0
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![dict exists $port_regs [$inst getName]]} {
    continue
  }
  set late [dict get [clock_offsets $clock_pin] slow]
  if {$late <= 45.0} {
    continue
  }
  set net [$iterm getNet]
  set buffer NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer [$pin getInst]
    }
  }
  set master [expr {$buffer eq "NULL" ? "" : [[$buffer getMaster] getName]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    continue
  }
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    puts [format "Port register %s: %+.1f ps at SS, leaf driver %s has no SLVT twin" \
      [$inst getName] $late $master]
    continue
  }
  replace_cell [sta::find_instance [$buffer getName]] $twin
  update_means
  set now [dict get [clock_offsets $clock_pin] slow]
  set keep [expr {$now < $late}]
  foreach pin [leaf_port_registers $net $port_regs] {
    dict for {corner offset} [clock_offsets $pin] {
      if {abs($offset) > 45.0} {
        set keep 0
      }
    }
  }
  if {!$keep} {
    replace_cell [sta::find_instance [$buffer getName]] $master
    update_means
    puts [format "Port register %s: %+.1f ps at SS, SLVT leaf %s refused (%+.1f ps)" \
      [$inst getName] $late [$buffer getName] $now]
    continue
  }
  incr leaf_swaps
  puts [format "Port register %s: %+.1f ps at SS, %+.1f ps with SLVT leaf %s" \
    [$inst getName] $late $now [$buffer getName]]
}
puts "Leaf buffers swapped to SLVT: $leaf_swaps"

# A port register more than 45 ps before the mean at SS gets RVT twins of
# the delay buffers on its own clock path, nearest first, until it is
# within 45 ps. The clock tree stage gave the ingest skid registers of
# top-route-6 two BUFx2 delay buffers each, and they still came out 46 to
# 51 ps early at SS there. A swap is kept only if the register comes later
# and no port register on the buffer's net ends more than 45 ps after the
# mean at any corner.
set delay_swaps 0
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![dict exists $port_regs [$inst getName]]} {
    continue
  }
  set early [dict get [clock_offsets $clock_pin] slow]
  if {$early >= -45.0} {
    continue
  }
  set now $early
  set net [$iterm getNet]
  while {$now < -45.0} {
    set buffer NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set buffer [$pin getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match *clk_delay* [$buffer getName]]} {
      break
    }
    set master [[$buffer getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
      replace_cell [sta::find_instance [$buffer getName]] $twin
      update_means
      set later [dict get [clock_offsets $clock_pin] slow]
      set keep [expr {$later > $now}]
      foreach pin [leaf_port_registers $net $port_regs] {
        dict for {corner offset} [clock_offsets $pin] {
          if {$offset > 45.0} {
            set keep 0
          }
        }
      }
      if {$keep} {
        incr delay_swaps
        set now $later
      } else {
        replace_cell [sta::find_instance [$buffer getName]] $master
        update_means
      }
    }
    set net [[$buffer findITerm A] getNet]
  }
  puts [format "Port register %s: %+.1f ps at SS, %+.1f ps with RVT delay buffers" \
    [$inst getName] $early $now]
}
puts "Delay buffers swapped to RVT: $delay_swaps"
source [file dirname [info script]]/slvt_swap.tcl
proc report_swaps {kind result} {
  lassign $result swapped rounds refused
  puts [format "After %d %s swaps in %d rounds (%d refused): setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $swapped $kind $rounds $refused [worst_slack -corner slow -max] \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}

# Hold misses first, on slower twins (slvt_swap.tcl), keeping 10 ps of setup
# on every path through a swapped cell: top-route-7 read -3.1 ps at FF here,
# on a scan shift path behind a port register delay buffer that the late ECO
# added after its hold repair. Then setup misses, then hold once more. The
# 3 ps of hold margin allows for the gap between this stage's extraction and
# sign-off's. Setup is repaired to 15 ps, because sign-off chooses the port
# reference at each corner alone and this stage at both at once: on
# rebuild-3's extraction the query port read 8.5 ps less slack with the
# slow corner's choice than with this one.
report_swaps hold  [swap_hold_misses  $top_corners 20 3.0 10.0]
report_swaps setup [swap_setup_misses $top_corners 40 10.0 15.0]
report_swaps hold  [swap_hold_misses  $top_corners 20 3.0 10.0]

# Slew that the patch stage's second routing left over the limit: in top-6
# one load pin read 323.6 ps at SS after it. The driver of each such net
# gets its SLVT twin, which has the same footprint and needs no new wire.
set violators $build/reports/6_final_violators.rpt
report_check_types -max_slew -violators > $violators
set stream [open $violators]
set slew_pins [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} [read $stream]]
close $stream
set slew_swaps 0
foreach {line name} $slew_pins {
  set load [$block findITerm $name]
  if {$load eq "NULL" || [$load getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$load getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [swap_candidate [$driver getName]]} {
      set twin [regsub {_ASAP7_75t_L$} [[$driver getMaster] getName] _ASAP7_75t_SL]
      replace_cell [sta::find_instance [$driver getName]] $twin
      incr slew_swaps
      puts "Slew: driver [$driver getName] of $name swapped to $twin"
    }
  }
}
puts [format "After %d slew swaps: %d slew violations, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  $slew_swaps [sta::max_slew_violation_count] [worst_slack -corner slow -max] \
  [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
file delete $build/6_final_swap.spef

set stream [open $build/6_final.swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $stream [list [$inst getName] $master]
  }
}
close $stream

write_verilog $build/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# One set of rules, read once for each corner: a single read leaves the fast
# corner's hold a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/6_final.spef
}

set stream [open $build/reports/6_final.rpt w]
foreach corner $top_corners {
  puts $stream [format "%-28s %10.1f" "worst setup $corner, ps" [worst_slack -corner $corner -max]]
  puts $stream [format "%-28s %10.1f" "worst hold $corner, ps"  [worst_slack -corner $corner -min]]
  puts $stream [format "%-28s %10.1f" "total negative setup $corner, ps" [total_negative_slack -corner $corner -max]]
}
puts $stream [format "%-28s %10d" "slew violations" [sta::max_slew_violation_count]]
close $stream
set paths {-format full -fields {fanout cap slew} -digits 1}
report_checks -path_delay max {*}$paths -scenes slow -group_path_count 20 > $build/reports/6_final_setup.rpt
report_checks -path_delay min {*}$paths -scenes fast -group_path_count 20 > $build/reports/6_final_hold.rpt
report_clock_skew > $build/reports/6_final_skew.rpt
