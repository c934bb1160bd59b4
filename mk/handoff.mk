# views for chip integration, from the signed-off build. No layout step runs
# here: the routed databases are taken as they stand, and only the views that
# sign-off does not need are written from them
HANDOFF ?= build/handoff
HANDOFF_COMMIT = $(shell git describe --always --dirty --abbrev=7)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LEVELS = ibw_port ibw_top
HANDOFF_JOBS ?= 4
# the signed-off layouts and their sign-off
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
# the top is signed off after the ECO stage (mk/eco.mk)
HANDOFF_VARIANT ?= $(TOP_SIGNED_VARIANT)
HANDOFF_PORT_VARIANT ?= base
HANDOFF_PORT_VIEWS ?= $(PORT_VIEWS)
HANDOFF_TOP_VIEWS ?= $(IBW_TOP_VIEWS)
HANDOFF_VIEW_TARGETS ?= views-ibw_port views-ibw_top htree-taps-routed-ibw_top
HANDOFF_KEEP_LAYOUT = $(foreach file,6_final.def 6_final.odb 6_final.gds 6_final.spef,\
  -o $(PORT_RESULTS)/$(file) -o $(TOP_RESULTS)/$(file) -o $(TOP_SIGNED_RESULTS)/$(file))

handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))

.PHONY: handoff handoff-views handoff-readback handoff-readback-bad

handoff-views: | flow-router
	$(MAKE) $(HANDOFF_KEEP_LAYOUT) $(HANDOFF_VIEW_TARGETS)

# the hand-off lists each level's spare cells from its routed DEF
# (spares/L_spares.tsv), which must pass the spare cell check first. With
# the top's used list, the top's list marks each spare used or free
HANDOFF_TOP_SPARES_USED ?= $(SPARES_TOP_USED)

handoff: handoff-views | flow-router
	$(MAKE) check-spares-ibw_port check-spares-ibw_top SPARES_TOP_USED=$(HANDOFF_TOP_SPARES_USED) $(HANDOFF_LAYOUT_VARS)
	python3 scripts/handoff.py --build build --signoff $(HANDOFF_SIGNOFF) --variant $(HANDOFF_VARIANT) --port-variant $(HANDOFF_PORT_VARIANT) \
	  --port-views $(HANDOFF_PORT_VIEWS) --top-views $(HANDOFF_TOP_VIEWS) --flat $(FLAT_WORK) --out $(HANDOFF) \
	  --commit $(HANDOFF_COMMIT) $(if $(HANDOFF_TOP_SPARES_USED),--top-spares-used $(HANDOFF_TOP_SPARES_USED)) \
	  --timer $(PNR_EXE) --jobs $(HANDOFF_JOBS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--kit-libs $(corner) "$(strip $(call handoff_libs,$(corner)))") \
	  --memory-libs "$(addprefix $(FLAT_LIB_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)"
	$(MAKE) handoff-readback handoff-readback-bad

# the hand-off folder alone, read back in a fresh timing session for each
# level, mode and corner, against sign-off's worst slacks. The open timer of
# sign-off reads it, since the router's own timer is up to 15 ps apart from
# sign-off in shift mode on the same files (tools/README.rst)
READBACK ?= build/handoff_readback
READBACK_TIMER ?= sta
READBACK_TOLERANCE_PS ?= 2

# $(1) handoff folder, $(2) level, $(3) mode, $(4) corner, $(5) output stem
define readback_run
	READBACK_HANDOFF=$(1) READBACK_LEVEL=$(2) READBACK_MODE=$(3) READBACK_CORNER=$(4) \
	  READBACK_REPORT=$(READBACK)/$(5).tsv READBACK_WORK=$(READBACK)/$(5)_libraries \
	  $(READBACK_TIMER) -no_splash -exit scripts/handoff_readback.tcl > $(READBACK)/$(5).log 2>&1
endef

READBACK_STEMS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
readback_word = $(word $(2),$(subst _, ,$(1)))

readback_level = $(call readback_word,$(1),1)_$(call readback_word,$(1),2)

$(READBACK)/%.tsv:
	$(call readback_run,$(HANDOFF),$(call readback_level,$*),$(call readback_word,$*,3),$(call readback_word,$*,4),$*) \
	  || { tail -3 $(READBACK)/$*.log; exit 1; }

handoff-readback: scripts/handoff_readback.tcl scripts/handoff_compare.py
	rm -rf $(READBACK) && mkdir -p $(READBACK)
	$(MAKE) -j $(HANDOFF_JOBS) -k $(addprefix $(READBACK)/,$(addsuffix .tsv,$(READBACK_STEMS)))
	set -o pipefail; python3 scripts/handoff_compare.py --signoff $(HANDOFF_SIGNOFF) --readback $(READBACK) \
	  --tolerance $(READBACK_TOLERANCE_PS) | tee $(HANDOFF)/readback.txt

# copies of the folder with one line taken out of an SDC must fail: the
# partition's functional constraints at SS without the core clock's setup
# uncertainty, which moves the worst setup slack by 25 ps, and without the
# spine edge's -max output delay, which leaves those outputs without a setup
# check although the timer reports no unconstrained endpoint
READBACK_BAD = $(READBACK)/bad
BAD_SDC = sdc/ibw_port_func_SS.sdc

# $(1) name, $(2) the line's pattern
define readback_bad_copy
	rm -rf $(READBACK_BAD)/$(1) $(READBACK_BAD)/$(1)_handoff && mkdir -p $(READBACK_BAD)/$(1)
	cp -rs $(abspath $(HANDOFF)) $(READBACK_BAD)/$(1)_handoff
	rm $(READBACK_BAD)/$(1)_handoff/$(BAD_SDC)
	grep -v -e '$(2)' $(HANDOFF)/$(BAD_SDC) > $(READBACK_BAD)/$(1)_handoff/$(BAD_SDC)
	test $$(( $$(wc -l < $(HANDOFF)/$(BAD_SDC)) - $$(wc -l < $(READBACK_BAD)/$(1)_handoff/$(BAD_SDC)) )) -eq 1
endef

# $(1) name, $(2) the line's pattern, $(3) the comparison's message
define readback_bad
	$(call readback_bad_copy,$(1),$(2))
	$(call readback_run,$(READBACK_BAD)/$(1)_handoff,ibw_port,func,SS,bad/$(1)/ibw_port_func_SS)
	! python3 scripts/handoff_compare.py --signoff $(HANDOFF_SIGNOFF) --readback $(READBACK_BAD)/$(1) \
	  --tolerance $(READBACK_TOLERANCE_PS) --only ibw_port_func_SS > $(READBACK_BAD)/$(1)/compare.txt
	grep "$(3)" $(READBACK_BAD)/$(1)/compare.txt
endef

handoff-readback-bad: scripts/handoff_readback.tcl scripts/handoff_compare.py
	$(call readback_bad,uncertainty,^set_clock_uncertainty -setup,FAIL ibw_port func SS setup: [0-9.]* ps read back)
	$(call readback_bad,output_delay,^set_output_delay .* -max .*spine_outputs,FAIL ibw_port func SS setup endpoints: 73 of sign-off's missing)
