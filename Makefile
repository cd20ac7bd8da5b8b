# Anhinga-PBUF build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_ROOT ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 4

.PHONY: all
all: slice-place

# Both levels to GDS, the sign-off command whole on each, the hand-off views
# and the project's own checks, from a clean checkout
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

include $(PROJECT_ROOT)/tools/flow.mk
-include $(wildcard $(PROJECT_ROOT)/tools/top*.mk)
-include $(wildcard $(PROJECT_ROOT)/scripts/*.mk)

# Floorplan and scan checks
.PHONY: check-floorplan check-floorplan-bad
FLOORPLAN_CASES = tests/cases/check_floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --def $(SLICE_PLACE_DEF) --config flow/pbuf_slice/config.mk

check-floorplan-bad:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/pbuf_slice.def --config $(FLOORPLAN_CASES)/config.mk
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/macro_r90.def --config $(FLOORPLAN_CASES)/config.mk \
	  > $(SLICE_BUILD)/check_floorplan_r90.log
	grep '^FAIL macro orientation' $(SLICE_BUILD)/check_floorplan_r90.log
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/pbuf_slice.def --config $(FLOORPLAN_CASES)/layer_m7.mk \
	  > $(SLICE_BUILD)/check_floorplan_m7.log
	grep '^FAIL routing layers' $(SLICE_BUILD)/check_floorplan_m7.log

# Hold buffers in the routed slice, as a share of the standard-cell area
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
.PHONY: check-vt-share check-vt-share-bad
check-vt-share:
	python3 scripts/vt_share.py $(SLICE_PLACE_DEF)

check-vt-share-bad:
	! python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.def

.PHONY: slice-hold-share
slice-hold-share:
	python3 scripts/hold_share.py --def $(SLICE_BUILD)/pbuf_slice_final.def \
	  --lef $(foreach v,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
	  $(foreach m,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(ASAP7_LEF)/$(m).lef)

# Picture of the placed slice
# The viewer leaves out cells under a pixel, so the picture is drawn large
# enough to show them and then reduced to 64 colours (Debian's pngquant).
.PHONY: slice-picture
slice-picture:
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(SLICE_PLACE_DEF) PNG=$(SLICE_BUILD)/pbuf_slice_place.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
	pngquant --force --strip --speed 1 64 --output doc/images/pbuf_slice_place.png $(SLICE_BUILD)/pbuf_slice_place.png

# Early sign-off of the placed slice, and the slice's function checks. Each writes
# to a folder of its own: the default folder holds the slice's whole run, which
# the top's levels and lvs checks read, and every run empties its folder first.
.PHONY: slice-early
slice-early:
	signoff run -j $(NUM_CORES) signoff/pbuf_slice.toml --early $(SLICE_PLACE_DEF) --out $(BUILD_ROOT)/signoff/pbuf_slice_early

.PHONY: slice-lock
slice-lock:
	signoff run -j $(NUM_CORES) signoff/pbuf_slice.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/pbuf_slice_lock

# What CI runs
# CI: function checks of both levels, the slice flow and the early sign-off of both levels
.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: ci-flow
ci-flow:
	$(MAKE) check-floorplan-bad
	$(MAKE) slice-place
	$(MAKE) slice-place-checks
	$(MAKE) check-floorplan
	$(MAKE) slice-equivalence
	$(MAKE) slice-early

# Models
-include $(PROJECT_ROOT)/model/model.mk
