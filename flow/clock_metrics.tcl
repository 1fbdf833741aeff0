# Clock skew and insertion of one level

proc need_file {path} {
  if {![file readable $path]} {
    puts "clock_metrics: FAIL, missing input $path"
    exit 1
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting CLOCK_LEVEL tile]
set design wiq_$level
set def_file [need_file [setting CLOCK_DEF build/$level/9_final.def]]
set spef_file [setting CLOCK_SPEF ""]
set tile_views [setting CLOCK_TILE_VIEWS build/tile/views]
set out_file [setting CLOCK_OUT build/metrics/clock/$level.fig]
set grade [setting WIQ_GRADE ""]
set sdc [need_file constraints/${design}_func[expr {$grade ne "" ? "_$grade" : ""}].sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set scene_corners {}
foreach corner [setting CLOCK_CORNERS "ss ff"] {
  lappend scene_corners $corner [string toupper $corner]
}
file mkdir [file dirname $out_file]
file delete -force $out_file
puts "clock_metrics: $design from $def_file"

# Read the kit, and the tile's abstract at the top
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {$level eq "top"} {
  read_lef [need_file $tile_views/wiq_tile.lef]
}

# Read the libraries of both corners
set corner_libraries {}
foreach {corner tag} $scene_corners {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files [need_file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]]
    }
  }
  if {$level eq "top"} {
    lappend files [need_file $tile_views/wiq_tile_$corner.lib]
  }
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

# Read the layout and time it in func at both corners
read_def $def_file
set ::clock_tree_built 1
read_sdc -mode func $sdc
dict for {corner files} $corner_libraries {
  define_scene func_$corner -mode func -liberty $files
}
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from the placement
if {$spef_file ne ""} {
  read_spef [need_file $spef_file]
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# Open the figures file
set figures [open $out_file.part w]
puts $figures "level $level"
puts $figures "parasitics $parasitics"

# Note the largest fanout at the register clock pins
# A clock without a tree shows nearly all its registers on one net here.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set largest 0
  set nets {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  foreach net [dict keys $nets] {
    set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    set largest [expr {max($largest, $fanout)}]
  }
  puts "clock_metrics: $name leaf nets [dict size $nets], largest fanout $largest"
  puts $figures "$name.leaf_fanout $largest"
}

# Measure each clock at the registers
source flow/clock_report.tcl
set measured [clock_report]
dict for {name scenes} $measured {
  dict for {scene found} $scenes {
    dict for {figure value} $found {
      puts $figures "$name.$scene.$figure $value"
    }
  }
}

# Measure the clock at the tiles' pins
if {$level eq "top"} {
  foreach scene [dict keys [dict get $measured clk]] {
    set found [clock_report_scene [get_clocks clk] $scene [get_pins u_tile*/clk]]
    if {![dict size $found]} {
      puts "clock_metrics: clk reaches no tile pin in $scene"
      continue
    }
    dict with found {
      puts [format "clock_metrics: clk %s: %d tile pins, arrival %.1f ps (%.1f to %.1f)" $scene $registers $mean $min $max]
    }
    dict for {figure value} $found {
      puts $figures "clk.$scene.tile_pins.$figure $value"
    }
  }
}

# Keep the figures only when every section was written
close $figures
file rename -force $out_file.part $out_file
puts "clock_metrics: wrote $out_file"
