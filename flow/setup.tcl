# Session set-up shared by every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/$level/settings.tcl

# Cell libraries, LVT first
# A stage that repairs hold sets stage_corners before it sources this file and then gets
# the slow and the fast corner in one session.
if {![info exists stage_corners]} { set stage_corners [list $corner] }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach library_corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
    }
  }

  # SRAMs have a typical view only, and each block its own view per corner
  foreach macro $srams {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach block $blocks {
    read_liberty {*}$corner_option $::env(FLOW_BLOCK_VIEWS)/${block}_$library_corner.lib
  }
}

# Cells that repair and placement leave alone
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins on M1 and M2.
set_dont_use {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock source of a register, found through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc write_checkpoint_files {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc read_flow_constraints {} {
  read_sdc $::flow_sdc
  source $::platform/setRC.tcl
}
