../../../rtl/acq_pkg.sv
../../../rtl/acq_clock_gate.sv
../../../rtl/acq_peak_list.sv
../../../rtl/acq_peak.sv
tb_peak.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
