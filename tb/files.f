--timescale 1ns/1ps
+define+FUNCTIONAL
rtl/acq_pkg.sv
rtl/acq_sync.sv
rtl/acq_reset_sync.sv
rtl/acq_clock_gate.sv
rtl/acq_clock_mux.sv
rtl/acq_delay_step.sv
rtl/acq_stagger.sv
rtl/acq_sram_512x64.sv
rtl/acq_sram_256x64.sv
rtl/acq_sram_64x64.sv
rtl/acq_sram_2p512x32.sv
rtl/acq_sram_2p256x32.sv
rtl/acq_mbist_collar.sv
rtl/acq_mbist.sv
rtl/acq_cordic.sv
rtl/acq_capture_sample.sv
rtl/acq_capture_buffer.sv
rtl/acq_capture.sv
rtl/acq_fft_bank.sv
rtl/acq_fft_butterfly.sv
rtl/acq_fft.sv
rtl/acq_specmul_multiply.sv
rtl/acq_specmul.sv
rtl/acq_ifft_twiddle.sv
rtl/acq_ifft_stage.sv
rtl/acq_ifft_delay_flops.sv
rtl/acq_ifft_delay_ram.sv
rtl/acq_ifft_delay_pair.sv
rtl/acq_ifft.sv
rtl/acq_peak_list.sv
rtl/acq_peak.sv
rtl/acq_ctrl_next_hyp.sv
rtl/acq_ctrl.sv
rtl/acq_regs.sv
rtl/amur_acq.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/amur_acq_sram_model.sv
tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tb/amur_acq_tb_pkg.sv
tb/amur_acq_tb.sv
