+define+FUNCTIONAL
../../../rtl/acq_pkg.sv
../../../rtl/acq_clock_gate.sv
../../../rtl/acq_sram_2p512x32.sv
../../../rtl/acq_sram_2p256x32.sv
../../../rtl/acq_sram_64x64.sv
../../../rtl/acq_mbist_collar.sv
../../../rtl/acq_cordic.sv
../../../rtl/acq_ifft_stage.sv
../../../rtl/acq_ifft_delay_ram.sv
../../../rtl/acq_ifft_delay_pair.sv
../../../rtl/acq_ifft_delay_flops.sv
../../../rtl/acq_ifft_twiddle.sv
../../../rtl/acq_ifft.sv
tb_acq_ifft.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
