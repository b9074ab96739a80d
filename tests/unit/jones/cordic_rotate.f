../../../rtl/jma_pkg.sv
../../../rtl/jma_cordic_rotate.sv
tb_cordic_rotate.sv
