../../../rtl/jma_pkg.sv
../../../rtl/jma_bitlen.sv
../../../rtl/jma_log2_rom.sv
../../../rtl/jma_log2.sv
tb_log2.sv
