# ==============================================================================
# pge_bank.func.sdc    Bank partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# The flow's own sessions set bank_scan_free, so that shift paths get repaired too
if {![info exists ::bank_scan_free] || !$::bank_scan_free} {
  # Scan enable is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# First budgets, before the top is placed: each port meets a register at its
# pin and a top wire of up to 280 um. They will be replaced by the budgets
# derived from the worst placed slot of the top.
set input_max  600
set output_max 600

# Load bus
set_input_delay  {*}$outside -max $input_max  [get_ports {load_valid load_data[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {load_valid load_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports load_credit]
set_output_delay {*}$outside -min 0           [get_ports load_credit]

# Query bus
set_input_delay  {*}$outside -max $input_max  [get_ports {lane_query_valid lane_query_data[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {lane_query_valid lane_query_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports lane_query_credit]
set_output_delay {*}$outside -min 0           [get_ports lane_query_credit]

# Row bus
set_input_delay  {*}$outside -max $input_max  [get_ports lane_row_credit]
set_input_delay  {*}$outside -min 0           [get_ports lane_row_credit]
set_output_delay {*}$outside -max $output_max [get_ports {lane_row_valid lane_row_data[*]}]
set_output_delay {*}$outside -min 0           [get_ports {lane_row_valid lane_row_data[*]}]

# Reset and scan
set_input_delay  {*}$outside -max $input_max  [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]

# Crossbar, lane request and response
set_input_delay  {*}$outside -max $input_max  [get_ports {lane_req_credit lane_rsp_valid lane_rsp_data[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {lane_req_credit lane_rsp_valid lane_rsp_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {lane_req_valid lane_req_data[*]}]
set_output_delay {*}$outside -min 0           [get_ports {lane_req_valid lane_req_data[*]}]

# Crossbar, bank request and response
set_input_delay  {*}$outside -max $input_max  [get_ports {bank_req_valid bank_req_data[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {bank_req_valid bank_req_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {bank_rsp_valid bank_rsp_data[*]}]
set_output_delay {*}$outside -min 0           [get_ports {bank_rsp_valid bank_rsp_data[*]}]
