{
  "top": "torino_acq",
  "files": [
    "build/eco1/src/rtl/acq_pkg.sv",
    "build/eco1/src/rtl/acq_clock_gate.sv",
    "build/eco1/src/rtl/acq_tile_prefix_adder.sv",
    "build/eco1/src/rtl/acq_tile_adder.sv",
    "build/eco1/src/rtl/acq_tile_tree.sv",
    "build/eco1/src/rtl/acq_tile_control.sv",
    "build/eco1/src/rtl/acq_tile_regfile.sv",
    "build/eco1/src/rtl/acq_tile_replica.sv",
    "build/eco1/src/rtl/acq_tile.sv",
    "build/eco1/src/rtl/acq_regs_field.sv",
    "build/eco1/src/rtl/acq_regs.sv",
    "build/eco1/src/rtl/acq_sram_2048x39.sv",
    "build/eco1/src/rtl/acq_bank_bin.sv",
    "build/eco1/src/rtl/acq_peak_power.sv",
    "build/eco1/src/rtl/acq_peak_bin.sv",
    "build/eco1/src/rtl/acq_bank_pair.sv",
    "build/eco1/src/rtl/acq_result_stream.sv",
    "build/eco1/src/rtl/acq_bank.sv",
    "build/eco1/src/rtl/acq_pulse_stretch.sv",
    "build/eco1/src/rtl/acq_core_bridge.sv",
    "build/eco1/src/rtl/acq_sram_256x128.sv",
    "build/eco1/src/rtl/acq_sram_256x64.sv",
    "build/eco1/src/rtl/acq_snapshot.sv",
    "build/eco1/src/rtl/acq_rotate.sv",
    "build/eco1/src/rtl/acq_nco.sv",
    "build/eco1/src/rtl/acq_loader.sv",
    "build/eco1/src/rtl/acq_feeder.sv",
    "build/eco1/src/rtl/acq_sequencer.sv",
    "build/eco1/src/rtl/acq_spine.sv",
    "build/eco1/src/rtl/torino_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "torino_acq_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram7_2048x39.sv",
      "build/eco1/src/tb/models/fakeram_256x128.sv",
      "build/eco1/src/tb/models/fakeram_256x64.sv",
      "build/eco1/src/tb/acq_tb_axil_master.sv",
      "build/eco1/src/tb/acq_tb_capture_source.sv",
      "build/eco1/src/tb/acq_tb_keystream_source.sv",
      "build/eco1/src/tb/acq_tb_result_sink.sv",
      "build/eco1/src/tb/torino_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min",
      "+test=review",
      "+test=reset_edges",
      "+test=reset_packets",
      "+test=collisions",
      "+test=withdrawn_reads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "acq_tile",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/torino_acq/config.mk",
    "sdc": [
      "constraints/torino_acq/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
