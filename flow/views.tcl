set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set kit $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The kit's extraction rules are nominal only. Capacitance is scaled by the
# spread of its other rule sets, as sign-off does: 12% up at slow, down at fast.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set scale 1.12 }
  typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C; set scale 1.0 }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set scale 0.88 }
  default { error "VIEW_CORNER is $corner, not slow, typ or fast" }
}

set liberty $views/bfi_$corner.lib
set spef $views/bfi_$corner.spef
set sdc $views/bfi_$corner.sdc
set written [list $liberty $spef $sdc]

# the views without a corner come with the typical run
if {$corner eq "typ"} {
  set lef $views/bfi.lef
  set netlist $views/bfi.v
  lappend written $lef $netlist
}
file mkdir $views
file delete {*}$written

# this corner's libraries only
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(SRAM_LIB_DIR)/${sram}_$sram_corner.lib
read_db $::env(VIEW_DESIGN)

# parasitics
switch $::env(VIEW_PARASITICS) {
  extract {
    # The flow's set_layer_rc leaves a tenth of the kit's via resistance on
    # the cut layers. Sign-off sets them back to the technology LEF's values
    # before it extracts, and so does this run, so that both SPEFs agree.
    set tech [ord::get_db_tech]
    set stream [open $kit/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    foreach line [split [read $stream] \n] {
      regsub {#.*} $line {} line
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
      } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
      } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
      } elseif {[regexp {^\s*END\s} $line]} {
        set cut 0
      }
    }
    close $stream

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    read_spef $spef
  }
  placement {
    source $kit/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  }
  default { error "VIEW_PARASITICS is $::env(VIEW_PARASITICS), not extract or placement" }
}
report_parasitic_annotation

# constraints
# write_timing_model counts the clock ports' driving cell into every arc of
# the model, which hides hold at the top. The SDC is read with
# set_driving_cell stubbed out, so every port is driven ideally.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $sdc

# timing model
write_timing_model -library_name bfi_$corner -cell_name bfi $liberty

# abstract and netlist
# Fill and decap cells have no signal pin and stay out of the netlist.
# Antenna diodes stay in, since the SPEF names their pins.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $lef

  source [file join [file dirname [info script]] lib physical_only.tcl]
  write_verilog -remove_cells [physical_only_masters] $netlist
}

foreach file $written {
  if {![file exists $file] || [file size $file] == 0} { error "$file is missing or empty" }
  puts "view $file"
}
