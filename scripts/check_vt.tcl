# ============================================================================
# check_vt.tcl   Share of SLVT cells
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]
set most_slvt 25.0

# Taps, fillers and decaps are left out of the count.
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[string match DECAP* [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    fault "cannot tell the threshold voltage of [$master getName]"
    continue
  }
  dict incr flavours $flavour
}

set total [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
if {$total == 0} {
  fault "no cells counted"
  verdict vt
}
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "%-5s %8d  %5.1f %%" $label [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $total}]
if {$share > $most_slvt} {
  fault [format "SLVT cells are %.1f %% of %d, more than %.0f %%" $share $total $most_slvt]
}

verdict vt
