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

# Core clock period of the grade that the layout is built against, in ps,
# which the constraints take from the environment too
set clock_period    [setting PTC_CLK_PERIOD ""]
if {![string is double -strict $clock_period]} {
  error "PTC_CLK_PERIOD gives no core clock period"
}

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

# The outline is fixed at RTL freeze. It was sized for 52% utilization at
# 1.5:1 on the netlist of the second design review, and the SoC has allotted
# it, so a later netlist change moves the utilization, never the outline.
set die_width           301.860
set die_height          202.770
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
# Stacked ring macros stand two M4 pitches apart. The supply stripe along
# the upper macro's south edge and its lowest read pin then keep the 72 nm
# wide-metal spacing to the lower macro's M4 obstruction, and its pins stay
# on the M4 tracks. The gap holds no row.
set stack_gap_pitches   2
set signal_layers       M2-M7
set clock_layers        M5-M7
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
set scan_in_port        scan_in
set scan_out_port       scan_out

# Chains 0 and 1 hold the pclk registers and chains 2 to 15 the clk
# registers. The scan pins sit in the middle of the south edge and the
# pclk registers in the north-west quarter, so the pclk chains start and
# end some 140 um north of their pins, whichever pins they take.
set chain_clocks {
  0 pclk  1 pclk  2 clk   3 clk   4 clk   5 clk   6 clk   7 clk
  8 clk   9 clk  10 clk  11 clk  12 clk  13 clk  14 clk  15 clk
}

# First stage of a two-flop synchronizer, by its register name in the RTL.
# The second stage is the flop that it feeds, named sync_out in its place.
set sync_first_pattern  {\.first_stage(\\?\[\d+\\?\])?\$}

proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  return [dict get $::scan_twins $base]$suffix
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"}]
}

# Port that a clock pin is fed from, through buffers, inverters and clock
# gates. Anything else on the way is returned as "logic".
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "logic"
    }
  }
  return "undriven"
}

# The chain order is kept beside each stage's database as lines of chain,
# position from the scan input and instance name.
proc read_chains {file_name} {
  set chains [dict create]
  set file_handle [open $file_name]
  while {[gets $file_handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name]} {
      error "$file_name: cannot read '$line'"
    }
    set known [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$known != $position} {
      error "$file_name: chain $chain position $position out of order"
    }
    dict lappend chains $chain $name
  }
  close $file_handle
  return $chains
}

