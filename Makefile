SEED      ?= 3
SEEDS     ?= 1 2 3 4
BOOT_ADDR ?= 0
EXTRA_RTL ?=

RTL   := $(sort $(wildcard rtl/*/*.v)) $(EXTRA_RTL)
RTL_INCLUDES := $(sort $(wildcard rtl/lib/*.vh))
PRIMS ?= $(sort $(wildcard tb/prims/*.v))

SYNTH := build/synth
PNR   := build/pnr
BIT   := build/bit

PNR_FLAGS := --85k --package CABGA554 --speed 8 --lpf syn/pms_top.lpf --pre-place syn/floorplan.py \
	--placer static --router router1 --threads 3

.PHONY: lint synth units pack pnr bit full release model ci test test-model test-tree test-expander test-memory test-pin test-top-control test-ref-monitor test-top-smoke test-top test-host test-host-link test-host-link-faults test-hold test-lvds test-ebr test-io-registers test-crossings test-settling check-constraints mutation test-top-long rate coverage coverage-report test-netlist equiv equiv-planted lut-depth sidebyside sidebyside-planted FORCE
.PRECIOUS: $(PNR)/seed%/inputs.sha $(PNR)/seed%/status $(PNR)/seed%/placement.png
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
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --timing --timescale 1ns/1ps -Irtl/lib --top-module pms_top $(RTL) $(PRIMS)

# SYNTHESIS
$(SYNTH)/inputs.sha: $(RTL) $(RTL_INCLUDES) syn/synth.ys FORCE
	$(call stamp,$(RTL),$(RTL) $(RTL_INCLUDES) syn/synth.ys)

$(SYNTH)/pms_top.json: $(SYNTH)/inputs.sha
	yosys -q -l $(SYNTH)/yosys.log -p "read_verilog -I rtl/lib $(RTL); script syn/synth.ys"

synth: $(SYNTH)/pms_top.json

# Per-unit figures come from a hierarchical run, because the flattened netlist
# that is placed has lost its unit boundaries.
$(SYNTH)/units.txt: $(SYNTH)/inputs.sha syn/units.ys
	yosys -q -l $(SYNTH)/units.log -p "read_verilog -I rtl/lib $(RTL); script syn/units.ys"
	python3 syn/unit_usage.py $@ > $(SYNTH)/units_summary.txt
	cat $(SYNTH)/units_summary.txt

units: $(SYNTH)/units.txt

# PACKING
# The LUT depth checks hold the host units' sram_clk logic to the depth it has
# when each is mapped alone (syn/synth.ys keeps them apart for the mapping).
pack: $(SYNTH)/pms_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf syn/pms_top.lpf --pack-only \
		--json $(SYNTH)/pms_top.json --write $(SYNTH)/packed.json -l $(SYNTH)/pack.log -q
	python3 syn/check_io_registers.py $(SYNTH)/packed.json
	python3 syn/lut_depth.py $(SYNTH)/pms_top.json --top pms_top --prefix u_host_engine. --list 99 --max 6
	python3 syn/lut_depth.py $(SYNTH)/pms_top.json --top pms_top --prefix u_mac_rx. --list 99 --max 5
	python3 syn/lut_depth.py $(SYNTH)/pms_top.json --top pms_top --prefix u_flash_spi. --list 99 --max 5
	grep -A30 "Device utilisation" $(SYNTH)/pack.log | grep -E "TRELLIS_(COMB|FF|IO)|DP16KD|EHXPLLL"

# PLACE AND ROUTE
# A seed that misses timing ends with an error but still writes its report,
# so that four seeds can be compared. The status file holds nextpnr's exit
# status, and pnr_summary.py tells a timing miss from a failed run.
$(PNR)/seed%/inputs.sha: $(SYNTH)/pms_top.json syn/pms_top.lpf syn/floorplan.py FORCE
	$(call stamp,$(PNR_FLAGS) --seed $*,$(SYNTH)/pms_top.json syn/pms_top.lpf syn/floorplan.py)

$(PNR)/seed%/status: $(PNR)/seed%/inputs.sha
	nextpnr-ecp5 $(PNR_FLAGS) --seed $* --json $(SYNTH)/pms_top.json \
		--textcfg $(@D)/pms_top.config --report $(@D)/report.json --detailed-timing-report \
		--write $(@D)/routed.json -l $(@D)/nextpnr.log -q; echo $$? > $@

$(PNR)/seed%/placement.png: $(PNR)/seed%/status
	python3 syn/placement_png.py $(@D)/routed.json $@

pnr: $(PNR)/seed$(SEED)/status
	python3 syn/pnr_summary.py --committed $(SEED) $(PNR)/seed$(SEED)
	python3 syn/check_hold.py $(PNR)/seed$(SEED)/report.json
	python3 syn/check_crossings.py $(PNR)/seed$(SEED)/report.json

# BITSTREAM
PACK := ecppack --compress --bootaddr $(BOOT_ADDR) --input $(PNR)/seed$(SEED)/pms_top.config

$(BIT)/inputs.sha: $(PNR)/seed$(SEED)/status FORCE
	$(call stamp,--bootaddr $(BOOT_ADDR) seed $(SEED),$(PNR)/seed$(SEED)/status $(PNR)/seed$(SEED)/pms_top.config)

$(BIT)/pms_top.bit: $(BIT)/inputs.sha
	python3 syn/pnr_summary.py --committed $(SEED) $(PNR)/seed$(SEED)
	$(PACK) --bit $@
	sha256sum $@

bit: $(BIT)/pms_top.bit

# FULL RUN
# The seeds are placed and routed side by side whatever -j make was given.
# Every check runs even when an earlier one fails, so that a run that misses
# timing still reports its hold, crossings and packing. The release bitstream
# comes from `make bit`, which needs the committed seed to meet timing.
full: synth
	@status=0; \
	$(MAKE) -k -j$(words $(SEEDS)) $(foreach seed,$(SEEDS),$(PNR)/seed$(seed)/placement.png) || status=1; \
	python3 syn/pnr_summary.py --committed $(SEED) $(foreach seed,$(SEEDS),$(PNR)/seed$(seed)) \
		> $(PNR)/summary.txt || status=1; \
	cat $(PNR)/summary.txt; \
	for seed in $(SEEDS); do \
		echo "hold, seed $$seed"; \
		python3 syn/check_hold.py $(PNR)/seed$$seed/report.json > $(PNR)/seed$$seed/hold.txt || status=1; \
		cat $(PNR)/seed$$seed/hold.txt; \
		echo "clock crossings, seed $$seed"; \
		python3 syn/check_crossings.py $(PNR)/seed$$seed/report.json > $(PNR)/seed$$seed/crossings.txt || status=1; \
		cat $(PNR)/seed$$seed/crossings.txt; \
		echo "synchronizer settling, seed $$seed"; \
		python3 syn/sync_settling.py $(PNR)/seed$$seed/report.json > $(PNR)/seed$$seed/settling.txt || status=1; \
		cat $(PNR)/seed$$seed/settling.txt; \
		echo "I/O registers, seed $$seed"; \
		python3 syn/check_io_registers.py $(PNR)/seed$$seed/routed.json > $(PNR)/seed$$seed/io_registers.txt || status=1; \
		cat $(PNR)/seed$$seed/io_registers.txt; \
	done; \
	$(PACK) --bit $(PNR)/seed$(SEED)/pms_top.bit || status=1; \
	ls -l $(PNR)/seed$(SEED)/pms_top.bit; \
	exit $$status

# CHECKS
check-constraints:
	python3 syn/check_constraints.py

test-model:
	PYTHONPATH=model python3 -m pytest -q -p no:cacheprovider tests/model
	PYTHONPATH=model python3 model/selftest.py

test-tree:
	$(MAKE) -C tb/unit/tree sim

test-expander:
	bash tb/unit/expander/run.sh 1 60

test-memory:
	bash tb/unit/memory/run.sh typ

test-pin:
	sh tb/unit/pin/run.sh

test-top-control:
	mkdir -p build/top_control
	iverilog -g2012 -o build/top_control/tb.vvp -s tb_top_control -I rtl/lib tb/unit/top/tb_top_control.v $(RTL) $(PRIMS)
	cd build/top_control && vvp -n tb.vvp | tee run.log | tail -3
	grep -q "^PASS" build/top_control/run.log

# REF_MONITOR names another copy of the monitor, for a planted fault
REF_MONITOR ?= rtl/top/ref_monitor.v
REF_MONITOR_OUT ?= build/ref_monitor

test-ref-monitor:
	mkdir -p $(REF_MONITOR_OUT)
	iverilog -g2005 -o $(REF_MONITOR_OUT)/tb.vvp -s tb_ref_monitor -I rtl/lib tb/unit/top/tb_ref_monitor.v \
		$(REF_MONITOR) rtl/lib/sync_bits.v
	(cd $(REF_MONITOR_OUT) && vvp -n tb.vvp > run.log); grep -v "^VCD" $(REF_MONITOR_OUT)/run.log | head -80
	grep -q "^PASS" $(REF_MONITOR_OUT)/run.log

test-top-smoke:
	bash tb/top/run_case.sh smoke

test-top:
	bash tb/top/regress.sh

test-host:
	sh tb/unit/host/mac/run.sh
	sh tb/unit/host/flash/run.sh
	sh tb/unit/host/engine/run.sh
	sh tb/unit/host/model/run.sh

test-host-link:
	bash tb/unit/host/flash_model/run.sh
	bash tb/top/run_host_link.sh

# Planted faults of the host link cases, outside CI
test-host-link-faults:
	python3 tb/top/plant_host_link.py

test-hold:
	sh syn/hold_selftest/run.sh

test-lvds:
	sh syn/lvds_selftest/run.sh

test-ebr:
	bash tb/netlist/ebr/run.sh

test-io-registers:
	sh syn/io_registers_selftest/run.sh

test-crossings:
	sh syn/crossings_selftest/run.sh

test-settling:
	sh syn/settling_selftest/run.sh

test: test-model test-tree test-expander test-memory test-pin test-top-control test-ref-monitor test-host test-top test-host-link test-hold test-lvds test-ebr test-io-registers test-crossings test-settling

mutation:
	cd tests/mutation && python3 run.py

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# EQUIVALENCE OF CHANGES IN HISTORY
# Outside CI. Each check compares two fixed commits, so the RTL of the working
# tree does not enter, and equiv-planted must find a planted change in each.
equiv:
	python3 formal/equiv/equiv.py

equiv-planted:
	python3 formal/equiv/equiv.py --planted

# Earlier and new RTL of a change run side by side on the new commit's unit
# testbenches, outside CI
sidebyside:
	python3 tb/sidebyside/lockstep.py

sidebyside-planted:
	python3 tb/sidebyside/lockstep.py --planted

# LUT levels of the host engine before and after its timing rework, and at
# LUT_DEPTH_COMMIT, which must stay within five levels
LUT_DEPTH_COMMIT ?= HEAD

lut-depth:
	sh syn/lut_depth.sh 0878b9b
	sh syn/lut_depth.sh d1e9bc9
	sh syn/lut_depth.sh $(LUT_DEPTH_COMMIT) 5

# The longest jobs come first, so that they start together under make -j.
ci: pack test-top mutation test-host-link test-pin test lint check-constraints

test-top-long:
	bash tb/top/run_case.sh full_rate
	bash tb/top/run_case.sh dr10_loop300
	bash tb/top/run_case.sh long_program

# LINE COVERAGE
# Outside CI. coverage-report merges the coverage files of the last runs again
# without simulating.
coverage:
	bash tb/top/coverage.sh

coverage-report:
	bash tb/top/coverage.sh --report

# NETLIST SMOKE TEST
# Outside CI. The smoke case runs on the synthesized netlist in place of the
# RTL, with the model build of tb/top/Makefile.
NETLIST_DIR := build/netlist

$(NETLIST_DIR)/pms_top.v: $(SYNTH)/pms_top.json
	mkdir -p $(@D)
	yosys -q -l $(NETLIST_DIR)/yosys.log -p "read_json $<; write_verilog -noattr $@"

test-netlist: $(NETLIST_DIR)/pms_top.v
	bash tb/top/run_case.sh smoke --netlist

# RATE RUN
# Outside CI. The case has 360,000 words, so it is generated into the build
# folder and written into the SRAM model by backdoor. The simulator is the
# one that run_case.sh uses, and the run must finish within 90 minutes.
RATE := build/rate

rate:
	mkdir -p $(RATE)
	python3 tests/cases/rate_long/generate.py $(RATE)/rate_long
	PYTHONPATH=model python3 -m pms.case build $(RATE)/rate_long -o $(RATE)/run --strict
	$(MAKE) -s -f tb/top/Makefile verilator
	@rm -f $(RATE)/run/observed_*.txt $(RATE)/run/tb_result.txt; \
	start=$$(date +%s); \
	timeout 5400 build/tb/obj/Vtb_top +case=$(RATE)/run +sram_backdoor +rate_run +stall +timeout_us=10000 \
		> $(RATE)/run/sim.log 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|pattern|trigger|rate|result|observed|tree|TB)" $(RATE)/run/sim.log; \
	echo "wall time $$(( $$(date +%s) - start )) s, simulator exit status $$status"; \
	test $$status -eq 0 && test "$$(cat $(RATE)/run/tb_result.txt)" = pass || status=1; \
	PYTHONPATH=model python3 -m pms.case compare $(RATE)/run || status=1; \
	exit $$status

# RELEASE SIGN-OFF
# Every release check, from an empty build folder. Synthesis runs first, then
# the four seeds are placed and routed while the simulations run beside them.
# Every check runs even when another fails, and syn/release_summary.py writes
# the summary and fails unless every check passed.
RELEASE := build/release

release:
	@if [ -n "$$(ls -A build 2>/dev/null)" ]; then echo "release: build/ must be empty"; exit 1; fi
	@mkdir -p $(RELEASE)
	@$(MAKE) synth > $(RELEASE)/synth.log 2>&1; echo $$? > $(RELEASE)/synth.status
	@{ $(MAKE) full > $(RELEASE)/full.log 2>&1; echo $$? > $(RELEASE)/full.status; } & \
	for check in rate coverage test-netlist; do \
		$(MAKE) -o $(SYNTH)/pms_top.json $$check > $(RELEASE)/$$check.log 2>&1; echo $$? > $(RELEASE)/$$check.status; \
	done; \
	bash tb/top/run_case.sh smoke --icarus > $(RELEASE)/icarus.log 2>&1; echo $$? > $(RELEASE)/icarus.status; \
	wait
	@$(MAKE) bit > $(RELEASE)/bit.log 2>&1; echo $$? > $(RELEASE)/bit.status
	@python3 syn/release_summary.py $(RELEASE) > $(RELEASE)/summary.txt; status=$$?; \
	cat $(RELEASE)/summary.txt; exit $$status
