# Polcalock-NLS chip: sign-off of release 1.2, an ECO of release 1.1
name    = "polcalock-eco1"
include = ["signoff/polcalock.limits.toml", "signoff/polcalock.common.toml"]
design  = "designs/polcalock_eco1.json"

[files]
synth = "build/eco/source/build/synth/polcalock.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

# Release 1.1's routed layout is the start. The netlist and its logic
# change by the new interrupt bit, and the clock tree gains the three new
# flip-flops as sinks, so those kinds are not kept. The new cells fill free
# rows, so the base layers change too.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a functional ECO: netlist and logic gain the LOCK_CHANGE bit, clock_tree gains its three flip-flops as sinks, and base_layers gain the new cells"

# The search-count run of 173 ms stands only in release 1.1's settings,
# whose search counter is the same. Here it would run again for every
# surviving mutant of CI's mutant check, about 15 minutes each.

# Bounds of the ECO from the patched netlist's difference (specification
# section 9.3)
[[goal]]
figure = "cells_added"
max    = 184

[[goal]]
figure = "nets_rerouted"
max    = 259
