# Slice flow: synthesis, layout and equivalence with the team's tools

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

SLICE_DESIGN ?= $(PROJECT_ROOT)/designs/pbuf_slice.json
SLICE_BUILD := $(shell mkdir -p $(BUILD_ROOT)/pbuf_slice && cd $(BUILD_ROOT)/pbuf_slice && pwd -P)
SLICE_SYNTH = $(SLICE_BUILD)/synth
SLICE_NETLIST = $(SLICE_SYNTH)/pbuf_slice.v
SLICE_ORFS = $(SLICE_BUILD)/orfs
SLICE_RESULTS = $(SLICE_ORFS)/results/asap7/pbuf_slice/base
SLICE_LOGS = $(SLICE_ORFS)/logs/asap7/pbuf_slice/base
SLICE_SDC = $(PROJECT_ROOT)/constraints/pbuf_slice.sdc

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_VTS = R L SL
SLICE_SS_LIBS = $(foreach vt,$(SLICE_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SLICE_MACRO_LIBS = $(foreach m,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(ASAP7_LIB)/$(m).lib)

# Cells barred everywhere: the platform's small cells, and flops without a
# scan twin (DFFHQx4 and DFFLQx4 have Q only, DFFASRHQNx1 a reset).
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Layout repair would otherwise swap a third of the cells to SLVT. It may use
# SLVT buffers and inverters, the repeaters of the chains, and keeps logic
# gates to RVT and LVT.
SLICE_SLVT_GATES = A C D F HA ICG M N O S T X
SLICE_LAYOUT_DONT_USE = $(SLICE_DONT_USE) $(foreach f,$(SLICE_SLVT_GATES),$(f)*_ASAP7_75t_SL)

comma := ,
space := $(subst ,, )
design_files = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1))
SLICE_FILES = $(call design_files,$(SLICE_DESIGN))

# Synthesis
$(SLICE_NETLIST): $(SLICE_FILES) $(SLICE_SDC) $(PROJECT_ROOT)/tools/slice_synth.tcl
	mkdir -p $(SLICE_SYNTH)
	cd $(PROJECT_ROOT) && env SYNTH_DIR=$(SLICE_SYNTH) NUM_CORES=$(NUM_CORES) DESIGN_TOP=pbuf_slice \
	  SYNTH_FILES="$(SLICE_FILES)" SYNTH_LIBS="$(SLICE_SS_LIBS)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_SDC=$(SLICE_SDC) \
	  $(SYNTH_EXE) tools/slice_synth.tcl > $(SLICE_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(SLICE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|worst slack|total negative' $(SLICE_SYNTH)/synth.log

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# Layout
# The flow takes the synthesized netlist as its own; -o keeps make from
# running the flow's synthesis over it again. Because -o also hides a new
# netlist from the later stages, a netlist that differs from the one laid
# out clears their results, and an equal one leaves them.
SLICE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/pbuf_slice/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(SLICE_ORFS) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
  SLICE_NETLIST=$(SLICE_NETLIST) DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
  SLICE_PLACE_SETTINGS_TCL=$(PROJECT_ROOT)/tools/slice_place_settings.tcl \
  SLICE_ROUTE_REPAIR_TCL=$(PROJECT_ROOT)/tools/slice_route_repair.tcl \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC)
	if cmp -s $(SLICE_NETLIST) $@ && cmp -s $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; then \
	  touch $@; \
	else \
	  rm -rf $(SLICE_RESULTS) && mkdir -p $(SLICE_RESULTS) && \
	  cp $(SLICE_NETLIST) $@ && cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; \
	fi

SLICE_PLACE_DEF = $(SLICE_BUILD)/pbuf_slice_place.def

.PHONY: slice-floorplan slice-place slice-cts slice-groute slice-route slice-final
slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS_MAKE) $(SLICE_RESULTS)/2_floorplan.odb

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS_MAKE) $(SLICE_RESULTS)/3_place.odb
	cd $(SLICE_BUILD) && env ODB=$(SLICE_RESULTS)/3_place.odb DEF=$(SLICE_PLACE_DEF) \
	  NETLIST=$(SLICE_BUILD)/pbuf_slice_place.v \
	  $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/slice_export.tcl > $(SLICE_BUILD)/export.log 2>&1

