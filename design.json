{
  "top": "sccc_top",
  "files": [
    "rtl/common/sccc_dither_pkg.sv",
    "rtl/common/sccc_bist_engine.sv",
    "rtl/common/sccc_deserializer.sv",
    "rtl/common/sccc_serializer.sv",
    "rtl/common/sccc_clock_gate.sv",
    "rtl/common/sccc_reset_sync.sv",
    "rtl/common/sccc_sram_1p_256x64.sv",
    "rtl/common/sccc_sram_1p_64x64.sv",
    "rtl/common/sccc_sram_2p_512x16.sv",
    "rtl/common/sccc_sync2.sv",
    "rtl/part/sccc_part_pkg.sv",
    "rtl/part/sccc_part.sv",
    "rtl/part/sccc_part_acs4.sv",
    "rtl/part/sccc_part_alpha.sv",
    "rtl/part/sccc_part_bist.sv",
    "rtl/part/sccc_part_inner.sv",
    "rtl/part/sccc_part_llr.sv",
    "rtl/part/sccc_part_outer.sv",
    "rtl/part/sccc_part_pi.sv",
    "rtl/part/sccc_part_reorder.sv",
    "rtl/part/sccc_part_result.sv",
    "rtl/part/sccc_part_reverse.sv",
    "rtl/part/sccc_part_seq.sv",
    "rtl/top/sccc_adv_ctl.sv",
    "rtl/top/sccc_bank_bist.sv",
    "rtl/top/sccc_bank_queue.sv",
    "rtl/top/sccc_boundary_xchg.sv",
    "rtl/top/sccc_ext_bank.sv",
    "rtl/top/sccc_ext_memory.sv",
    "rtl/top/sccc_frame_ctl.sv",
    "rtl/top/sccc_interleaver.sv",
    "rtl/top/sccc_llr_input.sv",
    "rtl/top/sccc_packer.sv",
    "rtl/top/sccc_regfile.sv",
    "rtl/top/sccc_ring_node.sv",
    "rtl/top/sccc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sccc_tb",
    "files": [
      "tb/sccc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=early +seed=2",
      "+test=backpressure +seed=3",
      "+test=bist +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=malformed +seed=8",
      "+test=short +seed=9 +settings_change",
      "+test=backpressure +seed=11 +case=early",
      "+test=workload +seed=12 +case=high_snr/workload",
      "+test=bist_fault +seed=10 +sram_fault=g_bank[2].u_bank.u_array_b +sram_fault_row=300 +sram_fault_bit=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sccc_model.cpp",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "sccc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/sccc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
