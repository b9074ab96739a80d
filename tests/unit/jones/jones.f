../../../rtl/jma_pkg.sv
../../../rtl/jma_booth_mult.sv
../../../rtl/jma_bitlen.sv
../../../rtl/jma_isqrt.sv
../../../rtl/jma_log2_rom.sv
../../../rtl/jma_log2.sv
../../../rtl/jma_jones_delay.sv
../../../rtl/jma_cordic_rotate.sv
../../../rtl/jma_cordic_vector.sv
../../../rtl/jma_jones_det.sv
../../../rtl/jma_jones_pdl.sv
../../../rtl/jma_jones_dgd.sv
../../../rtl/jma_jones.sv
tb_jones.sv