slice-cts: slice-place
	$(SLICE_ORFS_MAKE) $(SLICE_RESULTS)/4_cts.odb

slice-groute: slice-cts
	$(SLICE_ORFS_MAKE) $(SLICE_RESULTS)/5_1_grt.odb

slice-route: slice-groute
	$(SLICE_ORFS_MAKE) $(SLICE_RESULTS)/5_route.odb

slice-final: slice-route
	$(SLICE_ORFS_MAKE) finish
	cd $(SLICE_BUILD) && env ODB=$(SLICE_RESULTS)/6_final.odb DEF=$(SLICE_BUILD)/pbuf_slice_final.def \
	  NETLIST=$(SLICE_BUILD)/pbuf_slice_final.v \
	  $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/slice_export.tcl > $(SLICE_BUILD)/export_final.log 2>&1

# Placed design checks: unconstrained endpoints, constraints that match
# nothing, illegal macros, unconnected supplies
.PHONY: slice-place-checks
slice-place-checks:
	cd $(SLICE_BUILD) && env ODB=$(SLICE_RESULTS)/3_place.odb SLICE_SDC=$(SLICE_SDC) \
	  LIBS="$(SLICE_SS_LIBS) $(SLICE_MACRO_LIBS)" \
	  FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/slice_checks.tcl > $(SLICE_BUILD)/place_checks.log 2>&1
	grep -E '^(FAIL|Place checks|worst slack|tns)' $(SLICE_BUILD)/place_checks.log
	! grep -E 'WARNING STA-.*not found' $(SLICE_BUILD)/place_checks.log
	grep -q '^Place checks: PASS' $(SLICE_BUILD)/place_checks.log

# Abstract for the top
SLICE_ABSTRACT_SOURCE ?= $(SLICE_RESULTS)/2_floorplan.odb
.PHONY: slice-abstract
slice-abstract:
	mkdir -p $(SLICE_BUILD)/abstract
	cd $(SLICE_BUILD) && env ODB=$(SLICE_ABSTRACT_SOURCE) OCCUPIED_LEF=$(SLICE_BUILD)/abstract/occupied.lef \
	  REAL_LEF=$(SLICE_BUILD)/abstract/real.lef SUPPLY_EDGE=$(SLICE_BUILD)/abstract/supply_edge.txt \
	  $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/slice_abstract.tcl > $(SLICE_BUILD)/abstract.log 2>&1
	python3 $(PROJECT_ROOT)/flow/pbuf_slice/abstract_lef.py $(SLICE_BUILD)/abstract/occupied.lef \
	  $(SLICE_BUILD)/abstract/real.lef $(SLICE_BUILD)/abstract/supply_edge.txt $(SLICE_BUILD)/abstract/pbuf_slice.lef

# Timing views for the top, one session a corner
# CI writes them from the clock tree with estimated wires, and
# slice-views-routed from the final database with its extracted parasitics.
SLICE_VIEW_SOURCE ?= $(SLICE_RESULTS)/4_cts.odb
SLICE_VIEW_SPEF ?=
SLICE_FF_LIBS = $(subst _SS_,_FF_,$(SLICE_SS_LIBS))
SLICE_TT_LIBS = $(subst _SS_,_TT_,$(SLICE_SS_LIBS))
SLICE_VIEW_CORNERS = slow:SS fast:FF typical:TT
.PHONY: slice-views slice-views-routed
slice-views:
	mkdir -p $(SLICE_BUILD)/abstract
	$(foreach c,$(SLICE_VIEW_CORNERS), \
	  cd $(SLICE_BUILD) && env ODB=$(SLICE_VIEW_SOURCE) SPEF=$(SLICE_VIEW_SPEF) SLICE_SDC=$(SLICE_SDC) FLOW_HOME=$(FLOW_HOME) \
	    CORNER=$(word 1,$(subst :, ,$(c))) LIBS="$(SLICE_$(word 2,$(subst :, ,$(c)))_LIBS) $(SLICE_MACRO_LIBS)" \
	    LIB=$(SLICE_BUILD)/abstract/pbuf_slice_$(word 1,$(subst :, ,$(c))).lib \
	    $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/slice_view.tcl > $(SLICE_BUILD)/view_$(word 1,$(subst :, ,$(c))).log 2>&1 &&) true

