export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = pilaster_icu
export DESIGN_NICKNAME = pilaster_icu
export PLATFORM        = asap7

# SOURCES
# The file list is the one in design.json, so synthesis and sign-off read the
# same RTL. The synth target stops if the list is empty.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT) 2>/dev/null)
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# Neither macro has a GDS layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# The first flavour gives the flops and clock buffers. SLVT is capped at 25% of
# the cells, which is counted after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# No stock adder map and no ABC pass inside synth, so that the final ABC
# mapping against the slow corner chooses the adder structures.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/synth.tcl
# Mapped on their own before the design is flattened (flow/synth.tcl)
export ICU_MAPPED_APART   = icu_fanout_reg icu_atom_slice

# OWN STAGES
# Settings of the project's own stages live apart, so that changing one does
# not key a new synthesis.
include $(PROJECT_ROOT)/flow/stages.mk
