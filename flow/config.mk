# ------------------------------------------------------------------
# config.mk    Tools, threads and paths of the flow
# ------------------------------------------------------------------

THREADS   ?= 8
CPUS      ?= 0-7
BUILD     := build/flow
YOSYS     := yosys
OPENROAD  := taskset -c $(CPUS) openroad -no_init -no_splash -exit

# Release that make signoff builds, and sign-off's folder for it
RELEASE     := 1.3
SIGNOFF_OUT := build/signoff/naxos_umb-$(RELEASE)
