# PARTITION VIEW CHECKS
# view_checks.py (flow/subbank/view_model.tcl) must write a model that OpenSTA reads, and stop on each bad table.
# The tables come from tests/cases/view_checks/make_cases.py.
VIEW_CHECKS_SELFTEST := build/view_checks_selftest
VIEW_CHECKS_CASES := tests/cases/view_checks

.PHONY: view-checks-selftest
view-checks-selftest:
	@mkdir -p $(VIEW_CHECKS_SELFTEST)
	python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/good.tsv \
	  --out $(VIEW_CHECKS_SELFTEST)/good.lib
	grep -q "rise_constraint(view_check)" $(VIEW_CHECKS_SELFTEST)/good.lib
	echo "read_liberty $(VIEW_CHECKS_SELFTEST)/good.lib; report_lib_cell block_ss/block" > $(VIEW_CHECKS_SELFTEST)/read.tcl
	sta -no_init -exit $(VIEW_CHECKS_SELFTEST)/read.tcl > $(VIEW_CHECKS_SELFTEST)/read.log 2>&1
	! grep -qi "error" $(VIEW_CHECKS_SELFTEST)/read.log
	grep -q "setup" $(VIEW_CHECKS_SELFTEST)/read.log
	! python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/missing.tsv \
	  --out $(VIEW_CHECKS_SELFTEST)/missing.lib > $(VIEW_CHECKS_SELFTEST)/missing.log 2>&1
	grep -q "has no value at clock slew 60 and data slew 100" $(VIEW_CHECKS_SELFTEST)/missing.log
	! python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/extra.tsv \
	  --out $(VIEW_CHECKS_SELFTEST)/extra.lib > $(VIEW_CHECKS_SELFTEST)/extra.log 2>&1
	grep -q "find no check in the model: e setup rise" $(VIEW_CHECKS_SELFTEST)/extra.log
	! python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/no_hold.tsv \
	  --out $(VIEW_CHECKS_SELFTEST)/no_hold.lib > $(VIEW_CHECKS_SELFTEST)/no_hold.log 2>&1
	grep -q "has no hold rise for d" $(VIEW_CHECKS_SELFTEST)/no_hold.log
	python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/good.tsv \
	  --outputs $(VIEW_CHECKS_CASES)/outputs.tsv --out $(VIEW_CHECKS_SELFTEST)/outputs.lib
	grep -q 'values("92.00000,102.00000");' $(VIEW_CHECKS_SELFTEST)/outputs.lib
	! python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/good.tsv \
	  --outputs $(VIEW_CHECKS_CASES)/outputs_missing.tsv --out $(VIEW_CHECKS_SELFTEST)/outputs_missing.lib \
	  > $(VIEW_CHECKS_SELFTEST)/outputs_missing.log 2>&1
	grep -q "has no fall arrival for q" $(VIEW_CHECKS_SELFTEST)/outputs_missing.log
	! python3 flow/subbank/view_checks.py --model $(VIEW_CHECKS_CASES)/model.lib --checks $(VIEW_CHECKS_CASES)/good.tsv \
	  --outputs $(VIEW_CHECKS_CASES)/outputs_extra.tsv --out $(VIEW_CHECKS_SELFTEST)/outputs_extra.lib \
	  > $(VIEW_CHECKS_SELFTEST)/outputs_extra.log 2>&1
	grep -q "find no arc in the model: r rise" $(VIEW_CHECKS_SELFTEST)/outputs_extra.log
	@for bad in missing extra no_hold outputs_missing outputs_extra; do \
	  test ! -e $(VIEW_CHECKS_SELFTEST)/$$bad.lib || { echo "view-checks-selftest: $$bad.lib was written"; exit 1; }; \
	done
	@echo "view-checks-selftest: both models are read or written, and each of the five bad tables stops the script"
