# ------------------------------------------------------------------
# abstract.tcl    LEF abstract of a routed stepping
# ------------------------------------------------------------------

set source $env(HANDOFF_SOURCE)
set out    $env(HANDOFF_OUT)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $source/6_final.odb

# Every layer that the tile uses is blocked over the whole die, so the
# top reaches the tile only at its edge pins and bump pads
write_abstract_lef -bloat_occupied_layers $out/$env(DESIGN).lef
