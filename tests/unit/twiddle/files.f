../../../rtl/acq_pkg.sv
../../../rtl/acq_cordic.sv
../../../rtl/acq_ifft_twiddle.sv
acq_ifft_twiddle_release10.sv
tb_twiddle.sv
