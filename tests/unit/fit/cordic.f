../../../rtl/jma_pkg.sv
../../../rtl/jma_cordic_vector.sv
tb_cordic_vector.sv
