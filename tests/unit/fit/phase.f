../../../rtl/jma_fit_phase.sv
tb_fit_phase.sv
