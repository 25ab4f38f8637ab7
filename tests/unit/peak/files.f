../../../rtl/acq_pkg.sv
../../../rtl/acq_peak_list.sv
../../../rtl/acq_peak.sv
tb_peak.sv
