# ==========================================================================
# platform.tcl : ASAP7 libraries, layers and run settings
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# Physical views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeregfile_128x64.lef \
  $lef_dir/fakeregfile_64x64.lef]

# Timing views by corner
set corner_tags {ss SS ff FF tt TT}
proc corner_libraries {corner} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      # The first release only: FF has a later SIMPLE library with arcs missing
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The register files have a typical view only, used at every corner
  lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
  return $libs
}

set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# Run settings
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set tie_lo_pin   TIELOx1_ASAP7_75t_R/L
set tie_hi_pin   TIEHIx1_ASAP7_75t_R/H
set fill_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Track grid
proc make_asap7_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# Constraints for a timing view: the lines of an SDC without its driving
# cells, since the model would count the driver into every arc. A file
# that sources another beside it, as a speed grade's does, gets that file's
# lines in its place, so that the view's copy stands alone.
proc view_sdc_lines {path} {
  set lines {}
  set source_file [open $path]
  foreach line [split [read $source_file] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines {*}[view_sdc_lines [file join [file dirname $path] $name]]
    } elseif {![string match "*set_driving_cell*" $line]} {
      lappend lines $line
    }
  }
  close $source_file
  return $lines
}
