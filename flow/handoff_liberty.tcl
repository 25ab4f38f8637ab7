source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]

# The model is written without driving cells, derates or uncertainty. The
# chip adds its own, and a driving cell on the clock pin would be counted
# into every arc.
read_sdc $flow/handoff_model.sdc
write_timing_model -corner $corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
