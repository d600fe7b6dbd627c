# ---------------------------------------------------------------------------
# settings.mk   Flow settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# The core clock's period in ns: 6.666 for the 150 MHz grade (release 1.5,
# the default), 7.142 for the 140 MHz grade of releases 1.1 to 1.4. The grade
# picks the design file, the constraints' period file and the synthesis
# target; every other setting is the same for both.
CLOCK_PERIOD              ?= 6.666
ifeq ($(CLOCK_PERIOD),6.666)
GRADE                     := 150
# ABC maps each stage to 4.6 ns, which leaves 0.74 ns of the 5.34 ns budget
# for wires, as at 140 MHz
GRADE_ABC_DELAY_PS        := 4600
GRADE_ABC_RESTRUCTURE     :=
else ifeq ($(CLOCK_PERIOD),7.142)
GRADE                     := 140
# ABC maps each stage to 5.0 ns, which leaves 0.8 ns of the 5.8 ns budget
# for wires.
GRADE_ABC_DELAY_PS        := 5000
GRADE_ABC_RESTRUCTURE     := dc2
else
$(error CLOCK_PERIOD is $(CLOCK_PERIOD); the grades are 6.666 and 7.142)
endif
export CLOCK_PERIOD GRADE

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

export KIT_REF            = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF           = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF           = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACROS             = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export MACRO_LEFS         = $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
# Standard cells are timed with the Liberty files that sign-off reads, the
# installed flow's copy of the kit's, at every stage; the SRAMs keep the
# kit's own models, as in sign-off.
export CELL_LIB_DIR       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SLOW_LIBS          = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIBS          = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Clock gates come only from their wrapper and scan flops only from the scan
# stage. Latches, tri-state drivers and bus keepers are not used.
export DONT_USE           = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                            sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
export THREADS            = 8
# The speed grade's file sets the core clock's period and comes first
export CONSTRAINTS        = constraints/grade_$(GRADE).sdc constraints/cyanite_sync.sdc
export WIRE_RC_TCL        = flow/wire_rc.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export DESIGN_JSON        = design_$(GRADE).json
export TOP                = cyanite_sync
export SYNTH_CARRY        = han-carlson
export ABC_DELAY_PS       = $(GRADE_ABC_DELAY_PS)
# AIG rewriting ahead of ABC's choice mapping, dc2 at 140 MHz as in releases
# 1.1 to 1.4. At 150 MHz it is left out, because dc2 turns the prefix adders
# into ripple chains that the choices cannot recover.
export ABC_RESTRUCTURE   ?= $(GRADE_ABC_RESTRUCTURE)
export ABC_DRIVER         = sg13g2_buf_4
export ABC_LOAD_FF        = 10
export TIE_HIGH           = sg13g2_tiehi L_HI
export TIE_LOW            = sg13g2_tielo L_LO

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Distances in um, the column's and strip's from the core's south-west corner
export UTILIZATION        = 0.53
export ASPECT_RATIO       = 1.5
export CORE_MARGIN        = 7.56
export KEEPOUT_WIDTH      = 0.20
export KEEPOUT_HEIGHT     = 0.25
export MACRO_HALO         = 20
export INPUT_STRIP        = 90
export COLUMN_BOTTOM      = 360
export BUFFER_CHANNEL     = 70
export SURVIVOR_CHANNEL   = 80
export PINS_WEST          = s_axis_* dc_clk dc_rst_n
export PINS_EAST          = m_axis_*
export PINS_SOUTH         = clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready \
                            pslverr test_mode scan_*
export PIN_LAYER_H        = Metal3
export PIN_LAYER_V        = Metal2
# clk pin: double Metal2 width, and deep enough for a double-cut landing
export CLOCK_PIN_DEPTH    = 1.44
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export RAIL_WIDTH         = 0.44
export M5_WIDTH           = 1.2
export M5_PITCH_ROWS      = 6
export MACRO_M5_WIDTH     = 2.0
export MACRO_M5_PITCH     = 12.0
export TM1_WIDTH          = 5.0
export TM1_SPACING        = 2.0
# TopMetal1 stripe pairs from one tap to the next, so the pitch is W/50
export TAP_COUNT          = 5
export TM1_PER_TAP        = 10
# Half-height of each tap's window from the west, sized from the tap's own
# current; a window of 0 leaves the tap's grid as pdngen made it. Tap 3's
# reaches its farthest rail over 0.45 mA/um in 1.2 (102.1 um) plus two rows.
export TAP_WINDOWS        = 0 0 80 110 76
export TAP_M5_WIDTH       = 6.4
export TAP_M5_PITCHES     = 3
# Band of wide Metal5 below the keep-out's south edge: four pitches, so that
# the current around its corner is shared by four stripes of each net
export KEEPOUT_M5_HEIGHT  = 96
# Wide stripes added in the macro halos on either side of each column
# channel's rows, and their spacing (the Metal5 rule at 6.4 um width)
export CHANNEL_BAND_STRIPES = 2
export CHANNEL_M5_SPACING  = 0.24

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

