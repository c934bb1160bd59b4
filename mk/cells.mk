# the tile's cells, with the logic cells by kind against the netlists that
# each layout imported. With the top's used list, its used spares are
# counted apart from the free ones
TILE_CELLS_TOP_USED ?= $(SPARES_TOP_USED)
tile_cells = python3 scripts/tile_cells.py --port $(1) --top $(2) \
  --port-netlist $(PORT_RESULTS)/1_2_yosys.v --top-netlist $(TOP_RESULTS)/1_2_yosys.v \
  $(if $(TILE_CELLS_TOP_USED),--top-used $(TILE_CELLS_TOP_USED))
TILE_CELLS_TOP_DEF ?= $(TOP_SIGNED_RESULTS)/6_final.def
TILE_CELLS = $(call tile_cells,$(PORT_RESULTS)/6_final.def,$(TILE_CELLS_TOP_DEF))

# the count must stop on a cell that no rule names. The planted component is
# added to the declared count, so that the section itself still reads
TILE_CELLS_BAD ?= build/cells
TILE_CELLS_STRAY = stray_cell_0

.PHONY: tile-cells-bad

tile-cells-bad:
	mkdir -p $(TILE_CELLS_BAD)
	awk '/^COMPONENTS [0-9]+ ;$$/ {print "COMPONENTS", $$2 + 1, ";"; \
	  print "    - $(TILE_CELLS_STRAY) BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;"; next} {print}' \
	  $(TILE_CELLS_TOP_DEF) > $(TILE_CELLS_BAD)/ibw_top_stray.def
	! cmp -s $(TILE_CELLS_TOP_DEF) $(TILE_CELLS_BAD)/ibw_top_stray.def
	! $(call tile_cells,$(PORT_RESULTS)/6_final.def,$(TILE_CELLS_BAD)/ibw_top_stray.def) > $(TILE_CELLS_BAD)/tile_cells_bad.log 2>&1
	cat $(TILE_CELLS_BAD)/tile_cells_bad.log
	grep -q "cell $(TILE_CELLS_STRAY) (BUFx2_ASAP7_75t_R, not in the synthesized netlist) matches no kind" \
	  $(TILE_CELLS_BAD)/tile_cells_bad.log
