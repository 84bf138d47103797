include = ["signoff/ingleton_rar.limits.toml", "signoff/ingleton_rar.common.toml"]
design = "design.json"

# the routed database and its GDS; -D layout=FOLDER judges a trial build
[vars]
layout = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# the committed pinout table is the one that the final database gives
[[rebuilt]]
committed = "doc/pinout.rst"
built = "build/flow/views/pinout.rst"

