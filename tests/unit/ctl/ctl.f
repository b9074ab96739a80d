rtl/jma_pkg.sv
rtl/jma_sram_in.sv
rtl/jma_sram_bin.sv
tb/models/fakeram7_64x21.sv
tb/models/fakeram7_64x28.sv
rtl/jma_tap_capture.sv
rtl/jma_fft_sched.sv
rtl/jma_summary.sv
tests/unit/ctl/ctl_models.sv
tests/unit/ctl/ctl_tb.sv
tests/unit/ctl/ctl_tops.sv
