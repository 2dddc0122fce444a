# ------------------------------------------------------------------
# naxos_umb.toml    Sign-off configuration of the design
# ------------------------------------------------------------------

include  = ["signoff/naxos_umb.limits.toml", "signoff/naxos_umb.common.toml"]
name     = "naxos_umb-1.3"
design   = "design.json"
# About 60,000 cells and ten SRAMs in one flat level. In the seventh
# pass's whole run the register check (rtl) stood an hour after reading
# the RTL, at a step that took three minutes in a run of its own, then
# read the RTL a second time, optimised, and failed; alone, on the same
# netlist, it passed 7 of 7 items in 985 s. The tools get twice the time.
patience = 6

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

