# Timing, skew, scan and utilization checks over both levels

STA_CHECKS_BUILD ?= $(BUILD_ROOT)/sta_checks
STA_CASES = tests/cases
ASAP7_NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Routed top and slice
FLAT_TOP_RESULTS ?= $(TOP_ORFS_RESULTS)
FLAT_SLICE_RESULTS ?= $(SLICE_RESULTS)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_DEF ?= $(FLAT_TOP_RESULTS)/6_final.def
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_SLICE_DEF ?= $(FLAT_SLICE_RESULTS)/6_final.def
CHAIN_ORDER ?= scan/pbuf_chains.txt

# Any timer that takes OpenSTA's commands and a script serves. The layout tool's
# takes about a minute a run and 2 GB, OpenSTA's sta 7 to 14 minutes and 5 GB.
FLAT_THREADS ?= 2
FLAT_TIMER ?= $(LAYOUT_EXE) -threads $(FLAT_THREADS) -exit
FLAT_CLOCKS ?= propagated
FLAT_TIMING = python3 scripts/flat_timing.py --timer "$(FLAT_TIMER)" --lib-dir $(ASAP7_NLDM)

.PHONY: sta-checks flat-timing flat-skew chain-balance utilization top-hold-share
sta-checks: flat-timing flat-skew chain-balance utilization top-hold-share

flat-timing:
	$(FLAT_TIMING) --clocks $(FLAT_CLOCKS) --out $(STA_CHECKS_BUILD)/flat_timing \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) --sdc constraints/pbuf.sdc

# Reads the clock arrivals of the last flat-timing run
flat-skew:
	python3 scripts/flat_skew.py $(STA_CHECKS_BUILD)/flat_timing

chain-balance:
	python3 scripts/chain_balance.py --netlist $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)
	if [ -f $(CHAIN_ORDER) ]; then python3 scripts/chain_balance.py --order $(CHAIN_ORDER); fi

# Utilization is judged where the plan sets it, at the floorplan after scan insertion. The
# columns need cell positions, so both levels are read at their first global placement,
# which follows scan insertion and comes before any buffering or repair. The routed
# shares are printed as well.
START_STAGE ?= 3_3_place_gp
utilization:
	mkdir -p $(STA_CHECKS_BUILD)/start
	env ODB=$(FLAT_SLICE_RESULTS)/$(START_STAGE).odb DEF=$(STA_CHECKS_BUILD)/start/pbuf_slice.def \
	  $(LAYOUT_EXE) -exit scripts/write_def.tcl > $(STA_CHECKS_BUILD)/start/pbuf_slice.log 2>&1
	env ODB=$(FLAT_TOP_RESULTS)/$(START_STAGE).odb DEF=$(STA_CHECKS_BUILD)/start/pbuf.def \
	  $(LAYOUT_EXE) -exit scripts/write_def.tcl > $(STA_CHECKS_BUILD)/start/pbuf.log 2>&1
	python3 scripts/utilization.py --slice-def $(STA_CHECKS_BUILD)/start/pbuf_slice.def --top-def $(STA_CHECKS_BUILD)/start/pbuf.def
	python3 scripts/utilization.py --info --slice-def $(FLAT_SLICE_DEF) --top-def $(FLAT_TOP_DEF)

# Hold buffers of the routed top, as a share of its standard-cell area
HOLD_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
top-hold-share:
	python3 scripts/hold_share.py --def $(FLAT_TOP_DEF) --lef $(HOLD_LEFS) $(TOP_SLICE_LEF)

# Each check on a small case that it must pass and on bad inputs that it must fail
FLAT_CASE = $(STA_CASES)/flat_timing
FLAT_CASE_RUN = $(FLAT_TIMING) --modes func --slice-netlist $(FLAT_CASE)/slice.v --slice-spef $(FLAT_CASE)/slice.spef
CHAIN_CASE = $(STA_CASES)/chain_balance
UTILIZATION_CASE = $(STA_CASES)/utilization

.PHONY: sta-checks-bad flat-timing-bad flat-skew-bad chain-balance-bad utilization-bad hold-share-bad
sta-checks-bad: flat-timing-bad flat-skew-bad chain-balance-bad utilization-bad hold-share-bad

hold-share-bad:
	mkdir -p $(STA_CHECKS_BUILD)
	! python3 scripts/hold_share.py --def $(STA_CASES)/hold_share/hold_heavy.def --lef $(HOLD_LEFS) \
	  > $(STA_CHECKS_BUILD)/hold_heavy.log
	grep "^hold share 16.1% (limit 10.0%)" $(STA_CHECKS_BUILD)/hold_heavy.log

