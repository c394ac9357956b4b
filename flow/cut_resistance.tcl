# ---------------------------------------------------------------------------
# cut_resistance.tcl  Via resistance for extraction, as sign-off sets it
# ---------------------------------------------------------------------------
# The technology LEF gives no cut resistance, so extraction alone leaves
# every via at 0 ohm. Sign-off sets the platform's estimate values (ohm per
# cut) before it extracts; the flow's extractions do the same.

foreach {layer ohms} {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6 8.2   V7 8.2
  V8 6.3   V9 6.3
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
