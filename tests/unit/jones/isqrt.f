../../../rtl/jma_pkg.sv
../../../rtl/jma_isqrt.sv
tb_isqrt.sv
