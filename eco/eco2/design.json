{
  "top": "gldpc_engine",
  "files": [
    "build/eco2/src/rtl/gldpc_pkg.sv",
    "build/eco2/src/rtl/engine_pkg.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_sp_256x128.sv",
    "build/eco2/src/rtl/sram_2p_128x64.sv",
    "build/eco2/src/rtl/lane_bank_row.sv",
    "build/eco2/src/rtl/lane_bank.sv",
    "build/eco2/src/rtl/lane_extrinsic.sv",
    "build/eco2/src/rtl/lane_input.sv",
    "build/eco2/src/rtl/lane_select.sv",
    "build/eco2/src/rtl/lane_solver.sv",
    "build/eco2/src/rtl/lane_sort.sv",
    "build/eco2/src/rtl/lane_syndrome.sv",
    "build/eco2/src/rtl/siso_lane.sv",
    "build/eco2/src/rtl/llr_loader.sv",
    "build/eco2/src/rtl/cfg_parser.sv",
    "build/eco2/src/rtl/frame_seq.sv",
    "build/eco2/src/rtl/rot_read.sv",
    "build/eco2/src/rtl/rot_write.sv",
    "build/eco2/src/rtl/out_framer.sv",
    "build/eco2/src/rtl/gldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gldpc_engine_tb",
    "files": [
      "build/eco2/src/tb/gldpc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/eco2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=cfg_errors",
      "+test=framing +cases=tests/cases/eco2",
      "+test=directed",
      "+test=stalls +seed=2",
      "+test=reset +phase=load +reset_edges=4 +seed=11",
      "+test=reset +phase=decode +reset_edges=4 +seed=12",
      "+test=reset +phase=output +reset_edges=4 +seed=13",
      "+test=reset +phase=last_half +resets=16 +reset_edges=11 +seed=14",
      "+test=reset +phase=output +reset_edges=19 +seed=15",
      "+test=reset +phase=random +seed=16 +verilator+rand+reset+2 +verilator+seed+16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/gldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "coded_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
