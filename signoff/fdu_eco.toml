# Kildare-FDU sign-off configuration, ECO revision
include = ["signoff/fdu_eco.limits.toml", "signoff/fdu_common.toml"]
design = "designs/fdu_eco.json"

# The ECO's RTL synthesized alone, and its script's result on the frozen database
[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/fdu_final.odb"
gds = "build/eco/flow/fdu.gds"

# The base revision's routed database is frozen: the change only rewires spares
[frozen]
start = "build/flow/fdu_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO is a metal-only change on the base's spare cells, so every cell, fill included, keeps its place and the clock tree keeps its sinks"
