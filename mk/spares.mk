# spare cells for metal-only changes: the routed layouts must hold them in
# the mix, share, spread, connections and places that the partition layout
# chapter gives (Spare cells). The layouts are never prerequisites here, so
# that a check cannot start a layout stage in the build it reads; point
# SPARES_PORT_DEF or SPARES_TOP_DEF at a placed DEF to check it before routing
SPARES_WORK ?= build/spares
SPARES_PORT_DEF ?= $(PORT_RESULTS)/6_final.def
SPARES_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
# the functional net that the planted fault joins a spare output to
SPARES_PLANT_NET ?= rst_n

CHECK_SPARES_PORT = python3 scripts/check_spares.py --lef $(LAYOUT_LEFS) --def
CHECK_SPARES_TOP = python3 scripts/check_spares.py --level top --settings $(TOP_SETTINGS) --lef $(TOP_LEFS) --def

.PHONY: check-spares-ibw_port check-spares-ibw_top check-spares-ibw_port-bad check-spares-ibw_top-bad

check-spares-ibw_port:
	test -s $(SPARES_PORT_DEF) || { echo "cannot read $(SPARES_PORT_DEF)"; exit 1; }
	$(CHECK_SPARES_PORT) $(SPARES_PORT_DEF)

check-spares-ibw_top:
	test -s $(SPARES_TOP_DEF) || { echo "cannot read $(SPARES_TOP_DEF)"; exit 1; }
	$(CHECK_SPARES_TOP) $(SPARES_TOP_DEF)

# two copies of a layout that the check must refuse: $(1) DEF, $(2) folder,
# $(3) check command. The first loses every spare cell, its pins on any net
# and the spare nets; the second joins the output of its first spare NAND to
# a functional net. Each must fail for its own reason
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
	! grep -q "spare_" $(2)/no_spares.def
	! $(3) $(2)/no_spares.def > $(2)/no_spares.log
	cat $(2)/no_spares.log
	grep -q "^FAIL spare cells present (0 found" $(2)/no_spares.log
	spare=$$(awk '/^    - spare_g[0-9]+_NAND2/ {print $$2; exit}' $(1)); test -n "$$spare" && \
	awk -v spare=$$spare -v net=$(SPARES_PLANT_NET) '/^NETS [0-9]+ ;$$/ {part = 1} \
	  part && !done && $$1 == "-" && $$2 == net {sub(/ \+ USE | *$$/, " ( " spare " Y )&"); done = 1} {print}' \
	  $(1) > $(2)/output_connected.def
	! cmp -s $(1) $(2)/output_connected.def
	! $(3) $(2)/output_connected.def > $(2)/output_connected.log
	cat $(2)/output_connected.log
	grep -q "^FAIL every spare output open.* on $(SPARES_PLANT_NET) with" $(2)/output_connected.log
endef

check-spares-ibw_port-bad:
	$(call spares_bad,$(SPARES_PORT_DEF),$(SPARES_WORK)/ibw_port_bad,$(CHECK_SPARES_PORT))

check-spares-ibw_top-bad:
	$(call spares_bad,$(SPARES_TOP_DEF),$(SPARES_WORK)/ibw_top_bad,$(CHECK_SPARES_TOP))

# the placed partition, which continuous integration builds
.PHONY: check-spares-ibw_port-placed

check-spares-ibw_port-placed: $(PORT_RESULTS)/3_place.def
	$(MAKE) --no-print-directory check-spares-ibw_port check-spares-ibw_port-bad SPARES_PORT_DEF=$< \
	  SPARES_WORK=$(SPARES_WORK)/placed
