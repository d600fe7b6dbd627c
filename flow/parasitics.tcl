# ---------------------------------------------------------------------------
# parasitics.tcl   Extraction of a routed database per corner
# ---------------------------------------------------------------------------

source flow/common.tcl

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Cut resistances of the kit's tech LEF (ohm), set before every extraction as
# sign-off sets them, whatever a database holds
#   cut        ohm
set cut_resistances {
    Cont       22.0
    Via1       20.0
    Via2       20.0
    Via3       20.0
    Via4       20.0
    TopVia1     4.0
    TopVia2     2.2
}

# Capacitance of the kit's nominal rules per corner
#   corner     scale
set corner_scales {
    slow       1.12
    fast       0.88
}

# Sign-off writes each corner's file as the nominal extraction with its
# capacitance unit scaled (*C_UNIT 1.12 PF at slow), and the timer applies
# the unit on reading. The corner files here are made the same way, so they
# equal sign-off's line for line on the same layout. Extraction drops the
# router's patches from the database in memory, so the caller writes its
# database first.
proc write_parasitics {folder} {
  foreach {cut ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $folder
  write_spef $folder/typical.spef

  foreach {corner scale} $::corner_scales {
    set source [open $folder/typical.spef]
    set target [open $folder/$corner.spef.part w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set unit 0
    while {!$unit && [gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set unit 1
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$unit} {
      error "parasitics: $folder/typical.spef has no *C_UNIT 1 PF line"
    }
    file rename -force $folder/$corner.spef.part $folder/$corner.spef
  }
}

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------

# The routed repair reads the files that this session writes. The stage to
# extract comes from the caller as PARASITICS_STAGE; the final stage sources
# this file for the procedure alone.
if {[info exists ::env(PARASITICS_STAGE)]} {
  set stage $::env(PARASITICS_STAGE)
  read_physical
  read_db $flow_dir/$stage/$top.odb
  write_parasitics $flow_dir/parasitics/$stage
}