slice-views-routed:
	$(MAKE) --no-print-directory slice-abstract slice-views \
	  SLICE_ABSTRACT_SOURCE=$(SLICE_RESULTS)/6_final.odb \
	  SLICE_VIEW_SOURCE=$(SLICE_RESULTS)/6_final.odb SLICE_VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef

# Routed timing at each corner: slack, chain hops and clock pin slew
.PHONY: slice-timing
slice-timing:
	mkdir -p $(SLICE_BUILD)/timing
	$(foreach c,$(SLICE_VIEW_CORNERS), \
	  cd $(SLICE_BUILD)/timing && env ODB=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE_RESULTS)/6_final.spef \
	    SLICE_SDC=$(SLICE_SDC) FLOW_HOME=$(FLOW_HOME) SIGNOFF_MODE=func CORNER=$(word 1,$(subst :, ,$(c))) \
	    LIBS="$(SLICE_$(word 2,$(subst :, ,$(c)))_LIBS) $(SLICE_MACRO_LIBS)" \
	    $(LAYOUT_EXE) -exit $(PROJECT_ROOT)/tools/slice_timing.tcl > $(word 1,$(subst :, ,$(c))).log 2>&1 &&) true
	grep -hE '^(Corner|worst slack|tns|hop|clock pin slew|setup miss)' $(SLICE_BUILD)/timing/slow.log \
	  $(SLICE_BUILD)/timing/fast.log $(SLICE_BUILD)/timing/typical.log

# A finished set for the top: abstract, views, layout, netlist and parasitics,
# with READY written last
SLICE_PUBLISH_DIR ?=
.PHONY: slice-publish
slice-publish:
	test -n "$(SLICE_PUBLISH_DIR)"
	mkdir -p $(SLICE_PUBLISH_DIR)
	rm -f $(SLICE_PUBLISH_DIR)/READY
	cp $(SLICE_BUILD)/abstract/pbuf_slice.lef $(SLICE_BUILD)/abstract/pbuf_slice_slow.lib \
	  $(SLICE_BUILD)/abstract/pbuf_slice_fast.lib $(SLICE_BUILD)/abstract/pbuf_slice_typical.lib \
	  $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/pbuf_slice_final.def $(SLICE_BUILD)/pbuf_slice_final.v \
	  $(SLICE_RESULTS)/6_final.spef $(SLICE_PUBLISH_DIR)/
	cd $(SLICE_PUBLISH_DIR) && mv 6_final.gds pbuf_slice.gds && mv 6_final.spef pbuf_slice.spef \
	  && sha256sum * > SHA256SUMS && touch READY

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real build folder with its inputs one level below. Scan is
# held off and the scan outputs are taken off both sides.
SLICE_EQ = $(SLICE_BUILD)/equivalence
.PHONY: slice-equivalence
slice-equivalence:
	rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) ref --top pbuf_slice $(foreach l,$(SLICE_SS_LIBS) $(SLICE_MACRO_LIBS),--lib $(l)) \
	  --remove-port scan_out -o $(SLICE_EQ)/in/ref.v $(SLICE_FILES) > $(SLICE_EQ)/ref.log 2>&1
	python3 $(PROJECT_ROOT)/scripts/drop_port.py scan_out $(SLICE_BUILD)/pbuf_slice_place.v $(SLICE_EQ)/in/net.v
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQ)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: pbuf_slice" \
	  "verilog_design2_top: pbuf_slice" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(strip $(SLICE_SS_LIBS) $(SLICE_MACRO_LIBS)),'$(l)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(SLICE_EQ)/job.yaml
	cd $(SLICE_EQ) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
