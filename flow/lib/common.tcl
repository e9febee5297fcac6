# ============================================================================
# common.tcl
# Kit paths and library lists for every stage
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_home    [env_or FLOW_HOME /opt/orfs/flow]
set platform_dir [file join $flow_home platforms asap7]

# ----------------------------------------------------------------- libraries
# Vt tags are L and SL, corners SS, TT and FF.
proc kit_libs {corner vts} {
  set dir [file join $::platform_dir lib NLDM]
  set libs {}
  foreach vt $vts {
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

proc kit_seq_lib {corner vt} {
  return [file join $::platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

# fakeram views are typical only, so every corner reads the same file
proc macro_libs {macros} {
  set libs {}
  foreach macro $macros {
    lappend libs [file join $::platform_dir lib NLDM $macro.lib]
  }
  return $libs
}

proc macro_lefs {macros} {
  set lefs {}
  foreach macro $macros {
    lappend lefs [file join $::platform_dir lef $macro.lef]
  }
  return $lefs
}

proc kit_lefs {vts} {
  set lefs [list [file join $::platform_dir lef asap7_tech_1x_201209.lef]]
  foreach vt $vts {
    lappend lefs [file join $::platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  return $lefs
}
