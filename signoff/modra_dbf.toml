include = "signoff/modra_dbf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/modra_dbf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/modra_dbf/base/6_final.odb"
gds = "build/flow/results/asap7/modra_dbf/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its domain's two-stage synchronizer, for assertion and release alike"

[power]
workload = "test=workload"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"
