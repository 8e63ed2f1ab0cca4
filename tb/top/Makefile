# ----------------------------------------------------------------------------
# Makefile  -  build the top-level Verilator testbench
# ----------------------------------------------------------------------------
ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/tb/top
COVERAGE  ?= 0
MODEL_DIR := $(ROOT)/model
MODEL_LIB := $(ROOT)/build/model/libtsnref.a

RTL_PKG   := $(ROOT)/rtl/pkg/tsn_pkg.sv
RTL       := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard $(ROOT)/rtl/*/*.sv)))
TB_SRC    := $(sort $(wildcard $(CURDIR)/*.cpp))
TB_HDR    := $(sort $(wildcard $(CURDIR)/*.hpp))
TB_SV     := $(sort $(wildcard $(CURDIR)/*.sv))

# ============================================================================
# Options
# ============================================================================
VFLAGS := --cc --exe --build -j 8 --top-module palomar_top \
          --pins-inout-enables -Wno-fatal -Wno-lint -Wno-style \
          --x-assign unique --x-initial unique \
          -CFLAGS "-O2 -std=c++17 -I$(CURDIR) -I$(MODEL_DIR)/include" \
          -LDFLAGS "$(MODEL_LIB)" \
          -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

ifeq ($(COVERAGE),1)
VFLAGS += --coverage-line -CFLAGS -DTB_COVERAGE
endif

.PHONY: all clean

# The model is built first, so the testbench relinks only when the library changed
all:
	$(MAKE) -C $(MODEL_DIR) BUILD=$(ROOT)/build/model
	$(MAKE) $(BUILD)/Vtb

# ============================================================================
# Verilate and compile
# ============================================================================
$(BUILD)/Vtb: $(RTL) $(TB_SV) $(TB_SRC) $(TB_HDR) $(MODEL_LIB) Makefile
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/obj -o $(BUILD)/Vtb $(RTL) $(TB_SV) $(TB_SRC) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator.log; exit 1; }

clean:
	rm -rf $(BUILD)

# ============================================================================
# Netlist smoke build
# ============================================================================
# The Yosys netlist is simulated with the installed ECP5 cell models and the
# models that netlist_models.py writes for the cells the library leaves as
# blackboxes.
NETLIST_JSON ?= $(ROOT)/build/synth/palomar_top.json
YOSYS_DATA   := $(shell yosys-config --datdir 2>/dev/null)
NETLIST_OUT  := $(BUILD)/netlist

NETLIST_VFLAGS := --cc --exe --build -j 8 --top-module palomar_top \
          --pins-inout-enables -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
          --x-assign unique --x-initial unique -I$(YOSYS_DATA)/ecp5 \
          -CFLAGS "-O2 -std=c++17 -I$(CURDIR) -I$(MODEL_DIR)/include" \
          -LDFLAGS "$(MODEL_LIB)" \
          -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

.PHONY: netlist
netlist:
	$(MAKE) -C $(MODEL_DIR) BUILD=$(ROOT)/build/model
	$(MAKE) $(BUILD)/Vtb_netlist

$(NETLIST_OUT)/palomar_top.v: $(NETLIST_JSON)
	@mkdir -p $(@D)
	yosys -q -p "read_json $<; write_verilog -noattr $@"

$(NETLIST_OUT)/ecp5_models.v: netlist_models.py
	@mkdir -p $(@D)
	python3 netlist_models.py $(YOSYS_DATA)/ecp5/cells_bb.v $@

$(BUILD)/Vtb_netlist: $(NETLIST_OUT)/palomar_top.v $(NETLIST_OUT)/ecp5_models.v $(TB_SRC) $(TB_HDR) $(MODEL_LIB)
	verilator $(NETLIST_VFLAGS) --Mdir $(NETLIST_OUT)/obj -o $@ $(YOSYS_DATA)/ecp5/cells_sim.v \
	  $(NETLIST_OUT)/ecp5_models.v $(NETLIST_OUT)/palomar_top.v $(TB_SRC) > $(NETLIST_OUT)/verilator.log 2>&1 \
	  || { tail -40 $(NETLIST_OUT)/verilator.log; exit 1; }
