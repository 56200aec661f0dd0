# ============================================================================
# sf_slice_func.sdc  Bit-slice partition, functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
# Every slice pin is registered on both sides, so each port delay below is the
# top's share of one cycle, as the specification's partition budgets give it.

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Functional mode
# scan_en is tied low at chip level outside test and rises only while the
# tester shifts, so no functional path sees it. The shift mode times it.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The cell store SRAM has a typical view only, so it gets 10 % instead of 5 %.
set cell_ram [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $cell_ram
set_timing_derate -late  1.10 -cell_delay $cell_ram

# ----------------------------------------------------------------------------
# Pin drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Write, dispatch and acknowledge, north edge
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {wr_valid wr_first wr_buf wr_data dsp_valid dsp_buf dsp_tag ack_ok}]
set north_outputs [get_ports ack]

set_input_delay  {*}$outside -max 500 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ----------------------------------------------------------------------------
# Egress pieces, south edge
# ----------------------------------------------------------------------------

set south_outputs [get_ports {out_valid out_soc out_src out_data}]

set_output_delay {*}$outside -max 400 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# ----------------------------------------------------------------------------
# Slot control and reset, west edge
# ----------------------------------------------------------------------------

# The slot inputs reach the timers and capture gates of all four quarters,
# up to 600 um from the west pins, so they take the larger share of the cycle.
set slot_inputs  [get_ports {slot_start slot_index sched}]
set west_inputs  [get_ports {rst_n lock_limit}]
set west_outputs [get_ports lock_expired]

set_input_delay  {*}$outside -max 250 $slot_inputs
set_input_delay  {*}$outside -min 0   $slot_inputs
set_input_delay  {*}$outside -max 400 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 350 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# ----------------------------------------------------------------------------
# Scan, west edge
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
