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
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tests/cases/g1250",
      "tests/cases/g1250_stress",
      "tests/cases/g1250_corner"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=tests/cases/g1250/",
      "+test=sustain +cases=tests/cases/g1250/",
      "+test=formats +cases=tests/cases/g1250/",
      "+test=frames +cases=tests/cases/g1250/",
      "+test=packets +cases=tests/cases/g1250/",
      "+test=store +cases=tests/cases/g1250/",
      "+test=payload +cases=tests/cases/g1250/",
      "+test=resets +cases=tests/cases/g1250/",
      "+test=lanestop +cases=tests/cases/g1250/",
      "+test=lanes +cases=tests/cases/g1250/",
      "+test=fill +cases=tests/cases/g1250/",
      "+test=slowcore +cases=tests/cases/g1250/"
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
      "constraints/galatea_msr_1250_func.sdc",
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
