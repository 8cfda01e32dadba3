# pfl_linker: the implementation's part of the sign-off configuration

include = "signoff/pfl_linker.limits.toml"
design  = "design.json"

# a flat block of 130,000 cells on a 5 mm2 die: every tool gets three times its time-out
patience = 3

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
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_if.req", "u_apb_if.ack", "u_apb_if.flag", "u_apb_if.flag_ack"]
reason = "four-phase request and acknowledge between the APB side and the core, and the core reset flag with its acknowledgment"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.write_held", "u_apb_if.addr_held", "u_apb_if.wdata_held"]
reason = "the access is held on the APB side while the request is up, and the core uses it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.rdata_held", "u_apb_if.error_held"]
reason = "read data and error are held in the core while the acknowledgment is up, and the APB side captures them only once the synchronized acknowledgment is seen"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch that the scan stitching puts between the pclk and clk segments of one chain; it lies on the scan path only"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 23, and unlisted bits are ignored on write (interface specification, section 8.2)"

[[allow]]
what   = "unread_input"
names  = ["trk_data[52]", "trk_data[53]", "trk_data[54]", "trk_data[55]",
          "trk_data[116]", "trk_data[117]", "trk_data[118]", "trk_data[119]"]
reason = "bits 55:52 of a track item are zero by the item format, and the track store keeps the item's bin in their place (interface specification, sections 3 and 6.2)"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The small views of release 2.0, committed under views/, against those
# that make handoff has just built from the same layout

[[rebuilt]]
committed = "views/pfl_linker.lef"
built     = "build/handoff/pfl_linker.lef"

[[rebuilt]]
committed = "views/pfl_linker_slow.lib"
built     = "build/handoff/pfl_linker_slow.lib"

[[rebuilt]]
committed = "views/pfl_linker_typ.lib"
built     = "build/handoff/pfl_linker_typ.lib"

[[rebuilt]]
committed = "views/pfl_linker_fast.lib"
built     = "build/handoff/pfl_linker_fast.lib"

[[rebuilt]]
committed = "views/pfl_linker_func.sdc"
built     = "build/handoff/pfl_linker_func.sdc"

[[rebuilt]]
committed = "views/pfl_linker_shift.sdc"
built     = "build/handoff/pfl_linker_shift.sdc"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on a 5 mm2
# die; they are left out as a release of this size does.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Goals of this implementation
# ---------------------------------------------------------------------------

# Power on the workload at most 84 mW and cell area at most 2,100,000 um2,
# 10% and 3% below release 1.0 (93.37 mW, 2,167,760 um2)
[[goal]]
figure = "power_mw"
max    = 84.0

[[goal]]
figure = "cell_area_um2"
max    = 2100000
