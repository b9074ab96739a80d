{
  "top": "pennar_jma",
  "files": [
    "build/pennar_jma_eco/src/rtl/jma_pkg.sv",
    "build/pennar_jma_eco/src/rtl/jma_sync.sv",
    "build/pennar_jma_eco/src/rtl/jma_reset_sync.sv",
    "build/pennar_jma_eco/src/rtl/jma_clock_gate.sv",
    "build/pennar_jma_eco/src/rtl/jma_sram_in.sv",
    "build/pennar_jma_eco/src/rtl/jma_sram_bin.sv",
    "build/pennar_jma_eco/src/rtl/jma_sram_res.sv",
    "build/pennar_jma_eco/src/rtl/jma_booth_mult.sv",
    "build/pennar_jma_eco/src/rtl/jma_cmult.sv",
    "build/pennar_jma_eco/src/rtl/jma_twiddle_rom.sv",
    "build/pennar_jma_eco/src/rtl/jma_fft_twiddle.sv",
    "build/pennar_jma_eco/src/rtl/jma_fft_bf2i.sv",
    "build/pennar_jma_eco/src/rtl/jma_fft_bf2ii.sv",
    "build/pennar_jma_eco/src/rtl/jma_fft_pipe.sv",
    "build/pennar_jma_eco/src/rtl/jma_jones_delay.sv",
    "build/pennar_jma_eco/src/rtl/jma_bitlen.sv",
    "build/pennar_jma_eco/src/rtl/jma_log2_rom.sv",
    "build/pennar_jma_eco/src/rtl/jma_log2.sv",
    "build/pennar_jma_eco/src/rtl/jma_isqrt.sv",
    "build/pennar_jma_eco/src/rtl/jma_cordic_vector.sv",
    "build/pennar_jma_eco/src/rtl/jma_cordic_rotate.sv",
    "build/pennar_jma_eco/src/rtl/jma_jones_det.sv",
    "build/pennar_jma_eco/src/rtl/jma_jones_pdl.sv",
    "build/pennar_jma_eco/src/rtl/jma_jones_dgd.sv",
    "build/pennar_jma_eco/src/rtl/jma_jones.sv",
    "build/pennar_jma_eco/src/rtl/jma_fit_phase.sv",
    "build/pennar_jma_eco/src/rtl/jma_fit_unwrap.sv",
    "build/pennar_jma_eco/src/rtl/jma_fit_moments.sv",
    "build/pennar_jma_eco/src/rtl/jma_fit_solve.sv",
    "build/pennar_jma_eco/src/rtl/jma_fit.sv",
    "build/pennar_jma_eco/src/rtl/jma_tap_capture.sv",
    "build/pennar_jma_eco/src/rtl/jma_fft_sched.sv",
    "build/pennar_jma_eco/src/rtl/jma_summary.sv",
    "build/pennar_jma_eco/src/rtl/jma_capture_writer.sv",
    "build/pennar_jma_eco/src/rtl/jma_result_capture.sv",
    "build/pennar_jma_eco/src/rtl/jma_regs.sv",
    "build/pennar_jma_eco/src/rtl/jma_reg_port.sv",
    "build/pennar_jma_eco/src/rtl/pennar_jma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/pennar_jma_erratum/src/tb/jma_tb_pkg.sv",
      "build/pennar_jma_erratum/src/tb/jma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_cases.hex",
      "tests/cases/bench_beats.hex",
      "tests/cases/bench_words.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +core_reset_cycles=36",
      "+test=fifo +seed=2 +core_reset_cycles=36",
      "+test=stalls +seed=1 +core_reset_cycles=36",
      "+test=stalls +seed=7 +core_reset_cycles=36",
      "+test=malformed,flag_count +seed=3 +core_reset_cycles=36",
      "+test=backpressure +seed=4 +core_reset_cycles=36",
      "+test=registers +seed=5 +core_reset_cycles=36",
      "+test=midpass +seed=6 +core_reset_cycles=36",
      "+test=resets,directed +seed=20 +core_reset_cycles=36",
      "+test=resets,id_reset +seed=9 +core_reset_cycles=36",
      "+test=reset_sweep +seed=10 +core_reset_cycles=36",
      "+test=port_reset +seed=11 +core_reset_cycles=36"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/pennar_jma_eco/src/model/jma_model.py",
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
