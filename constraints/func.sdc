# CLOCKS
source [file join [file dirname [info script]] clocks_mission.sdc]

# CASE ANALYSIS
# Functional mode: no test, no shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is set behind its synchronizer, since the pin reaches only
# the first stage and keeps its bound as an asynchronous input.
set_case_analysis 0 [get_pins {u_mbist_en_sync.sync_stage2*/Q}]