proc write_chains {file_name chains} {
  set file_handle [open $file_name w]
  puts $file_handle "# chain  position  instance"
  dict for {chain names} $chains {
    set position 0
    foreach name $names {
      puts $file_handle [format "%-5d  %5d  %s" $chain $position $name]
      incr position
    }
  }
  close $file_handle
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
# Spares
# ----------------------------------------------------------------------------

# Island mix as kind, master and count. A kind of one cell is named
# spare_ISLAND_KIND, a kind of two spare_ISLAND_KIND_INDEX.
set spare_cells {
  nand2  NAND2x2_ASAP7_75t_R   2
  nor2   NOR2x2_ASAP7_75t_R    2
  inv    INVx2_ASAP7_75t_R     2
  aoi21  AOI21x1_ASAP7_75t_R   1
  oai21  OAI21x1_ASAP7_75t_R   1
  xor2   XOR2x2_ASAP7_75t_R    1
  ao22   AO22x2_ASAP7_75t_R    1
  buf    BUFx4_ASAP7_75t_R     1
  delay  HB1xp67_ASAP7_75t_R   1
  flop   SDFHx1_ASAP7_75t_R    2
  tielo  TIELOx1_ASAP7_75t_R   1
  tiehi  TIEHIx1_ASAP7_75t_R   1
}
set spare_pattern        {^spare_(\d+)_([a-z0-9]+)(?:_(\d))?$}
# Grid pitch across and up the core, and the largest Manhattan distance
# from a row point to the nearest island (specification, spare cells). The
# pitches divide the core into 10 x 8 cells of 29.75 x 24.81 um, whose row
# points lie within 27.3 um of the centre. That leaves 2.2 um of the 96 Hz
# grade's distance for an island that moves off its point, where the 30 um
# grid's 29.05 um left 0.4 um and release 1.5's layout reached 29.65 um.
# The columns stay those of the 30 um grid, which fall between the ring
# macros: 11 columns put 48 of 77 points on macros and left one cell with
# no free place.
set spare_pitch_x        30.0
set spare_pitch_y        26.0
# The distance is the wire that 5% of the core clock period buys. A spare's
# two wires cost 1.421 ps per um of distance at SS (an x1 driver and an x2
# spare, as scripts/spare_budget.py prints it), so 31.42 um at 893 ps and
# 29.45 um at 837 ps.
set spare_wire_share     0.05
set spare_wire_cost      1.421
set spare_distance       [expr {$spare_wire_share * $clock_period / $spare_wire_cost}]
# Islands keep this far from an SRAM's pin edge, where its clock buffer
# and the hold padding of its inputs stand
set spare_pin_clearance  6.0
# Islands nearest the APB registers whose flops are clocked from pclk
set spare_pclk_islands   2

# ----------------------------------------------------------------------------
# Clone
# ----------------------------------------------------------------------------

# A register drives at most this many loads, counted through buffers and
# inverters. Each copy keeps one load free for the scan chain.
set most_register_loads 24

# Groups cloned first, in this order: the per-row coefficients, the filter
# weights and the bank address and select registers
set clone_first {
  {^u_row_setup\.}
  {^u_filter\.|^u_ring\.fu|^u_blend\.weight}
  {^u_ring\.(left_parity_q|g_bank\\?\[\d\\?\]\.u_bank\.)}
}

# Reset synchronizer stages are never cloned, and the reset trees are held
# to their load limit in the RTL.
set never_cloned {
  {_reset_sync\.}
  {\.reset_out(\\?\[\d+\\?\])?\$}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Registers that a path from or to these ports starts or ends at share one
# ungated branch of the core clock tree.
set port_register_ports {px_in_* px_out_* cam_* mesh_*}

# Spacers that each SRAM clock buffer is built behind and then loses. One
# puts the SRAMs about 20 ps ahead of the mean register arrival at SS and
# 12 ps at FF, two about 37 and 19 ps, which takes the whole tree past the
# skew bound at SS.
set macro_clock_spacers 1
# An SRAM further ahead than this after the tree, on placement estimates at
# SS, gets its spacer back. The routed tree moves an SRAM's lead by up to
# 5 ps against that estimate, and the registers reach up to 18 ps past
# their mean, so the limit is the skew bound of the build's grade (5% of
# the period) less those 23 ps: 18 ps at 837 ps, 21 ps at 893 ps.
set macro_clock_lead_limit [expr {int(floor(0.05 * $clock_period - 5 - 18))}]

set clock_buffer        BUFx10_ASAP7_75t_R
# A restored spacer takes the size of this ladder that brings its SRAM
# nearest the target lead at SS on the estimate, never under the low end
set macro_spacer_ladder {
  BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx4_ASAP7_75t_R  BUFx5_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R  BUFx10_ASAP7_75t_R
}
set macro_lead_target   11.5
set macro_lead_low      3.0
set clock_max_skew      30
# A leaf cluster must not span a ring macro (33.25 um wide). One that took
# sinks on both sides of it drove 42 um of wire over the macro and put its
# registers 20 ps behind the mean once routed.
set clock_cluster_diameter 20

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Margins past the constraints' uncertainty at each stage that repairs hold,
# in both modes at SS and FF, from the census of release 1.5's layout
# (specification, section 14.6)
set hold_margin_cts     2
set hold_margin_grt     3
set hold_margin_eco     3
# Further margin of the SRAM inputs before the ECO round, which moves the
# SRAM clock leads, on top of the hold uncertainty that the constraints give
# the SRAM clock pins in each mode
set sram_hold_margin_cts 5
set sram_hold_margin_grt 6
set sram_hold_uncertainty {func 20 shift 20}
# Design repair margins in percent of the kit's slew and load limits, from
# the census: sign-off read slews up to 1.19 times and loads up to 1.05
# times the global routing estimate, and 1.014 and 1.00 times the ECO
# round's own extraction
set slew_margin_grt     16
set cap_margin_grt      5
set slew_margin_eco     2
set cap_margin_eco      1
# The kit's delay cells, which hold repair may use and no other step
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set shift_sdc_file      [file normalize [setting PTC_SHIFT_SDC $project_dir/constraints/shift.sdc]]

# Registers on the paths of the port register ports, as timing cells. The
# constraints must be read.
proc port_registers {} {
  set cells [dict create]
  foreach port [get_ports $::port_register_ports] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $cell is_sequential]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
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

# A stage after the stitching carries the chain order in ::chains, which
# is read with the database and written beside it.
proc load_stage {stage} {
  set database $::build_dir/$stage/$::design_name.odb
  if {![file exists $database]} {
    error "stage $stage has no database at $database"
  }
  foreach lib [liberty_files $::timing_corner] {
    read_liberty $lib
  }
  read_db $database
  set chain_file $::build_dir/$stage/chains.txt
  if {[file exists $chain_file]} {
    set ::chains [read_chains $chain_file]
  }
}

proc save_stage {stage} {
  set folder $::build_dir/$stage
  file mkdir $folder
  write_db      $folder/$::design_name.odb
  write_def     $folder/$::design_name.def
  write_verilog $folder/$::design_name.v
  if {[info exists ::chains]} {
    write_chains $folder/chains.txt $::chains
  }
  puts "saved $stage in $folder"
}

set_thread_count $thread_count
