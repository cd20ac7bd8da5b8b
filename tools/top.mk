# Top pbuf: synthesis with gatesyn, then floorplan to GDS and the hand-off views with laypnr in the stock flow

TOP_BUILD ?= build/pbuf
TOP_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SLICE_DEF ?= build/pbuf_slice/orfs/results/asap7/pbuf_slice/base/6_final.def
TOP_SLICE_LEF ?= build/pbuf_slice/abstract/pbuf_slice.lef
TOP_SLICE_LIB ?= $(wildcard build/pbuf_slice/abstract/pbuf_slice_slow.lib)
TOP_SLICE_FAST_LIB ?= $(wildcard build/pbuf_slice/abstract/pbuf_slice_fast.lib)
TOP_SLICE_TYPICAL_LIB ?= $(wildcard build/pbuf_slice/abstract/pbuf_slice_typical.lib)
TOP_SLICE_GDS ?= build/pbuf_slice/orfs/results/asap7/pbuf_slice/base/6_final.gds
TOP_SLICE_NETLIST ?= build/pbuf_slice/orfs/results/asap7/pbuf_slice/base/6_final.v
TOP_CLOCK_SLICE_INSERTION ?= 320
TOP_THREADS ?= 4

# Barred cells: the platform's *xp* cells except the kit's hold buffers (HB1xp67 to
# HB4xp67), which give hold repair about twice the delay of a BUFx2 for its area
TOP_DONT_USE = *x1p*_ASAP7* $(foreach letter,A B C D E F G I J K L M N O P Q R S T U V W X Y Z,$(letter)*xp*_ASAP7*) \
  HAxp5_ASAP7* HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL \
  SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_ASAP7*

TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/pbuf/base
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pbuf/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(TOP_THREADS) \
  TOP_PLACE_SETTINGS_TCL=$(CURDIR)/tools/top_place_settings.tcl \
  SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  SLICE_LIB="$(abspath $(TOP_SLICE_LIB))" \
  SLICE_FAST_LIB="$(abspath $(TOP_SLICE_FAST_LIB))" \
  SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
  TOP_CLOCK_SLICE_INSERTION=$(TOP_CLOCK_SLICE_INSERTION) \
  TOP_ROUTE_REPAIR_TCL=$(CURDIR)/tools/top_route_repair.tcl \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  -o $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v \
  -o $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.sdc

.PHONY: top-synth top-early top-place top-cts top-route top-final top-views top-scan-order top-image top-route-image top-clean

top-synth: $(TOP_BUILD)/synth.v

# The slice's slow view is optional (CI synthesizes the top with no slice built), so the
# netlist records which view it was made with: once a view appears or moves, the stamp's
# content changes and the top is synthesized again with it.
TOP_SLICE_LIB_STAMP = $(TOP_BUILD)/synth_slice_lib.txt
.PHONY: top-slice-lib-stamp
$(TOP_SLICE_LIB_STAMP): top-slice-lib-stamp
	@mkdir -p $(TOP_BUILD)
	@echo '$(TOP_SLICE_LIB)' | cmp -s - $@ || echo '$(TOP_SLICE_LIB)' > $@

$(TOP_BUILD)/synth.v: tools/top_synth.tcl constraints/pbuf.sdc $(TOP_SOURCES) $(TOP_SLICE_LIB_STAMP) $(TOP_SLICE_LIB)
	mkdir -p $(TOP_BUILD)
	printf '%s\n' $(TOP_SOURCES) > $(TOP_BUILD)/sources.f
	TOP_THREADS=$(TOP_THREADS) gatesyn tools/top_synth.tcl $(TOP_BUILD) $(TOP_BUILD)/sources.f $(TOP_SLICE_LIB) > $(TOP_BUILD)/synth.log 2>&1
	grep -E "Chip area|^ *Number of cells|wns|tns" $(TOP_BUILD)/synth_cells.rpt || true

# Early sign-off on the netlist, so CI needs no top placement. It took 33 minutes with
# synthesis on four threads, 30 of them in the shift mode's port audit, where every port
# carries a set_max_delay and is traced bit by bit.
top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/pbuf.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/synth.v

# The flow takes the netlist as given (-o), so a stale floorplan would survive a new netlist
top-place: $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF)
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_ORFS_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/pbuf.sdc $(TOP_ORFS_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) place place_repair_timing
	TOP_BUILD=$(TOP_BUILD) TOP_SLICE_LIB="$(TOP_SLICE_LIB)" laypnr -exit tools/top_place_def.tcl

# Clock tree and routing start from the stage before them, so a change to a
# later stage reruns only that stage and those after it.
top-cts:
	$(TOP_ORFS) cts

top-route:
	$(TOP_ORFS) route

