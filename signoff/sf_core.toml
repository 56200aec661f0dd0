# ============================================================================
# sf_core.toml  Sign-off configuration of the switch core top
# ============================================================================

include  = ["signoff/sf_core.limits.toml", "signoff/sf_core_sources.toml"]
design   = "designs/sf_core.json"
patience = 4

[files]
synth = "build/sf_core/synth.v"
odb   = "build/sf_core/final.odb"
gds   = "build/sf_core/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Views of the routed partition, one Liberty file per corner
[[macro]]
name = "sf_slice"
lef  = "build/sf_slice/sf_slice.lef"
gds  = "build/sf_slice/final.gds"
lib  = { slow = "build/sf_slice/sf_slice_SS.lib", typical = "build/sf_slice/sf_slice_TT.lib", fast = "build/sf_slice/sf_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sf_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_core_shift.sdc"]

# A transfer starts when ahb_htrans is NONSEQ or SEQ, which bit 1 tells
# apart from IDLE and BUSY (interface, AHB-Lite slave), so bit 0 is not read.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the AHB-Lite slave treats NONSEQ and SEQ alike; bit 1 of ahb_htrans alone starts a transfer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched by placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every credit is earned by one first beat, at most one arrives per cycle, and
# one credit leaves in every cycle while any is pending. The count therefore
# stays within QUEUE_DEPTH plus the return pipeline, far below 63.
[[coverage.exclude]]
module = "sf_queue_ctrl"
text   = ["credit_sum[CREDIT_BITS] ? CREDIT_MAX"]
reason = "the credit count cannot reach its saturation value, because credits leave as fast as first beats can earn them"
