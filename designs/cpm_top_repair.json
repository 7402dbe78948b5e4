{
  "top": "cpm_top",
  "files": [
    "rtl/cpm_chan_filter.v",
    "rtl/cpm_chan_phase.v",
    "rtl/cpm_chan_sincos.v",
    "rtl/cpm_chan_sincos_rom.v",
    "rtl/cpm_chan_timing.v",
    "rtl/cpm_chan_window.v",
    "rtl/cpm_channel.v",
    "rtl/cpm_clamp.v",
    "rtl/cpm_clock_gate.v",
    "rtl/cpm_mbist.v",
    "rtl/cpm_reset_sync.v",
    "rtl/cpm_sram_256x32.v",
    "rtl/cpm_sram_256x64.v",
    "rtl/cpm_sync.v",
    "build/repair/rtl/cpm_top.v",
    "build/repair/rtl/cpm_top_axi.v",
    "build/repair/rtl/cpm_top_bank.v",
    "build/repair/rtl/cpm_top_clock.v",
    "rtl/cpm_top_global.v",
    "rtl/cpm_top_input.v",
    "rtl/cpm_top_output.v",
    "build/repair/rtl/cpm_top_power.v",
    "build/repair/rtl/cpm_top_sequencer.v",
    "build/repair/rtl/cpm_top_slice.v",
    "rtl/cpm_top_table.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpm_tb",
    "files": [
      "model/cpm_channel_model.sv",
      "build/repair/tb/cpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pulses",
      "+test=sequencer",
      "+test=trigger",
      "+test=registers",
      "+test=power",
      "+test=resets",
      "+test=bist",
      "+test=reset_pgood",
      "+test=chan_reset_loss",
      "+test=reset_playback_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpm_channel_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cpm_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cpm_top/config.mk",
    "sdc": [
      "constraints/cpm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
