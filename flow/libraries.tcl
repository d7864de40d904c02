# Libraries of one or more corners

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vts {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

# technology and cells
proc read_physical {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {vt tag} $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Liberty files of one corner. A % in a macro's view stands for the corner in lower case.
proc corner_libraries {name} {
  global platform vts
  set files {}
  foreach vt $vts {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib] {
      lappend files $platform/lib/NLDM/$file
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    lappend files [string map [list % [string tolower $name]] $lib]
  }
  return $files
}

# Timing views of the session's corner, or of several corners, each a scene of its own.
proc read_timing {{corners {}}} {
  global corner
  if {![llength $corners]} {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    foreach file [corner_libraries $name] {
      read_liberty -corner $name $file
    }
  }
  set corner [lindex $corners 0]
}
