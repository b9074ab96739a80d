{
  "top": "pennar_jma",
  "files": [
    "rtl/jma_pkg.sv",
    "rtl/jma_sync.sv",
    "rtl/jma_reset_sync.sv",
    "rtl/jma_clock_gate.sv",
    "rtl/jma_sram_in.sv",
    "rtl/jma_sram_bin.sv",
    "rtl/jma_sram_res.sv",
    "rtl/jma_booth_mult.sv",
    "rtl/jma_cmult.sv",
    "rtl/jma_twiddle_rom.sv",
    "rtl/jma_fft_twiddle.sv",
    "rtl/jma_fft_bf2i.sv",
    "rtl/jma_fft_bf2ii.sv",
    "rtl/jma_fft_pipe.sv",
    "rtl/jma_jones_delay.sv",
    "rtl/jma_bitlen.sv",
    "rtl/jma_log2_rom.sv",
    "rtl/jma_log2.sv",
    "rtl/jma_isqrt.sv",
    "rtl/jma_cordic_vector.sv",
    "rtl/jma_cordic_rotate.sv",
    "rtl/jma_jones_det.sv",
    "rtl/jma_jones_pdl.sv",
    "rtl/jma_jones_dgd.sv",
    "rtl/jma_jones.sv",
    "rtl/jma_fit_phase.sv",
    "rtl/jma_fit_unwrap.sv",
    "rtl/jma_fit_moments.sv",
    "rtl/jma_fit_solve.sv",
    "rtl/jma_fit.sv",
    "rtl/jma_tap_capture.sv",
    "rtl/jma_fft_sched.sv",
    "rtl/jma_summary.sv",
    "rtl/jma_capture_writer.sv",
    "rtl/jma_result_capture.sv",
    "rtl/jma_regs.sv",
    "rtl/jma_reg_port.sv",
    "rtl/pennar_jma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jma_tb",
    "files": [
      "tb/jma_tb_pkg.sv",
      "tb/jma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_cases.hex",
      "tests/cases/bench_beats.hex",
      "tests/cases/bench_words.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fifo +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=7",
      "+test=malformed +seed=3",
      "+test=backpressure +seed=4",
      "+test=registers +seed=5",
      "+test=midpass +seed=6",
      "+test=directed +seed=8",
      "+test=resets +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=port_reset +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jma_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_64x28",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pennar_jma_func.sdc",
      "constraints/pennar_jma_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
