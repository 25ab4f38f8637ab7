+define+FUNCTIONAL
tb_regs.sv
../../../rtl/acq_pkg.sv
../../../rtl/acq_clock_gate.sv
../../../rtl/acq_sync.sv
../../../rtl/acq_reset_sync.sv
../../../rtl/acq_regs.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
