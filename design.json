{
  "top": "pawpaw_cpe",
  "files": [
    "rtl/cpe_sync.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_ring.sv",
    "rtl/cpe_config_cdc.sv",
    "rtl/cpe_stream_in.sv",
    "rtl/cpe_sram_256x128.sv",
    "rtl/cpe_multiply.sv",
    "rtl/cpe_square.sv",
    "rtl/cpe_sine_table.sv",
    "rtl/cpe_residual.sv",
    "rtl/cpe_lane.sv",
    "rtl/cpe_peak.sv",
    "rtl/cpe_replica.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_cordic.sv",
    "rtl/cpe_stream_out.sv",
    "rtl/pawpaw_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9042, "target_ns": 0.9042},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "tb_pawpaw_cpe", "files": ["sim/fakeram_256x128.sv", "tb/tb_ring_node.sv", "tb/tb_pawpaw_cpe.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 20, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=review", "+test=offgrid", "+test=short", "+test=stalls",
                         "+test=framing", "+test=ring", "+test=resets", "+test=reset_fetch", "+test=core_reset"]},
  "spec": "doc/spec.rst",
  "model": "model/pawpaw_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
