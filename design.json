{
  "top": "argus_pdc",
  "files": [
    "rtl/pdc_clock_gate.v",
    "rtl/pdc_sram_mark.v",
    "rtl/pdc_sram_tag.v",
    "rtl/pdc_length_decoder.v",
    "rtl/pdc_mark_resolver.v",
    "rtl/pdc_lookup.v",
    "rtl/pdc_way_select.v",
    "rtl/pdc_line_queue.v",
    "rtl/pdc_window_seq.v",
    "rtl/pdc_stitcher.v",
    "rtl/pdc_merge.v",
    "rtl/pdc_output.v",
    "rtl/pdc_fill.v",
    "rtl/pdc_lru.v",
    "rtl/pdc_regs.v",
    "rtl/argus_pdc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "argus_pdc_tb",
    "files": [
      "tb/argus_pdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_mix +seed=1",
      "+test=random_mix +seed=2",
      "+test=hits_loop",
      "+test=crossings",
      "+test=snoops",
      "+test=duplicates",
      "+test=resets",
      "+test=page_stitch",
      "+test=latency +tag_flip=600:3a6c915a:5",
      "+test=ahb",
      "+test=fills +tag_flip=1500:71d4e3c9:33"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/argus_pdc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
