# ==============================================================================
# cut_resistance.tcl
# Via resistances for extraction, as sign-off sets them
# ==============================================================================

# Ohms per via
set cut_ohms {
  V1 17.2
  V2 17.2
  V3 17.2
  V4 11.8
  V5 11.8
  V6 8.2
  V7 8.2
  V8 6.3
  V9 6.3
}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
