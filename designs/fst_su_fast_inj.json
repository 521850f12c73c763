{
  "top": "fst_su",
  "files": [
    "build/inj/fast_source/rtl/fst_pkg.sv",
    "build/inj/fast_source/rtl/fst_clock_gate.sv",
    "build/inj/fast_source/rtl/fst_sram_128x64.sv",
    "build/inj/fast_source/rtl/fst_secded_enc.sv",
    "build/inj/fast_source/rtl/fst_secded_dec.sv",
    "build/inj/fast_source/rtl/fst_table.sv",
    "build/inj/fast_source/rtl/fst_meter_product.sv",
    "build/inj/fast_source/rtl/fst_meter_refill.sv",
    "build/inj/fast_source/rtl/fst_su_update.sv",
    "build/inj/fast_source/rtl/fst_su_cfg.sv",
    "build/inj/fast_source/rtl/fst_su.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fst_tb",
    "files": [
      "build/inj/fast_source/rtl/fst_sync.sv",
      "build/inj/fast_source/rtl/fst_reset_sync.sv",
      "build/inj/fast_source/rtl/fst_lane_update.sv",
      "build/inj/fast_source/rtl/fst_stu.sv",
      "build/inj/fast_source/rtl/fst_apb_bridge.sv",
      "build/inj/fast_source/rtl/fst_reg_port.sv",
      "build/inj/fast_source/rtl/fst_regs.sv",
      "build/inj/fast_source/rtl/fst_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/fst_ref_pkg.sv",
      "tb/fst_tb_if.sv",
      "tb/fst_bench_pkg.sv",
      "tb/fst_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_su0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=1 +inject=resets",
      "+test=reset_apb +seed=1",
      "+test=errors +seed=1 +inject=classes",
      "+test=poison +seed=1",
      "+test=report +seed=1",
      "+test=meter +seed=1",
      "+test=registers +seed=1",
      "+test=sequencer +seed=1 +inject=cases",
      "+test=random +seed=2",
      "+test=models +seed=1",
      "+test=models +seed=3 +period_ns=2.5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fst_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/models/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fst_su.tcl",
    "sdc": [
      "constraints/fst_su_fast.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
