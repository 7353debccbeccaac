# ----------------------------------------------------------------------------
# aldc_dre.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/aldc_dre.limits.toml"
design  = "design.json"

[files]
synth = "build/aldc_dre/synth.v"
def   = "build/aldc_dre/final.def"
gds   = "build/aldc_dre/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/aldc_dre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aldc_dre_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"
