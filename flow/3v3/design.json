{
  "top": "xcor",
  "files": [
    "build/3v3/rtl/xcor_clock_gate.v",
    "build/3v3/rtl/xcor_sram_128x64.v",
    "build/3v3/rtl/xcor_collar.v",
    "build/3v3/rtl/xcor_ingress.v",
    "build/3v3/rtl/xcor_psn.v",
    "build/3v3/rtl/xcor_rkey.v",
    "build/3v3/rtl/xcor_exch.v",
    "build/3v3/rtl/xcor_ager.v",
    "build/3v3/rtl/xcor_record.v",
    "build/3v3/rtl/xcor_regs.v",
    "build/3v3/rtl/xcor_mbist.v",
    "build/3v3/rtl/xcor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "reg_clk",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xcor_tb",
    "files": [
      "build/3v3/tb/xcor_model.sv",
      "build/3v3/tb/xcor_bench.sv",
      "build/3v3/tb/xcor_tests.sv",
      "build/3v3/tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers,latency,small_io",
      "+test=nvme,map_reuse",
      "+test=psn,mbist_traffic",
      "+test=collisions,release_meetings,model_traces,release_any_way",
      "+test=ageing,ager_slot_time +ager_quiet",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_exch_mem3",
      "+test=ager_storm",
      "+test=random +seed=3",
      "+test=mbist_fault +fault_macro=u_rkey_mem2 +fault_coupling"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xcor_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/3v3/config.mk",
    "sdc": [
      "constraints/xcor_3v3_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_milli",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
