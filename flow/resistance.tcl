# ===========================================================================
# resistance.tcl : layer resistance for extraction, as the sign-off reads it
# ===========================================================================

# The platform's setRC.tcl gives set_layer_rc values per unit length for
# the estimates, and in this router they also overwrite the resistance of
# the layers in the database: every via then reads 2 ohm a cut where the
# technology LEF gives 20, and the metals 1.3 to 10 times their sheet
# resistance. The sign-off extracts with the technology LEF's values. On a
# net of run r11 that detours 1.7 mm round the south band, the flow's
# extraction gave 1,980 ohm and the sign-off's 3,743, and the flow read
# setup 0.26 ns better than the sign-off there. The extractions of the
# flow therefore run with the LEF's values, and the estimates keep the
# platform's.

# Each routing and cut layer's resistance in the technology LEF, in ohm a
# square or a cut.
proc lef_resistances {} {
  global platform_lef
  set file   [open $platform_lef/sg13g2_tech.lef]
  set values [dict create]
  set layer  ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set values $layer $value
    }
  }
  close $file
  foreach name {Cont Via1 Via2 Via3 Via4 TopVia1 Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $values $name]} {
      error "resistance: the technology LEF gives no resistance for $name"
    }
  }
  return $values
}

# Runs the body in the caller with the LEF's resistances, and puts the
# database's values back afterwards, also on an error.
proc with_lef_resistance {body} {
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name value} [lef_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "resistance: no layer $name in the database"
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $value
  }
  set code [catch {uplevel 1 $body} result options]
  dict for {name value} $kept {
    [$tech findLayer $name] setResistance $value
  }
  return -options $options $result
}
