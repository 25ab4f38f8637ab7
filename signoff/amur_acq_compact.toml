include = "signoff/amur_acq_compact.limits.toml"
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

# INTERNAL BENCH
# Reaches into the design through binds on the kit's gating cell and the SRAM
# model, which the top bench may not do.
[[extra_bench]]
top = "amur_acq_internal_tb"
files = ["tb/amur_acq_tb_pkg.sv", "tests/internal/amur_acq_internal_tb.sv"]
plusargs = ["+test=internal"]

# The memory BIST stopped and started again while it winds down, at the
# block's pins (make mbist-restart runs every case).
[[extra_bench]]
top = "mbist_restart_tb"
files = ["tests/checks/mbist_restart_tb.sv"]
plusargs = ["+quick"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout scripts after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regs.u_req_sync.sync_stage1"]
reason = "the host's request, four-phase on the host's own clock"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_en_sync.sync_stage1"]
reason = "the test controller's BIST enable, a level on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.sample_side.write_gray"]
reason = "the sample FIFO's write pointer in Gray code, one bit a step"

[[crossing]]
scheme = "qualified"
from = ["u_capture.sample_side.fifo_word", "u_capture.sample_side.fifo_count"]
reason = "FIFO entries, written on the same smp_clk edge as the pointer step that shows them; a pop loads an entry only after the step has passed the two synchronizer flops, write_gray_late and write_gray_seen, at least four clk periods after the first edge that can take it"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_wr"]
reason = "address, data and direction are held while reg_req is high and are read only after the request has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.sync_stage1", "u_main_reset_sync.sync_stage2"]
modes = ["func", "mbist"]
reason = "main reset, asserted without a clock and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset_sync.sync_stage1", "u_smp_reset_sync.sync_stage2"]
modes = ["func", "mbist"]
reason = "sample-domain reset, asserted without a clock and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_capture.main_reset_request", "u_capture.sample_side.reset_request"]
modes = ["func", "mbist"]
reason = "each domain's reset asks the other to clear its side of the sample FIFO through a synchronizer"

# SHIFT OFFSETS
# Design-review finding BU-3. In shift the four stagger groups are clocked
# 3 to 21.5 ns apart on purpose, so the registers on port paths cannot lie
# near one mean arrival: each chain starts in group 0 at its scan input and
# ends in group 3 at its scan output, and the registers on the host, BIST and
# report pins lie in groups 2 and 3, after the mean arrival that the tester
# strobes at. The chain ends follow the stitch of the placed design
# (build/final/scan_chains.txt).
[[timing.offset]]
name = [
  "u_specmul.code_collar.read_a[18]$_DFF_P_",
  "u_mbist.mbist[13]$_DFF_PP0_",
  "u_regs.code_wr_data[25]$_DFFE_PP0P_",
  "u_ifft.g_stage[9].g_flops.u_delay.line[0][5]$_DFF_P_",
  "u_regs.code_wr_data[27]$_DFFE_PP0P_",
  "u_peak.absolute_re[8]$_DFF_PP0_",
  "u_capture.buffer0.rd_data[19]$_DFF_P_",
  "u_ifft.g_stage[5].g_flops.u_delay.line[7][12]$_DFF_P_",
  "u_capture.buffer0.rd_data[61]$_DFF_P_",
  "u_ifft.g_stage[4].g_flops.u_delay.line[11][30]$_DFF_P_",
  "u_capture.buffer1.rd_data[28]$_DFF_P_",
  "u_ifft.g_stage[4].g_flops.u_delay.line[22][28]$_DFF_P_",
  "u_capture.write_data[18]$_DFFE_PP_",
  "u_ifft.g_stage[4].g_flops.u_delay.line[18][26]$_DFF_P_",
  "u_capture.sample_side.fifo_word[178]$_DFFE_PP_",
  "u_ifft.g_stage[4].g_flops.u_delay.line[16][6]$_DFF_P_",
  "u_regs.reg_ack*",
  "u_regs.reg_rdata*",
  "mbist_done*",
  "mbist_fail*",
  "u_peak.rpt_*"
]
reason = "shift-group stagger: chain heads in group 0, chain tails and output-pin registers in groups 2 and 3, by design"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between shift groups, one where a chain passes from group g to g + 1"

# POWER
# Three TopMetal2 taps over each long edge feed each rail.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 576.600, 5.000], ["TopMetal1", 576.600, 1605.280], ["TopMetal1", 1576.600, 5.000], ["TopMetal1", 1576.600, 1605.280], ["TopMetal1", 2676.600, 5.000], ["TopMetal1", 2676.600, 1605.280]]
sources.VSS = [["TopMetal1", 526.600, 5.000], ["TopMetal1", 526.600, 1605.280], ["TopMetal1", 1626.600, 5.000], ["TopMetal1", 1626.600, 1605.280], ["TopMetal1", 2726.600, 5.000], ["TopMetal1", 2726.600, 1605.280]]

# DRC DECKS
# The kit's extra rules are left out, as at a release of over 10,000 cells.
# In a dedicated run on the routed GDS, extra-rule parts 1, 2, 3 and 5 found
# no marker in 9 to 26 minutes each, and parts 0 and 4 were still running
# after more than 75 minutes (runs/drc-01.rst). The main and well rules run.
[decks]
extra_rules = false
