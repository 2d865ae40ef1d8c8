# Deliberate bad input for checks/abstract_check.tcl: the driving cell counted in
# ============================================================================
# driving_cell_view.tcl
# Timing model written with the SDC's input drivers kept
# ============================================================================

# Run as flow/scripts/views/timing_model.tcl, with the same VIEWS_*
# variables. The SDC's set_driving_cell stays in force, so the clock
# inputs' driver delay is counted into every arc of the model.

source flow/scripts/views/port_arcs.tcl

read_db $::env(VIEWS_DB)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_spef $::env(VIEWS_SPEF)

prepare_mode_sdc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set raw $::env(VIEWS_RAW_LIB)
file mkdir [file dirname $raw]
write_timing_model -library_name uaru_dbf_ss -cell_name uaru_dbf $raw
rewrite_port_arcs $raw $::env(VIEWS_LIB) "/* Deliberate bad view: driving cell counted in */" \
    $::env(VIEWS_SPEF)
