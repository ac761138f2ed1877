# ============================================================================
# platform.tcl : ASAP7 platform files and library lists
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_source   $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Cell names end in the short tag, Liberty file names carry the long one
set vt_long {R RVT L LVT SL SLVT}

proc cell_lefs {vts} {
  global platform_dir
  lmap vt $vts {expr {"$platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"}}
}

proc cell_gds {vts} {
  global platform_dir
  lmap vt $vts {expr {"$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Run-time copies are unpacked into the block's own lib folder, because ABC
# reads only plain Liberty.
proc liberty_files {lib_dir corner vts} {
  global vt_long
  set files {}
  foreach vt $vts {
    set tag [dict get $vt_long $vt]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
      lappend files $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib
    }
  }
  return $files
}

proc unpack_liberty {lib_dir corners vts} {
  global lib_source
  file mkdir $lib_dir
  foreach corner $corners {
    foreach file [liberty_files $lib_dir $corner $vts] {
      if {[file exists $file]} continue
      set name [file tail $file]
      if {[file exists $lib_source/$name]} {
        file copy $lib_source/$name $file
      } else {
        exec gzip -dc $lib_source/$name.gz > $file.part
        file rename $file.part $file
      }
    }
  }
}
