# The top ECO sessions' shared file names (top_eco_extract.tcl, top_eco_hold.tcl, top_eco_timing.tcl).
namespace eval eco_files {
  # The database that a session reads: ECO_INPUT where set, else the routed top (5_route).
  proc input {} {
    return [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_route"}]
  }

  # The SPEF that top_eco_extract.tcl writes of a database: 6_0_eco.spef of 5_route, else
  # 6_0_eco_<database>.spef.
  proc spef { stage } {
    return $::env(RESULTS_DIR)/[expr {$stage eq "5_route" ? "6_0_eco.spef" : "6_0_eco_$stage.spef"}]
  }

  # Reads the SPEF of a database, and stops where it is missing or older than the database.
  proc read_stage_spef { stage tag } {
    set file [spef $stage]
    if { ![file exists $file] || [file mtime $file] < [file mtime $::env(RESULTS_DIR)/$stage.odb] } {
      error "$tag: no [file tail $file] from this $stage.odb; run top_eco_extract.tcl on it first"
    }
    read_spef $file
    return $file
  }
}
