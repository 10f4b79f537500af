# ============================================================================
# scan_swap.tcl   Plain flops swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage pins

set db     [ord::get_db]
set block  [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flops have two pins more than the plain ones, so each flop is
# made anew under its old name. The scan input stays open until the chains
# are stitched by location after the first placement. Sequential cells
# without a twin keep their master and are listed.
set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  set twin [scan_twin $name]
  if {$twin eq ""} {
    dict incr kept $name
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no master $twin for [$inst getName]"
  }

  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin_master "${inst_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  dict incr swapped "$name -> $twin"
}

puts "scan flops"
dict for {swap count} $swapped {
  puts [format "  %6d  %s" $count $swap]
}
puts "sequential cells kept"
dict for {name count} $kept {
  puts [format "  %6d  %s" $count $name]
}

# Only the flops with an asynchronous reset, which the reset synchronizers
# use, may stay out of the chains. DFFHQx4 and the falling-edge flops have no
# scan twin of the same kind, so they must not reach the layout at all.
foreach name [dict keys $kept] {
  if {[string match DFF* $name] && ![string match DFFASR* $name]} {
    error "$name has no scan twin"
  }
}

save_stage scan
