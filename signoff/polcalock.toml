# ==========================================================================
# polcalock.toml  Sign-off of the Polcalock-NLS chip
# ==========================================================================

include = ["signoff/polcalock.limits.toml", "signoff/polcalock.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/polcalock.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# The search-count run (33 searches, 173 ms of simulated time) stands
# outside sign-off as make search-count: as an extra bench it would run
# again for every mutant that the main bench leaves alive.
