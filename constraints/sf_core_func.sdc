# ============================================================================
# sf_core_func.sdc  Switch core top, functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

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

# The SRAMs have a typical view only, so they get 10 % instead of 5 %. The cell
# store SRAMs inside the slices are seen when both levels are timed flat.
set typical_rams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_rams
set_timing_derate -late  1.10 -cell_delay $typical_rams

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports {ing_credit ing_ready egr_valid egr_soc egr_data}]
set_load 8 [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp irq scan_out}]

# The slice models give their input pins no slew limit, so without this the
# schedule word reached the slices over 600 um from one inverter, with 1.8 ns
# of slew, and no repair saw a violation (run 27). The library's own limit
# of 320 ps is set on every pin.
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Ingress links, north edge
# ----------------------------------------------------------------------------

set ingress_inputs  [get_ports {ing_valid ing_soc ing_tag ing_data}]
set ingress_outputs [get_ports {ing_credit ing_ready}]

set_input_delay  {*}$outside -max 400 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 400 $ingress_outputs
set_output_delay {*}$outside -min 0   $ingress_outputs

# ----------------------------------------------------------------------------
# Egress links, south edge
# ----------------------------------------------------------------------------

set egress_outputs [get_ports {egr_valid egr_soc egr_data}]

set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0   $egress_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave, west end
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]

set_input_delay  {*}$outside -max 550 $ahb_inputs
set_input_delay  {*}$outside -min 0   $ahb_inputs
set_output_delay {*}$outside -max 550 $ahb_outputs
set_output_delay {*}$outside -min 0   $ahb_outputs

# ----------------------------------------------------------------------------
# Plane control, west end
# ----------------------------------------------------------------------------

set control_inputs  [get_ports {rst_n sos}]
set control_outputs [get_ports irq]

set_input_delay  {*}$outside -max 550 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 550 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs

# ----------------------------------------------------------------------------
# Scan, west end
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

set_input_delay  {*}$outside -max 550 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 550 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
