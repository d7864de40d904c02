# Libraries of one corner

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

# timing views of the corner
proc read_timing {} {
  global platform corner vts
  foreach vt $vts {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/$file
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
