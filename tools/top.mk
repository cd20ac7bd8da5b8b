# Top pbuf: synthesis with gatesyn, floorplan, placement and a first timing repair with laypnr in the stock flow

TOP_BUILD ?= build/pbuf
TOP_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SLICE_LEF ?= build/pbuf_slice/abstract/pbuf_slice.lef
TOP_SLICE_LIB ?= $(wildcard build/pbuf_slice/abstract/pbuf_slice_slow.lib)
TOP_THREADS ?= 4

TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/pbuf/base
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pbuf/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(TOP_THREADS) \
  TOP_PLACE_SETTINGS_TCL=$(CURDIR)/tools/top_place_settings.tcl \
  SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  SLICE_LIB="$(abspath $(TOP_SLICE_LIB))" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_ASAP7*" \
  -o $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v \
  -o $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.sdc

.PHONY: top-synth top-early top-place top-image top-clean

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: tools/top_synth.tcl constraints/pbuf.sdc $(TOP_SOURCES)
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
top-place: $(TOP_BUILD)/synth.v
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_ORFS_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/pbuf.sdc $(TOP_ORFS_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) place place_repair_timing
	TOP_BUILD=$(TOP_BUILD) TOP_SLICE_LIB="$(TOP_SLICE_LIB)" laypnr -exit tools/top_place_def.tcl

# The supply straps would hide the cells, so the picture is drawn without them
top-image: $(TOP_BUILD)/placed.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(TOP_BUILD)/placed.def > $(TOP_BUILD)/placed_cells.def
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) PLACED_DEF=$(TOP_BUILD)/placed_cells.def \
	  IMAGE=doc/images/pbuf_place.png openroad -exit flow/pbuf/image.tcl > $(TOP_BUILD)/image.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)/orfs
