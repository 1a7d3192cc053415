{
  "top": "limequat_srt",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_stages.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/window_ram.sv",
    "rtl/phase_ram.sv",
    "rtl/decision_ram.sv",
    "rtl/tap_ram.sv",
    "rtl/capture_reset.sv",
    "rtl/capture_control.sv",
    "rtl/capture_fifo.sv",
    "rtl/window_writer.sv",
    "rtl/window_port_arbiter.sv",
    "rtl/decision_store.sv",
    "rtl/tap_store.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/farrow_horner.sv",
    "rtl/farrow_lane.sv",
    "rtl/magnitude_compare.sv",
    "rtl/prefix_adder.sv",
    "rtl/first_bit_reader.sv",
    "rtl/first_detector.sv",
    "rtl/first_equalizer.sv",
    "rtl/first_interference.sv",
    "rtl/first_phase_writer.sv",
    "rtl/first_window_reader.sv",
    "rtl/loop_accumulator.sv",
    "rtl/loop_filter.sv",
    "rtl/first_pass.sv",
    "rtl/output_stage.sv",
    "rtl/second_canceller.sv",
    "rtl/second_decision_reader.sv",
    "rtl/second_equalizer.sv",
    "rtl/second_position.sv",
    "rtl/second_window_stream.sv",
    "rtl/smoother.sv",
    "rtl/second_pass.sv",
    "rtl/sequencer.sv",
    "rtl/host_bridge.sv",
    "rtl/register_file.sv",
    "rtl/limequat_srt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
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
    "top": "limequat_srt_tb",
    "files": [
      "tb/limequat_srt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=overflow +seed=5",
      "+test=reset_core +seed=7",
      "+test=reset_adc +seed=11",
      "+test=reset_host +seed=13",
      "+test=registers +seed=17",
      "+test=decisions +seed=19",
      "+test=lengths +seed=23",
      "+test=back_to_back +seed=29",
      "+test=capture_faults +seed=31",
      "+test=arithmetic +seed=37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/limequat_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "rtl/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
