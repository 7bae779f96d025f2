# Salinas-HJE revision A
include = ["signoff/hje.limits.toml", "signoff/hje_common.toml", "signoff/hje_power.toml"]
design = "design.json"

# Flow work area, which a run of another work area gives with -D work=FOLDER
[vars]
work = "build/orfs"

[files]
synth = "$work/results/asap7/hje_top/base/1_2_yosys.v"
odb = "$work/results/asap7/hje_top/base/6_final.odb"
gds = "$work/results/asap7/hje_top/base/6_final.gds"
