# ------------------------------------------------------------------
# naxos_umb_eco.toml    Sign-off configuration of release 1.1
# ------------------------------------------------------------------

include  = ["signoff/naxos_umb.limits.toml", "signoff/naxos_umb.common.toml"]
name     = "naxos_umb-1.1"
design   = "build/eco/design.json"
# As release 1.0: the tools get twice the time at this size
patience = 6

[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ------------------------------------------------------------------
# ECO on release 1.0's layout
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill cells are taken out so that new cells can use their sites, and put back after the route"
