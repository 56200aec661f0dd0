# ============================================================================
# sf_core_shift.sdc  Switch core top, scan shift mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# scan_en is left free here, so its change at every scan mux and clock gate
# test pin between shift and capture is timed like any other input.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get 10 % instead of 5 %. The cell
# store SRAMs inside the slices are seen when both levels are timed flat.
set typical_rams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_rams
set_timing_derate -late  1.10 -cell_delay $typical_rams

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# The slice models give their input pins no slew limit, so without this the
# schedule word reached the slices over 600 um from one inverter, with 1.8 ns
# of slew, and no repair saw a violation (run 27). The library's own limit
# of 320 ps is set on every pin.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port, tester timing
# ----------------------------------------------------------------------------

set port_inputs  [all_inputs -no_clocks]
set port_outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $port_inputs
set_input_delay  {*}$outside -min 0    $port_inputs
set_output_delay {*}$outside -max 4000 $port_outputs
set_output_delay {*}$outside -min 0    $port_outputs
