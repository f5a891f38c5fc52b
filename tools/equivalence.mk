# Equivalence of the placed netlist and the RTL

EQUIV_DIR ?= build/equivalence
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600
EQUIV_DESIGN ?= design.json
export EQUIV_THREADS EQUIV_WALL EQUIV_DESIGN

.PHONY: equivalence equivalence-fails

# Prove the placed netlist
equivalence: $(FLOW_DIR)/2_place.odb
	tools/equivalence.sh $(FLOW_DIR)/2_place.v $(SYNTH_DIR)/hints $(EQUIV_DIR)/placed

# Flip one gate and expect exactly the answer "not equivalent"
equivalence-fails: $(FLOW_DIR)/2_place.odb
	tests/cases/bad_equivalence.sh $(FLOW_DIR)/2_place.v $(EQUIV_DIR)/bad_netlist/2_place.v
	@status=0; \
	tools/equivalence.sh $(EQUIV_DIR)/bad_netlist/2_place.v $(SYNTH_DIR)/hints $(EQUIV_DIR)/bad || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "equivalence: the bad case was found not equivalent, as it must"; \
	else \
		echo "equivalence: the bad case ended with exit $$status, not the answer 'not equivalent'"; exit 1; \
	fi
