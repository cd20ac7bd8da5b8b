# The router's rule check and wiring check on each routed level, and the case
# that must fail: the slice with three cells moved by one site
ROUTE_CHECKS = $(BUILD_ROOT)/route_checks
.PHONY: route-checks route-checks-bad
route-checks:
	mkdir -p $(ROUTE_CHECKS)
	ODB=$(SLICE_RESULTS)/6_final.odb REPORT=$(ROUTE_CHECKS)/pbuf_slice_drc.rpt \
	  $(LAYOUT_EXE) -exit tools/route_checks.tcl > $(ROUTE_CHECKS)/pbuf_slice.log 2>&1; \
	  slice=$$?; grep -E '^(drc |route checks|PASS|FAIL)' $(ROUTE_CHECKS)/pbuf_slice.log; \
	ODB=$(abspath $(TOP_ORFS_RESULTS))/6_final.odb REPORT=$(ROUTE_CHECKS)/pbuf_drc.rpt \
	  $(LAYOUT_EXE) -exit tools/route_checks.tcl > $(ROUTE_CHECKS)/pbuf.log 2>&1; \
	  top=$$?; grep -E '^(drc |route checks|PASS|FAIL)' $(ROUTE_CHECKS)/pbuf.log; \
	  test $$slice -eq 0 && test $$top -eq 0 && grep -q '^PASS route checks' $(ROUTE_CHECKS)/pbuf_slice.log \
	  && grep -q '^PASS route checks' $(ROUTE_CHECKS)/pbuf.log

route-checks-bad:
	mkdir -p $(ROUTE_CHECKS)
	! ODB=$(SLICE_RESULTS)/6_final.odb REPORT=$(ROUTE_CHECKS)/bad_drc.rpt SHIFT_CELLS=3 \
	  $(LAYOUT_EXE) -exit tools/route_checks.tcl > $(ROUTE_CHECKS)/bad.log 2>&1
	grep -E '^(moved|route checks|FAIL)' $(ROUTE_CHECKS)/bad.log
	grep -q '^FAIL route checks' $(ROUTE_CHECKS)/bad.log
