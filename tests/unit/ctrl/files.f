tb_ctrl.sv
../../../rtl/acq_pkg.sv
../../../rtl/acq_ctrl_next_hyp.sv
../../../rtl/acq_ctrl.sv
