# ==============================================================================
# pge_top.shift.sdc   Top level constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs lie inside the partitions, whose own views carry their derate.

# Scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 2 [all_outputs]

# The partitions' views carry no slew limit on their pins, so the library's
# 320 ps is set on the design for every stage to repair against.
set_max_transition 320 [current_design]

# Port delays count from the register nearest the mean clock arrival. Flat
# timing across both levels names that register from the top's own, since
# the partitions' registers would move the mean there.
source /opt/signoff/sdc.tcl
if {[info exists ::top_port_reference]} {
  set outside [list -clock clk -reference_pin [get_pins $::top_port_reference]]
} else {
  set outside [at_mean_arrival clk]
}

# ------------------------------------------------------------------------------
# Ingest, west edge
# ------------------------------------------------------------------------------

set ingest_inputs [get_ports {ingest_data[*] ingest_valid}]
set_input_delay   {*}$outside -max 450 $ingest_inputs
set_input_delay   {*}$outside -min 0   $ingest_inputs
set_output_delay  {*}$outside -max 450 [get_ports ingest_ready]
set_output_delay  {*}$outside -min 0   [get_ports ingest_ready]

# ------------------------------------------------------------------------------
# Query, north edge
# ------------------------------------------------------------------------------

set query_inputs [get_ports {query_data[*] query_valid}]
set_input_delay   {*}$outside -max 650 $query_inputs
set_input_delay   {*}$outside -min 0   $query_inputs
set_output_delay  {*}$outside -max 650 [get_ports query_ready]
set_output_delay  {*}$outside -min 0   [get_ports query_ready]

# ------------------------------------------------------------------------------
# Output rows, east edge
# ------------------------------------------------------------------------------

set group_outputs [get_ports {group_data[*] group_valid}]
set_input_delay   {*}$outside -max 500 [get_ports group_ready]
set_input_delay   {*}$outside -min 0   [get_ports group_ready]
set_output_delay  {*}$outside -max 500 $group_outputs
set_output_delay  {*}$outside -min 0   $group_outputs

# ------------------------------------------------------------------------------
# Reset and scan, south edge
# ------------------------------------------------------------------------------

# The reset is registered right behind its pin, and it also clears the port
# registers at the west, north and east edges within the cycle.
set_input_delay   {*}$outside -max 500 [get_ports rst_n]
set_input_delay   {*}$outside -min 0   [get_ports rst_n]

# Tester budget of 3 ns each way, a third of the shift period.
set_input_delay   {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay   {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay  {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay  {*}$outside -min 0    [get_ports {scan_out[*]}]
