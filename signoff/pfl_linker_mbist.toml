# pfl_linker_mbist: power and static drop of the memory test on the signed-off layout

include = "signoff/pfl_linker.limits.toml"
design  = "design.json"

# a flat block of 130,000 cells on a 5 mm2 die: every tool gets three times its time-out
patience = 3

# The same layout as the base configuration, whose whole run judges it.
# This one runs only power and ir, so the hand-off views and the
# implementation's goals, which bound the functional workload, stay there.
[files]
synth = "build/synth/pfl_linker.v"
def   = "build/layout/pfl_linker.def"
gds   = "build/layout/pfl_linker.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/pfl_linker_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pfl_linker_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL drives scan_out low"

# ---------------------------------------------------------------------------
# Memory test run
# ---------------------------------------------------------------------------

# Activity from the fault-free pass of the memory test over all fourteen
# SRAMs at the functional clock, between the two figures that the bench
# prints around it
[power]
mode     = "func"
workload = "test=mbist"
from_ns  = "mbist_from_ns"
to_ns    = "mbist_to_ns"
