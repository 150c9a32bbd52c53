{
  "top": "galatea_msr",
  "files": [
    "build/eco/src/rtl/msr_pkg.sv",
    "build/eco/src/rtl/msr_sync.sv",
    "build/eco/src/rtl/msr_reset_sync.sv",
    "build/eco/src/rtl/msr_clock_gate.sv",
    "build/eco/src/rtl/msr_clock_mux.sv",
    "build/eco/src/rtl/msr_ram_fifo.sv",
    "build/eco/src/rtl/msr_ram_ring.sv",
    "build/eco/src/rtl/msr_ram_packet.sv",
    "build/eco/src/rtl/msr_lane_capture.sv",
    "build/eco/src/rtl/msr_lane_fifo.sv",
    "build/eco/src/rtl/msr_slot_table.sv",
    "build/eco/src/rtl/msr_aligner.sv",
    "build/eco/src/rtl/msr_symbol_compactor.sv",
    "build/eco/src/rtl/msr_slot_demux.sv",
    "build/eco/src/rtl/msr_pixel_credit.sv",
    "build/eco/src/rtl/msr_unpacker.sv",
    "build/eco/src/rtl/msr_pixel_funnel.sv",
    "build/eco/src/rtl/msr_frame_crc.sv",
    "build/eco/src/rtl/msr_delay_ring.sv",
    "build/eco/src/rtl/msr_output_stage.sv",
    "build/eco/src/rtl/msr_rs_decoder.sv",
    "build/eco/src/rtl/msr_packet_buffer.sv",
    "build/eco/src/rtl/msr_packet_credit.sv",
    "build/eco/src/rtl/msr_packet_decoder.sv",
    "build/eco/src/rtl/msr_packet_store.sv",
    "build/eco/src/rtl/msr_event_queue.sv",
    "build/eco/src/rtl/msr_core_regs.sv",
    "build/eco/src/rtl/msr_ahb_regs.sv",
    "build/eco/src/rtl/galatea_msr.sv"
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
      "build/eco/src/tb/galatea_msr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/g1250",
      "tests/cases/g1250_stress"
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
  "model": "build/eco/src/model/msr_model.py",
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
