# ==========================================================================
# 3_scan_swap.tcl : plain flops to scan flops
# ==========================================================================
# Reads 2_pdn.odb. Writes 3_scan_swap.odb/.def. Each flop is made again
# under its own name from the scan twin of its master, since the database
# swaps masters only between cells of the same pin count. Pins of the same
# name keep their nets. Scan data and enable pins stay open until the
# chains are stitched by location after global placement: the placer's
# repair would otherwise string the enable's 10,000 loads into a deep
# chain of buffers.

source [file join [file dirname [info script]] common.tcl]
open_stage 2_pdn

# Make an instance again from another master, with the same name, nets
# and placement group (the readback's regions)
proc remake_instance {inst master} {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [block] $master $name]
  foreach {pin net} $nets {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $new
  }
  return $new
}

# Swap
array set twin $SCAN_MAP
array set swapped {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists twin($name)]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin($name)]
  if {$master eq "NULL"} {
    error "scan twin $twin($name) of $name is not in the library"
  }
  remake_instance $inst $master
  incr swapped($name)
}
global_connect

foreach name [lsort [array names swapped]] {
  puts [format "SWAP %-28s -> %-28s %6d" $name $twin($name) $swapped($name)]
}

# Every flop left must already be a scan flop
set plain {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match *__df* $name] || [string match *__edf* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain] > 0} {
  error "flops with no scan twin: [lrange $plain 0 9]"
}

save_stage 3_scan_swap
