SEED      ?= 1
SEEDS     ?= 1 2 3 4
BOOT_ADDR ?= 0x400000
EXTRA_RTL ?=

RTL   := $(sort $(wildcard rtl/*/*.v)) $(EXTRA_RTL)
PRIMS ?= $(sort $(wildcard tb/prims/*.v))

SYNTH := build/synth
PNR   := build/pnr
BIT   := build/bit

PNR_FLAGS := --85k --package CABGA554 --speed 8 --lpf syn/pms_top.lpf --placer static --router router2

.PHONY: lint synth pnr bit full FORCE
.PRECIOUS: $(PNR)/seed%/inputs.sha $(PNR)/seed%/status
.DELETE_ON_ERROR:

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LINT
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/lib --top-module pms_top $(RTL) $(PRIMS)

# SYNTHESIS
$(SYNTH)/inputs.sha: $(RTL) rtl/lib/gray.vh syn/synth.ys FORCE
	$(call stamp,$(RTL),$(RTL) rtl/lib/gray.vh syn/synth.ys)

$(SYNTH)/pms_top.json: $(SYNTH)/inputs.sha
	yosys -q -l $(SYNTH)/yosys.log -p "read_verilog -I rtl/lib $(RTL); script syn/synth.ys"

synth: $(SYNTH)/pms_top.json

# PLACE AND ROUTE
# Every seed records nextpnr's exit status, so that four seeds can be
# reported side by side even when some of them miss timing.
$(PNR)/seed%/inputs.sha: $(SYNTH)/pms_top.json syn/pms_top.lpf FORCE
	$(call stamp,$(PNR_FLAGS) --seed $*,$(SYNTH)/pms_top.json syn/pms_top.lpf)

$(PNR)/seed%/status: $(PNR)/seed%/inputs.sha
	nextpnr-ecp5 $(PNR_FLAGS) --seed $* --json $(SYNTH)/pms_top.json \
		--textcfg $(@D)/pms_top.config --report $(@D)/report.json --detailed-timing-report \
		--placed-svg $(@D)/placed.svg -l $(@D)/nextpnr.log -q; echo $$? > $@

pnr: $(PNR)/seed$(SEED)/status
	python3 syn/pnr_summary.py --committed $(SEED) $(PNR)/seed$(SEED)
	python3 syn/check_crossings.py $(PNR)/seed$(SEED)/report.json

# BITSTREAM
$(BIT)/inputs.sha: $(PNR)/seed$(SEED)/status FORCE
	$(call stamp,--bootaddr $(BOOT_ADDR) seed $(SEED),$(PNR)/seed$(SEED)/status $(PNR)/seed$(SEED)/pms_top.config)

$(BIT)/pms_top.bit: $(BIT)/inputs.sha
	test "$$(cat $(PNR)/seed$(SEED)/status)" = 0
	ecppack --compress --bootaddr $(BOOT_ADDR) --input $(PNR)/seed$(SEED)/pms_top.config --bit $@

bit: $(BIT)/pms_top.bit

# FULL RUN
full: synth $(foreach seed,$(SEEDS),$(PNR)/seed$(seed)/status)
	python3 syn/pnr_summary.py --committed $(SEED) $(foreach seed,$(SEEDS),$(PNR)/seed$(seed)) > $(PNR)/summary.txt; \
		status=$$?; cat $(PNR)/summary.txt; test $$status = 0
	python3 syn/check_crossings.py $(PNR)/seed$(SEED)/report.json > $(PNR)/crossings.txt; \
		status=$$?; cat $(PNR)/crossings.txt; test $$status = 0
	$(MAKE) bit
