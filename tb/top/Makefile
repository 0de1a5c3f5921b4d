ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tb

TB_FILES  := $(ROOT)/tb/top/zbt_sram_model.v $(ROOT)/tb/top/host_model.v $(ROOT)/tb/top/tb_top.v
TB_HEADERS := $(ROOT)/tb/top/harness.vh
RTL_FILES ?= $(sort $(shell find $(ROOT)/rtl -name '*.v'))
PRIM_FILES ?= $(sort $(wildcard $(ROOT)/tb/prims/*.v))
DEFINES   ?=

VERILATOR_FLAGS := --binary --timing -j 0 --top-module tb_top --timescale 1ns/1ps \
	-Wno-lint -Wno-style -Wno-ZERODLY -Wno-SYMRSVDWORD -I$(ROOT)/rtl/lib -I$(ROOT)/tb/top $(DEFINES)

.PHONY: verilator icarus coverage netlist clean FORCE

verilator: $(BUILD)/obj/Vtb_top

icarus: $(BUILD)/icarus/tb_top.vvp

coverage: $(BUILD)/obj_cov/Vtb_top

# The source list is kept in a file so that a changed list rebuilds the model.
SOURCES := $(TB_FILES) $(TB_HEADERS) $(RTL_FILES) $(PRIM_FILES) $(DEFINES)

$(BUILD)/%/sources.txt: FORCE
	mkdir -p $(@D)
	echo '$(SOURCES)' | cmp -s - $@ || echo '$(SOURCES)' > $@

$(BUILD)/obj/Vtb_top: $(TB_FILES) $(TB_HEADERS) $(RTL_FILES) $(PRIM_FILES) $(BUILD)/obj/sources.txt
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o Vtb_top $(TB_FILES) $(RTL_FILES) $(addprefix -v ,$(PRIM_FILES))

$(BUILD)/obj_cov/Vtb_top: $(TB_FILES) $(TB_HEADERS) $(RTL_FILES) $(PRIM_FILES) $(BUILD)/obj_cov/sources.txt
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/obj_cov -o Vtb_top $(TB_FILES) $(RTL_FILES) $(addprefix -v ,$(PRIM_FILES))

$(BUILD)/icarus/tb_top.vvp: $(TB_FILES) $(TB_HEADERS) $(RTL_FILES) $(PRIM_FILES) $(BUILD)/icarus/sources.txt
	iverilog -g2012 -o $@ -s tb_top -I$(ROOT)/rtl/lib -I$(ROOT)/tb/top $(DEFINES) $(TB_FILES) $(RTL_FILES) $(addprefix -l ,$(PRIM_FILES))

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_cov $(BUILD)/obj_netlist $(BUILD)/icarus

# NETLIST
# The synthesized netlist replaces the RTL. Logic cells come from the Yosys
# installation, less its I/O buffer, and the block RAM and I/O buffer from
# tb/netlist, because Yosys has only a black box of the one and a model of
# the other that Verilator cannot build. The RTL's own LUT model is left out.
NETLIST       ?= $(ROOT)/build/netlist/pms_top.v
CELL_DIR      ?= $(shell yosys-config --datdir)/ecp5
CELLS         := $(BUILD)/netlist_cells/ecp5_cells.v
NETLIST_PRIMS := $(filter-out %/ecp5_ram_sim.v %/ecp5_lut_sim.v,$(PRIM_FILES)) $(sort $(wildcard $(ROOT)/tb/netlist/*.v)) $(CELLS)
NETLIST_JOBS  ?= 6

# The model is about 270 MB of C++, so it is compiled at -O1, and the code
# that runs once at -O0, which keeps its compile near six minutes.
NETLIST_OPT   := OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1

netlist: $(BUILD)/obj_netlist/Vtb_top

$(CELLS): $(CELL_DIR)/common_sim.vh $(CELL_DIR)/ccu2c_sim.vh
	mkdir -p $(@D)
	{ echo '`define NO_INCLUDES'; sed '/^(\* keep \*)$$/,/^endmodule/d' $(CELL_DIR)/common_sim.vh; \
		cat $(CELL_DIR)/ccu2c_sim.vh; } > $@

$(BUILD)/obj_netlist/Vtb_top: $(TB_FILES) $(TB_HEADERS) $(NETLIST) $(NETLIST_PRIMS)
	verilator $(filter-out -j 0,$(VERILATOR_FLAGS)) --build-jobs $(NETLIST_JOBS) --verilate-jobs $(NETLIST_JOBS) \
		-MAKEFLAGS "$(NETLIST_OPT)" -DTB_NETLIST -Wno-SPECIFYIGN -Wno-INITIALDLY \
		--Mdir $(@D) -o Vtb_top $(TB_FILES) $(NETLIST) $(addprefix -v ,$(NETLIST_PRIMS))
