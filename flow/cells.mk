.PHONY: cell-classes cell-classes-bad

CELLS_BUILD = $(BUILD_ROOT)/flow/cells
CELLS_BAD = $(CELLS_BUILD)/bad

# cells of each level by class, from its stage DEFs: placed first, routed last
cell_classes = python3 flow/cell_classes.py \
  --level vrf_lane $(1) $(LANE)/7_cts.def $(LANE)/8_global_route.def $(LANE)/final.def \
  --level vrf_top $(TOP)/6_detail.def $(TOP)/7_cts.def $(TOP)/8_global_route.def $(TOP)/final.def \
  --lanes 4 --summary $(2)

cell-classes:
	@mkdir -p $(CELLS_BUILD)
	@$(call cell_classes,$(LANE)/6_detail.def,$(CELLS_BUILD)/cell_classes.txt)

# shows the classes failing on a placed lane with a cell that no step names
cell-classes-bad:
	@mkdir -p $(CELLS_BAD)
	@awk -f tests/cases/cells_unknown.awk $(LANE)/6_detail.def > $(CELLS_BAD)/6_detail.def
	@if $(call cell_classes,$(CELLS_BAD)/6_detail.def,$(CELLS_BAD)/cell_classes.txt) > $(CELLS_BAD)/check.log 2>&1; then \
	  echo "cell_classes: passed a bad input"; exit 1; \
	elif grep -q "cannot classify spare_buffer" $(CELLS_BAD)/check.log; then echo "cell_classes: failed as it should"; \
	else tail -5 $(CELLS_BAD)/check.log; echo "cell_classes: failed for another reason"; exit 1; fi
