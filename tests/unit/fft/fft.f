../../../rtl/jma_pkg.sv
../../../rtl/jma_booth_mult.sv
../../../rtl/jma_cmult.sv
../../../rtl/jma_twiddle_rom.sv
../../../rtl/jma_fft_bf2i.sv
../../../rtl/jma_fft_bf2ii.sv
../../../rtl/jma_fft_twiddle.sv
../../../rtl/jma_fft_pipe.sv
tb_fft_pipe.sv
