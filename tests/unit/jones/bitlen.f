../../../rtl/jma_bitlen.sv
tb_bitlen.sv