flat-timing-bad:
	mkdir -p $(STA_CHECKS_BUILD)
	$(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_good --top-netlist $(FLAT_CASE)/top.v \
	  --top-spef $(FLAT_CASE)/top.spef --sdc $(FLAT_CASE)/pbuf.sdc
	! $(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_unmatched --top-netlist $(FLAT_CASE)/top.v \
	  --top-spef $(FLAT_CASE)/top.spef --sdc $(FLAT_CASE)/unmatched.sdc > $(STA_CHECKS_BUILD)/case_unmatched.log
	grep "^FAIL func_ss: constraint: .*scan_in" $(STA_CHECKS_BUILD)/case_unmatched.log
	! $(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_tight --top-netlist $(FLAT_CASE)/top.v \
	  --top-spef $(FLAT_CASE)/top.spef --sdc $(FLAT_CASE)/tight.sdc > $(STA_CHECKS_BUILD)/case_tight.log
	grep "^FAIL func_ss: setup WNS" $(STA_CHECKS_BUILD)/case_tight.log
	! $(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_link3 --top-netlist $(FLAT_CASE)/top.v \
	  --top-spef $(FLAT_CASE)/top_link3_missing.spef --sdc $(FLAT_CASE)/pbuf.sdc > $(STA_CHECKS_BUILD)/case_link3.log
	grep "^top SPEF: 1 connected nets missing, first \['link\[3\]'\]" $(STA_CHECKS_BUILD)/case_link3.log
	! $(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_unknown_pin --top-netlist $(FLAT_CASE)/top.v \
	  --top-spef $(FLAT_CASE)/top_unknown_pin.spef --sdc $(FLAT_CASE)/pbuf.sdc > $(STA_CHECKS_BUILD)/case_unknown_pin.log
	grep "^FAIL func_ss: parasitics: .*u_slice3:data_in" $(STA_CHECKS_BUILD)/case_unknown_pin.log
	! $(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_no_spef --top-netlist $(FLAT_CASE)/top.v \
	  --top-spef $(FLAT_CASE)/missing.spef --sdc $(FLAT_CASE)/pbuf.sdc > $(STA_CHECKS_BUILD)/case_no_spef.log
	grep "^FAIL flat timing: no file" $(STA_CHECKS_BUILD)/case_no_spef.log

flat-skew-bad: flat-timing-bad
	python3 scripts/flat_skew.py $(STA_CHECKS_BUILD)/case_good
	! $(FLAT_CASE_RUN) --out $(STA_CHECKS_BUILD)/case_skewed --top-netlist $(FLAT_CASE)/top_skewed.v \
	  --top-spef $(FLAT_CASE)/top_skewed.spef --sdc $(FLAT_CASE)/pbuf.sdc > /dev/null
	! python3 scripts/flat_skew.py $(STA_CHECKS_BUILD)/case_skewed > $(STA_CHECKS_BUILD)/case_skewed.log
	grep "^FAIL skew ss clk: .* latest .* u_slice7/r/CLK (over 100 ps)" $(STA_CHECKS_BUILD)/case_skewed.log

chain-balance-bad:
	mkdir -p $(STA_CHECKS_BUILD)
	python3 scripts/chain_balance.py --chains 4 --netlist $(CHAIN_CASE)/balanced.v
	python3 scripts/chain_balance.py --chains 4 --order $(CHAIN_CASE)/balanced.order
	! python3 scripts/chain_balance.py --chains 4 --netlist $(CHAIN_CASE)/unbalanced.v > $(STA_CHECKS_BUILD)/chain_unbalanced.log
	grep "^FAIL scan chains: .*longest 42.86% over the mean" $(STA_CHECKS_BUILD)/chain_unbalanced.log
	! python3 scripts/chain_balance.py --chains 4 --order $(CHAIN_CASE)/broken.order > $(STA_CHECKS_BUILD)/chain_broken.log
	grep "^FAIL scan chains: .*unparsed line" $(STA_CHECKS_BUILD)/chain_broken.log

utilization-bad:
	mkdir -p $(STA_CHECKS_BUILD)
	python3 scripts/utilization.py --slice-def $(UTILIZATION_CASE)/pbuf_slice.def --top-def $(UTILIZATION_CASE)/pbuf.def
	! python3 scripts/utilization.py --slice-def $(UTILIZATION_CASE)/pbuf_slice.def \
	  --top-def $(UTILIZATION_CASE)/pbuf_west_full.def > $(STA_CHECKS_BUILD)/utilization_west_full.log
	grep "^FAIL utilization west column: 66.7%" $(STA_CHECKS_BUILD)/utilization_west_full.log
