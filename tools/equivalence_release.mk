# equivalence with an earlier release: its rtl as the golden against a
# netlist of the new rtl, unit by unit
EQUIV_RELEASE_THREADS ?= 4
EQUIV_RELEASE_WALL ?= 1200
comma := ,

# a design's sources taken from another folder
release_files = $(patsubst rtl/%,$(2)/%,$(call design_files,$(1)))

# a wrapper's module is named as its file
release_top = $(if $(2),$(basename $(notdir $(2))),$(1))

# $(1) folder, $(2) top, $(3) sources, $(4) black boxes, $(5) constraints
define release_synth
	rm -rf $(1)
	mkdir -p $(1)
	SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_THREADS=$(EQUIV_RELEASE_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(if $(4),,$(SYNTH_MACRO_LIBS))" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_FILES="$(3)" SYNTH_SDC=$(5) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# $(1) job folder, $(2) top, $(3) golden sources, $(4) black boxes, $(5) synthesis folder,
# $(6) job template, $(7) scan_mode, $(8) clocks, $(9) control rule
define release_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(4)) \
	  -o $(1)/in/golden.v --findings $(1)/in/findings.txt $(3) \
	  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp $(5)/$(2).v $(1)/in/netlist.v
	cp -r $(5)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_RELEASE_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_RELEASE_WALL)|" -e "s|@TOP@|$(2)|" -e "s|@SCAN_MODE@|$(7)|" \
	  -e "s|@CLOCKS@|$(8)|" -e "s|@CONTROL_RULE@|$(9)|" $(6) > $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  case $$status in 0) result=equal;; 1) result=different;; 2) result=undecided;; *) result=refused;; esac; \
	  echo $$result > result; grep -h "Verdict" eqcheck.out | cut -c1-600; \
	  echo "$(patsubst $(EQUIV_RELEASE_BUILD)/%,%,$(1)): $$result (exit $$status) in $$(( $$(date +%s) - start )) s" | tee summary.txt
endef

# the partition from a reset at both values of scan_mode
# $(1) work folder, $(2) golden sources, $(3) new sources
define release_ibw_port
	$(call release_synth,$(1)/ibw_port/synth,ibw_port,$(call release_files,ibw_port,$(3)),,constraints/ibw_port.sdc)
	$(call release_job,$(1)/ibw_port/base_scan_mode_0,ibw_port,$(call release_files,ibw_port,$(2)),,$(1)/ibw_port/synth,tools/eqcheck_release_port.yaml,0)
	$(call release_job,$(1)/ibw_port/base_scan_mode_1,ibw_port,$(call release_files,ibw_port,$(2)),,$(1)/ibw_port/synth,tools/eqcheck_release_port.yaml,1)
	$(call release_job,$(1)/ibw_port/netlist,ibw_port,$(call release_files,ibw_port,$(3)),,$(1)/ibw_port/synth,tools/eqcheck_release_netlist.yaml,,'clk',on)
endef

# the top with the partitions as boxes, from a reset at both values of
# scan_mode, inside the wrapper $(4) where one is named
# $(1) work folder, $(2) golden sources, $(3) new sources, $(4) wrapper
define release_ibw_top
	$(call release_synth,$(1)/ibw_top/synth,$(call release_top,ibw_top,$(4)),$(call release_files,ibw_top,$(3)) $(4),ibw_port,constraints/ibw_top.sdc)
	$(call release_job,$(1)/ibw_top/base_scan_mode_0,$(call release_top,ibw_top,$(4)),$(call release_files,ibw_top,$(2)) $(4),ibw_port,$(1)/ibw_top/synth,tools/eqcheck_release_top.yaml,0)
	$(call release_job,$(1)/ibw_top/base_scan_mode_1,$(call release_top,ibw_top,$(4)),$(call release_files,ibw_top,$(2)) $(4),ibw_port,$(1)/ibw_top/synth,tools/eqcheck_release_top.yaml,1)
	$(call release_job,$(1)/ibw_top/netlist,$(call release_top,ibw_top,$(4)),$(call release_files,ibw_top,$(3)) $(4),ibw_port,$(1)/ibw_top/synth,tools/eqcheck_release_netlist.yaml,,'clk'$(comma) 'pclk',off)
endef