# Fill, final report and the GDS merged with the slices'
top-final:
	$(TOP_ORFS) finish
	cp $(TOP_ORFS_RESULTS)/6_final.def $(TOP_BUILD)/final.def

# Hand-off views of the routed top, in $(TOP_BUILD)/views
TOP_VIEWS = $(TOP_BUILD)/views
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SS_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,$(ASAP7_NLDM)/asap7sc7p5t_$(group)))
TOP_FF_LIBS = $(subst _SS_,_FF_,$(TOP_SS_LIBS))
TOP_TT_LIBS = $(subst _SS_,_TT_,$(TOP_SS_LIBS))

top-views:
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_ORFS_RESULTS)/6_final.gds $(TOP_VIEWS)/pbuf.gds
	cp $(TOP_ORFS_RESULTS)/6_final.v $(TOP_VIEWS)/pbuf.v
	cp $(TOP_ORFS_RESULTS)/6_final.spef $(TOP_VIEWS)/pbuf.spef
	cp $(TOP_ORFS_RESULTS)/6_final.sdc $(TOP_VIEWS)/pbuf.sdc
	ODB=$(TOP_ORFS_RESULTS)/6_final.odb LEF=$(TOP_VIEWS)/pbuf.lef laypnr -exit tools/top_abstract.tcl > $(TOP_VIEWS)/lef.log 2>&1
	ODB=$(TOP_ORFS_RESULTS)/6_final.odb SPEF=$(TOP_VIEWS)/pbuf.spef CORNER=slow TOP_SDC=constraints/pbuf.sdc \
	  LIBS="$(TOP_SS_LIBS) $(abspath $(TOP_SLICE_LIB))" LIB=$(TOP_VIEWS)/pbuf_slow.lib \
	  laypnr -exit tools/top_view.tcl > $(TOP_VIEWS)/slow.log 2>&1
	ODB=$(TOP_ORFS_RESULTS)/6_final.odb SPEF=$(TOP_VIEWS)/pbuf.spef CORNER=fast TOP_SDC=constraints/pbuf.sdc \
	  LIBS="$(TOP_FF_LIBS) $(abspath $(TOP_SLICE_FAST_LIB))" LIB=$(TOP_VIEWS)/pbuf_fast.lib \
	  laypnr -exit tools/top_view.tcl > $(TOP_VIEWS)/fast.log 2>&1
	ODB=$(TOP_ORFS_RESULTS)/6_final.odb SPEF=$(TOP_VIEWS)/pbuf.spef CORNER=typical TOP_SDC=constraints/pbuf.sdc \
	  LIBS="$(TOP_TT_LIBS) $(abspath $(TOP_SLICE_TYPICAL_LIB))" LIB=$(TOP_VIEWS)/pbuf_typical.lib \
	  laypnr -exit tools/top_view.tcl > $(TOP_VIEWS)/typical.log 2>&1
	$(foreach mode,func shift capture mbist,SIGNOFF_MODE=$(mode) ODB=$(TOP_ORFS_RESULTS)/6_final.odb SPEF=$(TOP_VIEWS)/pbuf.spef \
	  TOP_SDC=constraints/pbuf.sdc LIBS="$(TOP_SS_LIBS) $(abspath $(TOP_SLICE_LIB))" MODE_SDC=$(TOP_VIEWS)/pbuf_$(mode).sdc \
	  laypnr -exit tools/top_mode_sdc.tcl > $(TOP_VIEWS)/sdc_$(mode).log 2>&1 &&) true
	ls -l $(TOP_VIEWS)

# Chain order from the routed top and slice netlists
top-scan-order:
	python3 flow/pbuf/scan_order.py --top $(TOP_ORFS_RESULTS)/6_final.v --slice $(TOP_SLICE_NETLIST) \
	  --out scan/pbuf_chains.txt

# The supply straps would hide the cells, so the picture is drawn without them
top-image: $(TOP_BUILD)/placed.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(TOP_BUILD)/placed.def > $(TOP_BUILD)/placed_cells.def
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) PLACED_DEF=$(TOP_BUILD)/placed_cells.def \
	  IMAGE=doc/images/pbuf_place.png openroad -exit flow/pbuf/image.tcl > $(TOP_BUILD)/image.log 2>&1

# Routed top without supply nets and the lower layers, reduced to 64 colours
top-route-image: $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) DEF=$(TOP_BUILD)/final.def PNG=$(TOP_BUILD)/pbuf_route.png \
	  openroad -no_splash -exit flow/pbuf/route_image.tcl > $(TOP_BUILD)/route_image.log 2>&1
	pngquant --force --strip --speed 1 64 --output doc/images/pbuf_route.png $(TOP_BUILD)/pbuf_route.png

top-clean:
	rm -rf $(TOP_BUILD)/orfs
