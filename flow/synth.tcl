# ---------------------------------------------------------------------------
# synth.tcl   Yosys synthesis to the slow-corner library
# ---------------------------------------------------------------------------

yosys -import

set top      $::env(TOP)
set out_dir  $::env(FLOW_DIR)/synth
set cell_lib [lindex $::env(SLOW_LIBS) 0]
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

# Cells and macros as black boxes, so that the wrappers can instantiate them
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SLOW_LIBS)

read_slang --top $top --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Booth multipliers and parallel prefix carries. ABC keeps ripple carries
# deep, while adder trees for sums of several operands came out slower.
synth -top $top -flatten -booth -noabc -extra-map +/choices/$::env(SYNTH_CARRY).v
opt_clean -purge

# Registers keep their RTL names (NAME_reg), for equivalence and for the
# crossing exceptions in the SDC.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constr $out_dir/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

# Delay-oriented mapping with sizing to the stage target
set delay $::env(ABC_DELAY_PS)
set recipe [list strash {*}$::env(ABC_RESTRUCTURE) "&get -n" "&dch -f" "&nf -D $delay" "&put" \
  "buffer -p" "upsize -D $delay" "dnsize -D $delay" "stime -p"]
abc -liberty $cell_lib -constr $constr -D $delay {*}$dont_use \
  -script "+[join $recipe {;}]"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf sg13g2_buf_1 A X

# ---------------------------------------------------------------------------
# Checks and netlist
# ---------------------------------------------------------------------------

tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/area.rpt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
