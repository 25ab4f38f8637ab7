set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(STAGE_INPUT)
write_db $stage_dir/$top.odb
