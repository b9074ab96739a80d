../../../rtl/jma_pkg.sv
../../../rtl/jma_booth_mult.sv
../../../rtl/jma_fit_phase.sv
../../../rtl/jma_fit_unwrap.sv
../../../rtl/jma_fit_moments.sv
../../../rtl/jma_fit_solve.sv
../../../rtl/jma_fit.sv
tb_fit.sv
