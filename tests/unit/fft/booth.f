../../../rtl/jma_booth_mult.sv
tb_booth_mult.sv
