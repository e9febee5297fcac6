# ============================================================================
# layout_picture.tcl
# Box list of a placed level for its picture
# ============================================================================
# PICTURE_DB names the database, PICTURE_LEVEL its level and PICTURE_BOXES
# the list to write, one box a line: kind llx lly urx ury, in um.

set_thread_count 1
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc put {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ---------------------------------------------------------------- outline
put $out die  [$block getDieArea]
put $out core [$block getCoreArea]

# ---------------------------------------------------------------- blockages
foreach blockage [$block getBlockages] {
  put $out blockage [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  put $out obstruction [$obstruction getBBox]
}

# The top has no blockage of its own over the keep-out, which the search
# partition's abstract carries, so the keep-out is drawn from the row.
if {$::env(PICTURE_LEVEL) eq "ndps_top"} {
  source flow/lib/row.tcl
  puts $out "obstruction $keepout_box"
}

# ---------------------------------------------------------------- instances
# Macro pins are drawn so that the pin edge, and with it the orientation,
# can be seen.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put $out macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        put $out macro_pin [$iterm getBBox]
      }
    }
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    put $out tap [$inst getBBox]
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    put $out flop [$inst getBBox]
  } else {
    put $out cell [$inst getBBox]
  }
}

# ---------------------------------------------------------------- pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    put $out pin [$bpin getBBox]
  }
}

# ---------------------------------------------------------------- nets
# Each signal net's pin box feeds the wire-density map.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  put $out net [$net getTermBBox]
}
close $out
