# Protocol models, run by make model (outside CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD_ROOT),build)/model
MODEL_THREADS ?= 2
MODELS := lifecycle readbuffer

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, and the log keeps its trace
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -A6 '^Status:' $@.tmp
	mv $@.tmp $@
