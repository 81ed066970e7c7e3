# Base layers of release 1.3 against release 1.2

BASE_LAYERS_REF      ?= $(BUILD)/spares/final.gds
BASE_LAYERS_GDS      ?= $(BUILD)/eco2/final.gds
BASE_LAYERS_CASE_DIR ?= $(BUILD)/eco2/case
BASE_LAYERS_RUN       = FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/base_layers.py

.PHONY: base-layers base-layers-case

# Every layer below M1 must be the same in both GDS files
base-layers: $(BASE_LAYERS_REF) $(BASE_LAYERS_GDS)
	$(BASE_LAYERS_RUN) $(BASE_LAYERS_REF) $(BASE_LAYERS_GDS)

# The same check must fail on a copy of the reference with one gate moved
base-layers-case: $(BASE_LAYERS_REF)
	@mkdir -p $(BASE_LAYERS_CASE_DIR)
	@$(GDS_RUN) tests/cases/base_layers_moved_shape.py $< $(BASE_LAYERS_CASE_DIR)/final.gds \
	  > $(BASE_LAYERS_CASE_DIR)/moved.log 2>&1 || { cat $(BASE_LAYERS_CASE_DIR)/moved.log; exit 1; }
	@grep '^case: moved' $(BASE_LAYERS_CASE_DIR)/moved.log
	@if $(BASE_LAYERS_RUN) $< $(BASE_LAYERS_CASE_DIR)/final.gds > $(BASE_LAYERS_CASE_DIR)/base_layers.log 2>&1; then \
	  echo "base-layers passed a GDS with a gate moved"; exit 1; fi
	@grep -q '^base-layers: FAIL 1 base layer problem: Gate drawing 7/0 differs ' $(BASE_LAYERS_CASE_DIR)/base_layers.log || \
	  { tail -5 $(BASE_LAYERS_CASE_DIR)/base_layers.log; echo "base-layers failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(BASE_LAYERS_CASE_DIR)/base_layers.log
	@echo "base-layers fails on tests/cases/base_layers_moved_shape.py, as it must"
