../../../rtl/jma_booth_mult.sv
../../../rtl/jma_cmult.sv
tb_cmult.sv
