source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Cells and macros only, since the supply straps hide the placement.
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
