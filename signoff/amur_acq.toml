include = "signoff/amur_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/amur_acq.v"
def = "build/final/amur_acq.def"
gds = "build/gds/amur_acq.gds"

# MODES
# One constraint file serves every mode; it reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/amur_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amur_acq.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/amur_acq.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/amur_acq.sdc"]

# MACROS
# The bench's models are the kit's behaviour with a stuck bit that a plusarg
# can plant, so that the BIST run can show a detected fault.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/amur_acq_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/amur_acq_sram_model.sv", "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/amur_acq_sram_model.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/amur_acq_sram_model.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/amur_acq_sram_model.sv", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout scripts after the floorplan"

# POWER
# Three TopMetal2 taps over each long edge feed each rail.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 584.640, 5.000], ["TopMetal1", 584.640, 1839.640], ["TopMetal1", 1884.640, 5.000], ["TopMetal1", 1884.640, 1839.640], ["TopMetal1", 3084.640, 5.000], ["TopMetal1", 3084.640, 1839.640]]
sources.VSS = [["TopMetal1", 634.640, 5.000], ["TopMetal1", 634.640, 1839.640], ["TopMetal1", 1834.640, 5.000], ["TopMetal1", 1834.640, 1839.640], ["TopMetal1", 3034.640, 5.000], ["TopMetal1", 3034.640, 1839.640]]
