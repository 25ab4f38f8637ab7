{
  "top": "amur_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_capture_buffer.sv",
    "rtl/acq_capture_sample.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_ctrl.sv",
    "rtl/acq_ctrl_next_hyp.sv",
    "rtl/acq_delay_step.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_fft_bank.sv",
    "rtl/acq_fft_butterfly.sv",
    "rtl/acq_ifft.sv",
    "rtl/acq_ifft_delay_flops.sv",
    "rtl/acq_ifft_delay_pair.sv",
    "rtl/acq_ifft_delay_ram.sv",
    "rtl/acq_ifft_stage.sv",
    "rtl/acq_ifft_twiddle.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_mbist_collar.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_peak_list.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_specmul.sv",
    "rtl/acq_specmul_multiply.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sram_2p256x32.sv",
    "rtl/acq_sram_2p512x32.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_sram_64x64.sv",
    "rtl/acq_stagger.sv",
    "rtl/acq_sync.sv",
    "rtl/amur_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "smp_clk",
      "period_ns": 122.07,
      "target_ns": 122.07
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amur_acq_tb",
    "files": [
      "tb/amur_acq_tb_pkg.sv",
      "tb/amur_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lists +seed=2",
      "+test=peaks +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=registers +seed=7",
      "+test=mbist_fault +seed=8 +sram_stuck=1P_256x64,2P_256x32",
      "+test=mbist_fault +seed=9 +sram_stuck=1P_512x64,1P_64x64,2P_512x32",
      "+test=scan +seed=10",
      "+test=empty_list +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=scan_search +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/amur_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and implementation of an Adaptive Pipelined CORDIC Architecture for Wireless Communication System on FPGA Platform",
      "Datapath Design and Full Custom Implementation of Radix-2 CORDIC Processor"
    ]
  }
}
