source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -resolution 2 $::env(IMAGE_FILE)
