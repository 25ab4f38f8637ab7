+define+FUNCTIONAL
../../../rtl/acq_pkg.sv
../../../rtl/acq_clock_gate.sv
../../../rtl/acq_sram_512x64.sv
../../../rtl/acq_mbist_collar.sv
../../../rtl/acq_capture_sample.sv
../../../rtl/acq_capture_buffer.sv
../../../rtl/acq_capture.sv
tb_capture.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
