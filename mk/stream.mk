# STREAM SELF-TEST
# The wire end repair of the GDS stream (flow/common/def_paths.py) on tests/cases/stream/short_end.def: passes only
# when KLayout's plain DEF read loses both wires' extensions and the repaired read holds the database's metal.
STREAM_SELFTEST := build/stream_selftest

.PHONY: stream-selftest
stream-selftest:
	@mkdir -p $(STREAM_SELFTEST)
	klayout -zz -r flow/common/stream_selftest.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_file=$$(TMPDIR=/tmp tclsh <<< 'source flow/common/platform.tcl; puts $$tech_lef') \
	  -rd def_file=tests/cases/stream/short_end.def > $(STREAM_SELFTEST)/selftest.log 2>&1 \
	  || { cat $(STREAM_SELFTEST)/selftest.log; exit 1; }
	@grep "^stream-selftest" $(STREAM_SELFTEST)/selftest.log
