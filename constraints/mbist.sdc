# CLOCKS
source [file join [file dirname [info script]] clocks_mission.sdc]

# CASE ANALYSIS
# Memory test at the mission clock, no scan.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is left free: the pin keeps its bound as an asynchronous
# input, and the paths that its synchronizer launches into the BIST
# controller are timed with the controller's entry and exit.
