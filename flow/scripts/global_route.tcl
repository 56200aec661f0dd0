# ============================================================================
# global_route.tcl  Global route that keeps a congested result
# ============================================================================

# The stock step routes again after its power recovery without
# -allow_congestion and stops on any overflow. This one routes once, keeps
# the result and reports it, so that a congested level still reaches
# detailed routing and can be measured.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Timing on the routed guides
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
