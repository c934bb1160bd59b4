# spare cells for metal-only changes: the routed layouts must hold them in
# the mix, share, spread, connections and places that the partition layout
# chapter gives (Spare cells). The layouts are never prerequisites here, so
# that a check cannot start a layout stage in the build it reads; point
# SPARES_PORT_DEF or SPARES_TOP_DEF at a placed DEF to check it before routing
SPARES_WORK ?= build/spares
SPARES_PORT_DEF ?= $(PORT_RESULTS)/6_final.def
SPARES_TOP_DEF ?= $(TOP_SIGNED_RESULTS)/6_final.def
# the functional net that the planted fault joins a spare output to
SPARES_PLANT_NET ?= rst_n
# the spares that a metal-only change of the top uses, one name a line as
# its edit script writes them. Empty, every spare must be free
SPARES_TOP_USED ?=

CHECK_SPARES_PORT = python3 scripts/check_spares.py --lef $(LAYOUT_LEFS) --def
CHECK_SPARES_TOP_LEVEL = python3 scripts/check_spares.py --level top --settings $(TOP_SETTINGS) --lef $(TOP_LEFS)
CHECK_SPARES_TOP = $(CHECK_SPARES_TOP_LEVEL) $(if $(SPARES_TOP_USED),--used $(SPARES_TOP_USED)) --def

.PHONY: check-spares-ibw_port check-spares-ibw_top check-spares-ibw_port-bad check-spares-ibw_top-bad

check-spares-ibw_port:
	test -s $(SPARES_PORT_DEF) || { echo "cannot read $(SPARES_PORT_DEF)"; exit 1; }
	$(CHECK_SPARES_PORT) $(SPARES_PORT_DEF)

check-spares-ibw_top:
	test -s $(SPARES_TOP_DEF) || { echo "cannot read $(SPARES_TOP_DEF)"; exit 1; }
	$(CHECK_SPARES_TOP) $(SPARES_TOP_DEF)

# two copies of a layout that the check must refuse: $(1) DEF, $(2) folder,
# $(3) check command, $(4) used list or empty. The first loses every spare
# cell, its pins on any net and the spare nets; the second joins the output
# of its first spare NAND that is not on the used list to a functional net.
# Each must fail for its own reason alone
define spares_bad
	test -s $(1) || { echo "cannot read $(1)"; exit 1; }
	mkdir -p $(2)
	awk 'NR == FNR { if (/^(COMPONENTS|NETS) [0-9]+ ;$$/) part = $$1; if (/^END /) part = ""; \
	    if (part != "" && /^    - spare_/) dropped[part]++; next } \
	  /^(COMPONENTS|NETS) [0-9]+ ;$$/ { part = $$1; print part, $$2 - dropped[part], ";"; next } \
	  /^END / { part = ""; skip = 0 } \
	  part != "" && /^    - / { skip = ($$2 ~ /^spare_/) } \
	  skip { next } \
	  part == "NETS" { gsub(/ \( spare_[^ ]+ [^ ]+ \)/, "") } \
	  { print }' $(1) $(1) > $(2)/no_spares.def
	! grep -Eq "^    - spare_|\( spare_" $(2)/no_spares.def
	! $(3) $(2)/no_spares.def > $(2)/no_spares.log
	cat $(2)/no_spares.log
	grep -q "^FAIL spare cells present (0 found" $(2)/no_spares.log
	test $$(grep -c "^FAIL" $(2)/no_spares.log) -eq 1
	spare=$$(awk 'FILENAME != layout { if (NF && $$1 !~ /^#/) used[$$1]; next } \
	  /^    - spare_g[0-9]+_NAND2/ && !($$2 in used) {print $$2; exit}' layout=$(1) $(4) $(1)); test -n "$$spare" && \
	awk -v spare=$$spare -v net=$(SPARES_PLANT_NET) '/^NETS [0-9]+ ;$$/ {part = 1} \
	  part && !done && $$1 == "-" && $$2 == net {sub(/ \+ USE | *$$/, " ( " spare " Y )&"); done = 1} {print}' \
	  $(1) > $(2)/output_connected.def
	! cmp -s $(1) $(2)/output_connected.def
	! $(3) $(2)/output_connected.def > $(2)/output_connected.log
	cat $(2)/output_connected.log
	grep -Eq "^FAIL every (free )?spare output open.* on $(SPARES_PLANT_NET) with" $(2)/output_connected.log
	test $$(grep -c "^FAIL" $(2)/output_connected.log) -eq 1
endef

# a copy of the used list without its first name, which the check must
# refuse on the same layout: $(1) DEF, $(2) folder, $(3) used list
define spares_unlisted_bad
	test -s $(3) || { echo "cannot read $(3)"; exit 1; }
	mkdir -p $(2)
	awk 'NF && $$1 !~ /^#/ {print $$1; exit}' $(3) > $(2)/unlisted_spare
	test -s $(2)/unlisted_spare
	awk -v spare=$$(cat $(2)/unlisted_spare) '$$1 != spare' $(3) > $(2)/used_unlisted.txt
	test $$(( $$(wc -l < $(3)) - $$(wc -l < $(2)/used_unlisted.txt) )) -eq 1
	! $(CHECK_SPARES_TOP_LEVEL) --used $(2)/used_unlisted.txt --def $(1) > $(2)/used_unlisted.log
	cat $(2)/used_unlisted.log
	grep -q "^FAIL every spare in use on the used list (1 not listed, first \['$$(cat $(2)/unlisted_spare)/" \
	  $(2)/used_unlisted.log
	test $$(grep -c "^FAIL" $(2)/used_unlisted.log) -eq 1
endef

check-spares-ibw_port-bad:
	$(call spares_bad,$(SPARES_PORT_DEF),$(SPARES_WORK)/ibw_port_bad,$(CHECK_SPARES_PORT))

check-spares-ibw_top-bad:
	$(call spares_bad,$(SPARES_TOP_DEF),$(SPARES_WORK)/ibw_top_bad,$(CHECK_SPARES_TOP),$(SPARES_TOP_USED))
	$(if $(SPARES_TOP_USED),$(call spares_unlisted_bad,$(SPARES_TOP_DEF),$(SPARES_WORK)/ibw_top_bad,$(SPARES_TOP_USED)))

# the placed partition, which continuous integration builds
.PHONY: check-spares-ibw_port-placed

check-spares-ibw_port-placed: $(PORT_RESULTS)/3_place.def
	$(MAKE) --no-print-directory check-spares-ibw_port check-spares-ibw_port-bad SPARES_PORT_DEF=$< \
	  SPARES_WORK=$(SPARES_WORK)/placed
