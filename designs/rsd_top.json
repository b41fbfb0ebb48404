{
  "top": "rsd_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/block_buffer.sv",
    "rtl/channel/block_memory.sv",
    "rtl/channel/byte_packer.sv",
    "rtl/channel/channel_input.sv",
    "rtl/channel/derotator.sv",
    "rtl/channel/gf_inverse.sv",
    "rtl/channel/gf_multiply.sv",
    "rtl/channel/gf_multiply_alpha.sv",
    "rtl/channel/guard_correlator.sv",
    "rtl/channel/inner_decoder.sv",
    "rtl/channel/phase_table.sv",
    "rtl/channel/phase_tracker.sv",
    "rtl/channel/quarter_turn.sv",
    "rtl/channel/rs_bm_pe.sv",
    "rtl/channel/rs_chien_forney.sv",
    "rtl/channel/rs_corrector.sv",
    "rtl/channel/rs_decoder.sv",
    "rtl/channel/rs_delay_buffer.sv",
    "rtl/channel/rs_key_equation.sv",
    "rtl/channel/rs_syndrome.sv",
    "rtl/channel/rsd_channel.sv",
    "rtl/channel/soft_demapper.sv",
    "rtl/top/channel_counters.sv",
    "rtl/top/config_transfer.sv",
    "rtl/top/counter_snapshot.sv",
    "rtl/top/descrambler.sv",
    "rtl/top/host_reassembly.sv",
    "rtl/top/host_slice.sv",
    "rtl/top/output_memory.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/rsd_top.sv",
    "rtl/top/word_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.136,
      "target_ns": 1.136
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "rsd_tb",
    "files": [
      "tb/rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=modes_1",
      "+test=modes_2",
      "+test=boundaries",
      "+test=config",
      "+test=stalls",
      "+test=ring_reset",
      "+test=ring_reset_train",
      "+test=core_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "rsd_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Assessment of VLSI and embedded software Reed-Solomon decoders",
      "VHDL implementation of Reed-Solomon coding"
    ]
  }
}
