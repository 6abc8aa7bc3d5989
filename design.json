{
  "top": "noia_rake",
  "files": [
    "rtl/rake_pkg.sv",
    "rtl/noia_rake.sv",
    "rtl/rake_ahb_slave.sv",
    "rtl/rake_allocator.sv",
    "rtl/rake_carrier_loop.sv",
    "rtl/rake_clock_gate.sv",
    "rtl/rake_clock_mux.sv",
    "rtl/rake_clock_reset.sv",
    "rtl/rake_code_generator.sv",
    "rtl/rake_code_loop.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_derotator.sv",
    "rtl/rake_deskew_ram.sv",
    "rtl/rake_despreader.sv",
    "rtl/rake_finger.sv",
    "rtl/rake_lock_detector.sv",
    "rtl/rake_nco.sv",
    "rtl/rake_register_file.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/rake_sample_fifo.sv",
    "rtl/rake_scan_port.sv",
    "rtl/rake_sincos_table.sv",
    "rtl/rake_symbol_engine.sv",
    "rtl/rake_sync.sv",
    "rtl/rake_timeline.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_adc",
      "period_ns": 30.517,
      "target_ns": 30.517
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noia_rake_tb",
    "files": [
      "tb/rake_tb_adc_driver.sv",
      "tb/rake_tb_ahb_master.sv",
      "tb/rake_tb_search_driver.sv",
      "tb/rake_tb_symbol_monitor.sv",
      "tb/noia_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alignment",
      "+test=window",
      "+test=carrier",
      "+test=allocator",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_ahb",
      "+test=handshake_sweep",
      "+test=registers",
      "+test=lap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}