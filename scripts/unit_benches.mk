# Unit benches

UNIT_BUILD ?= $(BUILD_ROOT)/unit

# Reset controller, APB bridge and registers, TAP and MBIST sequencer
.PHONY: ctrl-unit
ctrl-unit:
	BUILD_DIR=$(UNIT_BUILD)/ctrl sh tb/unit/ctrl_run.sh
