RELEASE_1_0_COMMIT = daeedca
RELEASE_1_0 ?= build/release_1_0
RELEASE_1_0_SOURCE ?= $(RELEASE_1_0)/source
RELEASE_1_0_THREADS ?= 4

# layouts of release 1.0, built by its own make in its own tree
RELEASE_1_0_PORT_DEF = $(RELEASE_1_0_SOURCE)/build/ibw_port/flow/results/asap7/ibw_port/base/6_final.def
RELEASE_1_0_TOP_DEF = $(RELEASE_1_0_SOURCE)/build/ibw_top/flow/results/asap7/ibw_top/base/6_final.def
RELEASE_1_0_PORT_LEF = $(RELEASE_1_0_SOURCE)/build/ibw_port/views/ibw_port.lef

RELEASE_1_0_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_1_0_SOURCE) FLOW_THREADS=$(RELEASE_1_0_THREADS) \
  BACKEND_THREADS=$(RELEASE_1_0_THREADS) SYNTH_THREADS=$(RELEASE_1_0_THREADS)

.PHONY: release-1.0-netlists

release-1.0-netlists: $(RELEASE_1_0)/ibw_port.v $(RELEASE_1_0)/ibw_top.v

# the whole tree of the commit, with an empty build folder inside
$(RELEASE_1_0_SOURCE)/commit.txt:
	rm -rf $(RELEASE_1_0_SOURCE)
	mkdir -p $(RELEASE_1_0) $(RELEASE_1_0_SOURCE)/build
	set -o pipefail; git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_SOURCE)
	git rev-parse $(RELEASE_1_0_COMMIT) > $@

# both levels are taken to the routed DEF that sign-off read. The top's flow
# starts from the routed partition's views, so the partition is routed in
# any case, and routing the top adds about a minute to its placement
$(RELEASE_1_0_PORT_DEF): $(RELEASE_1_0_SOURCE)/commit.txt
	$(RELEASE_1_0_MAKE) final-ibw_port > $(RELEASE_1_0)/flow_ibw_port.log 2>&1 || \
	  { tail -20 $(RELEASE_1_0)/flow_ibw_port.log; exit 1; }

$(RELEASE_1_0_TOP_DEF): $(RELEASE_1_0_PORT_DEF)
	$(RELEASE_1_0_MAKE) final-ibw_top > $(RELEASE_1_0)/flow_ibw_top.log 2>&1 || \
	  { tail -20 $(RELEASE_1_0)/flow_ibw_top.log; exit 1; }

# netlists without taps and fill
$(RELEASE_1_0)/ibw_port.v: $(RELEASE_1_0_PORT_DEF)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< NETLIST_FILE=$@.part \
	  $(DEF_NETLIST) > $(RELEASE_1_0)/netlist_ibw_port.log 2>&1 || { tail -20 $(RELEASE_1_0)/netlist_ibw_port.log; exit 1; }
	mv $@.part $@

$(RELEASE_1_0)/ibw_top.v: $(RELEASE_1_0_TOP_DEF)
	LEF_FILES="$(LAYOUT_LEFS) $(RELEASE_1_0_PORT_LEF)" DEF_FILE=$< NETLIST_FILE=$@.part \
	  $(DEF_NETLIST) > $(RELEASE_1_0)/netlist_ibw_top.log 2>&1 || { tail -20 $(RELEASE_1_0)/netlist_ibw_top.log; exit 1; }
	mv $@.part $@
