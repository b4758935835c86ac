# ------------------------------------------------------------------
# config.mk    settings of the rxe flow, by stage
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

export DESIGN      ?= rxe
export LANES       ?= 2
export BUILD       ?= build/$(DESIGN)
export THREADS     ?= 8
export RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export MEM_DIR     ?= mem

# Every flow stage reads the constraints with func clocks and scan_en
# free; they source the sign-off command's port budget procedures
export SDC_FILE     = constraints/rxe.sdc
export SDC_MODE     = flow
export SDC_SOURCES  = /opt/signoff

# ==================================================================
# Kit
# ==================================================================

# The flow scripts' folder, where the machine keeps it unless told
export FLOW_HOME ?= /opt/orfs/flow
export KIT        = $(FLOW_HOME)/platforms/asap7
KIT_LIB           = $(KIT)/lib/NLDM
export TECH_LEF   = $(KIT)/lef/asap7_tech_1x_201209.lef
export SITE       = asap7sc7p5t

# Standard cells of the three flavours at one corner: $(call cell_libs,SS)
VTS               = LVT RVT SLVT
cell_libs         = $(foreach vt,$(VTS),$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                      $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export CELL_LEFS  = $(foreach tag,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Memories: own macros with typical views, and the kit's queue-state RAM
MACROS            = rxe_sp_32x46 rxe_sp_256x64 rxe_tp_128x64
export MACRO_LEFS = $(foreach m,$(MACROS),$(MEM_DIR)/$(m).lef) $(KIT)/lef/fakeram7_256x32.lef
export MACRO_LIBS = $(foreach m,$(MACROS),$(MEM_DIR)/$(m).lib) $(KIT_LIB)/fakeram7_256x32.lib

export LIBS_SLOW  = $(call cell_libs,SS) $(MACRO_LIBS)
export LIBS_FAST  = $(call cell_libs,FF) $(MACRO_LIBS)

# Corners of the stages from the clock tree on, the slow one first
export CORNERS    = slow fast

# ==================================================================
# Synthesis
# ==================================================================

# Units kept as modules, so that every cell carries its unit's name
export SYNTH_KEEP   ?= rxe_ingress rxe_parse_lane rxe_qsel rxe_commit rxe_refill rxe_staging \
                       rxe_hdr_packer rxe_dat_packer rxe_wr_sched rxe_cpl rxe_csr

# DFFHQx4 has no scan twin and the falling-edge, set-reset and latch
# cells serve no register of the design; the fractional drives crowd
# pin access. Scan flops come in after the floorplan, and synthesis
# maps every register to the LVT base flavour.
export DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
export SYNTH_DONT_USE = $(DONT_USE) SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                        DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
# Register arrays up to this size are built from flops, such as the
# staging unit's packet records; the memories are macros
export SYNTH_REGISTER_ARRAY_BITS = 16384

export CLOCK_GATE     = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN = 16
export TIE_LOW        = TIELOx1_ASAP7_75t_L L
export TIE_HIGH       = TIEHIx1_ASAP7_75t_L H

# ==================================================================
# Floorplan
# ==================================================================

# Core = (growth x placed scan-cell area + macro area) / utilization
export CORE_UTILIZATION = 0.62
export CELL_GROWTH      = 1.15
export ASPECT           = 1.2

# Core outline fixed at RTL freeze (run R10), in um
export CORE_WIDTH       = 253.098
export CORE_HEIGHT      = 304.560

# The core starts on the 2.16 um macro grid, so that the staging row
# stands flush with the south edge with its pins on M4 tracks
export CORE_MARGIN      = 2.16

# Macro placement, in um
export MACRO_HALO       = 2.0
export CHANNEL          = 10.0
export CACHE_ROW_WIDTH  = 209.0
export EAST_STRIP       = 20.0
export CORNER_KEEP      = 30.0

# Depth of the commit and refill band south of the cache rows, and
# width of the ingress strip along the rx_ pins, both kept from the lanes
export COMMIT_BAND      = 15.0
export INGRESS_STRIP    = 12.0

# AXI4-Lite pins take the southern end of the west edge
export CSR_PIN_SPAN     = 60.0

# Highest density of a parse lane region
export LANE_DENSITY     = 0.70

# Tap cells
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25

# Routing layers: signals stay at or below M7, clocks on the wide layers
export SIGNAL_LAYERS    = M2-M7
export CLOCK_LAYERS     = M4-M7

# ==================================================================
# Power grid
# ==================================================================

# Bumps of each rail on a square pitch, the VSS array offset by half a
# pitch, on pads of the Pad layer. M8 and M9 hold this many straps of
# each rail in a bump pitch, an odd number.
export BUMP_PITCH       = 40.0
export BUMP_PAD         = 16.0
export BUMP_STRAPS      = 7

# ==================================================================
# Scan
# ==================================================================

# Plain flops and their scan twins, in every flavour
export SCAN_TWINS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# Chains are stitched after global placement. Each visits the clocks in
# this order, so that its one lockup latch opens on clk's falling edge,
# half a core cycle clear of every ctl_clk edge.
export SCAN_CHAINS       = 16
export SCAN_CLOCKS       = clk ctl_clk
export SCAN_LOCKUP       = DLLx1_ASAP7_75t_L
export SCAN_OUT_GATE     = AND2x2_ASAP7_75t_L

# scan_en's own tree: loads per leaf and per branch buffer, and their cells.
# Branches take few loads, because their wires span the core.
export SCAN_ENABLE_FANOUT = 16 4
export SCAN_ENABLE_LEAF   = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_BRANCH = BUFx12f_ASAP7_75t_R

# Widest spread of one leaf's loads in um, width plus height
export SCAN_ENABLE_SPAN   = 40

# Inputs whose synchronizers' first stages may not end a chain
export SCAN_ASYNC_INPUTS = rst_n ctl_rst_n

# ==================================================================
# Placement
# ==================================================================

# 0.60 leaves the cache channels routable with the placement repair left
# out (record of run R11c, section 4)
export PLACE_DENSITY    = 0.60
export PLACE_SEED       = 1

# Buffers and sizes of placement stay out of SLVT, whose share of the
# cells is capped, so that repair after the clock tree has it to spend
export PLACE_DONT_USE   = *_ASAP7_75t_SL

# ==================================================================
# Clock tree
# ==================================================================

# Clock wires are estimated with M5's values, a third of the resistance
# of the kit's own clock estimate; the trunk routes on M6 and M7, leaf
# nets on the signal layers
export CLOCK_RC_LAYER       = M5
export TRUNK_LAYERS         = M6-M7

export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW         = 50

# Each memory clock pin has a buffer of its own, fed from whichever of
# the tree's nearest nets, and in whichever of these sizes, brings the
# pin nearest to the registers' mean arrival
export CTS_MEMORY_BUFFERS   = BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MEMORY_FEEDS     = 12

# Clock-net transition aim: the 80 ps limit less the slew margin below
export CTS_MAX_SLEW         = 60

# Clock net rule, as multiples of each layer's own width and spacing
export CLOCK_NDR_WIDTH      = *1
export CLOCK_NDR_SPACING    = *2

# Clock gates of the kit, which are no register leaves of the tree
export CLOCK_GATE_CELLS     = ICG*

# Mean insertion of the control clock at the slow corner, in ps, the
# cell that pads its root, and the sizes that trim the last few pads
export CTL_CLOCK_INSERTION  = 450
export CTL_PAD_BUFFER       = BUFx4_ASAP7_75t_L
export CTL_PAD_TRIM         = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                              BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
export CTL_PAD_TRIM_COUNT   = 4

# Repair margins from the tree on: hold to +5 ps, and data nets to
# 120 ps of the 160 ps limit, in percent
export HOLD_MARGIN          = 5
export SLEW_MARGIN          = 25

# Data-net margin of the repairs up to detailed placement
PLACE_SLEW_MARGIN          ?= $(SLEW_MARGIN)

# Hold margin of the repair on extracted wires after detailed routing
ROUTED_HOLD_MARGIN         ?= $(HOLD_MARGIN)

# Setup margin of the repair after the tree, in ps, and setup repair on
# the global routes
export CTS_SETUP_MARGIN          ?= 0
export GLOBAL_ROUTE_SETUP_REPAIR ?= 1

# ==================================================================
# Routing and finish
# ==================================================================

# Share of each layer's capacity that global routing holds back
export ROUTE_ADJUSTMENT = M2 0.35 M3 0.25 M4-M7 0.15

# Fill cells of every flavour; decap cells are fill too and count in no
# utilization figure
FILL_KINDS              = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS       = $(foreach kind,$(FILL_KINDS),$(foreach tag,L R SL,$(kind)_ASAP7_75t_$(tag)))
