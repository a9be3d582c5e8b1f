{
  "top": "havelock_tdr",
  "files": [
    "rtl/tdr_pkg.sv",
    "rtl/tdr_weight_rom.sv",
    "rtl/tdr_reset_sync.sv",
    "rtl/tdr_sync.sv",
    "rtl/tdr_clock_gate.sv",
    "rtl/tdr_sram_2048x39.sv",
    "rtl/tdr_sram_256x256.sv",
    "rtl/tdr_sram_256x34.sv",
    "rtl/tdr_sram_256x128.sv",
    "rtl/tdr_regfile_128x64.sv",
    "rtl/tdr_write_queue.sv",
    "rtl/tdr_align_delay.sv",
    "rtl/tdr_recurrence.sv",
    "rtl/tdr_stream_in.sv",
    "rtl/tdr_frame_ctl.sv",
    "rtl/tdr_reorder_store.sv",
    "rtl/tdr_reorder.sv",
    "rtl/tdr_seq_a.sv",
    "rtl/tdr_front.sv",
    "rtl/tdr_prev_input.sv",
    "rtl/tdr_window_loader.sv",
    "rtl/tdr_window_bank.sv",
    "rtl/tdr_warp_control.sv",
    "rtl/tdr_warp_lane.sv",
    "rtl/tdr_fusion.sv",
    "rtl/tdr_warp.sv",
    "rtl/tdr_row_pass.sv",
    "rtl/tdr_row_filter.sv",
    "rtl/tdr_down_unit.sv",
    "rtl/tdr_down_chain.sv",
    "rtl/tdr_column_state.sv",
    "rtl/tdr_band_writer.sv",
    "rtl/tdr_band_buffers.sv",
    "rtl/tdr_filter.sv",
    "rtl/tdr_up_recurrence.sv",
    "rtl/tdr_divider.sv",
    "rtl/tdr_up_lane.sv",
    "rtl/tdr_out_packer.sv",
    "rtl/tdr_out_queue.sv",
    "rtl/tdr_phase_b.sv",
    "rtl/tdr_ring_bridge.sv",
    "rtl/tdr_ring_slave.sv",
    "rtl/tdr_reg_file.sv",
    "rtl/tdr_monitor_ctl.sv",
    "rtl/tdr_control.sv",
    "rtl/aging_monitor.sv",
    "rtl/havelock_tdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tdr_tb",
    "files": [
      "tb/tdr_bench_pkg.sv",
      "tb/tdr_ring_master.sv",
      "tb/tdr_stream_source.sv",
      "tb/tdr_out_checker.sv",
      "tb/tdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=11",
      "+test=clamps +seed=3",
      "+test=first_frame +seed=4",
      "+test=divide +seed=5",
      "+test=flat +seed=6",
      "+test=geometry +seed=12",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=ring +seed=9",
      "+test=monitor +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tdr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "aging_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Aging Mechanism Analysis and Prediction for XILINX 7-Series FPGAs with a 28-nm Process (Sensors, 2022)"
    ]
  }
}
