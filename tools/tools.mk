# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1)
synthesize = gatesyn tools/synth.tcl $(1) $(2)
synthesize_in = cd $(1) && gatesyn $(CURDIR)/tools/synth.tcl $(2) $(3)

# PLACE AND ROUTE
ROUTER_VERSION := $(shell laypnr --version 2>&1)
route = LEVEL=$(1) $(3) laypnr -threads 4 -no_init -no_splash -exit $(2)

# SIMULATION
SIMULATOR_VERSION := $(shell poppy --version 2>&1)
simulate = poppy sim -f $(1) --top $(2)
simulate_check = tools/check_sim.sh $(1) $(2) $(3) $(4)
simulate_lockstep = tools/lp_lockstep_sim.sh $(1) $(2) $(3)

# EQUIVALENCE
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1)
check_equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4)
check_mutant = tools/mutant_equivalence.sh $(1) $(2) $(3) '$(4)' '$(5)'
check_lp_equivalence = tools/lp_equivalence.sh $(1) $(2) $(3) $(4)

TOOL_VERSIONS := $(SYNTHESIS_VERSION) $(ROUTER_VERSION) $(SIMULATOR_VERSION) $(EQUIVALENCE_VERSION)