export SCAN_CHAINS        = clk clk clk clk clk clk dc_clk pclk
export SCAN_OUT_GATE      = sg13g2_and2_1
export MACRO_FANOUT_BUFFER = sg13g2_buf_4

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Each group holds these cells and one clock gate for its flops, with tie
# cells, packed into a block of rows (width in um). Groups are spread so
# that every row point lies within the reach (um) of one.
export SPARE_PREFIX        = spare
export SPARE_CELLS         = sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 \
                             sg13g2_inv_1 4 sg13g2_buf_4 2
export SPARE_CLOCK_GATE    = sg13g2_slgcp_1
export SPARE_GROUPS        = 56
export SPARE_REACH         = 150
export SPARE_BLOCK_WIDTH   = 26
export SPARE_BLOCK_ROWS    = 4
# Control areas (x0 y0 x1 y1 in um) that get more groups, found in the
# placement: the APB register file, the bridges, the core registers, memory
# test and flush control below the sample-buffer column, the output unit's
# pointers, counter and grant, and the core registers' north corner. These
# are the areas of the release 1.5 layout; on its placement one output-unit
# control cell lies 108.6 um from every group against the 100 um reach
# (check_spares fails on it, tb/pending).
export SPARE_AREAS         = 150 7.56 1010 460 1540 400 1880 680 990 560 1060 620
export SPARE_AREA_CELLS    = u_apb_regs.* u_cfg_bridge.* u_status_bridge.* u_core_regs.* u_mbist.* \
                             u_apb_reset.* u_core_reset.* cfg_* flush_* u_output.count* \
                             u_output.read_pointer* u_output.write_pointer* u_output.last_grant*
export SPARE_AREA_GROUPS   = 28
export SPARE_AREA_REACH    = 100
# Metal2 may be obstructed over the spares but around their wired pins,
# with this clearance (x and y, um) and off the rails and their via stacks,
# clearings closer than the gap (um) being joined. The layer is left empty:
# with the obstructions the detailed route of the step 2 database still had
# 3,188 violations in its fourth pass against 166 without (runs/spares_150.rst)
export SPARE_OBSTRUCTION_LAYER =
export SPARE_PIN_CLEARANCE = 0.25 0.45
export SPARE_HOLE_GAP      = 0.6
export SPARE_RAIL_CLEARANCE = 0.46
# A group's gate hangs on a leaf of the clock that most of the nearest
# registers use, within this reach (um) of the leaf's nearest pin
export SPARE_CLOCK_NEIGHBOURS = 16
export SPARE_CLOCK_REACH   = 50
# Gates are hung this much (um) inside the reach, since repair and
# legalisation after the tree moved two leaves' pins 1.2 and 2.5 um away
export SPARE_CLOCK_MARGIN  = 5
# Liberty's fanout limit, for the tie cells and the clk leaf nets
export SPARE_FANOUT        = 8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY      = 0.62
export HOLD_MARGIN        = 0.03
export SETUP_MARGIN       = 0.0

# Regions of global placement: the interpolator's S2 cone east of the
# sample-buffer column between the channel mouths, and each survivor macro's
# DOUT registers and state chain in the channel beside its pins (depth in
# um). Each region is sized from its cells' area at its density, below
# PLACE_DENSITY to leave room for the buffers and sizing of the repairs.
export SAMPLE_BUFFER_MACROS = u_sample_buffer*
export SURVIVOR_MACROS      = u_traceback*
export S2_CONE_ENDS         = u_interpolator*
export S2_REGION_DENSITY    = 0.50
export TRACE_CHAIN_ENDS     = u_traceback*engine*
export TRACE_REGION_DEPTH   = 20
# At 0.50 the trace regions of the 2a9e4e6 netlist stayed above the placer's
# overflow target while the main region spread, and its divergence guard
# stopped global placement at an overflow of 0.86 (GPL-0307). At 0.45 every
# region ends by iteration 270.
export TRACE_REGION_DENSITY = 0.45

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Cluster size and fanout stay within Liberty's fanout limit of 8
export CTS_ROOT_BUFFER     = sg13g2_buf_16
export CTS_BUFFERS         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE    = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 200
# Own clk tree: buffers, and loads a trunk buffer drives at each level from
# the leaves up (the last entry holds for the levels above)
export CLOCK_LEAF_BUFFER   = sg13g2_buf_8
export CLOCK_TRUNK_BUFFER  = sg13g2_buf_16
export CLOCK_LEVEL_FANOUT  = 8
# Longest side of a trunk group (um) by level from the first up, the last
# entry holding above; 0 leaves a level's groups to the fanout alone
export CLOCK_TRUNK_REACH   = 0 0 500 700 0
# Tree drivers stand at the middle of their loads (middle), or where the
# longest wire through them down to a register is shortest (balanced)
export CLOCK_DRIVER_PLACE ?= balanced
# Trunk groups cut through the middle of their side (middle), or into as few
# groups as the fanout allows (even), which can save a trunk level
export CLOCK_TRUNK_CUT    ?= middle
# Longest side of a leaf cluster's bounding box (um)
export CLOCK_LEAF_REACH    = 150
# clk balance: spread aimed at (ns), and pad cells with their delay at the
# slow corner (ns), shortest first
export CLOCK_BALANCE_TARGET = 0.22
# A pad is one buffer, never a chain. At the slow corner sg13g2_buf_1
# delays as much as sg13g2_buf_2 into a single buffer or gate input, at less
# power.
export CLOCK_PAD_CELLS     = sg13g2_buf_1 0.12
# Tree buffers by name, and the sizes they may take, smallest first, while
# their loads' slew at the slow corner stays within CLOCK_SIZE_SLEW (ns)
export CLOCK_SIZES         = clock_leaf_* sg13g2_buf_1,sg13g2_buf_2,sg13g2_buf_4 \
                             clock_gated_* sg13g2_buf_1,sg13g2_buf_2,sg13g2_buf_4 \
                             clock_macro_* sg13g2_buf_4 \
                             clock_trunk1_* sg13g2_buf_8,sg13g2_buf_16 \
                             clock_trunk2_* sg13g2_buf_8,sg13g2_buf_16 \
                             clock_sink_buffer_* sg13g2_buf_2 \
                             clkbuf_* sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8
