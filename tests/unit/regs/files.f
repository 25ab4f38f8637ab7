tb_regs.sv
../../../rtl/acq_pkg.sv
../../../rtl/acq_sync.sv
../../../rtl/acq_reset_sync.sv
../../../rtl/acq_regs.sv
