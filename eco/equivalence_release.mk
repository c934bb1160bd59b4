EQUIV_RELEASE_BUILD ?= build/equivalence_release
EQUIV_RELEASE_BASE ?= 4b79d31
EQUIV_RELEASE_RTL ?= $(ECO_SOURCE)/rtl
EQUIV_RELEASE_GUARD ?= tests/ibw_top_apb_guard.sv
EQUIV_RELEASE_JOBS := ibw_port/base_scan_mode_0 ibw_port/base_scan_mode_1 ibw_port/netlist \
  ibw_top/base_scan_mode_0 ibw_top/base_scan_mode_1 ibw_top/netlist

.PHONY: equivalence-release equivalence-release-bad

# release 3.0 is read from git at every run
define release_base
	rm -rf $(1)
	mkdir -p $(1)
	@git cat-file -e "$(EQUIV_RELEASE_BASE)^{commit}" 2>/dev/null || { \
	  echo "$@: FAIL, commit $(EQUIV_RELEASE_BASE) cannot be read, so the RTL of release 3.0 is missing"; exit 1; }
	set -o pipefail; git archive $(EQUIV_RELEASE_BASE) rtl | tar -x -C $(1)
	@echo "changed since $(EQUIV_RELEASE_BASE):"; diff -rq $(1)/rtl $(2) | sed 's/^/  /'; true
endef

# $(1) work folder, $(2) jobs that must be equal, $(3) jobs that must find a
# difference
define release_verdict
	@failed=0; \
	for job in $(2) $(3); do test -s $(1)/$$job/result || { echo "$$job: no result"; failed=1; }; done; \
	for job in $(2); do result=$$(cat $(1)/$$job/result 2>/dev/null); \
	  test "$$result" = equal || { echo "$$job: $$result, which fails"; failed=1; }; done; \
	for job in $(3); do result=$$(cat $(1)/$$job/result 2>/dev/null); \
	  test "$$result" = different || { echo "$$job: $$result, where the planted fault must show a difference"; failed=1; }; done; \
	cat $(addsuffix /summary.txt,$(addprefix $(1)/,$(2) $(3))) 2>/dev/null; \
	if [ $$failed = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi
endef

# release 3.1 answers at REVISION and SCRATCH, where 3.0 gives an error, so
# the top of both is compared inside the same wrapper, which keeps every
# access off those two addresses
equivalence-release: eco-source
	$(call release_base,$(EQUIV_RELEASE_BUILD)/base,$(EQUIV_RELEASE_RTL))
	$(call release_ibw_port,$(EQUIV_RELEASE_BUILD),$(EQUIV_RELEASE_BUILD)/base/rtl,$(EQUIV_RELEASE_RTL))
	$(call release_ibw_top,$(EQUIV_RELEASE_BUILD),$(EQUIV_RELEASE_BUILD)/base/rtl,$(EQUIV_RELEASE_RTL),$(EQUIV_RELEASE_GUARD))
	$(call release_verdict,$(EQUIV_RELEASE_BUILD),$(EQUIV_RELEASE_JOBS),)

# three faults, each of which must show as a difference: an entry's waiting
# flag loses its match condition behind a gate that opens for every event of
# the entry, the top goes without the wrapper, and 0x308 answers as SCRATCH
# inside the wrapper
EQUIV_RELEASE_BAD := $(EQUIV_RELEASE_BUILD)/bad
EQUIV_RELEASE_BAD_EQUAL := ibw_port/netlist unguarded/ibw_top/netlist planted/ibw_top/netlist
EQUIV_RELEASE_BAD_DIFFERENT := ibw_port/base_scan_mode_0 ibw_port/base_scan_mode_1 \
  unguarded/ibw_top/base_scan_mode_0 unguarded/ibw_top/base_scan_mode_1 \
  planted/ibw_top/base_scan_mode_0 planted/ibw_top/base_scan_mode_1

equivalence-release-bad: eco-source
	$(call release_base,$(EQUIV_RELEASE_BAD)/base,$(EQUIV_RELEASE_RTL))
	python3 scripts/equivalence_release_plant.py $(EQUIV_RELEASE_RTL) $(EQUIV_RELEASE_BAD)/rtl_port \
	  --file ibw_port_commit.sv --old "if (match_here) begin" --new "if (1'b1) begin"
	python3 scripts/equivalence_release_plant.py $(EQUIV_RELEASE_RTL) $(EQUIV_RELEASE_BAD)/rtl_top \
	  --file ibw_spine_regs.sv --old "|| (hold_addr == SCRATCH_ADDR);" --new "|| (hold_addr == SCRATCH_ADDR) || (hold_addr == 12'h308);"
	$(call release_ibw_port,$(EQUIV_RELEASE_BAD),$(EQUIV_RELEASE_BAD)/base/rtl,$(EQUIV_RELEASE_BAD)/rtl_port)
	$(call release_ibw_top,$(EQUIV_RELEASE_BAD)/unguarded,$(EQUIV_RELEASE_BAD)/base/rtl,$(EQUIV_RELEASE_RTL),)
	$(call release_ibw_top,$(EQUIV_RELEASE_BAD)/planted,$(EQUIV_RELEASE_BAD)/base/rtl,$(EQUIV_RELEASE_BAD)/rtl_top,$(EQUIV_RELEASE_GUARD))
	$(call release_verdict,$(EQUIV_RELEASE_BAD),$(EQUIV_RELEASE_BAD_EQUAL),$(EQUIV_RELEASE_BAD_DIFFERENT))
