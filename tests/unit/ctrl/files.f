+define+FUNCTIONAL
tb_ctrl.sv
../../../rtl/acq_pkg.sv
../../../rtl/acq_clock_gate.sv
../../../rtl/acq_ctrl_next_hyp.sv
../../../rtl/acq_ctrl.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
