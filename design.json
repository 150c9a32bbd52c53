{
  "top": "galatea_msr",
  "files": [
    "rtl/msr_pkg.sv",
    "rtl/msr_sync.sv",
    "rtl/msr_reset_sync.sv",
    "rtl/msr_clock_gate.sv",
    "rtl/msr_clock_mux.sv",
    "rtl/msr_ram_fifo.sv",
    "rtl/msr_ram_ring.sv",
    "rtl/msr_ram_packet.sv",
    "rtl/msr_lane_capture.sv",
    "rtl/msr_lane_fifo.sv",
    "rtl/msr_slot_table.sv",
    "rtl/msr_aligner.sv",
    "rtl/msr_symbol_compactor.sv",
    "rtl/msr_slot_demux.sv",
    "rtl/msr_pixel_credit.sv",
    "rtl/msr_unpacker.sv",
    "rtl/msr_pixel_funnel.sv",
    "rtl/msr_frame_crc.sv",
    "rtl/msr_delay_ring.sv",
    "rtl/msr_output_stage.sv",
    "rtl/msr_rs_decoder.sv",
    "rtl/msr_packet_buffer.sv",
    "rtl/msr_packet_credit.sv",
    "rtl/msr_packet_decoder.sv",
    "rtl/msr_packet_store.sv",
    "rtl/msr_event_queue.sv",
    "rtl/msr_core_regs.sv",
    "rtl/msr_ahb_regs.sv",
    "rtl/galatea_msr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "lclk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lclk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lclk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lclk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "galatea_msr_tb",
    "files": [
      "build/src/tb/galatea_msr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases",
      "tests/cases/corner"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/src/tests/cases/",
      "+test=sustain +cases=build/src/tests/cases/",
      "+test=formats +cases=build/src/tests/cases/",
      "+test=frames +cases=build/src/tests/cases/",
      "+test=packets +cases=build/src/tests/cases/",
      "+test=store +cases=build/src/tests/cases/",
      "+test=payload +cases=build/src/tests/cases/",
      "+test=resets +cases=build/src/tests/cases/",
      "+test=lanestop +cases=build/src/tests/cases/",
      "+test=lanes +cases=build/src/tests/cases/",
      "+test=fill +cases=build/src/tests/cases/",
      "+test=slowcore +cases=build/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/msr_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/galatea_msr_func.sdc",
      "constraints/galatea_msr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
