{
  "top": "demod_chip_2l",
  "files": [
    "build/rev_b/rtl/clock_and.sv",
    "build/rev_b/rtl/clock_gate.sv",
    "build/rev_b/rtl/clock_mux.sv",
    "build/rev_b/rtl/reset_sync.sv",
    "build/rev_b/rtl/sync_2ff.sv",
    "build/rev_b/rtl/sram_2p_256x32.sv",
    "build/rev_b/rtl/acq_seq.sv",
    "build/rev_b/rtl/clk_div.sv",
    "build/rev_b/rtl/dec_slice_dim.sv",
    "build/rev_b/rtl/lane_taps.sv",
    "build/rev_b/rtl/ffe_lane.sv",
    "build/rev_b/rtl/lock_detect.sv",
    "build/rev_b/rtl/revision_ties.sv",
    "build/rev_b/rtl/regfile.sv",
    "build/rev_b/rtl/sincos_table.sv",
    "build/rev_b/rtl/slicer.sv",
    "build/rev_b/rtl/spi_slave.sv",
    "build/rev_b/rtl/sym_out.sv",
    "build/rev_b/rtl/tcm_sync.sv",
    "build/rev_b/rtl/traceback.sv",
    "build/rev_b/rtl/viterbi.sv",
    "build/rev_b/rtl/word_packer.sv",
    "build/rev_b/rtl/adc_capture.sv",
    "build/rev_b/rtl/agc.sv",
    "build/rev_b/rtl/halfband.sv",
    "build/rev_b/rtl/nco_mixer.sv",
    "build/rev_b/rtl/farrow_interp.sv",
    "build/rev_b/rtl/carrier_loop.sv",
    "build/rev_b/rtl/derotator.sv",
    "build/rev_b/rtl/dfe_lane.sv",
    "build/rev_b/rtl/eq_ctrl.sv",
    "build/rev_b/rtl/eq_sum.sv",
    "build/rev_b/rtl/sample_fifo.sv",
    "build/rev_b/rtl/rrc_filter.sv",
    "build/rev_b/rtl/timing_loop.sv",
    "build/rev_b/rtl/demod_core.sv",
    "build/rev_b/rtl/demod_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "demod_tb",
    "files": [
      "build/rev_b/tb/demod_regs_pkg.sv",
      "build/rev_b/tb/spi_host.sv",
      "build/rev_b/tb/sym_monitor.sv",
      "build/rev_b/tb/fwd_clock_monitor.sv",
      "build/rev_b/tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_2l",
      "tests/cases_revb_2l"
    ],
    "plusargs": [
      "+test=workload",
      "+test=qam64",
      "+test=carrier_echo",
      "+test=adjacent",
      "+test=blind",
      "+test=taps",
      "+test=spi_cut",
      "+test=resets",
      "+test=dp_reset",
      "+test=restart",
      "+test=reset_transfer",
      "+test=registers"
    ],
    "defines": {
      "DEMOD_CHIP_2L": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "demod_adc",
    "ffe_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod_chip_2l/setup.tcl",
    "sdc": [
      "constraints/demod_chip/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "DEMOD_CHIP_2L": "1"
  }
}
