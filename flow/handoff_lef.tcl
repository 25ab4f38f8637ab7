set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(STAGE_INPUT)

# Every layer that the block uses is closed over the whole die. flow/handoff_lef.py
# then opens it around the pins and puts the supply pins on the taps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