export CLOCK_SIZE_SLEW     = 0.16
# First and second trunk buffers whose net spans more than this (um) keep
# sg13g2_buf_16
export CLOCK_TRUNK_WIRE    = 250
# Latest arrival aimed at on the tree's global route (ns), and the largest
# size that a late branch's drivers may take to reach it, in rounds
export CLOCK_INSERTION_TARGET = 1.50
export CLOCK_SPEED_SIZES   = clock_leaf_* sg13g2_buf_4 clock_gated_* sg13g2_buf_4 \
                             clock_trunk1_* sg13g2_buf_16 clock_trunk2_* sg13g2_buf_16
export CLOCK_SPEED_ROUNDS  = 4
# Late groups: name, lateness against the group's launch registers (ns) and
# register patterns joined by commas. The delay cells of each group take the
# size of LATE_CLOCK_DELAYS, shortest first, that comes nearest its lateness.
comma := ,
export LATE_CLOCK_GROUPS   = product  0.40 u_detector.u_ted.s10_product_*_reg \
                             error    0.40 u_detector.u_ted.s11_error_*_reg \
                             recovery 0.30 u_timing_recovery.s15_*_reg,u_timing_recovery.head_increment*_reg
# Every late pattern, as the clock check reads them
export LATE_CLOCK_REGISTERS = $(subst $(comma), ,$(filter %_reg,$(LATE_CLOCK_GROUPS)))
export LATE_CLOCK_BUFFER   = sg13g2_buf_4
export LATE_CLOCK_DELAYS   = sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# dc_clk and pclk: buffer that takes the registers off a trunk net
export CLOCK_SINK_BUFFER   = sg13g2_buf_4

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export CLOCK_MIN_LAYER     = Metal3
export CLOCK_MAX_LAYER     = Metal4
export ANTENNA_CELL        = sg13g2_antennanp
export ANTENNA_MARGIN      = 10
export FILL_CELLS          = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_END_ITERATION = 64
export ROUTE_THREADS       = 14

# Margins of the repair on the global routes: percent of the slew and
# capacitance limits, and ns of setup and hold slack
export GROUTE_ELECTRICAL_MARGIN = 15
export GROUTE_SETUP_MARGIN = 0.05
export GROUTE_HOLD_MARGIN  = 0.05
# Scan flops come only from the scan stage, but the repairs after placement
# may size one up: a traceback state register drives about 0.2 pF of mux
# selects across its survivor macro, which no drive-1 output meets.
export REPAIR_FLOPS        = sg13g2_sdfrbpq_2

# ---------------------------------------------------------------------------
# Routed repair
# ---------------------------------------------------------------------------

# Margins of the routed repair: percent of the slew and capacitance limits,
# and ns of setup and hold slack
export ECO_ELECTRICAL_MARGIN = 20
export ECO_SETUP_MARGIN    = 0.05
export ECO_HOLD_MARGIN     = 0.05
# Setup buffers of the routed repair, percent of the cell count
export ECO_SETUP_BUFFER_PERCENT = 0.1
# Macro pins that the routed repair buffers: output load (pF) and input slew
# (ns) held below the Liberty limits
export ECO_MACRO_OUTPUT_CAP = 0.058
export ECO_MACRO_INPUT_SLEW = 0.55
# Buffers too weak for the unseen wires of the nets that a round adds, and
# delay cells, which sizing would take as fanout buffers; the delay cells
# serve hold repair alone
export ECO_HOLD_CELLS      = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_DONT_USE        = sg13g2_buf_1 sg13g2_buf_2 $(ECO_HOLD_CELLS)
# Loads of a failing clk path farther than this from their driver (um) get a
# buffer of their own in the third round, from the worst paths up to the count
export ECO_ISOLATE_REACH   = 100
export ECO_ISOLATE_PATHS   = 200
export ECO_ISOLATE_BUFFER  = sg13g2_buf_4
export ECO_THREADS         = 8
export ANTENNA_ROUNDS      = 3

# The typical corner, loaded by the routed repair alone
export TYPICAL_LIBS        = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                            $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export RCX_RULES           = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
