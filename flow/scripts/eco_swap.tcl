# The ECO timing rounds' shared steps (slice_eco_timing.tcl, top_eco_timing.tcl): the cells on the
# worst setup paths, and the SLVT twin of an LVT cell, which has the same footprint and pins.
namespace eval eco_swap {
  # The instances on the count worst setup paths under margin (STA units), one path an endpoint, as a
  # dict from the database name to {database instance, STA instance}.
  proc setup_candidates { margin count } {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui $margin]] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if { $inst eq "NULL" } {
          continue
        }
        # The database's names escape the brackets that STA's do not, so the instance is converted.
        set db_inst [sta::sta_to_db_inst $inst]
        if { $db_inst ne "NULL" } {
          dict set candidates [$db_inst getName] [list $db_inst $inst]
        }
      }
    }
    return $candidates
  }

  # The SLVT master for an LVT instance, or NULL for any other cell or where the twin is missing.
  proc slvt_twin { inst } {
    if { ![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] } {
      return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
}
