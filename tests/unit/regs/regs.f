rtl/jma_sync.sv
rtl/jma_reset_sync.sv
rtl/jma_sram_res.sv
tb/models/fakeram7_128x64.sv
rtl/jma_reg_port.sv
rtl/jma_regs.sv
rtl/jma_capture_writer.sv
rtl/jma_result_capture.sv
tests/unit/regs/jma_regs_tb.sv
