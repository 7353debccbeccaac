# ----------------------------------------------------------------------------
# aldc_dre.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/aldc_dre.limits.toml"
design  = "design.json"

# Tool time-outs scaled for about 148,000 placed cells
patience = 3

# Layout folder under build/; -D layout=NAME signs off a frozen copy
[vars]
layout = "aldc_dre"

[files]
synth = "build/$layout/synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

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
# The project's own behavioural models, so that a planted fault reaches them
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Die fixed at RTL freeze; the bounds are one DEF unit either side.
[[goal]]
figure = "die_width_um"
min    = 5111.999
max    = 5112.001

[[goal]]
figure = "die_height_um"
min    = 1288.979
max    = 1288.981

# Peak-window power of release 1.1, 8% below the 240.36 mW of release 1.0
[[goal]]
figure = "power_mw"
max    = 221

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A stuck bit in the two-port model, which the BIST run must report
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench"

# A stuck bit on the port B read path, which only the port B reads of BIST see
[[fault]]
patch = "tests/faults/bist_port_b_stuck_bit.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
          "reg_wdata[30]", "reg_wdata[31]"]
reason = "word addresses ignore bits 1:0, and no writable register field lies above bit 16"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["bist.clear", "bist.stop", "bist_stop_ack", "buf_ack", "buf_request", "core_ack", "core_request",
          "channel[*].unit.buf_activity", "channel[*].unit.buf_empty", "channel[*].unit.buf_loss",
          "channel[*].unit.control.active", "channel[*].unit.control.loss_clear_toggle",
          "channel[*].unit.output_fifo.read_gray", "channel[*].unit.output_fifo.write_gray",
          "channel[*].unit.rebuild_fifo.read_gray", "channel[*].unit.rebuild_fifo.write_gray",
          "channel[*].unit.record_fifo.read_gray", "channel[*].unit.record_fifo.write_gray"]
reason = "Gray FIFO pointers, flush request and acknowledge, LOSS, activity and BIST stop levels"

[[crossing]]
scheme = "other"
from   = ["channel[*].unit.record_fifo.memory_bank[*].memory.macro.A_DOUT",
          "channel[*].unit.rebuild_fifo.memory_bank[*].memory.macro.A_DOUT",
          "channel[*].unit.output_fifo.memory_bank[*].memory.macro.B_DOUT"]
to     = ["channel[*].unit.record_fifo.memory_bank[*].memory.collar.read_capture",
          "channel[*].unit.rebuild_fifo.memory_bank[*].memory.collar.read_capture",
          "channel[*].unit.output_fifo.memory_bank[*].memory.collar.read_capture_b"]
