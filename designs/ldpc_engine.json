{
  "top": "ldpc_engine",
  "files": [
    "rtl/common/ldpc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/engine/app_mem.sv",
    "rtl/engine/c2v_mem.sv",
    "rtl/engine/control_copy.sv",
    "rtl/engine/ctl_mem.sv",
    "rtl/engine/lane.sv",
    "rtl/engine/ld_if.sv",
    "rtl/engine/par.sv",
    "rtl/engine/pipeline_control.sv",
    "rtl/engine/res_if.sv",
    "rtl/engine/rot.sv",
    "rtl/engine/seq.sv",
    "rtl/engine/seq_fetch.sv",
    "rtl/engine/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "rtl/common/scan_lockup.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/bit_sync.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/select_gate.sv",
      "rtl/common/clock_div.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/gather.sv",
      "rtl/top/iso.sv",
      "rtl/top/ld_station.sv",
      "rtl/top/llr_in.sv",
      "rtl/top/llr_pack.sv",
      "rtl/top/pwr_seq.sv",
      "rtl/top/regs.sv",
      "rtl/top/reset_release.sv",
      "rtl/top/skid_buffer.sv",
      "rtl/top/ldpc_top.sv",
      "tb/ldpc_tb_pkg.sv",
      "tb/ldpc_tb_regulator.sv",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=codes",
      "+test=et",
      "+test=errors +seed=5",
      "+test=backpressure +seed=3",
      "+test=resets +seed=7",
      "+test=power +seed=11",
      "+test=backpressure +vectors=codes +seed=9",
      "+test=marginal",
      "+test=codes +order=shuffle +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "sdc/ldpc_engine.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.11-2020, Annex F"
    ]
  }
}
