# CLOCK GATE LIBERTY
# Copies of the kit's SEQ Liberty for our own timing sessions, without the condition on the ICG cells' CLK to GCLK
# arc (scripts/liberty/icg_open.tcl gives the reason). They live in the build folder alone and are never committed.
# mk/flat.mk and mk/handoff.mk name these files as prerequisites, so this file has to be read before them, which
# the name order of mk/*.mk gives.
ICG_LIBERTY ?= build/liberty
ICG_OPEN ?= scripts/liberty/icg_open.py
ICG_LIBERTY_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ICG_LIBERTY_FILES := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(ICG_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: icg-liberty icg-liberty-selftest

icg-liberty: $(ICG_LIBERTY_FILES)

$(ICG_LIBERTY_FILES): $(ICG_LIBERTY)/%: $(ICG_OPEN)
	@python3 $< $(or $(wildcard $(ICG_LIBERTY_KIT)/$*.gz),$(ICG_LIBERTY_KIT)/$*) $@

# Passes only if the generator stops, writing nothing, on a gate without the condition and on the condition in a
# cell that is no clock gate, and removes the one line from a good gate.
ICG_LIBERTY_SELFTEST := build/icg_liberty_selftest
ICG_LIBERTY_CASES := tests/cases/icg_open

icg-liberty-selftest:
	rm -rf $(ICG_LIBERTY_SELFTEST)
	mkdir -p $(ICG_LIBERTY_SELFTEST)
	! python3 $(ICG_OPEN) $(ICG_LIBERTY_CASES)/no_condition.lib $(ICG_LIBERTY_SELFTEST)/no_condition.lib \
	  > $(ICG_LIBERTY_SELFTEST)/no_condition.txt
	grep -q "ICGx2_ASAP7_75t_SL has 0 conditioned CLK to GCLK arcs, not one" $(ICG_LIBERTY_SELFTEST)/no_condition.txt
	grep -q "no CLK to GCLK arc of a clock gate holds" $(ICG_LIBERTY_SELFTEST)/no_condition.txt
	test ! -e $(ICG_LIBERTY_SELFTEST)/no_condition.lib
	! python3 $(ICG_OPEN) $(ICG_LIBERTY_CASES)/outside_gate.lib $(ICG_LIBERTY_SELFTEST)/outside_gate.lib \
	  > $(ICG_LIBERTY_SELFTEST)/outside_gate.txt
	grep -q "outside the clock gates holds the condition (line [0-9]*, cell CKGATEx1_ASAP7_75t_SL)" \
	  $(ICG_LIBERTY_SELFTEST)/outside_gate.txt
	test ! -e $(ICG_LIBERTY_SELFTEST)/outside_gate.lib
	python3 $(ICG_OPEN) $(ICG_LIBERTY_CASES)/good.lib $(ICG_LIBERTY_SELFTEST)/good.lib \
	  > $(ICG_LIBERTY_SELFTEST)/good.txt
	diff $(ICG_LIBERTY_CASES)/good.lib $(ICG_LIBERTY_SELFTEST)/good.lib > $(ICG_LIBERTY_SELFTEST)/good.diff; \
	  test $$? -eq 1 && test "$$(grep -c '^[<>]' $(ICG_LIBERTY_SELFTEST)/good.diff)" -eq 1 \
	  && grep -q '^<  *when : "(ENA) + (!ENA \* SE)";$$' $(ICG_LIBERTY_SELFTEST)/good.diff
	@echo "icg-liberty-selftest: the generator stops on a gate without the condition and on the condition outside" \
	  "the gates, and removes the one line from a good gate"