reason = "these macro ports run on clk_buf in use; their read data are captured by the collar only in BIST, when the macro runs on the BIST clock from clk_core"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The main rule set only, as a release run of a design over 10,000 cells has it.
# The extra rule set passed on r23 in a DRC run of its own, in 3.1 hours.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip's TopMetal2 straps land on the block's tap straps at x = (2k + 1) / 10
# of the 5112 um die width, VDD 10 um west and VSS 10 um east; each rail is fed
# at points every 50 um along its five tap straps and nowhere else.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 501.2, 25.0], ["TopMetal1", 501.2, 75.0], ["TopMetal1", 501.2, 125.0], ["TopMetal1", 501.2, 175.0],
    ["TopMetal1", 501.2, 225.0], ["TopMetal1", 501.2, 275.0], ["TopMetal1", 501.2, 325.0], ["TopMetal1", 501.2, 375.0],
    ["TopMetal1", 501.2, 425.0], ["TopMetal1", 501.2, 475.0], ["TopMetal1", 501.2, 525.0], ["TopMetal1", 501.2, 575.0],
    ["TopMetal1", 501.2, 625.0], ["TopMetal1", 501.2, 675.0], ["TopMetal1", 501.2, 725.0], ["TopMetal1", 501.2, 775.0],
    ["TopMetal1", 501.2, 825.0], ["TopMetal1", 501.2, 875.0], ["TopMetal1", 501.2, 925.0], ["TopMetal1", 501.2, 975.0],
    ["TopMetal1", 501.2, 1025.0], ["TopMetal1", 501.2, 1075.0], ["TopMetal1", 501.2, 1125.0], ["TopMetal1", 501.2, 1175.0],
    ["TopMetal1", 501.2, 1225.0], ["TopMetal1", 501.2, 1275.0], ["TopMetal1", 1523.6, 25.0], ["TopMetal1", 1523.6, 75.0],
    ["TopMetal1", 1523.6, 125.0], ["TopMetal1", 1523.6, 175.0], ["TopMetal1", 1523.6, 225.0], ["TopMetal1", 1523.6, 275.0],
    ["TopMetal1", 1523.6, 325.0], ["TopMetal1", 1523.6, 375.0], ["TopMetal1", 1523.6, 425.0], ["TopMetal1", 1523.6, 475.0],
    ["TopMetal1", 1523.6, 525.0], ["TopMetal1", 1523.6, 575.0], ["TopMetal1", 1523.6, 625.0], ["TopMetal1", 1523.6, 675.0],
    ["TopMetal1", 1523.6, 725.0], ["TopMetal1", 1523.6, 775.0], ["TopMetal1", 1523.6, 825.0], ["TopMetal1", 1523.6, 875.0],
    ["TopMetal1", 1523.6, 925.0], ["TopMetal1", 1523.6, 975.0], ["TopMetal1", 1523.6, 1025.0], ["TopMetal1", 1523.6, 1075.0],
    ["TopMetal1", 1523.6, 1125.0], ["TopMetal1", 1523.6, 1175.0], ["TopMetal1", 1523.6, 1225.0], ["TopMetal1", 1523.6, 1275.0],
    ["TopMetal1", 2546.0, 25.0], ["TopMetal1", 2546.0, 75.0], ["TopMetal1", 2546.0, 125.0], ["TopMetal1", 2546.0, 175.0],
    ["TopMetal1", 2546.0, 225.0], ["TopMetal1", 2546.0, 275.0], ["TopMetal1", 2546.0, 325.0], ["TopMetal1", 2546.0, 375.0],
    ["TopMetal1", 2546.0, 425.0], ["TopMetal1", 2546.0, 475.0], ["TopMetal1", 2546.0, 525.0], ["TopMetal1", 2546.0, 575.0],
    ["TopMetal1", 2546.0, 625.0], ["TopMetal1", 2546.0, 675.0], ["TopMetal1", 2546.0, 725.0], ["TopMetal1", 2546.0, 775.0],
    ["TopMetal1", 2546.0, 825.0], ["TopMetal1", 2546.0, 875.0], ["TopMetal1", 2546.0, 925.0], ["TopMetal1", 2546.0, 975.0],
    ["TopMetal1", 2546.0, 1025.0], ["TopMetal1", 2546.0, 1075.0], ["TopMetal1", 2546.0, 1125.0], ["TopMetal1", 2546.0, 1175.0],
    ["TopMetal1", 2546.0, 1225.0], ["TopMetal1", 2546.0, 1275.0], ["TopMetal1", 3568.4, 25.0], ["TopMetal1", 3568.4, 75.0],
    ["TopMetal1", 3568.4, 125.0], ["TopMetal1", 3568.4, 175.0], ["TopMetal1", 3568.4, 225.0], ["TopMetal1", 3568.4, 275.0],
    ["TopMetal1", 3568.4, 325.0], ["TopMetal1", 3568.4, 375.0], ["TopMetal1", 3568.4, 425.0], ["TopMetal1", 3568.4, 475.0],
    ["TopMetal1", 3568.4, 525.0], ["TopMetal1", 3568.4, 575.0], ["TopMetal1", 3568.4, 625.0], ["TopMetal1", 3568.4, 675.0],
    ["TopMetal1", 3568.4, 725.0], ["TopMetal1", 3568.4, 775.0], ["TopMetal1", 3568.4, 825.0], ["TopMetal1", 3568.4, 875.0],
    ["TopMetal1", 3568.4, 925.0], ["TopMetal1", 3568.4, 975.0], ["TopMetal1", 3568.4, 1025.0], ["TopMetal1", 3568.4, 1075.0],
    ["TopMetal1", 3568.4, 1125.0], ["TopMetal1", 3568.4, 1175.0], ["TopMetal1", 3568.4, 1225.0], ["TopMetal1", 3568.4, 1275.0],
    ["TopMetal1", 4590.8, 25.0], ["TopMetal1", 4590.8, 75.0], ["TopMetal1", 4590.8, 125.0], ["TopMetal1", 4590.8, 175.0],
    ["TopMetal1", 4590.8, 225.0], ["TopMetal1", 4590.8, 275.0], ["TopMetal1", 4590.8, 325.0], ["TopMetal1", 4590.8, 375.0],
    ["TopMetal1", 4590.8, 425.0], ["TopMetal1", 4590.8, 475.0], ["TopMetal1", 4590.8, 525.0], ["TopMetal1", 4590.8, 575.0],
    ["TopMetal1", 4590.8, 625.0], ["TopMetal1", 4590.8, 675.0], ["TopMetal1", 4590.8, 725.0], ["TopMetal1", 4590.8, 775.0],
    ["TopMetal1", 4590.8, 825.0], ["TopMetal1", 4590.8, 875.0], ["TopMetal1", 4590.8, 925.0], ["TopMetal1", 4590.8, 975.0],
    ["TopMetal1", 4590.8, 1025.0], ["TopMetal1", 4590.8, 1075.0], ["TopMetal1", 4590.8, 1125.0], ["TopMetal1", 4590.8, 1175.0],
    ["TopMetal1", 4590.8, 1225.0], ["TopMetal1", 4590.8, 1275.0],
]
sources.VSS = [
    ["TopMetal1", 521.2, 25.0], ["TopMetal1", 521.2, 75.0], ["TopMetal1", 521.2, 125.0], ["TopMetal1", 521.2, 175.0],
    ["TopMetal1", 521.2, 225.0], ["TopMetal1", 521.2, 275.0], ["TopMetal1", 521.2, 325.0], ["TopMetal1", 521.2, 375.0],
    ["TopMetal1", 521.2, 425.0], ["TopMetal1", 521.2, 475.0], ["TopMetal1", 521.2, 525.0], ["TopMetal1", 521.2, 575.0],
    ["TopMetal1", 521.2, 625.0], ["TopMetal1", 521.2, 675.0], ["TopMetal1", 521.2, 725.0], ["TopMetal1", 521.2, 775.0],
    ["TopMetal1", 521.2, 825.0], ["TopMetal1", 521.2, 875.0], ["TopMetal1", 521.2, 925.0], ["TopMetal1", 521.2, 975.0],
    ["TopMetal1", 521.2, 1025.0], ["TopMetal1", 521.2, 1075.0], ["TopMetal1", 521.2, 1125.0], ["TopMetal1", 521.2, 1175.0],
    ["TopMetal1", 521.2, 1225.0], ["TopMetal1", 521.2, 1275.0], ["TopMetal1", 1543.6, 25.0], ["TopMetal1", 1543.6, 75.0],
    ["TopMetal1", 1543.6, 125.0], ["TopMetal1", 1543.6, 175.0], ["TopMetal1", 1543.6, 225.0], ["TopMetal1", 1543.6, 275.0],
    ["TopMetal1", 1543.6, 325.0], ["TopMetal1", 1543.6, 375.0], ["TopMetal1", 1543.6, 425.0], ["TopMetal1", 1543.6, 475.0],
    ["TopMetal1", 1543.6, 525.0], ["TopMetal1", 1543.6, 575.0], ["TopMetal1", 1543.6, 625.0], ["TopMetal1", 1543.6, 675.0],
    ["TopMetal1", 1543.6, 725.0], ["TopMetal1", 1543.6, 775.0], ["TopMetal1", 1543.6, 825.0], ["TopMetal1", 1543.6, 875.0],
    ["TopMetal1", 1543.6, 925.0], ["TopMetal1", 1543.6, 975.0], ["TopMetal1", 1543.6, 1025.0], ["TopMetal1", 1543.6, 1075.0],
    ["TopMetal1", 1543.6, 1125.0], ["TopMetal1", 1543.6, 1175.0], ["TopMetal1", 1543.6, 1225.0], ["TopMetal1", 1543.6, 1275.0],
    ["TopMetal1", 2566.0, 25.0], ["TopMetal1", 2566.0, 75.0], ["TopMetal1", 2566.0, 125.0], ["TopMetal1", 2566.0, 175.0],
    ["TopMetal1", 2566.0, 225.0], ["TopMetal1", 2566.0, 275.0], ["TopMetal1", 2566.0, 325.0], ["TopMetal1", 2566.0, 375.0],
    ["TopMetal1", 2566.0, 425.0], ["TopMetal1", 2566.0, 475.0], ["TopMetal1", 2566.0, 525.0], ["TopMetal1", 2566.0, 575.0],
    ["TopMetal1", 2566.0, 625.0], ["TopMetal1", 2566.0, 675.0], ["TopMetal1", 2566.0, 725.0], ["TopMetal1", 2566.0, 775.0],
    ["TopMetal1", 2566.0, 825.0], ["TopMetal1", 2566.0, 875.0], ["TopMetal1", 2566.0, 925.0], ["TopMetal1", 2566.0, 975.0],
    ["TopMetal1", 2566.0, 1025.0], ["TopMetal1", 2566.0, 1075.0], ["TopMetal1", 2566.0, 1125.0], ["TopMetal1", 2566.0, 1175.0],
    ["TopMetal1", 2566.0, 1225.0], ["TopMetal1", 2566.0, 1275.0], ["TopMetal1", 3588.4, 25.0], ["TopMetal1", 3588.4, 75.0],
    ["TopMetal1", 3588.4, 125.0], ["TopMetal1", 3588.4, 175.0], ["TopMetal1", 3588.4, 225.0], ["TopMetal1", 3588.4, 275.0],
    ["TopMetal1", 3588.4, 325.0], ["TopMetal1", 3588.4, 375.0], ["TopMetal1", 3588.4, 425.0], ["TopMetal1", 3588.4, 475.0],
    ["TopMetal1", 3588.4, 525.0], ["TopMetal1", 3588.4, 575.0], ["TopMetal1", 3588.4, 625.0], ["TopMetal1", 3588.4, 675.0],
    ["TopMetal1", 3588.4, 725.0], ["TopMetal1", 3588.4, 775.0], ["TopMetal1", 3588.4, 825.0], ["TopMetal1", 3588.4, 875.0],
    ["TopMetal1", 3588.4, 925.0], ["TopMetal1", 3588.4, 975.0], ["TopMetal1", 3588.4, 1025.0], ["TopMetal1", 3588.4, 1075.0],
    ["TopMetal1", 3588.4, 1125.0], ["TopMetal1", 3588.4, 1175.0], ["TopMetal1", 3588.4, 1225.0], ["TopMetal1", 3588.4, 1275.0],
    ["TopMetal1", 4610.8, 25.0], ["TopMetal1", 4610.8, 75.0], ["TopMetal1", 4610.8, 125.0], ["TopMetal1", 4610.8, 175.0],
    ["TopMetal1", 4610.8, 225.0], ["TopMetal1", 4610.8, 275.0], ["TopMetal1", 4610.8, 325.0], ["TopMetal1", 4610.8, 375.0],
    ["TopMetal1", 4610.8, 425.0], ["TopMetal1", 4610.8, 475.0], ["TopMetal1", 4610.8, 525.0], ["TopMetal1", 4610.8, 575.0],
    ["TopMetal1", 4610.8, 625.0], ["TopMetal1", 4610.8, 675.0], ["TopMetal1", 4610.8, 725.0], ["TopMetal1", 4610.8, 775.0],
    ["TopMetal1", 4610.8, 825.0], ["TopMetal1", 4610.8, 875.0], ["TopMetal1", 4610.8, 925.0], ["TopMetal1", 4610.8, 975.0],
    ["TopMetal1", 4610.8, 1025.0], ["TopMetal1", 4610.8, 1075.0], ["TopMetal1", 4610.8, 1125.0], ["TopMetal1", 4610.8, 1175.0],
    ["TopMetal1", 4610.8, 1225.0], ["TopMetal1", 4610.8, 1275.0],
]
