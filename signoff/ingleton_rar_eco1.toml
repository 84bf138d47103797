include = ["signoff/ingleton_rar.limits.toml", "signoff/ingleton_rar.common.toml"]
design = "eco/design.json"

# the patched copy's synthesis is the reference, and the eco's own database and GDS are judged
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

[[rebuilt]]
committed = "doc/pinout.rst"
built = "build/eco1/views/pinout.rst"

# a metal-only change: the cells, pins and clock tree of release 1.2 stay, and so do Via3 and every layer above it
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 is made in Metal1 to Metal3, Via1 and Via2 on the spare cells of release 1.2; the three spare flops that it takes into use are renamed after the RTL's registers, which the equivalence check matches, and each stays the same cell in the same place on the same clock net"
except = ["spare_*_flop_*", "u_core.u_regfile.irq_mask*5*", "u_core.u_regfile.irq_status*5*", "u_core.u_scheduler.lock_timeout_pulse$_DFF_PN0_"]

# the eco's own targets: no cell resized or moved, none added or removed but the renamed spare flops, and the
# rerouted nets those of the patch, its freed tie nets and the Metal1 to Metal3 neighbours that its route moved
# the three spare flops renamed after the RTL's registers count as three cells removed and three added
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
