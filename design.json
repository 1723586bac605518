{
  "top": "maltese_c2c",
  "files": [
    "rtl/c2c_byte_enable_store.v",
    "rtl/c2c_clock_gate.v",
    "rtl/c2c_fifo.v",
    "rtl/c2c_find_first.v",
    "rtl/c2c_grant_pick.v",
    "rtl/c2c_line_release.v",
    "rtl/c2c_mesh_egress.v",
    "rtl/c2c_mesh_ingress.v",
    "rtl/c2c_mesh_link.v",
    "rtl/c2c_packer.v",
    "rtl/c2c_popcount.v",
    "rtl/c2c_ram_64x256.v",
    "rtl/c2c_regfile_128x64.v",
    "rtl/c2c_register_block.v",
    "rtl/c2c_reissue_queue.v",
    "rtl/c2c_request_store.v",
    "rtl/c2c_reset_sync.v",
    "rtl/c2c_response_table.v",
    "rtl/c2c_reverse_map.v",
    "rtl/c2c_round_robin.v",
    "rtl/c2c_sync.v",
    "rtl/c2c_tag_alloc.v",
    "rtl/c2c_tag_decode.v",
    "rtl/c2c_tracker.v",
    "rtl/c2c_unpacker.v",
    "rtl/c2c_write_data_store.v",
    "rtl/maltese_c2c.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "clk_fabric",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maltese_c2c_tb",
    "files": [
      "tb/c2c_ref_model.sv",
      "tb/c2c_mesh_requester.sv",
      "tb/c2c_far_agent.sv",
      "tb/c2c_ahb_driver.sv",
      "tb/c2c_checkers.sv",
      "tb/maltese_c2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grants",
      "+test=ordered",
      "+test=responses",
      "+test=partial",
      "+test=errors",
      "+test=races +also=deactivate_race",
      "+test=core_reset +also=early_activation",
      "+test=fabric_reset",
      "+test=registers +also=enable_stall",
      "+test=random +seed=1",
      "+test=tags +also=write_tag_reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/c2c_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
