include = "signoff/pawpaw_cpe.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode carry no traffic; they keep the budget of the clock that shifts them.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Power from the workload run. On that run each SRAM's Liberty view already gives
# 3.11 mW (run route-2, 2.98 mW internal and 0.13 mW leakage), which covers the 3 mW of
# an active SRAM that the IR-drop limit asks for, so nothing is added on top.
[power]
mode = "func"
workload = "test=workload"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The main bench again, with checks bound to the SRAM macros and clock gate cells, which keep their
# names in the flattened mutant model. An extra bench is not simulated on the netlists, so gate-level
# simulation runs the main bench alone.
[[extra_bench]]
top = "tb_pawpaw_cpe"
files = ["sim/fakeram_256x128.sv", "tb/tb_ring_node.sv", "tb/tb_pawpaw_cpe.sv", "tb/tb_internal_checks.sv"]
plusargs = ["+test=workload", "+test=review", "+test=offgrid", "+test=short", "+test=stalls",
            "+test=framing", "+test=ring", "+test=resets", "+test=reset_fetch", "+test=core_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the physical flow"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the configuration fetch, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_held_ring", "u_config_cdc.status_held"]
reason = "held data registers, loaded only on a new request and sampled after the synchronised acknowledge or request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own domain's reset synchroniser"
