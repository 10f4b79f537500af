# ============================================================================
# settings.tcl   Paths, views and shared values of the layout stages
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set flow_dir        [file dirname [file normalize [info script]]]
set project_dir     [file dirname $flow_dir]
set design_name     ptc

set build_dir       [file normalize [setting PTC_BUILD      $project_dir/build/ptc]]
set netlist_file    [file normalize [setting PTC_NETLIST    $build_dir/synth/ptc.v]]
set sdc_file        [file normalize [setting PTC_SDC        $project_dir/constraints/func.sdc]]
set pin_order_file  [file normalize [setting PTC_PIN_ORDER  $project_dir/constraints/pin_order.txt]]
set platform_dir    [file normalize [setting PLATFORM_DIR   [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]]
set thread_count    [setting PTC_THREADS 4]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set vt_tags         {R L SL}
set liberty_groups  {AO INVBUF OA SEQ SIMPLE}
set timing_corner   SS
set ring_master     fakeram7_256x256
set mesh_master     fakeram_256x64

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs      [list $platform_dir/lef/$ring_master.lef $platform_dir/lef/$mesh_master.lef]
set macro_libs      [list $platform_dir/lib/NLDM/$ring_master.lib $platform_dir/lib/NLDM/$mesh_master.lib]

proc liberty_files {corner} {
  set files {}
  foreach vt $::vt_tags {
    foreach group $::liberty_groups {
      set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${vt}VT $corner library, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  return [concat $files $::macro_libs]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization  0.52
set target_aspect       1.5
set site_name           asap7sc7p5t
# A whole number of rows and of M4 pitches, so that the macros' M4 pins
# land on tracks when the macros are flush with the core.
set core_margin         2.16
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set macro_halo          2.0
set channel_width       24.0
set min_macro_gap       14.0
set min_north_band      24.0
set signal_layers       M2-M7
set clock_layers        M4-M7
set supply_pin_layer    M9

# Bank and s[3] of a ring macro from its instance name. Bit 1 of the bank is
# the row parity and bit 0 the word parity.
set ring_name_pattern   {g_bank\[(\d)\]\.u_bank\.g_macro\[(\d)\]}

# Pins of the order file as {port edge position}, in file order. Every
# signal port must be listed once.
proc read_pin_order {block} {
  set entries {}
  set listed  [dict create]
  set file_handle [open $::pin_order_file]
  set line_number 0
  while {[gets $file_handle line] >= 0} {
    incr line_number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    lassign $line edge port position
    if {$edge ni {north south east west} || [llength $line] > 3} {
      error "$::pin_order_file:$line_number: cannot read '$line'"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step  [expr {$last >= $first ? 1 : -1}]
      set names {}
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      set names [list $port]
    }
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "$::pin_order_file:$line_number: no port $name"
      }
      if {[dict exists $listed $name]} {
        error "$::pin_order_file:$line_number: $name listed twice"
      }
      dict set listed $name 1
      lappend entries [list $name $edge $position]
    }
  }
  close $file_handle

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $listed [$bterm getName]]} {
      error "port [$bterm getName] is missing from $::pin_order_file"
    }
  }
  return $entries
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flop and its scan twin by drive. DFFHQx4 has Q and no twin with Q,
# so synthesis must not use it.
set scan_twins {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
}
set scan_enable_port    scan_en

proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  return [dict get $::scan_twins $base]$suffix
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repairs keep to the cells that synthesis may use, and scan flops stay in
# LVT or RVT like the plain ones.
set place_density       0.60
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4*  DFFLQ*  SDFL*  DLL*  DHL*  ICG*
  DFF*_ASAP7_75t_SL  SDF*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [liberty_files $::timing_corner] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  set database $::build_dir/$stage/$::design_name.odb
  if {![file exists $database]} {
    error "stage $stage has no database at $database"
  }
  foreach lib [liberty_files $::timing_corner] {
    read_liberty $lib
  }
  read_db $database
}

proc save_stage {stage} {
  set folder $::build_dir/$stage
  file mkdir $folder
  write_db      $folder/$::design_name.odb
  write_def     $folder/$::design_name.def
  write_verilog $folder/$::design_name.v
  puts "saved $stage in $folder"
}

set_thread_count $thread_count
