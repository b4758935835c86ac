# ------------------------------------------------------------------
# extract.tcl    routed wires extracted by OpenROAD's extractor
# ------------------------------------------------------------------
# Run by openroad from the finish stage on the final DEF, with
# EXTRACT_DEF and EXTRACT_SPEF naming the files.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The kit's wire
# estimate sets it on the cut layers, in the units of a library.
read_liberty [lindex $env(LIBS_SLOW) 0]
source $env(KIT)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
