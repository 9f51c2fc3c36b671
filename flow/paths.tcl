package require json

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(PATHS_CORNER)
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max setup} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min hold}]
lassign [dict get $views $corner] cells sram side check
read_db $::env(PATHS_DESIGN)
read_liberty $kit/lib/$cells.lib
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
# The extraction comes before the constraints: the port budgets are set
# against the register clock pin nearest the mean clock arrival at the time
# the SDC is read, and with the extraction loaded that is sign-off's pin.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# The JSON report alone names every point with its instance, cell and net and
# carries both clock paths, but it rounds times to four digits, so the times
# of the data path are taken from the path objects. It goes through a file,
# because captured in a variable it came back garbled.
proc excerpt {title count args} {
  close [file tempfile name paths.json]
  report_checks {*}$args -format json > $name
  set handle [open $name]
  set checks [dict get [json::json2dict [read $handle]] checks]
  close $handle
  file delete $name
  if {![llength $checks]} { error "no path for $title" }

  # a later search frees these objects, so they are found after the report
  set ends [dict create]
  foreach end [find_timing_paths {*}$args] {
    dict set ends [get_full_name [get_property $end endpoint]] $end
  }

  set out [open $::env(PATHS_REPORT) a]
  set checks [lmap path $checks { list $path [[dict get $ends [dict get $path endpoint]] slack] }]
  set checks [lsort -real -index 1 $checks]
  foreach item [lrange $checks 0 [expr {$count - 1}]] {
    set path [lindex $item 0]
    set end [dict get $ends [dict get $path endpoint]]
    puts $out $title
    puts $out "  start     [dict get $path startpoint] ([dict get $path source_clock] [dict get $path source_clock_edge])"
    puts $out "  end       [dict get $path endpoint] ([dict get $path target_clock] [dict get $path target_clock_edge])"
    puts $out "  slack     [ns [$end slack]]"
    puts $out "  arrival   [ns [$end data_arrival_time]]"
    puts $out "  required  [ns [$end data_required_time]]"

    set points [get_property $end points]
    if {[llength $points] != [llength [dict get $path source_path]]} { error "paths to [dict get $path endpoint] differ" }
    set data [lmap point [dict get $path source_path] object $points { dict replace $point arrival [$object arrival] }]

    # clock latencies from the clock source, zero at a port
    set launch 0.0
    set capture 0.0
    if {[dict exists $path source_clock_path] && [llength [dict get $path source_clock_path]]} {
      set clock_path [dict get $path source_clock_path]
      set launch [expr {[dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]}]
      set data [linsert $data 0 [lindex $clock_path end]]
    }
    if {[dict exists $path target_clock_path] && [llength [dict get $path target_clock_path]]} {
      set clock_path [dict get $path target_clock_path]
      set capture [expr {[dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]}]
    }
    puts $out "  clock     launch [ns $launch], capture [ns $capture], skew [ns [expr {$capture - $launch}]]"

    # stages between consecutive points: an arc inside one instance or a net
    set stages {}
    set from [lindex $data 0]
    if {[dict get $from instance] eq ""} {
      lappend stages [list [dict get $from arrival] "input [dict get $from pin]"]
    }
    foreach to [lrange $data 1 end] {
      set delay [expr {[dict get $to arrival] - [dict get $from arrival]}]
      set instance [dict get $to instance]
      if {$instance eq "" && [dict get $from instance] eq ""} {
        lappend stages [list $delay "input [dict get $to pin]"]
      } elseif {$instance eq [dict get $from instance]} {
        set arc "[file tail [dict get $from pin]] -> [file tail [dict get $to pin]]"
        lappend stages [list $delay "cell $instance $arc ([dict get $to cell])"]
      } else {
        set net [expr {[dict exists $to net] ? [dict get $to net] : [dict get $from net]}]
        lappend stages [list $delay "net $net to [dict get $to pin]"]
      }
      set from $to
    }
    set label "  stages   "
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
      puts $out "$label [ns [lindex $stage 0]] [lindex $stage 1]"
      set label "           "
    }
    puts $out ""
  }
  close $out
}

set heading "$::env(PATHS_MODE) $::env(CORE_PERIOD) ns $corner $check"
set macros [get_cells -hierarchical *u_macro]
foreach section $::env(PATHS_SECTIONS) {
  switch $section {
    worst {
      excerpt "$heading, worst path" 1 -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -path_group {core_clk axi_clk}
    }
    macro_reads {
      set outputs [get_pins -of_objects $macros -filter "direction == output"]
      excerpt "$heading, worst macro read" 1 -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -through $outputs
    }
    macro_inputs {
      set inputs [get_pins -of_objects $macros -filter "direction == input"]
      excerpt "$heading, worst macro input" 1 -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -to $inputs
    }
    core_clk_endpoints {
      excerpt "$heading, core_clk endpoint" 5 -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -path_group core_clk
    }
    default {
      error "unknown section $section"
    }
  }
}
