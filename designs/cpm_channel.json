{
  "top": "cpm_channel",
  "files": [
    "rtl/cpm_chan_filter.v",
    "rtl/cpm_chan_phase.v",
    "rtl/cpm_chan_sincos.v",
    "rtl/cpm_chan_sincos_rom.v",
    "rtl/cpm_chan_timing.v",
    "rtl/cpm_chan_window.v",
    "rtl/cpm_channel.v",
    "rtl/cpm_clock_gate.v",
    "rtl/cpm_mbist.v",
    "rtl/cpm_sram_256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "srst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cpm_tb",
    "files": [
      "rtl/cpm_clamp.v",
      "rtl/cpm_reset_sync.v",
      "rtl/cpm_sram_256x32.v",
      "rtl/cpm_sync.v",
      "rtl/cpm_top.v",
      "rtl/cpm_top_axi.v",
      "rtl/cpm_top_bank.v",
      "rtl/cpm_top_clock.v",
      "rtl/cpm_top_global.v",
      "rtl/cpm_top_input.v",
      "rtl/cpm_top_output.v",
      "rtl/cpm_top_power.v",
      "rtl/cpm_top_sequencer.v",
      "rtl/cpm_top_table.v",
      "model/cpm_channel_model.sv",
      "tb/cpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=pulses",
      "+test=sequencer",
      "+test=trigger",
      "+test=registers",
      "+test=power",
      "+test=resets",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpm_channel_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cpm_channel/config.mk",
    "sdc": [
      "constraints/cpm_channel/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
