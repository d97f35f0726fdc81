export PLATFORM    = asap7
export DESIGN_NAME = pea_top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# The cluster's own RTL is left out and its Liberty view stands in for it. Given
# both, slang hands the black box the parameters of the generate blocks inside it,
# which the view doesn't have.
export VERILOG_FILES = $(filter-out %/pea_cluster.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/pea_top.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# As for the cluster
export CORNER         = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# PARTITION AND MEMORIES
# The cluster is a black box, given by the views of its placed layout.
CLUSTER_VIEWS ?= $(PROJECT_DIR)/build/pea_cluster/views

# The cluster's routing copy: its M5 obstruction is laid by floorplan.tcl instead
# (see flow/pea_cluster_views/abstract.tcl).
export ADDITIONAL_LEFS = $(CLUSTER_VIEWS)/pea_cluster_route.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(CLUSTER_VIEWS)/pea_cluster_SS.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
